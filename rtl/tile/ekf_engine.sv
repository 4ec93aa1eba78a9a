// ============================================================================
// ekf_engine.sv : Kalman update engine of the tile
// ============================================================================

module ekf_engine
    import ekf_issue_pkg::*;
#(
    parameter int MULTIPLIERS = 6
) (
    input  logic        clk,
    input  logic        reset,

    input  logic        turn_start,
    input  logic [1:0]  turn_slot,
    input  logic        turn_write,
    input  logic        turn_load,
    input  logic        turn_capture,
    input  logic [67:0] seed_state,
    input  logic [95:0] seed_covariance,
    input  logic [17:0] disk_phi,
    input  logic [23:0] disk_rho,
    input  logic [15:0] disk_z,
    input  logic [15:0] disk_tilt,
    input  logic [15:0] disk_v0,
    input  logic [15:0] disk_omega,
    input  logic [17:0] disk_field,

    output logic        result_valid,
    output logic [1:0]  result_slot,
    output logic [67:0] result_state,
    output logic [95:0] result_covariance,
    output logic [23:0] result_chi2,
    output logic        busy
);

    localparam int CONFIG     = config_index(MULTIPLIERS);
    localparam int PERIOD     = CONFIG_PERIOD[CONFIG];
    localparam int STEP_SLOTS = CONFIG_SLOTS[CONFIG];
    localparam int LAST_TAU   = CONFIG_LAST_TAU[CONFIG];
    localparam int DEPTH      = (LAST_TAU - 1) / PERIOD + 1;
    localparam int ROW_BITS   = $clog2(PERIOD);

    function automatic int row_of(input int tau);
        return (tau - 1) % PERIOD;
    endfunction

    function automatic int lag_of(input int tau);
        return (tau - 1) / PERIOD;
    endfunction

    // A shared step register has one copy, kept in slot 0.
    function automatic logic [1:0] source(input int index, input logic [1:0] slot);
        return (REGISTER_SHARED[register_cell(CONFIG, index)] != 0) ? 2'd0 : slot;
    endfunction

    // ========================================================================
    // Turn history
    // ========================================================================

    // Entry k holds the turn that began k periods before the current one.
    // An operation at step cycle tau reads entry (tau - 1) / PERIOD in row
    // (tau - 1) % PERIOD. A period that ends without a turn shifts in an
    // empty entry, so that the spill of the last steps still completes.
    logic [ROW_BITS-1:0]    row;
    logic                   entry_valid   [DEPTH];
    logic                   entry_write   [DEPTH];
    logic                   entry_load    [DEPTH];
    logic                   entry_capture [DEPTH];
    logic [1:0]             entry_slot    [DEPTH];
    logic                   period_end;

    assign period_end = (row == ROW_BITS'(PERIOD - 1));

    always_ff @(posedge clk) begin
        if (reset) begin
            row <= ROW_BITS'(PERIOD - 1);
            for (int k = 0; k < DEPTH; k++) begin
                entry_valid[k]   <= 1'b0;
                entry_write[k]   <= 1'b0;
                entry_load[k]    <= 1'b0;
                entry_capture[k] <= 1'b0;
                entry_slot[k]    <= 2'd0;
            end
        end else if (turn_start || period_end) begin
            row              <= '0;
            entry_valid[0]   <= turn_start;
            entry_write[0]   <= turn_start && turn_write;
            entry_load[0]    <= turn_start && turn_load;
            entry_capture[0] <= turn_start && turn_capture;
            entry_slot[0]    <= turn_slot;
            for (int k = 1; k < DEPTH; k++) begin
                entry_valid[k]   <= entry_valid[k-1];
                entry_write[k]   <= entry_write[k-1];
                entry_load[k]    <= entry_load[k-1];
                entry_capture[k] <= entry_capture[k-1];
                entry_slot[k]    <= entry_slot[k-1];
            end
        end else begin
            row <= row + ROW_BITS'(1);
        end
    end

    logic [DEPTH-1:0]       entry_busy;

    for (genvar k = 0; k < DEPTH; k++) begin : g_busy
        logic pending;
        assign pending       = entry_write[k] || entry_load[k] || entry_capture[k];
        assign entry_busy[k] = entry_valid[k] && pending && (32'(k * PERIOD) + 32'(row) + 32'd1 <= 32'(LAST_TAU));
    end

    assign busy = |entry_busy;

    // ========================================================================
    // Slot registers and write buses
    // ========================================================================

    logic                   bus_valid [BUS_COUNT];
    logic [1:0]             bus_slot  [BUS_COUNT];
    logic [6:0]             bus_dest  [BUS_COUNT];
    logic signed [47:0]     bus_value [BUS_COUNT];

    logic signed [23:0]     read_value  [STEP_SLOTS][REGISTER_COUNT];
    logic signed [47:0]     det_value   [STEP_SLOTS];
    logic signed [23:0]     disk_value  [REGISTER_COUNT];
    logic signed [23:0]     load_value  [REGISTER_COUNT];
    logic                   load_enable [STEP_SLOTS][REGISTER_COUNT];

    for (genvar s = 0; s < STEP_SLOTS; s++) begin : g_slot
        logic disk_write;

        assign disk_write = turn_start && (turn_slot == 2'(s));

        ekf_slot_registers #(
            .CONFIG (CONFIG),
            .SLOT   (s)
        ) u_registers (
            .clk         (clk),
            .bus_valid   (bus_valid),
            .bus_slot    (bus_slot),
            .bus_dest    (bus_dest),
            .bus_value   (bus_value),
            .disk_write  (disk_write),
            .disk_value  (disk_value),
            .load_enable (load_enable[s]),
            .load_value  (load_value),
            .read_value  (read_value[s]),
            .det_value   (det_value[s])
        );
    end

    // ========================================================================
    // Disk fields
    // ========================================================================

    always_comb begin
        for (int i = 0; i < REGISTER_COUNT; i++) begin
            disk_value[i] = '0;
        end
        disk_value[REG_PHI_S] = 24'($signed(disk_phi));
        disk_value[REG_RHO_S] = $signed(disk_rho);
        disk_value[REG_ZD]    = 24'($signed(disk_z));
        disk_value[REG_TILT]  = 24'($signed(disk_tilt));
        disk_value[REG_V0]    = 24'(disk_v0);
        disk_value[REG_OMEGA] = 24'(disk_omega);
        disk_value[REG_FIELD] = 24'($signed(disk_field));
    end

    // ========================================================================
    // Seed load
    // ========================================================================

    logic [67:0]            held_state;
    logic [95:0]            held_covariance;

    always_ff @(posedge clk) begin
        if (turn_start && turn_load) begin
            held_state      <= seed_state;
            held_covariance <= seed_covariance;
        end
    end

    localparam int LOAD_STATE_ROW      = row_of(LOAD_STATE_TAU[CONFIG]);
    localparam int LOAD_STATE_LAG      = lag_of(LOAD_STATE_TAU[CONFIG]);
    localparam int LOAD_COVARIANCE_ROW = row_of(LOAD_COVARIANCE_TAU[CONFIG]);
    localparam int LOAD_COVARIANCE_LAG = lag_of(LOAD_COVARIANCE_TAU[CONFIG]);

    logic                   load_state;
    logic                   load_covariance;

    assign load_state      = (row == ROW_BITS'(LOAD_STATE_ROW)) && entry_valid[LOAD_STATE_LAG] && entry_load[LOAD_STATE_LAG];
    assign load_covariance = (row == ROW_BITS'(LOAD_COVARIANCE_ROW)) && entry_valid[LOAD_COVARIANCE_LAG] && entry_load[LOAD_COVARIANCE_LAG];

    always_comb begin
        for (int i = 0; i < REGISTER_COUNT; i++) begin
            load_value[i] = '0;
        end
        load_value[REG_RINV] = 24'($signed(held_state[67:50]));
        load_value[REG_PHI0] = 24'($signed(held_state[49:32]));
        load_value[REG_TANL] = 24'($signed(held_state[31:16]));
        load_value[REG_Z0]   = 24'($signed(held_state[15:0]));
        load_value[REG_P00]  = held_covariance[95:72];
        load_value[REG_P11]  = held_covariance[71:48];
        load_value[REG_P22]  = held_covariance[47:24];
        load_value[REG_P33]  = held_covariance[23:0];
    end

    for (genvar s = 0; s < STEP_SLOTS; s++) begin : g_load
        logic state_here;
        logic covariance_here;

        assign state_here      = load_state && (entry_slot[LOAD_STATE_LAG] == 2'(s));
        assign covariance_here = load_covariance && (entry_slot[LOAD_COVARIANCE_LAG] == 2'(s));

        for (genvar i = 0; i < REGISTER_COUNT; i++) begin : g_register
            if (i == REG_RINV || i == REG_PHI0 || i == REG_TANL || i == REG_Z0) begin : g_state
                assign load_enable[s][i] = state_here;
            end else if (REGISTER_KIND[i] == KIND_TRACK) begin : g_covariance
                assign load_enable[s][i] = covariance_here;
            end else begin : g_none
                assign load_enable[s][i] = 1'b0;
            end
        end
    end

    // ========================================================================
    // Multipliers
    // ========================================================================

    for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_mult
        logic               valid_row  [PERIOD];
        logic signed [23:0] a_row      [PERIOD];
        logic signed [17:0] b_row      [PERIOD];
        logic signed [23:0] c_row      [PERIOD];
        logic signed [7:0]  shift_row  [PERIOD];
        logic               negate_row [PERIOD];
        logic               first_row  [PERIOD];
        logic               last_row   [PERIOD];
        logic               wide_row   [PERIOD];
        logic [5:0]         width_row  [PERIOD];
        logic [6:0]         dest_row   [PERIOD];
        logic [1:0]         slot_row   [PERIOD];

        for (genvar r = 0; r < PERIOD; r++) begin : g_row
            localparam int VALID   = MUL_VALID[mul_cell(CONFIG, r, m)];
            localparam int LAG     = MUL_LAG[mul_cell(CONFIG, r, m)];
            localparam int A       = MUL_A[mul_cell(CONFIG, r, m)];
            localparam int B       = MUL_B[mul_cell(CONFIG, r, m)];
            localparam int PART    = MUL_PART[mul_cell(CONFIG, r, m)];
            localparam int C_KIND  = MUL_C_KIND[mul_cell(CONFIG, r, m)];
            localparam int C       = MUL_C[mul_cell(CONFIG, r, m)];
            localparam int C_LAG   = MUL_C_LAG[mul_cell(CONFIG, r, m)];
            localparam int SHIFT   = MUL_SHIFT[mul_cell(CONFIG, r, m)];
            localparam int SCALE_A = MUL_SCALE_A[mul_cell(CONFIG, r, m)];
            localparam int SCALE_B = MUL_SCALE_B[mul_cell(CONFIG, r, m)];
            localparam int SCALE_N = MUL_SCALE_N[mul_cell(CONFIG, r, m)];

            assign negate_row[r] = (MUL_NEGATE[mul_cell(CONFIG, r, m)] != 0);
            assign first_row[r]  = (MUL_FIRST[mul_cell(CONFIG, r, m)] != 0);
            assign last_row[r]   = (MUL_LAST[mul_cell(CONFIG, r, m)] != 0);
            assign wide_row[r]   = (MUL_WIDE[mul_cell(CONFIG, r, m)] != 0);
            assign width_row[r]  = 6'(MUL_WIDTH[mul_cell(CONFIG, r, m)]);
            assign dest_row[r]   = 7'(MUL_DEST[mul_cell(CONFIG, r, m)]);

            // A row's constant belongs to the product whose first term
            // issued two rows earlier.
            if (C_KIND == CONSTANT_REGISTER) begin : g_c_register
                assign c_row[r] = read_value[source(C, entry_slot[C_LAG])][C];
            end else begin : g_c_value
                assign c_row[r] = 24'(C);
            end

            if (VALID != 0) begin : g_used
                logic [1:0]         slot;

                assign slot          = entry_slot[LAG];
                assign slot_row[r]   = slot;
                assign valid_row[r]  = entry_valid[LAG] && entry_write[LAG];
                assign a_row[r]      = read_value[source(A, slot)][A];

                // The wide passes split a 24-bit B into its signed high 18
                // bits and its unsigned low 6 bits.
                if (PART == PART_HIGH) begin : g_high
                    assign b_row[r] = 18'(read_value[source(B, slot)][B] >>> 6);
                end else if (PART == PART_LOW) begin : g_low
                    assign b_row[r] = 18'(read_value[source(B, slot)][B] & 24'sd63);
                end else begin : g_full
                    assign b_row[r] = 18'(read_value[source(B, slot)][B]);
                end

                if (SCALE_A != 0 || SCALE_B != 0 || SCALE_N != 0) begin : g_scaled
                    logic signed [7:0] scale_a;
                    logic signed [7:0] scale_b;
                    logic signed [7:0] scale_n;

                    assign scale_a      = 8'(SCALE_A) * 8'(read_value[source(REG_EA, slot)][REG_EA]);
                    assign scale_b      = 8'(SCALE_B) * 8'(read_value[source(REG_EB, slot)][REG_EB]);
                    assign scale_n      = 8'(SCALE_N) * 8'(read_value[source(REG_NN, slot)][REG_NN]);
                    assign shift_row[r] = 8'(SHIFT) + scale_a + scale_b + scale_n;
                end else begin : g_fixed
                    assign shift_row[r] = 8'(SHIFT);
                end
            end else begin : g_empty
                assign slot_row[r]  = 2'd0;
                assign valid_row[r] = 1'b0;
                assign a_row[r]     = '0;
                assign b_row[r]     = '0;
                assign shift_row[r] = '0;
            end
        end

        ekf_mult #(
            .WIDE      (m == 0),
            .DYNAMIC   (MUL_DYNAMIC[unit_cell(CONFIG, m)] != 0),
            .SHIFTS    (MUL_SHIFTS[unit_cell(CONFIG, m)]),
            .DEST_BITS (7)
        ) u_mult (
            .clk            (clk),
            .issue_valid    (valid_row[row]),
            .issue_a        (a_row[row]),
            .issue_b        (b_row[row]),
            .issue_shift    (shift_row[row]),
            .issue_negate   (negate_row[row]),
            .issue_first    (first_row[row]),
            .issue_last     (last_row[row]),
            .issue_wide     (wide_row[row]),
            .issue_width    (width_row[row]),
            .issue_dest     (dest_row[row]),
            .issue_slot     (slot_row[row]),
            .constant_value (c_row[row]),
            .write_valid    (bus_valid[m]),
            .write_dest     (bus_dest[m]),
            .write_slot     (bus_slot[m]),
            .write_value    (bus_value[m])
        );
    end

    for (genvar m = MULTIPLIERS; m < BUS_ALU; m++) begin : g_no_mult
        assign bus_valid[m] = 1'b0;
        assign bus_dest[m]  = '0;
        assign bus_slot[m]  = '0;
        assign bus_value[m] = '0;
    end

    // ========================================================================
    // Adder
    // ========================================================================

    logic               alu_valid_row [PERIOD];
    logic [2:0]         alu_code_row  [PERIOD];
    logic signed [23:0] alu_x_row     [PERIOD];
    logic signed [23:0] alu_y_row     [PERIOD];
    logic [6:0]         alu_dest_row  [PERIOD];
    logic [1:0]         alu_slot_row  [PERIOD];

    for (genvar r = 0; r < PERIOD; r++) begin : g_alu_row
        localparam int VALID = ALU_VALID[row_cell(CONFIG, r)];
        localparam int LAG   = ALU_LAG[row_cell(CONFIG, r)];

        assign alu_code_row[r] = 3'(ALU_CODE[row_cell(CONFIG, r)]);
        assign alu_dest_row[r] = 7'(ALU_DEST[row_cell(CONFIG, r)]);

        if (VALID != 0) begin : g_used
            logic [1:0] slot;

            assign slot             = entry_slot[LAG];
            assign alu_slot_row[r]  = slot;
            assign alu_valid_row[r] = entry_valid[LAG] && entry_write[LAG];
            assign alu_x_row[r]     = read_value[source(ALU_X[row_cell(CONFIG, r)], slot)][ALU_X[row_cell(CONFIG, r)]];
            assign alu_y_row[r]     = read_value[source(ALU_Y[row_cell(CONFIG, r)], slot)][ALU_Y[row_cell(CONFIG, r)]];
        end else begin : g_empty
            assign alu_slot_row[r]  = 2'd0;
            assign alu_valid_row[r] = 1'b0;
            assign alu_x_row[r]     = '0;
            assign alu_y_row[r]     = '0;
        end
    end

    ekf_alu #(
        .DEST_BITS (7)
    ) u_alu (
        .clk         (clk),
        .issue_valid (alu_valid_row[row]),
        .issue_code  (alu_code_row[row]),
        .issue_x     (alu_x_row[row]),
        .issue_y     (alu_y_row[row]),
        .issue_dest  (alu_dest_row[row]),
        .issue_slot  (alu_slot_row[row]),
        .write_valid (bus_valid[BUS_ALU]),
        .write_dest  (bus_dest[BUS_ALU]),
        .write_slot  (bus_slot[BUS_ALU]),
        .write_value (bus_value[BUS_ALU])
    );

    // ========================================================================
    // Sine and cosine
    // ========================================================================

    localparam int SINCOS_ROW = row_of(SINCOS_TAU[CONFIG]);
    localparam int SINCOS_LAG = lag_of(SINCOS_TAU[CONFIG]);

    logic               sincos_issue;
    logic [1:0]         sincos_slot;
    logic signed [17:0] cosine;
    logic signed [17:0] sine;
    logic               trig_valid;
    logic [1:0]         trig_slot;

    assign sincos_issue = (row == ROW_BITS'(SINCOS_ROW)) && entry_valid[SINCOS_LAG] && entry_write[SINCOS_LAG];
    assign sincos_slot  = entry_slot[SINCOS_LAG];

    ekf_sincos u_sincos (
        .clk          (clk),
        .issue_valid  (sincos_issue),
        .issue_angle  (read_value[sincos_slot][REG_TILT][15:0]),
        .issue_slot   (sincos_slot),
        .write_valid  (trig_valid),
        .write_slot   (trig_slot),
        .write_cosine (cosine),
        .write_sine   (sine)
    );

    assign bus_valid[BUS_COSINE] = trig_valid;
    assign bus_slot[BUS_COSINE]  = trig_slot;
    assign bus_dest[BUS_COSINE]  = 7'(REG_COSINE);
    assign bus_value[BUS_COSINE] = 48'(cosine);
    assign bus_valid[BUS_SINE]   = trig_valid;
    assign bus_slot[BUS_SINE]    = trig_slot;
    assign bus_dest[BUS_SINE]    = 7'(REG_SINE);
    assign bus_value[BUS_SINE]   = 48'(sine);

    // ========================================================================
    // Reciprocal
    // ========================================================================

    localparam int RECIP_F_ROW = row_of(RECIP_F_TAU[CONFIG]);
    localparam int RECIP_F_LAG = lag_of(RECIP_F_TAU[CONFIG]);
    localparam int RECIP_E_ROW = row_of(RECIP_E_TAU[CONFIG]);
    localparam int RECIP_E_LAG = lag_of(RECIP_E_TAU[CONFIG]);

    logic               recip_fixed_issue;
    logic               recip_exponent_issue;
    logic [1:0]         recip_fixed_slot;
    logic [1:0]         recip_exponent_slot;
    logic signed [47:0] recip_operand;
    logic               inverse_valid;
    logic               inverse_fixed;
    logic [1:0]         inverse_slot;
    logic signed [17:0] inverse_result;
    logic [6:0]         inverse_shift;

    assign recip_fixed_issue    = (row == ROW_BITS'(RECIP_F_ROW)) && entry_valid[RECIP_F_LAG] && entry_write[RECIP_F_LAG];
    assign recip_exponent_issue = (row == ROW_BITS'(RECIP_E_ROW)) && entry_valid[RECIP_E_LAG] && entry_write[RECIP_E_LAG];
    assign recip_fixed_slot     = entry_slot[RECIP_F_LAG];
    assign recip_exponent_slot  = entry_slot[RECIP_E_LAG];
    assign recip_operand        = (row == ROW_BITS'(RECIP_F_ROW)) ? 48'(read_value[recip_fixed_slot][REG_TANL]) : det_value[source(REG_DET, recip_exponent_slot)];

    ekf_recip u_recip (
        .clk          (clk),
        .issue_valid  (recip_fixed_issue || recip_exponent_issue),
        .issue_fixed  (row == ROW_BITS'(RECIP_F_ROW)),
        .issue_value  (recip_operand),
        .issue_slot   ((row == ROW_BITS'(RECIP_F_ROW)) ? recip_fixed_slot : recip_exponent_slot),
        .write_valid  (inverse_valid),
        .write_fixed  (inverse_fixed),
        .write_slot   (inverse_slot),
        .write_result (inverse_result),
        .write_shift  (inverse_shift)
    );

    assign bus_valid[BUS_RECIP]       = inverse_valid;
    assign bus_slot[BUS_RECIP]        = inverse_slot;
    assign bus_dest[BUS_RECIP]        = inverse_fixed ? 7'(REG_COTL) : 7'(REG_RR);
    assign bus_value[BUS_RECIP]       = 48'(inverse_result);
    assign bus_valid[BUS_RECIP_SHIFT] = inverse_valid && !inverse_fixed;
    assign bus_slot[BUS_RECIP_SHIFT]  = inverse_slot;
    assign bus_dest[BUS_RECIP_SHIFT]  = 7'(REG_NN);
    assign bus_value[BUS_RECIP_SHIFT] = 48'(inverse_shift);

    // ========================================================================
    // Exponents
    // ========================================================================

    localparam int EXPO_ROW = row_of(EXPO_TAU[CONFIG]);
    localparam int EXPO_LAG = lag_of(EXPO_TAU[CONFIG]);

    logic               expo_issue;
    logic [1:0]         expo_slot;
    logic               exponent_valid;
    logic [1:0]         exponent_slot;
    logic [4:0]         exponent_a;
    logic [4:0]         exponent_b;

    assign expo_issue = (row == ROW_BITS'(EXPO_ROW)) && entry_valid[EXPO_LAG] && entry_write[EXPO_LAG];
    assign expo_slot  = entry_slot[EXPO_LAG];

    ekf_alu_exponent u_exponent (
        .clk          (clk),
        .issue_valid  (expo_issue),
        .issue_first  (read_value[source(REG_S00, expo_slot)][REG_S00]),
        .issue_second (read_value[source(REG_S11, expo_slot)][REG_S11]),
        .issue_slot   (expo_slot),
        .write_valid  (exponent_valid),
        .write_slot   (exponent_slot),
        .write_first  (exponent_a),
        .write_second (exponent_b)
    );

    assign bus_valid[BUS_EA] = exponent_valid;
    assign bus_slot[BUS_EA]  = exponent_slot;
    assign bus_dest[BUS_EA]  = 7'(REG_EA);
    assign bus_value[BUS_EA] = 48'(exponent_a);
    assign bus_valid[BUS_EB] = exponent_valid;
    assign bus_slot[BUS_EB]  = exponent_slot;
    assign bus_dest[BUS_EB]  = 7'(REG_EB);
    assign bus_value[BUS_EB] = 48'(exponent_b);

    // ========================================================================
    // Result capture
    // ========================================================================

    localparam int CAPTURE_STATE_ROW      = row_of(CAPTURE_STATE_TAU[CONFIG]);
    localparam int CAPTURE_STATE_LAG      = lag_of(CAPTURE_STATE_TAU[CONFIG]);
    localparam int CAPTURE_COVARIANCE_ROW = row_of(CAPTURE_COVARIANCE_TAU[CONFIG]);
    localparam int CAPTURE_COVARIANCE_LAG = lag_of(CAPTURE_COVARIANCE_TAU[CONFIG]);
    localparam int RESULT_ROW             = row_of(CONFIG_CAPTURE_TAU[CONFIG] - 1);
    localparam int RESULT_LAG             = lag_of(CONFIG_CAPTURE_TAU[CONFIG] - 1);

    logic               capture_state;
    logic               capture_covariance;
    logic               capture_result;
    logic [1:0]         state_slot;
    logic [1:0]         covariance_slot;

    assign capture_state      = (row == ROW_BITS'(CAPTURE_STATE_ROW)) && entry_valid[CAPTURE_STATE_LAG] && entry_capture[CAPTURE_STATE_LAG];
    assign capture_covariance = (row == ROW_BITS'(CAPTURE_COVARIANCE_ROW)) && entry_valid[CAPTURE_COVARIANCE_LAG] && entry_capture[CAPTURE_COVARIANCE_LAG];
    assign capture_result     = (row == ROW_BITS'(RESULT_ROW)) && entry_valid[RESULT_LAG] && entry_capture[RESULT_LAG];
    assign state_slot         = entry_slot[CAPTURE_STATE_LAG];
    assign covariance_slot    = entry_slot[CAPTURE_COVARIANCE_LAG];

    always_ff @(posedge clk) begin
        if (capture_state) begin
            result_state <= {read_value[state_slot][REG_RINV][17:0],
                             read_value[state_slot][REG_PHI0][17:0],
                             read_value[state_slot][REG_TANL][15:0],
                             read_value[state_slot][REG_Z0][15:0]};
        end
        if (capture_covariance) begin
            result_covariance <= {read_value[covariance_slot][REG_P00],
                                  read_value[covariance_slot][REG_P11],
                                  read_value[covariance_slot][REG_P22],
                                  read_value[covariance_slot][REG_P33]};
            result_chi2       <= read_value[covariance_slot][REG_CHI2];
        end
        if (capture_result) begin
            result_slot <= entry_slot[RESULT_LAG];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= capture_result;
        end
    end

endmodule
