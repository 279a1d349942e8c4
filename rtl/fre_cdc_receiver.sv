// Receiving half of a four-phase crossing
module fre_cdc_receiver (
  input  logic clk,
  input  logic rst_n,

  input  logic req,
  input  logic enable,
  output logic ack,
  output logic capture
);

  logic req_seen;

  fre_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // The sender's image is stable from the request until our acknowledge falls
  assign capture = req_seen && !ack && enable && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (capture) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

endmodule
