// ============================================================================
// ekf_shifter_fixed.sv : rounding and saturating shift by few amounts
// ============================================================================

module ekf_shifter_fixed #(
    parameter logic [63:0] SHIFTS       = '0,
    parameter int          PRODUCT_BITS = 43
) (
    input  logic                            clk,

    input  logic signed [7:0]               issue_shift,
    output logic [PRODUCT_BITS-1:0]         round_word,

    input  logic signed [PRODUCT_BITS-1:0]  product,
    output logic signed [23:0]              term
);

    // ========================================================================
    // Shift choice and rounding word
    // ========================================================================

    // Each right shift in SHIFTS gets one bit of a one-hot choice. Any other
    // shift, such as the passes of the wide mode, selects nothing.
    logic                       select0 [64];
    logic                       select1 [64];
    logic signed [23:0]         choice  [64];
    logic signed [66:0]         extended;

    assign extended = 67'(product);

    for (genvar s = 0; s < 64; s++) begin : g_shift
        if (SHIFTS[s] && s > 0 && s < PRODUCT_BITS) begin : g_used
            logic [66-s-23:0] field;
            logic             overflow;

            always_ff @(posedge clk) begin
                select0[s] <= (issue_shift == 8'(s));
                select1[s] <= select0[s];
            end

            assign round_word[s-1] = select0[s];

            // The term overflows unless the product bits from its top bit
            // upward are all equal.
            assign field     = extended[66:s+23];
            assign overflow  = !((&field) || !(|field));
            assign choice[s] = !select1[s] ? '0 : (overflow ? (field[66-s-23] ? 24'sh800000 : 24'sh7fffff) : 24'(extended >>> s));
        end else begin : g_unused
            assign choice[s] = '0;
            if (s > 0 && s <= PRODUCT_BITS) begin : g_round
                assign round_word[s-1] = 1'b0;
            end
        end
    end

    always_comb begin
        term = '0;
        for (int s = 0; s < 64; s++) begin
            term = term | choice[s];
        end
    end

endmodule
