// ============================================================================
// ekf_tile.sv : track fitter tile, shell around the arithmetic engine
// ============================================================================

module ekf_tile #(
    parameter int MULTIPLIERS = 6
) (
    input  logic         clk,
    input  logic         rst_n,

    // pass-through
    input  logic         barrel_in_valid,
    input  logic [127:0] barrel_in_data,
    output logic         barrel_out_valid,
    output logic [127:0] barrel_out_data,

    // packets
    input  logic         pkt_in_valid,
    input  logic [95:0]  pkt_in_data,
    output logic [1:0]   pkt_in_credit,
    output logic         pkt_out_valid,
    output logic [95:0]  pkt_out_data,
    input  logic [1:0]   pkt_out_credit,

    // tracks
    input  logic         trk_in_valid,
    input  logic [95:0]  trk_in_data,
    output logic         trk_in_credit,
    output logic         trk_out_valid,
    output logic [95:0]  trk_out_data,
    input  logic         trk_out_credit,

    // scan
    // The chains are stitched by the physical flow, so the scan inputs have
    // no reader in the RTL.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out
);

    localparam int PERIOD = 96 / MULTIPLIERS;
    localparam int SLOTS  = 48 / PERIOD;

    logic               reset_n;

    logic               own_valid;
    logic [1:0]         own_kind;
    logic [188:0]       own_body;
    logic               credit_release;

    logic [1:0]         query_slot;
    logic [2:0]         query_disk;
    logic [7:0]         query_pick;
    logic [7:0]         free_pick;
    logic               take;
    logic [7:0]         take_pick;
    logic               take_skip;
    logic [SLOTS-1:0]   seed_valid;
    logic [13:0]        seed_tag;

    logic               result_free;
    logic               reserve;
    logic [1:0]         reserve_slot;
    logic [13:0]        reserve_tag;

    logic               turn_start;
    logic [1:0]         turn_slot;
    logic               turn_write;
    logic               turn_load;
    logic               turn_capture;
    logic [67:0]        seed_state;
    logic [95:0]        seed_covariance;
    logic [17:0]        disk_phi;
    logic [23:0]        disk_rho;
    logic [15:0]        disk_z;
    logic [15:0]        disk_tilt;
    logic [15:0]        disk_v0;
    logic [15:0]        disk_omega;
    logic [17:0]        disk_field;
    logic               result_valid;
    logic [1:0]         result_slot;
    logic [67:0]        result_state;
    logic [95:0]        result_covariance;
    logic [23:0]        result_chi2;
    logic               engine_busy;

    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Reset stage
    // ------------------------------------------------------------------------

    ekf_reset_pipe #(
        .DEPTH (1)
    ) u_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .reset_n_out (reset_n)
    );

    // ------------------------------------------------------------------------
    // Pass-through
    // ------------------------------------------------------------------------

    ekf_pass_through u_pass_through (
        .clk       (clk),
        .in_valid  (barrel_in_valid),
        .in_data   (barrel_in_data),
        .out_valid (barrel_out_valid),
        .out_data  (barrel_out_data)
    );

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------

    ekf_packet_receiver u_receiver (
        .clk            (clk),
        .reset_n        (reset_n),
        .pkt_in_valid   (pkt_in_valid),
        .pkt_in_data    (pkt_in_data),
        .pkt_in_credit  (pkt_in_credit),
        .pkt_out_valid  (pkt_out_valid),
        .pkt_out_data   (pkt_out_data),
        .pkt_out_credit (pkt_out_credit),
        .own_valid      (own_valid),
        .own_kind       (own_kind),
        .own_body       (own_body),
        .pool_release   (credit_release)
    );

    ekf_packet_pool #(
        .SLOTS (SLOTS)
    ) u_pool (
        .clk             (clk),
        .reset_n         (reset_n),
        .write_valid     (own_valid),
        .write_kind      (own_kind),
        .write_body      (own_body),
        .query_slot      (query_slot),
        .query_disk      (query_disk),
        .query_pick      (query_pick),
        .free_pick       (free_pick),
        .take            (take),
        .take_pick       (take_pick),
        .take_skip       (take_skip),
        .disk_phi        (disk_phi),
        .disk_rho        (disk_rho),
        .disk_z          (disk_z),
        .disk_tilt       (disk_tilt),
        .disk_v0         (disk_v0),
        .disk_omega      (disk_omega),
        .disk_field      (disk_field),
        .seed_valid      (seed_valid),
        .seed_take       (turn_load),
        .seed_take_slot  (turn_slot),
        .seed_tag        (seed_tag),
        .seed_state      (seed_state),
        .seed_covariance (seed_covariance),
        .credit_release  (credit_release)
    );

    // ------------------------------------------------------------------------
    // Slot control
    // ------------------------------------------------------------------------

    ekf_slot_control #(
        .MULTIPLIERS (MULTIPLIERS)
    ) u_slot_control (
        .clk          (clk),
        .reset_n      (reset_n),
        .own_valid    (own_valid),
        .own_kind     (own_kind),
        .own_slot     (own_body[188:187]),
        .own_disk     (own_body[185:183]),
        .query_slot   (query_slot),
        .query_disk   (query_disk),
        .query_pick   (query_pick),
        .free_pick    (free_pick),
        .take         (take),
        .take_pick    (take_pick),
        .take_skip    (take_skip),
        .seed_valid   (seed_valid),
        .seed_tag     (seed_tag),
        .result_free  (result_free),
        .reserve      (reserve),
        .reserve_slot (reserve_slot),
        .reserve_tag  (reserve_tag),
        .engine_busy  (engine_busy),
        .turn_start   (turn_start),
        .turn_slot    (turn_slot),
        .turn_write   (turn_write),
        .turn_load    (turn_load),
        .turn_capture (turn_capture)
    );

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------

    ekf_engine #(
        .MULTIPLIERS (MULTIPLIERS)
    ) u_engine (
        .clk               (clk),
        .reset             (!reset_n),
        .turn_start        (turn_start),
        .turn_slot         (turn_slot),
        .turn_write        (turn_write),
        .turn_load         (turn_load),
        .turn_capture      (turn_capture),
        .seed_state        (seed_state),
        .seed_covariance   (seed_covariance),
        .disk_phi          (disk_phi),
        .disk_rho          (disk_rho),
        .disk_z            (disk_z),
        .disk_tilt         (disk_tilt),
        .disk_v0           (disk_v0),
        .disk_omega        (disk_omega),
        .disk_field        (disk_field),
        .result_valid      (result_valid),
        .result_slot       (result_slot),
        .result_state      (result_state),
        .result_covariance (result_covariance),
        .result_chi2       (result_chi2),
        .busy              (engine_busy)
    );

    // ------------------------------------------------------------------------
    // Tracks
    // ------------------------------------------------------------------------

    ekf_track_sender u_track_sender (
        .clk               (clk),
        .reset_n           (reset_n),
        .result_free       (result_free),
        .reserve           (reserve),
        .reserve_slot      (reserve_slot),
        .reserve_tag       (reserve_tag),
        .result_valid      (result_valid),
        .result_slot       (result_slot),
        .result_state      (result_state),
        .result_covariance (result_covariance),
        .result_chi2       (result_chi2),
        .trk_in_valid      (trk_in_valid),
        .trk_in_data       (trk_in_data),
        .trk_in_credit     (trk_in_credit),
        .trk_out_valid     (trk_out_valid),
        .trk_out_data      (trk_out_data),
        .trk_out_credit    (trk_out_credit)
    );

endmodule
