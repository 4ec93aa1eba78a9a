// ============================================================================
// shell_tb.sv : flow control bench of the tile shell
// ============================================================================

module shell_tb #(
    parameter int MULTIPLIERS = 6
);

    import shell_tb_pkg::*;

    localparam int SLOTS      = 48 / (96 / MULTIPLIERS);
    localparam int POOL       = 8;
    localparam int FORWARD    = 2;
    localparam int LINK       = 2;
    localparam int WATCHDOG   = 200000;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         rst_n;
    logic         barrel_in_valid;
    logic [127:0] barrel_in_data;
    logic         barrel_out_valid;
    logic [127:0] barrel_out_data;
    logic         pkt_in_valid;
    logic [95:0]  pkt_in_data;
    logic [1:0]   pkt_in_credit;
    logic         pkt_out_valid;
    logic [95:0]  pkt_out_data;
    logic [1:0]   pkt_out_credit;
    logic         trk_in_valid;
    logic [95:0]  trk_in_data;
    logic         trk_in_credit;
    logic         trk_out_valid;
    logic [95:0]  trk_out_data;
    logic         trk_out_credit;
    logic [3:0]   scan_out;

    always #0.5 clk = !clk;

    ekf_tile #(
        .MULTIPLIERS (MULTIPLIERS)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .barrel_in_valid  (barrel_in_valid),
        .barrel_in_data   (barrel_in_data),
        .barrel_out_valid (barrel_out_valid),
        .barrel_out_data  (barrel_out_data),
        .pkt_in_valid     (pkt_in_valid),
        .pkt_in_data      (pkt_in_data),
        .pkt_in_credit    (pkt_in_credit),
        .pkt_out_valid    (pkt_out_valid),
        .pkt_out_data     (pkt_out_data),
        .pkt_out_credit   (pkt_out_credit),
        .trk_in_valid     (trk_in_valid),
        .trk_in_data      (trk_in_data),
        .trk_in_credit    (trk_in_credit),
        .trk_out_valid    (trk_out_valid),
        .trk_out_data     (trk_out_data),
        .trk_out_credit   (trk_out_credit),
        .scan_en          (1'b0),
        .scan_in          (4'd0),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Test state
    // ------------------------------------------------------------------------

    typedef struct {
        logic [13:0]  tag;
        logic [1:0]   slot;
        logic [191:0] seed;
        logic [191:0] disk [5];
        logic [191:0] expected;
        int unsigned  seed_cycle;
    } track_t;

    string        test;
    int unsigned  cycle;
    logic         in_reset;

    // spine side
    track_t       spine_tracks [$];
    int           slot_stage  [SLOTS];
    int unsigned  slot_ready  [SLOTS];
    int           spacing_extra;
    logic [95:0]  beats [$];
    int           pool_credits;
    int           forward_credits;
    logic [191:0] north_packets [$];
    int unsigned  north_ready   [$];
    logic [191:0] forwarded [$];

    // north tile side
    logic [95:0]  north_first;
    logic         north_second;
    int           north_held;
    int unsigned  north_credit_due [$];
    int           north_delay_max;
    logic         north_stall;
    logic [191:0] relay_tracks [$];
    logic [191:0] relay_expected [$];
    int           relay_credits;
    logic [95:0]  relay_beat;
    logic         relay_pending;

    // downstream side
    logic [95:0]  track_first;
    logic         track_second;
    int           track_held;
    int unsigned  track_credit_due [$];
    int           track_delay_max;
    logic         track_stall;
    track_t       own_expected [logic [13:0]];
    int           own_received;
    int           relay_received;

    // latency and order
    logic         last_source_relay;
    int           contested;
    int unsigned  seed_sent [SLOTS];
    int           worst_start;
    int           worst_result;
    int unsigned  result_cycle;
    logic         result_waiting;
    logic         measure;

    // pass-through
    logic         barrel_valid_sent;
    logic [127:0] barrel_data_sent;
    logic         barrel_check;

    // ------------------------------------------------------------------------
    // Track generation
    // ------------------------------------------------------------------------

    function automatic logic [23:0] chi2_step(input logic [15:0] tilt);
        return {tilt, 8'd0};
    endfunction

    function automatic track_t make_track(input logic [1:0] slot, input logic [13:0] tag);
        track_t       track;
        logic [67:0]  state;
        logic [95:0]  covariance;
        logic [23:0]  chi2;
        logic [13:0]  chi2_word;
        logic         low_tilt;
        track.tag  = tag;
        track.slot = slot;
        state      = {$urandom(), $urandom(), 4'($urandom())};
        covariance = {$urandom(), $urandom(), $urandom()};
        track.seed = {2'd1, 1'b0, slot, tag, 9'd0, state, covariance};
        chi2       = 24'd0;
        low_tilt      = $urandom_range(1, 0) == 1;
        for (int d = 0; d < 5; d++) begin
            logic        skip;
            logic [23:0] rho;
            logic [17:0] phi;
            logic [15:0] z;
            logic [15:0] tilt;
            logic [15:0] v0;
            logic [15:0] omega;
            logic [17:0] field;
            skip  = $urandom_range(5, 0) == 0;
            rho   = 24'($urandom());
            phi   = 18'($urandom());
            z     = 16'($urandom());
            tilt  = low_tilt ? 16'($urandom_range(63, 0)) : 16'($urandom());
            v0    = 16'($urandom());
            omega = 16'($urandom());
            field = 18'($urandom());
            track.disk[d] = {2'd2, 1'b0, slot, skip, 3'(d), rho, phi, z, tilt, 13'd0,
                             v0, omega, field, 46'd0};
            if (!skip) begin
                state      = state ^ {field, phi, 32'd0};
                covariance = covariance ^ {rho, z, tilt, v0, omega, 8'd0};
                chi2       = chi2 + chi2_step(tilt);
            end
        end
        if (chi2[23]) begin
            chi2_word = 14'd0;
        end else if (chi2[22:18] != 5'd0) begin
            chi2_word = 14'd16383;
        end else begin
            chi2_word = chi2[17:4];
        end
        track.expected = {tag, chi2_word, covariance[23:0], covariance[47:24], covariance[71:48],
                          covariance[95:72], state};
        return track;
    endfunction

    task automatic add_own(input logic [1:0] slot, input logic [13:0] tag);
        track_t track;
        track = make_track(slot, tag);
        spine_tracks.push_back(track);
        own_expected[tag] = track;
    endtask

    task automatic add_north_packet(input int unsigned ready);
        logic [191:0] packet;
        packet      = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        packet[189] = 1'b1;
        north_packets.push_back(packet);
        north_ready.push_back(ready);
        packet[189] = 1'b0;
        forwarded.push_back(packet);
    endtask

    task automatic add_relay();
        logic [191:0] word;
        word        = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        word[191]   = 1'b1;
        relay_tracks.push_back(word);
        relay_expected.push_back(word);
    endtask

    // Tracks of all slots share one queue, in order, and a slot sends its
    // first track in the queue.
    function automatic int slot_head(input int slot);
        for (int i = 0; i < spine_tracks.size(); i++) begin
            if (int'(spine_tracks[i].slot) == slot) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic int outstanding();
        int count;
        count = own_expected.size() + forwarded.size() + relay_expected.size() + spine_tracks.size();
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Bench models, one process
    // ------------------------------------------------------------------------

    // The models run at the falling edge. They read the outputs of the cycle
    // and drive inputs that the tile samples at the next rising edge.
    always @(negedge clk) begin
        cycle++;

        // pass-through, one register stage
        if (barrel_check) begin
            if (barrel_out_valid !== barrel_valid_sent
                    || (barrel_valid_sent && barrel_out_data !== barrel_data_sent)) begin
                fail($sformatf("pass-through word wrong at cycle %0d", cycle));
            end
        end
        barrel_data_sent = {$urandom(), $urandom(), $urandom(), $urandom()};
        if (cycle > 4) begin
            barrel_valid_sent = $urandom_range(1, 0) == 1;
        end
        barrel_in_valid <= barrel_valid_sent;
        barrel_in_data  <= barrel_data_sent;

        pkt_in_valid   <= 1'b0;
        pkt_out_credit <= 2'b00;
        trk_in_valid   <= 1'b0;
        trk_out_credit <= 1'b0;

        if (in_reset) begin
            pool_credits    = POOL;
            forward_credits = FORWARD;
            relay_credits   = LINK;
            north_second    = 1'b0;
            track_second    = 1'b0;
            relay_pending   = 1'b0;
            last_source_relay = 1'b0;
            north_held      = 0;
            track_held      = 0;
            beats.delete();
            north_credit_due.delete();
            track_credit_due.delete();
        end else begin

            // credits back from the tile
            if (pkt_in_credit[0] === 1'b1) begin
                pool_credits++;
                if (pool_credits > POOL) begin
                    fail("pool credit returned twice");
                end
            end
            if (pkt_in_credit[1] === 1'b1) begin
                forward_credits++;
                if (forward_credits > FORWARD) begin
                    fail("forward credit returned twice");
                end
            end
            if (trk_in_credit === 1'b1) begin
                relay_credits++;
                if (relay_credits > LINK) begin
                    fail("track input credit returned twice");
                end
            end

            // packet link from the spine
            if (beats.size() == 0) begin
                int pick;
                int head;
                pick = -1;
                head = -1;
                for (int k = 0; k < SLOTS; k++) begin
                    int s;
                    s = (k + int'(cycle)) % SLOTS;
                    if (pick < 0 && slot_head(s) >= 0 && slot_ready[s] <= cycle
                            && pool_credits >= (slot_stage[s] == 0 ? 2 : 1)) begin
                        pick = s;
                        head = slot_head(s);
                    end
                end
                if (north_packets.size() != 0 && north_ready[0] <= cycle && forward_credits > 0
                        && (pick < 0 || $urandom_range(1, 0) == 1)) begin
                    logic [191:0] packet;
                    packet = north_packets.pop_front();
                    void'(north_ready.pop_front());
                    forward_credits--;
                    beats.push_back(packet[191:96]);
                    beats.push_back(packet[95:0]);
                end else if (pick >= 0) begin
                    int stage;
                    stage = slot_stage[pick];
                    if (stage == 0) begin
                        beats.push_back(spine_tracks[head].seed[191:96]);
                        beats.push_back(spine_tracks[head].seed[95:0]);
                        seed_sent[pick] = cycle;
                        pool_credits--;
                    end
                    beats.push_back(spine_tracks[head].disk[stage][191:96]);
                    beats.push_back(spine_tracks[head].disk[stage][95:0]);
                    pool_credits--;
                    slot_ready[pick] = cycle + 40 + (stage == 0 ? 2 : 0)
                                     + $urandom_range(spacing_extra, 0);
                    if (stage == 4) begin
                        spine_tracks.delete(head);
                        slot_stage[pick] = 0;
                    end else begin
                        slot_stage[pick] = stage + 1;
                    end
                end
            end
            if (beats.size() != 0) begin
                pkt_in_valid <= 1'b1;
                pkt_in_data  <= beats.pop_front();
            end

            // north tile: forwarded packets and its pool credits
            if (pkt_out_valid === 1'b1) begin
                if (!north_second) begin
                    north_first  = pkt_out_data;
                    north_second = 1'b1;
                    if (north_held >= POOL) begin
                        fail("forwarded packet without a north credit");
                    end
                end else begin
                    north_second = 1'b0;
                    north_held++;
                    north_credit_due.push_back(cycle + $urandom_range(north_delay_max, 1));
                    if (forwarded.size() == 0) begin
                        fail("unexpected forwarded packet");
                    end else if ({north_first, pkt_out_data} !== forwarded[0]) begin
                        fail($sformatf("forwarded packet %h, expected %h", {north_first, pkt_out_data},
                                       forwarded[0]));
                        void'(forwarded.pop_front());
                    end else begin
                        void'(forwarded.pop_front());
                    end
                end
            end
            if (!north_stall && north_credit_due.size() != 0 && north_credit_due[0] <= cycle) begin
                void'(north_credit_due.pop_front());
                north_held--;
                pkt_out_credit <= 2'b01;
            end

            // north tile: tracks into the tile
            if (relay_pending) begin
                trk_in_valid  <= 1'b1;
                trk_in_data   <= relay_beat;
                relay_pending = 1'b0;
            end else if (relay_tracks.size() != 0 && relay_credits > 0 && $urandom_range(3, 0) == 0) begin
                logic [191:0] word;
                word = relay_tracks.pop_front();
                relay_credits--;
                trk_in_valid  <= 1'b1;
                trk_in_data   <= word[191:96];
                relay_beat    = word[95:0];
                relay_pending = 1'b1;
            end

            // downstream: tracks out and their credits
            if (trk_out_valid === 1'b1) begin
                if (!track_second) begin
                    track_first  = trk_out_data;
                    track_second = 1'b1;
                    if (track_held >= LINK) begin
                        fail("track sent without a credit");
                    end
                    if (result_waiting && measure) begin
                        if (int'(cycle - result_cycle) > worst_result) begin
                            worst_result = int'(cycle - result_cycle);
                        end
                    end
                    result_waiting = 1'b0;
                end else begin
                    logic [191:0] word;
                    word         = {track_first, trk_out_data};
                    track_second = 1'b0;
                    track_held++;
                    track_credit_due.push_back(cycle + $urandom_range(track_delay_max, 1));
                    if (!word[191]) begin
                        if (!own_expected.exists(word[191:178])) begin
                            fail($sformatf("track with unknown tag %0d", word[191:178]));
                        end else begin
                            if (word !== own_expected[word[191:178]].expected) begin
                                fail($sformatf("track %0d is %h, expected %h", word[191:178], word,
                                               own_expected[word[191:178]].expected));
                            end
                            own_expected.delete(word[191:178]);
                            own_received++;
                        end
                    end else begin
                        if (relay_expected.size() == 0 || word !== relay_expected[0]) begin
                            fail($sformatf("northern track %h out of order", word));
                        end
                        if (relay_expected.size() != 0) begin
                            void'(relay_expected.pop_front());
                        end
                        relay_received++;
                    end
                end
            end
            if (!track_stall && track_credit_due.size() != 0 && track_credit_due[0] <= cycle) begin
                void'(track_credit_due.pop_front());
                track_held--;
                trk_out_credit <= 1'b1;
            end

            // round robin between own results and northern tracks
            if (dut.u_track_sender.send_first && dut.u_track_sender.own_ready
                    && dut.u_track_sender.relay_ready) begin
                if (dut.u_track_sender.send_relay == last_source_relay) begin
                    fail("track sender served the same source twice while both waited");
                end
                contested++;
            end
            if (dut.u_track_sender.send_first) begin
                last_source_relay = dut.u_track_sender.send_relay;
            end

            // latency of the first step and of the result
            if (dut.turn_start && dut.turn_load && measure) begin
                int latency;
                latency = int'(cycle - seed_sent[dut.turn_slot]);
                if (latency > worst_start) begin
                    worst_start = latency;
                end
            end
            if (dut.result_valid) begin
                result_cycle   = cycle;
                result_waiting = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic drain(input int limit);
        int waited;
        waited = 0;
        while (outstanding() != 0 && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        if (outstanding() != 0) begin
            fail($sformatf("%0d items still outstanding after %0d cycles", outstanding(), limit));
        end
    endtask

    task automatic wait_idle();
        while (dut.engine_busy !== 1'b0 || outstanding() != 0) begin
            @(negedge clk);
        end
    endtask

    task automatic reset_tile(input int length);
        rst_n    = 1'b0;
        in_reset = 1'b1;
        for (int s = 0; s < SLOTS; s++) begin
            slot_stage[s] = 0;
            slot_ready[s] = 0;
        end
        wait_cycles(length);
        rst_n    = 1'b1;
        wait_cycles(1);
        in_reset = 1'b0;
    endtask

    // Every phase of the rotation sees a lone seed arrive at an idle tile.
    task automatic run_lone();
        logic [13:0] tag;
        tag     = 14'd1;
        measure = 1'b1;
        for (int phase = 0; phase < 48; phase++) begin
            wait_idle();
            wait_cycles(phase);
            add_own(2'($urandom_range(SLOTS - 1, 0)), tag);
            tag++;
            if (phase == 24) begin
                add_north_packet(cycle);
                add_relay();
            end
            drain(2000);
        end
        $display("FIGURE seed_to_step_cycles %0d", worst_start);
        $display("FIGURE result_to_track_cycles %0d", worst_result);
        if (worst_start > 5) begin
            fail($sformatf("lone seed took %0d cycles to its first step", worst_start));
        end
        if (worst_result > 3) begin
            fail($sformatf("result took %0d cycles to the track link", worst_result));
        end

        // a core reset with the barrel bus still flowing
        measure = 1'b0;
        reset_tile(8);
        add_own(2'd1, tag);
        drain(2000);
    endtask

    // The link stalls, so that the last steps wait for result entries while
    // the next tracks of the same slot fill the pool.
    function automatic logic two_last_disks();
        for (int s = 0; s < SLOTS; s++) begin
            int count;
            count = 0;
            for (int i = 0; i < POOL; i++) begin
                if (dut.u_pool.entry_valid[i] && !dut.u_pool.entry_seed[i]
                        && int'(dut.u_pool.entry_slot[i]) == s && dut.u_pool.entry_body[i][185:183] == 3'd4) begin
                    count++;
                end
            end
            if (count >= 2) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic run_order();
        logic [13:0] tag;
        tag         = 14'd100;
        track_stall = 1'b1;
        for (int k = 0; k < 4; k++) begin
            add_own(2'(1 + k % (SLOTS - 1)), tag);
            tag++;
        end
        while (track_held != LINK || dut.u_track_sender.result_busy != 2'b11) begin
            @(negedge clk);
        end
        for (int k = 0; k < 3; k++) begin
            add_own(2'd0, tag);
            tag++;
        end
        north_stall = 1'b1;
        for (int k = 0; k < 12; k++) begin
            add_north_packet(cycle + 300);
        end
        for (int k = 0; k < 4; k++) begin
            add_relay();
        end
        wait_cycles(1000);
        if (pool_credits > 1) begin
            fail($sformatf("pool holds %0d packets during the stall", POOL - pool_credits));
        end
        if (!two_last_disks()) begin
            fail("no slot holds two disk 4 packets during the stall");
        end
        if (north_held != POOL || forward_credits != 0) begin
            fail($sformatf("north tile holds %0d packets and %0d forward credits are left",
                           north_held, forward_credits));
        end
        track_stall = 1'b0;
        north_stall = 1'b0;
        drain(5000);
    endtask

    task automatic run_traffic(input int tracks);
        logic [13:0] tag;
        tag             = 14'd200;
        spacing_extra   = 30;
        north_delay_max = 40;
        track_delay_max = 12;
        for (int k = 0; k < tracks; k++) begin
            add_own(2'($urandom_range(SLOTS - 1, 0)), tag);
            tag++;
            add_north_packet(cycle + 60 * k);
            add_relay();
        end
        while (outstanding() != 0 && cycle < WATCHDOG / 2) begin
            track_stall = $urandom_range(200, 0) == 0 ? !track_stall : track_stall;
            @(negedge clk);
        end
        track_stall = 1'b0;
        drain(5000);
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test)) begin
            test = "traffic";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        cycle           = 0;
        in_reset        = 1'b1;
        spacing_extra   = 4;
        north_delay_max = 4;
        track_delay_max = 1;
        track_stall     = 1'b0;
        north_stall     = 1'b0;
        measure         = 1'b0;
        worst_start     = 0;
        worst_result    = 0;
        own_received    = 0;
        contested       = 0;
        relay_received  = 0;
        result_waiting  = 1'b0;
        barrel_check      = 1'b0;
        barrel_valid_sent = 1'b0;
        rst_n           = 1'b0;
        barrel_in_valid = 1'b0;
        pkt_in_valid    = 1'b0;
        pkt_out_credit  = 2'b00;
        trk_in_valid    = 1'b0;
        trk_out_credit  = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
            slot_stage[s] = 0;
            slot_ready[s] = 0;
        end

        wait_cycles(2);
        barrel_check = 1'b1;
        reset_tile(8);

        case (test)
            "lone":    run_lone();
            "order":   run_order();
            default:   run_traffic(60);
        endcase

        wait_cycles(100);
        if (pool_credits != POOL || forward_credits != FORWARD || relay_credits != LINK) begin
            fail($sformatf("credits at the end: pool %0d, forward %0d, track input %0d",
                           pool_credits, forward_credits, relay_credits));
        end
        if (scan_out !== 4'd0) begin
            fail("scan_out is not 0");
        end
        $display("tracks %0d own, %0d northern, %0d contested, run %s, cycles %0d", own_received,
                 relay_received, contested, test, cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(WATCHDOG * 1.0);
        fail("watchdog");
        $finish;
    end

endmodule
