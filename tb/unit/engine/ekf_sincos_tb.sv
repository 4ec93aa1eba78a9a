// ============================================================================
// ekf_sincos_tb.sv : sine and cosine unit over every angle
// ============================================================================

module ekf_sincos_tb;

    localparam int VECTORS = 65536;

    typedef struct packed {
        logic [15:0]        angle;
        logic signed [17:0] cosine;
        logic signed [17:0] sine;
    } vector_t;

    // Cycles from the issue edge to the write, one less than the
    // scheduler's latency for the unit
    localparam int DEPTH = 5;

    logic       clk = 1'b0;
    vector_t    vectors [VECTORS];
    logic       issue;
    logic [15:0] angle;
    string      file;

    always #5 clk = !clk;

    logic               write_valid;
    logic [1:0]         write_slot;
    logic signed [17:0] write_cosine;
    logic signed [17:0] write_sine;

    ekf_sincos dut (
        .clk (clk), .issue_valid (issue), .issue_angle (angle), .issue_slot (2'd1),
        .write_valid (write_valid), .write_slot (write_slot), .write_cosine (write_cosine), .write_sine (write_sine)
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
        if (!$value$plusargs("vectors=%s", file)) begin
            $fatal(1, "missing +vectors");
        end
        $readmemh(file, vectors);
        issue = 1'b0;
        angle = '0;
        @(posedge clk);
        for (int n = 0; n < VECTORS; n++) begin
            issue <= 1'b1;
            angle <= vectors[n].angle;
            expected.push_back(vectors[n]);
            @(posedge clk);
        end
        issue <= 1'b0;
        repeat (8) @(posedge clk);
        if (checked != VECTORS) begin
            $display("ERROR %0d results missing", VECTORS - checked);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS ekf_sincos: %0d angles", checked);
        end else begin
            $display("FAIL ekf_sincos: %0d errors", errors);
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
            if (write_cosine !== want.cosine || write_sine !== want.sine) begin
                if (errors < 20) begin
                    $display("ERROR angle %0d: gave %0d %0d, expected %0d %0d",
                             want.angle, write_cosine, write_sine, want.cosine, want.sine);
                end
                errors++;
            end
        end
    end

endmodule
