// Rate update rate' = min(2^24 - 1, ((rate x q + 2^23) >> 24) + c), with q = 1 - p from the first reciprocal.
// p = elapsed / (elapsed + W) takes offsets 7 to 9 and c = L x q / W offsets 10 and 11,
// each product in one stage and its sum in the next. Both products with q are taken as
// a shift minus a product with p. The multiply-add is a two-cycle loop in offsets 12 and
// 13, whose rate input is the rate' of the youngest older descriptor of the index: from
// the loop register one slot back, from the rate history two to five slots back. Ager
// and probe slots get p = 0 and c = 0.
module fre_rate_update
  import fre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [13:7]              live,
  input  logic [4:1]               history_live,
  input  logic                     descriptor_9,
  input  logic                     descriptor_11,

  input  logic [17:0]              recip,
  input  logic [4:0]               recip_shift,
  input  logic [STAMP_W-1:0]       elapsed_7,
  input  logic [LEN_W-1:0]         length_10,
  input  logic [KSHIFT_W-1:0]      window_shift_11,
  input  logic [RATE_W-1:0]        rate_11,
  input  logic [3:0]               distance_11,

  output logic [4:0][RATE_W-1:0]   history
);

  localparam logic [RATE_W-1:0] RATE_MAX = '1;

  // elapsed x R1 as three partial products of six bits of R1 each
  logic [2:0][25:0] elapsed_part_next;
  logic [2:0][25:0] elapsed_part;
  logic [3:0] p_shift_8;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      elapsed_part_next[j] = 26'(elapsed_7) * 26'(recip[6 * j +: 6]);
    end
  end

  fre_lane_stage #(
    .WIDTH (3 * 26 + 4)
  ) u_elapsed_r (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[7]),
    .d       ({elapsed_part_next, 4'(5'd16 - recip_shift)}),
    .q       ({elapsed_part, p_shift_8})
  );

  logic [37:0] elapsed_r;
  logic [3:0] p_shift;

  fre_lane_stage #(
    .WIDTH (38 + 4)
  ) u_elapsed_sum (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[8]),
    .d       ({({12'b0, elapsed_part[2]} << 12) + ({12'b0, elapsed_part[1]} << 6) + 38'(elapsed_part[0]), p_shift_8}),
    .q       ({elapsed_r, p_shift})
  );

  // p = (elapsed x R1) >> (16 - lz), below 2^24 for every elapsed time and window
  logic [23:0] p;

  fre_lane_stage #(
    .WIDTH (24)
  ) u_p (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[9]),
    .d       (descriptor_9 ? 24'(elapsed_r >> p_shift) : '0),
    .q       (p)
  );

  // L x p as three partial products of eight bits of p each; p moves on to the loop
  logic [2:0][24:0] length_part_next;
  logic [2:0][24:0] length_part;
  logic [23:0] p_11;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      length_part_next[j] = 25'(length_10) * 25'(p[8 * j +: 8]);
    end
  end

  fre_lane_stage #(
    .WIDTH (3 * 25 + 24)
  ) u_length_p (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[10]),
    .d       ({length_part_next, p}),
    .q       ({length_part, p_11})
  );

  // c = (L x 2^24 - L x p + 2^(k + 7)) >> (k + 8), saturated
  logic [41:0] length_q;
  logic [41:0] c_wide;
  logic [RATE_W-1:0] c_next;

  assign length_q = (42'(length_10) << 24) + (42'd1 << (window_shift_11 + 5'd7))
                  - (({17'b0, length_part[2]} << 16) + ({17'b0, length_part[1]} << 8) + 42'(length_part[0]));
  assign c_wide = length_q >> (window_shift_11 + 5'd8);
  assign c_next = !descriptor_11 ? '0 : |c_wide[41:RATE_W] ? RATE_MAX : c_wide[RATE_W-1:0];

  // Rate from two to five slots back; one slot back is taken in the loop itself
  logic [RATE_W-1:0] rate_next;
  logic [RATE_W-1:0] c;
  logic [RATE_W-1:0] rate_12;
  logic near;
  logic [23:0] p_12;

  always_comb begin
    case (distance_11)
      4'd2: rate_next = history[0];
      4'd3: rate_next = history[1];
      4'd4: rate_next = history[2];
      4'd5: rate_next = history[3];
      default: rate_next = rate_11;
    endcase
  end

  fre_lane_stage #(
    .WIDTH (RATE_W + RATE_W + 1 + 24)
  ) u_share (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[11]),
    .d       ({c_next, rate_next, distance_11 == 4'd1, p_11}),
    .q       ({c, rate_12, near, p_12})
  );

  // Loop, first half: rate x p as four partial products of six bits of p each.
  // The loop register is a copy of history[0] that feeds only this multiplier, to keep its fan-out low.
  logic [RATE_W-1:0] rate_loop;
  logic [RATE_W-1:0] rate_in;
  logic [3:0][29:0] product_next;
  logic [3:0][29:0] product;
  logic [RATE_W-1:0] rate_13;

  assign rate_in = near ? rate_loop : rate_12;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      product_next[j] = 30'(rate_in) * 30'(p_12[6 * j +: 6]);
    end
  end

  fre_lane_stage #(
    .WIDTH (4 * 30 + RATE_W)
  ) u_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[12]),
    .d       ({product_next, rate_in}),
    .q       ({product, rate_13})
  );

  // Loop, second half: ((rate + c) x 2^24 + 2^23 - rate x p) >> 24, saturated
  logic [RATE_W:0] sum;
  logic [RATE_W-1:0] rate_next_13;

  assign sum = 25'(({25'(rate_13) + 25'(c), 24'h800000}
                    - (({19'b0, product[3]} << 18) + ({19'b0, product[2]} << 12)
                       + ({19'b0, product[1]} << 6) + 49'(product[0]))) >> 24);
  assign rate_next_13 = sum[RATE_W] ? RATE_MAX : sum[RATE_W-1:0];

  fre_lane_stage #(
    .WIDTH (2 * RATE_W)
  ) u_rate (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[13]),
    .d       ({rate_next_13, rate_next_13}),
    .q       ({history[0], rate_loop})
  );

  // History up to the write command, at offsets 15 to 22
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
