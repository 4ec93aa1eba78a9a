// ============================================================================
// ekf_mult_tb.sv : multiplier terms against the model's arithmetic
// ============================================================================

module ekf_mult_tb;

    localparam int          MAX_TERMS    = 100000;
    localparam int          UNITS        = 4;
    localparam logic [63:0] FIXED_SHIFTS = 64'h0000_0000_00ff_ff00;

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

    logic               clk = 1'b0;
    term_t              terms [MAX_TERMS];
    logic               fixed [MAX_TERMS];
    logic signed [23:0] late  [MAX_TERMS + 2];
    term_t              term;
    logic               term_fixed;
    logic signed [23:0] constant_value;
    logic               issue;
    int                 count;
    string              file;

    always #5 clk = !clk;

    // ========================================================================
    // Multipliers with and without the wide mode and the full shifter
    // ========================================================================

    localparam string NAMES [UNITS] = '{"wide", "narrow", "fixed wide", "fixed narrow"};

    logic               unit_issue [UNITS];
    logic               unit_valid [UNITS];
    logic signed [47:0] unit_value [UNITS];
    logic [6:0]         unit_dest  [UNITS];
    logic [1:0]         unit_slot  [UNITS];

    assign unit_issue[0] = issue;
    assign unit_issue[1] = issue && !term.wide;
    assign unit_issue[2] = issue && (term.wide || term_fixed);
    assign unit_issue[3] = issue && !term.wide && term_fixed;

    for (genvar u = 0; u < UNITS; u++) begin : g_unit
        ekf_mult #(
            .WIDE    (u == 0 || u == 2),
            .DYNAMIC (u < 2),
            .SHIFTS  (FIXED_SHIFTS)
        ) dut (
            .clk            (clk),
            .issue_valid    (unit_issue[u]),
            .issue_a        (term.a),
            .issue_b        (term.b),
            .issue_shift    (term.shift),
            .issue_negate   (term.negate),
            .issue_first    (term.first),
            .issue_last     (term.last),
            .issue_wide     (term.wide && (u == 0 || u == 2)),
            .issue_width    (term.width),
            .issue_dest     (7'd5),
            .issue_slot     (2'd1),
            .constant_value (constant_value),
            .write_valid    (unit_valid[u]),
            .write_dest     (unit_dest[u]),
            .write_slot     (unit_slot[u]),
            .write_value    (unit_value[u])
        );
    end

    // ========================================================================
    // Stimulus and checks
    // ========================================================================

    logic signed [47:0] expected [UNITS][$];
    int                 errors = 0;
    int                 checked = 0;

    // A product whose shifts all lie in FIXED_SHIFTS also goes to the fixed
    // shifters, and its constant follows its first term by two cycles.
    task automatic prepare();
        int first;
        first = 0;
        for (int n = 0; n < count + 2; n++) begin
            late[n] = '0;
        end
        for (int n = 0; n < count; n++) begin
            if (terms[n].first) begin
                first = n;
            end
            if (terms[n].last) begin
                logic covered;
                covered = 1'b1;
                for (int k = first; k <= n; k++) begin
                    covered = covered && terms[k].shift > 0 && FIXED_SHIFTS[terms[k].shift[5:0]];
                end
                for (int k = first; k <= n; k++) begin
                    fixed[k] = covered;
                end
                late[first + 2] = terms[n].c;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", file) || !$value$plusargs("count=%d", count)) begin
            $fatal(1, "missing +vectors or +count");
        end
        $readmemh(file, terms, 0, count - 1);
        prepare();
        issue          = 1'b0;
        term           = '0;
        term_fixed     = 1'b0;
        constant_value = '0;
        @(posedge clk);
        for (int n = 0; n < count + 2; n++) begin
            issue          <= n < count;
            term           <= (n < count) ? terms[n] : '0;
            term_fixed     <= (n < count) ? fixed[n] : 1'b0;
            constant_value <= late[n];
            if (n < count && terms[n].last) begin
                expected[0].push_back(terms[n].expected);
                if (!terms[n].wide) begin
                    expected[1].push_back(terms[n].expected);
                end
                if (terms[n].wide || fixed[n]) begin
                    expected[2].push_back(terms[n].expected);
                end
                if (!terms[n].wide && fixed[n]) begin
                    expected[3].push_back(terms[n].expected);
                end
            end
            @(posedge clk);
        end
        issue <= 1'b0;
        repeat (8) @(posedge clk);
        for (int u = 0; u < UNITS; u++) begin
            if (expected[u].size() != 0) begin
                $display("ERROR %s multiplier: %0d results missing", NAMES[u], expected[u].size());
                errors++;
            end
        end
        if (errors == 0) begin
            $display("PASS ekf_mult: %0d results", checked);
        end else begin
            $display("FAIL ekf_mult: %0d errors", errors);
        end
        $finish;
    end

    always @(posedge clk) begin
        for (int u = 0; u < UNITS; u++) begin
            if (unit_valid[u]) begin
                logic signed [47:0] value;
                value = expected[u].pop_front();
                checked++;
                if (unit_value[u] !== value) begin
                    $display("ERROR %s multiplier gave %0d, expected %0d", NAMES[u], unit_value[u], value);
                    errors++;
                end
            end
        end
    end

endmodule
