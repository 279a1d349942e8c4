// PORT LIST FIXED; body to be written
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
endmodule
