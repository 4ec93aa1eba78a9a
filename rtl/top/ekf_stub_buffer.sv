// ============================================================================
// ekf_stub_buffer.sv : stub buffer of one disk with event release
// ============================================================================

module ekf_stub_buffer (
    input  logic        clk,
    input  logic        reset_n,

    // stub stream
    input  logic        port_open,
    input  logic        stub_valid,
    input  logic [63:0] stub_data,
    output logic        stub_ready,

    // event alignment
    output logic        word_valid,
    output logic        word_last,
    output logic [3:0]  word_event,
    input  logic        align_discard,
    input  logic        aligned,
    input  logic        align_done,

    // status for the feeder
    output logic [3:0]  buffer_event,
    output logic [7:0]  buffer_count,
    output logic        buffer_closed,
    output logic        holding,
    output logic        overflow,

    // seed accounting
    input  logic        seed_accept,
    input  logic [3:0]  seed_event,
    input  logic        seed_uses,
    input  logic        seed_last,
    input  logic        resolve,

    // stub read
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);

    logic [63:0] word;
    logic        word_full;
    logic        consume;
    logic        store;
    logic        write_enable;
    logic [4:0]  current_seeds;
    logic [4:0]  next_seeds;
    logic        current_last;
    logic        next_last;
    logic        release_now;
    logic        seed_current;
    logic        seed_next;
    logic [3:0]  event_after;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    assign store      = word_full & aligned & !buffer_closed;
    assign consume    = store | (word_full & align_discard);
    assign stub_ready = port_open & (!word_full | consume);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            word_full <= 1'b0;
        end else if (stub_ready) begin
            word_full <= stub_valid;
        end else if (consume) begin
            word_full <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (stub_ready && stub_valid) begin
            word <= stub_data;
        end
    end

    assign word_valid = word_full;
    assign word_last  = word[63];
    assign word_event = word[61:58];

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // Stubs past the 128th of an event are taken and dropped, so that the
    // stream still reaches its last word.
    assign write_enable = store & !word[62] & !buffer_count[7];
    assign overflow     = store & !word[62] & buffer_count[7];

    assign event_after = buffer_event + 4'd1;
    assign release_now = buffer_closed & current_last & (current_seeds == 5'd0);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            buffer_count  <= 8'd0;
            buffer_closed <= 1'b0;
        end else if (release_now) begin
            buffer_count  <= 8'd0;
            buffer_closed <= 1'b0;
        end else if (store) begin
            if (write_enable) begin
                buffer_count <= buffer_count + 8'd1;
            end
            if (word[63]) begin
                buffer_closed <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            buffer_event <= 4'd0;
        end else if (align_done) begin
            buffer_event <= word[61:58];
        end else if (release_now) begin
            buffer_event <= event_after;
        end
    end

    assign holding = word_full | buffer_closed | (buffer_count != 8'd0);

    // ------------------------------------------------------------------------
    // Seed accounting of this event and the next
    // ------------------------------------------------------------------------

    assign seed_current = seed_accept & (seed_event == buffer_event);
    assign seed_next    = seed_accept & (seed_event == event_after);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            current_seeds <= 5'd0;
            next_seeds    <= 5'd0;
            current_last  <= 1'b0;
            next_last     <= 1'b0;
        end else if (release_now) begin
            current_seeds <= next_seeds + {4'd0, seed_next & seed_uses};
            next_seeds    <= 5'd0;
            current_last  <= next_last | (seed_next & seed_last);
            next_last     <= 1'b0;
        end else begin
            current_seeds <= current_seeds + {4'd0, seed_current & seed_uses} - {4'd0, resolve};
            next_seeds    <= next_seeds + {4'd0, seed_next & seed_uses};
            current_last  <= current_last | (seed_current & seed_last);
            next_last     <= next_last | (seed_next & seed_last);
        end
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    fakeregfile_128x64 u_ram (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable),
        .wen_in    (write_enable),
        .raddr_in  (read_address),
        .waddr_in  (buffer_count[6:0]),
        .wdata_in  (word),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data)
    );

endmodule
