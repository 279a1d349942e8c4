// Unit testbench of fre_ahb: AHB-Lite master, a model of the core side, and monitors
`timescale 1ps/1ps

module fre_ahb_tb;
  import fre_pkg::*;

  localparam int CLK_HIGH_PS = 370;
  localparam int CLK_LOW_PS = 371;
  localparam int HCLK_HALF_PS = 1000;

  // Register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] CAPACITY = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] FAIR_RATE = 12'h010;
  localparam logic [11:0] EPOCH = 12'h014;
  localparam logic [11:0] PROBE_INDEX = 12'h040;
  localparam logic [11:0] PROBE_DATA_LO = 12'h048;
  localparam logic [11:0] PROBE_DATA_HI = 12'h04C;

  string test_name;
  int unsigned seed;
  int errors = 0;
  int rst_ps;
  int hrst_ps;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always begin
    #CLK_LOW_PS clk = 1'b1;
    #CLK_HIGH_PS clk = 1'b0;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #($urandom_range(1999, 1));
    forever begin
      #HCLK_HALF_PS hclk = !hclk;
    end
  end

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Core side
  logic                core_rst_n;
  logic                core_ready = 1'b0;
  logic                cfg_valid;
  logic                cfg_drop_enable;
  logic [KSHIFT_W-1:0] cfg_window_shift;
  logic [CAP_W-1:0]    cfg_capacity;
  logic                probe_req_valid;
  logic [1:0]          probe_req_port;
  logic [INDEX_W-1:0]  probe_req_index;
  logic                probe_res_valid = 1'b0;
  logic [63:0]         probe_res_data = '0;
  logic [31:0]         tick = '0;
  logic [31:0]         desc_count [PORTS];
  logic [31:0]         drop_count [PORTS];
  logic [RATE_W-1:0]   fair_rate;
  logic [9:0]          epoch;
  logic [9:0]          config_epoch;

  fre_ahb dut (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hreadyout),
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
    .scan_en          (1'b0),
    .test_mode        (1'b0)
  );

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ps: %s", $time, message);
  endtask

  // Core model: the top's reset synchronizer, the reset pipeline to the slices
  // (two top flops and the slice input register) and 256 cycles of initialization
  logic       slice_rst_n;
  logic [2:0] slice_reset_pipe = '0;
  int         init_count = 0;
  logic       init_done = 1'b0;

  fre_reset_sync u_top_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  always @(posedge clk) begin
    slice_reset_pipe <= {slice_reset_pipe[1:0], core_rst_n};
    if (!slice_rst_n) begin
      init_count <= 0;
      init_done <= 1'b0;
    end else if (init_count < 256) begin
      init_count <= init_count + 1;
    end else begin
      init_done <= 1'b1;
    end
    core_ready <= init_done;
  end

  assign slice_rst_n = slice_reset_pipe[2];

  // Status inputs: every field is a fixed multiple of one cycle count, so a
  // captured image that mixes two rounds shows up at once
  bit hold_counters = 1'b0;

  function automatic logic [31:0] pattern(input int field, input logic [31:0] count);
    return count * (2 * field + 1);
  endfunction

  always @(posedge clk) begin
    if (!core_rst_n) begin
      tick <= '0;
    end else if (!hold_counters) begin
      tick <= tick + 1;
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      desc_count[port] = pattern(port, tick);
      drop_count[port] = pattern(4 + port, tick);
    end
    fair_rate = pattern(8, tick)[RATE_W-1:0];
    epoch = pattern(9, tick)[9:0];
    config_epoch = pattern(10, tick)[9:0];
  end

  // Flow-read model: the top holds a probe until the slices are ready, the slice
  // answers after a latency, and results already in the slice still come out for
  // three cycles after a core reset starts
  int          probe_latency = 20;
  bit          probe_stall = 1'b0;
  bit          model_busy = 1'b0;
  bit          model_released = 1'b0;
  int          model_countdown = 0;
  logic [1:0]  model_port;
  logic [11:0] model_index;
  int          probes_issued = 0;

  function automatic logic [63:0] entry_of(input logic [1:0] port, input logic [11:0] index);
    logic [31:0] key;
    key = {18'd0, port, index};
    return {key * 32'h9E37_79B1, key ^ 32'h5A5A_0000 ^ (key << 20)};
  endfunction

  always @(posedge clk) begin
    probe_res_valid <= 1'b0;
    if (probe_req_valid) begin
      probes_issued++;
      if (model_busy) begin
        fail("a second probe was issued while one was out");
      end
      model_busy <= 1'b1;
      model_released <= 1'b0;
      model_countdown <= probe_latency;
      model_port <= probe_req_port;
      model_index <= probe_req_index;
    end else if (model_busy && !model_released) begin
      if (!core_rst_n) begin
        model_busy <= 1'b0;
      end else if (core_ready && !probe_stall) begin
        model_released <= 1'b1;
      end
    end else if (model_busy) begin
      if (!slice_rst_n) begin
        model_busy <= 1'b0;
      end else if (model_countdown == 0) begin
        probe_res_valid <= 1'b1;
        probe_res_data <= entry_of(model_port, model_index);
        model_busy <= 1'b0;
      end else begin
        model_countdown <= model_countdown - 1;
      end
    end
  end

  // Monitors
  logic [299:0] status_last = '0;
  logic [30:0]  config_images [$];
  logic [30:0]  config_register;
  logic [30:0]  config_output;
  logic         probe_done_last = 1'b0;
  int           cfg_valid_count = 0;
  int           done_count = 0;

  assign config_register = {dut.u_regs.drop_enable, dut.u_regs.window_shift, dut.u_regs.capacity};
  assign config_output = {cfg_drop_enable, cfg_window_shift, cfg_capacity};

  function automatic bit known_image(input logic [30:0] image);
    foreach (config_images[i]) begin
      if (config_images[i] == image) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    config_images.push_back({1'b0, 5'd16, 25'd0});
  end

  // Every register state that ever existed is a legal configuration image
  always @(posedge hclk) begin
    if (!known_image(config_register)) begin
      config_images.push_back(config_register);
    end
  end

  logic [30:0] config_output_last = {1'b0, 5'd16, 25'd0};

  always @(posedge clk) begin
    if (cfg_valid) begin
      cfg_valid_count++;
      if (!known_image(config_output)) begin
        fail($sformatf("configuration image %h was never written", config_output));
      end
    end else if (core_rst_n && config_output != config_output_last) begin
      fail("configuration outputs changed without cfg_valid");
    end
    config_output_last <= config_output;
  end

  // Status age: the image in the registers was loaded at most one round plus
  // one transfer ago, 26.2 ns or 36 clk cycles, once both sides have run a while
  localparam int STATUS_AGE_LIMIT = 36;
  int      status_age_max = 0;
  realtime quiet_since = 0;

  always @(negedge rst_n or negedge hresetn) begin
    quiet_since = 1.0e12;
  end

  always @(posedge clk) begin
    if (rst_n && hresetn && quiet_since > $realtime) begin
      quiet_since = $realtime;
    end
  end

  always @(posedge hclk) begin
    logic [299:0] status;
    logic [31:0]  count;
    int           age;
    status = dut.u_regs.status;
    if (!hold_counters && $realtime > quiet_since + 300_000) begin
      age = int'(tick - status[31:0]);
      if (age > status_age_max) begin
        status_age_max = age;
      end
      if (age > STATUS_AGE_LIMIT) begin
        fail($sformatf("status image %0d cycles old", age));
      end
    end
    if (status != status_last) begin
      count = status[31:0];
      for (int field = 0; field < 8; field++) begin
        if (status[32 * field +: 32] != pattern(field, count)) begin
          fail($sformatf("status image mixes rounds in field %0d", field));
        end
      end
      if (status[256 +: 24] != pattern(8, count)[23:0]
          || status[280 +: 10] != pattern(9, count)[9:0]
          || status[290 +: 10] != pattern(10, count)[9:0]) begin
        fail("status image mixes rounds in the rate or epoch fields");
      end
    end
    status_last <= status;
  end

  // Held images: a sender never changes its image while the receiver may still
  // capture it, that is while the request is in the receiver's synchronizer and
  // not yet acknowledged
  `define HOLD_CHECK(sender, receiver, label) \
    always @(sender.held) begin \
      if ((receiver.u_req_sync.meta || receiver.u_req_sync.q) && !receiver.ack) begin \
        fail({label, " image changed while the receiver could capture it"}); \
      end \
    end

  `HOLD_CHECK(dut.u_regs.u_config, dut.u_core.u_config, "configuration")
  `HOLD_CHECK(dut.u_regs.u_request, dut.u_core.u_request, "flow-read request")
  `HOLD_CHECK(dut.u_core.u_result, dut.u_regs.u_result, "flow-read result")
  `HOLD_CHECK(dut.u_core.u_status, dut.u_regs.u_status, "status")

  // Four-phase order: a request rises only once the previous round's
  // acknowledge is low again. A reset of one side keeps this too, because each
  // reset's minimum length lets the other side's acknowledge fall first.
  `define ORDER_CHECK(sender, receiver, label) \
    always @(posedge sender.req) begin \
      if (receiver.ack) begin \
        fail({label, " request raised while the acknowledge of the previous round was high"}); \
      end \
    end

  `ORDER_CHECK(dut.u_regs.u_config, dut.u_core.u_config, "configuration")
  `ORDER_CHECK(dut.u_regs.u_request, dut.u_core.u_request, "flow-read request")
  `ORDER_CHECK(dut.u_core.u_result, dut.u_regs.u_result, "flow-read result")
  `ORDER_CHECK(dut.u_core.u_status, dut.u_regs.u_status, "status")

  // No port takes a transfer while the logic behind it is in reset: no core-side
  // acknowledge or request rises at a clk edge at which the core reset is asserted
  logic core_reset_at_edge = 1'b0;
  logic [3:0] core_handshake_last = '0;
  logic [3:0] core_handshake;

  assign core_handshake = {dut.u_core.config_ack, dut.u_core.request_ack, dut.u_core.result_req, dut.u_core.status_req};

  always @(posedge clk) begin
    core_reset_at_edge <= !core_rst_n;
  end

  always @(negedge clk) begin
    if (core_reset_at_edge && (core_handshake & ~core_handshake_last) != '0) begin
      fail($sformatf("core-side handshake %b rose at a clk edge inside a core reset", core_handshake));
    end
    core_handshake_last <= core_handshake;
  end

  // Latencies: a CONTROL or CAPACITY write to cfg_valid, a PROBE_INDEX write to probe_done
  realtime config_written = 0;
  realtime probe_written = 0;
  bit      config_timing = 1'b0;
  realtime config_latency_max = 0;
  realtime probe_latency_max = 0;

  always @(posedge hclk) begin
    if (dut.u_regs.commit && (dut.u_regs.write_control || dut.u_regs.write_capacity)) begin
      config_written = $realtime;
      config_timing = 1'b1;
    end
    if (dut.u_regs.commit && dut.u_regs.write_probe) begin
      probe_written = $realtime;
    end
    if (dut.u_regs.result_take && $realtime - probe_written > probe_latency_max) begin
      probe_latency_max = $realtime - probe_written;
    end
  end

  always @(posedge clk) begin
    if (cfg_valid && config_timing && rst_n && hresetn) begin
      if ($realtime - config_written > config_latency_max) begin
        config_latency_max = $realtime - config_written;
      end
      config_timing = 1'b0;
    end
  end

  // A completed read always shows the entry of the index last written
  always @(posedge hclk) begin
    if (dut.u_regs.probe_done && !probe_done_last) begin
      done_count++;
      if (dut.u_regs.probe_data != entry_of(dut.u_regs.probe_port, dut.u_regs.probe_index)) begin
        fail($sformatf("flow read of %0d:%h completed with the entry of another read",
                       dut.u_regs.probe_port, dut.u_regs.probe_index));
      end
    end
    probe_done_last <= dut.u_regs.probe_done;
  end

  // AHB-Lite master: transfers are pipelined, and each response is checked
  // for its kind and its number of cycles. A CONTROL write that is refused for
  // no other reason than its value takes one wait state before its response.
  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] data;
    logic        error;
    logic        check;
    logic [31:0] expected;
  } transfer_t;

  transfer_t   queue [$];
  logic [31:0] read_value;
  bit          bus_checked = 1'b1;

  function automatic transfer_t make(input logic [11:0] address, input logic write,
                                     input logic [31:0] data, input logic error);
    transfer_t item;
    item.select = 1'b1;
    item.trans = 2'b10;
    item.address = address;
    item.write = write;
    item.size = 3'b010;
    item.data = data;
    item.error = error;
    item.check = 1'b0;
    item.expected = '0;
    return item;
  endfunction

  task automatic put_write(input logic [11:0] address, input logic [31:0] data, input logic error = 1'b0);
    queue.push_back(make(address, 1'b1, data, error));
  endtask

  task automatic put_read(input logic [11:0] address, input logic [31:0] expected, input logic error = 1'b0);
    transfer_t item;
    item = make(address, 1'b0, '0, error);
    item.check = !error;
    item.expected = expected;
    queue.push_back(item);
  endtask

  task automatic put_raw(input transfer_t item);
    queue.push_back(item);
  endtask

  task automatic run_bus(input bit aligned = 1'b0);
    transfer_t address_item;
    transfer_t data_item;
    bit        address_busy;
    bit        data_busy;
    int        data_cycles;
    int        guard;
    bit        ready;
    bit        control_wait;
    address_busy = 1'b0;
    control_wait = 1'b0;
    data_busy = 1'b0;
    data_cycles = 0;
    guard = 0;
    if (!aligned) begin
      @(posedge hclk);
      #20;
    end
    while (queue.size() > 0 || address_busy || data_busy) begin
      if (!address_busy && queue.size() > 0) begin
        address_item = queue.pop_front();
        address_busy = 1'b1;
        hsel = address_item.select;
        htrans = address_item.trans;
        haddr = address_item.address;
        hwrite = address_item.write;
        hsize = address_item.size;
      end else if (!address_busy) begin
        htrans = 2'b00;
        hsel = 1'b0;
      end
      @(negedge hclk);
      ready = hreadyout;
      if (data_busy) begin
        data_cycles++;
        if (!hreadyout) begin
          if (bus_checked && !(data_cycles == 1 && control_wait && !hresp)
              && !(data_cycles == 1 + int'(control_wait) && data_item.error && hresp)) begin
            fail($sformatf("unexpected wait state at %h", data_item.address));
          end
        end else begin
          if (bus_checked && hresp != data_item.error) begin
            fail($sformatf("%s %h answered %s", data_item.write ? "write" : "read",
                           data_item.address, hresp ? "ERROR" : "OKAY"));
          end
          if (bus_checked && data_item.error && data_cycles != 2 + int'(control_wait)) begin
            fail("ERROR response not two cycles long");
          end
          if (bus_checked && !data_item.error && data_cycles != 1 + int'(control_wait)) begin
            fail($sformatf("%s %h took %0d cycles", data_item.write ? "write" : "read",
                           data_item.address, data_cycles));
          end
          if (!data_item.write) begin
            read_value = hrdata;
            if (bus_checked && data_item.check && hrdata != data_item.expected) begin
              fail($sformatf("read %h gave %h, expected %h", data_item.address, hrdata, data_item.expected));
            end
          end
          data_busy = 1'b0;
        end
      end else if (bus_checked && (!hreadyout || hresp)) begin
        fail("response outside a data phase");
      end
      @(posedge hclk);
      #20;
      if (ready) begin
        hwdata = $urandom();
        if (address_busy && address_item.select && address_item.trans[1]) begin
          data_item = address_item;
          data_busy = 1'b1;
          data_cycles = 0;
          control_wait = data_item.write && data_item.address == CONTROL && data_item.size == 3'b010;
          if (data_item.write) begin
            hwdata = data_item.data;
          end
        end
        address_busy = 1'b0;
      end
      guard++;
      if (guard > 10000) begin
        fail("bus hung");
        break;
      end
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // For a caller already just past an hclk edge: the first address phase is
  // sampled at the next edge
  task automatic run_bus_aligned();
    run_bus(1'b1);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    put_read(address, '0);
    queue[$].check = 1'b0;
    run_bus();
    value = read_value;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic error = 1'b0);
    put_write(address, data, error);
    run_bus();
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    put_read(address, expected);
    run_bus();
  endtask

  // Resets
  task automatic core_reset(input int length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset(input int length_ps);
    hresetn = 1'b0;
    #(length_ps);
    hresetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    int guard;
    guard = 0;
    while (!dut.core_ready_hclk) begin
      @(posedge hclk);
      guard++;
      if (guard > 2000) begin
        fail("core never became ready");
        break;
      end
    end
  endtask

  // Returns just after the hclk edge that releases the slave's reset register,
  // so an address phase driven now is taken at the next edge. The register can
  // still be high for one edge after a short hresetn, so the wait starts there.
  task automatic wait_ahb_out_of_reset();
    @(posedge hclk);
    #1;
    while (!dut.slave_rst_n) begin
      @(posedge hclk);
      #1;
    end
  endtask

  task automatic wait_ns(input int count);
    #(count * 1000);
  endtask

  // Poll STATUS until no read is pending, and return it
  task automatic wait_probe(output logic [31:0] status);
    int guard;
    guard = 0;
    do begin
      read_register(STATUS, status);
      guard++;
      if (guard > 500) begin
        fail("flow read never finished");
        break;
      end
    end while (status[1]);
  endtask

  // Configuration reaches the core once both sides are quiet
  task automatic check_config_settled();
    wait_ns(60);
    @(posedge clk);
    if (config_output != config_register) begin
      fail($sformatf("core holds configuration %h, registers hold %h", config_output, config_register));
    end
  endtask

  task automatic start();
    fork
      core_reset(rst_ps);
      ahb_reset(hrst_ps);
    join
    wait_ahb_out_of_reset();
    wait_core_ready();
    wait_ns(40);
  endtask

  `include "fre_ahb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    // Working minimum reset lengths: rst_n 16 clk (and 4 hclk), hresetn 4 hclk (and 8 clk)
    if (!$value$plusargs("rst_ps=%d", rst_ps)) begin
      rst_ps = 16 * (CLK_HIGH_PS + CLK_LOW_PS);
    end
    if (!$value$plusargs("hrst_ps=%d", hrst_ps)) begin
      hrst_ps = 4 * 2 * HCLK_HALF_PS;
    end
    #1;
    run_test(test_name);
    $display("%s: %0d flow reads done, %0d probes issued, %0d configuration images, status at most %0d cycles old",
             test_name, done_count, probes_issued, cfg_valid_count, status_age_max);
    $display("%s: configuration write to cfg_valid at most %0.3f ns, flow read write to done at most %0.3f ns",
             test_name, config_latency_max / 1000.0, probe_latency_max / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
