// ============================================================================
// norris_ekf_fourstate_tb.sv : unknown control outputs after reset, Icarus
// ============================================================================

`timescale 1ns / 1ps

module norris_ekf_fourstate_tb #(
    parameter int RESET_EDGES = 7
);

  // Both resets low at RESET_EDGES rising edges of clk
  localparam int RESET_CYCLES = RESET_EDGES - 1;
  localparam int CHECK_FROM   = 8;
  localparam int RUN_CYCLES   = 64;

  logic         clk;
  logic         rst_n;
  logic         axi_clk_en;
  logic         axi_aresetn;
  logic [4:0]   stub_ready;
  logic         seed_ready;
  logic         track_valid;
  logic [191:0] track_data;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic [1:0]   barrel_out_valid;
  logic [255:0] barrel_out_data;
  logic [15:0]  scan_out;
  integer       cycle;
  integer       unknown;

  norris_ekf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_clk_en       (axi_clk_en),
    .axi_aresetn      (axi_aresetn),
    .stub0_valid      (1'b0),
    .stub0_data       (64'h0),
    .stub0_ready      (stub_ready[0]),
    .stub1_valid      (1'b0),
    .stub1_data       (64'h0),
    .stub1_ready      (stub_ready[1]),
    .stub2_valid      (1'b0),
    .stub2_data       (64'h0),
    .stub2_ready      (stub_ready[2]),
    .stub3_valid      (1'b0),
    .stub3_data       (64'h0),
    .stub3_ready      (stub_ready[3]),
    .stub4_valid      (1'b0),
    .stub4_data       (64'h0),
    .stub4_ready      (stub_ready[4]),
    .seed_valid       (1'b0),
    .seed_data        (128'h0),
    .seed_ready       (seed_ready),
    .track_valid      (track_valid),
    .track_data       (track_data),
    .track_ready      (1'b1),
    .axi_awaddr       (16'h0),
    .axi_awvalid      (1'b0),
    .axi_awready      (axi_awready),
    .axi_wdata        (32'h0),
    .axi_wstrb        (4'h0),
    .axi_wvalid       (1'b0),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (1'b1),
    .axi_araddr       (16'h0),
    .axi_arvalid      (1'b0),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (1'b1),
    .barrel_in_valid  (2'b00),
    .barrel_in_data   (256'h0),
    .barrel_out_valid (barrel_out_valid),
    .barrel_out_data  (barrel_out_data),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clock, AXI clock enable and resets
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  initial begin
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    axi_clk_en  = 1'b0;
    cycle       = 0;
    unknown     = 0;
  end

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    axi_clk_en <= !axi_clk_en;
    if (cycle == RESET_CYCLES) begin
      rst_n       <= 1'b1;
      axi_aresetn <= 1'b1;
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  task check(input string name, input logic [7:0] value, input integer width);
    integer i;
    for (i = 0; i < width; i = i + 1) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        $display("FOURSTATE FAIL cycle %0d: %s bit %0d is %b", cycle, name, i, value[i]);
        unknown = unknown + 1;
      end
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      check("stub_ready",       {3'b0, stub_ready},  5);
      check("seed_ready",       {7'b0, seed_ready},  1);
      check("track_valid",      {7'b0, track_valid}, 1);
      check("axi_awready",      {7'b0, axi_awready}, 1);
      check("axi_wready",       {7'b0, axi_wready},  1);
      check("axi_bvalid",       {7'b0, axi_bvalid},  1);
      check("axi_bresp",        {6'b0, axi_bresp},   2);
      check("axi_arready",      {7'b0, axi_arready}, 1);
      check("axi_rvalid",       {7'b0, axi_rvalid},  1);
      check("axi_rresp",        {6'b0, axi_rresp},   2);
      check("barrel_out_valid", {6'b0, barrel_out_valid}, 2);
    end
    if (cycle == RESET_CYCLES + RUN_CYCLES) begin
      if (unknown == 0)
        $display("FOURSTATE PASS");
      else
        $display("FOURSTATE FAIL %0d unknown control bits", unknown);
      $finish;
    end
  end

endmodule
