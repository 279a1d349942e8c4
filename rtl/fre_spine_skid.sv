// Skid stage with a registered ready, one transfer per cycle
module fre_spine_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;
  logic             accept;
  logic             out_free;
  logic             skid_valid_next;

  assign accept = in_valid && ready_q;
  assign out_free = !out_valid || out_ready;

  // A descriptor taken while the output stalls waits in the skid register,
  // which is exactly what a registered ready needs.
  always_comb begin
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      ready_q <= 1'b0;
    end else begin
      if (out_free) begin
        if (skid_valid) begin
          out_valid <= 1'b1;
          out_data <= skid_data;
        end else begin
          out_valid <= accept;
          if (accept) begin
            out_data <= in_data;
          end
        end
      end
      if (!out_free && accept) begin
        skid_data <= in_data;
      end
      skid_valid <= skid_valid_next;
      ready_q <= enable && !skid_valid_next;
    end
  end

  assign in_ready = ready_q;

endmodule
