// Adds the four histogram streams bin by bin, as two pairs and then the total
module fre_waterfill_merge
  import fre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [PORTS-1:0]            hist_valid,
  input  logic [PORTS-1:0][COUNT_W-1:0] hist_count,
  input  logic [PORTS-1:0][SUM_W-1:0] hist_sum,

  output logic                        beat_valid,
  output logic [COUNT_W+1:0]          beat_count,
  output logic [CAP_W-1:0]            beat_sum
);

  localparam logic [CAP_W-1:0] SUM_LIMIT = '1;

  // The merged sum is held at the capacity's width. Once a bin's sum reaches
  // 2^25 - 1 the scan stops at the next bin with Sbelow >= C whatever the
  // true value, so the clamp changes no result.
  function automatic logic [CAP_W-1:0] clamp_sum(input logic [SUM_W:0] value);
    if (value > (SUM_W+1)'(SUM_LIMIT)) begin
      return SUM_LIMIT;
    end
    return value[CAP_W-1:0];
  endfunction

  // Pair sums
  logic               pair_valid;
  logic [COUNT_W:0]   north_count;
  logic [COUNT_W:0]   south_count;
  logic [CAP_W-1:0]   north_sum;
  logic [CAP_W-1:0]   south_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      north_count <= '0;
      south_count <= '0;
      north_sum <= '0;
      south_sum <= '0;
    end else begin
      pair_valid <= hist_valid[0];
      north_count <= hist_count[0] + hist_count[1];
      south_count <= hist_count[2] + hist_count[3];
      north_sum <= clamp_sum(hist_sum[0] + hist_sum[1]);
      south_sum <= clamp_sum(hist_sum[2] + hist_sum[3]);
    end
  end

  // Total
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_count <= '0;
      beat_sum <= '0;
    end else begin
      beat_valid <= pair_valid;
      beat_count <= north_count + south_count;
      beat_sum <= clamp_sum(SUM_W'(north_sum) + SUM_W'(south_sum));
    end
  end

  // The slices stream in lockstep
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (hist_valid == '0 || hist_valid == '1);
    end
  end

endmodule
