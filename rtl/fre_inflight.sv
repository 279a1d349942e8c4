// In-flight table: every slot from issue to its write command, and the youngest older writer of an index
module fre_inflight
  import fre_pkg::*;
  import fre_lane_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               slot,
  input  slot_t              issued,
  output slot_t [DEPTH:0]    entry,
  output logic  [DEPTH:1]    match
);

  // Entry d holds the slot issued d slots ago, at its offsets 2d and 2d + 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
    end else if (slot) begin
      entry <= {entry[DEPTH-1:0], issued};
    end
  end

  // Youngest older writer of the same index
  logic [DEPTH:1] hit;
  logic [DEPTH:1] youngest;

  always_comb begin
    for (int d = 1; d <= DEPTH; d++) begin
      hit[d] = (entry[d].descriptor || entry[d].ager)
        && {entry[d].bank, entry[d].row} == {entry[0].bank, entry[0].row};
    end
  end

  always_comb begin
    youngest = '0;
    for (int d = DEPTH; d >= 1; d--) begin
      if (hit[d]) begin
        youngest = '0;
        youngest[d] = 1'b1;
      end
    end
  end

  // Compared in offset 0, held through offset 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
    end else if (!slot) begin
      match <= youngest;
    end
  end

endmodule
