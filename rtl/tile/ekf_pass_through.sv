// ============================================================================
// ekf_pass_through.sv : barrel bus register stage, west to east
// ============================================================================

module ekf_pass_through (
    input  logic         clk,
    input  logic         in_valid,
    input  logic [127:0] in_data,
    output logic         out_valid,
    output logic [127:0] out_data
);

    // The stage has no reset, so that the barrel fitter's bus keeps flowing
    // through a core reset. The power-on reset flushes the valid bit.
    always_ff @(posedge clk) begin
        out_valid <= in_valid;
        out_data  <= in_data;
    end

endmodule
