// The core reset synchronizer, spines and counters beside their edited copy, both fed the same inputs
module spine_counters
  import fre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          compare,
  input  logic                          core_ready_next,
  input  logic [STAMP_W-1:0]            time_count,
  input  logic [PORTS-1:0]              port_desc_valid,
  input  logic [PORTS-1:0][63:0]        port_desc_data,
  input  logic [PORTS-1:0]              slice_desc_ready,
  input  logic [PORTS-1:0]              slice_dec_valid,
  input  logic [PORTS-1:0]              slice_dec_drop,
  input  logic [PORTS-1:0][TAG_W-1:0]   slice_dec_tag
);

  // Outputs other than the counts, in port order
  localparam int PORT_W = 1 + 1 + 64 + STAMP_W + 1 + 1 + TAG_W;

  logic [PORTS-1:0][PORT_W-1:0] ports;
  logic [PORTS-1:0][31:0]       desc_count;
  logic [PORTS-1:0][31:0]       drop_count;
  logic [PORTS-1:0][PORT_W-1:0] edited_ports;
  logic [PORTS-1:0][31:0]       edited_desc_count;
  logic [PORTS-1:0][31:0]       edited_drop_count;

  logic [PORTS-1:0]              port_desc_ready;
  logic [PORTS-1:0]              slice_desc_valid;
  logic [PORTS-1:0][63:0]        slice_desc_data;
  logic [PORTS-1:0][STAMP_W-1:0] slice_desc_stamp;
  logic [PORTS-1:0]              port_dec_valid;
  logic [PORTS-1:0]              port_dec_drop;
  logic [PORTS-1:0][TAG_W-1:0]   port_dec_tag;
  logic [PORTS-1:0]              edited_port_desc_ready;
  logic [PORTS-1:0]              edited_slice_desc_valid;
  logic [PORTS-1:0][63:0]        edited_slice_desc_data;
  logic [PORTS-1:0][STAMP_W-1:0] edited_slice_desc_stamp;
  logic [PORTS-1:0]              edited_port_dec_valid;
  logic [PORTS-1:0]              edited_port_dec_drop;
  logic [PORTS-1:0][TAG_W-1:0]   edited_port_dec_tag;

  fre_spine_counters u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .core_ready_next  (core_ready_next),
    .time_count       (time_count),
    .port_desc_valid  (port_desc_valid),
    .port_desc_ready  (port_desc_ready),
    .port_desc_data   (port_desc_data),
    .slice_desc_valid (slice_desc_valid),
    .slice_desc_ready (slice_desc_ready),
    .slice_desc_data  (slice_desc_data),
    .slice_desc_stamp (slice_desc_stamp),
    .slice_dec_valid  (slice_dec_valid),
    .slice_dec_drop   (slice_dec_drop),
    .slice_dec_tag    (slice_dec_tag),
    .port_dec_valid   (port_dec_valid),
    .port_dec_drop    (port_dec_drop),
    .port_dec_tag     (port_dec_tag),
    .desc_count       (desc_count),
    .drop_count       (drop_count)
  );

  fre_spine_counters_edited u_edited (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .core_ready_next  (core_ready_next),
    .time_count       (time_count),
    .port_desc_valid  (port_desc_valid),
    .port_desc_ready  (edited_port_desc_ready),
    .port_desc_data   (port_desc_data),
    .slice_desc_valid (edited_slice_desc_valid),
    .slice_desc_ready (slice_desc_ready),
    .slice_desc_data  (edited_slice_desc_data),
    .slice_desc_stamp (edited_slice_desc_stamp),
    .slice_dec_valid  (slice_dec_valid),
    .slice_dec_drop   (slice_dec_drop),
    .slice_dec_tag    (slice_dec_tag),
    .port_dec_valid   (edited_port_dec_valid),
    .port_dec_drop    (edited_port_dec_drop),
    .port_dec_tag     (edited_port_dec_tag),
    .desc_count       (edited_desc_count),
    .drop_count       (edited_drop_count)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign ports[port] = {port_desc_ready[port], slice_desc_valid[port], slice_desc_data[port],
                          slice_desc_stamp[port], port_dec_valid[port], port_dec_drop[port],
                          port_dec_tag[port]};
    assign edited_ports[port] = {edited_port_desc_ready[port], edited_slice_desc_valid[port],
                                 edited_slice_desc_data[port], edited_slice_desc_stamp[port],
                                 edited_port_dec_valid[port], edited_port_dec_drop[port],
                                 edited_port_dec_tag[port]};
  end

  // Checked in every step, not only at clock edges, because port_desc_ready follows rst_n at once
  always_comb begin
    if (compare) begin
      same_desc_count: assert (edited_desc_count == desc_count);
      same_drop_count: assert (edited_drop_count == drop_count);
      same_ports: assert (edited_ports == ports);
    end
  end

endmodule
