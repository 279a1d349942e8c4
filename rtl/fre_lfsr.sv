// Lane random source: x^16 + x^14 + x^13 + x^11 + 1, sixteen steps per advance
module fre_lfsr #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,
  input  logic        advance,
  output logic [15:0] state
);

  function automatic logic [15:0] leap(input logic [15:0] value);
    logic [15:0] next;
    next = value;
    for (int step = 0; step < 16; step++) begin
      next = {next[14:0], next[15] ^ next[13] ^ next[12] ^ next[10]};
    end
    return next;
  endfunction

  logic [15:0] seed;

  assign seed = 16'hACE1 ^ {slice_id, 1'(LANE), 13'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= seed;
    end else if (advance) begin
      state <= leap(state);
    end
  end

endmodule
