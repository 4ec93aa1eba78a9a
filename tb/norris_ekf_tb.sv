// ============================================================================
// norris_ekf_tb.sv : self-checking top-level testbench of Norris-EKF
// ============================================================================

`timescale 1ns / 1ps

module norris_ekf_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int DISKS        = 5;
  localparam int STREAMS      = 6;
  localparam int SEED_STREAM  = 5;
  localparam int WORDS        = 2048;
  localparam int EVENTS       = 64;
  localparam int TAGS         = 16384;
  localparam int MAX_FAILURES = 20;

  localparam logic [15:0] CTRL      = 16'h0000;
  localparam logic [15:0] STATUS    = 16'h0004;
  localparam logic [15:0] TRACKS    = 16'h0008;
  localparam logic [15:0] ERRORS    = 16'h000C;
  localparam logic [15:0] DISCARDS  = 16'h0010;
  localparam logic [15:0] INIT_P00  = 16'h0020;
  localparam logic [15:0] INIT_P11  = 16'h0024;
  localparam logic [15:0] INIT_P22  = 16'h0028;
  localparam logic [15:0] INIT_P33  = 16'h002C;
  localparam logic [15:0] GEOMETRY  = 16'h1000;
  localparam logic [15:0] FIELD     = 16'h2000;

  localparam logic [1:0]  OKAY      = 2'd0;
  localparam logic [1:0]  SLVERR    = 2'd2;

  localparam logic [31:0] IDLE      = 32'h1;
  localparam logic [31:0] ALIGNED   = 32'h2;

  // Track of the high_omega case's first seed, whose cw products need 19
  // bits. It is typed in so that the run does not rest on the model alone.
  // The chi2 field is the 24-bit chi-square shifted right by four bits.
  localparam logic [13:0]  OMEGA_TAG   = 14'h600;
  localparam logic [191:0] OMEGA_TRACK = {OMEGA_TAG,
                                          14'd178,      // chi2
                                          24'd2167,     // p33
                                          24'd1419,     // p22
                                          24'd58458,    // p11
                                          24'd2240,     // p00
                                          18'(-56898),  // rinv
                                          18'd19326,    // phi0
                                          16'd10347,    // tanl
                                          16'(-2705)};  // z0

  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_BURSTS, READY_COUNTED} ready_mode_t;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The master clock is the AXI master's own 530 MHz clock. It rises on every
  // other core edge and is made here, not taken from the block's clock gate.
  real    period_ns;
  logic   clk;
  logic   master_clk;
  longint cycle;
  longint axi_edge;

  initial begin
    period_ns  = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk        = 1'b0;
    master_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      master_clk = !master_clk;
      clk        = 1'b1;
      #(period_ns / 2.0);
      clk        = 1'b0;
    end
  end

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic                 rst_n;
  logic                 axi_clk_en;
  logic                 axi_aresetn;

  logic [STREAMS-1:0]   stream_valid;
  logic [127:0]         stream_data [STREAMS];
  logic [STREAMS-1:0]   stream_ready;

  logic                 track_valid;
  logic [191:0]         track_data;
  logic                 track_ready;

  logic [15:0]          axi_awaddr;
  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [31:0]          axi_wdata;
  logic [3:0]           axi_wstrb;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [1:0]           axi_bresp;
  logic                 axi_bvalid;
  logic                 axi_bready;
  logic [15:0]          axi_araddr;
  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 axi_rvalid;
  logic                 axi_rready;

  logic [1:0]           barrel_in_valid;
  logic [255:0]         barrel_in_data;
  logic [1:0]           barrel_out_valid;
  logic [255:0]         barrel_out_data;
  logic [15:0]          scan_out;

  // ==========================================================================
  // Input pins
  // ==========================================================================

  // Every input changes a tenth of a period after the rising edge. Inputs
  // that changed at the edge itself would race the gated AXI clock, whose
  // flops are evaluated after the bench's own nonblocking updates.
  logic                 pin_rst_n;
  logic                 pin_axi_clk_en;
  logic                 pin_axi_aresetn;
  logic [STREAMS-1:0]   pin_stream_valid;
  logic [127:0]         pin_stream_data [STREAMS];
  logic                 pin_track_ready;
  logic [15:0]          pin_axi_awaddr;
  logic                 pin_axi_awvalid;
  logic [31:0]          pin_axi_wdata;
  logic [3:0]           pin_axi_wstrb;
  logic                 pin_axi_wvalid;
  logic                 pin_axi_bready;
  logic [15:0]          pin_axi_araddr;
  logic                 pin_axi_arvalid;
  logic                 pin_axi_rready;
  logic [1:0]           pin_barrel_in_valid;
  logic [255:0]         pin_barrel_in_data;

  task automatic drive_pins();
    pin_rst_n           = rst_n;
    pin_axi_clk_en      = axi_clk_en;
    pin_axi_aresetn     = axi_aresetn;
    pin_stream_valid    = stream_valid;
    pin_stream_data     = stream_data;
    pin_track_ready     = track_ready;
    pin_axi_awaddr      = axi_awaddr;
    pin_axi_awvalid     = axi_awvalid;
    pin_axi_wdata       = axi_wdata;
    pin_axi_wstrb       = axi_wstrb;
    pin_axi_wvalid      = axi_wvalid;
    pin_axi_bready      = axi_bready;
    pin_axi_araddr      = axi_araddr;
    pin_axi_arvalid     = axi_arvalid;
    pin_axi_rready      = axi_rready;
    pin_barrel_in_valid = barrel_in_valid;
    pin_barrel_in_data  = barrel_in_data;
  endtask

  initial begin
    #0;
    drive_pins();
  end

  always @(posedge clk) begin
    #(period_ns / 10.0);
    drive_pins();
  end

  norris_ekf dut (
    .clk              (clk),
    .rst_n            (pin_rst_n),
    .axi_clk_en       (pin_axi_clk_en),
    .axi_aresetn      (pin_axi_aresetn),
    .stub0_valid      (pin_stream_valid[0]),
    .stub0_data       (pin_stream_data[0][63:0]),
    .stub0_ready      (stream_ready[0]),
    .stub1_valid      (pin_stream_valid[1]),
    .stub1_data       (pin_stream_data[1][63:0]),
    .stub1_ready      (stream_ready[1]),
    .stub2_valid      (pin_stream_valid[2]),
    .stub2_data       (pin_stream_data[2][63:0]),
    .stub2_ready      (stream_ready[2]),
    .stub3_valid      (pin_stream_valid[3]),
    .stub3_data       (pin_stream_data[3][63:0]),
    .stub3_ready      (stream_ready[3]),
    .stub4_valid      (pin_stream_valid[4]),
    .stub4_data       (pin_stream_data[4][63:0]),
    .stub4_ready      (stream_ready[4]),
    .seed_valid       (pin_stream_valid[SEED_STREAM]),
    .seed_data        (pin_stream_data[SEED_STREAM]),
    .seed_ready       (stream_ready[SEED_STREAM]),
    .track_valid      (track_valid),
    .track_data       (track_data),
    .track_ready      (pin_track_ready),
    .axi_awaddr       (pin_axi_awaddr),
    .axi_awvalid      (pin_axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (pin_axi_wdata),
    .axi_wstrb        (pin_axi_wstrb),
    .axi_wvalid       (pin_axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (pin_axi_bready),
    .axi_araddr       (pin_axi_araddr),
    .axi_arvalid      (pin_axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (pin_axi_rready),
    .barrel_in_valid  (pin_barrel_in_valid),
    .barrel_in_data   (pin_barrel_in_data),
    .barrel_out_valid (barrel_out_valid),
    .barrel_out_data  (barrel_out_data),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [127:0] stream_words   [STREAMS][WORDS];
  int           stream_count   [STREAMS];
  int           word_ordinal   [STREAMS][WORDS];
  int           ordinal_start  [STREAMS][EVENTS + 2];

  logic [191:0] expected_track [TAGS];
  bit           tag_expected   [TAGS];
  int           tag_ordinal    [TAGS];
  bit           tag_required   [TAGS];
  bit           tag_allowed    [TAGS];
  bit           tag_received   [TAGS];

  logic [31:0]  case_counts    [11];
  logic [63:0]  stub_file      [WORDS];
  logic [127:0] seed_file      [WORDS];
  logic [191:0] track_file     [TAGS];
  logic [71:0]  geometry_file  [256];
  logic [39:0]  field_file     [256];
  logic [23:0]  initial_covariance [4];
  int           case_tracks;
  int           case_errors;
  int           geometry_entries;
  int           field_entries;
  int           case_events;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name;
  int           failures;
  longint       watchdog_cycles;

  int           stream_sent    [STREAMS];
  int           stream_limit   [STREAMS];
  bit           stream_gaps;
  bit [STREAMS-1:0] stream_ready_seen;
  longint       stub_cycle;
  longint       seed_cycle     [TAGS];

  ready_mode_t  track_ready_mode;
  int           ready_burst;
  int           ready_count;
  int           tracks_received;
  int           required_received;
  longint       first_track_cycle;
  longint       last_track_cycle;
  longint       track_cycle    [TAGS];
  bit           track_held;
  logic [191:0] track_held_data;

  bit           core_reset_active;
  bit           core_reset_axi;
  longint       core_reset_cycle;
  longint       core_release_cycle;
  bit           enable_written;
  bit           seed_since_reset;

  bit           barrel_traffic;
  bit           barrel_check;
  logic [257:0] barrel_history [4];

  int           aw_accepted;
  int           w_accepted;
  int           b_taken;
  int           ar_accepted;
  int           r_taken;
  longint       aw_accept_cycle;
  longint       w_accept_cycle;
  longint       ar_accept_cycle;
  logic [1:0]   b_queue [$];
  logic [33:0]  r_queue [$];
  bit           axi_reset_active;
  longint       axi_reset_edge;
  bit           write_since_reset;
  bit           read_since_reset;

  initial begin
    rst_n             = 1'b0;
    axi_aresetn       = 1'b0;
    axi_clk_en        = 1'b0;
    stream_valid      = '0;
    for (int s = 0; s < STREAMS; s++) begin
      stream_data[s]  = '0;
      stream_sent[s]  = 0;
      stream_limit[s] = 0;
      stream_count[s] = 0;
    end
    stream_gaps       = 1'b0;
    stream_ready_seen = '0;
    stub_cycle        = 0;
    track_ready       = 1'b0;
    track_ready_mode  = READY_ALWAYS;
    ready_burst       = 0;
    ready_count       = 0;
    tracks_received   = 0;
    required_received = 0;
    first_track_cycle = 0;
    last_track_cycle  = 0;
    track_held        = 1'b0;
    track_held_data   = '0;
    for (int t = 0; t < TAGS; t++) begin
      tag_expected[t] = 1'b0;
      tag_required[t] = 1'b0;
      tag_allowed[t]  = 1'b0;
      tag_received[t] = 1'b0;
      tag_ordinal[t]  = -1;
      seed_cycle[t]   = 0;
      track_cycle[t]  = 0;
    end
    core_reset_active  = 1'b0;
    core_reset_axi     = 1'b0;
    core_reset_cycle   = 0;
    core_release_cycle = 0;
    enable_written     = 1'b0;
    seed_since_reset   = 1'b0;
    barrel_traffic     = 1'b0;
    barrel_check       = 1'b0;
    barrel_in_valid    = '0;
    barrel_in_data     = '0;
    for (int i = 0; i < 4; i++)
      barrel_history[i] = '0;
    axi_awaddr       = '0;
    axi_awvalid      = 1'b0;
    axi_wdata        = '0;
    axi_wstrb        = '0;
    axi_wvalid       = 1'b0;
    axi_bready       = 1'b1;
    axi_araddr       = '0;
    axi_arvalid      = 1'b0;
    axi_rready       = 1'b1;
    aw_accepted      = 0;
    w_accepted       = 0;
    b_taken          = 0;
    ar_accepted      = 0;
    r_taken          = 0;
    aw_accept_cycle  = 0;
    w_accept_cycle   = 0;
    ar_accept_cycle  = 0;
    axi_reset_active = 1'b0;
    axi_reset_edge   = 0;
    write_since_reset = 1'b0;
    read_since_reset  = 1'b0;
    cycle            = 0;
    axi_edge         = 0;
    failures         = 0;
    watchdog_cycles  = 100000;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    failures++;
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish(0);
    end
  endfunction

  task automatic finish_run();
    int missing;
    missing = 0;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_required[t] && !tag_received[t]) begin
        if (missing < 10)
          fail($sformatf("track with tag 0x%04x never arrived, expected %048x", t, expected_track[t]));
        missing++;
      end
    end
    if (missing > 10)
      fail($sformatf("%0d required tracks never arrived", missing));
    $display("tracks received %0d, required %0d", tracks_received, required_received);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish(0);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      $display("BENCH FAIL %s cycle %0d: watchdog expired", test_name, cycle);
      $finish(0);
    end
  end

  always @(posedge master_clk)
    axi_edge <= axi_edge + 1;

  // The enable is high in the core cycle before each rising edge of the
  // master clock, so the gated clock and the master clock share their edges.
  always @(posedge clk)
    axi_clk_en <= !master_clk;

  // ==========================================================================
  // Stream sources
  // ==========================================================================

  always @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      int next;
      next = stream_sent[s] + int'(stream_valid[s] && stream_ready[s]);
      stream_sent[s] <= next;
      if (stream_ready[s])
        stream_ready_seen[s] <= 1'b1;
      if (stream_valid[s] && !stream_ready[s]) begin
        stream_valid[s] <= 1'b1;
      end else if (next < stream_limit[s] && next < stream_count[s]
                   && !(stream_gaps && $urandom_range(3) == 0)) begin
        stream_valid[s] <= 1'b1;
        stream_data[s]  <= stream_words[s][next];
      end else begin
        stream_valid[s] <= 1'b0;
      end
    end

    if (|(stream_valid[DISKS-1:0] & stream_ready[DISKS-1:0]))
      stub_cycle <= cycle;
    if (stream_valid[SEED_STREAM] && stream_ready[SEED_STREAM] && !stream_data[SEED_STREAM][126])
      seed_cycle[stream_data[SEED_STREAM][121:108]] <= cycle;

    // first seed of the block's new run after a core reset
    if (!rst_n)
      seed_since_reset <= 1'b0;
    else if (stream_valid[SEED_STREAM] && stream_ready[SEED_STREAM] && enable_written)
      seed_since_reset <= 1'b1;
  end

  // ==========================================================================
  // Track sink and checker
  // ==========================================================================

  // Bursts hold the ready low for up to 300 cycles and high for up to 40, so
  // that every queue behind the track port fills again and again.
  always @(posedge clk) begin
    case (track_ready_mode)
      READY_ALWAYS: track_ready <= 1'b1;
      READY_NEVER:  track_ready <= 1'b0;
      READY_RANDOM: track_ready <= 1'($urandom_range(1));
      READY_COUNTED: begin
        if (track_valid && track_ready) begin
          ready_count <= ready_count - 1;
          track_ready <= ready_count > 1;
        end else begin
          track_ready <= ready_count > 0;
        end
      end
      default: begin
        if (ready_burst == 0) begin
          track_ready <= !track_ready;
          ready_burst <= track_ready ? $urandom_range(300, 20) : $urandom_range(40, 1);
        end else begin
          ready_burst <= ready_burst - 1;
        end
      end
    endcase
  end

  function automatic bit tracks_settled();
    return rst_n && !core_reset_active && cycle >= core_reset_cycle + 4;
  endfunction

  // At power-on the collector's registers hold whatever they came up with until the
  // reset reaches them: track_valid is defined only from the third rising edge after the
  // edge that samples rst_n low (interface, core reset). A track before that is not
  // judged. Gate-level runs from random and all-ones initial states showed it (run 039).
  always @(posedge clk) begin
    if (track_valid && track_ready && cycle >= 4) begin
      logic [13:0] tag;
      tag = track_data[191:178];
      if (!tag_allowed[tag])
        fail($sformatf("unexpected track, tag 0x%04x, received %048x", tag, track_data));
      else if (tag_received[tag])
        fail($sformatf("second track with tag 0x%04x, received %048x", tag, track_data));
      else if (track_data !== expected_track[tag])
        fail($sformatf("track tag 0x%04x, expected %048x, received %048x",
                       tag, expected_track[tag], track_data));
      tag_received[tag] <= 1'b1;
      track_cycle[tag]  <= cycle;
      tracks_received   <= tracks_received + 1;
      if (tag_required[tag] && !tag_received[tag])
        required_received <= required_received + 1;
      if (tracks_received == 0)
        first_track_cycle <= cycle;
      last_track_cycle <= cycle;
    end

    // A core reset may drop a waiting track up to the third edge after the
    // sampling edge, even when it lasts a single edge.
    if (track_held && tracks_settled()) begin
      if (!track_valid)
        fail("track_valid fell before the track was taken");
      else if (track_data !== track_held_data)
        fail("track_data changed before the track was taken");
    end
    track_held      <= track_valid && !track_ready && tracks_settled();
    track_held_data <= track_data;
  end

  // ==========================================================================
  // Core reset checks
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n && !core_reset_active) begin
      core_reset_active <= 1'b1;
      core_reset_cycle  <= cycle;
      enable_written    <= 1'b0;
    end
    if (rst_n && core_reset_active) begin
      core_reset_active  <= 1'b0;
      core_release_cycle <= cycle;
    end

    if (core_reset_active && cycle > 2) begin
      if (|(stream_valid & stream_ready))
        fail($sformatf("stream transfer %06b during the core reset sampled at cycle %0d",
                       stream_valid & stream_ready, core_reset_cycle));
      else if (|stream_ready)
        fail($sformatf("stream ready %06b during a core reset", stream_ready));
    end

    // Tracks in flight are lost, so no track comes before a new seed.
    if (track_valid && cycle > 2 && cycle >= core_reset_cycle + 4 && !seed_since_reset)
      fail($sformatf("track_valid 1 three edges or more after the core reset sampled at cycle %0d, with no seed taken since",
                     core_reset_cycle));

    if (!core_reset_active && !enable_written && cycle > 2) begin
      if (|(stream_valid & stream_ready))
        fail($sformatf("stream transfer %06b after the core reset sampled at cycle %0d, while CTRL.ENABLE is 0",
                       stream_valid & stream_ready, core_reset_cycle));
      else if (|stream_ready)
        fail($sformatf("stream ready %06b while CTRL.ENABLE is 0", stream_ready));
    end
  end

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  always @(posedge clk) begin
    if (barrel_traffic) begin
      barrel_in_valid <= barrel_check ? 2'($urandom_range(3)) : 2'b00;
      barrel_in_data  <= {$urandom, $urandom, $urandom, $urandom,
                          $urandom, $urandom, $urandom, $urandom};
    end

    barrel_history[0] <= {barrel_in_valid, barrel_in_data};
    for (int i = 1; i < 4; i++)
      barrel_history[i] <= barrel_history[i - 1];

    if (barrel_check && {barrel_out_valid, barrel_out_data} !== barrel_history[3])
      fail($sformatf("barrel_out valid %02b data %064x, expected valid %02b data %064x",
                     barrel_out_valid, barrel_out_data,
                     barrel_history[3][257:256], barrel_history[3][255:0]));
  end

  // ==========================================================================
  // AXI channel monitor
  // ==========================================================================

  always @(posedge master_clk) begin
    if (!axi_aresetn && !axi_reset_active) begin
      axi_reset_active <= 1'b1;
      axi_reset_edge   <= axi_edge;
    end
    if (axi_aresetn && axi_reset_active)
      axi_reset_active <= 1'b0;

    // The AXI readies fall at the first AXI edge that sees the core reset.
    if (core_reset_axi && cycle > 2 && (axi_awready || axi_wready || axi_arready))
      fail($sformatf("AXI ready during a core reset sampled at cycle %0d (aw %0b w %0b ar %0b)",
                     core_reset_cycle, axi_awready, axi_wready, axi_arready));
    core_reset_axi <= !rst_n;

    if (axi_reset_active && axi_edge > 1 && (axi_awready || axi_wready || axi_arready))
      fail($sformatf("AXI ready during an AXI reset (aw %0b w %0b ar %0b)",
                     axi_awready, axi_wready, axi_arready));

    // no response after the sampling edge but to a transaction begun since
    if (axi_edge > 1 && !write_since_reset && axi_bvalid)
      fail($sformatf("axi_bvalid 1 after the AXI reset sampled at AXI edge %0d, with no write accepted since",
                     axi_reset_edge));
    if (axi_edge > 1 && !read_since_reset && axi_rvalid)
      fail($sformatf("axi_rvalid 1 after the AXI reset sampled at AXI edge %0d, with no read accepted since",
                     axi_reset_edge));
    if (!axi_aresetn) begin
      write_since_reset <= 1'b0;
      read_since_reset  <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready)
        write_since_reset <= 1'b1;
      if (axi_arvalid && axi_arready)
        read_since_reset <= 1'b1;
    end

    if (axi_awvalid && axi_awready) begin
      axi_awvalid     <= 1'b0;
      aw_accepted     <= aw_accepted + 1;
      aw_accept_cycle <= cycle;
    end
    if (axi_wvalid && axi_wready) begin
      axi_wvalid     <= 1'b0;
      w_accepted     <= w_accepted + 1;
      w_accept_cycle <= cycle;
    end
    if (axi_arvalid && axi_arready) begin
      axi_arvalid     <= 1'b0;
      ar_accepted     <= ar_accepted + 1;
      ar_accept_cycle <= cycle;
    end

    if (axi_bvalid && axi_bready && axi_aresetn && !axi_reset_active) begin
      if (b_taken >= (aw_accepted < w_accepted ? aw_accepted : w_accepted))
        fail("write response without an accepted write");
      b_queue.push_back(axi_bresp);
      b_taken <= b_taken + 1;
    end
    if (axi_rvalid && axi_rready && axi_aresetn && !axi_reset_active) begin
      if (r_taken >= ar_accepted)
        fail("read response without an accepted read");
      r_queue.push_back({axi_rresp, axi_rdata});
      r_taken <= r_taken + 1;
    end
  end

  // ==========================================================================
  // Sequencer timing
  // ==========================================================================

  // Sequences act a twentieth of a period after an edge, once the monitors'
  // updates have settled. Verilator runs the nonblocking assignments of an
  // initial block as blocking ones, so acting at the edge would race them.
  task automatic tick_core();
    @(posedge clk);
    #(period_ns / 20.0);
  endtask

  task automatic tick_axi();
    @(posedge master_clk);
    #(period_ns / 20.0);
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  task automatic axi_write_issue(input logic [15:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input bit with_data);
    tick_axi();
    while (axi_awvalid || axi_wvalid)
      tick_axi();
    if (address == CTRL && data[0] && strobe == 4'hF)
      enable_written = 1'b1;
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    if (with_data) begin
      axi_wdata  = data;
      axi_wstrb  = strobe;
      axi_wvalid = 1'b1;
    end
  endtask

  task automatic axi_read_issue(input logic [15:0] address);
    tick_axi();
    while (axi_arvalid)
      tick_axi();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
  endtask

  task automatic axi_write_response(output logic [1:0] response);
    int edges;
    edges = 0;
    while (b_queue.size() == 0) begin
      tick_axi();
      edges++;
      if (edges > 400) begin
        fail("no write response within 400 AXI cycles");
        response = 2'bxx;
        return;
      end
    end
    response = b_queue.pop_front();
  endtask

  task automatic axi_read_response(output logic [31:0] data, output logic [1:0] response);
    int edges;
    logic [33:0] entry;
    edges = 0;
    while (r_queue.size() == 0) begin
      tick_axi();
      edges++;
      if (edges > 400) begin
        fail("no read response within 400 AXI cycles");
        data     = 'x;
        response = 2'bxx;
        return;
      end
    end
    entry    = r_queue.pop_front();
    data     = entry[31:0];
    response = entry[33:32];
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] response, input logic [3:0] strobe = 4'hF);
    axi_write_issue(address, data, strobe, 1'b1);
    axi_write_response(response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    axi_read_issue(address);
    axi_read_response(data, response);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                              input logic [1:0] expected, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, response, strobe);
    if (response !== expected)
      fail($sformatf("write 0x%04x = 0x%08x strobe %04b, response %0d, expected %0d",
                     address, data, strobe, response, expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("read 0x%04x, response %0d, expected %0d", address, response, expected_response));
    else if (data !== expected)
      fail($sformatf("read 0x%04x = 0x%08x, expected 0x%08x", address, data, expected));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read 0x%04x, response %0d, expected OKAY", address, response));
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  task automatic load_case(input string name);
    string path;
    int    ordinal;

    path = {"tests/cases/", name, "/"};
    $readmemh({path, "counts.hex"}, case_counts);
    for (int d = 0; d < DISKS; d++)
      stream_count[d] = int'(case_counts[d]);
    stream_count[SEED_STREAM] = int'(case_counts[5]);
    case_tracks      = int'(case_counts[6]);
    case_errors      = int'(case_counts[7]);
    geometry_entries = int'(case_counts[8]);
    field_entries    = int'(case_counts[9]);
    case_events      = int'(case_counts[10]);
    if (case_events + 2 > EVENTS || case_tracks > TAGS)
      fail($sformatf("case %s is larger than the bench's tables", name));

    for (int d = 0; d < DISKS; d++) begin
      $readmemh($sformatf("%sstubs%0d.hex", path, d), stub_file);
      for (int i = 0; i < stream_count[d]; i++)
        stream_words[d][i] = {64'h0, stub_file[i]};
    end
    $readmemh({path, "seeds.hex"}, seed_file);
    for (int i = 0; i < stream_count[SEED_STREAM]; i++)
      stream_words[SEED_STREAM][i] = seed_file[i];
    $readmemh({path, "tracks.hex"}, track_file);
    $readmemh({path, "geometry.hex"}, geometry_file);
    $readmemh({path, "field.hex"}, field_file);
    $readmemh({path, "config.hex"}, initial_covariance);

    // event ordinals, the leading marker word being ordinal 0
    for (int s = 0; s < STREAMS; s++) begin
      ordinal = 0;
      ordinal_start[s][0] = 0;
      for (int i = 0; i < stream_count[s]; i++) begin
        word_ordinal[s][i] = ordinal;
        if (stream_words[s][i][s == SEED_STREAM ? 127 : 63]) begin
          ordinal++;
          ordinal_start[s][ordinal] = i + 1;
        end
      end
      if (ordinal != case_events + 1)
        fail($sformatf("case %s stream %0d holds %0d events, counts say %0d",
                       name, s, ordinal - 1, case_events));
    end

    for (int i = 0; i < stream_count[SEED_STREAM]; i++)
      if (!stream_words[SEED_STREAM][i][126])
        tag_ordinal[stream_words[SEED_STREAM][i][121:108]] = word_ordinal[SEED_STREAM][i];

    for (int i = 0; i < case_tracks; i++) begin
      logic [13:0] tag;
      tag = track_file[i][191:178];
      if (tag_expected[tag])
        fail($sformatf("case %s repeats tag 0x%04x", name, tag));
      if (tag_ordinal[tag] < 0)
        fail($sformatf("case %s has a track with tag 0x%04x and no seed", name, tag));
      expected_track[tag] = track_file[i];
      tag_expected[tag]   = 1'b1;
      tag_required[tag]   = 1'b1;
      tag_allowed[tag]    = 1'b1;
    end
    $display("case %s: %0d events, %0d seed words, %0d tracks, %0d errors",
             name, case_events, stream_count[SEED_STREAM], case_tracks, case_errors);
  endtask

  task automatic clear_case();
    for (int t = 0; t < TAGS; t++) begin
      tag_expected[t] = 1'b0;
      tag_required[t] = 1'b0;
      tag_allowed[t]  = 1'b0;
      tag_received[t] = 1'b0;
      tag_ordinal[t]  = -1;
    end
    required_received = 0;
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic power_on();
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    repeat (16) tick_core();
    rst_n = 1'b1;
    tick_axi();
    axi_aresetn = 1'b1;
    repeat (2) tick_core();
    barrel_check = 1'b1;
    repeat (12) tick_core();
  endtask

  task automatic program_registers();
    for (int i = 0; i < 4; i++)
      write_expect(INIT_P00 + 16'(4 * i), {8'h0, initial_covariance[i]}, OKAY);
  endtask

  task automatic program_memories();
    for (int i = 0; i < geometry_entries; i++) begin
      logic [15:0] address;
      address = GEOMETRY + 16'(8 * geometry_file[i][71:64]);
      write_expect(address, geometry_file[i][31:0], OKAY);
      write_expect(address + 16'd4, geometry_file[i][63:32], OKAY);
    end
    for (int i = 0; i < field_entries; i++)
      write_expect(FIELD + 16'(4 * field_file[i][39:32]), field_file[i][31:0], OKAY);
  endtask

  task automatic enable_block();
    write_expect(CTRL, 32'h1, OKAY);
  endtask

  task automatic release_streams();
    for (int s = 0; s < STREAMS; s++)
      stream_limit[s] = stream_count[s];
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick_core();
  endtask

  task automatic wait_required(input int timeout);
    int expected;
    int edges;
    expected = 0;
    for (int t = 0; t < TAGS; t++)
      expected += int'(tag_required[t]);
    edges = 0;
    while (required_received < expected && edges < timeout) begin
      tick_core();
      edges++;
    end
    if (required_received < expected)
      fail($sformatf("%0d of %0d required tracks after %0d cycles",
                     required_received, expected, timeout));
  endtask

  task automatic wait_stalled(input int quiet, input int timeout);
    longint last_change;
    int     total;
    int     previous;
    previous    = -1;
    last_change = cycle;
    for (int edges = 0; edges < timeout; edges++) begin
      tick_core();
      total = 0;
      for (int s = 0; s < STREAMS; s++)
        total += stream_sent[s];
      if (total != previous) begin
        previous    = total;
        last_change = cycle;
      end
      if (cycle - last_change >= quiet)
        return;
    end
    fail($sformatf("streams still moving after %0d cycles", timeout));
  endtask

  task automatic check_counters(input int tracks, input int errors);
    read_expect(TRACKS, 32'(tracks));
    read_expect(ERRORS, 32'(errors));
  endtask

  task automatic check_status(input logic [31:0] expected);
    read_expect(STATUS, expected);
  endtask

  // Called after the edge that samples rst_n low. Each stream discards up to
  // its next last-flagged word, and the streams then meet on the latest of
  // the events that follow.
  task automatic realignment(output int aligned, output int discards);
    int next_word   [STREAMS];
    int begin_event [STREAMS];
    for (int s = 0; s < STREAMS; s++) begin
      int last_word;
      next_word[s] = stream_sent[s];
      last_word    = next_word[s];
      while (!stream_words[s][last_word][s == SEED_STREAM ? 127 : 63] && last_word < stream_count[s] - 1)
        last_word++;
      begin_event[s] = word_ordinal[s][last_word] + 1;
    end
    aligned = 0;
    for (int s = 0; s < STREAMS; s++)
      if (begin_event[s] > aligned)
        aligned = begin_event[s];
    discards = 0;
    for (int s = 0; s < STREAMS; s++)
      discards += ordinal_start[s][aligned] - next_word[s];
    $display("core reset at cycle %0d: streams begin events %0d %0d %0d %0d %0d %0d, aligned on %0d, %0d words to discard",
             core_reset_cycle, begin_event[0], begin_event[1], begin_event[2], begin_event[3], begin_event[4],
             begin_event[SEED_STREAM], aligned, discards);
    if (aligned > case_events)
      fail("reset position leaves no whole event");
  endtask

  // Old tracks may still leave up to the third edge after the sampling edge.
  task automatic require_from(input int aligned, output int required);
    while (cycle < core_reset_cycle + 4)
      tick_core();
    required = 0;
    for (int t = 0; t < TAGS; t++) begin
      tag_required[t] = tag_expected[t] && tag_ordinal[t] >= aligned;
      tag_allowed[t]  = tag_expected[t] && tag_ordinal[t] >= aligned;
      required += int'(tag_required[t]);
    end
    required_received = 0;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // The workload's streams as fast as the block takes words. A limited run
  // fails above the specification's 10 cycles per track.
  task automatic run_sustained(input string case_name, input string figure, input bit limited);
    real interval;
    watchdog_cycles = 60000;
    load_case(case_name);
    power_on();
    program_registers();
    program_memories();
    release_streams();
    enable_block();
    wait_required(40000);
    wait_cycles(200);

    if (tracks_received > 1) begin
      interval = real'(last_track_cycle - first_track_cycle) / real'(tracks_received - 1);
      $display("FIGURE %s %0.2f", figure, interval);
      if (limited && interval > 10.0)
        fail($sformatf("track interval %0.2f cycles over the widest workload arrangement, limit 10", interval));
    end else if (limited) begin
      fail("fewer than two tracks, no interval");
    end
    check_counters(case_tracks, case_errors);
    read_expect(CTRL, 32'h1);
    check_status(ALIGNED);
    finish_run();
  endtask

  task automatic run_workload();
    run_sustained("workload", "track_interval_cycles", 1'b0);
  endtask

  // The workload case's arrangement with the widest interval found
  task automatic run_workload_worst();
    run_sustained("workload_worst", "workload_worst_interval_cycles", 1'b1);
  endtask

  // ==========================================================================
  // Run: traffic
  // ==========================================================================

  task automatic run_traffic();
    watchdog_cycles = 40000;
    load_case("traffic");
    power_on();
    program_registers();
    program_memories();
    stream_gaps      = 1'b1;
    track_ready_mode = READY_RANDOM;
    release_streams();
    enable_block();
    wait_required(30000);
    wait_cycles(300);
    check_counters(case_tracks, case_errors);
    check_status(ALIGNED);
    finish_run();
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    int     worst;
    longint start;
    longint done;
    int     latency;
    logic [13:0] tag;

    watchdog_cycles = 40000;
    load_case("latency");
    power_on();
    program_registers();
    program_memories();
    enable_block();
    stream_limit[SEED_STREAM] = 1;
    worst = 0;

    for (int event_index = 0; event_index < case_events; event_index++) begin
      int ordinal;
      int edges;
      bit taken;
      ordinal = event_index + 1;
      tag     = stream_words[SEED_STREAM][ordinal_start[SEED_STREAM][ordinal]][121:108];

      // stubs first
      for (int d = 0; d < DISKS; d++)
        stream_limit[d] = ordinal_start[d][ordinal + 1];
      edges = 0;
      taken = 1'b0;
      while (!taken && edges < 300) begin
        tick_core();
        edges++;
        taken = 1'b1;
        for (int d = 0; d < DISKS; d++)
          if (stream_sent[d] < ordinal_start[d][ordinal + 1])
            taken = 1'b0;
      end

      // The first event's stubs may wait until every stream shows its first
      // word, so its seed is sent anyway once they have waited 300 cycles.
      if (!taken && event_index != 0)
        fail($sformatf("stubs of latency event %0d not taken", event_index));

      // seed at every phase of the issue period
      repeat (event_index) tick_core();
      stream_limit[SEED_STREAM] = ordinal_start[SEED_STREAM][ordinal + 1];

      edges = 0;
      while (!tag_received[tag] && edges < 2000) begin
        tick_core();
        edges++;
      end
      if (!tag_received[tag]) begin
        fail($sformatf("no track for latency event %0d, tag 0x%04x", event_index, tag));
        continue;
      end

      start   = seed_cycle[tag] > stub_cycle ? seed_cycle[tag] : stub_cycle;
      done    = track_cycle[tag];
      latency = int'(done - start);
      if (!taken)
        $display("latency event %0d: stubs taken with the seed, measured from the last stub", event_index);
      $display("latency event %0d delay %0d: %0d cycles", event_index, event_index, latency);
      if (latency > worst)
        worst = latency;
      wait_cycles(40);
    end

    $display("FIGURE fit_latency_cycles %0d", worst);
    wait_cycles(50);
    check_counters(case_tracks, case_errors);
    finish_run();
  endtask

  // ==========================================================================
  // Run: edges
  // ==========================================================================

  task automatic run_edges();
    watchdog_cycles = 40000;
    load_case("edges");
    power_on();
    program_registers();
    program_memories();
    release_streams();
    enable_block();
    wait_required(20000);
    wait_cycles(500);
    check_counters(case_tracks, case_errors);

    // high_omega case after a core reset
    tick_core();
    rst_n = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      stream_valid[s] = 1'b0;
      stream_sent[s]  = 0;
      stream_limit[s] = 0;
    end
    clear_case();
    load_case("high_omega");
    if (expected_track[OMEGA_TAG] !== OMEGA_TRACK)
      fail($sformatf("case high_omega expects %048x for tag 0x%04x, the typed-in track is %048x",
                     expected_track[OMEGA_TAG], OMEGA_TAG, OMEGA_TRACK));
    expected_track[OMEGA_TAG] = OMEGA_TRACK;
    repeat (6) tick_core();
    rst_n = 1'b1;
    repeat (12) tick_core();
    program_registers();
    program_memories();
    release_streams();
    enable_block();
    wait_required(5000);
    wait_cycles(100);
    check_counters(case_tracks, case_errors);
    finish_run();
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  // After this core reset one stream begins an event later than the other
  // five, so the streams meet on that stream's event. The sources restart
  // from earlier events of the case, which the reset makes new to the block.
  task automatic reset_one_ahead(input int ahead, input int first);
    int aligned;
    int discards;
    int required;

    tick_core();
    rst_n = 1'b0;
    tick_core();
    tick_core();

    // The sources restart with the block, so a word left waiting is withdrawn.
    for (int s = 0; s < STREAMS; s++) begin
      stream_valid[s] = 1'b0;
      stream_sent[s]  = ordinal_start[s][s == ahead ? first + 1 : first];
      stream_limit[s] = ordinal_start[s][first + 3];
    end
    realignment(aligned, discards);
    if (aligned != first + 2)
      fail($sformatf("stream %0d ahead: the bench expects event %0d, found %0d", ahead, first + 2, aligned));

    required = 0;
    for (int t = 0; t < TAGS; t++) begin
      tag_required[t] = tag_expected[t] && tag_ordinal[t] == aligned;
      tag_allowed[t]  = tag_required[t];
      if (tag_required[t])
        tag_received[t] = 1'b0;
      required += int'(tag_required[t]);
    end
    required_received = 0;

    repeat (6) tick_core();
    rst_n = 1'b1;
    repeat (12) tick_core();
    program_registers();
    enable_block();
    wait_required(8000);
    wait_cycles(100);
    read_expect(DISCARDS, 32'(discards));
    read_expect(TRACKS, 32'(required));
    check_status(ALIGNED);
  endtask

  // A core reset of a few edges in mid-traffic, with tracks in the collector
  // and the tiles. In the cycle after the sampling edge the sources rewind
  // into event 1, as sources reset with the block would, and they offer a
  // word in every cycle from then on. The block discards the rest of event 1
  // and begins event 2. An AXI write and read are presented in the first cycle
  // after the reset. For an even index the sampling edge is an AXI edge and
  // track_ready is held at 0, for an odd one track_ready stays random.
  task automatic short_reset(input int edges, input int index, input bit last);
    int          aligned;
    int          discards;
    int          required;
    int          tracks_at_reset;
    int          tracks_late;
    int          tracks_before;
    int          waited;
    bit          write_early;
    bit          read_early;
    longint      latest;
    longint      released;
    logic [31:0] marker;
    logic [31:0] data;
    logic [1:0]  response;
    logic [15:0] entry;
    logic [63:0] geometry;
    logic [31:0] field;

    if (index % 2 == 0)
      track_ready_mode = READY_NEVER;
    wait_cycles(40 + 30 * index);
    $display("short reset %0d of %0d edges: streams at %0d %0d %0d %0d %0d, seeds at %0d, %0d tracks out, track_valid %0b",
             index, edges, stream_sent[0], stream_sent[1], stream_sent[2], stream_sent[3], stream_sent[4],
             stream_sent[SEED_STREAM], tracks_received, track_valid);

    tick_axi();
    if (index % 2 == 0)
      tick_core();
    rst_n = 1'b0;
    tick_core();
    tracks_at_reset = tracks_received;

    // sources rewound, each to its own word of event 1
    for (int s = 0; s < STREAMS; s++) begin
      int first;
      first           = ordinal_start[s][1] + (3 * index + s) % (ordinal_start[s][2] - ordinal_start[s][1]);
      stream_sent[s]  = first;
      stream_limit[s] = stream_count[s];
      stream_valid[s] = 1'b1;
      stream_data[s]  = stream_words[s][first];
    end
    realignment(aligned, discards);
    repeat (edges - 1) tick_core();
    rst_n = 1'b1;

    // AXI write and read in the first cycle after the reset
    marker      = 32'h00123400 + 32'(index);
    axi_awaddr  = INIT_P11;
    axi_wdata   = marker;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_araddr  = CTRL;
    axi_arvalid = 1'b1;

    // tracks of the replayed events from the third edge after the sampling edge
    while (cycle < core_reset_cycle + 4)
      tick_core();
    required = 0;
    for (int t = 0; t < TAGS; t++) begin
      tag_allowed[t]  = tag_expected[t] && tag_ordinal[t] >= aligned;
      tag_required[t] = tag_allowed[t] && (last || tag_ordinal[t] <= aligned + 1);
      if (tag_allowed[t])
        tag_received[t] = 1'b0;
      required += int'(tag_required[t]);
    end
    required_received = 0;
    tracks_before     = tracks_received;
    tracks_late       = tracks_received - tracks_at_reset;
    track_ready_mode  = READY_RANDOM;

    // AXI readies back within eight cycles after the release, which is the
    // seventh edge after the sampling edge for a shorter reset
    released = core_reset_cycle + (edges > 7 ? edges : 7);
    waited   = 0;
    while ((axi_awvalid || axi_wvalid || axi_arvalid) && waited < 20) begin
      tick_core();
      waited++;
    end
    if (axi_awvalid || axi_wvalid || axi_arvalid)
      fail($sformatf("AXI access of the first cycle after the core reset not accepted (aw %0b w %0b ar %0b)",
                     axi_awvalid, axi_wvalid, axi_arvalid));
    latest = aw_accept_cycle > w_accept_cycle ? aw_accept_cycle : w_accept_cycle;
    if (ar_accept_cycle > latest)
      latest = ar_accept_cycle;
    if (latest > released + 10)
      fail($sformatf("AXI access accepted at cycle %0d, the core reset of %0d edges sampled at cycle %0d",
                     latest, edges, core_reset_cycle));

    // An access taken at the first AXI edge after the sampling edge acts before the clear.
    write_early = aw_accept_cycle <= core_reset_cycle + 1;
    read_early  = ar_accept_cycle <= core_reset_cycle + 1;
    axi_write_response(response);
    if (response !== OKAY)
      fail($sformatf("write of the first cycle after the core reset answered %0d", response));
    axi_read_response(data, response);
    if (response !== OKAY || data !== (read_early ? 32'h1 : 32'h0))
      fail($sformatf("read of CTRL in the first cycle after the core reset gave 0x%08x, response %0d, accepted at cycle %0d",
                     data, response, ar_accept_cycle));

    // idle, reset values. The interface leaves open whether TRACKS counts a
    // track taken in the three edges after the sampling edge, so either is
    // accepted for those.
    check_status(IDLE);
    read_expect(CTRL, 32'h0);
    read_expect(INIT_P00, 32'h0);
    read_expect(INIT_P11, write_early ? 32'h0 : marker);
    read_expect(INIT_P22, 32'h0);
    read_expect(INIT_P33, 32'h0);
    read_value(TRACKS, data);
    if (data > 32'(tracks_late))
      fail($sformatf("TRACKS %0d after the short reset, %0d tracks taken after its sampling edge", data, tracks_late));
    read_expect(ERRORS, 32'h0);
    read_expect(DISCARDS, 32'h0);

    // memories writable again
    entry    = GEOMETRY + 16'(8 * geometry_file[index][71:64]);
    geometry = geometry_file[index][63:0];
    write_expect(entry, ~geometry[31:0], OKAY);
    write_expect(entry + 16'd4, ~geometry[63:32], OKAY);
    read_expect(entry, ~geometry[31:0]);
    read_expect(entry + 16'd4, ~geometry[63:32]);
    write_expect(entry, geometry[31:0], OKAY);
    write_expect(entry + 16'd4, geometry[63:32], OKAY);
    read_expect(entry, geometry[31:0]);
    read_expect(entry + 16'd4, geometry[63:32]);
    field = field_file[index][31:0];
    write_expect(FIELD + 16'(4 * field_file[index][39:32]), ~field, OKAY);
    read_expect(FIELD + 16'(4 * field_file[index][39:32]), ~field);
    write_expect(FIELD + 16'(4 * field_file[index][39:32]), field, OKAY);
    read_expect(FIELD + 16'(4 * field_file[index][39:32]), field);

    // traffic again once enabled
    program_registers();
    stream_ready_seen = '0;
    enable_block();
    wait_cycles(32);
    if (stream_ready_seen != '1)
      fail($sformatf("stream readies seen %06b in 32 cycles after the short reset and enable", stream_ready_seen));
    wait_required(last ? 20000 : 8000);
    if (last) begin
      wait_cycles(200);
      read_value(TRACKS, data);
      if (data < 32'(tracks_received - tracks_before) || data > 32'(tracks_received - tracks_before + tracks_late))
        fail($sformatf("TRACKS %0d, %0d tracks taken since the short reset", data, tracks_received - tracks_before));
    end
    read_expect(DISCARDS, 32'(discards));
    read_expect(ERRORS, 32'h0);
    read_value(STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08x after the short reset, expected ALIGNED", data));
  endtask

  task automatic run_core_reset();
    int          aligned;
    int          discards;
    int          required;
    bit          write_at_edge;
    bit          read_at_edge;
    bit          stub_at_edge;
    logic [31:0] data;
    logic [1:0]  response;
    longint      tracks_before;
    int          short_edges [12];

    watchdog_cycles = 60000;
    short_edges     = '{1, 2, 3, 4, 8, 1, 3, 3, 1, 2, 3, 1};
    load_case("traffic");
    power_on();
    program_registers();
    program_memories();

    // streams stopped at different places
    stream_limit[0]           = ordinal_start[0][4] + 2 < ordinal_start[0][5]
                                 ? ordinal_start[0][4] + 2 : ordinal_start[0][5] - 1;
    stream_limit[1]           = stream_count[1];
    stream_limit[2]           = ordinal_start[2][5] - 1;
    stream_limit[3]           = stream_count[3];
    stream_limit[4]           = ordinal_start[4][4];
    stream_limit[SEED_STREAM] = ordinal_start[SEED_STREAM][4] + 3;
    enable_block();
    wait_stalled(300, 20000);
    $display("core reset: streams stopped at %0d %0d %0d %0d %0d, seeds at %0d, %0d tracks out",
             stream_sent[0], stream_sent[1], stream_sent[2], stream_sent[3], stream_sent[4],
             stream_sent[SEED_STREAM], tracks_received);

    // transfers presented in the last cycle before the sampling edge
    tick_axi();
    stream_limit[2] = ordinal_start[2][5];
    axi_awaddr      = INIT_P22;
    axi_wdata       = 32'h00ABCDEF;
    axi_wstrb       = 4'hF;
    axi_awvalid     = 1'b1;
    axi_wvalid      = 1'b1;
    axi_araddr      = INIT_P00;
    axi_arvalid     = 1'b1;
    tick_core();
    rst_n = 1'b0;
    tick_core();
    tick_core();

    write_at_edge = aw_accept_cycle == core_reset_cycle && w_accept_cycle == core_reset_cycle
                    && aw_accepted == w_accepted && !axi_awvalid && !axi_wvalid;
    read_at_edge  = ar_accept_cycle == core_reset_cycle && !axi_arvalid;
    stub_at_edge  = stream_sent[2] == ordinal_start[2][5];
    $display("core reset sampled at cycle %0d: write %0s, read %0s, stub2 last word %0s at that edge",
             core_reset_cycle, write_at_edge ? "taken" : "held", read_at_edge ? "taken" : "held",
             stub_at_edge ? "taken" : "held");

    realignment(aligned, discards);

    // accesses held through the reset
    if (write_at_edge) begin
      axi_awaddr  = INIT_P11;
      axi_wdata   = 32'h00123456;
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
    end
    if (read_at_edge) begin
      axi_araddr  = CTRL;
      axi_arvalid = 1'b1;
    end

    require_from(aligned, required);
    tracks_before = tracks_received;

    repeat (10) tick_core();
    rst_n = 1'b1;
    tick_core();
    tick_core();
    begin
      int edges;
      edges = 0;
      while ((axi_awvalid || axi_wvalid || axi_arvalid) && edges < 20) begin
        tick_core();
        edges++;
      end
    end
    if (axi_awvalid || axi_wvalid || axi_arvalid)
      fail("AXI access held through the core reset not accepted after it");
    else begin
      longint latest;
      latest = aw_accept_cycle > w_accept_cycle ? aw_accept_cycle : w_accept_cycle;
      if (ar_accept_cycle > latest)
        latest = ar_accept_cycle;
      if (latest > core_release_cycle + 10)
        fail($sformatf("AXI access accepted %0d cycles after the core reset ended",
                       latest - core_release_cycle));
    end

    // responses of the accesses around the reset
    axi_write_response(response);
    if (response !== OKAY)
      fail($sformatf("write across the core reset answered %0d", response));
    axi_read_response(data, response);
    if (response !== OKAY)
      fail($sformatf("read across the core reset answered %0d", response));
    else if (data !== (read_at_edge ? {8'h0, initial_covariance[0]} : 32'h0))
      fail($sformatf("read of INIT_P00 across the core reset gave 0x%08x", data));
    if (write_at_edge || read_at_edge) begin
      if (write_at_edge) begin
        axi_write_response(response);
        if (response !== OKAY)
          fail($sformatf("write held through the core reset answered %0d", response));
      end
      if (read_at_edge) begin
        axi_read_response(data, response);
        if (response !== OKAY || data !== 32'h0)
          fail($sformatf("read of CTRL after the core reset gave 0x%08x, response %0d", data, response));
      end
    end

    // reset values, memories kept
    read_expect(CTRL, 32'h0);
    read_expect(INIT_P00, 32'h0);
    read_expect(INIT_P11, write_at_edge ? 32'h00123456 : 32'h0);
    read_expect(INIT_P22, write_at_edge ? 32'h0 : 32'h00ABCDEF);
    read_expect(INIT_P33, 32'h0);
    check_counters(0, 0);
    read_expect(DISCARDS, 32'h0);
    check_status(IDLE);
    read_expect(GEOMETRY + 16'(8 * geometry_file[0][71:64]), geometry_file[0][31:0]);
    read_expect(GEOMETRY + 16'(8 * geometry_file[0][71:64]) + 16'd4, geometry_file[0][63:32]);
    read_expect(FIELD + 16'(4 * field_file[field_entries - 1][39:32]), field_file[field_entries - 1][31:0]);

    // streams return once enabled
    program_registers();
    stream_ready_seen = '0;
    release_streams();
    enable_block();
    wait_cycles(32);
    if (stream_ready_seen != '1)
      fail($sformatf("stream readies seen %06b in 32 cycles after the core reset and enable",
                     stream_ready_seen));

    wait_required(20000);
    wait_cycles(200);
    read_expect(DISCARDS, 32'(discards));
    if (tracks_received - tracks_before == longint'(required))
      read_expect(TRACKS, 32'(required));
    read_expect(ERRORS, 32'h0);
    check_status(ALIGNED);

    // each stream once the latest
    for (int ahead = 0; ahead < STREAMS; ahead++)
      reset_one_ahead(ahead, 1 + ahead);

    // short resets in mid-traffic, the later events running on
    for (int t = 0; t < TAGS; t++) begin
      tag_allowed[t] = tag_expected[t] && tag_ordinal[t] >= 8;
      if (tag_ordinal[t] > 8)
        tag_received[t] = 1'b0;
    end
    release_streams();
    track_ready_mode = READY_RANDOM;
    wait_cycles(400);
    foreach (short_edges[i])
      short_reset(short_edges[i], i, i == $size(short_edges) - 1);
    check_status(ALIGNED);
    finish_run();
  endtask

  // ==========================================================================
  // Run: reset across the event number wrap
  // ==========================================================================

  task automatic reset_in_traffic(output int aligned, output int discards, output int required);
    $display("wrap: streams at %0d %0d %0d %0d %0d, seeds at %0d, %0d tracks out, track_valid %0b",
             stream_sent[0], stream_sent[1], stream_sent[2], stream_sent[3], stream_sent[4],
             stream_sent[SEED_STREAM], tracks_received, track_valid);
    rst_n = 1'b0;
    tick_core();
    tick_core();
    realignment(aligned, discards);
    require_from(aligned, required);
    repeat (6) tick_core();
    rst_n = 1'b1;
    repeat (12) tick_core();
    check_counters(0, 0);
    read_expect(CTRL, 32'h0);
    program_registers();
    enable_block();
  endtask

  task automatic wait_seeds(input int words, input int timeout);
    int edges;
    edges = 0;
    while (stream_sent[SEED_STREAM] < words && edges < timeout) begin
      tick_core();
      edges++;
    end
    if (stream_sent[SEED_STREAM] < words)
      fail($sformatf("seed stream at word %0d, expected %0d", stream_sent[SEED_STREAM], words));
  endtask

  task automatic run_wrap();
    int aligned;
    int discards;
    int required;

    watchdog_cycles = 60000;
    load_case("wrap");
    power_on();
    program_registers();
    program_memories();
    stream_gaps      = 1'b1;
    track_ready_mode = READY_RANDOM;
    release_streams();
    enable_block();

    // first reset with the seeds in event 14, the streams on both sides of the wrap
    wait_seeds(ordinal_start[SEED_STREAM][15] + 3, 30000);
    reset_in_traffic(aligned, discards, required);

    // second reset with finished tracks held in the tiles
    track_ready_mode = READY_NEVER;
    wait_cycles(700);
    read_expect(DISCARDS, 32'(discards));
    reset_in_traffic(aligned, discards, required);
    track_ready_mode = READY_RANDOM;

    wait_required(30000);
    wait_cycles(300);
    read_expect(DISCARDS, 32'(discards));
    check_counters(required, case_errors);
    check_status(ALIGNED);
    finish_run();
  endtask

  // ==========================================================================
  // Run: AXI reset
  // ==========================================================================

  task automatic axi_reset_pulse(input int edges);
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    tick_axi();
    axi_aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    repeat (edges) tick_axi();
    axi_aresetn = 1'b1;
    b_queue.delete();
    r_queue.delete();
    aw_accepted = 0;
    w_accepted  = 0;
    b_taken     = 0;
    ar_accepted = 0;
    r_taken     = 0;
    axi_bready  = 1'b1;
    axi_rready  = 1'b1;
  endtask

  task automatic first_access_after_axi_reset(input logic [15:0] write_address,
                                              input logic [31:0] write_data,
                                              input logic [15:0] read_address,
                                              input logic [31:0] read_data);
    logic [31:0] data;
    logic [1:0]  response;

    // presented in the first cycle after the release
    tick_axi();
    axi_awaddr  = write_address;
    axi_wdata   = write_data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_araddr  = read_address;
    axi_arvalid = 1'b1;
    repeat (4) tick_axi();
    if (axi_awvalid || axi_wvalid || axi_arvalid)
      fail($sformatf("AXI access not accepted within three edges after the AXI reset (aw %0b w %0b ar %0b)",
                     axi_awvalid, axi_wvalid, axi_arvalid));
    axi_write_response(response);
    if (response !== OKAY)
      fail($sformatf("first write after the AXI reset answered %0d", response));
    axi_read_response(data, response);
    if (response !== OKAY || data !== read_data)
      fail($sformatf("first read after the AXI reset gave 0x%08x response %0d, expected 0x%08x",
                     data, response, read_data));
    wait_cycles(20);
    if (b_queue.size() != 0 || r_queue.size() != 0)
      fail("response of a dropped AXI transaction after the AXI reset");
  endtask

  // A write, a read or both answered and not taken when the AXI reset comes
  task automatic answered_axi_reset(input bit write, input bit read, input int edges);
    int waited;

    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (write)
      axi_write_issue(INIT_P22, {8'h0, initial_covariance[2]}, 4'hF, 1'b1);
    if (read)
      axi_read_issue(INIT_P00);
    waited = 0;
    while (((write && !axi_bvalid) || (read && !axi_rvalid)) && waited < 20) begin
      tick_axi();
      waited++;
    end
    if (write && !axi_bvalid)
      fail("write to INIT_P22 not answered before the AXI reset");
    if (read && !axi_rvalid)
      fail("read of INIT_P00 not answered before the AXI reset");
    $display("AXI reset of %0d edges with the %0s response waiting", edges,
             write && read ? "write and read" : write ? "write" : "read");
    axi_reset_pulse(edges);
    first_access_after_axi_reset(INIT_P33, {8'h0, initial_covariance[3]}, INIT_P22, {8'h0, initial_covariance[2]});
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;

    watchdog_cycles = 40000;
    load_case("traffic");
    power_on();
    program_registers();
    program_memories();

    // a write with address and data accepted, response not taken
    axi_bready = 1'b0;
    axi_write_issue(INIT_P33, 32'h00C0FFEE, 4'hF, 1'b1);
    repeat (6) tick_axi();
    if (axi_awvalid || axi_wvalid)
      fail("write to INIT_P33 not accepted");
    axi_reset_pulse(3);
    first_access_after_axi_reset(INIT_P00, {8'h0, initial_covariance[0]}, INIT_P33, 32'h00C0FFEE);
    program_registers();

    // mid-traffic: a write whose data never comes
    release_streams();
    enable_block();
    wait_cycles(600);
    if (tracks_received == 0)
      fail("no track before the first AXI reset");
    axi_write_issue(CTRL, 32'h1, 4'hF, 1'b0);
    repeat (4) tick_axi();
    $display("AXI reset in a write: address %0s", axi_awvalid ? "held" : "accepted");
    axi_reset_pulse(4);
    first_access_after_axi_reset(CTRL, 32'h1, INIT_P11, {8'h0, initial_covariance[1]});

    // mid-traffic: a read whose data is not taken
    wait_cycles(300);
    axi_rready = 1'b0;
    axi_read_issue(INIT_P22);
    repeat (4) tick_axi();
    if (axi_arvalid)
      fail("read of INIT_P22 not accepted");
    axi_reset_pulse(2);
    first_access_after_axi_reset(INIT_P33, {8'h0, initial_covariance[3]}, CTRL, 32'h1);

    // one-edge resets with responses waiting
    answered_axi_reset(1'b1, 1'b0, 1);
    answered_axi_reset(1'b0, 1'b1, 1);
    answered_axi_reset(1'b1, 1'b1, 1);
    answered_axi_reset(1'b1, 1'b1, 5);

    // the core kept its configuration and its tracks
    for (int i = 0; i < 4; i++)
      read_expect(INIT_P00 + 16'(4 * i), {8'h0, initial_covariance[i]});
    wait_required(20000);
    wait_cycles(200);
    check_counters(case_tracks, case_errors);
    read_value(STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08x after the AXI resets, expected ALIGNED", data));
    finish_run();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_axi_registers();
    logic [15:0] unmapped [10];
    logic [31:0] data;
    logic [1:0]  response;
    logic [15:0] entry_a;
    logic [15:0] entry_b;
    logic [13:0] tag;

    watchdog_cycles = 40000;
    load_case("latency");
    for (int t = 0; t < TAGS; t++) begin
      tag_required[t] = 1'b0;
      tag_allowed[t]  = 1'b0;
    end
    power_on();

    // reset values
    read_expect(CTRL,     32'h0);
    read_expect(STATUS,   IDLE);
    read_expect(TRACKS,   32'h0);
    read_expect(ERRORS,   32'h0);
    read_expect(DISCARDS, 32'h0);
    read_expect(INIT_P00, 32'h0);
    read_expect(INIT_P11, 32'h0);
    read_expect(INIT_P22, 32'h0);
    read_expect(INIT_P33, 32'h0);

    // read and write
    for (int i = 0; i < 4; i++) begin
      write_expect(INIT_P00 + 16'(4 * i), 32'hFFFFFFFF, OKAY);
      read_expect(INIT_P00 + 16'(4 * i), 32'h00FFFFFF);
      write_expect(INIT_P00 + 16'(4 * i), 32'h00A5A5A5 ^ 32'(i), OKAY);
      read_expect(INIT_P00 + 16'(4 * i), 32'h00A5A5A5 ^ 32'(i));
    end
    write_expect(CTRL, 32'hFFFFFFFE, OKAY);
    read_expect(CTRL, 32'h0);
    write_expect(INIT_P11 + 16'd3, 32'h00000777, OKAY);
    read_expect(INIT_P11 + 16'd2, 32'h00000777);

    // read-only registers
    write_expect(STATUS,   32'hFFFFFFFF, SLVERR);
    write_expect(TRACKS,   32'h00000055, SLVERR);
    write_expect(ERRORS,   32'h00000055, SLVERR);
    write_expect(DISCARDS, 32'h00000055, SLVERR);
    read_expect(STATUS,   IDLE);
    read_expect(TRACKS,   32'h0);
    read_expect(ERRORS,   32'h0);
    read_expect(DISCARDS, 32'h0);

    // partial strobes
    write_expect(INIT_P00, 32'h00111111, SLVERR, 4'b0111);
    write_expect(INIT_P00, 32'h00222222, SLVERR, 4'b0000);
    write_expect(CTRL,     32'h00000001, SLVERR, 4'b0001);
    read_expect(INIT_P00, 32'h00A5A5A5);
    read_expect(CTRL, 32'h0);

    // unmapped addresses
    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0030, 16'h0100, 16'h0FFC,
                 16'h1800, 16'h2400, 16'h3000, 16'hFFFC};
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'h12345678, SLVERR);
      read_expect(unmapped[i], 32'h0, SLVERR);
    end
    read_expect(INIT_P00, 32'h00A5A5A5);

    // a read and a write on one register at the same edge
    tick_axi();
    axi_awaddr  = INIT_P33;
    axi_wdata   = 32'h00654321;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_araddr  = INIT_P33;
    axi_arvalid = 1'b1;
    axi_write_response(response);
    if (response !== OKAY)
      fail($sformatf("write beside a read answered %0d", response));
    axi_read_response(data, response);
    if (aw_accept_cycle == ar_accept_cycle && data !== 32'h00654321)
      fail($sformatf("read accepted with the write at the same edge gave 0x%08x, expected the new value", data));
    if (aw_accept_cycle < ar_accept_cycle && data !== 32'h00654321)
      fail($sformatf("read accepted after the write gave 0x%08x", data));
    if (aw_accept_cycle > ar_accept_cycle && data !== 32'h00A5A5A6)
      fail($sformatf("read accepted before the write gave 0x%08x", data));

    // geometry halves
    entry_a = 16'(8 * 8'h21);
    entry_b = 16'(8 * 8'h42);
    write_expect(GEOMETRY + entry_a,         32'h11112222, OKAY);
    write_expect(GEOMETRY + entry_a + 16'd4, 32'h33334444, OKAY);
    read_expect(GEOMETRY + entry_a,         32'h11112222);
    read_expect(GEOMETRY + entry_a + 16'd4, 32'h33334444);
    write_expect(GEOMETRY + entry_a,         32'h55556666, OKAY);
    read_expect(GEOMETRY + entry_a,         32'h11112222);
    read_expect(GEOMETRY + entry_a + 16'd4, 32'h33334444);
    write_expect(GEOMETRY + entry_b + 16'd4, 32'h77778888, OKAY);
    read_expect(GEOMETRY + entry_b,         32'h55556666);
    read_expect(GEOMETRY + entry_b + 16'd4, 32'h77778888);
    read_expect(GEOMETRY + entry_a,         32'h11112222);
    read_expect(GEOMETRY + entry_a + 16'd4, 32'h33334444);
    write_expect(GEOMETRY + 16'h07F8, 32'h9999AAAA, OKAY);
    write_expect(GEOMETRY + 16'h07FC, 32'hBBBBCCCC, OKAY);
    read_expect(GEOMETRY + 16'h07F8, 32'h9999AAAA);
    read_expect(GEOMETRY + 16'h07FC, 32'hBBBBCCCC);

    // field entries
    write_expect(FIELD + 16'h0000, 32'hFFFFFFFF, OKAY);
    write_expect(FIELD + 16'h03FC, 32'h0003FFFF, OKAY);
    write_expect(FIELD + 16'h0104, 32'hDEADBEEF, OKAY);
    read_expect(FIELD + 16'h0000, 32'hFFFFFFFF);
    read_expect(FIELD + 16'h03FC, 32'h0003FFFF);
    read_expect(FIELD + 16'h0104, 32'hDEADBEEF);
    write_expect(FIELD + 16'h0104, 32'h00008000, SLVERR, 4'b1110);
    read_expect(FIELD + 16'h0104, 32'hDEADBEEF);

    // holding register cleared by a core reset
    write_expect(GEOMETRY + entry_a, 32'hCAFEF00D, OKAY);
    tick_core();
    rst_n = 1'b0;
    repeat (6) tick_core();
    rst_n = 1'b1;
    repeat (12) tick_core();
    write_expect(GEOMETRY + entry_b + 16'd4, 32'h0BADC0DE, OKAY);
    read_expect(GEOMETRY + entry_b,         32'h00000000);
    read_expect(GEOMETRY + entry_b + 16'd4, 32'h0BADC0DE);
    read_expect(INIT_P00, 32'h0);
    read_expect(CTRL, 32'h0);

    // memories refused while the block is not idle
    program_registers();
    program_memories();
    enable_block();
    read_expect(STATUS, 32'h0);
    write_expect(GEOMETRY + entry_a, 32'h01020304, SLVERR);
    write_expect(GEOMETRY + entry_a + 16'd4, 32'h05060708, SLVERR);
    read_expect(GEOMETRY + entry_a, 32'h0, SLVERR);
    write_expect(FIELD + 16'h0104, 32'h01020304, SLVERR);
    read_expect(FIELD + 16'h0104, 32'h0, SLVERR);

    // a track in flight with ENABLE clear
    tag = stream_words[SEED_STREAM][ordinal_start[SEED_STREAM][1]][121:108];
    tag_required[tag] = 1'b1;
    tag_allowed[tag]  = 1'b1;
    for (int s = 0; s < STREAMS; s++)
      stream_limit[s] = ordinal_start[s][2];
    begin
      int edges;
      edges = 0;
      while (stream_sent[SEED_STREAM] < ordinal_start[SEED_STREAM][2] && edges < 400) begin
        tick_core();
        edges++;
      end
    end
    write_expect(CTRL, 32'h0, OKAY);
    if (!tag_received[tag]) begin
      read_value(STATUS, data);
      if (data[0] !== 1'b0)
        fail($sformatf("STATUS 0x%08x with a track in flight", data));
      write_expect(GEOMETRY + 16'(8 * geometry_file[0][71:64]), 32'h0, SLVERR);
      write_expect(GEOMETRY + 16'(8 * geometry_file[0][71:64]) + 16'd4, 32'h0, SLVERR);
      read_expect(FIELD + 16'(4 * field_file[0][39:32]), 32'h0, SLVERR);
    end else
      fail("track left before the not-idle accesses could be made");
    wait_required(2000);
    begin
      int edges;
      edges = 0;
      data  = 32'h0;
      while (data[0] !== 1'b1 && edges < 20) begin
        read_value(STATUS, data);
        edges++;
      end
      if (data[0] !== 1'b1)
        fail($sformatf("STATUS 0x%08x after the last track left with ENABLE clear", data));
    end
    read_expect(GEOMETRY + 16'(8 * geometry_file[0][71:64]), geometry_file[0][31:0]);
    read_expect(GEOMETRY + 16'(8 * geometry_file[0][71:64]) + 16'd4, geometry_file[0][63:32]);
    read_expect(FIELD + 16'(4 * field_file[0][39:32]), field_file[0][31:0]);
    check_counters(1, 0);
    finish_run();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    longint last_seed;
    int     seeds_in;

    watchdog_cycles = 60000;
    load_case("traffic");
    track_ready_mode = READY_NEVER;
    power_on();
    program_registers();
    program_memories();
    release_streams();
    enable_block();

    // tracks held back while seeds keep coming
    last_seed = cycle;
    seeds_in  = 0;
    for (int edges = 0; edges < 5000; edges++) begin
      tick_core();
      if (stream_sent[SEED_STREAM] != seeds_in) begin
        seeds_in  = stream_sent[SEED_STREAM];
        last_seed = cycle;
      end
    end
    $display("backpressure: %0d of %0d seed words taken, last at cycle %0d, track_valid %0b",
             seeds_in, stream_count[SEED_STREAM], last_seed, track_valid);
    if (seeds_in >= stream_count[SEED_STREAM])
      fail("every seed was taken while track_ready was held low");
    else if (cycle - last_seed < 2000)
      fail($sformatf("seeds still taken %0d cycles before the end of the hold", cycle - last_seed));
    if (!track_valid)
      fail("no track waiting at the end of the hold");
    if (tracks_received != 0)
      fail("track taken while track_ready was low");

    // bursts of ready for the rest
    track_ready_mode = READY_BURSTS;
    wait_required(30000);
    wait_cycles(200);
    check_counters(case_tracks, case_errors);
    finish_run();
  endtask

  // ==========================================================================
  // Run: track port stalls
  // ==========================================================================

  // After each stall the port takes a set number of tracks, one to seven,
  // and closes again. Both odd and even numbers occur, so that every tile,
  // the north row included, finds its result queue full with either entry next.
  task automatic run_track_stalls();
    int stall_cycles;
    int rounds;

    watchdog_cycles = 80000;
    load_case("workload");
    stall_cycles = 1200;
    rounds       = 12;
    track_ready_mode = READY_COUNTED;
    power_on();
    program_registers();
    program_memories();
    release_streams();
    enable_block();

    for (int round = 0; round < rounds; round++) begin
      int taken_earlier;
      int edges;
      wait_cycles(stall_cycles);
      if (!track_valid)
        fail($sformatf("no track waiting after stall %0d", round));
      taken_earlier = tracks_received;
      ready_count = 1 + round % 7;
      edges       = 0;
      while (ready_count > 0 && edges < 2000) begin
        tick_core();
        edges++;
      end
      if (ready_count > 0)
        fail($sformatf("stall %0d: %0d tracks taken of %0d", round, tracks_received - taken_earlier,
                       1 + round % 7));
    end
    $display("track stalls: %0d tracks taken in %0d stalls of %0d cycles",
             tracks_received, rounds, stall_cycles);

    track_ready_mode = READY_ALWAYS;
    wait_required(30000);
    wait_cycles(200);
    check_counters(case_tracks, case_errors);
    finish_run();
  endtask

  // ==========================================================================
  // Run: disk stream stalls
  // ==========================================================================

  // A stop comes three quarters into the event, so that the buffer holds
  // most of its stubs and most addresses of the next event lie below its count.
  function automatic int hold_point(input int disk, input int ordinal);
    return ordinal_start[disk][ordinal]
           + (ordinal_start[disk][ordinal + 1] - ordinal_start[disk][ordinal]) * 3 / 4;
  endfunction

  // Disks 1 to 4 stop in turn inside an event. The event's seeds then wait
  // on that disk while the next event's seeds arrive and ask for stubs on
  // disks whose buffers still hold the older event.
  task automatic run_disk_stalls();
    int     hold_cycles;
    int     hold_word  [DISKS];
    int     hold_event [DISKS];
    longint held_since [DISKS];
    int     holds_done;
    int     edges;

    watchdog_cycles = 80000;
    load_case("workload");
    hold_cycles = 800;
    power_on();
    program_registers();
    program_memories();
    release_streams();

    // disk d stops first in event d, then in event d + 4
    for (int d = 0; d < DISKS; d++) begin
      hold_event[d] = d;
      hold_word[d]  = 0;
      held_since[d] = 0;
      if (hold_event[d] != 0) begin
        hold_word[d]    = hold_point(d, hold_event[d]);
        stream_limit[d] = hold_word[d];
      end
    end
    enable_block();

    holds_done = 0;
    edges      = 0;
    while (required_received < case_tracks && edges < 40000) begin
      tick_core();
      edges++;
      for (int d = 1; d < DISKS; d++) begin
        if (hold_event[d] == 0)
          continue;
        if (stream_sent[d] == hold_word[d] && held_since[d] == 0)
          held_since[d] = cycle;
        if (held_since[d] != 0 && cycle - held_since[d] >= hold_cycles) begin
          $display("disk %0d held in event %0d at word %0d for %0d cycles from cycle %0d",
                   d, hold_event[d], hold_word[d], hold_cycles, held_since[d]);
          holds_done++;
          held_since[d] = 0;
          if (hold_event[d] + 4 <= case_events) begin
            hold_event[d]   = hold_event[d] + 4;
            hold_word[d]    = hold_point(d, hold_event[d]);
            stream_limit[d] = hold_word[d];
          end else begin
            hold_event[d]   = 0;
            stream_limit[d] = stream_count[d];
          end
        end
      end
    end
    if (holds_done < DISKS - 1)
      fail($sformatf("only %0d disk holds made", holds_done));
    wait_required(20000);
    wait_cycles(200);
    check_counters(case_tracks, case_errors);
    check_status(ALIGNED);
    finish_run();
  endtask

  // ==========================================================================
  // Run: stub buffer reload
  // ==========================================================================

  // The interval is measured as in workload, from the first track transfer
  // to the last, and held to the specification's 10 cycles per track.
  task automatic run_reload();
    real    interval;
    longint times [$];
    longint first_cycle [2];
    longint last_cycle  [2];
    longint widest;
    longint widest_end;

    watchdog_cycles = 40000;
    load_case("reload");
    power_on();
    program_registers();
    program_memories();
    release_streams();
    enable_block();
    wait_required(20000);
    wait_cycles(200);

    // tracks of each event
    for (int e = 0; e < 2; e++) begin
      first_cycle[e] = 0;
      last_cycle[e]  = 0;
    end
    for (int t = 0; t < TAGS; t++) begin
      int e;
      if (!tag_received[t])
        continue;
      times.push_back(track_cycle[t]);
      e = tag_ordinal[t] - 1;
      if (e < 0 || e > 1)
        continue;
      if (first_cycle[e] == 0 || track_cycle[t] < first_cycle[e])
        first_cycle[e] = track_cycle[t];
      if (track_cycle[t] > last_cycle[e])
        last_cycle[e] = track_cycle[t];
    end
    for (int e = 0; e < 2; e++)
      $display("reload: event %0d tracks from cycle %0d to %0d", e, first_cycle[e], last_cycle[e]);

    // widest gap between consecutive tracks
    times.sort();
    widest     = 0;
    widest_end = 0;
    for (int i = 1; i < times.size(); i++) begin
      if (times[i] - times[i - 1] > widest) begin
        widest     = times[i] - times[i - 1];
        widest_end = times[i];
      end
    end
    $display("reload: widest gap %0d cycles, ending at cycle %0d", widest, widest_end);

    if (tracks_received > 1) begin
      interval = real'(last_track_cycle - first_track_cycle) / real'(tracks_received - 1);
      $display("FIGURE reload_interval_cycles %0.2f", interval);
      if (interval > 10.0)
        fail($sformatf("track interval %0.2f cycles across the buffer reload, limit 10", interval));
    end else begin
      fail("fewer than two tracks, no interval");
    end
    check_counters(case_tracks, case_errors);
    check_status(ALIGNED);
    finish_run();
  endtask

  // ==========================================================================
  // Run: pass-through
  // ==========================================================================

  task automatic run_passthrough();
    watchdog_cycles = 5000;
    barrel_traffic = 1'b1;
    power_on();
    wait_cycles(300);
    tick_core();
    rst_n = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    wait_cycles(300);
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    #0;
    case (test_name)
      "workload":       run_workload();
      "traffic":        run_traffic();
      "latency":        run_latency();
      "edges":          run_edges();
      "core_reset":     run_core_reset();
      "wrap":           run_wrap();
      "axi_reset":      run_axi_reset();
      "axi_registers":  run_axi_registers();
      "backpressure":   run_backpressure();
      "passthrough":    run_passthrough();
      "track_stalls":   run_track_stalls();
      "disk_stalls":    run_disk_stalls();
      "reload":         run_reload();
      "workload_worst": run_workload_worst();
      default: begin
        $display("BENCH FAIL unknown test '%s'", test_name);
        $finish(0);
      end
    endcase
  end

endmodule
