// Rate estimator top: spine, timestamp, epoch schedule, water-filling, registers
module fre_top
  import fre_pkg::*;
(
  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Descriptors
  input  logic                   p0_desc_valid,
  output logic                   p0_desc_ready,
  input  logic [63:0]            p0_desc_data,
  input  logic                   p1_desc_valid,
  output logic                   p1_desc_ready,
  input  logic [63:0]            p1_desc_data,
  input  logic                   p2_desc_valid,
  output logic                   p2_desc_ready,
  input  logic [63:0]            p2_desc_data,
  input  logic                   p3_desc_valid,
  output logic                   p3_desc_ready,
  input  logic [63:0]            p3_desc_data,

  // Decisions
  output logic                   p0_dec_valid,
  output logic                   p0_dec_drop,
  output logic [TAG_W-1:0]       p0_dec_tag,
  output logic                   p1_dec_valid,
  output logic                   p1_dec_drop,
  output logic [TAG_W-1:0]       p1_dec_tag,
  output logic                   p2_dec_valid,
  output logic                   p2_dec_drop,
  output logic [TAG_W-1:0]       p2_dec_tag,
  output logic                   p3_dec_valid,
  output logic                   p3_dec_drop,
  output logic [TAG_W-1:0]       p3_dec_tag,

  // AHB-Lite slave
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out

);

  // Core reset
  logic core_rst_n;

  fre_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // The spine takes the core reset through one more flop, so that its assertion
  // is timed against clk and all 17 flops of a decision output clear on the
  // same edge.
  logic port_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= core_rst_n;
  end

  // Port arrays
  logic [PORTS-1:0]              port_desc_valid;
  logic [PORTS-1:0]              port_desc_ready;
  logic [PORTS-1:0][63:0]        port_desc_data;
  logic [PORTS-1:0]              port_dec_valid;
  logic [PORTS-1:0]              port_dec_drop;
  logic [PORTS-1:0][TAG_W-1:0]   port_dec_tag;

  assign port_desc_valid = {p3_desc_valid, p2_desc_valid, p1_desc_valid, p0_desc_valid};
  assign port_desc_data = {p3_desc_data, p2_desc_data, p1_desc_data, p0_desc_data};
  assign {p3_desc_ready, p2_desc_ready, p1_desc_ready, p0_desc_ready} = port_desc_ready;
  assign {p3_dec_valid, p2_dec_valid, p1_dec_valid, p0_dec_valid} = port_dec_valid;
  assign {p3_dec_drop, p2_dec_drop, p1_dec_drop, p0_dec_drop} = port_dec_drop;
  assign {p3_dec_tag, p2_dec_tag, p1_dec_tag, p0_dec_tag} = port_dec_tag;

  // Slice arrays
  logic [PORTS-1:0]                   slice_rst_n;
  logic [PORTS-1:0]                   slice_desc_valid;
  logic [PORTS-1:0]                   slice_desc_ready;
  logic [PORTS-1:0][63:0]             slice_desc_data;
  logic [PORTS-1:0][STAMP_W-1:0]      slice_desc_stamp;
  logic [PORTS-1:0][STAMP_W-1:0]      slice_time_stamp;
  logic [PORTS-1:0]                   slice_dec_valid;
  logic [PORTS-1:0]                   slice_dec_drop;
  logic [PORTS-1:0][TAG_W-1:0]        slice_dec_tag;
  logic [PORTS-1:0]                   slice_hist_req;
  logic [PORTS-1:0]                   slice_hist_valid;
  logic [PORTS-1:0][COUNT_W-1:0]      slice_hist_count;
  logic [PORTS-1:0][SUM_W-1:0]        slice_hist_sum;
  logic [PORTS-1:0]                   slice_par_valid;
  logic [PORTS-1:0][RATE_W-1:0]       slice_par_fair_rate;
  logic [PORTS-1:0][KSHIFT_W-1:0]     slice_par_window_shift;
  logic [PORTS-1:0]                   slice_par_drop_enable;
  logic [PORTS-1:0][STAMP_W-1:0]      slice_par_stamp;
  logic [PORTS-1:0]                   slice_probe_valid;
  logic [INDEX_W-1:0]                 slice_probe_index;
  logic [PORTS-1:0]                   slice_probe_rvalid;
  logic [PORTS-1:0][63:0]             slice_probe_rdata;
  logic [PORTS-1:0]                   slice_init_done;
  logic [PORTS-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  // Timestamp
  logic               core_ready_next;
  logic               core_ready;
  logic [STAMP_W-1:0] time_count;

  // init_done counts only once the slice's own reset has been released, so a
  // stale init_done from before a short core reset is never taken.
  fre_timestamp u_timestamp (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .init_done       (slice_init_done & slice_rst_n),
    .core_ready_next (core_ready_next),
    .core_ready      (core_ready),
    .time_count      (time_count)
  );

  // Register block
  logic                cfg_valid;
  logic                cfg_drop_enable;
  logic [KSHIFT_W-1:0] cfg_window_shift;
  logic [CAP_W-1:0]    cfg_capacity;
  logic                probe_req_valid;
  logic [1:0]          probe_req_port;
  logic [INDEX_W-1:0]  probe_req_index;
  logic                probe_res_valid;
  logic [63:0]         probe_res_data;
  logic [PORTS-1:0][31:0] desc_count;
  logic [PORTS-1:0][31:0] drop_count;
  logic [RATE_W-1:0]   fair_rate;
  logic [9:0]          epoch;
  logic [9:0]          config_epoch;

  fre_ahb u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .rst_n_raw        (rst_n),
    .core_ready       (core_ready),
    .cfg_valid        (cfg_valid),
    .cfg_drop_enable  (cfg_drop_enable),
    .cfg_window_shift (cfg_window_shift),
    .cfg_capacity     (cfg_capacity),
    .probe_req_valid  (probe_req_valid),
    .probe_req_port   (probe_req_port),
    .probe_req_index  (probe_req_index),
    .probe_res_valid  (probe_res_valid),
    .probe_res_data   (probe_res_data),
    .desc_count_0     (desc_count[0]),
    .desc_count_1     (desc_count[1]),
    .desc_count_2     (desc_count[2]),
    .desc_count_3     (desc_count[3]),
    .drop_count_0     (drop_count[0]),
    .drop_count_1     (drop_count[1]),
    .drop_count_2     (drop_count[2]),
    .drop_count_3     (drop_count[3]),
    .fair_rate        (fair_rate),
    .epoch            (epoch),
    .config_epoch     (config_epoch),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // Epoch schedule
  logic                hist_req;
  logic [CAP_W-1:0]    capacity;
  logic                par_launch;
  logic                drop_enable;
  logic [KSHIFT_W-1:0] window_shift;
  logic [RATE_W-1:0]   fair_result;

  fre_epoch u_epoch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .time_count       (time_count),
    .cfg_valid        (cfg_valid),
    .cfg_drop_enable  (cfg_drop_enable),
    .cfg_window_shift (cfg_window_shift),
    .cfg_capacity     (cfg_capacity),
    .fair_result      (fair_result),
    .hist_req         (hist_req),
    .capacity         (capacity),
    .par_launch       (par_launch),
    .drop_enable      (drop_enable),
    .window_shift     (window_shift),
    .fair_rate        (fair_rate),
    .epoch            (epoch),
    .config_epoch     (config_epoch)
  );

  // Water-filling
  logic [PORTS-1:0]              hist_valid;
  logic [PORTS-1:0][COUNT_W-1:0] hist_count;
  logic [PORTS-1:0][SUM_W-1:0]   hist_sum;
  logic                          waterfill_busy;

  fre_waterfill u_waterfill (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (hist_req),
    .capacity   (capacity),
    .hist_valid (hist_valid),
    .hist_count (hist_count),
    .hist_sum   (hist_sum),
    .busy       (waterfill_busy),
    .fair_rate  (fair_result)
  );

  // The launch takes whatever the water-filling holds, so it must have
  // finished by offset 384.
  assert property (@(posedge clk) disable iff (!core_rst_n) par_launch |-> !waterfill_busy);

  // Spine and slice stages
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

    fre_top_slice_stage u_stage (
      .clk                    (clk),
      .rst_n                  (core_rst_n),
      .time_count             (time_count),
      .hist_req               (hist_req),
      .par_launch             (par_launch),
      .fair_result            (fair_result),
      .window_shift           (window_shift),
      .drop_enable            (drop_enable),
      .slice_rst_n            (slice_rst_n[port]),
      .slice_time_stamp       (slice_time_stamp[port]),
      .slice_hist_req         (slice_hist_req[port]),
      .slice_par_valid        (slice_par_valid[port]),
      .slice_par_fair_rate    (slice_par_fair_rate[port]),
      .slice_par_window_shift (slice_par_window_shift[port]),
      .slice_par_drop_enable  (slice_par_drop_enable[port]),
      .slice_par_stamp        (slice_par_stamp[port]),
      .slice_hist_valid       (slice_hist_valid[port]),
      .slice_hist_count       (slice_hist_count[port]),
      .slice_hist_sum         (slice_hist_sum[port]),
      .hist_valid             (hist_valid[port]),
      .hist_count             (hist_count[port]),
      .hist_sum               (hist_sum[port])
    );
  end

  // Counters
  fre_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .desc_accepted (desc_accepted),
    .desc_dropped  (desc_dropped),
    .desc_count    (desc_count),
    .drop_count    (drop_count)
  );

  // Flow reads
  fre_probe_route u_probe_route (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_ready   (core_ready),
    .req_valid    (probe_req_valid),
    .req_port     (probe_req_port),
    .req_index    (probe_req_index),
    .res_valid    (probe_res_valid),
    .res_data     (probe_res_data),
    .probe_valid  (slice_probe_valid),
    .probe_index  (slice_probe_index),
    .probe_rvalid (slice_probe_rvalid),
    .probe_rdata  (slice_probe_rdata)
  );

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Slices
  fre_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .slice_id         (2'd0),
    .desc_valid       (slice_desc_valid[0]),
    .desc_ready       (slice_desc_ready[0]),
    .desc_data        (slice_desc_data[0]),
    .desc_stamp       (slice_desc_stamp[0]),
    .time_stamp       (slice_time_stamp[0]),
    .dec_valid        (slice_dec_valid[0]),
    .dec_drop         (slice_dec_drop[0]),
    .dec_tag          (slice_dec_tag[0]),
    .hist_req         (slice_hist_req[0]),
    .hist_valid       (slice_hist_valid[0]),
    .hist_count       (slice_hist_count[0]),
    .hist_sum         (slice_hist_sum[0]),
    .par_valid        (slice_par_valid[0]),
    .par_fair_rate    (slice_par_fair_rate[0]),
    .par_window_shift (slice_par_window_shift[0]),
    .par_drop_enable  (slice_par_drop_enable[0]),
    .par_stamp        (slice_par_stamp[0]),
    .probe_valid      (slice_probe_valid[0]),
    .probe_index      (slice_probe_index),
    .probe_rvalid     (slice_probe_rvalid[0]),
    .probe_rdata      (slice_probe_rdata[0]),
    .init_done        (slice_init_done[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[9:0]),
    .scan_out         (slice_scan_out[0])
  );

  fre_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .slice_id         (2'd1),
    .desc_valid       (slice_desc_valid[1]),
    .desc_ready       (slice_desc_ready[1]),
    .desc_data        (slice_desc_data[1]),
    .desc_stamp       (slice_desc_stamp[1]),
    .time_stamp       (slice_time_stamp[1]),
    .dec_valid        (slice_dec_valid[1]),
    .dec_drop         (slice_dec_drop[1]),
    .dec_tag          (slice_dec_tag[1]),
    .hist_req         (slice_hist_req[1]),
    .hist_valid       (slice_hist_valid[1]),
    .hist_count       (slice_hist_count[1]),
    .hist_sum         (slice_hist_sum[1]),
    .par_valid        (slice_par_valid[1]),
    .par_fair_rate    (slice_par_fair_rate[1]),
    .par_window_shift (slice_par_window_shift[1]),
    .par_drop_enable  (slice_par_drop_enable[1]),
    .par_stamp        (slice_par_stamp[1]),
    .probe_valid      (slice_probe_valid[1]),
    .probe_index      (slice_probe_index),
    .probe_rvalid     (slice_probe_rvalid[1]),
    .probe_rdata      (slice_probe_rdata[1]),
    .init_done        (slice_init_done[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:10]),
    .scan_out         (slice_scan_out[1])
  );

  fre_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .slice_id         (2'd2),
    .desc_valid       (slice_desc_valid[2]),
    .desc_ready       (slice_desc_ready[2]),
    .desc_data        (slice_desc_data[2]),
    .desc_stamp       (slice_desc_stamp[2]),
    .time_stamp       (slice_time_stamp[2]),
    .dec_valid        (slice_dec_valid[2]),
    .dec_drop         (slice_dec_drop[2]),
    .dec_tag          (slice_dec_tag[2]),
    .hist_req         (slice_hist_req[2]),
    .hist_valid       (slice_hist_valid[2]),
    .hist_count       (slice_hist_count[2]),
    .hist_sum         (slice_hist_sum[2]),
    .par_valid        (slice_par_valid[2]),
    .par_fair_rate    (slice_par_fair_rate[2]),
    .par_window_shift (slice_par_window_shift[2]),
    .par_drop_enable  (slice_par_drop_enable[2]),
    .par_stamp        (slice_par_stamp[2]),
    .probe_valid      (slice_probe_valid[2]),
    .probe_index      (slice_probe_index),
    .probe_rvalid     (slice_probe_rvalid[2]),
    .probe_rdata      (slice_probe_rdata[2]),
    .init_done        (slice_init_done[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[29:20]),
    .scan_out         (slice_scan_out[2])
  );

  fre_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .slice_id         (2'd3),
    .desc_valid       (slice_desc_valid[3]),
    .desc_ready       (slice_desc_ready[3]),
    .desc_data        (slice_desc_data[3]),
    .desc_stamp       (slice_desc_stamp[3]),
    .time_stamp       (slice_time_stamp[3]),
    .dec_valid        (slice_dec_valid[3]),
    .dec_drop         (slice_dec_drop[3]),
    .dec_tag          (slice_dec_tag[3]),
    .hist_req         (slice_hist_req[3]),
    .hist_valid       (slice_hist_valid[3]),
    .hist_count       (slice_hist_count[3]),
    .hist_sum         (slice_hist_sum[3]),
    .par_valid        (slice_par_valid[3]),
    .par_fair_rate    (slice_par_fair_rate[3]),
    .par_window_shift (slice_par_window_shift[3]),
    .par_drop_enable  (slice_par_drop_enable[3]),
    .par_stamp        (slice_par_stamp[3]),
    .probe_valid      (slice_probe_valid[3]),
    .probe_index      (slice_probe_index),
    .probe_rvalid     (slice_probe_rvalid[3]),
    .probe_rdata      (slice_probe_rdata[3]),
    .init_done        (slice_init_done[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[39:30]),
    .scan_out         (slice_scan_out[3])
  );

endmodule
