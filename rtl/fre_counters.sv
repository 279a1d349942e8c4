// Per-port counts of accepted descriptors and of drops, wrapping at 2^32
module fre_counters
  import fre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PORTS-1:0]       desc_accepted,
  input  logic [PORTS-1:0]       desc_dropped,
  output logic [PORTS-1:0][31:0] desc_count,
  output logic [PORTS-1:0][31:0] drop_count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= '0;
      drop_count <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (desc_accepted[port]) begin
          desc_count[port] <= desc_count[port] + 32'd1;
        end
        if (desc_dropped[port]) begin
          drop_count[port] <= drop_count[port] + 32'd1;
        end
      end
    end
  end

endmodule
