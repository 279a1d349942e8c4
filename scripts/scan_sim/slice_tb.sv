// Scan shift through the slice's ten chains
`timescale 1ns/1ps
module slice_scan_tb;

  logic       clk;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  scan_shift #(.CHAINS(10)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  fre_slice u_dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .slice_id         (2'd0),
    .desc_valid       (1'b0),
    .desc_data        (64'd0),
    .desc_stamp       (20'd0),
    .time_stamp       (20'd0),
    .hist_req         (1'b0),
    .par_valid        (1'b0),
    .par_fair_rate    (24'd0),
    .par_window_shift (5'd0),
    .par_drop_enable  (1'b0),
    .par_stamp        (20'd0),
    .probe_valid      (1'b0),
    .probe_index      (12'd0),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
