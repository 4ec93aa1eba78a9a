// ============================================================================
// shell_reset_tb.sv : four-state reset check of the tile shell
// ============================================================================

`timescale 1ns/1ps

module shell_reset_tb;

    import shell_tb_pkg::*;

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
    logic         trk_in_valid;
    logic         trk_in_credit;
    logic         trk_out_valid;
    logic [95:0]  trk_out_data;
    logic [3:0]   scan_out;
    logic [95:0]  beats [12];
    logic         checking;
    int           sent;
    int           beats_out;

    always #0.5 clk = !clk;

    ekf_tile dut (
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
        .pkt_out_credit   (2'b00),
        .trk_in_valid     (trk_in_valid),
        .trk_in_data      (96'd0),
        .trk_in_credit    (trk_in_credit),
        .trk_out_valid    (trk_out_valid),
        .trk_out_data     (trk_out_data),
        .trk_out_credit   (1'b0),
        .scan_en          (1'b0),
        .scan_in          (4'd0),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Control outputs, never unknown once the reset has acted
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        if (checking) begin
            if (^{pkt_in_credit, pkt_out_valid, trk_in_credit, trk_out_valid, barrel_out_valid,
                  scan_out} === 1'bx) begin
                fail("unknown control output");
            end
            if (^{dut.turn_start, dut.turn_slot, dut.turn_write, dut.turn_load,
                  dut.turn_capture} === 1'bx) begin
                fail("unknown turn control");
            end
            if (trk_out_valid && ^trk_out_data === 1'bx) begin
                fail("unknown track beat");
            end
            if (trk_out_valid) begin
                beats_out++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // One lone track after a power-on reset
    // ------------------------------------------------------------------------

    initial begin
        checking        = 1'b0;
        beats_out       = 0;
        rst_n           = 1'b0;
        barrel_in_valid = 1'b0;
        barrel_in_data  = '0;
        pkt_in_valid    = 1'b0;
        pkt_in_data     = '0;
        trk_in_valid    = 1'b0;

        beats[0] = {2'd1, 1'b0, 2'd1, 14'd77, 9'd0, 68'h1_2345_6789_abcd_ef01};
        beats[1] = {24'd100, 24'd200, 24'd300, 24'd400};
        for (int d = 0; d < 5; d++) begin
            beats[2 + 2 * d] = {2'd2, 1'b0, 2'd1, 1'b0, 3'(d), 24'(d + 1), 18'(d + 2), 16'(d + 3),
                                16'(d + 4), 13'd0};
            beats[3 + 2 * d] = {16'(d + 5), 16'(d + 6), 18'(d + 7), 46'd0};
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        checking = 1'b1;

        sent = 0;
        for (int k = 0; k < 12; k++) begin
            if (k >= 4 && k % 2 == 0) begin
                repeat (45) @(negedge clk);
            end
            pkt_in_valid = 1'b1;
            pkt_in_data  = beats[k];
            @(negedge clk);
            pkt_in_valid = 1'b0;
        end
        repeat (200) @(negedge clk);

        if (beats_out != 2) begin
            fail($sformatf("%0d track beats, expected 2", beats_out));
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
