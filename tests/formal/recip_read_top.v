// Tops of the reciprocal proofs. Every step is half a clock period, the reset is registered
// as in the slice and low at the start, and every other input is free.

// One lane under the issue phase of the slice; which lane is left open
module lane_reads_top;

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  wire reset_in;
  reg rst_q = 1'b0;
  always @(posedge clk) rst_q <= reset_in;

  (* anyconst *) reg lane;
  reg phase;
  always @(posedge clk) phase <= rst_q ? !phase : 1'b0;

  fre_lane u_lane (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (1'b0),
    .slot    (phase == lane)
  );

endmodule

// The reciprocal as written beside its edited copy, both fed the same inputs
module recip_stages_top;

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  wire reset_in;
  reg rst_q = 1'b0;
  always @(posedge clk) rst_q <= reset_in;

  recip_stages u_stages (
    .clk   (clk),
    .rst_n (rst_q)
  );

endmodule
