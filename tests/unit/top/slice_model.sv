// Stand-in slice for the top-core test: fixed latency, scripted histogram
module fre_slice
  import fre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               slice_id,
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [63:0]              desc_data,
  input  logic [STAMP_W-1:0]       desc_stamp,
  input  logic [STAMP_W-1:0]       time_stamp,
  output logic                     dec_valid,
  output logic                     dec_drop,
  output logic [TAG_W-1:0]         dec_tag,
  input  logic                     hist_req,
  output logic                     hist_valid,
  output logic [COUNT_W-1:0]       hist_count,
  output logic [SUM_W-1:0]         hist_sum,
  input  logic                     par_valid,
  input  logic [RATE_W-1:0]        par_fair_rate,
  input  logic [KSHIFT_W-1:0]      par_window_shift,
  input  logic                     par_drop_enable,
  input  logic [STAMP_W-1:0]       par_stamp,
  input  logic                     probe_valid,
  input  logic [INDEX_W-1:0]       probe_index,
  output logic                     probe_rvalid,
  output logic [63:0]              probe_rdata,
  output logic                     init_done,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out
);

  localparam int DECISION_LATENCY = 24;
  localparam int INIT_CYCLES = 256;
  localparam int HIST_DELAY = 2;
  localparam int PROBE_DELAY = 20;

  // What the test reads back
  int reset_release_cycle = -1;
  int hist_req_count = 0;
  logic [STAMP_W-1:0] hist_req_time;
  int par_count = 0;
  logic [STAMP_W-1:0] par_time;
  logic [RATE_W-1:0] par_fair_seen;
  logic [KSHIFT_W-1:0] par_shift_seen;
  logic par_enable_seen;
  logic [STAMP_W-1:0] par_stamp_seen;
  int probe_count = 0;
  int cycle = 0;

  logic [DECISION_LATENCY-1:0] pipe_valid;
  logic [TAG_W:0] pipe_data [DECISION_LATENCY];
  int init_counter;
  int hist_countdown;
  int hist_beat;
  int probe_countdown;
  logic [INDEX_W-1:0] probe_held;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      init_counter <= 0;
      init_done <= 1'b0;
      desc_ready <= 1'b0;
      pipe_valid <= '0;
      dec_valid <= 1'b0;
      dec_drop <= 1'b0;
      dec_tag <= '0;
      hist_valid <= 1'b0;
      hist_count <= '0;
      hist_sum <= '0;
      hist_countdown <= -1;
      probe_countdown <= -1;
      probe_rvalid <= 1'b0;
      probe_rdata <= '0;
    end else begin
      if (reset_release_cycle < 0) begin
        reset_release_cycle <= cycle;
      end
      if (init_counter < INIT_CYCLES) begin
        init_counter <= init_counter + 1;
      end else begin
        init_done <= 1'b1;
        desc_ready <= 1'b1;
      end

      // The decision flop is the last of DECISION_LATENCY stages after the
      // cycle in which desc_valid and desc_ready are both high.
      pipe_valid <= {pipe_valid[DECISION_LATENCY-2:0], desc_valid && desc_ready};
      pipe_data[0] <= {desc_data[49], desc_data[63:49]};
      for (int i = 1; i < DECISION_LATENCY; i++) begin
        pipe_data[i] <= pipe_data[i-1];
      end
      dec_valid <= pipe_valid[DECISION_LATENCY-2];
      {dec_drop, dec_tag} <= pipe_data[DECISION_LATENCY-2];

      // Histogram: one flow of 32 B/cycle in bin 26
      if (hist_req) begin
        hist_req_count <= hist_req_count + 1;
        hist_req_time <= time_stamp;
        hist_countdown <= HIST_DELAY - 1;
        hist_beat <= 0;
      end else if (hist_countdown > 0) begin
        hist_countdown <= hist_countdown - 1;
      end else if (hist_countdown == 0) begin
        hist_valid <= 1'b1;
        hist_count <= (hist_beat == 26) ? 29'h1_0000 : '0;
        hist_sum <= (hist_beat == 26) ? 36'h20_0000 : '0;
        hist_beat <= hist_beat + 1;
        if (hist_beat == BINS - 1) begin
          hist_countdown <= -1;
        end
      end else begin
        hist_valid <= 1'b0;
      end

      if (par_valid) begin
        par_count <= par_count + 1;
        par_time <= time_stamp;
        par_fair_seen <= par_fair_rate;
        par_shift_seen <= par_window_shift;
        par_enable_seen <= par_drop_enable;
        par_stamp_seen <= par_stamp;
      end

      probe_rvalid <= 1'b0;
      if (probe_valid) begin
        probe_count <= probe_count + 1;
        probe_held <= probe_index;
        probe_countdown <= PROBE_DELAY;
      end else if (probe_countdown > 0) begin
        probe_countdown <= probe_countdown - 1;
      end else if (probe_countdown == 0) begin
        probe_rvalid <= 1'b1;
        probe_rdata <= {48'hC0DE_0000_0000 | 48'(slice_id), 4'b0, probe_held};
        probe_countdown <= -1;
      end
    end
  end

endmodule
