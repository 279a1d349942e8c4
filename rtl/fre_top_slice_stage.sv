// Spine registers between the top's shared units and one slice
module fre_top_slice_stage
  import fre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // From the top's units
  input  logic [STAMP_W-1:0]  time_count,
  input  logic                hist_req,
  input  logic                par_launch,
  input  logic [RATE_W-1:0]   fair_result,
  input  logic [KSHIFT_W-1:0] window_shift,
  input  logic                drop_enable,

  // To the slice
  output logic                slice_rst_n,
  output logic [STAMP_W-1:0]  slice_time_stamp,
  output logic                slice_hist_req,
  output logic                slice_par_valid,
  output logic [RATE_W-1:0]   slice_par_fair_rate,
  output logic [KSHIFT_W-1:0] slice_par_window_shift,
  output logic                slice_par_drop_enable,
  output logic [STAMP_W-1:0]  slice_par_stamp,

  // Histogram stream from the slice
  input  logic                slice_hist_valid,
  input  logic [COUNT_W-1:0]  slice_hist_count,
  input  logic [SUM_W-1:0]    slice_hist_sum,
  output logic                hist_valid,
  output logic [COUNT_W-1:0]  hist_count,
  output logic [SUM_W-1:0]    hist_sum
);

  localparam logic [9:0] APPLY_OFFSET = 10'd512;

  // Reset pipeline
  logic reset_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_stage <= 1'b0;
      slice_rst_n <= 1'b0;
    end else begin
      reset_stage <= 1'b1;
      slice_rst_n <= reset_stage;
    end
  end

  // Time, request and parameter set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_time_stamp <= '0;
      slice_hist_req <= 1'b0;
      slice_par_valid <= 1'b0;
      slice_par_fair_rate <= '1;
      slice_par_window_shift <= KSHIFT_W'(KSHIFT_RESET);
      slice_par_drop_enable <= 1'b0;
    end else begin
      slice_time_stamp <= time_count;
      slice_hist_req <= hist_req;
      slice_par_valid <= par_launch;
      slice_par_fair_rate <= fair_result;
      slice_par_window_shift <= window_shift;
      slice_par_drop_enable <= drop_enable;
    end
  end

  // The set applies from offset 512 of the epoch it is sent in, and that
  // epoch is the one that the slice's time stamp shows while par_valid is high.
  assign slice_par_stamp = {slice_time_stamp[STAMP_W-1:10], APPLY_OFFSET};

  // Histogram stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_valid <= 1'b0;
      hist_count <= '0;
      hist_sum <= '0;
    end else begin
      hist_valid <= slice_hist_valid;
      hist_count <= slice_hist_count;
      hist_sum <= slice_hist_sum;
    end
  end

endmodule
