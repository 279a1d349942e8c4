// Rate-estimator slice: one port's flow table in two lanes
//
// Descriptors are registered at the pins, folded into lane, bank, row and flow
// tag, given the parameter set in force at their stamp, and queued in the FIFO
// of their lane. The lanes issue on opposite phases of a local toggle, and
// their decisions, histogram updates and flow reads are merged here. desc_ready
// is registered, so it is only raised when both FIFOs can take every
// descriptor that may still arrive before it can fall again.
module fre_slice
  import fre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               slice_id,

  // Descriptors
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [63:0]              desc_data,
  input  logic [STAMP_W-1:0]       desc_stamp,

  // Running time
  input  logic [STAMP_W-1:0]       time_stamp,

  // Decisions
  output logic                     dec_valid,
  output logic                     dec_drop,
  output logic [TAG_W-1:0]         dec_tag,

  // Histogram
  input  logic                     hist_req,
  output logic                     hist_valid,
  output logic [COUNT_W-1:0]       hist_count,
  output logic [SUM_W-1:0]         hist_sum,

  // Parameter set
  input  logic                     par_valid,
  input  logic [RATE_W-1:0]        par_fair_rate,
  input  logic [KSHIFT_W-1:0]      par_window_shift,
  input  logic                     par_drop_enable,
  input  logic [STAMP_W-1:0]       par_stamp,

  // Flow read
  input  logic                     probe_valid,
  input  logic [INDEX_W-1:0]       probe_index,
  output logic                     probe_rvalid,
  output logic [63:0]              probe_rdata,

  // Status
  output logic                     init_done,

  // Test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out
);

  localparam int PARAMS_W = RATE_W + KSHIFT_W + 1;
  localparam int ENTRY_W = PARAMS_W + STAMP_W + TAG_W + LEN_W + FTAG_W + 8 + 3;

  // Reset register
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Input registers. slice_id is a strap tied in the top and goes to the lanes
  // unregistered, because they load their seeds from it during reset.
  logic               desc_valid_q;
  logic               ready_q;
  logic [63:0]        desc_data_q;
  logic [STAMP_W-1:0] desc_stamp_q;
  logic [STAMP_W-1:0] time_stamp_q;
  logic               hist_req_q;
  logic               par_valid_q;
  params_t            par_set_q;
  logic [STAMP_W-1:0] par_stamp_q;
  logic               probe_valid_q;
  logic [INDEX_W-1:0] probe_index_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      desc_valid_q <= 1'b0;
      ready_q <= 1'b0;
      desc_data_q <= '0;
      desc_stamp_q <= '0;
      time_stamp_q <= '0;
      hist_req_q <= 1'b0;
      par_valid_q <= 1'b0;
      par_set_q <= '0;
      par_stamp_q <= '0;
      probe_valid_q <= 1'b0;
      probe_index_q <= '0;
    end else begin
      desc_valid_q <= desc_valid;
      ready_q <= desc_ready;
      desc_data_q <= desc_data;
      desc_stamp_q <= desc_stamp;
      time_stamp_q <= time_stamp;
      hist_req_q <= hist_req;
      par_valid_q <= par_valid;
      par_set_q <= '{
        fair_rate:    par_fair_rate,
        window_shift: par_window_shift,
        drop_enable:  par_drop_enable
      };
      par_stamp_q <= par_stamp;
      probe_valid_q <= probe_valid;
      probe_index_q <= probe_index;
    end
  end

  // Hash fold
  logic [31:0]        hash;
  logic [INDEX_W-1:0] index;
  logic [FTAG_W-1:0]  ftag;
  logic               in_valid;

  assign hash = desc_data_q[DESC_HASH_LSB +: 32];
  assign index = hash[11:0] ^ {3'b000, hash[31:23]};
  assign in_valid = desc_valid_q && ready_q;

  if (LANES == 1) begin : g_fold_one
    assign ftag = hash[22:12] ^ FTAG_W'(index[0]);
  end else begin : g_fold_two
    assign ftag = hash[22:12];
  end

  // Parameter set in force at the stamp
  params_t in_params;

  fre_params u_params (
    .clk         (clk),
    .rst_n       (rst_q),
    .par_valid   (par_valid_q),
    .par_set     (par_set_q),
    .par_stamp   (par_stamp_q),
    .time_stamp  (time_stamp_q),
    .desc_stamp  (desc_stamp_q),
    .desc_params (in_params)
  );

  // Queue entry
  logic [ENTRY_W-1:0] in_entry;

  assign in_entry = {
    in_params,
    desc_stamp_q,
    desc_data_q[DESC_TAG_LSB +: TAG_W],
    desc_data_q[DESC_LEN_LSB +: LEN_W],
    ftag,
    index[11:4],
    index[3:1]
  };

  // Issue phase
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Held flow read
  logic       probe_held;
  logic       probe_lane;
  logic [2:0] probe_bank;
  logic [7:0] probe_row;

  // Lanes
  logic [LANES-1:0]     lane_room;
  logic [LANES-1:0]     lane_init_done;
  logic [LANES-1:0]     lane_probe_taken;
  logic [LANES-1:0]     lane_probe_rvalid;
  logic [63:0]          lane_probe_rdata [LANES];
  logic [LANES-1:0]     lane_dec_valid;
  logic [LANES-1:0]     lane_dec_drop;
  logic [TAG_W-1:0]     lane_dec_tag [LANES];
  logic [LANES-1:0]     lane_hist_valid;
  logic [LANES-1:0]     lane_hist_bank;
  logic [4:0]           lane_hist_bin [LANES];
  logic [COUNT_INC_W-1:0] lane_hist_count_inc [LANES];
  logic [22:0]          lane_hist_sum_inc [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                  push;
    logic                  pop;
    logic                  head_valid;
    logic [ENTRY_W-1:0]    head;
    logic [FIFO_DEPTH-1:0] fill_next;
    logic                  slot;
    logic                  probe_here;

    if (LANES == 1) begin : g_single
      logic unused_lane;

      assign push = in_valid;
      assign probe_here = probe_held;
      assign unused_lane = probe_lane;
    end else begin : g_pair
      assign push = in_valid && index[0] == 1'(lane);
      assign probe_here = probe_held && probe_lane == 1'(lane);
    end

    assign slot = (phase == 1'(lane));

    fre_fifo #(
      .WIDTH (ENTRY_W)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_q),
      .scan_en    (scan_en),
      .push       (push),
      .push_data  (in_entry),
      .pop        (pop),
      .head_valid (head_valid),
      .head_data  (head),
      .fill_next  (fill_next)
    );

    // Room for the descriptor that may be sent while this ready is high, on
    // top of one that may have been sent in this cycle and not yet been seen.
    assign lane_room[lane] = desc_ready ? !fill_next[FIFO_DEPTH-2] : !fill_next[FIFO_DEPTH-1];

    fre_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_q),
      .slice_id       (slice_id),
      .scan_en        (scan_en),
      .slot           (slot),
      .time_stamp     (time_stamp_q),
      .head_valid     (head_valid),
      .head_bank      (head[2:0]),
      .head_row       (head[10:3]),
      .head_ftag      (head[11 +: FTAG_W]),
      .head_length    (head[11 + FTAG_W +: LEN_W]),
      .head_tag       (head[11 + FTAG_W + LEN_W +: TAG_W]),
      .head_stamp     (head[11 + FTAG_W + LEN_W + TAG_W +: STAMP_W]),
      .head_params    (head[ENTRY_W-1 -: PARAMS_W]),
      .head_pop       (pop),
      .probe_valid    (probe_here),
      .probe_bank     (probe_bank),
      .probe_row      (probe_row),
      .probe_taken    (lane_probe_taken[lane]),
      .probe_rvalid   (lane_probe_rvalid[lane]),
      .probe_rdata    (lane_probe_rdata[lane]),
      .dec_valid      (lane_dec_valid[lane]),
      .dec_drop       (lane_dec_drop[lane]),
      .dec_tag        (lane_dec_tag[lane]),
      .hist_valid     (lane_hist_valid[lane]),
      .hist_bank      (lane_hist_bank[lane]),
      .hist_bin       (lane_hist_bin[lane]),
      .hist_count_inc (lane_hist_count_inc[lane]),
      .hist_sum_inc   (lane_hist_sum_inc[lane]),
      .init_done      (lane_init_done[lane])
    );
  end

  // Flow read hold
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      probe_held <= 1'b0;
      probe_lane <= 1'b0;
      probe_bank <= '0;
      probe_row <= '0;
    end else if (probe_valid_q && !probe_held) begin
      probe_held <= 1'b1;
      probe_lane <= probe_index_q[0];
      probe_bank <= probe_index_q[3:1];
      probe_row <= probe_index_q[11:4];
    end else if (|lane_probe_taken) begin
      probe_held <= 1'b0;
    end
  end

  // Lane merge
  logic               merged_dec_drop;
  logic [TAG_W-1:0]   merged_dec_tag;
  logic [63:0]        merged_probe_rdata;
  logic               merged_hist_bank;
  logic [4:0]         merged_hist_bin;
  logic [COUNT_INC_W-1:0] merged_hist_count_inc;
  logic [22:0]        merged_hist_sum_inc;

  always_comb begin
    merged_dec_drop = lane_dec_drop[0];
    merged_dec_tag = lane_dec_tag[0];
    merged_probe_rdata = lane_probe_rdata[0];
    merged_hist_bank = lane_hist_bank[0];
    merged_hist_bin = lane_hist_bin[0];
    merged_hist_count_inc = lane_hist_count_inc[0];
    merged_hist_sum_inc = lane_hist_sum_inc[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_dec_valid[lane]) begin
        merged_dec_drop = lane_dec_drop[lane];
        merged_dec_tag = lane_dec_tag[lane];
      end
      if (lane_probe_rvalid[lane]) begin
        merged_probe_rdata = lane_probe_rdata[lane];
      end
      if (lane_hist_valid[lane]) begin
        merged_hist_bank = lane_hist_bank[lane];
        merged_hist_bin = lane_hist_bin[lane];
        merged_hist_count_inc = lane_hist_count_inc[lane];
        merged_hist_sum_inc = lane_hist_sum_inc[lane];
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      dec_valid <= 1'b0;
      dec_drop <= 1'b0;
      dec_tag <= '0;
      probe_rvalid <= 1'b0;
      probe_rdata <= '0;
      init_done <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      dec_valid <= |lane_dec_valid;
      dec_drop <= merged_dec_drop;
      dec_tag <= merged_dec_tag;
      probe_rvalid <= |lane_probe_rvalid;
      probe_rdata <= merged_probe_rdata;
      init_done <= &lane_init_done;
      // The raw reset pin drops ready in the same cycle in which the reset register falls
      desc_ready <= rst_n && init_done && (&lane_room);
    end
  end

  // Histogram
  fre_hist u_hist (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .update_valid     (|lane_hist_valid),
    .update_bank      (merged_hist_bank),
    .update_bin       (merged_hist_bin),
    .update_count_inc (merged_hist_count_inc),
    .update_sum_inc   (merged_hist_sum_inc),
    .stream_req       (hist_req_q),
    .stream_req_bank  (!time_stamp_q[10]),
    .hist_valid       (hist_valid),
    .hist_count       (hist_count),
    .hist_sum         (hist_sum)
  );

  // Scan chains are stitched by the flow. test_mode has no use in the slice,
  // which has no reset bypass of its own.
  logic unused_test;

  assign unused_test = ^{scan_in, test_mode};
  assign scan_out = '0;

  // The lanes issue on opposite phases, so their pulses never meet
  assert property (@(posedge clk) disable iff (!rst_q) $onehot0(lane_dec_valid));
  assert property (@(posedge clk) disable iff (!rst_q) $onehot0(lane_hist_valid));
  assert property (@(posedge clk) disable iff (!rst_q) $onehot0(lane_probe_rvalid));

endmodule
