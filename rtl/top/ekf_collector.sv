// ============================================================================
// ekf_collector.sv : gathers fitted tracks from the four columns
// ============================================================================

module ekf_collector (
    input  logic              clk,
    input  logic              reset_n,

    // column links from the south tiles
    input  logic [3:0]        beat_valid,
    input  logic [3:0][95:0]  beat_data,
    output logic [3:0]        beat_credit,

    // track stream
    output logic              track_valid,
    output logic [191:0]      track_data,
    input  logic              track_ready,

    output logic [2:0]        collected,
    output logic              track_sent,
    output logic              busy
);

    logic [95:0]       entry [4][2][2];
    logic [3:0]        write_slot;
    logic [3:0]        write_beat;
    logic [3:0]        read_slot;
    logic [1:0]        stored [4];
    logic [3:0]        complete;
    logic [3:0]        available;
    logic [3:0]        take;
    logic [1:0]        last_column;
    logic [1:0]        pick;
    logic              pick_valid;
    logic              selected;
    logic [1:0]        selected_column;
    logic              selected_slot;

    // ------------------------------------------------------------------------
    // Column buffers, two packets each
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < 4; c++) begin : g_column

        assign complete[c]  = beat_valid[c] & write_beat[c];
        assign available[c] = stored[c] != 2'd0;
        assign take[c]      = pick_valid & (pick == 2'(c));

        always_ff @(posedge clk) begin
            if (beat_valid[c]) begin
                entry[c][write_slot[c]][write_beat[c]] <= beat_data[c];
            end
        end

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                write_slot[c]  <= 1'b0;
                write_beat[c]  <= 1'b0;
                read_slot[c]   <= 1'b0;
                stored[c]      <= 2'd0;
                beat_credit[c] <= 1'b0;
            end else begin
                if (beat_valid[c]) begin
                    write_beat[c] <= !write_beat[c];
                end
                if (complete[c]) begin
                    write_slot[c] <= !write_slot[c];
                end
                if (take[c]) begin
                    read_slot[c] <= !read_slot[c];
                end
                stored[c]      <= stored[c] + {1'b0, complete[c]} - {1'b0, take[c]};
                beat_credit[c] <= take[c];
            end
        end

    end

    // ------------------------------------------------------------------------
    // Round robin
    // ------------------------------------------------------------------------

    always_comb begin
        pick       = 2'd0;
        pick_valid = 1'b0;
        for (int step = 4; step >= 1; step--) begin
            logic [1:0] column;
            column = last_column + 2'(step);
            if (available[column] && !track_valid && !selected) begin
                pick       = column;
                pick_valid = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            last_column <= 2'd3;
        end else if (pick_valid) begin
            last_column <= pick;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // The choice is registered before the wide multiplexer. A chosen packet
    // keeps its entry for that cycle, because its credit leaves only then.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            selected <= 1'b0;
        end else begin
            selected <= pick_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pick_valid) begin
            selected_column <= pick;
            selected_slot   <= read_slot[pick];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            track_valid <= 1'b0;
            track_data  <= 192'd0;
        end else if (selected) begin
            track_valid <= 1'b1;
            track_data  <= {entry[selected_column][selected_slot][0],
                            entry[selected_column][selected_slot][1]};
        end else if (track_ready) begin
            track_valid <= 1'b0;
        end
    end

    assign track_sent = track_valid & track_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            collected <= 3'd0;
        end else begin
            collected <= 3'({2'd0, complete[0]} + {2'd0, complete[1]} + {2'd0, complete[2]}
                            + {2'd0, complete[3]});
        end
    end

    assign busy = track_valid | selected | (|available) | (|write_beat);

endmodule
