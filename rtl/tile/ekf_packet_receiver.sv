// ============================================================================
// ekf_packet_receiver.sv : packet reassembly, forward queue and link credits
// ============================================================================

module ekf_packet_receiver (
    input  logic         clk,
    input  logic         reset_n,

    // packets from the spine or the south tile
    input  logic         pkt_in_valid,
    input  logic [95:0]  pkt_in_data,
    output logic [1:0]   pkt_in_credit,

    // packets to the north tile
    output logic         pkt_out_valid,
    output logic [95:0]  pkt_out_data,
    // Bit 1 would count the north tile's forward queue. The north tile never
    // forwards, so that bit is left unread.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   pkt_out_credit,
    /* verilator lint_on UNUSEDSIGNAL */

    // own packets
    output logic         own_valid,
    output logic [1:0]   own_kind,
    output logic [188:0] own_body,
    input  logic         pool_release
);

    localparam int NORTH_POOL = 8;

    logic         beat_valid;
    logic [95:0]  beat_data;
    logic         have_first;
    logic [95:0]  first_beat;
    logic         complete;
    logic         north;

    logic [191:0] forward_entry [2];
    logic         forward_write_index;
    logic         forward_read_index;
    logic [1:0]   forward_count;
    logic         north_credit;
    logic [3:0]   north_credits;
    logic         send_second;
    logic         send_first;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            beat_valid   <= 1'b0;
            north_credit <= 1'b0;
        end else begin
            beat_valid   <= pkt_in_valid;
            north_credit <= pkt_out_credit[0];
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= pkt_in_data;
    end

    // ------------------------------------------------------------------------
    // Reassembly
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            have_first <= 1'b0;
        end else if (beat_valid) begin
            have_first <= !have_first;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid && !have_first) begin
            first_beat <= beat_data;
        end
    end

    assign complete   = beat_valid & have_first;
    assign north      = first_beat[93];
    assign own_valid  = complete & !north;
    assign own_kind   = first_beat[95:94];
    assign own_body   = {first_beat[92:0], beat_data};

    // ------------------------------------------------------------------------
    // Forward queue
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (complete && north) begin
            forward_entry[forward_write_index] <= {first_beat[95:94], 1'b0, first_beat[92:0], beat_data};
        end
    end

    assign send_first = !send_second & (forward_count != 2'd0) & (north_credits != 4'd0);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            forward_write_index <= 1'b0;
            forward_read_index  <= 1'b0;
            forward_count       <= 2'd0;
            send_second         <= 1'b0;
            north_credits       <= 4'(NORTH_POOL);
        end else begin
            if (complete && north) begin
                forward_write_index <= !forward_write_index;
            end
            if (send_second) begin
                forward_read_index <= !forward_read_index;
            end
            forward_count <= forward_count + {1'b0, complete & north} - {1'b0, send_second};
            send_second   <= send_first;
            north_credits <= north_credits - {3'd0, send_first} + {3'd0, north_credit};
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pkt_out_valid <= 1'b0;
            pkt_in_credit <= 2'b00;
        end else begin
            pkt_out_valid <= send_first | send_second;
            pkt_in_credit <= {send_second, pool_release};
        end
    end

    always_ff @(posedge clk) begin
        if (send_second) begin
            pkt_out_data <= forward_entry[forward_read_index][95:0];
        end else if (send_first) begin
            pkt_out_data <= forward_entry[forward_read_index][191:96];
        end
    end

endmodule
