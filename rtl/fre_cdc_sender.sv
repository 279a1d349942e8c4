// Sending half of a four-phase crossing with the image held
module fre_cdc_sender #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             send,
  input  logic [WIDTH-1:0] image,
  output logic             load,
  output logic             idle,

  output logic             req,
  input  logic             ack,
  output logic [WIDTH-1:0] held
);

  logic ack_seen;
  logic held_clock;

  fre_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // A new image is taken only once the previous round has fully returned to zero
  assign idle = !req && !ack_seen;
  assign load = send && idle && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (load) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  // Held image, not reset, so that a reset of this side never changes it
  fre_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= image;
  end

endmodule
