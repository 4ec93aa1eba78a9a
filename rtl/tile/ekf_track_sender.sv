// ============================================================================
// ekf_track_sender.sv : result queue, northern tracks and track link
// ============================================================================

module ekf_track_sender (
    input  logic         clk,
    input  logic         reset_n,

    // result entries, reserved by the last step of a track
    output logic         result_free,
    input  logic         reserve,
    input  logic [1:0]   reserve_slot,
    input  logic [13:0]  reserve_tag,

    // engine results
    input  logic         result_valid,
    input  logic [1:0]   result_slot,
    input  logic [67:0]  result_state,
    input  logic [95:0]  result_covariance,
    // The low four bits lie below the track word's resolution.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]  result_chi2,
    /* verilator lint_on UNUSEDSIGNAL */

    // tracks from the north tile
    input  logic         trk_in_valid,
    input  logic [95:0]  trk_in_data,
    output logic         trk_in_credit,

    // tracks to the south tile or the spine
    output logic         trk_out_valid,
    output logic [95:0]  trk_out_data,
    input  logic         trk_out_credit
);

    localparam int LINK_CREDITS = 2;
    localparam int CHI2_MAX     = 16383;

    logic [1:0]   result_busy;
    logic [1:0]   result_filled;
    logic [1:0]   result_entry_slot [2];
    logic [191:0] result_word [2];
    logic         result_write_index;
    logic         result_read_index;
    logic [1:0]   fill;
    logic [13:0]  chi2;

    logic         relay_valid;
    logic [95:0]  relay_data;
    logic         relay_second;
    logic [1:0]   relay_full;
    logic [191:0] relay_word [2];
    logic         relay_write_index;
    logic         relay_read_index;

    logic         link_credit;
    logic [1:0]   link_credits;
    logic         own_ready;
    logic         relay_ready;
    logic         send_first;
    logic         send_second;
    logic         send_relay;
    logic         sending_relay;
    logic         last_relay;

    // ------------------------------------------------------------------------
    // Result queue
    // ------------------------------------------------------------------------

    assign result_free = !result_busy[result_write_index];

    // A negative chi-square reads as 0, and one beyond the field saturates.
    always_comb begin
        if (result_chi2[23]) begin
            chi2 = 14'd0;
        end else if (result_chi2[22:18] != 5'd0) begin
            chi2 = 14'(CHI2_MAX);
        end else begin
            chi2 = result_chi2[17:4];
        end
    end

    for (genvar e = 0; e < 2; e++) begin : g_result

        assign fill[e] = result_valid & result_busy[e] & !result_filled[e]
                       & (result_entry_slot[e] == result_slot);

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                result_busy[e]   <= 1'b0;
                result_filled[e] <= 1'b0;
            end else if (reserve && result_write_index == 1'(e)) begin
                result_busy[e]   <= 1'b1;
                result_filled[e] <= 1'b0;
            end else if (fill[e]) begin
                result_filled[e] <= 1'b1;
            end else if (send_second && !sending_relay && result_read_index == 1'(e)) begin
                result_busy[e]   <= 1'b0;
                result_filled[e] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (reserve && result_write_index == 1'(e)) begin
                result_entry_slot[e]      <= reserve_slot;
                result_word[e][191:178]   <= reserve_tag;
            end
            if (fill[e]) begin
                result_word[e][177:164] <= chi2;
                result_word[e][163:140] <= result_covariance[23:0];
                result_word[e][139:116] <= result_covariance[47:24];
                result_word[e][115:92]  <= result_covariance[71:48];
                result_word[e][91:68]   <= result_covariance[95:72];
                result_word[e][67:0]    <= result_state;
            end
        end

    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            result_write_index <= 1'b0;
            result_read_index  <= 1'b0;
        end else begin
            if (reserve) begin
                result_write_index <= !result_write_index;
            end
            if (send_second && !sending_relay) begin
                result_read_index <= !result_read_index;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Northern tracks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            relay_valid <= 1'b0;
            link_credit <= 1'b0;
        end else begin
            relay_valid <= trk_in_valid;
            link_credit <= trk_out_credit;
        end
    end

    always_ff @(posedge clk) begin
        relay_data <= trk_in_data;
    end

    always_ff @(posedge clk) begin
        if (relay_valid && !relay_second) begin
            relay_word[relay_write_index][191:96] <= relay_data;
        end
        if (relay_valid && relay_second) begin
            relay_word[relay_write_index][95:0] <= relay_data;
        end
    end

    for (genvar e = 0; e < 2; e++) begin : g_relay

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                relay_full[e] <= 1'b0;
            end else if (relay_valid && relay_second && relay_write_index == 1'(e)) begin
                relay_full[e] <= 1'b1;
            end else if (send_second && sending_relay && relay_read_index == 1'(e)) begin
                relay_full[e] <= 1'b0;
            end
        end

    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            relay_second      <= 1'b0;
            relay_write_index <= 1'b0;
            relay_read_index  <= 1'b0;
        end else begin
            if (relay_valid) begin
                relay_second <= !relay_second;
            end
            if (relay_valid && relay_second) begin
                relay_write_index <= !relay_write_index;
            end
            if (send_second && sending_relay) begin
                relay_read_index <= !relay_read_index;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Round robin and link credits
    // ------------------------------------------------------------------------

    assign own_ready   = result_filled[result_read_index];
    assign relay_ready = relay_full[relay_read_index];
    assign send_first  = !send_second & (link_credits != 2'd0) & (own_ready | relay_ready);
    assign send_relay  = relay_ready & (!own_ready | !last_relay);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            send_second   <= 1'b0;
            sending_relay <= 1'b0;
            last_relay    <= 1'b0;
            link_credits  <= 2'(LINK_CREDITS);
        end else begin
            send_second  <= send_first;
            link_credits <= link_credits - {1'b0, send_first} + {1'b0, link_credit};
            if (send_first) begin
                sending_relay <= send_relay;
                last_relay    <= send_relay;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            trk_out_valid <= 1'b0;
            trk_in_credit <= 1'b0;
        end else begin
            trk_out_valid <= send_first | send_second;
            trk_in_credit <= send_second & sending_relay;
        end
    end

    always_ff @(posedge clk) begin
        if (send_second) begin
            trk_out_data <= sending_relay ? relay_word[relay_read_index][95:0]
                                          : result_word[result_read_index][95:0];
        end else if (send_first) begin
            trk_out_data <= send_relay ? relay_word[relay_read_index][191:96]
                                       : result_word[result_read_index][191:96];
        end
    end

endmodule
