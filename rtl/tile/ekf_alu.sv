// ============================================================================
// ekf_alu.sv : adder and rounding shifter of the step
// ============================================================================

module ekf_alu #(
    parameter int DEST_BITS = 7
) (
    input  logic                    clk,

    input  logic                    issue_valid,
    input  logic [2:0]              issue_code,
    input  logic signed [23:0]      issue_x,
    input  logic signed [23:0]      issue_y,
    input  logic [DEST_BITS-1:0]    issue_dest,
    input  logic [1:0]              issue_slot,

    output logic                    write_valid,
    output logic [DEST_BITS-1:0]    write_dest,
    output logic [1:0]              write_slot,
    output logic signed [47:0]      write_value
);

    import ekf_issue_pkg::*;

    logic                   valid;
    logic [2:0]             code;
    logic signed [23:0]     x;
    logic signed [23:0]     y;

    always_ff @(posedge clk) begin
        valid      <= issue_valid;
        code       <= issue_code;
        x          <= issue_x;
        y          <= issue_y;
        write_dest <= issue_dest;
        write_slot <= issue_slot;
    end

    // ========================================================================
    // Operation
    // ========================================================================

    logic signed [26:0]     rounded2;
    logic signed [26:0]     rounded6;
    logic signed [26:0]     result;
    logic [4:0]             bits;

    assign rounded2 = (27'(x) + 27'sd2) >>> 2;
    assign rounded6 = (27'(x) + 27'sd32) >>> 6;

    always_comb begin
        bits = 5'd24;
        case (code)
            3'(ALU_SHIFT3_SUB): result = (27'(x) <<< 3) - 27'(y);
            3'(ALU_SUB_SHIFT1): result = (27'(x) - 27'(y)) <<< 1;
            3'(ALU_ROUND6): begin
                result = rounded6;
                bits   = 5'd18;
            end
            3'(ALU_ROUND2): result = rounded2;
            default: result = rounded2 + 27'(y);
        endcase
    end

    // ========================================================================
    // Saturation
    // ========================================================================

    always_comb begin
        if (bits == 5'd18) begin
            if (result > 27'sd131071) begin
                write_value = 48'sd131071;
            end else if (result < -27'sd131072) begin
                write_value = -48'sd131072;
            end else begin
                write_value = 48'(result);
            end
        end else begin
            if (result > 27'sd8388607) begin
                write_value = 48'sd8388607;
            end else if (result < -27'sd8388608) begin
                write_value = -48'sd8388608;
            end else begin
                write_value = 48'(result);
            end
        end
    end

    assign write_valid = valid;

endmodule
