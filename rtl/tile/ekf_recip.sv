// ============================================================================
// ekf_recip.sv : reciprocal by table and one Newton correction
// ============================================================================

module ekf_recip (
    input  logic                clk,

    input  logic                issue_valid,
    input  logic                issue_fixed,
    input  logic signed [47:0]  issue_value,
    input  logic [1:0]          issue_slot,

    output logic                write_valid,
    output logic                write_fixed,
    output logic [1:0]          write_slot,
    output logic signed [17:0]  write_result,
    output logic [6:0]          write_shift
);

    import ekf_tables_pkg::*;

    localparam int WIDTH = 48;

    // The table estimate f and its Newton step give
    // f + round(f * (2^31 - m * f) / 2^31) = floor(X / 2^31), with
    // X = f * 2^32 + 2^30 - f^2 * m. The mantissa m is 2^15 + index * 2^9 + low,
    // so X is a table word on the index less f^2 times the 9 low bits.
    function automatic logic [63:0][WIDTH-1:0] base_words();
        logic [63:0][WIDTH-1:0] words;
        longint first;
        for (int i = 0; i < 64; i++) begin
            first    = longint'(RECIP_TABLE[i]);
            words[i] = WIDTH'(first * (64'd1 << 32) + (64'd1 << 30) - first * first * ((64'd1 << 15) + longint'(i) * 512));
        end
        return words;
    endfunction

    function automatic logic [63:0][31:0] square_words();
        logic [63:0][31:0] words;
        for (int i = 0; i < 64; i++) begin
            words[i] = 32'(longint'(RECIP_TABLE[i]) * longint'(RECIP_TABLE[i]));
        end
        return words;
    endfunction

    localparam logic [63:0][WIDTH-1:0] BASE_TABLE   = base_words();
    localparam logic [63:0][31:0]      SQUARE_TABLE = square_words();

    // ========================================================================
    // Operand register and coarse normalisation
    // ========================================================================

    // Values of zero or below are taken as 1, in both modes. The operand is
    // shifted left by 0, 16 or 32 here, so that its leading one lies in the
    // top 16 bits, and the fine count follows in the next stage.
    logic                   positive;
    logic                   high_zero;
    logic                   middle_zero;
    logic [47:17]           coarse_value;
    logic [5:0]             coarse_shift;

    assign positive    = !issue_value[47] && (issue_value[46:0] != '0);
    assign high_zero   = (issue_value[47:32] == '0);
    assign middle_zero = (issue_value[31:16] == '0);

    always_comb begin
        if (!positive) begin
            coarse_value = {15'd0, 1'b1, 15'd0};
            coarse_shift = 6'd32;
        end else if (!high_zero) begin
            coarse_value = issue_value[47:17];
            coarse_shift = 6'd0;
        end else if (!middle_zero) begin
            coarse_value = issue_value[31:1];
            coarse_shift = 6'd16;
        end else begin
            coarse_value = {issue_value[15:0], 15'd0};
            coarse_shift = 6'd32;
        end
    end

    logic [3:0]             valid;
    logic [3:0]             fixed;
    logic [1:0]             slot [4];
    logic [47:17]           value0;
    logic [5:0]             coarse0;

    always_ff @(posedge clk) begin
        valid   <= {valid[2:0], issue_valid};
        fixed   <= {fixed[2:0], issue_fixed};
        slot[0] <= issue_slot;
        slot[1] <= slot[0];
        slot[2] <= slot[1];
        slot[3] <= slot[2];
        value0  <= coarse_value;
        coarse0 <= coarse_shift;
    end

    // ========================================================================
    // Fine normalisation and tables
    // ========================================================================

    logic [3:0]             fine;
    logic [14:0]            mantissa;
    logic [5:0]             leading;

    always_comb begin
        fine = 4'd15;
        for (int i = 32; i < 48; i++) begin
            if (value0[i]) begin
                fine = 4'(47 - i);
            end
        end
    end

    // The mantissa's leading one is dropped.
    assign mantissa = 15'(value0 >> (15 - fine));
    assign leading  = coarse0 + 6'(fine);

    // The fixed mode sees only the 16-bit tan lambda, so its leading count
    // is 33 or more and its result is scaled down by 2 bits at most. The
    // rounding of that scaling enters the sum as one more bit.
    logic [WIDTH-1:0]       base1;
    logic [31:0]            square1;
    logic [8:0]             low1;
    logic [5:0]             leading1;
    logic [WIDTH-1:0]       round1;
    logic [1:0]             down1;
    logic                   up1;
    logic                   saturate1;

    always_ff @(posedge clk) begin
        base1     <= BASE_TABLE[mantissa[14:9]];
        square1   <= SQUARE_TABLE[mantissa[14:9]];
        low1      <= mantissa[8:0];
        leading1  <= leading;
        round1    <= (fixed[0] && leading == 6'd34) ? WIDTH'(1) << 31 : (fixed[0] && leading == 6'd33) ? WIDTH'(1) << 32 : '0;
        down1     <= !fixed[0] ? 2'd0 : (leading == 6'd34) ? 2'd1 : (leading == 6'd33) ? 2'd2 : 2'd0;
        up1       <= fixed[0] && (leading == 6'd36);
        saturate1 <= fixed[0] && (leading > 6'd36);
    end

    // ========================================================================
    // Newton step in carry-save form
    // ========================================================================

    // X = base - square * low. Each subtracted row is sent as its complement,
    // and the nine missing ones go in with the rounding bit.
    logic [WIDTH-1:0]       words [11];
    logic [WIDTH-1:0]       level1 [8];
    logic [WIDTH-1:0]       level2 [6];
    logic [WIDTH-1:0]       level3 [4];
    logic [WIDTH-1:0]       level4 [3];
    logic [WIDTH-1:0]       newton_sum;
    logic [WIDTH-1:0]       newton_carry;

    for (genvar i = 0; i < 9; i++) begin : g_row
        assign words[i] = ~((low1[i] ? WIDTH'(square1) : '0) << i);
    end

    assign words[9]  = base1;
    assign words[10] = round1 | WIDTH'(9);

    for (genvar i = 0; i < 3; i++) begin : g_level1
        ekf_csa #(.WIDTH (WIDTH)) u_csa (
            .x     (words[3*i]),
            .y     (words[3*i+1]),
            .z     (words[3*i+2]),
            .sum   (level1[2*i]),
            .carry (level1[2*i+1])
        );
    end

    assign level1[6] = words[9];
    assign level1[7] = words[10];

    for (genvar i = 0; i < 2; i++) begin : g_level2
        ekf_csa #(.WIDTH (WIDTH)) u_csa (
            .x     (level1[3*i]),
            .y     (level1[3*i+1]),
            .z     (level1[3*i+2]),
            .sum   (level2[2*i]),
            .carry (level2[2*i+1])
        );
    end

    assign level2[4] = level1[6];
    assign level2[5] = level1[7];

    for (genvar i = 0; i < 2; i++) begin : g_level3
        ekf_csa #(.WIDTH (WIDTH)) u_csa (
            .x     (level2[3*i]),
            .y     (level2[3*i+1]),
            .z     (level2[3*i+2]),
            .sum   (level3[2*i]),
            .carry (level3[2*i+1])
        );
    end

    ekf_csa #(.WIDTH (WIDTH)) u_level4 (
        .x     (level3[0]),
        .y     (level3[1]),
        .z     (level3[2]),
        .sum   (level4[0]),
        .carry (level4[1])
    );

    assign level4[2] = level3[3];

    ekf_csa #(.WIDTH (WIDTH)) u_level5 (
        .x     (level4[0]),
        .y     (level4[1]),
        .z     (level4[2]),
        .sum   (newton_sum),
        .carry (newton_carry)
    );

    logic [WIDTH-1:0]       sum2;
    logic [WIDTH-1:0]       carry2;
    logic [5:0]             leading2;
    logic [1:0]             down2;
    logic                   up2;
    logic                   saturate2;

    always_ff @(posedge clk) begin
        sum2      <= newton_sum;
        carry2    <= newton_carry;
        leading2  <= leading1;
        down2     <= down1;
        up2       <= up1;
        saturate2 <= saturate1;
    end

    // ========================================================================
    // Result and fixed-point scaling
    // ========================================================================

    // The result lies between 2^15 and 2^16, so a fixed result scaled up by
    // 2 bits or more always saturates.
    logic [16:0]            result;
    logic [17:0]            scaled;

    assign result = 17'((sum2 + carry2) >> 31);

    always_comb begin
        if (saturate2) begin
            scaled = 18'd131071;
        end else if (up2) begin
            scaled = {result, 1'b0};
        end else begin
            case (down2)
                2'd1:    scaled = 18'(result[16:1]);
                2'd2:    scaled = 18'(result[16:2]);
                default: scaled = 18'(result);
            endcase
        end
    end

    always_ff @(posedge clk) begin
        write_result <= scaled;
        write_shift  <= 7'(leading2);
    end

    assign write_valid = valid[3];
    assign write_fixed = fixed[3];
    assign write_slot  = slot[3];

endmodule
