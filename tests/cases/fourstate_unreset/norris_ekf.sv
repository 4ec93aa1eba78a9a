// ============================================================================
// norris_ekf.sv : stand-in top whose seed_ready has no reset
// ============================================================================

module norris_ekf (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_clk_en,
    input  logic         axi_aresetn,
    input  logic         stub0_valid,
    input  logic [63:0]  stub0_data,
    output logic         stub0_ready,
    input  logic         stub1_valid,
    input  logic [63:0]  stub1_data,
    output logic         stub1_ready,
    input  logic         stub2_valid,
    input  logic [63:0]  stub2_data,
    output logic         stub2_ready,
    input  logic         stub3_valid,
    input  logic [63:0]  stub3_data,
    output logic         stub3_ready,
    input  logic         stub4_valid,
    input  logic [63:0]  stub4_data,
    output logic         stub4_ready,
    input  logic         seed_valid,
    input  logic [127:0] seed_data,
    output logic         seed_ready,
    output logic         track_valid,
    output logic [191:0] track_data,
    input  logic         track_ready,
    input  logic [15:0]  axi_awaddr,
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    output logic [1:0]   axi_bresp,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    input  logic [15:0]  axi_araddr,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    input  logic [1:0]   barrel_in_valid,
    input  logic [255:0] barrel_in_data,
    output logic [1:0]   barrel_out_valid,
    output logic [255:0] barrel_out_data,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

  // readies behind the reset
  logic ready;

  always_ff @(posedge clk)
    ready <= rst_n;

  assign stub0_ready = ready;
  assign stub1_ready = ready;
  assign stub2_ready = ready;
  assign stub3_ready = ready;
  assign stub4_ready = ready;

  // The fault under test: this flop is never reset, so it stays unknown.
  logic seed_ready_held;

  always_ff @(posedge clk)
    seed_ready_held <= seed_ready_held | seed_valid;

  assign seed_ready = seed_ready_held;

  // everything else idle
  assign track_valid      = 1'b0;
  assign track_data       = '0;
  assign axi_awready      = ready;
  assign axi_wready       = ready;
  assign axi_bresp        = 2'b00;
  assign axi_bvalid       = 1'b0;
  assign axi_arready      = ready;
  assign axi_rdata        = '0;
  assign axi_rresp        = 2'b00;
  assign axi_rvalid       = 1'b0;
  assign barrel_out_valid = 2'b00;
  assign barrel_out_data  = '0;
  assign scan_out         = '0;

endmodule
