// Restoring divider, one quotient bit per cycle, quotient saturated at all ones.
// The first cycle compares the numerator's bits above the quotient width with
// the divisor, which tells at once whether the quotient fits. The divisor must
// be held from start until done.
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

  localparam int COUNT_W = $clog2(QUO_W + 1);
  localparam int HIGH_W = NUM_W - QUO_W;

  logic               running;
  logic [DEN_W-1:0]   remainder;
  logic [QUO_W-1:0]   dividend_low;
  logic [COUNT_W-1:0] steps_left;
  logic [HIGH_W-1:0]  dividend_high;
  logic [DEN_W:0]     shifted;
  logic [DEN_W+1:0]   trial;
  logic               bit_set;

  assign dividend_high = numerator[NUM_W-1:QUO_W];
  assign shifted = {remainder, dividend_low[QUO_W-1]};
  assign trial = {1'b0, shifted} - {2'b00, denominator};
  assign bit_set = !trial[DEN_W+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      quotient <= '0;
      remainder <= '0;
      dividend_low <= '0;
      steps_left <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        quotient <= '0;
        dividend_low <= numerator[QUO_W-1:0];
        steps_left <= COUNT_W'(QUO_W);
        if (DEN_W'(dividend_high) >= denominator) begin
          quotient <= '1;
          running <= 1'b0;
          done <= 1'b1;
          remainder <= '0;
        end else begin
          running <= 1'b1;
          remainder <= DEN_W'(dividend_high);
        end
      end else if (running) begin
        if (bit_set) begin
          remainder <= trial[DEN_W-1:0];
        end else begin
          remainder <= shifted[DEN_W-1:0];
        end
        quotient <= {quotient[QUO_W-2:0], bit_set};
        dividend_low <= {dividend_low[QUO_W-2:0], 1'b0};
        steps_left <= steps_left - 1'b1;
        if (steps_left == COUNT_W'(1)) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
