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

  logic [PORTS-1:0][31:0]        desc_count;
  logic [PORTS-1:0][31:0]        drop_count;
  logic [PORTS-1:0][31:0]        edited_desc_count;
  logic [PORTS-1:0][31:0]        edited_drop_count;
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

  // Checked in every step, not only at clock edges, because port_desc_ready follows rst_n at once
  always_comb begin
    if (compare) begin
      same_desc_count:       assert (edited_desc_count == desc_count);
      same_drop_count:       assert (edited_drop_count == drop_count);
      same_port_desc_ready:  assert (edited_port_desc_ready == port_desc_ready);
      same_slice_desc_valid: assert (edited_slice_desc_valid == slice_desc_valid);
      same_slice_desc_data:  assert (edited_slice_desc_data == slice_desc_data);
      same_slice_desc_stamp: assert (edited_slice_desc_stamp == slice_desc_stamp);
      same_port_dec_valid:   assert (edited_port_dec_valid == port_dec_valid);
      same_port_dec_drop:    assert (edited_port_dec_drop == port_dec_drop);
      same_port_dec_tag:     assert (edited_port_dec_tag == port_dec_tag);
    end
  end

endmodule
