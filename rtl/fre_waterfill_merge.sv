// Adds the four histogram streams bin by bin: input register, pairs, total
module fre_waterfill_merge
  import fre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [PORTS-1:0]              hist_valid,
  input  logic [PORTS-1:0][COUNT_W-1:0] hist_count,
  input  logic [PORTS-1:0][SUM_W-1:0]   hist_sum,

  output logic                          beat_valid,
  output logic [COUNT_W+1:0]            beat_count,
  output logic [CAP_W-1:0]              beat_sum
);

  // The streams come from the slice stages at the far ends of the spine, so
  // they are registered here first and the wire gets a cycle of its own.
  logic                          in_valid;
  logic [PORTS-1:0][COUNT_W-1:0] in_count;
  logic [PORTS-1:0][SUM_W-1:0]   in_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_count <= '0;
      in_sum <= '0;
    end else begin
      in_valid <= hist_valid[0];
      in_count <= hist_count;
      in_sum <= hist_sum;
    end
  end

  // Sums are held at the capacity's width. Once a bin's sum reaches 2^25 - 1
  // the scan stops at the next bin with Sbelow >= C whatever the true value,
  // so the clamp changes no result. The high bits are tested apart from the
  // low add, so the clamp waits only for the carry out.
  function automatic logic [CAP_W-1:0] clamp_pair(input logic [SUM_W-1:0] first, input logic [SUM_W-1:0] second);
    logic [CAP_W:0] low;
    logic           high;
    low = {1'b0, first[CAP_W-1:0]} + {1'b0, second[CAP_W-1:0]};
    high = first[SUM_W-1:CAP_W] != '0 || second[SUM_W-1:CAP_W] != '0;
    return (high || low[CAP_W]) ? '1 : low[CAP_W-1:0];
  endfunction

  function automatic logic [CAP_W-1:0] clamp_total(input logic [CAP_W-1:0] first, input logic [CAP_W-1:0] second);
    logic [CAP_W:0] total;
    total = {1'b0, first} + {1'b0, second};
    return total[CAP_W] ? '1 : total[CAP_W-1:0];
  endfunction

  // Pair sums
  logic             pair_valid;
  logic [COUNT_W:0] north_count;
  logic [COUNT_W:0] south_count;
  logic [CAP_W-1:0] north_sum;
  logic [CAP_W-1:0] south_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      north_count <= '0;
      south_count <= '0;
      north_sum <= '0;
      south_sum <= '0;
    end else begin
      pair_valid <= in_valid;
      north_count <= in_count[0] + in_count[1];
      south_count <= in_count[2] + in_count[3];
      north_sum <= clamp_pair(in_sum[0], in_sum[1]);
      south_sum <= clamp_pair(in_sum[2], in_sum[3]);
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
      beat_sum <= clamp_total(north_sum, south_sum);
    end
  end

  // The slices stream in lockstep
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (hist_valid == '0 || hist_valid == '1);
    end
  end

endmodule
