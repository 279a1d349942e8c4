// Water-filling unit. On each request the merged histogram is shifted into a
// 32-entry table, bin 0 first, while the flow count is summed. The scan then
// takes one bin every four cycles from the table head (shift, carry-save sum,
// carry, decide), keeping the capacity left below the bin and the flow count at or
// above it, and stops at the first bin that fills the capacity. The fair rate
// follows the rules in order, dividing once when the bin leaves room. Bin 0 has
// no lower edge, so its test counts its flows by their sum and not at hi(0).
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

  // A raised count is below 2^25 x 2^8
  localparam int N_W = CAP_W + 8;
  localparam int NGE_W = N_W + 5;
  localparam int ROOM_W = CAP_W + 1;
  localparam int TERM_W = 42;
  localparam int OPERAND_W = TERM_W + 2;
  localparam int NUM_W = CAP_W + 16;
  localparam int ENTRY_W = N_W + CAP_W;

  typedef enum logic [2:0] {
    IDLE,
    MERGE,
    LOAD,
    TERMS,
    SUM,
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

  fre_waterfill_merge #(
    .N_W (N_W)
  ) u_merge (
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

  // Local copy of the capacity
  // It is loaded every cycle. The epoch scheduler changes it only in the cycle
  // after start, and the scan takes it at the end of the merge.
  logic [CAP_W-1:0] capacity_held;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      capacity_held <= '0;
    end else begin
      capacity_held <= capacity;
    end
  end

  // Bin edges
  // Nge(k) x hi(k) is the sum of two shifted copies of Nge, because hi(k) =
  // lo(k + 1) is 2^p or 3 x 2^(p - 1) for k below 31, and hi(31) = 2^24 - 1 is
  // a difference. The low copy is the high copy shifted right once, or Nge
  // itself in bin 31, so only the high copy needs a shifter. Its shift and
  // overflow mask for bin k are registered when the scan moves to k.
  logic [4:0]       bin;
  logic [4:0]       next_bin;
  logic [4:0]       next_edge_bin;
  logic [4:0]       next_high_shift;
  logic [4:0]       high_shift;
  logic             low_used;
  logic             last_bin;
  logic [NGE_W-1:0] high_mask;

  assign next_bin = start ? 5'd0 : bin + 5'd1;
  assign next_edge_bin = next_bin + 5'd1;
  assign next_high_shift = 5'd8 + {1'b0, next_edge_bin[4:1]};

  // Bits of Nge that carry the high copy to 2^42 or more
  function automatic logic [NGE_W-1:0] overflow_mask(input logic [4:0] shift);
    return {NGE_W{1'b1}} << (TERM_W - int'(shift));
  endfunction

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      high_shift <= 5'd8;
      low_used <= 1'b1;
      last_bin <= 1'b0;
      high_mask <= overflow_mask(5'd8);
    end else if (start || advance) begin
      if (next_bin == 5'd31) begin
        high_shift <= 5'd24;
        low_used <= 1'b1;
        last_bin <= 1'b1;
        high_mask <= overflow_mask(5'd24);
      end else begin
        high_shift <= next_high_shift;
        low_used <= next_edge_bin[0];
        last_bin <= 1'b0;
        high_mask <= overflow_mask(next_high_shift);
      end
    end
  end

  // Terms
  // The stop test Nge x hi(k) >= room x 2^16 is taken as the carry of
  // high copy + low copy + ~(room x 2^16) + 1, or for bin 31 of high copy + 1
  // + ~low copy + ~(room x 2^16) + 1. The three operands are added in carry-save
  // form and only the carry is resolved in the compare. The high copy's bit 0
  // is always 0 and takes the second 1 of bin 31.
  logic [NGE_W-1:0]     flows_total;
  logic [NGE_W-1:0]     flows_above;
  logic [ROOM_W-1:0]    room;
  logic [OPERAND_W-1:0] high_copy;
  logic [OPERAND_W-1:0] operand_high;
  logic [OPERAND_W-1:0] operand_low;
  logic [OPERAND_W-1:0] operand_room;
  logic [OPERAND_W-1:0] partial_sum;
  logic [OPERAND_W:0]   partial_carry;
  logic                 term_over;
  logic                 below_full;
  logic                 flows_zero;
  logic                 flows_none;
  logic                 capacity_zero;
  logic                 first_bin;

  assign operand_high = high_copy | OPERAND_W'(last_bin);
  assign operand_low = last_bin ? ~OPERAND_W'(flows_above) : low_used ? high_copy >> 1 : '0;
  assign operand_room = ~{{(OPERAND_W - NUM_W){1'b0}}, room[CAP_W-1:0], 16'b0};

  // Compare
  logic [OPERAND_W+1:0] total;
  logic                 reach;
  logic                 stop;

  assign total = {2'b00, partial_sum} + {1'b0, partial_carry};
  assign reach = last_bin ? total[OPERAND_W+1] : total[OPERAND_W];

  // Divider
  logic              divide_start;
  logic              divide_request;
  logic              divide_done;
  logic [RATE_W-1:0] quotient;

  assign first_bin = bin == 5'd0;
  assign advance = (state == DECIDE) && !stop && !last_bin;
  assign divide_start = (state == DECIDE) && stop && !capacity_zero
                        && (first_bin ? !flows_none : !flows_zero && !below_full);

  fre_divider #(
    .NUM_W (NUM_W),
    .DEN_W (NGE_W),
    .QUO_W (RATE_W)
  ) u_divider (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .start       (divide_request),
    .numerator   ({room[CAP_W-1:0], 16'b0}),
    .denominator (flows_above),
    .done        (divide_done),
    .quotient    (quotient)
  );

  // The start is registered, so the decision does not fan out to every
  // divider flop in the same cycle
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      divide_request <= 1'b0;
    end else begin
      divide_request <= divide_start;
    end
  end

  // The arithmetic runs every cycle on the held bin, and the sequence below
  // reads each stage one cycle after the stage before it has settled.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      high_copy <= '0;
      partial_sum <= '0;
      partial_carry <= '0;
      term_over <= 1'b0;
      below_full <= 1'b0;
      flows_zero <= 1'b0;
      stop <= 1'b0;
    end else begin
      high_copy <= OPERAND_W'(flows_above) << high_shift;
      partial_sum <= operand_high ^ operand_low ^ operand_room;
      partial_carry <= {(operand_high & operand_low) | (operand_high & operand_room) | (operand_low & operand_room), 1'b1};
      term_over <= (flows_above & high_mask) != '0;
      below_full <= room[ROOM_W-1] || room == '0;
      flows_zero <= flows_above == '0;
      stop <= term_over || below_full || reach;
    end
  end

  // Sequence
  // The merge sums the flows in a register of its own, so that neither adder
  // of the flow count has a select in front of it. room is C - Sbelow(k) as a
  // signed count. It stays above -2^25, because the scan stops at the first
  // bin where it is 0 or less.
  // Bin 0 is tested with bin 1's room and flows, which the load takes from the
  // table head, so the scan leaves both as they are when it moves to bin 1.
  // When the scan stops at bin 0, the rules and the divider take C and
  // Nge(0) again.
  logic [4:0] beats;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      state <= IDLE;
      beats <= '0;
      bin <= '0;
      flows_total <= '0;
      flows_above <= '0;
      room <= '0;
      capacity_zero <= 1'b0;
      flows_none <= 1'b0;
      fair_rate <= '1;
    end else if (start) begin
      state <= MERGE;
      beats <= '0;
      bin <= '0;
      flows_total <= '0;
    end else begin
      case (state)
        MERGE: begin
          if (beat_valid) begin
            flows_total <= flows_total + NGE_W'(beat_count);
            beats <= beats + 1'b1;
            if (beats == 5'd31) begin
              state <= LOAD;
            end
          end
        end

        LOAD: begin
          flows_above <= flows_total - NGE_W'(head_count);
          room <= ROOM_W'(capacity_held) - ROOM_W'(head_sum);
          capacity_zero <= capacity_held == '0;
          flows_none <= flows_total == '0;
          state <= TERMS;
        end

        TERMS: begin
          state <= SUM;
        end

        SUM: begin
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
              if (!first_bin) begin
                room <= room - ROOM_W'(head_sum);
                flows_above <= flows_above - NGE_W'(head_count);
              end
              bin <= next_bin;
              state <= TERMS;
            end
          end else if (capacity_zero) begin
            fair_rate <= '0;
            state <= IDLE;
          end else if (first_bin) begin
            if (flows_none) begin
              fair_rate <= '1;
              state <= IDLE;
            end else begin
              room <= ROOM_W'(capacity_held);
              flows_above <= flows_total;
              state <= DIVIDE;
            end
          end else if (flows_zero) begin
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
