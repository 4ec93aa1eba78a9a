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

    localparam int WIDTH        = 35;
    localparam int SQUARE_WIDTH = 24;

    // ========================================================================
    // Residual tables
    // ========================================================================

    // The residual angle delta and its rounded half square depend on the
    // 9 low angle bits alone. Both tables hold radix-4 Booth digits as
    // {negative, two, one}, so the products start from registered digits.
    function automatic int delta_of(int low);
        return ((low - 256) * TWO_PI_Q13 + 4096) >>> 13;
    endfunction

    function automatic logic [17:0] booth_digits(logic [17:0] value, int digits);
        logic [18:0] bits;
        logic [5:0]  one;
        logic [5:0]  two;
        logic [5:0]  negative;
        bits     = {value, 1'b0};
        one      = '0;
        two      = '0;
        negative = '0;
        for (int i = 0; i < digits; i++) begin
            one[i]      = bits[2*i+1] ^ bits[2*i];
            two[i]      = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i]) || (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
            negative[i] = bits[2*i+2] && !(bits[2*i+1] && bits[2*i]);
        end
        return {negative, two, one};
    endfunction

    function automatic logic [511:0][17:0] delta_table();
        logic [511:0][17:0] entries;
        for (int i = 0; i < 512; i++) begin
            entries[i] = booth_digits(18'(delta_of(i)), 6);
        end
        return entries;
    endfunction

    function automatic logic [511:0][17:0] half_square_table();
        logic [511:0][17:0] entries;
        for (int i = 0; i < 512; i++) begin
            entries[i] = booth_digits(18'((delta_of(i) * delta_of(i) + 65536) >>> 17), 3);
        end
        return entries;
    endfunction

    localparam logic [511:0][17:0] DELTA_DIGITS       = delta_table();
    localparam logic [511:0][17:0] HALF_SQUARE_DIGITS = half_square_table();

    // ========================================================================
    // Angle register
    // ========================================================================

    logic [4:0]             valid;
    logic [1:0]             slot [5];
    logic [15:0]            angle;

    always_ff @(posedge clk) begin
        valid   <= {valid[3:0], issue_valid};
        slot[0] <= issue_slot;
        slot[1] <= slot[0];
        slot[2] <= slot[1];
        slot[3] <= slot[2];
        slot[4] <= slot[3];
        angle   <= issue_angle;
    end

    // ========================================================================
    // Table lookups
    // ========================================================================

    logic [17:0]            delta_entry;
    logic [17:0]            square_entry;

    assign delta_entry  = DELTA_DIGITS[angle[8:0]];
    assign square_entry = HALF_SQUARE_DIGITS[angle[8:0]];

    logic signed [17:0]     cos_table1;
    logic signed [17:0]     sin_table1;
    logic [5:0]             delta_one1;
    logic [5:0]             delta_two1;
    logic [5:0]             delta_negative1;
    logic [5:0]             square_one1;
    logic [5:0]             square_two1;
    logic [5:0]             square_negative1;

    always_ff @(posedge clk) begin
        cos_table1       <= COSINE_TABLE[angle[15:9]];
        sin_table1       <= SINE_TABLE[angle[15:9]];
        delta_one1       <= delta_entry[5:0];
        delta_two1       <= delta_entry[11:6];
        delta_negative1  <= delta_entry[17:12];
        square_one1      <= square_entry[5:0];
        square_two1      <= square_entry[11:6];
        square_negative1 <= square_entry[17:12];
    end

    // ========================================================================
    // Products in carry-save form
    // ========================================================================

    // Products 0 and 1 are the sine and cosine times delta, 2 and 3 the
    // cosine and sine times the half square. Booth rows past the last digit
    // are constant and fold into the correction word.
    logic signed [17:0]     multiplicand [4];
    logic [8:0]             digit_one [4];
    logic [8:0]             digit_two [4];
    logic [8:0]             digit_negative [4];
    logic [WIDTH-1:0]       product_sum [4];
    logic [WIDTH-1:0]       product_carry [4];

    assign multiplicand[0]   = sin_table1;
    assign multiplicand[1]   = cos_table1;
    assign multiplicand[2]   = cos_table1;
    assign multiplicand[3]   = sin_table1;
    assign digit_one[0]      = 9'(delta_one1);
    assign digit_one[1]      = 9'(delta_one1);
    assign digit_one[2]      = 9'(square_one1);
    assign digit_one[3]      = 9'(square_one1);
    assign digit_two[0]      = 9'(delta_two1);
    assign digit_two[1]      = 9'(delta_two1);
    assign digit_two[2]      = 9'(square_two1);
    assign digit_two[3]      = 9'(square_two1);
    assign digit_negative[0] = 9'(delta_negative1);
    assign digit_negative[1] = 9'(delta_negative1);
    assign digit_negative[2] = 9'(square_negative1);
    assign digit_negative[3] = 9'(square_negative1);

    for (genvar p = 0; p < 4; p++) begin : g_product
        logic [WIDTH-1:0]   rows [9];
        logic [WIDTH-1:0]   correction;
        logic [WIDTH-1:0]   level1 [6];
        logic [WIDTH-1:0]   level2 [4];
        logic [WIDTH-1:0]   level3 [2];
        logic [WIDTH-1:0]   level4 [2];

        ekf_booth #(.WIDTH (WIDTH)) u_booth (
            .a          (24'(multiplicand[p])),
            .one        (digit_one[p]),
            .two        (digit_two[p]),
            .negative   (digit_negative[p]),
            .rows       (rows),
            .correction (correction)
        );

        for (genvar i = 0; i < 3; i++) begin : g_level1
            ekf_csa #(.WIDTH (WIDTH)) u_csa (
                .x     (rows[3*i]),
                .y     (rows[3*i+1]),
                .z     (rows[3*i+2]),
                .sum   (level1[2*i]),
                .carry (level1[2*i+1])
            );
        end

        for (genvar i = 0; i < 2; i++) begin : g_level2
            ekf_csa #(.WIDTH (WIDTH)) u_csa (
                .x     (level1[3*i]),
                .y     (level1[3*i+1]),
                .z     (level1[3*i+2]),
                .sum   (level2[2*i]),
                .carry (level2[2*i+1])
            );
        end

        ekf_csa #(.WIDTH (WIDTH)) u_level3 (
            .x     (level2[0]),
            .y     (level2[1]),
            .z     (level2[2]),
            .sum   (level3[0]),
            .carry (level3[1])
        );

        ekf_csa #(.WIDTH (WIDTH)) u_level4 (
            .x     (level3[0]),
            .y     (level3[1]),
            .z     (level2[3]),
            .sum   (level4[0]),
            .carry (level4[1])
        );

        ekf_csa #(.WIDTH (WIDTH)) u_level5 (
            .x     (level4[0]),
            .y     (level4[1]),
            .z     (correction),
            .sum   (product_sum[p]),
            .carry (product_carry[p])
        );
    end

    logic signed [17:0]         cos_table2;
    logic signed [17:0]         sin_table2;
    logic [WIDTH-1:0]           sin_delta_sum2;
    logic [WIDTH-1:0]           sin_delta_carry2;
    logic [WIDTH-1:0]           cos_delta_sum2;
    logic [WIDTH-1:0]           cos_delta_carry2;
    logic [SQUARE_WIDTH-1:0]    cos_square_sum2;
    logic [SQUARE_WIDTH-1:0]    cos_square_carry2;
    logic [SQUARE_WIDTH-1:0]    sin_square_sum2;
    logic [SQUARE_WIDTH-1:0]    sin_square_carry2;

    always_ff @(posedge clk) begin
        cos_table2        <= cos_table1;
        sin_table2        <= sin_table1;
        sin_delta_sum2    <= product_sum[0];
        sin_delta_carry2  <= product_carry[0];
        cos_delta_sum2    <= product_sum[1];
        cos_delta_carry2  <= product_carry[1];
        cos_square_sum2   <= SQUARE_WIDTH'(product_sum[2]);
        cos_square_carry2 <= SQUARE_WIDTH'(product_carry[2]);
        sin_square_sum2   <= SQUARE_WIDTH'(product_sum[3]);
        sin_square_carry2 <= SQUARE_WIDTH'(product_carry[3]);
    end

    // ========================================================================
    // First-order sums and second-order terms
    // ========================================================================

    // The table value minus a rounded product is
    // floor((t * 2^16 - p + 2^15 - 1) / 2^16), with -p sent as two
    // complemented words and their two missing ones in the constant. Each
    // sum is reduced to two words above bit 16 and the carry out of the
    // bits below, which the last stage adds.
    logic [WIDTH-1:0]           cos_first_sum;
    logic [WIDTH-1:0]           cos_first_carry;
    logic [WIDTH-1:0]           sin_first_sum;
    logic [WIDTH-1:0]           sin_first_carry;
    ekf_csa #(.WIDTH (WIDTH)) u_cos_first (
        .x     ({cos_table2[17], cos_table2, 16'h8001}),
        .y     (~sin_delta_sum2),
        .z     (~sin_delta_carry2),
        .sum   (cos_first_sum),
        .carry (cos_first_carry)
    );

    ekf_csa #(.WIDTH (WIDTH)) u_sin_first (
        .x     ({sin_table2[17], sin_table2, 16'h8000}),
        .y     (cos_delta_sum2),
        .z     (cos_delta_carry2),
        .sum   (sin_first_sum),
        .carry (sin_first_carry)
    );

    // The corrections are formed negated, as floor((2^15 - 1 - p) / 2^16),
    // so that the last stage only adds.
    logic [18:0]                cos_high_sum3;
    logic [18:0]                cos_high_carry3;
    logic [18:0]                sin_high_sum3;
    logic [18:0]                sin_high_carry3;
    logic                       cos_low3;
    logic                       sin_low3;
    logic [7:0]                 cos_correction3;
    logic [7:0]                 sin_correction3;

    always_ff @(posedge clk) begin
        cos_high_sum3   <= cos_first_sum[34:16];
        cos_high_carry3 <= cos_first_carry[34:16];
        sin_high_sum3   <= sin_first_sum[34:16];
        sin_high_carry3 <= sin_first_carry[34:16];
        cos_low3        <= 1'((17'(cos_first_sum[15:0]) + 17'(cos_first_carry[15:0])) >> 16);
        sin_low3        <= 1'((17'(sin_first_sum[15:0]) + 17'(sin_first_carry[15:0])) >> 16);
        cos_correction3 <= 8'((~cos_square_sum2 + ~cos_square_carry2 + SQUARE_WIDTH'(32769)) >> 16);
        sin_correction3 <= 8'((~sin_square_sum2 + ~sin_square_carry2 + SQUARE_WIDTH'(32769)) >> 16);
    end

    // ========================================================================
    // Results
    // ========================================================================

    // The results stay inside 18 bits for every angle, so no saturation is
    // needed.
    logic [18:0]                cos_sum;
    logic [18:0]                cos_carry;
    logic [18:0]                sin_sum;
    logic [18:0]                sin_carry;
    logic signed [17:0]         cosine;
    logic signed [17:0]         sine;

    ekf_csa #(.WIDTH (19)) u_cos_last (
        .x     (cos_high_sum3),
        .y     (cos_high_carry3),
        .z     (19'($signed(cos_correction3))),
        .sum   (cos_sum),
        .carry (cos_carry)
    );

    ekf_csa #(.WIDTH (19)) u_sin_last (
        .x     (sin_high_sum3),
        .y     (sin_high_carry3),
        .z     (19'($signed(sin_correction3))),
        .sum   (sin_sum),
        .carry (sin_carry)
    );

    // The carry out of the low bits takes the free bit 0 of the carry word.
    assign cosine = 18'(cos_sum + (cos_carry | 19'(cos_low3)));
    assign sine   = 18'(sin_sum + (sin_carry | 19'(sin_low3)));

    always_ff @(posedge clk) begin
        write_cosine <= cosine;
        write_sine   <= sine;
    end

    assign write_valid = valid[4];
    assign write_slot  = slot[4];

endmodule
