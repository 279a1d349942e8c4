// Shift driver and checker for the scan chains of one level
module scan_shift #(
  parameter int CHAINS = 10,
  parameter int CYCLES = 1756
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime HALF_PERIOD = 5ns;

  bit   sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  bit [31:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04c11db7 : 32'h0);
    return lfsr[chain][0];
  endfunction

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    clk = 1'b0;

    // A seed of its own for every chain, so that swapped or joined chains show
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e3779b9 * (seed * CHAINS + chain + 1);
      if (lfsr[chain] == 0) lfsr[chain] = 32'h1;
      sent[chain][0] = next_bit(chain);
      scan_in[chain] = sent[chain][0];
    end

    // Edge n captures bit n, and the output is sampled half a period after it
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle + 1 < CYCLES) begin
          sent[chain][cycle + 1] = next_bit(chain);
          scan_in[chain] = sent[chain][cycle + 1];
        end
      end
    end

    // Every flop starts unknown, so the first known output gives the length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int first = -1;
      automatic int mismatches = 0;
      automatic bit inverted;
      for (int cycle = 0; cycle < CYCLES && first < 0; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) first = cycle;
      end
      if (first < 0) begin
        $display("CHAIN %0d NO_OUTPUT", chain);
        continue;
      end
      inverted = seen[chain][first] ^ sent[chain][0];
      for (int cycle = first; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - first] ^ inverted)) mismatches++;
      end
      $display("CHAIN %0d LENGTH %0d INVERTED %0d MISMATCHES %0d CHECKED %0d",
               chain, first + 1, inverted, mismatches, CYCLES - first);
    end
    $display("SCAN SHIFT DONE chains %0d cycles %0d", CHAINS, CYCLES);
    $finish;
  end

endmodule
