// Core timestamp counter and the registered ready of the four slices
module fre_timestamp
  import fre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [PORTS-1:0]   init_done,
  output logic               core_ready_next,
  output logic               core_ready,
  output logic [STAMP_W-1:0] time_count
);

  assign core_ready_next = &init_done;

  // The counter reads 0 in the first cycle of core_ready, which is also the
  // first cycle in which the ports can show desc_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      time_count <= '0;
    end else begin
      core_ready <= core_ready_next;
      if (core_ready) begin
        time_count <= time_count + 1'b1;
      end else begin
        time_count <= '0;
      end
    end
  end

endmodule
