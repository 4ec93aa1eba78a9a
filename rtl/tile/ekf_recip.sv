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

    // ========================================================================
    // Operand register
    // ========================================================================

    logic [3:0]             valid;
    logic [3:0]             fixed;
    logic [1:0]             slot [4];
    logic [47:0]            value;

    // Values of zero or below are taken as 1, in both modes.
    always_ff @(posedge clk) begin
        valid   <= {valid[2:0], issue_valid};
        fixed   <= {fixed[2:0], issue_fixed};
        slot[0] <= issue_slot;
        slot[1] <= slot[0];
        slot[2] <= slot[1];
        slot[3] <= slot[2];
        value   <= (issue_value > 48'sd0) ? 48'(issue_value) : 48'd1;
    end

    // ========================================================================
    // Normalisation
    // ========================================================================

    logic [5:0]             leading;
    logic [15:0]            mantissa;

    always_comb begin
        leading = 6'd47;
        for (int i = 0; i < 48; i++) begin
            if (value[i]) begin
                leading = 6'(47 - i);
            end
        end
    end

    assign mantissa = 16'((value << leading) >> 32);

    logic [15:0]            mantissa1;
    logic [5:0]             leading1;

    always_ff @(posedge clk) begin
        mantissa1 <= mantissa;
        leading1  <= leading;
    end

    // ========================================================================
    // Table and error of the first estimate
    // ========================================================================

    logic [15:0]            first;
    logic [31:0]            estimate;

    assign first    = RECIP_TABLE[mantissa1[14:9]];
    assign estimate = mantissa1 * first;

    logic [15:0]            first2;
    logic signed [24:0]     error2;
    logic [5:0]             leading2;

    // The error stays below 2^24 for every mantissa, so 25 bits hold it.
    always_ff @(posedge clk) begin
        first2   <= first;
        error2   <= 25'(33'sd2147483648 - $signed({1'b0, estimate}));
        leading2 <= leading1;
    end

    // ========================================================================
    // Newton correction
    // ========================================================================

    logic signed [41:0]     correction;

    assign correction = $signed({1'b0, first2}) * error2;

    logic [15:0]            first3;
    logic signed [10:0]     step3;
    logic [5:0]             leading3;

    always_ff @(posedge clk) begin
        first3   <= first2;
        step3    <= 11'((correction + 42'sd1073741824) >>> 31);
        leading3 <= leading2;
    end

    // ========================================================================
    // Result and fixed-point scaling
    // ========================================================================

    logic [17:0]            result;
    logic [5:0]             down;
    logic [5:0]             up;
    logic [18:0]            half;
    logic [18:0]            rounded;
    logic [30:0]            scaled;

    assign result = 18'(first3) + 18'(step3);
    assign down   = (leading3 <= 6'd35) ? 6'd35 - leading3 : 6'd0;
    assign up     = (leading3 > 6'd35) ? leading3 - 6'd35 : 6'd0;
    assign half    = (19'd1 << down) >> 1;
    assign rounded = (19'(result) + half) >> down;

    // Only the fixed mode scales, by 2^(leading - 35) with rounding.
    always_comb begin
        if (down != 6'd0) begin
            scaled = 31'(rounded);
        end else begin
            scaled = 31'(result) << up;
        end
    end

    assign write_valid  = valid[3];
    assign write_fixed  = fixed[3];
    assign write_slot   = slot[3];
    assign write_shift  = 7'(leading3);

    always_comb begin
        if (!fixed[3]) begin
            write_result = 18'(result);
        end else if (scaled > 31'd131071) begin
            write_result = 18'sd131071;
        end else begin
            write_result = 18'(scaled);
        end
    end

endmodule
