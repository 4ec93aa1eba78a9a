// ============================================================================
// ekf_event_align.sv : realigns the six input streams after reset
// ============================================================================

module ekf_event_align #(
    parameter int STREAMS = 6
) (
    input  logic                     clk,
    input  logic                     reset_n,

    input  logic [STREAMS-1:0]       word_valid,
    input  logic [STREAMS-1:0]       word_last,
    input  logic [STREAMS-1:0][3:0]  word_event,

    output logic [STREAMS-1:0]       discard,
    output logic [2:0]               discard_count,
    output logic                     aligned,
    output logic                     align_done
);

    typedef enum logic [1:0] {
        SEARCH,
        DECIDE,
        DONE
    } phase_t;

    phase_t                   phase;
    logic [STREAMS-1:0]       at_head;
    logic [3:0]               target;
    logic [3:0]               latest;
    logic [STREAMS-1:0]       is_latest;
    logic [STREAMS-1:0]       on_target;
    logic                     all_heads;

    // ------------------------------------------------------------------------
    // Latest head event, within a window of eight
    // ------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < STREAMS; i++) begin
            is_latest[i] = 1'b1;
            for (int j = 0; j < STREAMS; j++) begin
                if (4'(word_event[i] - word_event[j]) > 4'd7) begin
                    is_latest[i] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        latest = word_event[0];
        for (int i = STREAMS - 1; i >= 0; i--) begin
            if (is_latest[i]) begin
                latest = word_event[i];
            end
        end
    end

    assign all_heads = &(at_head & word_valid);

    for (genvar i = 0; i < STREAMS; i++) begin : g_match
        assign on_target[i] = word_event[i] == target;
    end

    // ------------------------------------------------------------------------
    // Discards
    // ------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < STREAMS; i++) begin
            discard[i] = word_valid[i] & !at_head[i] & (phase != DONE);
            if (phase == DECIDE && !on_target[i]) begin
                discard[i] = word_valid[i];
            end
        end
    end

    always_comb begin
        discard_count = 3'd0;
        for (int i = 0; i < STREAMS; i++) begin
            discard_count = discard_count + {2'd0, discard[i]};
        end
    end

    // ------------------------------------------------------------------------
    // Stream and phase state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            at_head <= '0;
        end else begin
            for (int i = 0; i < STREAMS; i++) begin
                if (discard[i]) begin
                    at_head[i] <= word_last[i];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            phase <= SEARCH;
        end else begin
            case (phase)
                SEARCH: begin
                    if (all_heads) begin
                        phase <= DECIDE;
                    end
                end
                DECIDE: begin
                    if (&on_target) begin
                        phase <= DONE;
                    end else begin
                        phase <= SEARCH;
                    end
                end
                default: begin
                    phase <= DONE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (phase == SEARCH) begin
            target <= latest;
        end
    end

    assign aligned    = phase == DONE;
    assign align_done = (phase == DECIDE) & (&on_target);

endmodule
