// Rate update rate' = min(2^24 - 1, ((rate x q) >> 16) + c), with q and c from the first reciprocal.
// The multiply-add is a two-cycle loop: the rate input of a descriptor is the rate'
// of the youngest older descriptor of its index, taken from the loop register when
// that one issued one slot earlier and from the rate history when two to four slots
// earlier. Ager and probe slots pass their rate through with q = 1.0 and c = 0.
module fre_rate_update
  import fre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [10:7]              live,
  input  logic [4:1]               history_live,
  input  logic                     descriptor_7,
  input  logic                     descriptor_9,

  input  logic [17:0]              recip,
  input  logic [4:0]               recip_shift,
  input  logic [KSHIFT_W-1:0]      window_shift_7,
  input  logic [LEN_W-1:0]         length_8,
  input  logic [RATE_W-1:0]        rate_8,
  input  logic [3:0]               distance_8,
  input  logic [KSHIFT_W-1:0]      window_shift_9,

  output logic [4:0][RATE_W-1:0]   history
);

  localparam logic [RATE_W-1:0] RATE_MAX = '1;

  // q = W / (elapsed + W)
  logic [4:0] q_shift;
  logic [16:0] q_next;
  logic [16:0] q;

  assign q_shift = 5'(24 - 32'(window_shift_7) - 32'(recip_shift));
  assign q_next = descriptor_7 ? 17'(recip >> q_shift) : 17'h10000;

  fre_lane_stage #(
    .WIDTH (17)
  ) u_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[7]),
    .d       (q_next),
    .q       (q)
  );

  // Length times q, and the rate from two to four slots back
  logic [33:0] length_q_next;
  logic [33:0] length_q;
  logic [RATE_W-1:0] rate_next;
  logic [RATE_W-1:0] rate_9;
  logic near_next;
  logic near;

  assign length_q_next = 34'(length_8) * 34'(q);
  assign near_next = distance_8 == 4'd1;

  always_comb begin
    case (distance_8)
      4'd2: rate_next = history[0];
      4'd3: rate_next = history[1];
      4'd4: rate_next = history[2];
      default: rate_next = rate_8;
    endcase
  end

  fre_lane_stage #(
    .WIDTH (34 + RATE_W)
  ) u_length_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[8]),
    .d       ({length_q_next, rate_next}),
    .q       ({length_q, rate_9})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near <= 1'b0;
    end else if (live[8]) begin
      near <= near_next;
    end
  end

  // Loop, first half: the previous slot's rate' straight from the loop register.
  // The product is kept as two partial products to leave the final carry chain to the second half.
  logic [RATE_W-1:0] rate_in;
  logic [32:0] product_high;
  logic [31:0] product_low;
  logic [33:0] c_wide;
  logic [RATE_W-1:0] c_next;
  logic [32:0] partial_high;
  logic [31:0] partial_low;
  logic [RATE_W-1:0] c;

  assign rate_in = near ? history[0] : rate_9;
  assign product_high = 33'(rate_in) * 33'(q[16:8]);
  assign product_low = 32'(rate_in) * 32'(q[7:0]);
  assign c_wide = length_q >> window_shift_9;
  assign c_next = !descriptor_9 ? '0 : |c_wide[33:RATE_W] ? RATE_MAX : c_wide[RATE_W-1:0];

  fre_lane_stage #(
    .WIDTH (33 + 32 + RATE_W)
  ) u_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[9]),
    .d       ({product_high, product_low, c_next}),
    .q       ({partial_high, partial_low, c})
  );

  // Loop, second half: (rate x q + c x 2^16) >> 16, saturated
  logic [RATE_W+1:0] sum;
  logic [RATE_W-1:0] rate_next_10;

  assign sum = 26'(({1'b0, partial_high, 8'b0} + 42'(partial_low) + {2'b0, c, 16'b0}) >> 16);
  assign rate_next_10 = |sum[RATE_W+1:RATE_W] ? RATE_MAX : sum[RATE_W-1:0];

  fre_lane_stage #(
    .WIDTH (RATE_W)
  ) u_rate (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[10]),
    .d       (rate_next_10),
    .q       (history[0])
  );

  // History up to the write command, at offsets 12 to 20
  for (genvar h = 1; h < 5; h++) begin : g_history
    fre_lane_stage #(
      .WIDTH (RATE_W)
    ) u_history (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (history_live[h]),
      .d       (history[h - 1]),
      .q       (history[h])
    );
  end

endmodule
