// ============================================================================
// ekf_slot_control.sv : issue turns, track slots and the lone-seed restart
// ============================================================================

module ekf_slot_control #(
    parameter  int MULTIPLIERS = 6,
    localparam int PERIOD      = 96 / MULTIPLIERS,
    localparam int SLOTS       = 48 / PERIOD
) (
    input  logic             clk,
    input  logic             reset_n,

    // own packet as it completes
    input  logic             own_valid,
    input  logic [1:0]       own_kind,
    input  logic [1:0]       own_slot,
    input  logic [2:0]       own_disk,

    // packet pool
    output logic [1:0]       query_slot,
    output logic [2:0]       query_disk,
    input  logic [7:0]       query_pick,
    input  logic [7:0]       free_pick,
    output logic             take,
    output logic [7:0]       take_pick,
    input  logic             take_skip,
    input  logic [SLOTS-1:0] seed_valid,
    input  logic [13:0]      seed_tag,

    // result queue
    input  logic             result_free,
    output logic             reserve,
    output logic [1:0]       reserve_slot,
    output logic [13:0]      reserve_tag,

    // engine
    input  logic             engine_busy,
    output logic             turn_start,
    output logic [1:0]       turn_slot,
    output logic             turn_write,
    output logic             turn_load,
    output logic             turn_capture
);

    localparam int TAU_BITS  = $clog2(PERIOD);
    localparam int LAST_DISK = 4;

    logic [TAU_BITS-1:0] tau;
    logic [1:0]          current_slot;
    logic [1:0]          next_slot;
    logic                search_cycle;
    logic                issue_cycle;

    logic [SLOTS-1:0]    running;
    logic [2:0]          disk_index [SLOTS];
    logic [13:0]         track_tag  [SLOTS];
    logic [7:0]          pick;
    logic                turn_step;

    logic                next_running;
    logic [2:0]          next_disk;
    logic                next_seed;
    logic                next_last;
    logic                issue;
    logic                load;
    logic                capture;
    logic                in_flight;

    logic                arrival_first;
    logic                arrival_seed;
    logic                restart;

    // ------------------------------------------------------------------------
    // Turn counter
    // ------------------------------------------------------------------------

    assign search_cycle = tau == TAU_BITS'(PERIOD - 2);
    assign issue_cycle  = tau == TAU_BITS'(PERIOD - 1);
    assign next_slot    = (current_slot == 2'(SLOTS - 1)) ? 2'd0 : current_slot + 2'd1;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tau          <= '0;
            current_slot <= 2'd0;
        end else if (restart) begin
            tau          <= '0;
            current_slot <= own_slot;
        end else if (issue_cycle) begin
            tau          <= '0;
            current_slot <= next_slot;
        end else begin
            tau          <= tau + TAU_BITS'(1);
        end
    end

    // ------------------------------------------------------------------------
    // Slot of the next turn
    // ------------------------------------------------------------------------

    always_comb begin
        next_running = 1'b0;
        next_disk    = 3'd0;
        next_seed    = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
            if (next_slot == 2'(s)) begin
                next_running = running[s];
                next_disk    = disk_index[s];
                next_seed    = seed_valid[s];
            end
        end
    end

    assign query_slot = next_slot;
    assign query_disk = next_running ? next_disk : 3'd0;

    // The pool is searched two cycles before the turn and the step is decided
    // one cycle before it. A packet that completes later waits a turn.
    assign next_last = next_disk == 3'(LAST_DISK);
    assign issue     = issue_cycle & (|pick)
                     & (next_running ? (!next_last | result_free) : next_seed);
    assign load      = issue & !next_running;
    assign capture   = issue & next_running & next_last;

    // ------------------------------------------------------------------------
    // Restart on a lone seed
    // ------------------------------------------------------------------------

    // With no track in flight, a disk 0 packet whose seed waits starts its
    // track in the next cycle, and the rotation restarts at its slot.
    assign arrival_first = own_valid & (own_kind == 2'd2) & (own_disk == 3'd0);

    always_comb begin
        arrival_seed = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
            if (own_slot == 2'(s)) begin
                arrival_seed = seed_valid[s];
            end
        end
    end

    // The engine raises busy only after a turn, so the turn itself and a load
    // decided in this cycle also count as tracks in flight.
    assign in_flight = (|running) | engine_busy | turn_start | issue;
    assign restart   = arrival_first & arrival_seed & !in_flight;

    // ------------------------------------------------------------------------
    // Pool entry of the step
    // ------------------------------------------------------------------------

    // The entry stays in the pool until the turn itself, where the engine
    // reads it, so that the step needs no copy of the packet.
    always_ff @(posedge clk) begin
        if (restart) begin
            pick <= free_pick;
        end else if (search_cycle) begin
            pick <= query_pick;
        end
    end

    assign take      = turn_step;
    assign take_pick = pick;

    // ------------------------------------------------------------------------
    // Track slots
    // ------------------------------------------------------------------------

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot

        logic start_here;

        assign start_here = (load && next_slot == 2'(s)) || (restart && own_slot == 2'(s));

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                running[s] <= 1'b0;
            end else if (start_here) begin
                running[s] <= 1'b1;
            end else if (capture && next_slot == 2'(s)) begin
                running[s] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (start_here) begin
                disk_index[s] <= 3'd1;
            end else if (issue && next_slot == 2'(s)) begin
                disk_index[s] <= disk_index[s] + 3'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (turn_load && turn_slot == 2'(s)) begin
                track_tag[s] <= seed_tag;
            end
        end

    end

    // ------------------------------------------------------------------------
    // Result entry
    // ------------------------------------------------------------------------

    always_comb begin
        reserve_tag = 14'd0;
        for (int s = 0; s < SLOTS; s++) begin
            if (next_slot == 2'(s)) begin
                reserve_tag = track_tag[s];
            end
        end
    end

    assign reserve      = capture;
    assign reserve_slot = next_slot;

    // ------------------------------------------------------------------------
    // Turn registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            turn_start   <= 1'b0;
            turn_slot    <= 2'd0;
            turn_step    <= 1'b0;
            turn_load    <= 1'b0;
            turn_capture <= 1'b0;
        end else if (restart) begin
            turn_start   <= 1'b1;
            turn_slot    <= own_slot;
            turn_step    <= 1'b1;
            turn_load    <= 1'b1;
            turn_capture <= 1'b0;
        end else if (issue_cycle) begin
            turn_start   <= issue | (|running);
            turn_slot    <= next_slot;
            turn_step    <= issue;
            turn_load    <= load;
            turn_capture <= capture;
        end else begin
            turn_start   <= 1'b0;
            turn_step    <= 1'b0;
            turn_load    <= 1'b0;
            turn_capture <= 1'b0;
        end
    end

    assign turn_write = turn_step & !take_skip;

endmodule
