// Top of the spine counter proof. Every step is half a clock period, test_mode is 0, and every
// other input is free, apart from the core reset.
module spine_counters_top;

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // Core reset, low at the start and for at least 16 clock cycles (32 steps) each time it falls,
  // which is the specification's minimum. It can fall and rise in either half of a cycle.
  wire rst_n;
  reg rst_n_before = 1'b0;
  reg [5:0] low_steps = 6'd0;

  always @($global_clock) begin
    rst_n_before <= rst_n;
    low_steps <= rst_n ? 6'd0 : low_steps + (low_steps != 6'd32);
  end

  always @* begin
    if (!rst_n_before && low_steps < 6'd32) assume (!rst_n);
  end

  // The registers of the two copies start from free values of their own, so the outputs are
  // compared from the second clock edge on, by which the reset has reached every register that
  // drives an output.
  reg [1:0] edges = 2'd0;
  always @(posedge clk) edges <= edges + (edges != 2'd2);

  spine_counters u_spine_counters (
    .clk     (clk),
    .rst_n   (rst_n),
    .compare (edges == 2'd2)
  );

endmodule
