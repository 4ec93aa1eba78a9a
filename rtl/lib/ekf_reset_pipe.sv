// ============================================================================
// ekf_reset_pipe.sv : synchronous reset pipeline of fixed depth
// ============================================================================

module ekf_reset_pipe #(
    parameter int DEPTH = 2
) (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_n_out
);

    logic [DEPTH-1:0] stage;

    always_ff @(posedge clk) begin
        stage <= DEPTH'({stage, reset_n_in});
    end

    assign reset_n_out = stage[DEPTH-1];

endmodule
