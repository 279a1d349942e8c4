// Scan shift through the top's chains and the slices' chains behind them
`timescale 1ns/1ps
module top_scan_tb;

  logic        clk;
  logic [45:0] scan_in;
  logic [45:0] scan_out;

  scan_shift #(.CHAINS(46)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks shift at the same 10 ns
  fre_top u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .p0_desc_valid (1'b0),
    .p0_desc_data  (64'd0),
    .p1_desc_valid (1'b0),
    .p1_desc_data  (64'd0),
    .p2_desc_valid (1'b0),
    .p2_desc_data  (64'd0),
    .p3_desc_valid (1'b0),
    .p3_desc_data  (64'd0),
    .hclk          (clk),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
