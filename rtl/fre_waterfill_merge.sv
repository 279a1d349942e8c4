// Adds the four histogram streams bin by bin: input register, pairs and total.
// Each merged count is then raised to the flows that its merged sum needs at the
// bin's upper edge, so that no bin holds more rate than its flows can carry. The
// raise takes four more stages (scale, round, shift, maximum).
module fre_waterfill_merge
  import fre_pkg::*;
#(
  parameter int N_W = CAP_W + 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [PORTS-1:0]              hist_valid,
  input  logic [PORTS-1:0][COUNT_W-1:0] hist_count,
  input  logic [PORTS-1:0][SUM_W-1:0]   hist_sum,

  output logic                          beat_valid,
  output logic [N_W-1:0]                beat_count,
  output logic [CAP_W-1:0]              beat_sum
);

  // The streams come from the slice stages at the far ends of the spine, so
  // they are registered here first and the wire gets a cycle of its own.
  // A stream is 32 beats in a row, so a count of the beats gives the bin.
  logic                          in_valid;
  logic [4:0]                    in_bin;
  logic [PORTS-1:0][COUNT_W-1:0] in_count;
  logic [PORTS-1:0][SUM_W-1:0]   in_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_bin <= '0;
      in_count <= '0;
      in_sum <= '0;
    end else begin
      in_valid <= hist_valid[0];
      in_bin <= (in_valid && hist_valid[0]) ? in_bin + 5'd1 : '0;
      in_count <= hist_count;
      in_sum <= hist_sum;
    end
  end

  // Sums are held at the capacity's width. The clamp acts only on a bin of
  // 512 B/cycle or more, which fills any capacity alone, and its raised count
  // still stops the scan at that bin or below. The high bits are tested apart
  // from the low add, so the clamp waits only for the carry out.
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
  logic [4:0]       pair_bin;
  logic [COUNT_W:0] north_count;
  logic [COUNT_W:0] south_count;
  logic [CAP_W-1:0] north_sum;
  logic [CAP_W-1:0] south_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_bin <= '0;
      north_count <= '0;
      south_count <= '0;
      north_sum <= '0;
      south_sum <= '0;
    end else begin
      pair_valid <= in_valid;
      pair_bin <= in_bin;
      north_count <= in_count[0] + in_count[1];
      south_count <= in_count[2] + in_count[3];
      north_sum <= clamp_pair(in_sum[0], in_sum[1]);
      south_sum <= clamp_pair(in_sum[2], in_sum[3]);
    end
  end

  // Total
  logic               total_valid;
  logic [4:0]         total_bin;
  logic [COUNT_W+1:0] total_count;
  logic [CAP_W-1:0]   total_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_bin <= '0;
      total_count <= '0;
      total_sum <= '0;
    end else begin
      total_valid <= pair_valid;
      total_bin <= pair_bin;
      total_count <= north_count + south_count;
      total_sum <= clamp_total(north_sum, south_sum);
    end
  end

  // Flows that the sum needs at the bin's upper edge, ceil(S x m x 4 / 2^j),
  // where 2^(j + 8) x 64 / m is at most hi(b). That is the edge itself in the
  // odd bins below 31 (m = 64), 0.992 of it in the even bins (m = 43) and 0.970
  // of it in bin 31 (m = 33).
  logic [3:0]       total_shift;
  logic             total_last;
  logic             total_odd;
  logic [CAP_W+5:0] total_low;

  assign total_last = total_bin == 5'd31;
  assign total_shift = total_last ? 4'd15 : 4'((total_bin + 5'd1) >> 1);
  assign total_odd = total_bin[0] && !total_last;
  assign total_low = total_last ? {6'b0, total_sum}
                                : {3'b0, total_sum, 3'b0} + {5'b0, total_sum, 1'b0} + {6'b0, total_sum};

  logic               scale_valid;
  logic [3:0]         scale_shift;
  logic [COUNT_W+1:0] scale_count;
  logic [CAP_W-1:0]   scale_sum;
  logic [CAP_W+5:0]   scale_flows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_shift <= '0;
      scale_count <= '0;
      scale_sum <= '0;
      scale_flows <= '0;
    end else begin
      scale_valid <= total_valid;
      scale_shift <= total_shift;
      scale_count <= total_count;
      scale_sum <= total_sum;
      scale_flows <= {1'b0, total_sum, 5'b0} + (total_odd ? {1'b0, total_sum, 5'b0} : total_low);
    end
  end

  // Rounded up before the shift
  logic               round_valid;
  logic [3:0]         round_shift;
  logic [COUNT_W+1:0] round_count;
  logic [CAP_W-1:0]   round_sum;
  logic [N_W:0]       round_flows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_shift <= '0;
      round_count <= '0;
      round_sum <= '0;
      round_flows <= '0;
    end else begin
      round_valid <= scale_valid;
      round_shift <= scale_shift;
      round_count <= scale_count;
      round_sum <= scale_sum;
      round_flows <= {1'b0, scale_flows, 2'b0} + ((N_W + 1)'(1) << scale_shift) - (N_W + 1)'(1);
    end
  end

  logic               shift_valid;
  logic [COUNT_W+1:0] shift_count;
  logic [CAP_W-1:0]   shift_sum;
  logic [N_W-1:0]     shift_flows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_count <= '0;
      shift_sum <= '0;
      shift_flows <= '0;
    end else begin
      shift_valid <= round_valid;
      shift_count <= round_count;
      shift_sum <= round_sum;
      shift_flows <= N_W'(round_flows >> round_shift);
    end
  end

  // Raised count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_count <= '0;
      beat_sum <= '0;
    end else begin
      beat_valid <= shift_valid;
      beat_count <= (shift_flows > N_W'(shift_count)) ? shift_flows : N_W'(shift_count);
      beat_sum <= shift_sum;
    end
  end

  // The slices stream in lockstep
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (hist_valid == '0 || hist_valid == '1);
    end
  end

endmodule
