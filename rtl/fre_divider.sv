// Non-restoring divider, one quotient bit per cycle, quotient saturated at all
// ones. The operands are loaded at start, so the caller need not hold them.
// It runs QUO_W + 1 steps that add or subtract the divisor by the sign of the
// remainder. The first step gives the bit above the quotient width, and a 1
// there ends the division with all ones.
module fre_divider #(
  parameter int NUM_W = 41,
  parameter int DEN_W = 36,
  parameter int QUO_W = 24
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [NUM_W-1:0] numerator,
  input  logic [DEN_W-1:0] denominator,

  output logic             done,
  output logic [QUO_W-1:0] quotient
);

  localparam int COUNT_W = $clog2(QUO_W + 2);
  localparam int REM_W = DEN_W + 2;

  logic               first_step;
  logic               running;
  logic [DEN_W-1:0]   divisor;
  logic [REM_W-1:0]   remainder;
  logic [QUO_W:0]     dividend_low;
  logic [COUNT_W-1:0] steps_left;

  // A negative remainder adds the divisor back in the next step, so no
  // restoring mux is needed. Both sums are formed and the sign only picks one
  // at the end, to keep its fanout off the adders.
  logic               negative;
  logic [REM_W-1:0]   shifted;
  logic [REM_W-1:0]   added;
  logic [REM_W-1:0]   subtracted;
  logic [REM_W-1:0]   result;
  logic               bit_set;

  assign negative = remainder[REM_W-1];
  assign shifted = {remainder[REM_W-2:0], dividend_low[QUO_W]};
  assign added = shifted + REM_W'(divisor);
  assign subtracted = shifted - REM_W'(divisor);
  assign result = negative ? added : subtracted;
  assign bit_set = !result[REM_W-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_step <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      quotient <= '0;
      divisor <= '0;
      remainder <= '0;
      dividend_low <= '0;
      steps_left <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        first_step <= 1'b1;
        running <= 1'b1;
        quotient <= '0;
        divisor <= denominator;
        remainder <= REM_W'(numerator[NUM_W-1:QUO_W+1]);
        dividend_low <= numerator[QUO_W:0];
        steps_left <= COUNT_W'(QUO_W + 1);
      end else if (running) begin
        first_step <= 1'b0;
        remainder <= result;
        dividend_low <= {dividend_low[QUO_W-1:0], 1'b0};
        steps_left <= steps_left - 1'b1;
        if (first_step && bit_set) begin
          quotient <= '1;
          running <= 1'b0;
          done <= 1'b1;
        end else begin
          quotient <= {quotient[QUO_W-2:0], bit_set};
          if (steps_left == COUNT_W'(1)) begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

endmodule
