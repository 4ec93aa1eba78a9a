// ============================================================================
// ekf_engine_tb.sv : interleaved random steps against the model
// ============================================================================

module ekf_engine_tb;

    import ekf_issue_pkg::*;

    parameter int MULTIPLIERS = 6;

    localparam int CONFIG      = config_index(MULTIPLIERS);
    localparam int PERIOD      = CONFIG_PERIOD[CONFIG];
    localparam int CAPTURE     = CONFIG_CAPTURE_TAU[CONFIG];
    localparam int MAX_TURNS   = 20000;
    localparam int MAX_RESULTS = 5000;

    typedef struct packed {
        logic [1:0]  pad;
        logic        restart;
        logic [7:0]  idle;
        logic [1:0]  slot;
        logic        write;
        logic        load;
        logic        capture;
        logic [67:0] state;
        logic [95:0] covariance;
        logic [17:0] phi;
        logic [23:0] rho;
        logic [15:0] z;
        logic [15:0] tilt;
        logic [15:0] v0;
        logic [15:0] omega;
        logic [17:0] field;
    } turn_t;

    typedef struct packed {
        logic [1:0]  slot;
        logic [67:0] state;
        logic [95:0] covariance;
        logic [23:0] chi2;
    } result_t;

    logic       clk = 1'b0;
    logic       reset = 1'b1;
    turn_t      turns   [MAX_TURNS];
    result_t    results [MAX_RESULTS];
    int         turn_count;
    int         result_count;
    string      turn_file;
    string      result_file;

    always #5 clk = !clk;

    // ========================================================================
    // Engine
    // ========================================================================

    logic        turn_start;
    turn_t       turn;
    logic        result_valid;
    logic [1:0]  result_slot;
    logic [67:0] result_state;
    logic [95:0] result_covariance;
    logic [23:0] result_chi2;
    logic        busy;

    ekf_engine #(
        .MULTIPLIERS (MULTIPLIERS)
    ) dut (
        .clk               (clk),
        .reset             (reset),
        .turn_start        (turn_start),
        .turn_slot         (turn.slot),
        .turn_write        (turn.write),
        .turn_load         (turn.load),
        .turn_capture      (turn.capture),
        .seed_state        (turn.state),
        .seed_covariance   (turn.covariance),
        .disk_phi          (turn.phi),
        .disk_rho          (turn.rho),
        .disk_z            (turn.z),
        .disk_tilt         (turn.tilt),
        .disk_v0           (turn.v0),
        .disk_omega        (turn.omega),
        .disk_field        (turn.field),
        .result_valid      (result_valid),
        .result_slot       (result_slot),
        .result_state      (result_state),
        .result_covariance (result_covariance),
        .result_chi2       (result_chi2),
        .busy              (busy)
    );

    // ========================================================================
    // Turns
    // ========================================================================

    longint     cycle = 0;
    longint     capture_cycles [$];
    int         errors = 0;
    int         checked = 0;
    bit         driving_done = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        if (!$value$plusargs("turns=%s", turn_file) || !$value$plusargs("results=%s", result_file) ||
            !$value$plusargs("turn_count=%d", turn_count) || !$value$plusargs("result_count=%d", result_count)) begin
            $fatal(1, "missing +turns, +results, +turn_count or +result_count");
        end
        $readmemh(turn_file, turns, 0, turn_count - 1);
        $readmemh(result_file, results, 0, result_count - 1);
        turn_start = 1'b0;
        turn = '0;
        repeat (3) @(posedge clk);
        reset <= 1'b0;
        for (int n = 0; n < turn_count; n++) begin
            if (turns[n].restart) begin
                while (busy) begin
                    @(posedge clk);
                end
                repeat (turns[n].idle) @(posedge clk);
            end else begin
                repeat (PERIOD - 1) @(posedge clk);
            end
            turn_start <= 1'b1;
            turn       <= turns[n];
            @(posedge clk);
            turn_start <= 1'b0;
            turn       <= '0;
        end
        while (busy) begin
            @(posedge clk);
        end
        repeat (PERIOD) @(posedge clk);
        driving_done = 1'b1;
    end

    // ========================================================================
    // Results
    // ========================================================================

    always @(posedge clk) begin
        if (turn_start && turn.capture) begin
            capture_cycles.push_back(cycle + CAPTURE);
        end
    end

    always @(posedge clk) begin
        if (result_valid) begin
            if (checked >= result_count) begin
                $display("ERROR extra result at cycle %0d", cycle);
                errors++;
            end else begin
                result_t expected;
                longint  due;
                expected = results[checked];
                due = capture_cycles.pop_front();
                if (due != cycle) begin
                    $display("ERROR result %0d at cycle %0d, expected at %0d", checked, cycle, due);
                    errors++;
                end
                if (result_slot !== expected.slot || result_state !== expected.state ||
                    result_covariance !== expected.covariance || result_chi2 !== expected.chi2) begin
                    $display("ERROR result %0d slot %0d: state %h cov %h chi2 %h, expected slot %0d state %h cov %h chi2 %h",
                             checked, result_slot, result_state, result_covariance, result_chi2,
                             expected.slot, expected.state, expected.covariance, expected.chi2);
                    errors++;
                end
            end
            checked++;
        end
    end

    initial begin
        wait (driving_done);
        if (checked != result_count) begin
            $display("ERROR %0d results seen, %0d expected", checked, result_count);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS ekf_engine at %0d multipliers: %0d turns, %0d results", MULTIPLIERS, turn_count, checked);
        end else begin
            $display("FAIL ekf_engine at %0d multipliers: %0d errors", MULTIPLIERS, errors);
        end
        $finish;
    end

    initial begin
        if ($test$plusargs("trace")) begin
            forever begin
                @(posedge clk);
                for (int b = 0; b < BUS_COUNT; b++) begin
                    if (dut.bus_valid[b]) begin
                        $display("WRITE %0d bus %0d slot %0d dest %0d value %0d", cycle, b, dut.bus_slot[b],
                                 dut.bus_dest[b], dut.bus_value[b]);
                    end
                end
            end
        end
    end

    initial begin
        #50000000;
        $display("FAIL ekf_engine: time-out");
        $finish;
    end

endmodule
