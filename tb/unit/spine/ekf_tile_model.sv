// ============================================================================
// ekf_tile_model.sv : behavioural tile for the spine unit bench
// ============================================================================

// Checks the packet order and spacing that the spine must keep and answers
// each track with a fixed result, so that the spine can be run alone.
module ekf_tile (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         barrel_in_valid,
    input  logic [127:0] barrel_in_data,
    output logic         barrel_out_valid,
    output logic [127:0] barrel_out_data,
    input  logic         pkt_in_valid,
    input  logic [95:0]  pkt_in_data,
    output logic [1:0]   pkt_in_credit,
    output logic         pkt_out_valid,
    output logic [95:0]  pkt_out_data,
    input  logic [1:0]   pkt_out_credit,
    input  logic         trk_in_valid,
    input  logic [95:0]  trk_in_data,
    output logic         trk_in_credit,
    output logic         trk_out_valid,
    output logic [95:0]  trk_out_data,
    input  logic         trk_out_credit,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    localparam int RESULT_DELAY = 30;

    int unsigned    cycle;
    logic [95:0]    first_beat;
    logic           second;
    int             own_held;
    int             forward_held;
    logic [191:0]   forward_queue [$];
    logic [191:0]   track_queue [$];
    logic [191:0]   slot_queue [3][$];
    logic           result_waiting [3];
    logic [191:0]   result [3];
    int unsigned    result_time [3];
    int             credits_owed;
    int             track_credits;
    logic [191:0]   sending;
    logic           sending_second;
    logic [191:0]   relay_word;
    logic           relay_second;
    logic           forward_second;
    logic [191:0]   forward_word;
    int unsigned    last_packet [3];
    int             expected_disk [3];
    logic [13:0]    slot_tag [3];
    logic [67:0]    slot_state [3];
    int             slot_steps [3];
    int             errors;
    logic           row_north;

    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Pass-through stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        barrel_out_valid <= barrel_in_valid;
        barrel_out_data  <= barrel_in_data;
    end

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------

    task automatic check_packet(input logic [191:0] packet);
        int slot;
        slot = int'(packet[188:187]);
        if (packet[191:190] == 2'd1) begin
            if (expected_disk[slot] != -1 && expected_disk[slot] != 5) begin
                $display("BENCH FAIL %m seed packet for busy slot %0d", slot);
                errors++;
            end
            expected_disk[slot] = 0;
            last_packet[slot]   = cycle;
        end else if (packet[191:190] == 2'd2) begin
            if (int'(packet[185:183]) != expected_disk[slot]) begin
                $display("BENCH FAIL %m slot %0d disk %0d, expected %0d", slot, packet[185:183],
                         expected_disk[slot]);
                errors++;
            end
            if (expected_disk[slot] == 0 && cycle - last_packet[slot] > 3) begin
                $display("BENCH FAIL %m disk 0 packet %0d cycles after its seed", cycle - last_packet[slot]);
                errors++;
            end
            if (expected_disk[slot] > 0 && cycle - last_packet[slot] < 40) begin
                $display("BENCH FAIL %m slot %0d packets %0d cycles apart", slot, cycle - last_packet[slot]);
                errors++;
            end
            last_packet[slot]   = cycle;
            expected_disk[slot] = expected_disk[slot] + 1;
        end else begin
            $display("BENCH FAIL %m packet of kind %0d", packet[191:190]);
            errors++;
        end
    endtask

    // A slot takes its next packet only once its last result has gone to the
    // sender, so a stalled track port holds back the packet credits.
    task automatic consume_packet(input int slot, input logic [191:0] packet);
        if (packet[191:190] == 2'd1) begin
            slot_tag[slot]   = packet[186:173];
            slot_state[slot] = packet[163:96];
            slot_steps[slot] = 0;
        end else begin
            if (!packet[186]) begin
                slot_steps[slot] = slot_steps[slot] + 1;
            end
            if (packet[185:183] == 3'd4) begin
                result[slot]         = {slot_tag[slot], 14'(slot_steps[slot]), 6'd0, packet[63:46],
                                        packet[182:159], packet[158:141], 14'd0,
                                        packet[140:125], slot_state[slot]};
                result_time[slot]    = cycle + RESULT_DELAY;
                result_waiting[slot] = 1'b1;
            end
        end
        credits_owed++;
    endtask

    always @(posedge clk) begin
        pkt_in_credit <= 2'd0;
        trk_in_credit <= 1'b0;
        if (!rst_n) begin
            second         = 1'b0;
            own_held       = 0;
            forward_held   = 0;
            track_credits  = 2;
            sending_second = 1'b0;
            relay_second   = 1'b0;
            forward_second = 1'b0;
            credits_owed   = 0;
            forward_queue.delete();
            track_queue.delete();
            pkt_out_valid <= 1'b0;
            trk_out_valid <= 1'b0;
            for (int s = 0; s < 3; s++) begin
                expected_disk[s]  = -1;
                result_waiting[s] = 1'b0;
                slot_queue[s].delete();
            end
        end else begin
            cycle++;

            // receiver
            if (pkt_in_valid) begin
                if (!second) begin
                    first_beat = pkt_in_data;
                    second     = 1'b1;
                end else begin
                    second = 1'b0;
                    if (first_beat[93] != row_north) begin
                        forward_queue.push_back({first_beat, pkt_in_data});
                        if (forward_queue.size() > 2) begin
                            $display("BENCH FAIL %m forward queue overrun");
                            errors++;
                        end
                    end else begin
                        check_packet({first_beat, pkt_in_data});
                        if (slot_queue[0].size() + slot_queue[1].size() + slot_queue[2].size()
                            + credits_owed >= 8) begin
                            $display("BENCH FAIL %m packet pool overrun");
                            errors++;
                        end
                        case (first_beat[92:91])
                            2'd0:    slot_queue[0].push_back({first_beat, pkt_in_data});
                            2'd1:    slot_queue[1].push_back({first_beat, pkt_in_data});
                            default: slot_queue[2].push_back({first_beat, pkt_in_data});
                        endcase
                    end
                end
            end

            // forwarding north
            pkt_out_valid <= 1'b0;
            if (forward_second) begin
                pkt_out_valid  <= 1'b1;
                pkt_out_data   <= forward_word[95:0];
                forward_second = 1'b0;
                pkt_in_credit[1] <= 1'b1;
            end else if (forward_queue.size() != 0) begin
                forward_word   = forward_queue.pop_front();
                pkt_out_valid  <= 1'b1;
                pkt_out_data   <= forward_word[191:96];
                forward_second = 1'b1;
            end

            // slots
            for (int slot = 0; slot < 3; slot++) begin
                if (result_waiting[slot] && result_time[slot] <= cycle && track_queue.size() < 2) begin
                    track_queue.push_back(result[slot]);
                    result_waiting[slot] = 1'b0;
                end
            end
            if (!result_waiting[0] && slot_queue[0].size() != 0) consume_packet(0, slot_queue[0].pop_front());
            if (!result_waiting[1] && slot_queue[1].size() != 0) consume_packet(1, slot_queue[1].pop_front());
            if (!result_waiting[2] && slot_queue[2].size() != 0) consume_packet(2, slot_queue[2].pop_front());
            if (credits_owed > 0) begin
                pkt_in_credit[0] <= 1'b1;
                credits_owed--;
            end

            // tracks from the north tile
            if (trk_in_valid) begin
                if (!relay_second) begin
                    relay_word[191:96] = trk_in_data;
                    relay_second       = 1'b1;
                end else begin
                    relay_word[95:0] = trk_in_data;
                    relay_second     = 1'b0;
                    track_queue.push_back(relay_word);
                    trk_in_credit <= 1'b1;
                end
            end

            // track sender
            if (trk_out_credit) begin
                track_credits++;
            end
            trk_out_valid <= 1'b0;
            if (sending_second) begin
                trk_out_valid  <= 1'b1;
                trk_out_data   <= sending[95:0];
                sending_second = 1'b0;
            end else if (track_queue.size() != 0 && track_credits > 0) begin
                sending = track_queue.pop_front();
                track_credits--;
                trk_out_valid  <= 1'b1;
                trk_out_data   <= sending[191:96];
                sending_second = 1'b1;
            end
        end
    end

    initial begin
        string path;
        cycle     = 0;
        errors    = 0;
        row_north = 1'b0;
        path      = $sformatf("%m");
        for (int i = 0; i + 4 <= path.len(); i++) begin
            if (path.substr(i, i + 3) == "_r1_") begin
                row_north = 1'b1;
            end
        end
    end

endmodule
