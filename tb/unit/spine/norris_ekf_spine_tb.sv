// ============================================================================
// norris_ekf_spine_tb.sv : spine unit bench with behavioural tiles
// ============================================================================

`timescale 1ns/1ps

module norris_ekf_spine_tb;

    logic         clk = 1'b0;
    logic         rst_n;
    logic         axi_clk_en;
    logic         axi_aresetn;
    logic [4:0]   stub_valid;
    logic [63:0]  stub_data [5];
    logic [4:0]   stub_ready;
    logic         seed_valid;
    logic [127:0] seed_data;
    logic         seed_ready;
    logic         track_valid;
    logic [191:0] track_data;
    logic         track_ready;
    logic [15:0]  axi_awaddr;
    logic         axi_awvalid;
    logic         axi_awready;
    logic [31:0]  axi_wdata;
    logic [3:0]   axi_wstrb;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [1:0]   axi_bresp;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [15:0]  axi_araddr;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [1:0]   barrel_in_valid;
    logic [255:0] barrel_in_data;
    logic [1:0]   barrel_out_valid;
    logic [255:0] barrel_out_data;
    logic [15:0]  scan_out;

    int           errors = 0;
    int unsigned  cycle = 0;

    always #5 clk = !clk;

    norris_ekf dut (
        .clk, .rst_n, .axi_clk_en, .axi_aresetn,
        .stub0_valid (stub_valid[0]), .stub0_data (stub_data[0]), .stub0_ready (stub_ready[0]),
        .stub1_valid (stub_valid[1]), .stub1_data (stub_data[1]), .stub1_ready (stub_ready[1]),
        .stub2_valid (stub_valid[2]), .stub2_data (stub_data[2]), .stub2_ready (stub_ready[2]),
        .stub3_valid (stub_valid[3]), .stub3_data (stub_data[3]), .stub3_ready (stub_ready[3]),
        .stub4_valid (stub_valid[4]), .stub4_data (stub_data[4]), .stub4_ready (stub_ready[4]),
        .seed_valid, .seed_data, .seed_ready,
        .track_valid, .track_data, .track_ready,
        .axi_awaddr, .axi_awvalid, .axi_awready, .axi_wdata, .axi_wstrb, .axi_wvalid, .axi_wready,
        .axi_bresp, .axi_bvalid, .axi_bready, .axi_araddr, .axi_arvalid, .axi_arready,
        .axi_rdata, .axi_rresp, .axi_rvalid, .axi_rready,
        .barrel_in_valid, .barrel_in_data, .barrel_out_valid, .barrel_out_data,
        .scan_en (1'b0), .scan_in (16'd0), .scan_out
    );

    task automatic fail(input string text);
        $display("BENCH FAIL %0d: %s", cycle, text);
        errors++;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Handshakes sampled before each rising edge
    // ------------------------------------------------------------------------

    logic       awready_s;
    logic       wready_s;
    logic       bvalid_s;
    logic       arready_s;
    logic       rvalid_s;
    logic [4:0] stub_ready_s;
    logic       seed_ready_s;
    logic       track_valid_s;

    logic       axi_edge_s;

    always @(negedge clk) begin
        axi_edge_s    <= axi_clk_en;
        awready_s     <= axi_awready;
        wready_s      <= axi_wready;
        bvalid_s      <= axi_bvalid;
        arready_s     <= axi_arready;
        rvalid_s      <= axi_rvalid;
        stub_ready_s  <= stub_ready;
        seed_ready_s  <= seed_ready;
        track_valid_s <= track_valid;
    end

    // ------------------------------------------------------------------------
    // AXI clock enable, high in every other cycle
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (cycle < 2) begin
            axi_clk_en <= 1'b0;
        end else begin
            axi_clk_en <= !axi_clk_en;
        end
    end

    // ------------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------------

    // Drive a little after the edge, so that no assignment races the gated clock.
    task automatic axi_tick();
        do @(posedge clk); while (!axi_edge_s);
        #1;
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [1:0] response);
        axi_tick();
        axi_awaddr  <= address;
        axi_awvalid <= 1'b1;
        axi_wdata   <= data;
        axi_wstrb   <= strobe;
        axi_wvalid  <= 1'b1;
        axi_bready  <= 1'b1;
        while (axi_awvalid || axi_wvalid) begin
            axi_tick();
            if (awready_s) axi_awvalid <= 1'b0;
            if (wready_s)  axi_wvalid  <= 1'b0;
        end
        do axi_tick(); while (!bvalid_s);
        response = axi_bresp;
        axi_bready <= 1'b0;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                            output logic [1:0] response);
        axi_tick();
        axi_araddr  <= address;
        axi_arvalid <= 1'b1;
        axi_rready  <= 1'b1;
        do axi_tick(); while (!arready_s);
        axi_arvalid <= 1'b0;
        do axi_tick(); while (!rvalid_s);
        data     = axi_rdata;
        response = axi_rresp;
        axi_rready <= 1'b0;
    endtask

    task automatic expect_write(input logic [15:0] address, input logic [31:0] data,
                                input logic [1:0] expected);
        logic [1:0] response;
        axi_write(address, data, 4'hf, response);
        if (response != expected) fail($sformatf("write %h answered %0d", address, response));
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                               input logic [1:0] expected_response);
        logic [31:0] data;
        logic [1:0]  response;
        axi_read(address, data, response);
        if (response != expected_response || data != expected)
            fail($sformatf("read %h gave %h/%0d, expected %h/%0d", address, data, response,
                           expected, expected_response));
    endtask

    // ------------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------------

    logic [127:0] seed_queue [$];

    for (genvar d = 0; d < 5; d++) begin : g_stub_source
        logic [63:0] queue [$];
        always @(posedge clk) begin
            if (stub_valid[d] && stub_ready_s[d]) begin
                void'(queue.pop_front());
            end
            stub_valid[d] <= queue.size() != 0;
            if (queue.size() != 0) stub_data[d] <= queue[0];
        end
    end

    task automatic push_stub(input int disk, input logic [63:0] word);
        case (disk)
            0:       g_stub_source[0].queue.push_back(word);
            1:       g_stub_source[1].queue.push_back(word);
            2:       g_stub_source[2].queue.push_back(word);
            3:       g_stub_source[3].queue.push_back(word);
            default: g_stub_source[4].queue.push_back(word);
        endcase
    endtask

    always @(posedge clk) begin
        if (seed_valid && seed_ready_s) begin
            void'(seed_queue.pop_front());
        end
        seed_valid <= seed_queue.size() != 0;
        if (seed_queue.size() != 0) seed_data <= seed_queue[0];
    end

    function automatic logic [63:0] stub_word(input int disk, input int index, input int event_number,
                                              input bit last);
        logic [7:0] module_address;
        logic [7:0] bin;
        module_address = 8'(disk * 16 + index);
        bin            = 8'(disk * 16 + index + 1);
        return {last, 1'b0, 4'(event_number), module_address, bin, 18'(disk * 1000 + index),
                24'(disk * 100000 + index)};
    endfunction

    function automatic logic [63:0] marker(input int event_number);
        return {2'b11, 4'(event_number), 58'd0};
    endfunction

    typedef struct {
        logic [13:0] tag;
        int          steps;
        logic [23:0] rho;
        logic [17:0] phi;
        logic [15:0] z;
        logic [17:0] field;
        logic [67:0] state;
    } expected_t;

    expected_t expected [logic [13:0]];
    expected_t optional [logic [13:0]];
    int        expected_errors = 0;

    // Geometry of module m is (z = 3m + 1, tilt = m, v0 = 2m, v1 = 4m), field
    // of bin b is 5b + 2.
    task automatic add_seed(input int event_number, input logic [13:0] tag, input bit last,
                            input logic [4:0] uses, input int address [5], input int count [5]);
        logic [127:0] word;
        expected_t    result;
        word = {last, 1'b0, 4'(event_number), tag, uses, 7'(address[4]), 7'(address[3]),
                7'(address[2]), 7'(address[1]), 7'(address[0]), 18'(tag * 7), 18'(tag * 11),
                16'(tag * 13), 16'(tag * 17)};
        seed_queue.push_back(word);
        result.tag   = tag;
        result.steps = 0;
        for (int d = 0; d < 5; d++) begin
            if (uses[d] && address[d] < count[d]) result.steps++;
            if (uses[d] && address[d] >= count[d]) expected_errors++;
        end
        if (uses[4] && address[4] < count[4]) begin
            int m;
            m            = 4 * 16 + address[4];
            result.rho   = 24'(4 * 100000 + address[4]);
            result.phi   = 18'(4 * 1000 + address[4]);
            result.z     = 16'(3 * m + 1);
            result.field = 18'(5 * (m + 1) + 2);
        end else begin
            result.rho   = 24'd0;
            result.phi   = 18'd0;
            result.z     = 16'd0;
            result.field = 18'd0;
        end
        result.state  = word[67:0];
        expected[tag] = result;
    endtask

    task automatic add_event(input int event_number, input int count [5], input int seeds,
                             input int first_tag);
        for (int d = 0; d < 5; d++) begin
            if (count[d] == 0) begin
                push_stub(d, marker(event_number));
            end
            for (int n = 0; n < count[d]; n++) begin
                push_stub(d, stub_word(d, n, event_number, n == count[d] - 1));
            end
            if (count[d] > 128) begin
                expected_errors += count[d] - 128;
            end
        end
        if (seeds == 0) begin
            seed_queue.push_back({2'b11, 4'(event_number), 122'd0});
        end
        for (int s = 0; s < seeds; s++) begin
            int   address [5];
            logic [4:0] uses;
            uses = 5'b11111;
            for (int d = 0; d < 5; d++) address[d] = (s * 3 + d) % 12;
            if (s % 4 == 1) uses[2] = 1'b0;
            add_seed(event_number, 14'(first_tag + s), s == seeds - 1, uses, address, count);
        end
    endtask

    // ------------------------------------------------------------------------
    // Track sink
    // ------------------------------------------------------------------------

    int tracks_seen = 0;

    // Tracks are taken in bursts, so the collector and the tiles see stalls.
    always @(posedge clk) begin
        if (cycle % 400 == 0) begin
            track_ready <= 1'b0;
        end else if (cycle % 400 == 250) begin
            track_ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (track_valid_s && track_ready) begin
            logic [13:0] tag;
            tag = track_data[191:178];
            tracks_seen++;
            if (!expected.exists(tag) && !optional.exists(tag)) begin
                fail($sformatf("unexpected track tag %0d", tag));
            end else begin
                expected_t e;
                e = expected.exists(tag) ? expected[tag] : optional[tag];
                if (int'(track_data[177:164]) != e.steps) fail($sformatf("tag %0d steps %0d, expected %0d", tag, track_data[177:164], e.steps));
                if (track_data[157:140] != e.field) fail($sformatf("tag %0d field %h, expected %h", tag, track_data[157:140], e.field));
                if (track_data[139:116] != e.rho) fail($sformatf("tag %0d rho %h, expected %h", tag, track_data[139:116], e.rho));
                if (track_data[115:98] != e.phi) fail($sformatf("tag %0d phi %h, expected %h", tag, track_data[115:98], e.phi));
                if (track_data[83:68] != e.z) fail($sformatf("tag %0d z %h, expected %h", tag, track_data[83:68], e.z));
                if (track_data[67:0] != e.state) fail($sformatf("tag %0d state differs", tag));
                expected.delete(tag);
                optional.delete(tag);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pass-through
    // ------------------------------------------------------------------------

    logic [257:0] barrel_history [5];

    always @(posedge clk) begin
        barrel_in_valid <= rst_n ? 2'($urandom) : 2'd0;
        barrel_in_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                            $urandom};
        barrel_history[0] <= {barrel_in_valid, barrel_in_data};
        for (int i = 1; i < 5; i++) barrel_history[i] <= barrel_history[i-1];
        if (cycle > 20 && {barrel_out_valid, barrel_out_data} != barrel_history[3])
            fail("pass-through word differs");
    end

    initial begin
        #2_000_000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] data;
        logic [1:0]  response;
        int          count [5];

        rst_n       = 1'b0;
        axi_aresetn = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready  = 1'b0;
        axi_rready  = 1'b0;
        repeat (12) @(posedge clk);
        rst_n       <= 1'b1;
        axi_aresetn <= 1'b1;
        repeat (12) @(posedge clk);

        // registers
        expect_read(16'h0000, 32'd0, 2'd0);
        expect_read(16'h0004, 32'd1, 2'd0);
        expect_write(16'h0020, 32'h00ab_cdef, 2'd0);
        expect_write(16'h0024, 32'hff11_2233, 2'd0);
        expect_write(16'h0028, 32'h0044_5566, 2'd0);
        expect_write(16'h002c, 32'h0077_8899, 2'd0);
        expect_read(16'h0020, 32'h00ab_cdef, 2'd0);
        expect_read(16'h0024, 32'h0011_2233, 2'd0);
        expect_read(16'h0030, 32'd0, 2'd2);
        expect_write(16'h0004, 32'd1, 2'd2);
        expect_write(16'h0040, 32'd1, 2'd2);
        axi_write(16'h0000, 32'd1, 4'h7, response);
        if (response != 2'd2) fail("partial strobe accepted");
        expect_read(16'h0000, 32'd0, 2'd0);

        // a read whose address follows a write address sees the write
        axi_tick();
        axi_awaddr  <= 16'h002c;
        axi_awvalid <= 1'b1;
        axi_tick();
        axi_awvalid <= 1'b0;
        fork
            expect_read(16'h002c, 32'h0000_0abc, 2'd0);
            begin
                repeat (6) axi_tick();
                axi_wdata  <= 32'h0000_0abc;
                axi_wstrb  <= 4'hf;
                axi_wvalid <= 1'b1;
                axi_bready <= 1'b1;
                do axi_tick(); while (!wready_s);
                axi_wvalid <= 1'b0;
                do axi_tick(); while (!bvalid_s);
                axi_bready <= 1'b0;
            end
        join

        // an AXI reset in the edge that takes a write lets the write act
        if ($test$plusargs("reset")) begin
            axi_tick();
            axi_awaddr  <= 16'h0028;
            axi_awvalid <= 1'b1;
            axi_wdata   <= 32'h0000_5a5a;
            axi_wstrb   <= 4'hf;
            axi_wvalid  <= 1'b1;
            axi_aresetn <= 1'b0;
            axi_tick();
            axi_awvalid <= 1'b0;
            axi_wvalid  <= 1'b0;
            @(negedge clk);
            if (axi_awready || axi_wready || axi_arready) fail("AXI ready high after the AXI reset edge");
            repeat (2) axi_tick();
            @(negedge clk);
            if (axi_bvalid || axi_rvalid) fail("AXI response valid during the AXI reset");
            axi_aresetn <= 1'b1;
            repeat (3) axi_tick();
            expect_read(16'h0028, 32'h0000_5a5a, 2'd0);
            expect_read(16'h0020, 32'h00ab_cdef, 2'd0);
        end

        // memories
        for (int m = 0; m < 96; m++) begin
            expect_write(16'(16'h1000 + 8 * m), {16'(m), 16'(3 * m + 1)}, 2'd0);
            expect_write(16'(16'h1004 + 8 * m), {16'(4 * m), 16'(2 * m)}, 2'd0);
        end
        for (int b = 0; b < 97; b++) begin
            expect_write(16'(16'h2000 + 4 * b), 32'(5 * b + 2), 2'd0);
        end
        expect_read(16'h1000 + 8 * 70, {16'd70, 16'd211}, 2'd0);
        expect_read(16'h1004 + 8 * 70, {16'd280, 16'd140}, 2'd0);
        expect_read(16'h2000 + 4 * 33, 32'd167, 2'd0);
        expect_write(16'h1000 + 8 * 200, 32'h1234_5678, 2'd0);
        expect_write(16'h1004 + 8 * 201, 32'h9abc_def0, 2'd0);
        expect_read(16'h1000 + 8 * 201, 32'h1234_5678, 2'd0);
        expect_read(16'h1004 + 8 * 201, 32'h9abc_def0, 2'd0);

        // traffic
        expect_write(16'h0000, 32'd1, 2'd0);
        for (int d = 0; d < 5; d++) push_stub(d, marker(15));
        seed_queue.push_back({2'b11, 4'd15, 122'd0});
        count = '{10, 12, 9, 11, 12};
        add_event(0, count, 7, 100);
        count = '{12, 0, 12, 12, 12};
        add_event(1, count, 5, 200);
        count = '{5, 5, 5, 5, 5};
        add_event(2, count, 0, 300);
        count = '{12, 12, 12, 12, 12};
        add_event(3, count, 30, 400);
        if (!$test$plusargs("reset")) begin
            count = '{129, 128, 1, 0, 12};
            add_event(4, count, 6, 800);
        end

        if ($test$plusargs("reset")) begin
            wait (tracks_seen == 10);
            @(posedge clk);
            rst_n <= 1'b0;
            @(posedge clk);
            @(negedge clk);
            if (stub_ready != 5'd0 || seed_ready || axi_awready || axi_wready || axi_arready)
                fail("a ready stayed high after the reset edge");
            repeat (5) @(posedge clk);
            rst_n <= 1'b1;
            foreach (expected[tag]) optional[tag] = expected[tag];
            expected.delete();
            repeat (3) @(posedge clk);
            if (track_valid) fail("track valid during reset");
            tracks_seen     = 0;
            expected_errors = 0;
            repeat (12) @(posedge clk);
            if (stub_ready != 5'd0 || seed_ready) fail("stream ready with ENABLE clear");
            expect_read(16'h0020, 32'd0, 2'd0);
            expect_read(16'h0008, 32'd0, 2'd0);
            expect_write(16'h0020, 32'h00ab_cdef, 2'd0);
            expect_write(16'h0000, 32'd1, 2'd0);
            count = '{12, 12, 12, 12, 12};
            add_event(4, count, 6, 500);
            foreach (expected[tag]) optional[tag] = expected[tag];
            expected.delete();
            expected_errors = 0;
            add_event(5, count, 8, 600);
            add_event(6, count, 8, 700);
        end

        fork
            begin
                wait (expected.size() == 0 && seed_queue.size() == 0);
                repeat (20) @(posedge clk);
            end
            begin
                repeat (20000) @(posedge clk);
                fail("watchdog");
            end
        join_any
        disable fork;

        expect_read(16'h0004, 32'd2, 2'd0);
        if (!$test$plusargs("reset")) begin
            expect_read(16'h0008, 32'(tracks_seen), 2'd0);
            expect_read(16'h000c, 32'(expected_errors), 2'd0);
            expect_read(16'h0010, 32'd6, 2'd0);
        end
        expect_write(16'h1000, 32'd1, 2'd2);
        expect_write(16'h0000, 32'd0, 2'd0);
        repeat (10) @(posedge clk);
        expect_read(16'h0004, 32'd3, 2'd0);

        $display("tracks %0d, errors %0d", tracks_seen, expected_errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL with %0d errors", errors);
        $finish;
    end

endmodule
