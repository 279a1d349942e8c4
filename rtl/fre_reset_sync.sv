// Reset synchronizer: asynchronous assert, release after two edges, bypassed in test
module fre_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Bypass in test so that scan controls the reset directly. held is cleared at once by arst_n,
  // so an OR of it with arst_n gated by test_mode follows arst_n both ways in test. Unlike a
  // mux, this leaves no term in which arst_n passes while test_mode is 0, so with test_mode
  // tied low the raw reset reaches nothing but the two flops.
  assign rst_n = held || (test_mode && arst_n);

endmodule
