// One histogram bin behind its own clock gate
module fre_hist_bin
  import fre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               load,
  input  logic [COUNT_W-1:0] load_count,
  input  logic [SUM_W-1:0]   load_sum,

  output logic [COUNT_W-1:0] count,
  output logic [SUM_W-1:0]   sum
);

  logic gclk;

  // The gate opens during reset so that the synchronous clear reaches the bin
  fre_clock_gate u_gate (
    .clk     (clk),
    .enable  (load || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      count <= '0;
      sum <= '0;
    end else begin
      count <= load_count;
      sum <= load_sum;
    end
  end

endmodule
