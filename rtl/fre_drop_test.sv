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
  input  logic [18:16]         descriptor,

  input  logic [17:0]          recip,
  input  logic [4:0]           recip_shift,
  input  logic [RATE_W-1:0]    fair_rate_16,
  input  logic [LEN_W-1:0]     length_16,

  input  logic                 drop_enable_18,
  input  logic                 above_18,
  input  logic [4:0]           bin_18,
  input  logic                 epoch_bank_18,
  input  logic [TAG_W-1:0]     tag_18,
  input  logic [LEN_W-1:0]     length_18,

  output logic                 dec_valid,
  output logic                 dec_drop,
  output logic [TAG_W-1:0]     dec_tag,
  output logic                 hist_valid,
  output logic                 hist_bank,
  output logic [4:0]           hist_bin,
  output logic [19:0]          hist_count_inc,
  output logic [22:0]          hist_sum_inc,
  output logic                 dropped
);

  // Products with the reciprocal
  logic [41:0] fair_product;
  logic [34:0] length_product;
  logic [4:0] shift_17;

  fre_lane_stage #(
    .WIDTH (42 + 35 + 5)
  ) u_products (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (descriptor[16]),
    .d       ({42'(fair_rate_16) * 42'(recip), 35'(length_16) * 35'(recip), recip_shift}),
    .q       ({fair_product, length_product, shift_17})
  );

  // Ratio and count weight, each saturated
  logic [41:0] ratio_wide;
  logic [16:0] ratio_next;
  logic [39:0] count_wide;
  logic [19:0] count_next;
  logic [16:0] ratio;
  logic [19:0] count;

  assign ratio_wide = fair_product >> (5'd24 - shift_17);
  assign ratio_next = ratio_wide > 42'h10000 ? 17'h10000 : ratio_wide[16:0];
  assign count_wide = 40'((58'(length_product) << shift_17) >> 18);
  assign count_next = |count_wide[39:19] ? 20'(COUNT_INC_MAX) : {1'b0, count_wide[18:0]};

  fre_lane_stage #(
    .WIDTH (17 + 20)
  ) u_weights (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (descriptor[17]),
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
    .advance  (descriptor[17]),
    .state    (random)
  );

  // Decision: random < 2^16 - ratio
  logic drop;

  assign drop = drop_enable_18 && above_18 && 18'(random) + 18'(ratio) < 18'h10000;

  // Output registers, cleared in the cycle after a pulse
  logic valid;

  assign valid = descriptor[18];

  logic [LEN_W-1:0] sum_length;

  assign hist_sum_inc = {sum_length, 6'b0};

  fre_lane_stage #(
    .WIDTH (2 + TAG_W + 2 + 5 + 20 + LEN_W)
  ) u_outputs (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (valid || dec_valid),
    .d       ({valid, valid && drop, valid ? tag_18 : '0,
               valid, valid && epoch_bank_18, valid ? bin_18 : '0,
               valid ? count : '0, valid ? length_18 : '0}),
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
