// PORT LIST FIXED; body to be written
module fre_lane
  import fre_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           slice_id,
  input  logic                 scan_en,

  // Issue slot: high in the cycle in which this lane picks its next slot
  input  logic                 slot,
  input  logic [STAMP_W-1:0]   time_stamp,

  // FIFO head
  input  logic                 head_valid,
  input  logic [2:0]           head_bank,
  input  logic [7:0]           head_row,
  input  logic [FTAG_W-1:0]    head_ftag,
  input  logic [LEN_W-1:0]     head_length,
  input  logic [TAG_W-1:0]     head_tag,
  input  logic [STAMP_W-1:0]   head_stamp,
  input  params_t              head_params,
  output logic                 head_pop,

  // Flow read
  input  logic                 probe_valid,
  input  logic [2:0]           probe_bank,
  input  logic [7:0]           probe_row,
  output logic                 probe_taken,
  output logic                 probe_rvalid,
  output logic [63:0]          probe_rdata,

  // Decision
  output logic                 dec_valid,
  output logic                 dec_drop,
  output logic [TAG_W-1:0]     dec_tag,

  // Histogram update
  output logic                 hist_valid,
  output logic                 hist_bank,
  output logic [4:0]           hist_bin,
  output logic [19:0]          hist_count_inc,
  output logic [22:0]          hist_sum_inc,

  // Status
  output logic                 init_done
);
endmodule
