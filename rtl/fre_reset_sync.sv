// Reset synchronizer: asynchronous assert, release after two edges, bypassed in test
module fre_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;
  logic bypass_set_n;

  // In test the last stage is set asynchronously while arst_n is high, so it follows arst_n
  // at once. The bypass acts on the flop's set pin rather than through a mux after it, because
  // a mux would put arst_n into the logic of every register that the reset reaches.
  assign bypass_set_n = !(test_mode && arst_n);

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
    end else begin
      meta <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge arst_n or negedge bypass_set_n) begin
    if (!arst_n) begin
      held <= 1'b0;
    end else if (!bypass_set_n) begin
      held <= 1'b1;
    end else begin
      held <= meta;
    end
  end

  assign rst_n = held;

endmodule
