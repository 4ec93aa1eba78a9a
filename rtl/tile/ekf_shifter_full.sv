// ============================================================================
// ekf_shifter_full.sv : rounding and saturating shift by any amount
// ============================================================================

module ekf_shifter_full #(
    parameter int PRODUCT_BITS = 43
) (
    input  logic                            clk,

    input  logic signed [7:0]               issue_shift,
    output logic [PRODUCT_BITS-1:0]         round_word,

    input  logic signed [PRODUCT_BITS-1:0]  product,
    output logic signed [23:0]              term
);

    localparam int OFFSET_BITS = 7;

    // ========================================================================
    // Rounding word and offset
    // ========================================================================

    // The shift becomes an offset into the product padded with 24 zeros
    // below, so that right and left shifts share one shifter. A right shift
    // of 42 or more rounds every product to 0, and a left shift of 24 or
    // more saturates every nonzero one, so both are clamped.
    logic signed [7:0]          shift0;
    logic [OFFSET_BITS-1:0]     offset;
    logic [OFFSET_BITS-1:0]     offset1;

    always_ff @(posedge clk) begin
        shift0 <= issue_shift;
    end

    always_comb begin
        round_word = '0;
        if (shift0 > 8'sd41) begin
            offset         = OFFSET_BITS'(66);
            round_word[41] = 1'b1;
        end else if (shift0 > 8'sd0) begin
            offset                         = OFFSET_BITS'(shift0 + 8'sd24);
            round_word[shift0[5:0] - 6'd1] = 1'b1;
        end else if (shift0 < -8'sd24) begin
            offset = '0;
        end else begin
            offset = OFFSET_BITS'(shift0 + 8'sd24);
        end
    end

    always_ff @(posedge clk) begin
        offset1 <= offset;
    end

    // ========================================================================
    // Shift and saturation
    // ========================================================================

    // The term overflows unless the product bits from its top bit upward are
    // all equal. The mask of those bits comes from the offset alone, so it is
    // ready before the carry chain ends. At offset 0 the top bit is a padding
    // zero, which only a zero product matches.
    logic signed [89:0]         padded;
    logic [PRODUCT_BITS-1:0]    above;
    logic                       all_ones;
    logic                       all_zeros;
    logic signed [23:0]         limit;

    assign padded = {{23{product[PRODUCT_BITS-1]}}, product, 24'd0};

    for (genvar i = 0; i < PRODUCT_BITS; i++) begin : g_above
        assign above[i] = (offset1 <= OFFSET_BITS'(i + 1));
    end

    assign all_ones  = (&(product | ~above)) && (offset1 != '0);
    assign all_zeros = !(|(product & above));
    assign limit     = product[PRODUCT_BITS-1] ? 24'sh800000 : 24'sh7fffff;
    assign term      = (all_ones || all_zeros) ? 24'(padded >>> offset1) : limit;

endmodule
