// Descriptor and decision spine of one port
module fre_spine
  import fre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_raw,
  input  logic               core_ready_next,
  input  logic [STAMP_W-1:0] time_count,

  // Port side, north edge
  input  logic               port_desc_valid,
  output logic               port_desc_ready,
  input  logic [63:0]        port_desc_data,

  // Slice side
  output logic               slice_desc_valid,
  input  logic               slice_desc_ready,
  output logic [63:0]        slice_desc_data,
  output logic [STAMP_W-1:0] slice_desc_stamp,

  input  logic               slice_dec_valid,
  input  logic               slice_dec_drop,
  input  logic [TAG_W-1:0]   slice_dec_tag,

  // Port side, south edge
  output logic               port_dec_valid,
  output logic               port_dec_drop,
  output logic [TAG_W-1:0]   port_dec_tag,

  // Counter events
  output logic               desc_accepted,
  output logic               desc_dropped
);

  localparam int STAGE_W = STAMP_W + 64;

  logic               north_ready;
  logic               north_valid;
  logic [STAGE_W-1:0] north_data;
  logic               slice_ready;
  logic [STAGE_W-1:0] slice_data;

  // Stamping stage at the north edge
  fre_spine_skid #(
    .WIDTH (STAGE_W)
  ) u_north_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (core_ready_next),
    .in_valid  (port_desc_valid),
    .in_ready  (north_ready),
    .in_data   ({time_count, port_desc_data}),
    .out_valid (north_valid),
    .out_ready (slice_ready),
    .out_data  (north_data)
  );

  // The raw reset clears ready in the cycle a core reset starts, before the
  // synchronous reset of the stage has had an edge.
  assign port_desc_ready = north_ready && rst_n_raw;

  // Stage next to the slice
  fre_spine_skid #(
    .WIDTH (STAGE_W)
  ) u_slice_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .in_valid  (north_valid),
    .in_ready  (slice_ready),
    .in_data   (north_data),
    .out_valid (slice_desc_valid),
    .out_ready (slice_desc_ready),
    .out_data  (slice_data)
  );

  assign slice_desc_data = slice_data[63:0];
  assign slice_desc_stamp = slice_data[STAGE_W-1:64];

  // Decision spine register and south output register
  logic             spine_valid;
  logic             spine_drop;
  logic [TAG_W-1:0] spine_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
      spine_drop <= 1'b0;
      spine_tag <= '0;
      port_dec_valid <= 1'b0;
      port_dec_drop <= 1'b0;
      port_dec_tag <= '0;
    end else begin
      spine_valid <= slice_dec_valid;
      spine_drop <= slice_dec_drop;
      spine_tag <= slice_dec_tag;
      port_dec_valid <= spine_valid;
      port_dec_drop <= spine_drop;
      port_dec_tag <= spine_tag;
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_accepted <= 1'b0;
      desc_dropped <= 1'b0;
    end else begin
      desc_accepted <= port_desc_valid && north_ready;
      desc_dropped <= spine_valid && spine_drop;
    end
  end

endmodule
