// Core-clock halves of the AHB register crossings.
// The configuration image is applied when captured, and the status image is
// sent round after round. A flow read is issued one at a time, and its result
// is dropped when an AHB reset was seen while it was in flight, because the
// register side no longer waits for it and may reuse its sequence bit.
module fre_ahb_core
  import fre_pkg::*;
#(
  localparam int CONFIG_W = 1 + KSHIFT_W + CAP_W,
  localparam int REQUEST_W = 1 + 2 + INDEX_W,
  localparam int RESULT_W = 1 + 64,
  localparam int STATUS_W = 8 * 32 + RATE_W + 10 + 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ahb_rst_n,
  input  logic                 scan_en,

  // Configuration crossing, receiver
  input  logic                 config_req,
  output logic                 config_ack,
  input  logic [CONFIG_W-1:0]  config_held,

  // Flow-read request crossing, receiver
  input  logic                 request_req,
  output logic                 request_ack,
  input  logic [REQUEST_W-1:0] request_held,

  // Flow-read result crossing, sender
  output logic                 result_req,
  input  logic                 result_ack,
  output logic [RESULT_W-1:0]  result_held,

  // Status crossing, sender
  output logic                 status_req,
  input  logic                 status_ack,
  output logic [STATUS_W-1:0]  status_held,

  // Configuration
  output logic                 cfg_valid,
  output logic                 cfg_drop_enable,
  output logic [KSHIFT_W-1:0]  cfg_window_shift,
  output logic [CAP_W-1:0]     cfg_capacity,

  // Flow read
  output logic                 probe_req_valid,
  output logic [1:0]           probe_req_port,
  output logic [INDEX_W-1:0]   probe_req_index,
  input  logic                 probe_res_valid,
  input  logic [63:0]          probe_res_data,

  // Status
  input  logic [31:0]          desc_count_0,
  input  logic [31:0]          desc_count_1,
  input  logic [31:0]          desc_count_2,
  input  logic [31:0]          desc_count_3,
  input  logic [31:0]          drop_count_0,
  input  logic [31:0]          drop_count_1,
  input  logic [31:0]          drop_count_2,
  input  logic [31:0]          drop_count_3,
  input  logic [RATE_W-1:0]    fair_rate,
  input  logic [9:0]           epoch,
  input  logic [9:0]           config_epoch
);

  // AHB reset as seen here, registered once so that every user sees the same cycle
  logic ahb_ready;
  logic link_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_ready <= 1'b0;
    end else begin
      ahb_ready <= ahb_rst_n;
    end
  end

  assign link_rst_n = rst_n && ahb_ready;

  // Configuration
  logic config_capture;

  fre_cdc_receiver u_config (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (config_req),
    .enable  (1'b1),
    .ack     (config_ack),
    .capture (config_capture)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_drop_enable <= 1'b0;
      cfg_window_shift <= KSHIFT_W'(KSHIFT_RESET);
      cfg_capacity <= '0;
    end else begin
      cfg_valid <= config_capture;
      if (config_capture) begin
        {cfg_drop_enable, cfg_window_shift, cfg_capacity} <= config_held;
      end
    end
  end

  // Flow-read request, taken only while no read is out and the result path is free
  logic request_capture;
  logic result_idle;
  logic outstanding;
  logic stale;
  logic probe_seq;

  fre_cdc_receiver u_request (
    .clk     (clk),
    .rst_n   (link_rst_n),
    .req     (request_req),
    .enable  (!outstanding && result_idle),
    .ack     (request_ack),
    .capture (request_capture)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_req_valid <= 1'b0;
      probe_req_port <= 2'd0;
      probe_req_index <= '0;
      probe_seq <= 1'b0;
    end else begin
      probe_req_valid <= request_capture;
      if (request_capture) begin
        {probe_seq, probe_req_port, probe_req_index} <= request_held;
      end
    end
  end

  // Outstanding read, and whether an AHB reset has orphaned it
  logic forward;

  assign forward = probe_res_valid && outstanding && !stale && ahb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      stale <= 1'b0;
    end else if (request_capture) begin
      outstanding <= 1'b1;
    end else if (probe_res_valid && outstanding) begin
      outstanding <= 1'b0;
      stale <= 1'b0;
    end else if (outstanding && !ahb_ready) begin
      stale <= 1'b1;
    end
  end

  fre_cdc_sender #(
    .WIDTH (RESULT_W)
  ) u_result (
    .clk     (clk),
    .rst_n   (link_rst_n),
    .scan_en (scan_en),
    .send    (forward),
    .image   ({probe_seq, probe_res_data}),
    .load    (),
    .idle    (result_idle),
    .req     (result_req),
    .ack     (result_ack),
    .held    (result_held)
  );

  // Status, sent continuously
  fre_cdc_sender #(
    .WIDTH (STATUS_W)
  ) u_status (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .send    (1'b1),
    .image   ({config_epoch, epoch, fair_rate,
               drop_count_3, drop_count_2, drop_count_1, drop_count_0,
               desc_count_3, desc_count_2, desc_count_1, desc_count_0}),
    .load    (),
    .idle    (),
    .req     (status_req),
    .ack     (status_ack),
    .held    (status_held)
  );

endmodule
