// ============================================================================
// ekf_mult.sv : signed 24x18 multiplier with rounding and accumulation
// ============================================================================

module ekf_mult #(
    parameter bit WIDE      = 1'b0,
    parameter int DEST_BITS = 7
) (
    input  logic                        clk,

    input  logic                        issue_valid,
    input  logic signed [23:0]          issue_a,
    input  logic signed [17:0]          issue_b,
    input  logic signed [23:0]          issue_c,
    input  logic signed [7:0]           issue_shift,
    input  logic                        issue_negate,
    input  logic                        issue_first,
    input  logic                        issue_last,
    input  logic                        issue_wide,
    input  logic [5:0]                  issue_width,
    input  logic [DEST_BITS-1:0]        issue_dest,
    input  logic [1:0]                  issue_slot,

    output logic                        write_valid,
    output logic [DEST_BITS-1:0]        write_dest,
    output logic [1:0]                  write_slot,
    output logic signed [47:0]          write_value
);

    localparam int SUM_BITS = WIDE ? 48 : 27;

    typedef struct packed {
        logic                   valid;
        logic                   negate;
        logic                   first;
        logic                   last;
        logic                   wide;
        logic [5:0]             width;
        logic [DEST_BITS-1:0]   dest;
        logic [1:0]             slot;
    } control_t;

    // ========================================================================
    // Operand register
    // ========================================================================

    control_t                   control0;
    logic signed [23:0]         a0;
    logic signed [17:0]         b0;
    logic signed [23:0]         c0;
    logic signed [7:0]          shift0;

    always_ff @(posedge clk) begin
        control0.valid  <= issue_valid;
        control0.negate <= issue_negate;
        control0.first  <= issue_first;
        control0.last   <= issue_last;
        control0.wide   <= WIDE && issue_wide;
        control0.width  <= issue_width;
        control0.dest   <= issue_dest;
        control0.slot   <= issue_slot;
        a0              <= issue_a;
        b0              <= issue_b;
        c0              <= issue_c;
        shift0          <= issue_shift;
    end

    // ========================================================================
    // Partial products
    // ========================================================================

    // The rounding constant of a right shift goes into the low partial
    // product, so that the next stage adds two rows only.
    logic signed [43:0]         round_constant;
    logic signed [43:0]         low_product;
    logic signed [32:0]         high_product;
    logic [5:0]                 right_amount;
    logic [4:0]                 left_amount;

    always_comb begin
        round_constant = '0;
        if (shift0 > 8'sd0 && !control0.wide) begin
            if (shift0 >= 8'sd42) begin
                round_constant[41] = 1'b1;
            end else begin
                round_constant[shift0[5:0] - 6'd1] = 1'b1;
            end
        end
    end

    assign low_product  = 44'(a0 * $signed({1'b0, b0[8:0]})) + round_constant;
    assign high_product = a0 * $signed(b0[17:9]);

    // A right shift of 42 or more rounds every product to 0, and a left
    // shift of 24 or more saturates every nonzero one, so both are clamped.
    always_comb begin
        right_amount = 6'd0;
        left_amount  = 5'd0;
        if (shift0 > 8'sd0) begin
            right_amount = (shift0 >= 8'sd42) ? 6'd42 : shift0[5:0];
        end else if (shift0 < -8'sd24) begin
            left_amount = 5'd24;
        end else begin
            left_amount = 5'(-shift0);
        end
    end

    control_t                   control1;
    logic signed [43:0]         low1;
    logic signed [32:0]         high1;
    logic signed [23:0]         c1;
    logic [5:0]                 right1;
    logic [4:0]                 left1;

    always_ff @(posedge clk) begin
        control1 <= control0;
        low1     <= low_product;
        high1    <= high_product;
        c1       <= c0;
        right1   <= right_amount;
        left1    <= left_amount;
    end

    // ========================================================================
    // Product, shift and term saturation
    // ========================================================================

    logic signed [43:0]         product;
    logic signed [67:0]         extended;
    logic signed [67:0]         shifted;
    logic                       overflow;
    logic signed [SUM_BITS-1:0] term;

    assign product  = (44'(high1) <<< 9) + low1;
    assign extended = 68'(product);
    assign shifted  = (right1 != 6'd0) ? (extended >>> right1) : (extended <<< left1);
    assign overflow = !((&shifted[67:23]) || !(|shifted[67:23]));

    always_comb begin
        if (control1.wide) begin
            term = SUM_BITS'(shifted);
        end else if (overflow) begin
            term = shifted[67] ? -SUM_BITS'(8388608) : SUM_BITS'(8388607);
        end else begin
            term = SUM_BITS'($signed(shifted[23:0]));
        end
    end

    control_t                   control2;
    logic signed [SUM_BITS-1:0] term2;
    logic signed [23:0]         c2;

    always_ff @(posedge clk) begin
        control2 <= control1;
        term2    <= term;
        c2       <= c1;
    end

    // ========================================================================
    // Accumulate, saturate and write
    // ========================================================================

    logic signed [SUM_BITS-1:0] accumulator;
    logic signed [SUM_BITS-1:0] base;
    logic signed [SUM_BITS-1:0] addend;
    logic signed [SUM_BITS-1:0] constant;
    logic signed [SUM_BITS-1:0] sum;

    assign base     = control2.first ? '0 : accumulator;
    assign addend   = control2.negate ? -term2 : term2;
    assign constant = control2.last ? SUM_BITS'(c2) : '0;
    assign sum      = base + addend + constant;

    always_ff @(posedge clk) begin
        if (control2.valid) begin
            accumulator <= sum;
        end
    end

    function automatic logic signed [47:0] saturate(input logic signed [SUM_BITS-1:0] value, input int bits);
        logic signed [SUM_BITS-1:0] high;
        logic signed [SUM_BITS-1:0] low;
        high = (SUM_BITS'(1) <<< (bits - 1)) - SUM_BITS'(1);
        low  = -(SUM_BITS'(1) <<< (bits - 1));
        if (value > high) begin
            return 48'(high);
        end
        if (value < low) begin
            return 48'(low);
        end
        return 48'(value);
    endfunction

    always_comb begin
        if (control2.wide) begin
            write_value = 48'(sum);
        end else if (control2.width == 6'd16) begin
            write_value = saturate(sum, 16);
        end else if (control2.width == 6'd18) begin
            write_value = saturate(sum, 18);
        end else begin
            write_value = saturate(sum, 24);
        end
    end

    assign write_valid = control2.valid && control2.last;
    assign write_dest  = control2.dest;
    assign write_slot  = control2.slot;

endmodule
