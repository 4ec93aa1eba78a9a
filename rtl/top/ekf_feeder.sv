// ============================================================================
// ekf_feeder.sv : slot table, lookup pipeline and column links
// ============================================================================

module ekf_feeder (
    input  logic                  clk,
    input  logic                  reset_n,

    // seed stream
    input  logic                  port_open,
    input  logic                  seed_valid,
    input  logic [127:0]          seed_data,
    output logic                  seed_ready,

    // event alignment
    output logic                  seed_word_valid,
    output logic                  seed_word_last,
    output logic [3:0]            seed_word_event,
    input  logic                  seed_discard,
    input  logic                  aligned,

    // stub buffer status
    input  logic [4:0][3:0]       buffer_event,
    input  logic [4:0][7:0]       buffer_count,
    input  logic [4:0]            buffer_closed,

    // seed accounting
    output logic                  account_valid,
    output logic [3:0]            account_event,
    output logic [4:0]            account_uses,
    output logic                  account_last,

    // stub reads
    output logic [4:0]            read_enable,
    output logic [6:0]            read_address,
    output logic [4:0]            resolve,
    input  logic [4:0][63:0]      read_data,

    // geometry and field lookup
    output logic                  geometry_read,
    output logic [7:0]            geometry_address,
    input  logic [63:0]           geometry_data,
    output logic                  field_read,
    output logic [7:0]            field_address,
    input  logic [17:0]           field_data,

    // configuration and status
    input  logic [95:0]           initial_covariance,
    output logic                  beyond_error,
    input  logic [2:0]            tracks_collected,
    output logic                  busy,

    // column links to the south tiles
    output logic [3:0]            packet_valid,
    output logic [3:0][95:0]      packet_data,
    input  logic [3:0][1:0]       packet_credit
);

    localparam int TILES = 8;
    localparam int SLOTS = 24;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    logic [127:0]          seed;
    logic                  seed_full;
    logic                  seed_take;
    logic                  seed_grant;
    logic                  seed_ok;
    logic                  seed_empty;
    logic [3:0]            seed_event;
    logic                  seed_wait;
    logic                  seed_in_pipeline;
    logic                  disk0_use;
    logic                  disk0_written;
    logic                  disk0_ready;
    logic [67:0]           hold_state;
    logic [13:0]           hold_tag;
    logic [3:0]            hold_event;
    logic [3:0]            hold_use;
    logic [27:0]           hold_address;
    logic [TILES-1:0]      p0_tile_grant;

    logic [SLOTS-1:0]      slot_busy;
    logic [3:0]            slot_event   [SLOTS];
    logic [2:0]            slot_disk    [SLOTS];
    logic [3:0]            slot_use     [SLOTS];
    logic [27:0]           slot_address [SLOTS];
    logic [5:0]            slot_timer   [SLOTS];
    logic [SLOTS-1:0]      slot_ready;
    logic [SLOTS-1:0]      slot_skip;
    logic [SLOTS-1:0]      slot_beyond;
    logic [SLOTS-1:0]      request;
    logic [SLOTS-1:0]      disk_grant;
    logic                  any_request;
    logic                  precedes     [SLOTS][SLOTS];
    logic [SLOTS*(SLOTS-1)/2-1:0] age_order;

    logic [1:0]            tile_load    [TILES];
    logic [2:0]            choice_tile;
    logic [1:0]            choice_slot;
    logic                  choice_valid;
    logic [4:0]            choice_index;
    logic                  candidate_valid;
    logic [2:0]            candidate_tile;
    logic [2:0]            candidate_free;
    logic [SLOTS-1:0]      slot_taken;

    logic [3:0][3:0]       pool_credits;
    logic [3:0][1:0]       forward_credits;
    logic [3:0][1:0]       credit_return;
    logic [TILES-1:0]      credit_ok;
    logic [TILES-1:0]      credit_pair_ok;
    logic [3:0]            column_blocked;
    logic [3:0]            column_grant;
    logic [TILES-1:0]      tile_grant;

    logic                  forced_first;
    logic                  forced;
    logic [2:0]            forced_tile;
    logic [4:0]            forced_index;
    logic [1:0]            forced_slot;
    logic [6:0]            forced_address;
    logic                  forced_use;
    logic                  forced_skip;
    logic                  forced_beyond;

    logic                  p0_valid;
    logic                  p0_seed;
    logic                  p0_forced;
    logic [SLOTS-1:0]      p0_onehot;

    logic                  p1_valid;
    logic                  p1_seed;
    logic [2:0]            p1_tile;
    logic [1:0]            p1_slot;
    logic [2:0]            p1_disk;
    logic                  p1_skip;

    logic                  p2_valid;
    logic                  p2_seed;
    logic [2:0]            p2_tile;
    logic [1:0]            p2_slot;
    logic [2:0]            p2_disk;
    logic                  p2_skip;

    logic                  p3_valid;
    logic                  p3_seed;
    logic [2:0]            p3_tile;
    logic [1:0]            p3_slot;
    logic [2:0]            p3_disk;
    logic                  p3_skip;
    logic [57:0]           p3_stub;
    logic [57:0]           stub_selected;

    logic                  p4_valid;
    logic                  p4_seed;
    logic [2:0]            p4_tile;
    logic [1:0]            p4_slot;
    logic [2:0]            p4_disk;
    logic                  p4_skip;
    logic [41:0]           p4_measurement;

    logic                  p5_valid;
    logic [1:0]            p5_column;
    logic [95:0]           p5_first;
    logic [95:0]           p5_second;

    logic [3:0]            column_pending;
    logic [3:0][95:0]      column_second;

    logic [6:0]            in_flight;

    function automatic logic [2:0] tile_of(input int index);
        return 3'(index / 3);
    endfunction

    function automatic logic [1:0] column_of(input int index);
        return 2'((index / 3) % 4);
    endfunction

    // ------------------------------------------------------------------------
    // Seed input register
    // ------------------------------------------------------------------------

    assign seed_ready = port_open & !seed_full;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            seed_full <= 1'b0;
        end else if (seed_ready) begin
            seed_full <= seed_valid;
        end else if (seed_take || seed_discard) begin
            seed_full <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (seed_ready && seed_valid) begin
            seed <= seed_data;
        end
    end

    assign seed_word_valid = seed_full;
    assign seed_word_last  = seed[127];
    assign seed_word_event = seed[125:122];
    assign seed_empty      = seed[126];
    assign seed_event      = seed[125:122];

    // ------------------------------------------------------------------------
    // Seed admission
    // ------------------------------------------------------------------------

    // A seed waits while any buffer is two or more events behind it.
    always_comb begin
        seed_wait = 1'b0;
        for (int d = 0; d < 5; d++) begin
            logic [3:0] behind;
            behind = seed_event - buffer_event[d];
            if (behind > 4'd1 && behind < 4'd8) begin
                seed_wait = 1'b1;
            end
        end
    end

    assign disk0_use     = seed[103];
    assign disk0_written = {1'b0, seed[74:68]} < buffer_count[0];
    assign disk0_ready   = !disk0_use
                         | ((buffer_event[0] == seed_event) & (disk0_written | buffer_closed[0]));

    assign seed_in_pipeline = p0_seed | (p1_valid & p1_seed) | (p2_valid & p2_seed)
                            | (p3_valid & p3_seed) | (p4_valid & p4_seed) | forced_first | forced;

    assign seed_ok = seed_full & aligned & !seed_wait
                   & (seed_empty
                      | (choice_valid & credit_pair_ok[choice_tile] & disk0_ready
                         & !seed_in_pipeline & !column_blocked[choice_tile[1:0]]));

    assign seed_take  = seed_ok & (seed_empty | !any_request);
    assign seed_grant = seed_take & !seed_empty;

    always_ff @(posedge clk) begin
        if (seed_grant) begin
            hold_state   <= seed[67:0];
            hold_tag     <= seed[121:108];
            hold_event   <= seed_event;
            hold_use     <= seed[107:104];
            hold_address <= seed[102:75];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            account_valid <= 1'b0;
        end else begin
            account_valid <= seed_take;
        end
    end

    always_ff @(posedge clk) begin
        if (seed_take) begin
            account_event <= seed_event;
            account_uses  <= seed_empty ? 5'd0 : seed[107:103];
            account_last  <= seed[127];
        end
    end

    // ------------------------------------------------------------------------
    // Disk 0 follows its seed packet
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            forced_first <= 1'b0;
            forced       <= 1'b0;
        end else begin
            forced_first <= seed_grant;
            forced       <= forced_first;
        end
    end

    always_ff @(posedge clk) begin
        if (seed_grant) begin
            forced_tile    <= choice_tile;
            forced_slot    <= choice_slot;
            forced_index   <= choice_index;
            forced_address <= seed[74:68];
            forced_use     <= disk0_use;
            forced_skip    <= !disk0_use | !disk0_written;
            forced_beyond  <= disk0_use & !disk0_written;
        end
    end

    // ------------------------------------------------------------------------
    // Slot choice, least loaded tile first
    // ------------------------------------------------------------------------

    for (genvar t = 0; t < TILES; t++) begin : g_load
        assign tile_load[t] = 2'({1'b0, slot_taken[3*t]} + {1'b0, slot_taken[3*t+1]}
                               + {1'b0, slot_taken[3*t+2]});
    end

    // The tile is chosen in one cycle and its free slot in the next, which
    // is safe because a seed holds off the next seed until both have settled.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            candidate_valid <= 1'b0;
            candidate_tile  <= 3'd0;
        end else begin
            logic       found;
            logic [2:0] tile;
            found = 1'b0;
            tile  = 3'd0;
            for (int level = 2; level >= 0; level--) begin
                for (int t = TILES - 1; t >= 0; t--) begin
                    if (tile_load[t] == 2'(level)) begin
                        found = 1'b1;
                        tile  = 3'(t);
                    end
                end
            end
            candidate_valid <= found;
            candidate_tile  <= tile;
        end
    end

    always_comb begin
        candidate_free = 3'd0;
        for (int t = 0; t < TILES; t++) begin
            if (candidate_tile == 3'(t)) begin
                candidate_free = ~slot_taken[3*t +: 3];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            choice_valid <= 1'b0;
            choice_tile  <= 3'd0;
            choice_slot  <= 2'd0;
            choice_index <= 5'd0;
        end else begin
            choice_valid <= candidate_valid & (|candidate_free);
            choice_tile  <= candidate_tile;
            choice_slot  <= candidate_free[0] ? 2'd0 : candidate_free[1] ? 2'd1 : 2'd2;
            choice_index <= 5'({2'd0, candidate_tile} * 3)
                          + (candidate_free[0] ? 5'd0 : candidate_free[1] ? 5'd1 : 5'd2);
        end
    end

    // ------------------------------------------------------------------------
    // Slot table
    // ------------------------------------------------------------------------

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot

        logic [3:0] event_there;
        logic [7:0] count_there;
        logic       closed_there;
        logic       written;
        logic       loading;

        // A new track is written into its slot from the hold registers one
        // cycle after its grant, which keeps the grant's fan-out small.
        assign loading = p0_seed & (forced_index == 5'(s));

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                slot_busy[s] <= 1'b0;
            end else if (loading) begin
                slot_busy[s] <= 1'b1;
            end else if (p0_onehot[s] && !p0_seed && !p0_forced && slot_disk[s] == 3'd4) begin
                slot_busy[s] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (loading) begin
                slot_event[s]   <= hold_event;
                slot_disk[s]    <= 3'd1;
                slot_use[s]     <= hold_use;
                slot_address[s] <= hold_address;
            end else if (p0_onehot[s] && !p0_seed && !p0_forced) begin
                slot_disk[s]    <= slot_disk[s] + 3'd1;
                slot_use[s]     <= {1'b0, slot_use[s][3:1]};
                slot_address[s] <= {7'd0, slot_address[s][27:7]};
            end
        end

        // Packets of a slot go at least 44 cycles apart, just under one issue
        // turn of the slot, so that a slot never runs a packet ahead of its
        // tile's pool and a lone track still makes every turn.
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                slot_timer[s] <= 6'd0;
            end else if (loading) begin
                slot_timer[s] <= 6'd0;
            end else if (disk_grant[s] || (forced && forced_index == 5'(s))) begin
                slot_timer[s] <= 6'd1;
            end else if (slot_timer[s] != 6'd44) begin
                slot_timer[s] <= slot_timer[s] + 6'd1;
            end
        end

        always_comb begin
            event_there  = buffer_event[1];
            count_there  = buffer_count[1];
            closed_there = buffer_closed[1];
            for (int d = 2; d < 5; d++) begin
                if (slot_disk[s] == 3'(d)) begin
                    event_there  = buffer_event[d];
                    count_there  = buffer_count[d];
                    closed_there = buffer_closed[d];
                end
            end
        end

        assign written = {1'b0, slot_address[s][6:0]} < count_there;

        always_ff @(posedge clk) begin
            slot_ready[s]  <= !slot_use[s][0]
                            | ((event_there == slot_event[s]) & (written | closed_there));
            slot_skip[s]   <= !slot_use[s][0] | !written;
            slot_beyond[s] <= slot_use[s][0] & !written;
        end

        assign request[s] = slot_busy[s] & (slot_timer[s] == 6'd44) & slot_ready[s]
                          & credit_ok[tile_of(s)] & !column_blocked[column_of(s)] & !forced;

    end

    assign any_request = |request;

    // A freed slot takes its next seed one pacing interval after its last
    // packet, so that a slot never holds more than two packets in its tile.
    for (genvar s = 0; s < SLOTS; s++) begin : g_taken
        assign slot_taken[s] = slot_busy[s] | (slot_timer[s] != 6'd44);
    end

    // ------------------------------------------------------------------------
    // Oldest-first arbitration
    // ------------------------------------------------------------------------

    // precedes[i][j] is 1 when slot i sent its last packet before slot j. Only
    // the upper triangle is stored, and a granted slot becomes the youngest.
    for (genvar i = 0; i < SLOTS; i++) begin : g_age_row
        for (genvar j = 0; j < SLOTS; j++) begin : g_age
            if (i < j) begin : g_stored
                localparam int K = i * (2 * SLOTS - i - 1) / 2 + j - i - 1;
                always_ff @(posedge clk) begin
                    if (!reset_n) begin
                        age_order[K] <= 1'b1;
                    end else if (p0_onehot[i]) begin
                        age_order[K] <= 1'b0;
                    end else if (p0_onehot[j]) begin
                        age_order[K] <= 1'b1;
                    end
                end
                assign precedes[i][j] = age_order[K];
            end else if (i > j) begin : g_mirror
                localparam int K = j * (2 * SLOTS - j - 1) / 2 + i - j - 1;
                assign precedes[i][j] = !age_order[K];
            end else begin : g_self
                assign precedes[i][j] = 1'b1;
            end
        end
    end

    for (genvar i = 0; i < SLOTS; i++) begin : g_grant
        logic [SLOTS-1:0] beaten;
        for (genvar j = 0; j < SLOTS; j++) begin : g_beaten
            assign beaten[j] = request[j] & !precedes[i][j];
        end
        assign disk_grant[i] = request[i] & !(|beaten);
    end

    // ------------------------------------------------------------------------
    // Credits and column use
    // ------------------------------------------------------------------------

    for (genvar t = 0; t < TILES; t++) begin : g_tile_grant
        assign tile_grant[t] = |disk_grant[3*t+2:3*t];
    end

    for (genvar c = 0; c < 4; c++) begin : g_credit

        logic seed_south;
        logic seed_north;
        logic [3:0] pool_spent;
        logic [1:0] forward_spent;

        // Credits are spent from the grant stage. The column is blocked in the
        // cycle after a grant, so the late count is never read stale.
        assign seed_south = p0_seed & (forced_tile == 3'(c));
        assign seed_north = p0_seed & (forced_tile == 3'(c + 4));

        assign pool_spent    = seed_south ? 4'd2 : {3'd0, p0_tile_grant[c]};
        assign forward_spent = seed_north ? 2'd2 : {1'b0, p0_tile_grant[c+4]};

        assign credit_ok[c]        = pool_credits[c] != 4'd0;
        assign credit_ok[c+4]      = forward_credits[c] != 2'd0;
        assign credit_pair_ok[c]   = pool_credits[c] > 4'd1;
        assign credit_pair_ok[c+4] = forward_credits[c] == 2'd2;

        assign column_grant[c] = tile_grant[c] | tile_grant[c+4]
                               | (seed_grant & (choice_tile[1:0] == 2'(c)))
                               | (forced & (forced_tile[1:0] == 2'(c)));

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                credit_return[c]   <= 2'd0;
                pool_credits[c]    <= 4'd8;
                forward_credits[c] <= 2'd2;
                column_blocked[c]  <= 1'b0;
            end else begin
                credit_return[c]   <= packet_credit[c];
                pool_credits[c]    <= pool_credits[c] - pool_spent + {3'd0, credit_return[c][0]};
                forward_credits[c] <= forward_credits[c] - forward_spent
                                    + {1'b0, credit_return[c][1]};
                column_blocked[c]  <= column_grant[c];
            end
        end

    end

    // ------------------------------------------------------------------------
    // Grant stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            p0_valid      <= 1'b0;
            p0_seed       <= 1'b0;
            p0_forced     <= 1'b0;
            p0_onehot     <= '0;
            p0_tile_grant <= '0;
        end else begin
            p0_valid      <= seed_grant | forced | any_request;
            p0_seed       <= seed_grant;
            p0_forced     <= forced;
            p0_onehot     <= disk_grant;
            p0_tile_grant <= tile_grant;
            if (seed_grant) begin
                p0_onehot <= SLOTS'(1) << choice_index;
            end
            if (forced) begin
                p0_onehot <= SLOTS'(1) << forced_index;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stub read stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            p1_valid     <= 1'b0;
            read_enable  <= '0;
            resolve      <= '0;
            beyond_error <= 1'b0;
        end else begin
            logic [2:0] tile;
            logic [1:0] slot;
            logic [2:0] disk;
            logic [6:0] address;
            logic       use_stub;
            logic       skip;
            logic       beyond;
            tile     = forced_tile;
            slot     = forced_slot;
            disk     = 3'd0;
            address  = forced_address;
            use_stub = forced_use;
            skip     = forced_skip;
            beyond   = forced_beyond;
            if (!p0_forced) begin
                tile     = 3'd0;
                slot     = 2'd0;
                disk     = 3'd0;
                address  = 7'd0;
                use_stub = 1'b0;
                skip     = 1'b0;
                beyond   = 1'b0;
                for (int s = 0; s < SLOTS; s++) begin
                    if (p0_onehot[s]) begin
                        tile     = tile     | tile_of(s);
                        slot     = slot     | 2'(s % 3);
                        disk     = disk     | slot_disk[s];
                        address  = address  | slot_address[s][6:0];
                        use_stub = use_stub | slot_use[s][0];
                        skip     = skip     | slot_skip[s];
                        beyond   = beyond   | slot_beyond[s];
                    end
                end
            end
            p1_valid     <= p0_valid;
            p1_seed      <= p0_seed;
            p1_tile      <= tile;
            p1_slot      <= slot;
            p1_disk      <= disk;
            p1_skip      <= skip;
            read_address <= address;
            beyond_error <= p0_valid & !p0_seed & beyond;
            for (int d = 0; d < 5; d++) begin
                read_enable[d] <= p0_valid & !p0_seed & !skip & (disk == 3'(d));
                resolve[d]     <= p0_valid & !p0_seed & use_stub & (disk == 3'(d));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stub and lookup stages
    // ------------------------------------------------------------------------

    always_comb begin
        stub_selected = 58'd0;
        if (!p2_seed && !p2_skip) begin
            case (p2_disk)
                3'd0:    stub_selected = read_data[0][57:0];
                3'd1:    stub_selected = read_data[1][57:0];
                3'd2:    stub_selected = read_data[2][57:0];
                3'd3:    stub_selected = read_data[3][57:0];
                default: stub_selected = read_data[4][57:0];
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
        end else begin
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
            p4_valid <= p3_valid;
        end
    end

    always_ff @(posedge clk) begin
        p2_seed <= p1_seed;
        p2_tile <= p1_tile;
        p2_slot <= p1_slot;
        p2_disk <= p1_disk;
        p2_skip <= p1_skip;

        p3_seed <= p2_seed;
        p3_tile <= p2_tile;
        p3_slot <= p2_slot;
        p3_disk <= p2_disk;
        p3_skip <= p2_skip;
        p3_stub <= stub_selected;

        p4_seed        <= p3_seed;
        p4_tile        <= p3_tile;
        p4_slot        <= p3_slot;
        p4_disk        <= p3_disk;
        p4_skip        <= p3_skip;
        p4_measurement <= p3_stub[41:0];
    end

    assign geometry_read    = p3_valid & !p3_seed & !p3_skip;
    assign geometry_address = p3_stub[57:50];
    assign field_read       = geometry_read;
    assign field_address    = p3_stub[49:42];

    // ------------------------------------------------------------------------
    // Packet register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            p5_valid <= 1'b0;
        end else begin
            p5_valid <= p4_valid;
        end
    end

    always_ff @(posedge clk) begin
        p5_column <= p4_tile[1:0];
        if (p4_seed) begin
            p5_first  <= {2'd1, p4_tile[2], p4_slot, hold_tag, 9'd0, hold_state};
            p5_second <= initial_covariance;
        end else if (p4_skip) begin
            p5_first  <= {2'd2, p4_tile[2], p4_slot, 1'b1, p4_disk, 87'd0};
            p5_second <= 96'd0;
        end else begin
            p5_first  <= {2'd2, p4_tile[2], p4_slot, 1'b0, p4_disk,
                          p4_measurement[23:0], p4_measurement[41:24],
                          geometry_data[15:0], geometry_data[31:16], 13'd0};
            p5_second <= {geometry_data[47:32], geometry_data[63:48], field_data[17:0], 46'd0};
        end
    end

    // ------------------------------------------------------------------------
    // Column registers
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < 4; c++) begin : g_column

        logic load;

        assign load = p5_valid & (p5_column == 2'(c));

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                packet_valid[c]   <= 1'b0;
                column_pending[c] <= 1'b0;
            end else begin
                packet_valid[c]   <= load | column_pending[c];
                column_pending[c] <= load;
            end
        end

        always_ff @(posedge clk) begin
            if (load) begin
                packet_data[c]   <= p5_first;
                column_second[c] <= p5_second;
            end else if (column_pending[c]) begin
                packet_data[c]   <= column_second[c];
            end
        end

    end

    // ------------------------------------------------------------------------
    // Tracks in flight
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            in_flight <= 7'd0;
        end else begin
            in_flight <= in_flight + {6'd0, p0_seed} - {4'd0, tracks_collected};
        end
    end

    assign busy = seed_full | (|slot_busy) | p0_valid | p1_valid | p2_valid | p3_valid
                | p4_valid | p5_valid | (|packet_valid) | forced_first | forced
                | (in_flight != 7'd0);

endmodule
