// PORT LIST FIXED; body to be written
module fre_top
  import fre_pkg::*;
(
  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Descriptors
  input  logic                   p0_desc_valid,
  output logic                   p0_desc_ready,
  input  logic [63:0]            p0_desc_data,
  input  logic                   p1_desc_valid,
  output logic                   p1_desc_ready,
  input  logic [63:0]            p1_desc_data,
  input  logic                   p2_desc_valid,
  output logic                   p2_desc_ready,
  input  logic [63:0]            p2_desc_data,
  input  logic                   p3_desc_valid,
  output logic                   p3_desc_ready,
  input  logic [63:0]            p3_desc_data,

  // Decisions
  output logic                   p0_dec_valid,
  output logic                   p0_dec_drop,
  output logic [TAG_W-1:0]       p0_dec_tag,
  output logic                   p1_dec_valid,
  output logic                   p1_dec_drop,
  output logic [TAG_W-1:0]       p1_dec_tag,
  output logic                   p2_dec_valid,
  output logic                   p2_dec_drop,
  output logic [TAG_W-1:0]       p2_dec_tag,
  output logic                   p3_dec_valid,
  output logic                   p3_dec_drop,
  output logic [TAG_W-1:0]       p3_dec_tag,

  // AHB-Lite slave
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

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);
endmodule
