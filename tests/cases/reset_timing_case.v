// Two output registers on a synchronized reset: one takes the synchronizer's output as its
// synchronous reset, the other a registered copy of it
module reset_timing_case (
  clk,
  rst_n,
  data,
  direct_out,
  copied_out
);
  input clk;
  input rst_n;
  input data;
  output direct_out;
  output copied_out;

  wire one;
  wire meta_n;
  wire meta;
  wire held_n;
  wire sync_rst_n;
  wire copy_rst_n;
  wire direct_d;
  wire copied_d;

  // Reset synchronizer
  TIEHIx1_ASAP7_75t_R tie_one (.H(one));
  DFFASRHQNx1_ASAP7_75t_R sync_meta (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(meta_n));
  INVx1_ASAP7_75t_R meta_inverter (.A(meta_n), .Y(meta));
  DFFASRHQNx1_ASAP7_75t_R sync_held (.CLK(clk), .D(meta), .RESETN(rst_n), .SETN(one), .QN(held_n));
  INVx1_ASAP7_75t_R held_inverter (.A(held_n), .Y(sync_rst_n));

  // Output register on the synchronizer's reset
  NAND2xp5_ASAP7_75t_R direct_gate (.A(sync_rst_n), .B(data), .Y(direct_d));
  DFFHQNx1_ASAP7_75t_R direct_reg (.CLK(clk), .D(direct_d), .QN(direct_out));

  // Registered copy of the reset, and the output register behind it
  DFFHQNx1_ASAP7_75t_R reset_copy (.CLK(clk), .D(held_n), .QN(copy_rst_n));
  NAND2xp5_ASAP7_75t_R copied_gate (.A(copy_rst_n), .B(data), .Y(copied_d));
  DFFHQNx1_ASAP7_75t_R copied_reg (.CLK(clk), .D(copied_d), .QN(copied_out));
endmodule
