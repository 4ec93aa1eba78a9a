// ============================================================================
// ekf_mult.sv : signed 24x18 multiplier with rounding and accumulation
// ============================================================================

module ekf_mult #(
    parameter bit          WIDE      = 1'b0,
    parameter bit          DYNAMIC   = 1'b1,
    parameter logic [63:0] SHIFTS    = '0,
    parameter int          DEST_BITS = 7
) (
    input  logic                        clk,

    input  logic                        issue_valid,
    input  logic signed [23:0]          issue_a,
    input  logic signed [17:0]          issue_b,
    input  logic signed [7:0]           issue_shift,
    input  logic                        issue_negate,
    input  logic                        issue_first,
    input  logic                        issue_last,
    input  logic                        issue_wide,
    input  logic [5:0]                  issue_width,
    input  logic [DEST_BITS-1:0]        issue_dest,
    input  logic [1:0]                  issue_slot,
    input  logic signed [23:0]          constant_value,

    output logic                        write_valid,
    output logic [DEST_BITS-1:0]        write_dest,
    output logic [1:0]                  write_slot,
    output logic signed [47:0]          write_value
);

    localparam int PRODUCT_BITS = 43;
    localparam int SUM_BITS     = WIDE ? 48 : 27;

    typedef struct packed {
        logic                   valid;
        logic                   negate;
        logic                   last;
        logic                   wide;
        logic                   width16;
        logic                   width18;
        logic [DEST_BITS-1:0]   dest;
        logic [1:0]             slot;
    } control_t;

    // ========================================================================
    // Operand register
    // ========================================================================

    control_t                   control0;
    logic signed [23:0]         a0;
    logic [18:0]                digits;
    logic [8:0]                 one;
    logic [8:0]                 two;
    logic [8:0]                 minus;
    logic [8:0]                 one0;
    logic [8:0]                 two0;
    logic [8:0]                 minus0;
    logic                       first0;
    logic                       high0;

    // Radix-4 Booth digits of b, encoded ahead of the register. A digit of
    // minus zero is kept positive so that its row needs no correction.
    assign digits = {issue_b, 1'b0};

    for (genvar i = 0; i < 9; i++) begin : g_digit
        assign one[i]      = digits[2*i+1] ^ digits[2*i];
        assign two[i]      = (digits[2*i+2] && !digits[2*i+1] && !digits[2*i]) || (!digits[2*i+2] && digits[2*i+1] && digits[2*i]);
        assign minus[i]    = digits[2*i+2] && !(digits[2*i+1] && digits[2*i]);
    end

    always_ff @(posedge clk) begin
        control0.valid   <= issue_valid;
        control0.negate  <= issue_negate;
        control0.last    <= issue_last;
        control0.wide    <= WIDE && issue_wide;
        control0.width16 <= (issue_width == 6'd16);
        control0.width18 <= (issue_width == 6'd18);
        control0.dest    <= issue_dest;
        control0.slot    <= issue_slot;
        a0               <= issue_a;
        one0             <= one;
        two0             <= two;
        minus0           <= minus;
        first0           <= issue_first;
        high0            <= WIDE && issue_wide && (issue_shift < 8'sd0);
    end

    // ========================================================================
    // Shifter
    // ========================================================================

    // Only the multipliers with exponent-scaled terms carry the full shifter.
    // The others choose among the few right shifts of their own terms.
    logic [PRODUCT_BITS-1:0]        round_word;
    logic signed [PRODUCT_BITS-1:0] product;
    logic signed [23:0]             narrow;

    if (DYNAMIC) begin : g_full
        ekf_shifter_full #(
            .PRODUCT_BITS (PRODUCT_BITS)
        ) u_shifter (
            .clk         (clk),
            .issue_shift (issue_shift),
            .round_word  (round_word),
            .product     (product),
            .term        (narrow)
        );
    end else begin : g_fixed
        ekf_shifter_fixed #(
            .SHIFTS       (SHIFTS),
            .PRODUCT_BITS (PRODUCT_BITS)
        ) u_shifter (
            .clk         (clk),
            .issue_shift (issue_shift),
            .round_word  (round_word),
            .product     (product),
            .term        (narrow)
        );
    end

    // ========================================================================
    // Partial products and carry-save tree
    // ========================================================================

    logic [PRODUCT_BITS-1:0]    rows [9];
    logic [PRODUCT_BITS-1:0]    correction;
    logic [PRODUCT_BITS-1:0]    level1 [6];
    logic [PRODUCT_BITS-1:0]    level2 [4];
    logic [PRODUCT_BITS-1:0]    level3 [4];
    logic [PRODUCT_BITS-1:0]    level4 [2];
    logic [PRODUCT_BITS-1:0]    partial_sum;
    logic [PRODUCT_BITS-1:0]    partial_carry;

    ekf_booth #(.WIDTH (PRODUCT_BITS)) u_booth (
        .a          (a0),
        .one        (one0),
        .two        (two0),
        .negative   (minus0),
        .rows       (rows),
        .correction (correction)
    );

    for (genvar i = 0; i < 3; i++) begin : g_level1
        ekf_csa #(.WIDTH (PRODUCT_BITS)) u_csa (
            .x     (rows[3*i]),
            .y     (rows[3*i+1]),
            .z     (rows[3*i+2]),
            .sum   (level1[2*i]),
            .carry (level1[2*i+1])
        );
    end

    ekf_csa #(.WIDTH (PRODUCT_BITS)) u_level2_first (
        .x     (level1[0]),
        .y     (level1[1]),
        .z     (level1[2]),
        .sum   (level2[0]),
        .carry (level2[1])
    );

    ekf_csa #(.WIDTH (PRODUCT_BITS)) u_level2_second (
        .x     (level1[3]),
        .y     (level1[4]),
        .z     (level1[5]),
        .sum   (level2[2]),
        .carry (level2[3])
    );

    // The rounding word enters late because the dynamic shift is decoded in
    // parallel with the first levels.
    ekf_csa #(.WIDTH (PRODUCT_BITS)) u_level3_first (
        .x     (level2[0]),
        .y     (level2[1]),
        .z     (level2[2]),
        .sum   (level3[0]),
        .carry (level3[1])
    );

    ekf_csa #(.WIDTH (PRODUCT_BITS)) u_level3_second (
        .x     (level2[3]),
        .y     (correction),
        .z     (round_word),
        .sum   (level3[2]),
        .carry (level3[3])
    );

    ekf_csa #(.WIDTH (PRODUCT_BITS)) u_level4 (
        .x     (level3[0]),
        .y     (level3[1]),
        .z     (level3[2]),
        .sum   (level4[0]),
        .carry (level4[1])
    );

    ekf_csa #(.WIDTH (PRODUCT_BITS)) u_level5 (
        .x     (level4[0]),
        .y     (level4[1]),
        .z     (level3[3]),
        .sum   (partial_sum),
        .carry (partial_carry)
    );

    control_t                   control1;
    logic [PRODUCT_BITS-1:0]    sum1;
    logic [PRODUCT_BITS-1:0]    carry1;
    logic                       first1;
    logic                       high1;

    always_ff @(posedge clk) begin
        control1 <= control0;
        sum1     <= partial_sum;
        carry1   <= partial_carry;
        first1   <= first0;
        high1    <= high0;
    end

    // ========================================================================
    // Product and term
    // ========================================================================

    logic signed [SUM_BITS-1:0]     term;

    // The adder's carries serve only the accumulator's saturation.
    ekf_adder #(.WIDTH (PRODUCT_BITS)) u_product (
        .x        (sum1),
        .y        (carry1),
        .carry_in (1'b0),
        .sum      (product),
        .carries  ()
    );

    // A negated term is sent as its complement, and the accumulator adds
    // the missing 1 as its carry in.
    always_comb begin
        if (control1.wide) begin
            term = high1 ? (SUM_BITS'(product) <<< 6) : SUM_BITS'(product);
        end else begin
            term = SUM_BITS'(narrow);
        end
        term = term ^ {SUM_BITS{control1.negate}};
    end

    control_t                   control2;
    logic [SUM_BITS-1:0]        addend;

    always_ff @(posedge clk) begin
        control2 <= control1;
        addend   <= term;
    end

    // ========================================================================
    // Accumulate, saturate and write
    // ========================================================================

    // The base of the next sum is chosen a cycle ahead. A first term starts
    // from its constant, which is read two cycles after that term issues,
    // and any other term from the running sum, so no multiplexer sits
    // between the base register and the adder.
    logic [SUM_BITS-1:0]        base;
    logic signed [SUM_BITS-1:0] sum;
    logic [SUM_BITS:0]          carries;

    always_ff @(posedge clk) begin
        if (control1.valid && first1) begin
            base <= SUM_BITS'(constant_value);
        end else if (control2.valid) begin
            base <= sum;
        end
    end

    ekf_adder #(.WIDTH (SUM_BITS)) u_accumulate (
        .x        (base),
        .y        (addend),
        .carry_in (control2.negate),
        .sum      (sum),
        .carries  (carries)
    );

    // A narrow sum fits in 27 bits, so its saturation looks at those alone.
    // Each test asks whether the field above the result's sign is all zeros
    // or all ones, from the adder's operands and the carry into the field,
    // so that it runs beside the carry chain instead of after it.
    localparam int RESULT_BITS [3] = '{16, 18, 24};

    logic               sum_negative;
    logic               fits [3];
    logic signed [23:0] saturated;

    for (genvar k = 0; k < 3; k++) begin : g_fits
        localparam int LOW  = RESULT_BITS[k] - 1;
        localparam int SPAN = 27 - LOW;

        logic [SPAN-1:0] x_field;
        logic [SPAN-1:0] y_field;
        logic [SPAN-1:0] differ;
        logic [SPAN-2:0] either;
        logic [SPAN-2:0] both;
        logic            zeros_low;
        logic            zeros_high;
        logic            ones_low;
        logic            ones_high;

        assign x_field    = base[26:LOW];
        assign y_field    = addend[26:LOW];
        assign differ     = x_field ^ y_field;
        assign either     = x_field[SPAN-2:0] | y_field[SPAN-2:0];
        assign both       = x_field[SPAN-2:0] & y_field[SPAN-2:0];
        assign zeros_low  = (differ == {either, 1'b0});
        assign zeros_high = (differ == {either, 1'b1});
        assign ones_low   = (~differ == {both, 1'b0});
        assign ones_high  = (~differ == {both, 1'b1});
        assign fits[k]    = carries[LOW] ? (zeros_high || ones_high) : (zeros_low || ones_low);
    end

    assign sum_negative = sum[26];

    always_comb begin
        if (control2.width16) begin
            saturated = fits[0] ? 24'($signed(sum[15:0])) : (sum_negative ? -24'sd32768 : 24'sd32767);
        end else if (control2.width18) begin
            saturated = fits[1] ? 24'($signed(sum[17:0])) : (sum_negative ? -24'sd131072 : 24'sd131071);
        end else begin
            saturated = fits[2] ? sum[23:0] : (sum_negative ? 24'sh800000 : 24'sh7fffff);
        end
    end

    assign write_value = control2.wide ? 48'(sum) : 48'(saturated);
    assign write_valid = control2.valid && control2.last;
    assign write_dest  = control2.dest;
    assign write_slot  = control2.slot;

endmodule
