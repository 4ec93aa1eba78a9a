// ============================================================================
// ekf_packet_pool.sv : own packet pool and waiting seed registers
// ============================================================================

module ekf_packet_pool #(
    parameter int SLOTS = 3
) (
    input  logic             clk,
    input  logic             reset_n,

    // own packets from the receiver
    input  logic             write_valid,
    input  logic [1:0]       write_kind,
    input  logic [188:0]     write_body,

    // disk packet search for the next turn
    input  logic [1:0]       query_slot,
    input  logic [2:0]       query_disk,
    output logic [7:0]       query_pick,
    output logic [7:0]       free_pick,

    // disk packet read and released by a step, in the cycle of its turn
    input  logic             take,
    input  logic [7:0]       take_pick,
    output logic             take_skip,
    output logic [17:0]      disk_phi,
    output logic [23:0]      disk_rho,
    output logic [15:0]      disk_z,
    output logic [15:0]      disk_tilt,
    output logic [15:0]      disk_v0,
    output logic [15:0]      disk_omega,
    output logic [17:0]      disk_field,

    // waiting seeds, read and released by a load in the cycle of its turn
    output logic [SLOTS-1:0] seed_valid,
    input  logic             seed_take,
    input  logic [1:0]       seed_take_slot,
    output logic [13:0]      seed_tag,
    output logic [67:0]      seed_state,
    output logic [95:0]      seed_covariance,

    output logic             credit_release
);

    localparam int ENTRIES = 8;

    // The body keeps bits 186:0 of the packet, so that every field keeps its
    // packet position. The kind and slot fields are held apart.
    logic [ENTRIES-1:0]         entry_valid;
    logic [ENTRIES-1:0]         entry_seed;
    logic [1:0]                 entry_slot [ENTRIES];
    logic [186:0]               entry_body [ENTRIES];
    logic [ENTRIES*ENTRIES-1:0] older;

    logic                       store;
    logic [ENTRIES-1:0]         disk_match;
    logic [ENTRIES-1:0]         seed_match;
    logic [ENTRIES-1:0]         move_pick;
    logic [ENTRIES-1:0]         read_select;
    logic [186:0]               read_body;

    logic [3:0]                 seed_held;
    logic [1:0]                 arrival_slot;
    logic                       direct;
    logic                       move;
    logic [1:0]                 move_slot;
    logic [177:0]               seed_body [SLOTS];
    logic [177:0]               seed_chosen;

    logic [1:0]                 releases;
    logic [1:0]                 credits_owed;

    // ------------------------------------------------------------------------
    // Free entry
    // ------------------------------------------------------------------------

    always_comb begin
        free_pick = '0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (!entry_valid[i]) begin
                free_pick    = '0;
                free_pick[i] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Oldest match
    // ------------------------------------------------------------------------

    // Bit ENTRIES * j + i of the age matrix is 1 when entry j is older than
    // entry i.
    function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0]         match,
                                                  input logic [ENTRIES*ENTRIES-1:0] age);
        logic [ENTRIES-1:0] pick;
        for (int i = 0; i < ENTRIES; i++) begin
            logic beaten;
            beaten = 1'b0;
            for (int j = 0; j < ENTRIES; j++) begin
                if (j != i) begin
                    beaten = beaten | (match[j] & age[ENTRIES * j + i]);
                end
            end
            pick[i] = match[i] & !beaten;
        end
        return pick;
    endfunction

    assign seed_held = 4'(seed_valid);

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            disk_match[i] = entry_valid[i] & !entry_seed[i]
                          & (entry_slot[i] == query_slot)
                          & (entry_body[i][185:183] == query_disk);
            seed_match[i] = entry_valid[i] & entry_seed[i] & !seed_held[entry_slot[i]];
        end
    end

    assign query_pick = oldest(disk_match, older);

    // ------------------------------------------------------------------------
    // Seed arrival
    // ------------------------------------------------------------------------

    // A seed goes straight into its slot's register when that register is
    // free. Otherwise it waits in the pool and moves over once the slot's
    // track has loaded. An older seed of the same slot never waits in the
    // pool at that point, since the pool cannot hold the packets that the
    // spine sends before it.
    assign arrival_slot = write_body[188:187];
    assign direct       = write_valid & (write_kind == 2'd1) & !seed_held[arrival_slot];
    assign store        = write_valid & !direct;

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // The seed to move is chosen one cycle ahead, which keeps the search off
    // the read multiplexer. The move goes ahead only if the seed still waits
    // and no step holds the read port.
    always_ff @(posedge clk) begin
        move_pick <= oldest(seed_match, older);
    end

    assign move        = (|(move_pick & seed_match)) & !take;
    assign read_select = take ? take_pick : move_pick;

    always_comb begin
        read_body = '0;
        move_slot = 2'd0;
        for (int i = 0; i < ENTRIES; i++) begin
            read_body = read_body | (entry_body[i] & {187{read_select[i]}});
            move_slot = move_slot | (entry_slot[i] & {2{move_pick[i]}});
        end
    end

    assign take_skip  = read_body[186];
    assign disk_rho   = read_body[182:159];
    assign disk_phi   = read_body[158:141];
    assign disk_z     = read_body[140:125];
    assign disk_tilt  = read_body[124:109];
    assign disk_v0    = read_body[95:80];
    assign disk_omega = read_body[79:64];
    assign disk_field = read_body[63:46];

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            entry_valid <= '0;
        end else begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (store && free_pick[i]) begin
                    entry_valid[i] <= 1'b1;
                end else if (read_select[i] && (take || move)) begin
                    entry_valid[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (store && free_pick[i]) begin
                entry_seed[i] <= write_kind == 2'd1;
                entry_slot[i] <= write_body[188:187];
                entry_body[i] <= write_body[186:0];
            end
        end
    end

    // A new entry is younger than every other. Rows and columns of entries
    // that are not valid hold stale values, which no match ever reads.
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            for (int j = 0; j < ENTRIES; j++) begin
                if (store && free_pick[i]) begin
                    older[ENTRIES * i + j] <= 1'b0;
                end else if (store && free_pick[j]) begin
                    older[ENTRIES * i + j] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Waiting seeds
    // ------------------------------------------------------------------------

    for (genvar s = 0; s < SLOTS; s++) begin : g_seed

        logic arrive_here;
        logic move_here;

        assign arrive_here = direct && arrival_slot == 2'(s);
        assign move_here   = move && move_slot == 2'(s);

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                seed_valid[s] <= 1'b0;
            end else if (arrive_here || move_here) begin
                seed_valid[s] <= 1'b1;
            end else if (seed_take && seed_take_slot == 2'(s)) begin
                seed_valid[s] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (arrive_here) begin
                seed_body[s] <= {write_body[186:173], write_body[163:0]};
            end else if (move_here) begin
                seed_body[s] <= {read_body[186:173], read_body[163:0]};
            end
        end

    end

    always_comb begin
        seed_chosen = '0;
        for (int s = 0; s < SLOTS; s++) begin
            if (seed_take_slot == 2'(s)) begin
                seed_chosen = seed_body[s];
            end
        end
    end

    assign seed_tag        = seed_chosen[177:164];
    assign seed_state      = seed_chosen[163:96];
    assign seed_covariance = seed_chosen[95:0];

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // A step, a seed move and a seed arrival can each free a place in the
    // same cycle, but the link returns one credit a cycle, so the surplus is
    // owed and returned in the following cycles.
    assign releases       = {1'b0, take} + {1'b0, move} + {1'b0, direct};
    assign credit_release = (releases != 2'd0) | (credits_owed != 2'd0);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            credits_owed <= 2'd0;
        end else begin
            credits_owed <= credits_owed + releases - {1'b0, credit_release};
        end
    end

endmodule
