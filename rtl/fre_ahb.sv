// AHB-Lite register block of the rate estimator and its crossings to the core.
// The register side runs on hclk and the core side on clk. Every crossing is a
// four-phase handshake through two-flop synchronizers that carries a whole held
// image, so a reset of either side alone can repeat a transfer but never corrupt one.
module fre_ahb
  import fre_pkg::*;
(
  // AHB-Lite slave, hclk domain
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  // Core clock and resets
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   rst_n_raw,
  input  logic                   core_ready,

  // Configuration image, clk domain
  output logic                   cfg_valid,
  output logic                   cfg_drop_enable,
  output logic [KSHIFT_W-1:0]    cfg_window_shift,
  output logic [CAP_W-1:0]       cfg_capacity,

  // Flow read, clk domain
  output logic                   probe_req_valid,
  output logic [1:0]             probe_req_port,
  output logic [INDEX_W-1:0]     probe_req_index,
  input  logic                   probe_res_valid,
  input  logic [63:0]            probe_res_data,

  // Status image, clk domain
  input  logic [31:0]            desc_count_0,
  input  logic [31:0]            desc_count_1,
  input  logic [31:0]            desc_count_2,
  input  logic [31:0]            desc_count_3,
  input  logic [31:0]            drop_count_0,
  input  logic [31:0]            drop_count_1,
  input  logic [31:0]            drop_count_2,
  input  logic [31:0]            drop_count_3,
  input  logic [RATE_W-1:0]      fair_rate,
  input  logic [9:0]             epoch,
  input  logic [9:0]             config_epoch,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode
);

  localparam int CONFIG_W = 1 + KSHIFT_W + CAP_W;
  localparam int REQUEST_W = 1 + 2 + INDEX_W;
  localparam int RESULT_W = 1 + 64;
  localparam int STATUS_W = 8 * 32 + RATE_W + 10 + 10;

  // Resets in hclk
  logic hrst_n;
  logic core_rst_hclk_n;
  logic slave_rst_n;
  logic core_ready_rst_n;
  logic core_ready_hclk;

  fre_reset_sync u_hclk_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (hrst_n)
  );

  // Core ready falls early in a core reset, without waiting for init_done to
  // fall and cross
  fre_reset_sync u_core_reset_hclk (
    .clk       (hclk),
    .arst_n    (rst_n_raw),
    .test_mode (test_mode),
    .rst_n     (core_rst_hclk_n)
  );

  // A synchronizer's output falls whenever its raw reset does, so the registers
  // behind hrdata, hreadyout and hresp take each reset through one more hclk
  // flop. Its assertion is then timed against hclk and they all clear on the
  // same edge.
  always_ff @(posedge hclk) begin
    slave_rst_n <= hrst_n;
    core_ready_rst_n <= core_rst_hclk_n;
  end

  fre_sync u_core_ready_sync (
    .clk   (hclk),
    .rst_n (core_ready_rst_n),
    .d     (core_ready),
    .q     (core_ready_hclk)
  );

  // AHB reset in clk
  logic ahb_rst_clk_n;

  fre_reset_sync u_ahb_reset_clk (
    .clk       (clk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (ahb_rst_clk_n)
  );

  // Crossings
  logic                 config_req;
  logic                 config_ack;
  logic [CONFIG_W-1:0]  config_held;
  logic                 request_req;
  logic                 request_ack;
  logic [REQUEST_W-1:0] request_held;
  logic                 result_req;
  logic                 result_ack;
  logic [RESULT_W-1:0]  result_held;
  logic                 status_req;
  logic                 status_ack;
  logic [STATUS_W-1:0]  status_held;

  // The raw AHB reset idles the response at once, as the desc_ready guard does
  // for the core: the registers behind it clear only at the second hclk edge, and
  // a slave in reset must neither hold the bus nor answer ERROR
  logic regs_hreadyout;
  logic regs_hresp;

  assign hreadyout = regs_hreadyout || !hresetn;
  assign hresp = regs_hresp && hresetn;

  fre_ahb_regs u_regs (
    .hclk         (hclk),
    .rst_n        (slave_rst_n),
    .core_rst_n   (core_ready_rst_n),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (regs_hreadyout),
    .hresp        (regs_hresp),
    .core_ready   (core_ready_hclk),
    .config_req   (config_req),
    .config_ack   (config_ack),
    .config_held  (config_held),
    .request_req  (request_req),
    .request_ack  (request_ack),
    .request_held (request_held),
    .result_req   (result_req),
    .result_ack   (result_ack),
    .result_held  (result_held),
    .status_req   (status_req),
    .status_ack   (status_ack),
    .status_held  (status_held)
  );

  fre_ahb_core u_core (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ahb_rst_n        (ahb_rst_clk_n),
    .scan_en          (scan_en),
    .config_req       (config_req),
    .config_ack       (config_ack),
    .config_held      (config_held),
    .request_req      (request_req),
    .request_ack      (request_ack),
    .request_held     (request_held),
    .result_req       (result_req),
    .result_ack       (result_ack),
    .result_held      (result_held),
    .status_req       (status_req),
    .status_ack       (status_ack),
    .status_held      (status_held),
    .cfg_valid        (cfg_valid),
    .cfg_drop_enable  (cfg_drop_enable),
    .cfg_window_shift (cfg_window_shift),
    .cfg_capacity     (cfg_capacity),
    .probe_req_valid  (probe_req_valid),
    .probe_req_port   (probe_req_port),
    .probe_req_index  (probe_req_index),
    .probe_res_valid  (probe_res_valid),
    .probe_res_data   (probe_res_data),
    .desc_count_0     (desc_count_0),
    .desc_count_1     (desc_count_1),
    .desc_count_2     (desc_count_2),
    .desc_count_3     (desc_count_3),
    .drop_count_0     (drop_count_0),
    .drop_count_1     (drop_count_1),
    .drop_count_2     (drop_count_2),
    .drop_count_3     (drop_count_3),
    .fair_rate        (fair_rate),
    .epoch            (epoch),
    .config_epoch     (config_epoch)
  );

endmodule
