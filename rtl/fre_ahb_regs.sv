// AHB-Lite register slave with the hclk halves of the core crossings.
// A CONTROL write that no other rule refuses is answered after one wait state,
// from a register, and every other transfer without wait states. A transfer
// that is refused gets the two-cycle ERROR response and changes nothing. A flow
// read is tracked by a sequence bit, so only the result of the pending request
// is taken, and a core reset (core_ready falling) marks a pending read aborted.
module fre_ahb_regs
  import fre_pkg::*;
#(
  localparam int CONFIG_W = 1 + KSHIFT_W + CAP_W,
  localparam int REQUEST_W = 1 + 2 + INDEX_W,
  localparam int RESULT_W = 1 + 64,
  localparam int STATUS_W = 8 * 32 + RATE_W + 10 + 10
) (
  input  logic                 hclk,
  input  logic                 rst_n,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // AHB-Lite
  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic [31:0]          hrdata,
  output logic                 hreadyout,
  output logic                 hresp,

  // Core state seen in hclk
  input  logic                 core_ready,

  // Configuration crossing, sender
  output logic                 config_req,
  input  logic                 config_ack,
  output logic [CONFIG_W-1:0]  config_held,

  // Flow-read request crossing, sender
  output logic                 request_req,
  input  logic                 request_ack,
  output logic [REQUEST_W-1:0] request_held,

  // Flow-read result crossing, receiver
  input  logic                 result_req,
  output logic                 result_ack,
  input  logic [RESULT_W-1:0]  result_held,

  // Status crossing, receiver
  input  logic                 status_req,
  output logic                 status_ack,
  input  logic [STATUS_W-1:0]  status_held
);

  localparam logic [31:0] ID_VALUE = 32'h4652_4531;

  // Word offsets
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CONTROL = 5'd1;
  localparam logic [4:0] WORD_CAPACITY = 5'd2;
  localparam logic [4:0] WORD_STATUS = 5'd3;
  localparam logic [4:0] WORD_FAIR_RATE = 5'd4;
  localparam logic [4:0] WORD_EPOCH = 5'd5;
  localparam logic [4:0] WORD_PROBE_INDEX = 5'd16;
  localparam logic [4:0] WORD_PROBE_DATA_LO = 5'd18;
  localparam logic [4:0] WORD_PROBE_DATA_HI = 5'd19;

  // Words 0 to 5, 8 to 16, 18 and 19 exist, and 1, 2 and 16 are writable
  localparam logic [31:0] MAPPED_WORDS = 32'h000D_FF3F;
  localparam logic [31:0] WRITABLE_WORDS = 32'h0001_0006;

  // Address phase
  logic       accept;
  logic [4:0] word;
  logic       mapped;
  logic       address_error;

  assign accept = hsel && hready && htrans[1];
  assign word = haddr[6:2];
  assign mapped = (haddr[11:7] == 5'd0) && MAPPED_WORDS[word];
  assign address_error = !mapped
                      || (haddr[1:0] != 2'b00)
                      || (hsize != 3'b010)
                      || (hwrite && !WRITABLE_WORDS[word]);

  // Everything that decides the response is registered in the address phase.
  // The window-exponent range check of a CONTROL write is registered at the end
  // of its wait state, so that no AHB input reaches hresp or hreadyout in the
  // same cycle
  logic       data_phase;
  logic       data_write;
  logic [4:0] data_word;
  logic       data_error;
  logic       control_check;
  logic       probe_check;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_word <= 5'd0;
      data_error <= 1'b0;
      control_check <= 1'b0;
      probe_check <= 1'b0;
    end else begin
      data_phase <= accept;
      data_error <= accept && address_error;
      control_check <= accept && hwrite && (word == WORD_CONTROL);
      probe_check <= accept && hwrite && (word == WORD_PROBE_INDEX);
      if (accept) begin
        data_write <= hwrite;
        data_word <= word;
      end
    end
  end

  // Data phase
  logic                probe_pending;
  logic                write_control;
  logic                write_capacity;
  logic                write_probe;
  logic                refused;
  logic [KSHIFT_W-1:0] new_shift;
  logic                shift_illegal;
  logic                error_first;
  logic                error_second;
  logic                commit;
  logic                control_wait;
  logic                control_bad;
  logic                error_now;

  assign write_control = data_write && (data_word == WORD_CONTROL);
  assign write_capacity = data_write && (data_word == WORD_CAPACITY);
  assign write_probe = data_write && (data_word == WORD_PROBE_INDEX);

  // core_ready and probe_pending count as they stand in the data phase. Both
  // are flops, so this term settles long before hwdata arrives.
  assign refused = data_error || (probe_check && (!core_ready || probe_pending));

  assign new_shift = hwdata[12:8];
  assign shift_illegal = (new_shift < KSHIFT_W'(KSHIFT_MIN)) || (new_shift > KSHIFT_W'(KSHIFT_MAX));

  // The write itself keeps its zero-wait form: CONTROL is written at the end of
  // the wait state (the first data-phase cycle) when the value is in range
  assign error_first = refused || (control_check && shift_illegal);
  assign commit = data_phase && !error_first;

  // Cycle 2 of a CONTROL write, and the range check taken at its first edge.
  // Both are keyed on these registers alone, never on hready, since the
  // address-phase registers reload while the wait state holds hready low
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      control_wait <= 1'b0;
      control_bad <= 1'b0;
      error_second <= 1'b0;
    end else begin
      control_wait <= control_check && !refused;
      control_bad <= control_check && shift_illegal;
      error_second <= error_now;
    end
  end

  // ERROR starts in the first data-phase cycle of a refused transfer, and in
  // the second of a CONTROL write whose value is out of range
  assign error_now = refused || (control_wait && control_bad);

  assign hreadyout = !(error_now || (control_check && !refused));
  assign hresp = error_now || error_second;

  // Writable registers
  logic                drop_enable;
  logic [KSHIFT_W-1:0] window_shift;
  logic [CAP_W-1:0]    capacity;
  logic [1:0]          probe_port;
  logic [INDEX_W-1:0]  probe_index;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      drop_enable <= 1'b0;
      window_shift <= KSHIFT_W'(KSHIFT_RESET);
      capacity <= '0;
      probe_port <= 2'd0;
      probe_index <= '0;
    end else if (commit) begin
      if (write_control) begin
        drop_enable <= hwdata[0];
        window_shift <= new_shift;
      end
      if (write_capacity) begin
        capacity <= hwdata[CAP_W-1:0];
      end
      if (write_probe) begin
        probe_port <= hwdata[13:12];
        probe_index <= hwdata[INDEX_W-1:0];
      end
    end
  end

  // Configuration image
  logic core_ready_last;
  logic config_waiting;
  logic config_load;

  // The edge history clears with core ready's own synchronizer and never with
  // the AHB reset, which would otherwise show a rise after every AHB reset and
  // send a second image.
  always_ff @(posedge hclk) begin
    if (!core_rst_n) begin
      core_ready_last <= 1'b0;
    end else begin
      core_ready_last <= core_ready;
    end
  end

  // Waiting from reset, so that the defaults reach the core after an AHB reset
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      config_waiting <= 1'b1;
    end else if ((commit && (write_control || write_capacity)) || (core_ready && !core_ready_last)) begin
      config_waiting <= 1'b1;
    end else if (config_load) begin
      config_waiting <= 1'b0;
    end
  end

  fre_cdc_sender #(
    .WIDTH (CONFIG_W)
  ) u_config (
    .clk     (hclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .send    (config_waiting),
    .image   ({drop_enable, window_shift, capacity}),
    .load    (config_load),
    .idle    (),
    .req     (config_req),
    .ack     (config_ack),
    .held    (config_held)
  );

  // Flow read
  logic probe_done;
  logic probe_aborted;
  logic probe_seq;
  logic request_waiting;
  logic request_load;
  logic result_capture;
  logic result_take;

  assign result_take = result_capture
                    && probe_pending
                    && core_ready
                    && (result_held[RESULT_W-1] == probe_seq);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      probe_pending <= 1'b0;
      probe_done <= 1'b0;
      probe_aborted <= 1'b0;
      probe_seq <= 1'b0;
    end else if (commit && write_probe) begin
      probe_pending <= 1'b1;
      probe_done <= 1'b0;
      probe_aborted <= 1'b0;
      probe_seq <= !probe_seq;
    end else if (probe_pending && !core_ready) begin
      probe_pending <= 1'b0;
      probe_aborted <= 1'b1;
    end else if (result_take) begin
      probe_pending <= 1'b0;
      probe_done <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      request_waiting <= 1'b0;
    end else if (commit && write_probe) begin
      request_waiting <= 1'b1;
    end else if (request_load) begin
      request_waiting <= 1'b0;
    end
  end

  fre_cdc_sender #(
    .WIDTH (REQUEST_W)
  ) u_request (
    .clk     (hclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .send    (request_waiting),
    .image   ({probe_seq, probe_port, probe_index}),
    .load    (request_load),
    .idle    (),
    .req     (request_req),
    .ack     (request_ack),
    .held    (request_held)
  );

  fre_cdc_receiver u_result (
    .clk     (hclk),
    .rst_n   (rst_n),
    .req     (result_req),
    .enable  (1'b1),
    .ack     (result_ack),
    .capture (result_capture)
  );

  // Entry of the last completed read
  logic        probe_data_clock;
  logic [63:0] probe_data;

  fre_clock_gate u_probe_data_gate (
    .clk     (hclk),
    .enable  (result_take || !rst_n),
    .scan_en (scan_en),
    .gclk    (probe_data_clock)
  );

  always_ff @(posedge probe_data_clock) begin
    if (!rst_n) begin
      probe_data <= '0;
    end else begin
      probe_data <= result_held[63:0];
    end
  end

  // Status image
  logic                status_capture;
  logic                status_clock;
  logic [STATUS_W-1:0] status;

  fre_cdc_receiver u_status (
    .clk     (hclk),
    .rst_n   (rst_n),
    .req     (status_req),
    .enable  (1'b1),
    .ack     (status_ack),
    .capture (status_capture)
  );

  fre_clock_gate u_status_gate (
    .clk     (hclk),
    .enable  (status_capture || !rst_n),
    .scan_en (scan_en),
    .gclk    (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= status_held;
    end
  end

  // Status fields, packed by the core side
  logic [31:0]        desc_count [PORTS];
  logic [31:0]        drop_count [PORTS];
  logic [RATE_W-1:0]  fair_rate;
  logic [9:0]         epoch;
  logic [9:0]         config_epoch;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      desc_count[port] = status[32 * port +: 32];
      drop_count[port] = status[128 + 32 * port +: 32];
    end
  end

  assign fair_rate = status[256 +: RATE_W];
  assign epoch = status[256 + RATE_W +: 10];
  assign config_epoch = status[256 + RATE_W + 10 +: 10];

  // Read data
  always_comb begin
    hrdata = 32'd0;
    case (data_word)
      WORD_ID: hrdata = ID_VALUE;
      WORD_CONTROL: hrdata = {19'd0, window_shift, 7'd0, drop_enable};
      WORD_CAPACITY: hrdata = {{(32 - CAP_W){1'b0}}, capacity};
      WORD_STATUS: hrdata = {6'd0, config_epoch, 12'd0, probe_aborted, probe_done, probe_pending, core_ready};
      WORD_FAIR_RATE: hrdata = {{(32 - RATE_W){1'b0}}, fair_rate};
      WORD_EPOCH: hrdata = {22'd0, epoch};
      5'd8: hrdata = desc_count[0];
      5'd9: hrdata = drop_count[0];
      5'd10: hrdata = desc_count[1];
      5'd11: hrdata = drop_count[1];
      5'd12: hrdata = desc_count[2];
      5'd13: hrdata = drop_count[2];
      5'd14: hrdata = desc_count[3];
      5'd15: hrdata = drop_count[3];
      WORD_PROBE_INDEX: hrdata = {18'd0, probe_port, probe_index};
      WORD_PROBE_DATA_LO: hrdata = probe_data[31:0];
      WORD_PROBE_DATA_HI: hrdata = probe_data[63:32];
      default: hrdata = 32'd0;
    endcase
  end

endmodule
