// The reciprocal and its edited copy agree in shift always, and in value once the first result is out
module recip_stages (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [23:0] x
);

  logic [17:0] recip;
  logic [4:0] shift;
  logic [17:0] edited_recip;
  logic [4:0] edited_shift;
  logic ready;

  fre_recip u_recip (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .valid   (valid),
    .x       (x),
    .recip   (recip),
    .shift   (shift)
  );

  fre_recip_edited u_edited (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .valid   (valid),
    .x       (x),
    .recip   (edited_recip),
    .shift   (edited_shift)
  );

  fre_recip_ready u_ready (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (valid),
    .ready (ready)
  );

  same_shift: assert property (@(posedge clk) disable iff (!rst_n) edited_shift == shift);
  same_recip: assert property (@(posedge clk) disable iff (!rst_n) !ready || edited_recip == recip);

endmodule
