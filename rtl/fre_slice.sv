// PORT LIST FIXED; body to be written
module fre_slice
  import fre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               slice_id,

  // Descriptors
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [63:0]              desc_data,
  input  logic [STAMP_W-1:0]       desc_stamp,

  // Running time
  input  logic [STAMP_W-1:0]       time_stamp,

  // Decisions
  output logic                     dec_valid,
  output logic                     dec_drop,
  output logic [TAG_W-1:0]         dec_tag,

  // Histogram
  input  logic                     hist_req,
  output logic                     hist_valid,
  output logic [COUNT_W-1:0]       hist_count,
  output logic [SUM_W-1:0]         hist_sum,

  // Parameter set
  input  logic                     par_valid,
  input  logic [RATE_W-1:0]        par_fair_rate,
  input  logic [KSHIFT_W-1:0]      par_window_shift,
  input  logic                     par_drop_enable,
  input  logic [STAMP_W-1:0]       par_stamp,

  // Flow read
  input  logic                     probe_valid,
  input  logic [INDEX_W-1:0]       probe_index,
  output logic                     probe_rvalid,
  output logic [63:0]              probe_rdata,

  // Status
  output logic                     init_done,

  // Test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out
);
endmodule
