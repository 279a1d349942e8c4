// Ageing walk over the lane's entries, bank-major, with its slot counter
module fre_ager (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_done,
  input  logic       slot,
  input  logic       taken,
  output logic       forced,
  output logic [2:0] bank,
  output logic [7:0] row
);

  logic [5:0] waiting;

  // A slot is forced once 63 slots in a row went elsewhere
  assign forced = &waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      {bank, row} <= '0;
    end else if (slot && init_done) begin
      if (taken) begin
        waiting <= '0;
        {bank, row} <= {bank, row} + 11'd1;
      end else begin
        waiting <= waiting + 6'd1;
      end
    end
  end

endmodule
