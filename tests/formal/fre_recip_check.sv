// Reads of each lane's reciprocal before its first result, bound into fre_lane by the reciprocal proofs
module fre_recip_ready (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  output logic ready
);

  // High from the fourth cycle after the first input that follows a reset
  logic [2:0] passed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed <= '0;
      ready <= 1'b0;
    end else begin
      passed <= {passed[1:0], valid};
      ready <= ready || passed[2];
    end
  end

endmodule

// Until the first result is out, the reciprocal's output only reaches the p product of an
// ager or probe slot in offset 7. Its elapsed time must then be 0, so the product is 0 for
// any output, and the drop test must not read at all. The mutant proofs rely on this.
module fre_recip_check
  import fre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic               descriptor_18,
  input  logic [STAMP_W-1:0] elapsed_6
);

  logic ready;

  fre_recip_ready u_ready (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (valid),
    .ready (ready)
  );

  recip_unread_elapsed: assert property (@(posedge clk) disable iff (!rst_n) ready || elapsed_6 == '0)
    else $error("reciprocal read before its first result with elapsed time %0d", elapsed_6);

  recip_unread_drop: assert property (@(posedge clk) disable iff (!rst_n) ready || !descriptor_18)
    else $error("drop test reads the reciprocal before its first result");

endmodule

bind fre_lane fre_recip_check u_recip_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .valid         (u_recip.valid),
  .descriptor_18 (descriptor[18]),
  .elapsed_6     (elapsed_6)
);
