// ============================================================================
// ekf_alu_exponent.sv : half bit lengths of the innovation diagonal
// ============================================================================

module ekf_alu_exponent (
    input  logic                clk,

    input  logic                issue_valid,
    input  logic signed [23:0]  issue_first,
    input  logic signed [23:0]  issue_second,
    input  logic [1:0]          issue_slot,

    output logic                write_valid,
    output logic [1:0]          write_slot,
    output logic [4:0]          write_first,
    output logic [4:0]          write_second
);

    logic                   valid;
    logic signed [23:0]     first;
    logic signed [23:0]     second;

    always_ff @(posedge clk) begin
        valid      <= issue_valid;
        first      <= issue_first;
        second     <= issue_second;
        write_slot <= issue_slot;
    end

    // Values of zero or below count as length 0.
    function automatic logic [4:0] half_length(input logic signed [23:0] value);
        logic [5:0] length;
        length = 6'd0;
        if (value > 24'sd0) begin
            for (int i = 0; i < 23; i++) begin
                if (value[i]) begin
                    length = 6'(i + 1);
                end
            end
        end
        return 5'((length + 6'd1) >> 1);
    endfunction

    assign write_valid  = valid;
    assign write_first  = half_length(first);
    assign write_second = half_length(second);

endmodule
