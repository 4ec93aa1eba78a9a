// ============================================================================
// ekf_sincos.sv : sine and cosine from a table and residual terms
// ============================================================================

// Table on the high angle bits plus a residual multiply, after "Improvement
// of the CORDIC Method for Calculating of Trigonometric Functions by Using
// FPGA Tools", section "Implementation of methods", formula (2), with a
// second-order term added.
module ekf_sincos (
    input  logic                clk,

    input  logic                issue_valid,
    input  logic [15:0]         issue_angle,
    input  logic [1:0]          issue_slot,

    output logic                write_valid,
    output logic [1:0]          write_slot,
    output logic signed [17:0]  write_cosine,
    output logic signed [17:0]  write_sine
);

    import ekf_tables_pkg::*;

    // ========================================================================
    // Angle register
    // ========================================================================

    logic [3:0]             valid;
    logic [1:0]             slot [4];
    logic [15:0]            angle;

    always_ff @(posedge clk) begin
        valid   <= {valid[2:0], issue_valid};
        slot[0] <= issue_slot;
        slot[1] <= slot[0];
        slot[2] <= slot[1];
        slot[3] <= slot[2];
        angle   <= issue_angle;
    end

    // ========================================================================
    // Table and residual angle
    // ========================================================================

    logic signed [9:0]      residue;
    logic signed [26:0]     residue_scaled;
    logic signed [17:0]     cos_table1;
    logic signed [17:0]     sin_table1;
    logic signed [12:0]     delta1;

    assign residue        = $signed({1'b0, angle[8:0]}) - 10'sd256;
    assign residue_scaled = 27'(residue) * 27'(TWO_PI_Q13);

    always_ff @(posedge clk) begin
        cos_table1 <= COSINE_TABLE[angle[15:9]];
        sin_table1 <= SINE_TABLE[angle[15:9]];
        delta1     <= 13'((residue_scaled + 27'sd4096) >>> 13);
    end

    // ========================================================================
    // First-order terms and half square
    // ========================================================================

    logic signed [25:0]     delta_square;
    logic signed [30:0]     cos_delta;
    logic signed [30:0]     sin_delta;
    logic signed [17:0]     cos_table2;
    logic signed [17:0]     sin_table2;
    logic signed [18:0]     cos_partial2;
    logic signed [18:0]     sin_partial2;
    logic signed [5:0]      half_square2;

    assign delta_square = 26'(delta1) * 26'(delta1);
    assign cos_delta    = 31'(cos_table1) * 31'(delta1);
    assign sin_delta    = 31'(sin_table1) * 31'(delta1);

    always_ff @(posedge clk) begin
        cos_table2   <= cos_table1;
        sin_table2   <= sin_table1;
        half_square2 <= 6'((delta_square + 26'sd65536) >>> 17);
        cos_partial2 <= 19'(cos_table1) - 19'((sin_delta + 31'sd32768) >>> 16);
        sin_partial2 <= 19'(sin_table1) + 19'((cos_delta + 31'sd32768) >>> 16);
    end

    // ========================================================================
    // Second-order terms
    // ========================================================================

    logic signed [23:0]     cos_square;
    logic signed [23:0]     sin_square;
    logic signed [18:0]     cos_partial3;
    logic signed [18:0]     sin_partial3;
    logic signed [8:0]      cos_correction3;
    logic signed [8:0]      sin_correction3;

    assign cos_square = 24'(cos_table2) * 24'(half_square2);
    assign sin_square = 24'(sin_table2) * 24'(half_square2);

    always_ff @(posedge clk) begin
        cos_partial3    <= cos_partial2;
        sin_partial3    <= sin_partial2;
        cos_correction3 <= 9'((cos_square + 24'sd32768) >>> 16);
        sin_correction3 <= 9'((sin_square + 24'sd32768) >>> 16);
    end

    // ========================================================================
    // Sums and saturation
    // ========================================================================

    logic signed [19:0]     cosine;
    logic signed [19:0]     sine;

    assign cosine = 20'(cos_partial3) - 20'(cos_correction3);
    assign sine   = 20'(sin_partial3) - 20'(sin_correction3);

    function automatic logic signed [17:0] saturate(input logic signed [19:0] value);
        if (value > 20'sd131071) begin
            return 18'sd131071;
        end
        if (value < -20'sd131072) begin
            return -18'sd131072;
        end
        return 18'(value);
    endfunction

    assign write_valid  = valid[3];
    assign write_slot   = slot[3];
    assign write_cosine = saturate(cosine);
    assign write_sine   = saturate(sine);

endmodule
