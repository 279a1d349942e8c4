// The top's core reset synchronizer, its four spines and its counters, wired as in fre_top
module fre_spine_counters
  import fre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          core_ready_next,
  input  logic [STAMP_W-1:0]            time_count,

  input  logic [PORTS-1:0]              port_desc_valid,
  output logic [PORTS-1:0]              port_desc_ready,
  input  logic [PORTS-1:0][63:0]        port_desc_data,

  output logic [PORTS-1:0]              slice_desc_valid,
  input  logic [PORTS-1:0]              slice_desc_ready,
  output logic [PORTS-1:0][63:0]        slice_desc_data,
  output logic [PORTS-1:0][STAMP_W-1:0] slice_desc_stamp,
  input  logic [PORTS-1:0]              slice_dec_valid,
  input  logic [PORTS-1:0]              slice_dec_drop,
  input  logic [PORTS-1:0][TAG_W-1:0]   slice_dec_tag,

  output logic [PORTS-1:0]              port_dec_valid,
  output logic [PORTS-1:0]              port_dec_drop,
  output logic [PORTS-1:0][TAG_W-1:0]   port_dec_tag,

  output logic [PORTS-1:0][31:0]        desc_count,
  output logic [PORTS-1:0][31:0]        drop_count
);

  logic core_rst_n;

  fre_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  logic port_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= core_rst_n;
  end

  logic [PORTS-1:0] desc_accepted;
  logic [PORTS-1:0] desc_dropped;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    fre_spine u_spine (
      .clk              (clk),
      .rst_n            (port_rst_n),
      .rst_n_raw        (rst_n),
      .core_ready_next  (core_ready_next),
      .time_count       (time_count),
      .port_desc_valid  (port_desc_valid[port]),
      .port_desc_ready  (port_desc_ready[port]),
      .port_desc_data   (port_desc_data[port]),
      .slice_desc_valid (slice_desc_valid[port]),
      .slice_desc_ready (slice_desc_ready[port]),
      .slice_desc_data  (slice_desc_data[port]),
      .slice_desc_stamp (slice_desc_stamp[port]),
      .slice_dec_valid  (slice_dec_valid[port]),
      .slice_dec_drop   (slice_dec_drop[port]),
      .slice_dec_tag    (slice_dec_tag[port]),
      .port_dec_valid   (port_dec_valid[port]),
      .port_dec_drop    (port_dec_drop[port]),
      .port_dec_tag     (port_dec_tag[port]),
      .desc_accepted    (desc_accepted[port]),
      .desc_dropped     (desc_dropped[port])
    );
  end

  fre_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .desc_accepted (desc_accepted),
    .desc_dropped  (desc_dropped),
    .desc_count    (desc_count),
    .drop_count    (drop_count)
  );

endmodule
