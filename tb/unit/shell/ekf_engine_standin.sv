// ============================================================================
// ekf_engine_standin.sv : behavioural engine for the tile shell bench
// ============================================================================

// The stand-in runs as one process with blocking assignments, and it takes the
// module name that the tile instantiates.
/* verilator lint_off BLKSEQ */
/* verilator lint_off DECLFILENAME */

// Each written step folds the disk fields into the track by XOR and adds the
// tilt to the chi-square, so that the bench can tell which packet a step used.
// The stand-in also checks the turn rotation that the engine relies on.
module ekf_engine #(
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

    import shell_tb_pkg::*;

    localparam int PERIOD      = 96 / MULTIPLIERS;
    localparam int SLOTS       = 48 / PERIOD;
    localparam int STEP        = 48;
    localparam int CAPTURE_TAU = 60;

    int unsigned  cycle;
    int unsigned  last_turn;
    int unsigned  last_step;
    logic [1:0]   last_slot;
    logic         turned;
    logic [3:0]   active;
    logic [67:0]  state      [4];
    logic [95:0]  covariance [4];
    logic [23:0]  chi2       [4];
    int unsigned  due_time   [$];
    logic [189:0] due_result [$];
    logic [1:0]   expected_slot;

    always @(posedge clk) begin
        result_valid <= 1'b0;
        if (reset) begin
            cycle     = 0;
            turned    = 1'b0;
            active    = 4'd0;
            last_turn = 0;
            last_step = 0;
            last_slot = 2'd0;
            due_time.delete();
            due_result.delete();
            busy   <= 1'b0;
        end else begin
            cycle++;
            expected_slot = 2'((int'(last_slot) + (cycle - last_turn) / PERIOD) % SLOTS);

            // rotation, which keeps its phase while busy even across turns without a track
            if (turn_start) begin
                if (busy && ((cycle - last_turn) % PERIOD != 0 || turn_slot != expected_slot)) begin
                    fail($sformatf("engine: turn of slot %0d at %0d out of phase with slot %0d at %0d",
                                   turn_slot, cycle, last_slot, last_turn));
                end
                if (int'(turn_slot) >= SLOTS) begin
                    fail($sformatf("engine: turn of slot %0d", turn_slot));
                end
                last_turn = cycle;
                last_slot = turn_slot;
                turned    = 1'b1;
            end else if (active != 4'd0 && turned && cycle == last_turn + PERIOD) begin
                fail($sformatf("engine: no turn at %0d with tracks in flight", cycle));
            end
            if (!turn_start && (turn_write || turn_load || turn_capture)) begin
                fail("engine: step flags without a turn");
            end

            // step
            if (turn_start) begin
                if (turn_load) begin
                    if (active[turn_slot]) begin
                        fail($sformatf("engine: load of busy slot %0d", turn_slot));
                    end
                    active[turn_slot]     = 1'b1;
                    state[turn_slot]      = seed_state;
                    covariance[turn_slot] = seed_covariance;
                    chi2[turn_slot]       = 24'd0;
                end
                if ((turn_write || turn_capture) && !active[turn_slot]) begin
                    fail($sformatf("engine: step of idle slot %0d", turn_slot));
                end
                if (turn_write || turn_load || turn_capture) begin
                    last_step = cycle;
                end
                if (turn_write) begin
                    state[turn_slot]      = state[turn_slot] ^ {disk_field, disk_phi, 32'd0};
                    covariance[turn_slot] = covariance[turn_slot]
                                          ^ {disk_rho, disk_z, disk_tilt, disk_v0, disk_omega, 8'd0};
                    chi2[turn_slot]       = chi2[turn_slot] + {disk_tilt, 8'd0};
                end
                if (turn_capture) begin
                    due_time.push_back(cycle + CAPTURE_TAU);
                    due_result.push_back({turn_slot, state[turn_slot], covariance[turn_slot],
                                          chi2[turn_slot]});
                    active[turn_slot] = 1'b0;
                end
            end

            // result
            if (due_time.size() != 0 && due_time[0] == cycle + 1) begin
                logic [189:0] result;
                result = due_result.pop_front();
                void'(due_time.pop_front());
                result_valid      <= 1'b1;
                result_slot       <= result[189:188];
                result_state      <= result[187:120];
                result_covariance <= result[119:24];
                result_chi2       <= result[23:0];
            end

            busy <= (active != 4'd0) || (due_time.size() != 0) || (last_step != 0 && cycle + 1 < last_step + STEP);
        end
    end

endmodule
