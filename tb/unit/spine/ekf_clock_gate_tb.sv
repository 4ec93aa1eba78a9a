// ============================================================================
// ekf_clock_gate_tb.sv : gated clock edges and same-edge sampling
// ============================================================================

`timescale 1ns/1ps

module ekf_clock_gate_tb;

    logic       clk = 1'b0;
    logic       enable = 1'b0;
    logic       test_enable = 1'b0;
    logic       gated_clk;
    logic [7:0] core_count = 8'd0;
    logic [7:0] gated_sample = 8'd0;
    logic [7:0] gated_count = 8'd0;
    logic [7:0] core_sample = 8'd0;
    int         gated_edges = 0;
    int         errors = 0;

    always #5 clk = !clk;

    ekf_clock_gate dut (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Both domains must sample each other's value from before the shared edge.
    always_ff @(posedge clk) begin
        core_count  <= core_count + 8'd1;
        core_sample <= gated_count;
    end

    always_ff @(posedge gated_clk) begin
        gated_count  <= gated_count + 8'd1;
        gated_sample <= core_count;
        gated_edges  <= gated_edges + 1;
    end

    always @(negedge clk) begin
        #1;
        if (gated_clk) begin
            $display("BENCH FAIL gated clock high while the clock is low");
            errors++;
        end
    end

    initial begin
        int last_edges;
        repeat (4) @(posedge clk);
        for (int i = 0; i < 40; i++) begin
            @(posedge clk);
            enable <= (i % 2 == 0);
            #1;
            if (gated_clk && gated_sample != core_count - 8'd1) begin
                $display("BENCH FAIL gated register took %0d, core was %0d", gated_sample, core_count - 8'd1);
                errors++;
            end
            if (core_sample != gated_count && !gated_clk) begin
                $display("BENCH FAIL core register took %0d, gated was %0d", core_sample, gated_count);
                errors++;
            end
        end
        if (gated_edges != 20) begin
            $display("BENCH FAIL %0d gated edges in 40 cycles", gated_edges);
            errors++;
        end
        enable      <= 1'b0;
        test_enable <= 1'b1;
        last_edges  = gated_edges;
        repeat (10) @(posedge clk);
        #1;
        if (gated_edges - last_edges != 9 && gated_edges - last_edges != 10) begin
            $display("BENCH FAIL test enable passed %0d edges", gated_edges - last_edges);
            errors++;
        end
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
