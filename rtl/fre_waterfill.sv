// Water-filling unit. On each request the merged histogram is shifted into a
// 32-entry table, bin 0 first, while the flow count is summed. The scan then
// takes one bin every four cycles from the table head (terms, product,
// compare, decide), keeping the rate sum below the bin and the flow count at
// or above it, and stops at the first bin that fills the capacity. The fair
// rate follows the rules in order, dividing once when the bin leaves room.
module fre_waterfill
  import fre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          start,
  input  logic [CAP_W-1:0]              capacity,

  input  logic [PORTS-1:0]              hist_valid,
  input  logic [PORTS-1:0][COUNT_W-1:0] hist_count,
  input  logic [PORTS-1:0][SUM_W-1:0]   hist_sum,

  output logic                          busy,
  output logic [RATE_W-1:0]             fair_rate
);

  localparam int N_W = COUNT_W + 2;
  localparam int NGE_W = N_W + 5;
  localparam int SBELOW_W = CAP_W + 1;
  localparam int TERM_W = 42;
  localparam int NUM_W = CAP_W + 16;
  localparam int ENTRY_W = N_W + CAP_W;

  typedef enum logic [2:0] {
    IDLE,
    MERGE,
    TERMS,
    PRODUCT,
    COMPARE,
    DECIDE,
    DIVIDE
  } state_t;

  state_t state;

  // The table and the scan take a registered copy of the core reset, so that
  // their reset tree starts next to them and not at the synchronizer.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_rst_n <= 1'b0;
    end else begin
      unit_rst_n <= 1'b1;
    end
  end

  // Merge
  logic               beat_valid;
  logic [N_W-1:0]     beat_count;
  logic [CAP_W-1:0]   beat_sum;

  fre_waterfill_merge u_merge (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .hist_valid (hist_valid),
    .hist_count (hist_count),
    .hist_sum   (hist_sum),
    .beat_valid (beat_valid),
    .beat_count (beat_count),
    .beat_sum   (beat_sum)
  );

  // Table
  logic                table_shift;
  logic                table_clk;
  logic [ENTRY_W-1:0]  table_entry [BINS];
  logic [N_W-1:0]      head_count;
  logic [CAP_W-1:0]    head_sum;
  logic                advance;

  assign table_shift = (state == MERGE && beat_valid) || advance;

  fre_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (table_shift || !unit_rst_n),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!unit_rst_n) begin
      for (int i = 0; i < BINS; i++) begin
        table_entry[i] <= '0;
      end
    end else begin
      table_entry[0] <= {beat_count, beat_sum};
      for (int i = 1; i < BINS; i++) begin
        table_entry[i] <= table_entry[i-1];
      end
    end
  end

  assign {head_count, head_sum} = table_entry[BINS-1];

  // Scan terms: Nge(k) x hi(k) as two shifted copies of Nge. For k below 31,
  // hi(k) = lo(k + 1) is 2^p or 3 x 2^(p - 1), and hi(31) = 2^24 - 1. A copy
  // that does not fit in 42 bits makes the product larger than any C x 2^16.
  // The shifts of bin k are registered with k, off the path into the shifter.
  logic [4:0]            bin;
  logic [NGE_W-1:0]      flows_above;
  logic [SBELOW_W-1:0]   sum_below;
  logic [4:0]            high_shift;
  logic [4:0]            low_shift;
  logic                  low_used;
  logic                  last_bin;
  logic [4:0]            next_bin;
  logic [4:0]            next_edge_bin;
  logic [4:0]            next_high_shift;
  logic [NGE_W+23:0]     term_high_wide;
  logic [NGE_W+23:0]     term_low_wide;
  logic [TERM_W-1:0]     term_high;
  logic [TERM_W-1:0]     term_low;
  logic                  term_over;
  logic                  term_subtract;
  logic [CAP_W-1:0]      room;
  logic                  below_full;

  assign next_bin = start ? 5'd0 : bin + 5'd1;
  assign next_edge_bin = next_bin + 5'd1;
  assign next_high_shift = 5'd8 + {1'b0, next_edge_bin[4:1]};

  assign term_high_wide = (NGE_W+24)'(flows_above) << high_shift;
  assign term_low_wide = low_used ? (NGE_W+24)'(flows_above) << low_shift : '0;

  // Product and compare
  logic [TERM_W:0]  product;
  logic [40:0]      product_low;
  logic             product_big;
  logic             stop;

  assign product = term_subtract ? {1'b0, term_high} - {1'b0, term_low}
                                 : {1'b0, term_high} + {1'b0, term_low};

  // Divider
  logic              divide_start;
  logic              divide_done;
  logic [RATE_W-1:0] quotient;

  assign advance = (state == DECIDE) && !stop && !last_bin;
  assign divide_start = (state == DECIDE) && stop && capacity != '0 && flows_above != '0 && !below_full;

  fre_divider #(
    .NUM_W (NUM_W),
    .DEN_W (NGE_W),
    .QUO_W (RATE_W)
  ) u_divider (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .start       (divide_start),
    .numerator   ({room, 16'b0}),
    .denominator (flows_above),
    .done        (divide_done),
    .quotient    (quotient)
  );

  // The arithmetic runs every cycle on the held bin, and the sequence below
  // reads each stage one cycle after the stage before it has settled.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      term_high <= '0;
      term_low <= '0;
      term_over <= 1'b0;
      term_subtract <= 1'b0;
      room <= '0;
      below_full <= 1'b0;
      product_low <= '0;
      product_big <= 1'b0;
      stop <= 1'b0;
    end else begin
      term_high <= term_high_wide[TERM_W-1:0];
      term_low <= term_low_wide[TERM_W-1:0];
      term_over <= term_high_wide[NGE_W+23:TERM_W] != '0 || term_low_wide[NGE_W+23:TERM_W] != '0;
      term_subtract <= last_bin;
      room <= capacity - sum_below[CAP_W-1:0];
      below_full <= {1'b0, sum_below} >= {2'b00, capacity};
      product_low <= product[40:0];
      product_big <= term_over || product[TERM_W:41] != '0;
      stop <= product_big || below_full || product_low >= {room, 16'b0};
    end
  end

  // Bin edges
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      high_shift <= 5'd8;
      low_shift <= 5'd7;
      low_used <= 1'b1;
      last_bin <= 1'b0;
    end else if (start || advance) begin
      if (next_bin == 5'd31) begin
        high_shift <= 5'd24;
        low_shift <= 5'd0;
        low_used <= 1'b1;
        last_bin <= 1'b1;
      end else begin
        high_shift <= next_high_shift;
        low_shift <= next_high_shift - 5'd1;
        low_used <= next_edge_bin[0];
        last_bin <= 1'b0;
      end
    end
  end

  // Sequence
  logic [4:0] beats;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      state <= IDLE;
      beats <= '0;
      bin <= '0;
      flows_above <= '0;
      sum_below <= '0;
      fair_rate <= '1;
    end else if (start) begin
      state <= MERGE;
      beats <= '0;
      bin <= '0;
      flows_above <= '0;
      sum_below <= '0;
    end else begin
      case (state)
        MERGE: begin
          if (beat_valid) begin
            flows_above <= flows_above + NGE_W'(beat_count);
            beats <= beats + 1'b1;
            if (beats == 5'd31) begin
              state <= TERMS;
            end
          end
        end

        TERMS: begin
          state <= PRODUCT;
        end

        PRODUCT: begin
          state <= COMPARE;
        end

        COMPARE: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (!stop) begin
            if (last_bin) begin
              fair_rate <= '1;
              state <= IDLE;
            end else begin
              sum_below <= sum_below + SBELOW_W'(head_sum);
              flows_above <= flows_above - NGE_W'(head_count);
              bin <= next_bin;
              state <= TERMS;
            end
          end else if (capacity == '0) begin
            fair_rate <= '0;
            state <= IDLE;
          end else if (flows_above == '0) begin
            fair_rate <= '1;
            state <= IDLE;
          end else if (below_full) begin
            fair_rate <= '0;
            state <= IDLE;
          end else begin
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (divide_done) begin
            fair_rate <= quotient;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

endmodule
