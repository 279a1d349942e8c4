// Drop test and histogram weight from the second reciprocal, 1 / max(rate', 1).
// ratio = fair x (1 / rate') saturates at 1.0, and the descriptor is dropped when
// dropping is enabled, rate' is above the fair rate and the lane's random value is
// below 1 - ratio. The decision and histogram registers are zero outside their
// valid cycle, so the slice can merge its two lanes with an OR.
module fre_drop_test
  import fre_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           slice_id,
  input  logic [20:18]         descriptor,

  input  logic [17:0]          recip,
  input  logic [4:0]           recip_shift,
  input  logic [RATE_W-1:0]    fair_rate_18,
  input  logic [LEN_W-1:0]     length_18,

  input  logic                 drop_enable_20,
  input  logic                 above_20,
  input  logic [4:0]           bin_20,
  input  logic                 epoch_bank_20,
  input  logic [TAG_W-1:0]     tag_20,
  input  logic [LEN_W-1:0]     length_20,

  output logic                 dec_valid,
  output logic                 dec_drop,
  output logic [TAG_W-1:0]     dec_tag,
  output logic                 hist_valid,
  output logic                 hist_bank,
  output logic [4:0]           hist_bin,
  output logic [COUNT_INC_W-1:0] hist_count_inc,
  output logic [22:0]          hist_sum_inc,
  output logic                 dropped
);

  // Products with the reciprocal, each as three partial products of six bits of R2
  logic [2:0][29:0] fair_part_next;
  logic [2:0][22:0] length_part_next;
  logic [2:0][29:0] fair_part;
  logic [2:0][22:0] length_part;
  logic [4:0] shift_19;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      fair_part_next[j] = 30'(fair_rate_18) * 30'(recip[6 * j +: 6]);
      length_part_next[j] = 23'(length_18) * 23'(recip[6 * j +: 6]);
    end
  end

  fre_lane_stage #(
    .WIDTH (3 * 30 + 3 * 23 + 5)
  ) u_products (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (descriptor[18]),
    .d       ({fair_part_next, length_part_next, recip_shift}),
    .q       ({fair_part, length_part, shift_19})
  );

  logic [41:0] fair_product;
  logic [34:0] length_product;

  assign fair_product = ({12'b0, fair_part[2]} << 12) + ({12'b0, fair_part[1]} << 6) + 42'(fair_part[0]);
  assign length_product = ({12'b0, length_part[2]} << 12) + ({12'b0, length_part[1]} << 6) + 35'(length_part[0]);

  // Ratio and count weight, each saturated
  logic [41:0] ratio_wide;
  logic [16:0] ratio_next;
  logic [39:0] count_wide;
  logic [COUNT_INC_W-1:0] count_next;
  logic [16:0] ratio;
  logic [COUNT_INC_W-1:0] count;

  assign ratio_wide = fair_product >> (5'd24 - shift_19);
  assign ratio_next = ratio_wide > 42'h10000 ? 17'h10000 : ratio_wide[16:0];
  assign count_wide = 40'((58'(length_product) << shift_19) >> 18);
  assign count_next = |count_wide[39:COUNT_INC_W] ? COUNT_INC_W'(COUNT_INC_MAX) : count_wide[COUNT_INC_W-1:0];

  fre_lane_stage #(
    .WIDTH (17 + COUNT_INC_W)
  ) u_weights (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (descriptor[19]),
    .d       ({ratio_next, count_next}),
    .q       ({ratio, count})
  );

  // Random value, advanced once per descriptor
  logic [15:0] random;

  fre_lfsr #(
    .LANE (LANE)
  ) u_lfsr (
    .clk      (clk),
    .rst_n    (rst_n),
    .slice_id (slice_id),
    .advance  (descriptor[19]),
    .state    (random)
  );

  // Decision: random < 2^16 - ratio
  logic drop;

  assign drop = drop_enable_20 && above_20 && 18'(random) + 18'(ratio) < 18'h10000;

  // Output registers, cleared in the cycle after a pulse
  logic valid;

  assign valid = descriptor[20];

  logic [LEN_W-1:0] sum_length;

  assign hist_sum_inc = {sum_length, 6'b0};

  fre_lane_stage #(
    .WIDTH (2 + TAG_W + 2 + 5 + COUNT_INC_W + LEN_W)
  ) u_outputs (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (valid || dec_valid),
    .d       ({valid, valid && drop, valid ? tag_20 : '0,
               valid, valid && epoch_bank_20, valid ? bin_20 : '0,
               valid ? count : '0, valid ? length_20 : '0}),
    .q       ({dec_valid, dec_drop, dec_tag,
               hist_valid, hist_bank, hist_bin,
               hist_count_inc, sum_length})
  );

  // Kept for the drop count at the write command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (valid) begin
      dropped <= drop;
    end
  end

endmodule
