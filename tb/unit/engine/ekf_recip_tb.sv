// ============================================================================
// ekf_recip_tb.sv : reciprocal unit against the model
// ============================================================================

module ekf_recip_tb;

    localparam int MAX_VECTORS = 200000;

    typedef struct packed {
        logic [1:0]         pad;
        logic               fixed;
        logic signed [47:0] value;
        logic signed [17:0] result;
        logic [6:0]         shift;
    } vector_t;

    // Cycles from the issue edge to the write, one less than the
    // scheduler's latency for the unit
    localparam int DEPTH = 4;

    logic       clk = 1'b0;
    vector_t    vectors [MAX_VECTORS];
    vector_t    vector;
    logic       issue;
    int         count;
    string      file;

    always #5 clk = !clk;

    logic               write_valid;
    logic               write_fixed;
    logic [1:0]         write_slot;
    logic signed [17:0] write_result;
    logic [6:0]         write_shift;

    ekf_recip dut (
        .clk (clk), .issue_valid (issue), .issue_fixed (vector.fixed), .issue_value (vector.value),
        .issue_slot (2'd2), .write_valid (write_valid), .write_fixed (write_fixed), .write_slot (write_slot),
        .write_result (write_result), .write_shift (write_shift)
    );

    vector_t    expected [$];
    int         errors = 0;
    int         checked = 0;

    int         cycle = 0;
    int         issued [$];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (issue) begin
            issued.push_back(cycle);
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", file) || !$value$plusargs("count=%d", count)) begin
            $fatal(1, "missing +vectors or +count");
        end
        $readmemh(file, vectors, 0, count - 1);
        issue  = 1'b0;
        vector = '0;
        @(posedge clk);
        for (int n = 0; n < count; n++) begin
            issue  <= 1'b1;
            vector <= vectors[n];
            expected.push_back(vectors[n]);
            @(posedge clk);
        end
        issue <= 1'b0;
        repeat (8) @(posedge clk);
        if (expected.size() != 0 || checked != count) begin
            $display("ERROR %0d results missing", count - checked);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS ekf_recip: %0d results", checked);
        end else begin
            $display("FAIL ekf_recip: %0d errors", errors);
        end
        $finish;
    end

    always @(posedge clk) begin
        if (write_valid) begin
            vector_t want;
            want = expected.pop_front();
            checked++;
            if (cycle - issued.pop_front() != DEPTH) begin
                if (errors < 20) begin
                    $display("ERROR result %0d after the wrong number of cycles", checked);
                end
                errors++;
            end
            if (write_fixed !== want.fixed || write_result !== want.result || (!want.fixed && write_shift !== want.shift)) begin
                if (errors < 20) begin
                    $display("ERROR value %0d mode %0d: gave %0d and %0d, expected %0d and %0d",
                             want.value, want.fixed, write_result, write_shift, want.result, want.shift);
                end
                errors++;
            end
        end
    end

endmodule
