// Lane stage register behind a clock gate opened by the slot's valid bit
module fre_lane_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  // The gate opens during reset so that the synchronous reset reaches the flops
  fre_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
