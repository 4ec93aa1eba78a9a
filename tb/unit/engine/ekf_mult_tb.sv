// ============================================================================
// ekf_mult_tb.sv : multiplier terms against the model's arithmetic
// ============================================================================

module ekf_mult_tb;

    localparam int MAX_TERMS = 100000;

    typedef struct packed {
        logic               wide;
        logic               last;
        logic               first;
        logic               negate;
        logic [5:0]         width;
        logic signed [7:0]  shift;
        logic signed [23:0] a;
        logic signed [17:0] b;
        logic signed [23:0] c;
        logic signed [47:0] expected;
    } term_t;

    logic       clk = 1'b0;
    term_t      terms [MAX_TERMS];
    term_t      term;
    logic       issue;
    int         count;
    string      file;

    always #5 clk = !clk;

    // ========================================================================
    // Multipliers with and without the wide mode
    // ========================================================================

    logic               wide_valid;
    logic signed [47:0] wide_value;
    logic               narrow_valid;
    logic signed [47:0] narrow_value;
    logic [6:0]         wide_dest;
    logic [6:0]         narrow_dest;
    logic [1:0]         wide_slot;
    logic [1:0]         narrow_slot;

    ekf_mult #(.WIDE(1'b1)) dut_wide (
        .clk (clk), .issue_valid (issue), .issue_a (term.a), .issue_b (term.b), .issue_c (term.c),
        .issue_shift (term.shift), .issue_negate (term.negate), .issue_first (term.first),
        .issue_last (term.last), .issue_wide (term.wide), .issue_width (term.width),
        .issue_dest (7'd5), .issue_slot (2'd1),
        .write_valid (wide_valid), .write_dest (wide_dest), .write_slot (wide_slot), .write_value (wide_value)
    );

    ekf_mult #(.WIDE(1'b0)) dut_narrow (
        .clk (clk), .issue_valid (issue && !term.wide), .issue_a (term.a), .issue_b (term.b), .issue_c (term.c),
        .issue_shift (term.shift), .issue_negate (term.negate), .issue_first (term.first),
        .issue_last (term.last), .issue_wide (1'b0), .issue_width (term.width),
        .issue_dest (7'd5), .issue_slot (2'd1),
        .write_valid (narrow_valid), .write_dest (narrow_dest), .write_slot (narrow_slot), .write_value (narrow_value)
    );

    // ========================================================================
    // Stimulus and checks
    // ========================================================================

    logic signed [47:0] wide_expected   [$];
    logic signed [47:0] narrow_expected [$];
    int                 errors = 0;
    int                 checked = 0;

    initial begin
        if (!$value$plusargs("vectors=%s", file) || !$value$plusargs("count=%d", count)) begin
            $fatal(1, "missing +vectors or +count");
        end
        $readmemh(file, terms, 0, count - 1);
        issue = 1'b0;
        term  = '0;
        @(posedge clk);
        for (int n = 0; n < count; n++) begin
            issue <= 1'b1;
            term  <= terms[n];
            if (terms[n].last) begin
                wide_expected.push_back(terms[n].expected);
                if (!terms[n].wide) begin
                    narrow_expected.push_back(terms[n].expected);
                end
            end
            @(posedge clk);
        end
        issue <= 1'b0;
        repeat (8) @(posedge clk);
        if (wide_expected.size() != 0 || narrow_expected.size() != 0) begin
            $display("ERROR %0d results missing", wide_expected.size() + narrow_expected.size());
            errors++;
        end
        if (errors == 0) begin
            $display("PASS ekf_mult: %0d results", checked);
        end else begin
            $display("FAIL ekf_mult: %0d errors", errors);
        end
        $finish;
    end

    always @(posedge clk) begin
        if (wide_valid) begin
            logic signed [47:0] expected;
            expected = wide_expected.pop_front();
            checked++;
            if (wide_value !== expected) begin
                $display("ERROR wide multiplier gave %0d, expected %0d", wide_value, expected);
                errors++;
            end
        end
        if (narrow_valid) begin
            logic signed [47:0] expected;
            expected = narrow_expected.pop_front();
            checked++;
            if (narrow_value !== expected) begin
                $display("ERROR narrow multiplier gave %0d, expected %0d", narrow_value, expected);
                errors++;
            end
        end
    end

endmodule
