// Self-checking top-level testbench of the rate estimator. The reference model decides every
// accepted descriptor at its acceptance, and each decision is matched by its tag, a running number
// per port, because the two lanes of a slice can reorder decisions.
`timescale 1ns / 1ps
module fre_tb;

  import fre_tb_pkg::*;
  import fre_model_pkg::*;

  localparam int PORTS = 4;
  localparam int TAGS = 1 << 15;
  localparam real HCLK_PERIOD_NS = 2.0;

  // Minimum reset lengths, in rising edges of each clock while the reset is low
  localparam int CORE_RESET_CLK_EDGES = 16;
  localparam int CORE_RESET_HCLK_EDGES = 4;
  localparam int AHB_RESET_HCLK_EDGES = 4;
  localparam int AHB_RESET_CLK_EDGES = 8;

  // Clocks and resets
  real period_ns = 0.741;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hresetn = 1;

  initial begin
    int unsigned period_ps;
    int unsigned high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.741;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1;
      #(real'(high_ps) / 1000.0) clk = 0;
    end
  end

  // hclk starts a quarter period late, so its edges never meet the first clk edges
  initial begin
    #(HCLK_PERIOD_NS / 4.0);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // Ports
  logic [PORTS-1:0] desc_valid = '0;
  logic [PORTS-1:0] desc_ready;
  logic [63:0] desc_data[PORTS];
  logic [PORTS-1:0] dec_valid;
  logic [PORTS-1:0] dec_drop;
  logic [14:0] dec_tag[PORTS];

  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic [45:0] scan_out;

  initial
    for (int port = 0; port < PORTS; port++)
      desc_data[port] = '0;

  fre_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .p0_desc_valid (desc_valid[0]),
    .p0_desc_ready (desc_ready[0]),
    .p0_desc_data  (desc_data[0]),
    .p1_desc_valid (desc_valid[1]),
    .p1_desc_ready (desc_ready[1]),
    .p1_desc_data  (desc_data[1]),
    .p2_desc_valid (desc_valid[2]),
    .p2_desc_ready (desc_ready[2]),
    .p2_desc_data  (desc_data[2]),
    .p3_desc_valid (desc_valid[3]),
    .p3_desc_ready (desc_ready[3]),
    .p3_desc_data  (desc_data[3]),
    .p0_dec_valid  (dec_valid[0]),
    .p0_dec_drop   (dec_drop[0]),
    .p0_dec_tag    (dec_tag[0]),
    .p1_dec_valid  (dec_valid[1]),
    .p1_dec_drop   (dec_drop[1]),
    .p1_dec_tag    (dec_tag[1]),
    .p2_dec_valid  (dec_valid[2]),
    .p2_dec_drop   (dec_drop[2]),
    .p2_dec_tag    (dec_tag[2]),
    .p3_dec_valid  (dec_valid[3]),
    .p3_dec_drop   (dec_drop[3]),
    .p3_dec_tag    (dec_tag[3]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  fre_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // Results
  int unsigned errors = 0;
  string first_error = "";
  string test_name = "";
  bit finishing = 0;

  function automatic void finish_bench();
    if (finishing)
      return;
    finishing = 1;
    if (ahb.protocol_errors != 0 && first_error == "")
      first_error = ahb.first_protocol_error;
    errors += ahb.protocol_errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s, first: %s", errors, test_name, first_error);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= 20)
      $display("[%0t] ERROR: %s", $time, text);
    if (errors >= 20)
      finish_bench();
  endfunction

  // Scoreboard state
  fre_model model;
  fre_desc_source source[PORTS];

  longint unsigned now = 0;
  bit started = 0;
  longint unsigned clk_cycles = 0;
  bit core_reset_seen = 0;

  bit pending[PORTS][TAGS];
  bit expected_drop[PORTS][TAGS];
  longint unsigned accepted_stamp[PORTS][TAGS];
  logic [16:0] accepted_length[PORTS][TAGS];
  int unsigned outstanding[PORTS];
  logic [14:0] next_tag[PORTS];
  int unsigned decided[PORTS];
  int unsigned dropped[PORTS];
  int unsigned decided_history[PORTS][256];
  int unsigned dropped_history[PORTS][256];
  int unsigned max_latency = 0;
  int unsigned min_latency = 1000;

  // Throughput window in stamp time
  longint unsigned measure_from = 0;
  longint unsigned measure_to = 0;
  int unsigned measured[PORTS];

  // Bytes of the descriptors stamped in a window, at acceptance and at decision
  longint unsigned bytes_from = 0;
  longint unsigned bytes_to = 0;
  longint unsigned bytes_accepted = 0;
  longint unsigned bytes_decided = 0;
  longint unsigned bytes_passed = 0;

  // A whole decision from before a core reset can still leave after the reset's first edge
  bit leftover_decisions = 0;
  int unsigned leftovers_seen = 0;

  // Decisions that a test knows without the model, by stamp window
  typedef struct {
    int port;
    longint unsigned from;
    longint unsigned to;
    bit drop;
  } drop_rule_t;
  drop_rule_t drop_rules[$];

  typedef struct {
    int port;
    longint unsigned stamp;
    bit drop;
    logic [16:0] length;
  } decision_record_t;
  bit log_decisions = 0;
  decision_record_t decision_log[$];

  initial begin
    model = new();
    for (int port = 0; port < PORTS; port++) begin
      source[port] = new();
      outstanding[port] = 0;
      next_tag[port] = '0;
      decided[port] = 0;
      dropped[port] = 0;
      measured[port] = 0;
      for (int slot = 0; slot < 256; slot++) begin
        decided_history[port][slot] = 0;
        dropped_history[port][slot] = 0;
      end
    end
  end

  always @(negedge rst_n)
    core_reset_seen = 1;

  longint unsigned release_cycle = 0;
  always @(posedge rst_n)
    release_cycle = clk_cycles;

  // Outputs mean nothing until the first core reset has been applied and released
  bit reset_applied = 0;
  bit reset_released = 0;
  always @(negedge rst_n)
    reset_applied = 1;
  always @(posedge rst_n)
    if (reset_applied)
      reset_released = 1;

  // The design's own assertions start with the first core reset too, since sign-off's
  // gate-level runs start every flop at a random value
  initial
    $assertoff;
  always @(posedge rst_n)
    if (reset_applied)
      $asserton;

  function automatic void forget_outstanding();
    for (int port = 0; port < PORTS; port++) begin
      for (int tag = 0; tag < TAGS; tag++)
        pending[port][tag] = 0;
      outstanding[port] = 0;
      decided[port] = 0;
      dropped[port] = 0;
      for (int slot = 0; slot < 256; slot++) begin
        decided_history[port][slot] = 0;
        dropped_history[port][slot] = 0;
      end
    end
  endfunction

  function automatic void check_rules(int port, longint unsigned stamp, bit drop);
    foreach (drop_rules[position])
      if ((drop_rules[position].port < 0 || drop_rules[position].port == port)
          && stamp >= drop_rules[position].from && stamp < drop_rules[position].to
          && drop != drop_rules[position].drop)
        fail($sformatf("port %0d stamp %0d: drop %0d, but every decision in [%0d, %0d) must be %0d",
                       port, stamp, drop, drop_rules[position].from, drop_rules[position].to,
                       drop_rules[position].drop));
  endfunction

  // Scoreboard and port drivers, on every rising edge of clk. Inputs are read as they were
  // before the edge, and the drivers' new values go out non-blocking.
  always @(posedge clk) begin
    logic [PORTS-1:0] accept;
    bit drop;
    logic [14:0] tag;
    logic [31:0] hash;
    logic [16:0] length;

    clk_cycles++;
    accept = desc_valid & desc_ready;

    // Time zero is the first cycle with any ready after a core reset
    if (!rst_n && desc_ready != '0)
      fail($sformatf("desc_ready 0x%0h while rst_n is low", desc_ready));
    if (started)
      now++;
    else if (rst_n && !core_reset_seen && desc_ready != '0) begin
      if (desc_ready != '1)
        fail($sformatf("desc_ready rises as 0x%0h, not at all four ports together", desc_ready));
      if (clk_cycles - release_cycle < 256 || clk_cycles - release_cycle > 301)
        fail($sformatf("desc_ready rises %0d cycles after rst_n", clk_cycles - release_cycle));
      started = 1;
      now = 0;
    end
    if (started)
      model.advance_to(now);

    // Acceptances, decided by the model at once
    for (int port = 0; port < PORTS; port++)
      if (accept[port]) begin
        if (!started || core_reset_seen)
          fail($sformatf("port %0d accepted a descriptor during a core reset", port));
        else begin
          model.descriptor(port, now, desc_data[port], drop, tag);
          if (pending[port][tag])
            fail($sformatf("port %0d: tag %0d reused while its decision is open", port, tag));
          pending[port][tag] = 1;
          expected_drop[port][tag] = drop;
          accepted_stamp[port][tag] = now;
          accepted_length[port][tag] = desc_data[port][48:32];
          outstanding[port]++;
          if (now >= measure_from && now < measure_to)
            measured[port]++;
          if (now >= bytes_from && now < bytes_to)
            bytes_accepted += desc_data[port][48:32];
        end
        next_tag[port]++;
      end

    // Decisions, matched by tag
    for (int port = 0; port < PORTS; port++)
      if (dec_valid[port] && reset_released) begin
        tag = dec_tag[port];
        if (!pending[port][tag])
          fail($sformatf("port %0d: decision with tag %0d that no open descriptor has", port, tag));
        else if (leftover_decisions) begin
          pending[port][tag] = 0;
          leftovers_seen++;
          if (dec_drop[port] != expected_drop[port][tag])
            fail($sformatf("port %0d tag %0d stamp %0d: drop %0d after a core reset, model %0d", port, tag,
                           accepted_stamp[port][tag], dec_drop[port], expected_drop[port][tag]));
        end else begin
          pending[port][tag] = 0;
          outstanding[port]--;
          decided[port]++;
          if (dec_drop[port])
            dropped[port]++;
          if (dec_drop[port] != expected_drop[port][tag])
            fail($sformatf("port %0d tag %0d stamp %0d: drop %0d, model %0d", port, tag,
                           accepted_stamp[port][tag], dec_drop[port], expected_drop[port][tag]));
          if (now - accepted_stamp[port][tag] > longint'(max_latency))
            max_latency = int'(now - accepted_stamp[port][tag]);
          if (now - accepted_stamp[port][tag] < longint'(min_latency))
            min_latency = int'(now - accepted_stamp[port][tag]);
          check_rules(port, accepted_stamp[port][tag], dec_drop[port]);
          if (accepted_stamp[port][tag] >= bytes_from && accepted_stamp[port][tag] < bytes_to) begin
            bytes_decided += accepted_length[port][tag];
            if (!dec_drop[port])
              bytes_passed += accepted_length[port][tag];
          end
          if (log_decisions)
            decision_log.push_back('{port, accepted_stamp[port][tag], dec_drop[port], accepted_length[port][tag]});
        end
      end
    for (int port = 0; port < PORTS; port++) begin
      decided_history[port][clk_cycles % 256] = decided[port];
      dropped_history[port][clk_cycles % 256] = dropped[port];
    end

    // A core reset loses every open descriptor. The decision outputs clear from the reset's
    // second edge, so the decisions seen at that edge may still be whole ones from before it. The
    // bench's resets fall well clear of a clock edge, so the extra edge that a reset inside an
    // edge's setup and hold window may take does not apply.
    if (leftover_decisions) begin
      forget_outstanding();
      leftover_decisions = 0;
    end
    if (core_reset_seen) begin
      leftover_decisions = 1;
      model.core_reset();
      started = 0;
      core_reset_seen = 0;
    end

    // Next descriptors
    for (int port = 0; port < PORTS; port++)
      if (!desc_valid[port] || accept[port]) begin
        if (source[port].next(started ? now + 1 : 0, hash, length)) begin
          desc_valid[port] <= 1;
          desc_data[port] <= make_desc(hash, length, next_tag[port]);
        end else
          desc_valid[port] <= 0;
      end
  end

  // Waiting
  task automatic wait_clk(int unsigned cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(int unsigned cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_started();
    while (!started)
      @(posedge clk);
  endtask

  task automatic wait_stamp(longint unsigned stamp);
    wait_started();
    if (now > stamp)
      fail($sformatf("test is late: stamp %0d already passed (now %0d)", stamp, now));
    while (now < stamp)
      @(posedge clk);
  endtask

  function automatic longint unsigned at(longint unsigned epoch, longint unsigned offset);
    return epoch * EPOCH_CYCLES + offset;
  endfunction

  function automatic int unsigned total_outstanding();
    int unsigned total = 0;
    for (int port = 0; port < PORTS; port++)
      total += outstanding[port];
    return total;
  endfunction

  task automatic drain(int unsigned limit = 400);
    int unsigned waited = 0;
    while (total_outstanding() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (total_outstanding() != 0)
      for (int port = 0; port < PORTS; port++)
        if (outstanding[port] != 0)
          fail($sformatf("port %0d: %0d decisions missing %0d cycles after the last descriptor",
                         port, outstanding[port], limit));
  endtask

  task automatic sources_off();
    for (int port = 0; port < PORTS; port++)
      source[port].mode = SOURCE_OFF;
  endtask

  // Register access
  bit probe_expect_known = 1;
  bit probe_pending = 0;
  bit probe_done = 0;
  bit probe_aborted = 0;
  bit shadow_drop_enable = 0;
  int unsigned shadow_window_shift = 16;
  int unsigned shadow_capacity = 0;
  logic [31:0] shadow_probe_index = '0;
  logic [63:0] shadow_probe_data = '0;

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb.read(address, data, error);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    bit error;
    ahb.write(address, data, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data,
                              string what);
    logic [31:0] read_data;
    bit error;
    int waits;
    ahb.transfer(1, HTRANS_NONSEQ, write, address, size, data, read_data, error, waits);
    if (!error)
      fail($sformatf("%s: %s of 0x%03h size %0d got OKAY, expected ERROR", what, write ? "write" : "read",
                     address, size));
    else if (!write && read_data !== '0)
      fail($sformatf("%s: read of 0x%03h with ERROR returns 0x%08h", what, address, read_data));
  endtask

  // Back-to-back transfers, each with the response and read data that it expects
  task automatic expect_pipelined(ahb_transfer_list_t transfers, string what);
    ahb_response_list_t responses;
    ahb.pipelined(transfers, responses);
    foreach (transfers[position]) begin
      ahb_transfer_t transfer = transfers[position];
      if (responses[position].dropped)
        fail($sformatf("%s: transfer %0d dropped", what, position));
      else if (responses[position].error != transfer.error)
        fail($sformatf("%s: transfer %0d, %s of 0x%03h, got %s", what, position, transfer.write ? "write" : "read",
                       transfer.address, responses[position].error ? "ERROR" : "OKAY"));
      else if (!transfer.write && transfer.select && transfer.trans[1] && !transfer.error
               && responses[position].read_data !== transfer.data)
        fail($sformatf("%s: transfer %0d, read of 0x%03h returns 0x%08h, expected 0x%08h", what, position,
                       transfer.address, responses[position].read_data, transfer.data));
    end
  endtask

  // Configuration goes to the model at the write, away from the latch at offset 128
  task automatic configure(bit drop_enable, int unsigned window_shift, int unsigned capacity);
    write_reg(REG_CONTROL, control_word(drop_enable, window_shift));
    write_reg(REG_CAPACITY, capacity);
    shadow_drop_enable = drop_enable;
    shadow_window_shift = window_shift;
    shadow_capacity = capacity;
    model.set_config(drop_enable, window_shift, capacity);
    check_config_regs();
  endtask

  task automatic check_config_regs();
    expect_reg(REG_CONTROL, control_word(shadow_drop_enable, shadow_window_shift), "CONTROL");
    expect_reg(REG_CAPACITY, shadow_capacity, "CAPACITY");
  endtask

  // Window exponents that a CONTROL write must be refused for, next to both ends of the range
  localparam int unsigned OUT_OF_RANGE_SHIFTS[4] = '{7, 19, 0, 31};

  // Moves a configuration write clear of the latch at offset 128
  task automatic wait_away_from_latch();
    if (now % EPOCH_CYCLES < 200 || now % EPOCH_CYCLES > 900)
      wait_stamp((now / EPOCH_CYCLES + ((now % EPOCH_CYCLES > 900) ? 1 : 0)) * EPOCH_CYCLES + 200);
  endtask

  function automatic logic [31:0] status_probe_bits();
    return {28'b0, probe_aborted, probe_done, probe_pending, 1'b0};
  endfunction

  // Status at a quiet point of the epoch, where the model and the status image agree
  task automatic check_status(bit core_ready);
    logic [31:0] data;
    read_reg(REG_STATUS, data);
    if (data[STATUS_CORE_READY] !== core_ready)
      fail($sformatf("STATUS.core_ready %0d, expected %0d", data[STATUS_CORE_READY], core_ready));
    if (probe_expect_known && data[3:1] !== status_probe_bits()[3:1])
      fail($sformatf("STATUS probe bits pending %0d done %0d aborted %0d, expected %0d %0d %0d",
                     data[1], data[2], data[3], probe_pending, probe_done, probe_aborted));
    if (data[15:4] !== '0 || data[31:26] !== '0)
      fail($sformatf("STATUS unused bits set: 0x%08h", data));
    if (core_ready && quiet_offset() && data[25:16] !== 10'(model.config_epoch()))
      fail($sformatf("STATUS.config_epoch %0d, model %0d", data[25:16], model.config_epoch()));
  endtask

  function automatic bit quiet_offset();
    longint unsigned offset = now % EPOCH_CYCLES;
    return started && now >= EPOCH_CYCLES && (offset >= 540 && offset < 980);
  endfunction

  task automatic check_epoch_regs();
    logic [31:0] data;
    if (!quiet_offset())
      fail($sformatf("check_epoch_regs called at offset %0d", now % EPOCH_CYCLES));
    expect_reg(REG_FAIR_RATE, {8'b0, model.fair_rate()}, "FAIR_RATE");
    read_reg(REG_EPOCH, data);
    if (data !== {22'b0, 10'(now / EPOCH_CYCLES)})
      fail($sformatf("EPOCH reads %0d at stamp %0d", data, now));
    check_status(1);
  endtask

  // Counters during traffic lie between the decisions seen 200 cycles ago and the accepted count
  task automatic check_counters_live();
    logic [31:0] data;
    int unsigned lower;
    for (int port = 0; port < PORTS; port++) begin
      lower = decided_history[port][(clk_cycles - 200) % 256];
      read_reg(REG_DESC_COUNT0 + 12'(8 * port), data);
      if (data < lower || data > model.desc_count[port])
        fail($sformatf("DESC_COUNT_%0d reads %0d, outside [%0d, %0d]", port, data, lower,
                       model.desc_count[port]));
      lower = dropped_history[port][(clk_cycles - 200) % 256];
      read_reg(REG_DROP_COUNT0 + 12'(8 * port), data);
      if (data < lower || data > model.drop_count[port])
        fail($sformatf("DROP_COUNT_%0d reads %0d, outside [%0d, %0d]", port, data, lower,
                       model.drop_count[port]));
    end
  endtask

  task automatic check_counters_quiet();
    drain();
    wait_clk(100);
    for (int port = 0; port < PORTS; port++) begin
      expect_reg(REG_DESC_COUNT0 + 12'(8 * port), model.desc_count[port], $sformatf("DESC_COUNT_%0d", port));
      expect_reg(REG_DROP_COUNT0 + 12'(8 * port), model.drop_count[port], $sformatf("DROP_COUNT_%0d", port));
      if (decided[port] != model.desc_count[port])
        fail($sformatf("port %0d: %0d decisions seen, model accepted %0d", port, decided[port],
                       model.desc_count[port]));
    end
  endtask

  // Flow read. The index is kept out of its port's traffic from 64 cycles before the request,
  // so that the entry is settled and the model's copy is the one the slice returns.
  task automatic start_probe(int port, logic [11:0] index);
    write_reg(REG_PROBE_INDEX, {18'b0, 2'(port), index});
    shadow_probe_index = {18'b0, 2'(port), index};
    probe_pending = 1;
    probe_done = 0;
    probe_aborted = 0;
  endtask

  // A read takes at most 50 hclk cycles, which is 25 polls
  task automatic wait_probe(int unsigned limit_polls = 30);
    logic [31:0] data;
    int unsigned polls = 0;
    do begin
      read_reg(REG_STATUS, data);
      polls++;
    end while (data[STATUS_PROBE_PENDING] && polls < limit_polls);
    if (data[STATUS_PROBE_PENDING])
      fail($sformatf("flow read still pending after %0d polls", polls));
    else if (!data[STATUS_PROBE_DONE] || data[STATUS_PROBE_ABORTED])
      fail($sformatf("flow read ended with done %0d aborted %0d", data[STATUS_PROBE_DONE],
                     data[STATUS_PROBE_ABORTED]));
    probe_pending = 0;
    probe_done = 1;
    probe_aborted = 0;
  endtask

  task automatic check_probe_data(logic [63:0] expected, string what);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(REG_PROBE_DATA_LO, low);
    read_reg(REG_PROBE_DATA_HI, high);
    shadow_probe_data = expected;
    if ({high, low} !== expected)
      fail($sformatf("%s: flow read gives 0x%016h, model 0x%016h", what, {high, low}, expected));
  endtask

  task automatic probe_flow(int port, logic [11:0] index, string what);
    bit was_excluded;
    was_excluded = source[port].excluded.exists(index);
    source[port].excluded[index] = 1;
    wait_clk(64);
    start_probe(port, index);
    wait_probe();
    check_probe_data(model.probe(port, index), $sformatf("%s, port %0d index 0x%03h", what, port, index));
    if (!was_excluded)
      source[port].excluded.delete(index);
  endtask

  // Resets, asserted between clock edges and held for exactly their minimum length
  task automatic off_edge_delay();
    real phase;
    #(real'($urandom_range(350, 60)) / 1000.0);
    phase = $realtime - $floor($realtime);
    if (phase < 0.02 || phase > 0.98 || (phase > 0.48 && phase < 0.52))
      #0.05;
  endtask

  task automatic hold_core_reset();
    fork
      repeat (CORE_RESET_CLK_EDGES) @(posedge clk);
      repeat (CORE_RESET_HCLK_EDGES) @(posedge hclk);
    join
    off_edge_delay();
  endtask

  task automatic hold_ahb_reset();
    fork
      repeat (AHB_RESET_CLK_EDGES) @(posedge clk);
      repeat (AHB_RESET_HCLK_EDGES) @(posedge hclk);
    join
    off_edge_delay();
  endtask

  // The slave sends its reset values as a new configuration image once it is out of reset
  function automatic void ahb_side_reset();
    model.set_config(0, 16, 0);
    shadow_drop_enable = 0;
    shadow_window_shift = 16;
    shadow_capacity = 0;
    shadow_probe_index = '0;
    shadow_probe_data = '0;
    probe_pending = 0;
    probe_done = 0;
    probe_aborted = 0;
  endfunction

  function automatic void core_side_reset();
    if (probe_pending) begin
      probe_pending = 0;
      probe_aborted = 1;
    end
  endfunction

  // The slave keeps answering through a core reset, so a read in the first hclk cycle after it
  // must see the core not ready
  task automatic core_first_access();
    logic [31:0] data;
    bit error;
    int waits;
    ahb.transfer(1, HTRANS_NONSEQ, 0, REG_STATUS, HSIZE_WORD, '0, data, error, waits);
    if (error || waits != 0 || data[STATUS_CORE_READY] || data[STATUS_PROBE_PENDING])
      fail($sformatf("first read after a core reset: STATUS 0x%08h, error %0d, %0d wait states", data,
                     error, waits));
  endtask

  // After an AHB reset the slave ignores the transfers at the first three hclk edges and takes the
  // fourth, so CONTROL writes at the first three edges must leave the reset value in place
  task automatic ahb_first_access();
    expect_pipelined('{write_transfer(REG_CONTROL, control_word(1, 12)),
                       write_transfer(REG_CONTROL, control_word(1, 13)),
                       write_transfer(REG_CONTROL, control_word(1, 14)),
                       read_transfer(REG_CONTROL, control_word(0, 16))}, "first edges after an AHB reset");
  endtask

  task automatic pulse_core_reset();
    rst_n = 0;
    core_side_reset();
    hold_core_reset();
    rst_n = 1;
    core_first_access();
  endtask

  task automatic pulse_ahb_reset();
    hresetn = 0;
    ahb_side_reset();
    hold_ahb_reset();
    hresetn = 1;
    ahb_first_access();
  endtask

  task automatic pulse_both_resets();
    logic [31:0] data;
    rst_n = 0;
    hresetn = 0;
    core_side_reset();
    ahb_side_reset();
    fork
      begin
        hold_core_reset();
        rst_n = 1;
      end
      begin
        hold_ahb_reset();
        hresetn = 1;
        ahb_first_access();
      end
    join
    read_reg(REG_STATUS, data);
    if (data[STATUS_CORE_READY] || data[3:1] != 3'b000)
      fail($sformatf("STATUS right after both resets reads 0x%08h", data));
  endtask

  // Power-on: both resets from time 0, at their minimum lengths
  task automatic power_on();
    off_edge_delay();
    fork
      pulse_both_resets();
      begin
        @(posedge hclk);
        @(negedge hclk);
        ahb.checking = 1;
      end
    join
  endtask


  // Traffic helpers
  task automatic pool_traffic(int first_port, int last_port, int unsigned flows, int unsigned percent);
    for (int port = first_port; port <= last_port; port++) begin
      source[port].fill_pool(flows, flows / 8, 40);
      source[port].offer_percent = percent;
      source[port].min_length = 64;
      source[port].max_length = 1518;
      source[port].mode = SOURCE_POOL;
    end
  endtask

  task automatic wait_script_done(int port);
    while (source[port].script.size() != 0 || desc_valid[port])
      @(posedge clk);
    while (outstanding[port] != 0)
      @(posedge clk);
  endtask

  function automatic logic [31:0] random_hash_in_lane(int unsigned lane);
    logic [31:0] hash;
    do
      hash = $urandom();
    while (index_of(hash)[0] != lane[0]);
    return hash;
  endfunction

  // One flow in each lane of every port, for scripted arithmetic cases
  logic [31:0] lane_hash[PORTS][2];

  task automatic pick_lane_flows();
    for (int port = 0; port < PORTS; port++) begin
      source[port].mode = SOURCE_SCRIPT;
      for (int unsigned lane = 0; lane < 2; lane++)
        lane_hash[port][lane] = random_hash_in_lane(lane);
    end
  endtask

  task automatic wait_lane_flows();
    for (int port = 0; port < PORTS; port++)
      wait_script_done(port);
  endtask

  task automatic read_lane_flows(string what);
    for (int port = 0; port < PORTS; port++)
      for (int unsigned lane = 0; lane < 2; lane++)
        probe_flow(port, index_of(lane_hash[port][lane]), $sformatf("%s, lane %0d", what, lane));
  endtask

  // Stamp of the last arrival in a lane flow's entry, as the model holds it
  function automatic longint unsigned last_arrival(int port, int unsigned lane);
    logic [63:0] entry;
    entry = model.probe(port, index_of(lane_hash[port][lane]));
    return (now & ~longint'(20'hF_FFFF)) | longint'(entry[43:24]);
  endfunction

  // First elapsed time from 'from' on whose divisor d1 = elapsed + 2^k sits on a rounding edge of
  // the reciprocal's interpolation, where D(i) x g ends in 510 or 511 below a multiple of 512. There
  // the step is one short of rounding up, so R1 depends on every bit of the interpolation.
  function automatic longint unsigned rounding_edge_elapsed(int unsigned window_shift, longint unsigned from);
    for (longint unsigned elapsed = from; elapsed < from + 4096; elapsed++)
      if (fre_model::recip_dropped(24'(elapsed + (64'd1 << window_shift))) >= 510)
        return elapsed;
    fail($sformatf("no rounding edge of the reciprocal within 4096 cycles of %0d at k = %0d", from, window_shift));
    return from;
  endfunction

  // Sustained uniform traffic on every port, every cycle, then on one lane at a time
  task automatic test_workload();
    int unsigned lowest;
    real mpps;

    power_on();
    configure(1, 10, 96 << 16);
    for (int port = 0; port < PORTS; port++) begin
      source[port].mode = SOURCE_RANDOM;
      source[port].offer_percent = 100;
      source[port].min_length = 64;
      source[port].max_length = 1518;
    end
    wait_started();
    measure_from = 1024;
    measure_to = 1024 + 8192;

    wait_stamp(at(1, 600));
    check_epoch_regs();
    check_counters_live();
    wait_stamp(at(5, 600));
    check_epoch_regs();
    check_counters_live();
    wait_stamp(measure_to);
    sources_off();

    lowest = measured[0];
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d descriptors accepted in %0d cycles", port, measured[port],
               measure_to - measure_from);
      if (measured[port] < lowest)
        lowest = measured[port];
    end
    mpps = real'(lowest) / real'(measure_to - measure_from) / period_ns * 1000.0;
    $display("FIGURE slice_mpps %0.1f", mpps);
    // 800GbE at minimum frames needs 1,190 million per second (Sardonyx-FRE specification, Margins)
    if (mpps < 1190.0)
      fail($sformatf("lowest slice accepted %0.1f million descriptors per second, below the 1,190 that its port needs",
                     mpps));

    // One lane at full offer on every port. The lane then has no idle slot, and the ager takes
    // one slot in 64 by force, so 1,280 cycles (640 slots) take 630 descriptors.
    for (int lane = 0; lane < 2; lane++) begin
      for (int port = 0; port < PORTS; port++) begin
        source[port].lane_only = lane;
        source[port].mode = SOURCE_RANDOM;
      end
      measure_from = now + 256;
      measure_to = measure_from + 1280;
      for (int port = 0; port < PORTS; port++)
        measured[port] = 0;
      wait_stamp(measure_to);
      for (int port = 0; port < PORTS; port++) begin
        $display("port %0d, lane %0d alone: %0d descriptors accepted in 1280 cycles", port, lane,
                 measured[port]);
        if (measured[port] < 628 || measured[port] > 632)
          fail($sformatf("port %0d, lane %0d alone: %0d descriptors in 1280 cycles, expected 630 with one forced ager slot in 64",
                         port, lane, measured[port]));
      end
    end
    sources_off();
    check_counters_quiet();
  endtask

  // Sparse descriptors on every port, so nothing waits in a FIFO
  task automatic test_latency();
    longint unsigned last;

    power_on();
    configure(1, 12, 8 << 16);
    wait_started();
    last = 0;
    for (int port = 0; port < PORTS; port++) begin
      source[port].mode = SOURCE_SCRIPT;
      for (int unsigned count = 0; count < 64; count++) begin
        longint unsigned stamp = 40 + count * 50 + port * 7 + $urandom_range(1);
        source[port].schedule(stamp, $urandom(), 17'($urandom_range(1518, 64)));
        if (stamp > last)
          last = stamp;
      end
    end
    wait_stamp(last + 1);
    drain();
    $display("latency without contention: %0d to %0d cycles", min_latency, max_latency);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (min_latency < 29 || max_latency > 30)
      fail($sformatf("latency without contention from %0d to %0d cycles, specified as 29 or 30",
                     min_latency, max_latency));
  endtask

  // Bursts of one flow at every spacing from back-to-back to 20 cycles (forwarding distances 1 to 10)
  task automatic test_same_flow();
    logic [31:0] hash;
    logic [31:0] other;

    power_on();
    configure(1, 8, 4 << 16);
    pool_traffic(1, 3, 64, 40);
    source[0].mode = SOURCE_SCRIPT;
    wait_stamp(at(1, 520));

    for (int unsigned spacing = 1; spacing <= 20; spacing++) begin
      hash = $urandom();
      for (int unsigned count = 0; count < 10; count++)
        source[0].schedule(now + 4 + count * spacing, hash, 17'($urandom_range(1518, 64)));
      wait_script_done(0);
      probe_flow(0, index_of(hash), $sformatf("burst at spacing %0d", spacing));
    end

    // Two flows of one lane, interleaved at random gaps
    for (int unsigned round = 0; round < 6; round++) begin
      longint unsigned stamp;
      hash = $urandom();
      other = random_hash_in_lane(index_of(hash)[0]);
      stamp = now + 4;
      for (int unsigned count = 0; count < 16; count++) begin
        source[0].schedule(stamp, ($urandom_range(1) != 0) ? hash : other, 17'($urandom_range(9000, 64)));
        stamp += $urandom_range(4, 1);
      end
      wait_script_done(0);
      probe_flow(0, index_of(hash), "interleaved flow");
      probe_flow(0, index_of(other), "interleaved flow");
    end

    // Every lane of every port, with gaps below W = 256. Then d1 < 512 and p drops only bit 0 of
    // elapsed x R1, so each bit of the product shows in the rate.
    pick_lane_flows();
    for (int port = 0; port < PORTS; port++) begin
      longint unsigned stamp = now + 8;
      for (int unsigned count = 0; count < 24; count++) begin
        for (int unsigned lane = 0; lane < 2; lane++)
          source[port].schedule(stamp + lane, lane_hash[port][lane], 17'($urandom_range(1518, 256)));
        stamp += $urandom_range(30, 2);
      end
    end
    wait_lane_flows();
    read_lane_flows("short gaps at k = 8");

    sources_off();
    check_counters_quiet();
  endtask

  // Two flows with different flow tags on one index
  task automatic test_shared_index();
    logic [11:0] index;
    logic [10:0] first_tag;
    logic [10:0] second_tag;
    logic [31:0] hashes[2];
    logic [16:0] length;
    int unsigned pick;
    int unsigned previous;
    logic [63:0] entry;
    longint unsigned stamp;

    power_on();
    configure(1, 8, 4 << 16);
    pool_traffic(1, 3, 64, 40);
    source[0].mode = SOURCE_SCRIPT;
    wait_stamp(at(1, 520));

    for (int unsigned round = 0; round < 14; round++) begin
      index = 12'($urandom());
      first_tag = 11'($urandom());
      second_tag = first_tag ^ 11'($urandom_range(2047, 1));
      hashes[0] = make_hash(index, first_tag, 9'($urandom()));
      hashes[1] = make_hash(index, second_tag, 9'($urandom()));
      stamp = now + 4;
      previous = 2;
      for (int unsigned count = 0; count < 10; count++) begin
        pick = (round < 7) ? count % 2 : $urandom_range(1);
        length = 17'($urandom_range(1518, 64));
        source[0].schedule(stamp, hashes[pick], length);
        stamp += (round < 7) ? round + 1 : $urandom_range(6, 1);
        if (count < 9)
          previous = pick;
      end
      wait_script_done(0);
      probe_flow(0, index, $sformatf("shared index, round %0d", round));

      // The last descriptor starts a new flow when the one before it was the other flow
      entry = model.probe(0, index);
      if (previous != pick && entry[23:0] != 24'(32'(length) << 8))
        fail($sformatf("shared index: a new flow of %0d bytes at k = 8 has rate 0x%06h", length, entry[23:0]));
      if (entry[54:44] != (pick == 0 ? first_tag : second_tag))
        fail("shared index: the entry does not hold the last flow's tag");
    end

    sources_off();
    check_counters_quiet();
  endtask

  // Max-min fair share of a capacity among flows of the given rates, or -1 without congestion
  function automatic real max_min_share(real capacity, real rates[$]);
    real left = capacity;
    rates.sort();
    foreach (rates[position]) begin
      if (rates[position] * real'(rates.size() - position) >= left)
        return left / real'(rates.size() - position);
      left -= rates[position];
    end
    return -1.0;
  endfunction

  // Slow flows. Every port has 'flows' flows, each on an index of its own so that no two share an
  // entry, and each sends 'length' bytes once a gap. The flows are dealt round the epochs of the
  // gap in turn, each at a random offset in its epoch, so every epoch holds the same number of
  // descriptors to within one. With 'random_phase' each flow starts at a random point of the gap
  // instead, which needs no whole number of epochs. A flow opens with a short descriptor whose
  // new-flow rate, opening / W, is its settled rate length / gap, so it holds that rate from its
  // second descriptor on and a single gap settles the case. From 'fast_start' on, ports 0 to
  // fast_ports - 1 also send 1,536 bytes every 64 cycles as one flow each (24 B/cycle).
  localparam int unsigned SLOW_LENGTH = 1500;
  localparam int unsigned FAST_LENGTH = 1536;

  task automatic slow_flow_traffic(int unsigned flows, longint unsigned gap, int unsigned window_shift,
                                   longint unsigned start, longint unsigned stop, longint unsigned fast_start,
                                   int unsigned length = SLOW_LENGTH, bit random_phase = 0,
                                   int unsigned fast_ports = 1);
    logic [16:0] opening;
    opening = 17'(((longint'(length) << window_shift) + gap / 2) / gap);
    for (int port = 0; port < PORTS; port++) begin
      int unsigned indices[$];
      scripted_desc_t events[$];
      logic [31:0] hash;
      longint unsigned stamp;

      for (int unsigned index = 0; index < 4096; index++)
        indices.push_back(index);
      indices.shuffle();
      for (int unsigned flow = 0; flow < flows; flow++) begin
        hash = make_hash(12'(indices[flow]), 11'($urandom()), 9'($urandom()));
        if (random_phase)
          stamp = start + longint'($urandom_range(int'(gap) - 1));
        else
          stamp = start + longint'((port * flows + flow) % (gap / EPOCH_CYCLES)) * EPOCH_CYCLES
                  + longint'($urandom_range(int'(EPOCH_CYCLES) - 1));
        events.push_back('{stamp, hash, opening});
        for (longint unsigned next = stamp + gap; next < stop; next += gap)
          events.push_back('{next, hash, 17'(length)});
      end

      if (port < int'(fast_ports)) begin
        hash = make_hash(12'(indices[flows]), 11'($urandom()), 9'($urandom()));
        for (stamp = fast_start; stamp < stop; stamp += 64)
          events.push_back('{stamp, hash, 17'(FAST_LENGTH)});
      end

      events.sort() with (item.at);
      source[port].script = events;
      source[port].mode = SOURCE_SCRIPT;
    end
  endtask

  // Fair rates read by the last judgement, one a set
  real judged_rates[$];

  // Fair rate of every set of 'sets' epochs from 'first', and the bytes passed while they apply.
  // The bands come from the spread of descriptors per epoch. An epoch holds n or n + 1 of the
  // slow flows' descriptors (46 or 47 for 560 flows in 12 epochs, 200 for 4,000 in 20), and each
  // settled descriptor counts gap / 1024 flows, so the count behind a set is within 1 / n of the
  // true number of flows (2.2% at n = 46) and its fair rate within as much of the share. We allow
  // 10%, which also rules out 0 and all ones. Every flow sends exactly one descriptor in the whole
  // gap that the sets cover, so the bytes offered are exact. The bytes passed stray by the ratio of
  // successive epochs' n (within 2.2%) and by the random drops, whose standard deviation,
  // sqrt(D p (1 - p)) descriptors for D descriptors each passed with probability p, is 1.6% of the
  // capacity in both cases. We allow 8%. With 'share_by_epoch' each set is judged instead against
  // the share of the epoch whose histogram made it, within 'band'.
  task automatic judge_fair_share(string name, longint unsigned first, int unsigned sets, real share,
                                  real capacity, bit share_by_epoch = 0, real band = 0.1);
    logic [31:0] data;
    real fair;
    real set_share;
    real offered;
    real passed;
    int unsigned outside = 0;

    bytes_from = at(first, 512);
    bytes_to = at(first + sets, 512);
    bytes_accepted = 0;
    bytes_decided = 0;
    bytes_passed = 0;
    judged_rates.delete();
    for (longint unsigned epoch = first; epoch < first + sets; epoch++) begin
      wait_stamp(at(epoch, 600));
      check_epoch_regs();
      read_reg(REG_FAIR_RATE, data);
      fair = real'(data) / 65536.0;
      judged_rates.push_back(fair);
      set_share = share_by_epoch ? epoch_share(epoch - 1, capacity) : share;
      $display("%s: set of epoch %0d, fair rate %0.4f B/cycle, max-min share %0.4f", name, epoch, fair, set_share);
      if (data == 32'h0 || data == 32'h00FF_FFFF || fair < set_share * (1.0 - band)
          || fair > set_share * (1.0 + band))
        outside++;
    end
    if (outside != 0) begin
      if (share_by_epoch)
        fail($sformatf("%s: %0d of %0d sets have a fair rate more than %0.0f%% from their epoch's share", name,
                       outside, sets, 100.0 * band));
      else
        fail($sformatf("%s: %0d of %0d sets have a fair rate outside %0.4f to %0.4f B/cycle", name, outside,
                       sets, share * (1.0 - band), share * (1.0 + band)));
    end

    wait_stamp(bytes_to + 64);
    offered = real'(bytes_accepted) / real'(bytes_to - bytes_from);
    passed = real'(bytes_passed) / real'(bytes_to - bytes_from);
    $display("%s: %0.2f B/cycle passed of %0.2f offered, capacity %0.2f", name, passed, offered, capacity);
    if (bytes_decided != bytes_accepted)
      fail($sformatf("%s: %0d bytes decided of %0d accepted", name, bytes_decided, bytes_accepted));
    if (passed < capacity * 0.92 || passed > capacity * 1.08)
      fail($sformatf("%s: %0.2f B/cycle passed, outside %0.2f to %0.2f", name, passed, capacity * 0.92,
                     capacity * 1.08));
    bytes_from = 0;
    bytes_to = 0;
  endtask

  // Max-min share among the flows of one epoch, each at the bytes that it sent in the epoch over the
  // epoch's length. A port's 1,536-byte descriptors are its fast flow, and every other descriptor
  // stands for a flow of its own, which holds for flows that send at most once an epoch.
  function automatic real epoch_share(longint unsigned epoch, real capacity);
    real rates[$];
    longint unsigned fast_bytes[PORTS];

    foreach (fast_bytes[port])
      fast_bytes[port] = 0;
    foreach (decision_log[position])
      if (decision_log[position].stamp >= at(epoch, 0) && decision_log[position].stamp < at(epoch + 1, 0)) begin
        if (decision_log[position].length == 17'(FAST_LENGTH))
          fast_bytes[decision_log[position].port] += FAST_LENGTH;
        else
          rates.push_back(real'(decision_log[position].length) / real'(EPOCH_CYCLES));
      end
    foreach (fast_bytes[port])
      if (fast_bytes[port] != 0)
        rates.push_back(real'(fast_bytes[port]) / real'(EPOCH_CYCLES));
    return max_min_share(capacity, rates);
  endfunction

  // Flows that send far less than one descriptor an epoch, together above the capacity. The
  // first gap settles the flows, and the sets made from the second gap's histograms are judged
  // over one whole gap. With 'fast' set, the 24 B/cycle flow joins after that, and the sets from
  // two epochs later, once its own histogram is whole, are judged over another gap.
  task automatic test_slow_flows(int unsigned flows, int unsigned gap_epochs, int unsigned window_shift,
                                 int unsigned capacity, bit fast);
    longint unsigned gap = longint'(gap_epochs) * EPOCH_CYCLES;
    longint unsigned first;
    longint unsigned judged;
    longint unsigned fast_judged;
    longint unsigned stop;
    real rates[$];
    string name;

    log_decisions = 0;
    wait_away_from_latch();
    configure(1, window_shift, capacity << 16);
    first = now / EPOCH_CYCLES + 2;
    judged = first + gap_epochs + 1;
    fast_judged = judged + gap_epochs + 2;
    stop = fast ? at(fast_judged + gap_epochs, 512) : at(judged + gap_epochs, 512);
    slow_flow_traffic(flows, gap, window_shift, at(first, 0), stop, at(judged + gap_epochs, 512));

    for (int unsigned flow = 0; flow < PORTS * flows; flow++)
      rates.push_back(real'(SLOW_LENGTH) / real'(gap));
    name = $sformatf("%0d flows every %0d epochs", PORTS * flows, gap_epochs);
    judge_fair_share(name, judged, gap_epochs, max_min_share(real'(capacity), rates), real'(capacity));
    if (fast) begin
      rates.push_back(24.0);
      judge_fair_share({name, " and one at 24 B/cycle"}, fast_judged, gap_epochs,
                       max_min_share(real'(capacity), rates), real'(capacity));
    end
    sources_off();
    check_counters_quiet();
  endtask

  // A crowd of slow flows in bin 0 beside one fast flow a port, at k = 8 against 40 B/cycle. Each
  // port has 2,000 flows of 64 bytes every 20,000 cycles (0.0032 B/cycle each, 25.6 B/cycle in all)
  // and one of 1,536 bytes every 64 cycles (24 B/cycle). Max-min passes every slow flow and gives
  // each fast flow (40 - 25.6) / 4 = 3.6 B/cycle.
  //
  // Every slow flow opens in the first gap with a descriptor of one byte, whose new-flow rate is
  // near its settled rate, so the histograms from the first whole epoch after that gap hold
  // settled rates alone (the fast flows settle within two epochs). The sets made from them are
  // judged over 20 epochs. An epoch holds a binomial number of slow descriptors, about 410 with a
  // standard deviation of 20, which moves the share by 9% per standard deviation, so every set is
  // judged against the share of the epoch whose histogram made it. That histogram's bin 0 sum is exactly
  // the epoch's slow bytes, and each fast flow counts 16 descriptors of 1/16 flow at its settled
  // rate, which leaves the fair rate within about 1% of that share. We allow 5%.
  //
  // The fast flows pass each descriptor with probability p = fair / 24, so their passes stray from
  // the sum of p by sqrt(sum of p (1 - p)), about 13 of 1,280 descriptors, and we allow four times
  // that. In all the bytes passed then stray from C by 2.4% of C per standard deviation, inside the
  // 8% that judge_fair_share allows.
  //
  // The case follows case A in the waterfill run, because sign-off takes at most twelve runs, and
  // +test=slow_crowd runs it alone after a power-on.
  task automatic test_slow_crowd();
    localparam longint unsigned GAP = 20000;
    localparam int unsigned SETS = 20;
    localparam real FAST_RATE = 24.0;
    longint unsigned first;
    longint unsigned judged;
    longint unsigned stop;
    real pass_sum = 0.0;
    real pass_variance = 0.0;
    real probability;
    real spread;
    real fast_passed;
    real fast_expected;
    real average_fair = 0.0;
    int unsigned passes = 0;
    int unsigned slow = 0;
    int unsigned slow_drops = 0;
    int unsigned set_index;

    log_decisions = 1;
    decision_log.delete();
    wait_away_from_latch();
    configure(1, 8, 40 << 16);
    first = now / EPOCH_CYCLES + 2;
    judged = first + (GAP + EPOCH_CYCLES - 1) / EPOCH_CYCLES + 1;
    stop = at(judged + SETS, 512);
    slow_flow_traffic(2000, GAP, 8, at(first, 0), stop, at(first, 0), 64, 1, PORTS);
    judge_fair_share("slow crowd", judged, SETS, (40.0 - 25.6) / 4.0, 40.0, 1, 0.05);

    // Slow flows and fast flows
    foreach (decision_log[position]) begin
      if (decision_log[position].length != 17'(FAST_LENGTH)) begin
        slow++;
        if (decision_log[position].drop)
          slow_drops++;
      end else if (decision_log[position].stamp >= at(judged, 512)
                   && decision_log[position].stamp < at(judged + SETS, 512)) begin
        set_index = int'((decision_log[position].stamp - 512) / EPOCH_CYCLES - judged);
        probability = judged_rates[set_index] / FAST_RATE;
        if (probability > 1.0)
          probability = 1.0;
        pass_sum += probability;
        pass_variance += probability * (1.0 - probability);
        if (!decision_log[position].drop)
          passes++;
      end
    end
    foreach (judged_rates[position])
      average_fair += judged_rates[position] / real'(SETS);
    fast_passed = real'(passes) * real'(FAST_LENGTH) / real'(PORTS * SETS * EPOCH_CYCLES);
    fast_expected = pass_sum * real'(FAST_LENGTH) / real'(PORTS * SETS * EPOCH_CYCLES);
    $display("slow crowd: %0d slow descriptors, %0d dropped", slow, slow_drops);
    $display("slow crowd: fast flows pass %0.3f B/cycle each, %0.3f by the sets in force (mean %0.3f), %0d of %0.1f",
             fast_passed, fast_expected, average_fair, passes, pass_sum);
    if (slow == 0 || slow_drops != 0)
      fail($sformatf("slow crowd: %0d of %0d slow descriptors dropped", slow_drops, slow));
    spread = $sqrt(pass_variance);
    if (real'(passes) < pass_sum - 4.0 * spread || real'(passes) > pass_sum + 4.0 * spread)
      fail($sformatf("slow crowd: fast flows passed %0d descriptors, %0.1f expected, standard deviation %0.1f",
                     passes, pass_sum, spread));
    sources_off();
    check_counters_quiet();
  endtask

  // Water-filling against histograms worked out by hand. Port 0 sends 320 bytes every 128 cycles
  // (2.5 bytes per cycle, bin 18) and ports 1 to 3 send 1,280 bytes every 128 cycles (10 bytes per
  // cycle, bin 22), each as one flow at k = 8, so every flow adds one to its bin's count per epoch.
  task automatic test_waterfill();
    logic [31:0] hashes[PORTS];
    logic [31:0] data;
    real fair;
    real expected;
    int unsigned passes;
    int unsigned drops;

    power_on();
    configure(1, 8, 511 << 16);
    wait_started();
    for (int port = 0; port < PORTS; port++) begin
      hashes[port] = $urandom();
      source[port].mode = SOURCE_SCRIPT;
      for (longint unsigned stamp = 8 + port * 32; stamp < at(7, 0); stamp += 128)
        source[port].schedule(stamp, hashes[port], (port == 0) ? 17'd320 : 17'd1280);
    end
    log_decisions = 1;

    // No congestion at 511 bytes per cycle
    wait_stamp(at(2, 600));
    check_epoch_regs();
    wait_stamp(at(3, 600));
    check_epoch_regs();
    expect_reg(REG_FAIR_RATE, 32'h00FF_FFFF, "FAIR_RATE without congestion");
    drop_rules.push_back('{-1, at(2, 512), at(4, 512), 1'b0});

    // 20 bytes per cycle: port 0 keeps its 2.5, the others share 17.5
    configure(1, 8, 20 << 16);
    wait_stamp(at(4, 600));
    check_epoch_regs();
    read_reg(REG_FAIR_RATE, data);
    fair = real'(data) / 65536.0;
    expected = 17.5 / 3.0;
    $display("capacity 20: fair rate %0.3f bytes per cycle, by hand %0.3f", fair, expected);
    if (fair < expected * 0.9 || fair > expected * 1.1)
      fail($sformatf("capacity 20: fair rate %0.3f, by hand %0.3f", fair, expected));
    drop_rules.push_back('{0, at(4, 512), at(5, 512), 1'b0});

    // 30 bytes per cycle: the scan stops one bin higher
    configure(1, 8, 30 << 16);
    wait_stamp(at(5, 600));
    check_epoch_regs();
    read_reg(REG_FAIR_RATE, data);
    fair = real'(data) / 65536.0;
    expected = 27.5 / 3.0;
    $display("capacity 30: fair rate %0.3f bytes per cycle, by hand %0.3f", fair, expected);
    if (fair < expected * 0.9 || fair > expected * 1.1)
      fail($sformatf("capacity 30: fair rate %0.3f, by hand %0.3f", fair, expected));

    // Capacity 0 drops everything
    configure(1, 8, 0);
    wait_stamp(at(6, 600));
    check_epoch_regs();
    expect_reg(REG_FAIR_RATE, 32'h0000_0000, "FAIR_RATE at capacity 0");
    drop_rules.push_back('{-1, at(6, 512), at(7, 0), 1'b1});
    wait_stamp(at(7, 0));

    // Drops at 20 bytes per cycle on the 10-byte flows, expected 1 - 5.83 / 10 = 0.42
    passes = 0;
    drops = 0;
    foreach (decision_log[position])
      if (decision_log[position].port != 0 && decision_log[position].stamp >= at(4, 512)
          && decision_log[position].stamp < at(5, 512)) begin
        if (decision_log[position].drop)
          drops++;
        else
          passes++;
      end
    $display("capacity 20: %0d of %0d descriptors of the 10-byte flows dropped", drops, drops + passes);
    if (drops + passes < 20 || drops < (drops + passes) / 8 || drops > (drops + passes) * 3 / 4)
      fail($sformatf("capacity 20: %0d drops in %0d descriptors", drops, drops + passes));
    sources_off();
    check_counters_quiet();

    // 560 flows of 1,500 bytes every 12 epochs (0.122 B/cycle each, 68.4 in all) at k = 8 against
    // 60 B/cycle, then with a 24 B/cycle flow beside them
    test_slow_flows(140, 12, 8, 60, 1);

    // 8,000 flows of 64 bytes every 20,000 cycles in bin 0 and four of 24 B/cycle against 40
    test_slow_crowd();
  endtask

  // The fair rate changes on the same stamp in all four slices, with every port full around it
  task automatic test_fair_switch();
    power_on();
    configure(1, 16, 0);
    for (int port = 0; port < PORTS; port++) begin
      source[port].mode = SOURCE_OFF;
      source[port].min_length = 64;
      source[port].max_length = 256;
      source[port].offer_percent = 100;
    end

    // From the reset set (no dropping) to a fair rate of 0 at 1:512
    drop_rules.push_back('{-1, 0, at(1, 512), 1'b0});
    drop_rules.push_back('{-1, at(1, 512), at(2, 0), 1'b1});
    wait_stamp(at(1, 470));
    for (int port = 0; port < PORTS; port++)
      source[port].mode = SOURCE_RANDOM;
    wait_stamp(at(1, 560));
    sources_off();
    wait_stamp(at(1, 640));
    check_epoch_regs();

    // Back to no congestion at 2:512
    configure(1, 16, 511 << 16);
    drop_rules.push_back('{-1, at(2, 0), at(2, 512), 1'b1});
    drop_rules.push_back('{-1, at(2, 512), at(3, 0), 1'b0});
    wait_stamp(at(2, 470));
    for (int port = 0; port < PORTS; port++)
      source[port].mode = SOURCE_RANDOM;
    wait_stamp(at(2, 560));
    sources_off();
    wait_stamp(at(2, 640));
    check_epoch_regs();
    check_counters_quiet();
    for (int port = 0; port < PORTS; port++)
      if (model.drop_count[port] == 0 || model.drop_count[port] == model.desc_count[port])
        fail($sformatf("port %0d: %0d drops in %0d descriptors, the switch was not exercised", port,
                       model.drop_count[port], model.desc_count[port]));

    // Rounding edges of the reciprocal at k = 16. Runs of 131,071-byte descriptors take each
    // lane's flow near the top of the rate range, and its last descriptor comes more than 2,048
    // cycles later, with d1 on a rounding edge. One LSB of R1 then moves p by elapsed / 512,
    // which the large rate carries into rate'.
    pick_lane_flows();
    for (int port = 0; port < PORTS; port++)
      for (int unsigned count = 0; count < 280; count++)
        source[port].schedule(now + 8, lane_hash[port][count % 2], 17'h1_FFFF);
    wait_lane_flows();
    for (int port = 0; port < PORTS; port++) begin
      longint unsigned elapsed[2];
      longint unsigned stamp[2];
      elapsed[0] = rounding_edge_elapsed(16, 2048);
      stamp[0] = last_arrival(port, 0) + elapsed[0];
      elapsed[1] = elapsed[0];
      do begin
        elapsed[1] = rounding_edge_elapsed(16, elapsed[1] + 1);
        stamp[1] = last_arrival(port, 1) + elapsed[1];
      end while (stamp[1] <= stamp[0]);
      for (int unsigned lane = 0; lane < 2; lane++)
        source[port].schedule(stamp[lane], lane_hash[port][lane], 17'd64);
    end
    wait_lane_flows();
    read_lane_flows("rounding edge of the reciprocal at k = 16");
    sources_off();
    check_counters_quiet();

    // 4,000 flows of 1,500 bytes every 20 epochs (0.073 B/cycle each, 293 in all) at k = 12
    // against 148 B/cycle
    test_slow_flows(1000, 20, 12, 148, 0);
  endtask

  // Configuration changes between epoch events, with traffic on every port
  task automatic test_config();
    bit drop_enable;
    int unsigned window_shift;
    int unsigned capacity;
    bit error;

    power_on();
    configure(1, 12, 40 << 16);
    pool_traffic(0, 3, 96, 50);
    for (int port = 0; port < PORTS; port++)
      source[port].jumbo_percent = 3;

    for (int unsigned epoch = 1; epoch <= 5; epoch++) begin
      wait_stamp(at(epoch, 560));
      check_epoch_regs();
      check_counters_live();
      wait_stamp(at(epoch, 640));
      drop_enable = ($urandom_range(3) != 0);
      window_shift = $urandom_range(18, 8);
      case ($urandom_range(3))
        0: capacity = 0;
        1: capacity = $urandom_range(8 << 16, 1);
        2: capacity = $urandom_range(128 << 16, 8 << 16);
        default: capacity = 25'h1FF_FFFF;
      endcase
      if (epoch == 1) begin
        window_shift = 8;
        capacity = 6 << 16;
      end
      if (epoch == 4)
        configure(shadow_drop_enable, shadow_window_shift, shadow_capacity);
      else
        configure(drop_enable, window_shift, capacity);

      // A window exponent out of range is refused and changes nothing
      ahb.write(REG_CONTROL, control_word(1, (epoch % 2 == 0) ? 7 : 19), error);
      if (!error)
        fail("CONTROL write with the window exponent out of range got OKAY");
      check_config_regs();
    end
    wait_stamp(at(6, 560));
    check_epoch_regs();
    sources_off();
    check_counters_quiet();
  endtask

  // Flow reads during traffic
  task automatic test_probe();
    int port;
    logic [11:0] index;
    logic [31:0] data;
    bit error;

    power_on();
    configure(1, 10, 24 << 16);
    pool_traffic(0, 3, 64, 70);
    wait_stamp(at(1, 520));

    for (int unsigned count = 0; count < 20; count++) begin
      port = $urandom_range(PORTS - 1);
      if (count % 2 == 0)
        index = index_of(source[port].pool[$urandom_range(source[port].pool.size() - 1)]);
      else
        index = 12'($urandom());
      if (count % 5 != 3)
        probe_flow(port, index, $sformatf("flow read %0d", count));
      else begin
        // While a read is pending, STATUS shows it and a second request is refused
        source[port].excluded[index] = 1;
        wait_clk(64);
        start_probe(port, index);
        read_reg(REG_STATUS, data);
        if (!data[STATUS_PROBE_PENDING] || data[STATUS_PROBE_DONE])
          fail($sformatf("STATUS right after a flow request: pending %0d done %0d", data[1], data[2]));
        ahb.write(REG_PROBE_INDEX, {18'b0, 2'(port ^ 1), ~index}, error);
        if (!error)
          fail("PROBE_INDEX write while a read is pending got OKAY");
        expect_reg(REG_PROBE_INDEX, shadow_probe_index, "PROBE_INDEX after a refused write");
        wait_probe();
        check_probe_data(model.probe(port, index), $sformatf("flow read %0d", count));
        source[port].excluded.delete(index);
      end
    end
    check_status(1);
    sources_off();
    check_counters_quiet();
  endtask

  // Every register, its reset value and every error response
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    int waits;
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];

    power_on();

    // Before the core is ready
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CONTROL, 32'h0000_1000, "CONTROL reset value");
    expect_reg(REG_CAPACITY, 32'h0, "CAPACITY reset value");
    read_reg(REG_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("STATUS during initialization reads 0x%08h", data));
    expect_reg(REG_PROBE_INDEX, 32'h0, "PROBE_INDEX reset value");
    expect_reg(REG_PROBE_DATA_LO, 32'h0, "PROBE_DATA_LO reset value");
    expect_reg(REG_PROBE_DATA_HI, 32'h0, "PROBE_DATA_HI reset value");
    expect_error(1, REG_PROBE_INDEX, HSIZE_WORD, 32'h5, "flow read before the core is ready");

    // Read and write registers, unused bits read as 0
    write_reg(REG_CONTROL, 32'hFFFF_F2FF);
    expect_reg(REG_CONTROL, 32'h0000_1201, "CONTROL with every unused bit written");
    write_reg(REG_CAPACITY, 32'hFFFF_FFFF);
    expect_reg(REG_CAPACITY, 32'h01FF_FFFF, "CAPACITY with every unused bit written");
    configure(1, 8, 0);
    check_config_regs();

    // Sizes and alignment
    for (int unsigned size = 0; size < 8; size++)
      if (size != HSIZE_WORD) begin
        expect_error(0, REG_ID, 3'(size), '0, "size other than a word");
        expect_error(1, REG_CAPACITY, 3'(size), 32'h1234, "size other than a word");
      end
    for (int unsigned offset = 1; offset < 4; offset++) begin
      expect_error(0, REG_CONTROL + 12'(offset), HSIZE_WORD, '0, "misaligned address");
      expect_error(1, REG_CONTROL + 12'(offset), HSIZE_WORD, 32'h1, "misaligned address");
    end

    // Unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h044, 12'h050, 12'h054, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
    for (int unsigned count = 0; count < 6; count++)
      unmapped.push_back(12'h050 + 12'(4 * $urandom_range(1003)));
    foreach (unmapped[position]) begin
      expect_error(0, unmapped[position], HSIZE_WORD, '0, "unmapped address");
      expect_error(1, unmapped[position], HSIZE_WORD, 32'hFFFF_FFFF, "unmapped address");
    end

    // Read-only registers refuse writes
    read_only = '{REG_ID, REG_STATUS, REG_FAIR_RATE, REG_EPOCH, REG_PROBE_DATA_LO, REG_PROBE_DATA_HI};
    for (int port = 0; port < PORTS; port++) begin
      read_only.push_back(REG_DESC_COUNT0 + 12'(8 * port));
      read_only.push_back(REG_DROP_COUNT0 + 12'(8 * port));
    end
    foreach (read_only[position])
      expect_error(1, read_only[position], HSIZE_WORD, 32'hA5A5_A5A5, "read-only register");
    expect_reg(REG_ID, ID_VALUE, "ID after a refused write");
    check_config_regs();

    // IDLE, BUSY and unselected transfers change nothing and get OKAY
    ahb.transfer(1, HTRANS_IDLE, 1, REG_CAPACITY, HSIZE_WORD, 32'h77, read_data, error, waits);
    if (error || waits != 0)
      fail("IDLE transfer did not get OKAY at once");
    ahb.transfer(1, HTRANS_BUSY, 1, REG_CAPACITY, HSIZE_WORD, 32'h77, read_data, error, waits);
    if (error || waits != 0)
      fail("BUSY transfer did not get OKAY at once");
    ahb.transfer(0, HTRANS_NONSEQ, 1, REG_CAPACITY, HSIZE_WORD, 32'h77, read_data, error, waits);
    if (error || waits != 0)
      fail("unselected transfer changed the response");
    ahb.transfer(0, HTRANS_NONSEQ, 0, 12'h018, HSIZE_WORD, 32'h0, read_data, error, waits);
    if (error || waits != 0)
      fail("unselected transfer to an unmapped address got a response");
    check_config_regs();

    // Once the core is ready
    wait_started();
    wait_hclk(8);
    check_status(1);
    expect_reg(REG_ID, ID_VALUE, "ID");

    // Counters: some descriptors pass before 1:512, every one after it is dropped
    for (int port = 0; port < PORTS; port++) begin
      source[port].mode = SOURCE_SCRIPT;
      for (int unsigned count = 0; count < 6 + port; count++) begin
        source[port].schedule(at(0, 700) + count * 3, $urandom(), 17'($urandom_range(1518, 64)));
        source[port].schedule(at(1, 700) + count * 3, $urandom(), 17'($urandom_range(1518, 64)));
      end
    end
    drop_rules.push_back('{-1, 0, at(1, 512), 1'b0});
    drop_rules.push_back('{-1, at(1, 512), at(2, 0), 1'b1});
    wait_stamp(at(0, 800));
    check_counters_quiet();
    wait_stamp(at(1, 600));
    check_epoch_regs();
    expect_reg(REG_FAIR_RATE, 32'h0, "FAIR_RATE at capacity 0");
    wait_stamp(at(1, 800));
    check_counters_quiet();

    // Flow read registers
    probe_flow(2, 12'h5A3, "empty entry");
    expect_reg(REG_PROBE_INDEX, {18'b0, 2'd2, 12'h5A3}, "PROBE_INDEX");
    check_status(1);

    // CONTROL writes, each read back. Every one gets a wait state, then OKAY for a window
    // exponent of 8 to 18, else ERROR with nothing written.
    for (int unsigned shift = 0; shift < 32; shift++) begin
      ahb.write(REG_CONTROL, control_word(shift % 2, shift), error);
      if (error != (shift < 8 || shift > 18))
        fail($sformatf("CONTROL write with window exponent %0d: error %0d", shift, error));
      if (!error) begin
        shadow_drop_enable = shift % 2;
        shadow_window_shift = shift;
      end
      expect_reg(REG_CONTROL, control_word(shadow_drop_enable, shadow_window_shift), "CONTROL readback");
    end
    expect_reg(REG_CONTROL, control_word(0, 18), "CONTROL after refused writes");

    // Refused for its size or alignment, a CONTROL write gets ERROR without a wait state
    expect_error(1, REG_CONTROL, 3'b001, control_word(1, 12), "CONTROL write of a halfword");
    expect_error(1, REG_CONTROL, 3'b011, control_word(1, 12), "CONTROL write of a doubleword");
    expect_error(1, REG_CONTROL + 12'd2, HSIZE_WORD, control_word(1, 12), "misaligned CONTROL write");
    check_config_regs();

    // Back-to-back transfers after a CONTROL write. The next address phase is held through the
    // wait state and taken at the end of the write, so a read of CONTROL returns the new value.
    expect_pipelined('{write_transfer(REG_CONTROL, control_word(1, 9)),
                       read_transfer(REG_CONTROL, control_word(1, 9)),
                       write_transfer(REG_CAPACITY, 32'h0012_3456),
                       read_transfer(REG_CAPACITY, 32'h0012_3456),
                       read_transfer(REG_CONTROL, control_word(1, 9))}, "CONTROL then CAPACITY");
    expect_pipelined('{write_transfer(REG_CONTROL, control_word(0, 17)),
                       write_transfer(REG_CONTROL, control_word(1, 19), 1),
                       read_transfer(REG_CONTROL, control_word(0, 17)),
                       write_transfer(REG_CONTROL, control_word(1, 7), 1),
                       write_transfer(REG_CAPACITY, 32'h0000_0456),
                       write_transfer(REG_CONTROL, control_word(1, 0), 1),
                       read_transfer(REG_CAPACITY, 32'h0000_0456),
                       write_transfer(REG_CONTROL, control_word(0, 31), 1),
                       read_transfer(REG_CONTROL, control_word(0, 17))}, "refused CONTROL writes");
    expect_pipelined('{write_transfer(REG_CONTROL, control_word(1, 10)),
                       write_transfer(REG_CONTROL, control_word(0, 11)),
                       write_transfer(REG_CONTROL, control_word(1, 18)),
                       read_transfer(REG_CONTROL, control_word(1, 18))}, "CONTROL writes");
    expect_pipelined('{write_transfer(REG_CONTROL, control_word(0, 8)),
                       write_transfer(REG_ID, 32'h1, 1),
                       read_transfer(12'h018, 32'h0, 1),
                       read_transfer(REG_CONTROL, control_word(0, 8)),
                       write_transfer(REG_CONTROL, control_word(1, 12)),
                       write_transfer(REG_STATUS, 32'h1, 1),
                       write_transfer(REG_CONTROL, control_word(1, 13), 1, 3'b000),
                       read_transfer(REG_CONTROL, control_word(1, 12))}, "refused transfers after CONTROL writes");
    expect_pipelined('{write_transfer(REG_CONTROL, control_word(1, 14)),
                       read_transfer(REG_PROBE_INDEX, shadow_probe_index),
                       write_transfer(REG_CONTROL, control_word(0, 15)),
                       write_transfer(REG_PROBE_INDEX, {18'b0, 2'd1, 12'h3C6}),
                       read_transfer(REG_PROBE_INDEX, {18'b0, 2'd1, 12'h3C6}),
                       read_transfer(REG_CONTROL, control_word(0, 15))}, "CONTROL then PROBE_INDEX");
    shadow_probe_index = {18'b0, 2'd1, 12'h3C6};
    probe_pending = 1;
    probe_done = 0;
    probe_aborted = 0;
    wait_probe();
    check_probe_data(model.probe(1, 12'h3C6), "flow read after a CONTROL write");

    // IDLE and an unselected transfer right after a CONTROL write change nothing and get OKAY
    expect_pipelined('{write_transfer(REG_CONTROL, control_word(1, 16)),
                       '{1'b1, HTRANS_IDLE, 1'b1, REG_CAPACITY, HSIZE_WORD, 32'h77, 1'b0},
                       read_transfer(REG_CAPACITY, 32'h0000_0456),
                       write_transfer(REG_CONTROL, control_word(0, 9)),
                       '{1'b0, HTRANS_NONSEQ, 1'b1, REG_CAPACITY, HSIZE_WORD, 32'h77, 1'b0},
                       read_transfer(REG_CAPACITY, 32'h0000_0456),
                       read_transfer(REG_CONTROL, control_word(0, 9))}, "IDLE and unselected after CONTROL writes");

    // A CONTROL write alone reaches the core: with dropping turned off, nothing is dropped from
    // the next parameter set on, although the capacity is 0
    configure(1, 8, 0);
    wait_hclk(40);
    wait_away_from_latch();
    write_reg(REG_CONTROL, control_word(0, 8));
    shadow_drop_enable = 0;
    model.set_config(0, 8, 0);
    begin
      longint unsigned epoch = now / EPOCH_CYCLES + 1;
      drop_rules.push_back('{-1, at(epoch, 512), at(epoch + 1, 0), 1'b0});
      for (int port = 0; port < PORTS; port++)
        for (int unsigned count = 0; count < 4; count++)
          source[port].schedule(at(epoch, 600) + count * 5, $urandom(), 17'($urandom_range(1518, 64)));
      wait_stamp(at(epoch, 640));
    end
    check_counters_quiet();
    check_config_regs();
  endtask

  // The first status image after a core reset carries epoch 0 and the all-ones fair rate. Until it
  // arrives the registers keep the last image from before the reset, and nothing else may show.
  task automatic check_image_restart(logic [31:0] old_epoch, logic [31:0] old_fair);
    logic [31:0] epoch;
    logic [31:0] fair;
    for (int unsigned count = 0; count < 24; count++) begin
      read_reg(REG_EPOCH, epoch);
      if (epoch !== old_epoch && epoch !== 32'h0)
        fail($sformatf("EPOCH reads %0d after a core reset, neither %0d from before it nor 0", epoch, old_epoch));
      if (count % 4 == 3) begin
        read_reg(REG_FAIR_RATE, fair);
        if (fair !== old_fair && fair !== 32'h00FF_FFFF)
          fail($sformatf("FAIR_RATE reads 0x%08h after a core reset, neither 0x%08h nor all ones", fair, old_fair));
      end
    end
    if (epoch !== 32'h0 || fair !== 32'h00FF_FFFF)
      fail($sformatf("EPOCH %0d and FAIR_RATE 0x%08h 60 hclk cycles after a core reset", epoch, fair));
  endtask

  // Core reset alone in mid-traffic, with a flow read open
  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] old_epoch;
    logic [31:0] old_fair;

    power_on();
    configure(1, 10, 24 << 16);
    pool_traffic(0, 3, 64, 60);
    wait_stamp(at(1, 700));
    check_counters_live();
    read_reg(REG_EPOCH, old_epoch);
    read_reg(REG_FAIR_RATE, old_fair);

    // rst_n falls between two hclk edges, 0.2 ns after a clk edge, and a STATUS read has its
    // address phase at the second hclk edge after the fall and its data phase at the third, which
    // must show core_ready cleared.
    start_probe(0, 12'($urandom()));
    fork
      begin
        @(posedge clk);
        #0.2;
        rst_n = 0;
        core_side_reset();
        hold_core_reset();
      end
      begin
        wait_hclk(1);
        read_reg(REG_STATUS, data);
        if (data[STATUS_CORE_READY])
          fail($sformatf("STATUS reads 0x%08h at the third hclk edge after rst_n falls", data));
        wait_hclk(1);
        read_reg(REG_STATUS, data);
        if (data[STATUS_CORE_READY] || data[STATUS_PROBE_PENDING] || !data[STATUS_PROBE_ABORTED])
          fail($sformatf("STATUS during a core reset reads 0x%08h", data));
      end
    join
    rst_n = 1;
    core_first_access();
    read_reg(REG_STATUS, data);
    if (data[STATUS_CORE_READY] || data[3:1] != 3'b100)
      fail($sformatf("STATUS right after a core reset reads 0x%08h", data));
    check_image_restart(old_epoch, old_fair);
    expect_error(1, REG_PROBE_INDEX, HSIZE_WORD, 32'h1, "flow read while the core initializes");
    check_config_regs();

    // A core reset in each cycle of a CONTROL write, from its address phase to the end of its
    // response, changes neither the response nor what the write does
    for (int unsigned illegal = 0; illegal < 2; illegal++)
      for (int unsigned cycle = 0; cycle < 3 + illegal; cycle++) begin
        ahb_transfer_list_t transfers;
        ahb_response_list_t responses;
        int unsigned shift = illegal ? OUT_OF_RANGE_SHIFTS[cycle] : cycle + 9;
        transfers = '{write_transfer(REG_CONTROL, control_word(1, shift), illegal)};
        wait_hclk(1);
        fork
          ahb.pipelined(transfers, responses);
          begin
            wait_hclk(cycle);
            off_edge_delay();
            pulse_core_reset();
          end
        join
        if (responses[0].dropped || responses[0].error != illegal)
          fail($sformatf("CONTROL write with window exponent %0d and a core reset in its cycle %0d: error %0d",
                         shift, cycle, responses[0].error));
        if (!illegal) begin
          shadow_drop_enable = 1;
          shadow_window_shift = shift;
          model.set_config(1, shift, shadow_capacity);
        end
        check_config_regs();
      end

    // The configuration is sent again, so the first parameter set carries it
    wait_started();
    wait_stamp(at(1, 560));
    check_epoch_regs();
    check_counters_live();
    probe_flow(1, index_of(source[1].pool[0]), "after a core reset");
    wait_stamp(at(2, 560));
    check_epoch_regs();
    sources_off();
    check_counters_quiet();
    $display("%0d whole decisions left after the first edge of a core reset", leftovers_seen);
  endtask

  // Planned clk cycles from the rise of hresetn to the configuration latch. The reset is held for
  // four hclk edges, whose time varies with its phase to hclk, so the rise comes within two cycles
  // of the plan.
  localparam int unsigned LATCH_LEADS[4] = '{24, 20, 16, 12};

  // AHB reset alone in mid-traffic, with a flow result still on its way
  task automatic test_reset_ahb();
    logic [31:0] data;

    power_on();
    configure(1, 9, 16 << 16);
    pool_traffic(0, 3, 64, 60);
    wait_stamp(at(1, 650));
    check_epoch_regs();

    start_probe(1, index_of(source[1].pool[1]));
    wait_hclk(1);
    off_edge_delay();
    hresetn = 0;
    ahb_side_reset();
    fork
      hold_ahb_reset();
      begin
        bit error;
        ahb.write(REG_CAPACITY, 32'h5555, error);
      end
    join
    hresetn = 1;
    ahb_first_access();
    check_config_regs();
    wait_hclk(40);
    check_status(1);
    expect_reg(REG_PROBE_DATA_LO, 32'h0, "PROBE_DATA_LO after an AHB reset");
    expect_reg(REG_PROBE_DATA_HI, 32'h0, "PROBE_DATA_HI after an AHB reset");

    // The old result must not complete a read
    wait_clk(100);
    check_status(1);
    expect_reg(REG_PROBE_DATA_LO, 32'h0, "PROBE_DATA_LO after a dropped result");
    probe_flow(2, index_of(source[2].pool[2]), "after an AHB reset");

    // Traffic runs on, and the register defaults apply from the next parameter set
    drop_rules.push_back('{-1, at(2, 512), at(3, 0), 1'b0});
    wait_stamp(at(2, 560));
    check_epoch_regs();
    check_counters_live();
    wait_stamp(at(2, 800));
    sources_off();
    check_counters_quiet();

    // A read started at once after an AHB reset, while the read that the reset cut off may still
    // be in the core, must get its own entry. Both reads are the first after a reset, so they
    // carry the same sequence bit. The delay of the second reset walks across the first read.
    for (int unsigned delay = 2; delay <= 8; delay++) begin
      logic [11:0] cut_index;
      logic [11:0] next_index;
      cut_index = index_of(source[1].pool[3]);
      next_index = index_of(source[3].pool[4]);
      off_edge_delay();
      pulse_ahb_reset();
      expect_reg(REG_PROBE_DATA_LO, 32'h0, "PROBE_DATA_LO after an AHB reset that follows a read");
      start_probe(1, cut_index);
      wait_hclk(delay);
      off_edge_delay();
      pulse_ahb_reset();
      start_probe(3, next_index);
      wait_probe();
      check_probe_data(model.probe(3, next_index),
                       $sformatf("read right after an AHB reset %0d hclk cycles into another", delay));
    end

    // An AHB reset in each cycle of a CONTROL write, from its address phase to the end of its
    // response. The write is dropped, the response ends at the second edge of the reset, and
    // CONTROL holds its reset value after it.
    for (int unsigned illegal = 0; illegal < 2; illegal++)
      for (int unsigned cycle = 0; cycle < 3 + illegal; cycle++) begin
        ahb_transfer_list_t transfers;
        ahb_response_list_t responses;
        int unsigned shift = illegal ? OUT_OF_RANGE_SHIFTS[3 - cycle] : cycle + 10;
        wait_away_from_latch();
        transfers = '{write_transfer(REG_CONTROL, control_word(1, shift), illegal)};
        wait_hclk(1);
        fork
          ahb.pipelined(transfers, responses);
          begin
            wait_hclk(cycle);
            off_edge_delay();
            pulse_ahb_reset();
          end
        join
        if (!responses[0].dropped)
          fail($sformatf("CONTROL write with window exponent %0d ended before an AHB reset in its cycle %0d",
                         shift, cycle));
        check_config_regs();
      end

    // An AHB reset that ends 10 to 24 clk cycles before the configuration latch at offset 128 of
    // epoch e, with the bus idle. The slave sends its defaults once, so config_epoch moves once: to
    // e when the image reaches the core before the latch, or to e + 1 when it comes too late for
    // it. It must read the same after the set of epoch e + 1.
    foreach (LATCH_LEADS[position]) begin
      longint unsigned epoch = now / EPOCH_CYCLES + 2;
      longint unsigned lead;
      logic [31:0] previous;
      logic [31:0] first;
      logic [31:0] second;

      wait_stamp(at(epoch - 1, 600));
      read_reg(REG_STATUS, previous);
      wait_stamp(at(epoch, 128) - LATCH_LEADS[position] - 10);
      off_edge_delay();
      hresetn = 0;
      ahb_side_reset();
      hold_ahb_reset();
      hresetn = 1;
      lead = at(epoch, 128) - now;
      wait_stamp(at(epoch, 600));
      read_reg(REG_STATUS, first);
      wait_stamp(at(epoch + 1, 600));
      read_reg(REG_STATUS, second);
      $display("hresetn rose %0d clk cycles before offset 128 of epoch %0d: config_epoch %0d before, %0d and %0d after",
               lead, epoch, previous[25:16], first[25:16], second[25:16]);
      if (!first[STATUS_CORE_READY] || !second[STATUS_CORE_READY])
        fail($sformatf("STATUS 0x%08h and 0x%08h after an AHB reset", first, second));
      if (first[25:16] == 10'(epoch) && second[25:16] != 10'(epoch))
        fail($sformatf("config_epoch moves from %0d to %0d at the set after an AHB reset's image", first[25:16],
                       second[25:16]));
      else if (first[25:16] != 10'(epoch) && (first[25:16] != previous[25:16] || second[25:16] != 10'(epoch + 1)))
        fail($sformatf("config_epoch reads %0d, then %0d after an AHB reset before epoch %0d's latch, from %0d",
                       first[25:16], second[25:16], epoch, previous[25:16]));
    end
  endtask

  // Both resets together from a random start, then a reset in each cycle of a crossing. A
  // four-phase transfer takes about six edges of each clock (16 ns), so 24 clk cycles cover it.
  localparam int unsigned RESET_OFFSETS = 24;

  task automatic test_reset_both();
    int unsigned kind;
    bit config_transfer;
    int port;
    logic [11:0] index;
    bit core_involved;

    power_on();
    configure(1, 10, 16 << 16);
    pool_traffic(0, 3, 64, 50);
    wait_stamp(at(1, 560));
    check_epoch_regs();

    off_edge_delay();
    pulse_both_resets();
    check_config_regs();
    configure(1, 11, 12 << 16);
    wait_started();

    for (int unsigned step = 0; step < 6 * RESET_OFFSETS; step++) begin
      int unsigned delay = step % RESET_OFFSETS;
      kind = (step / RESET_OFFSETS) % 3;
      config_transfer = step < 3 * RESET_OFFSETS;
      core_involved = kind != 1;

      // Keep the crossings away from the configuration latch at offset 128
      if (started && (now % EPOCH_CYCLES < 200 || now % EPOCH_CYCLES > 900))
        wait_stamp((now / EPOCH_CYCLES + ((now % EPOCH_CYCLES > 900) ? 1 : 0)) * EPOCH_CYCLES + 200);

      port = $urandom_range(PORTS - 1);
      index = 12'($urandom());
      if (config_transfer)
        configure($urandom_range(1), $urandom_range(18, 8), $urandom_range(64 << 16));
      else if (started) begin
        source[port].excluded[index] = 1;
        wait_clk(64);
        start_probe(port, index);
      end
      wait_clk(delay);
      off_edge_delay();
      probe_expect_known = config_transfer || kind != 0;
      case (kind)
        0: pulse_core_reset();
        1: pulse_ahb_reset();
        default: pulse_both_resets();
      endcase
      check_config_regs();
      if (core_involved)
        wait_started();
      wait_hclk(40);
      check_status(1);

      // A core reset alone either aborts the open read or comes after its result
      if (!probe_expect_known) begin
        logic [31:0] data;
        read_reg(REG_STATUS, data);
        if (data[STATUS_PROBE_PENDING] || data[STATUS_PROBE_DONE] == data[STATUS_PROBE_ABORTED])
          fail($sformatf("STATUS after a core reset during a flow read: 0x%08h", data));
      end
      probe_expect_known = 1;

      // The flow-read crossings recover: a new read returns its own entry
      if (!config_transfer)
        source[port].excluded.delete(index);
      probe_flow($urandom_range(PORTS - 1), 12'($urandom()), $sformatf("after reset %0d", delay));
    end

    if (now % EPOCH_CYCLES < 200)
      wait_stamp((now / EPOCH_CYCLES) * EPOCH_CYCLES + 200);
    configure(1, 9, 10 << 16);
    wait_stamp((now / EPOCH_CYCLES + 2) * EPOCH_CYCLES + 560);
    check_epoch_regs();
    sources_off();
    check_counters_quiet();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "same_flow": test_same_flow();
      "shared_index": test_shared_index();
      "waterfill": test_waterfill();
      "slow_crowd": begin
        power_on();
        test_slow_crowd();
      end
      "fair_switch": test_fair_switch();
      "config": test_config();
      "probe": test_probe();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Test selection and watchdog
  int unsigned watchdog_ns = 200000;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    run_test(test_name);
    drain();
    finish_bench();
  end

  initial begin
    #1;
    #(real'(watchdog_ns) - 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    finish_bench();
  end

endmodule
