// Lane against a model that runs its slots one at a time, in issue order
`timescale 1ns / 1ps
module lane_tb;

  import fre_pkg::*;
  import fre_model_pkg::*;

  localparam int LANE = 1;
  localparam logic [1:0] SLICE = 2'd2;
  localparam int DECISION_LATENCY = 22;
  localparam int PROBE_LATENCY = 24;
  localparam int WRITE_LATENCY = 24;
  localparam int DEPTH = 11;
  localparam int COUNT_BITS = 27;
  localparam longint COUNT_LIMIT = (longint'(1) << COUNT_BITS) - 1;

  // Device
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic slot = 1'b0;
  logic [STAMP_W-1:0] time_stamp = '0;
  logic head_valid = 1'b0;
  logic [2:0] head_bank = '0;
  logic [7:0] head_row = '0;
  logic [FTAG_W-1:0] head_ftag = '0;
  logic [LEN_W-1:0] head_length = '0;
  logic [TAG_W-1:0] head_tag = '0;
  logic [STAMP_W-1:0] head_stamp = '0;
  params_t head_params = '0;
  logic head_pop;
  logic probe_valid = 1'b0;
  logic [2:0] probe_bank = '0;
  logic [7:0] probe_row = '0;
  logic probe_taken;
  logic probe_rvalid;
  logic [63:0] probe_rdata;
  logic dec_valid;
  logic dec_drop;
  logic [TAG_W-1:0] dec_tag;
  logic hist_valid;
  logic hist_bank;
  logic [4:0] hist_bin;
  logic [COUNT_BITS-1:0] hist_count_inc;
  logic [22:0] hist_sum_inc;
  logic init_done;

  fre_lane #(
    .LANE (LANE)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_id       (SLICE),
    .scan_en        (1'b0),
    .slot           (slot),
    .time_stamp     (time_stamp),
    .head_valid     (head_valid),
    .head_bank      (head_bank),
    .head_row       (head_row),
    .head_ftag      (head_ftag),
    .head_length    (head_length),
    .head_tag       (head_tag),
    .head_stamp     (head_stamp),
    .head_params    (head_params),
    .head_pop       (head_pop),
    .probe_valid    (probe_valid),
    .probe_bank     (probe_bank),
    .probe_row      (probe_row),
    .probe_taken    (probe_taken),
    .probe_rvalid   (probe_rvalid),
    .probe_rdata    (probe_rdata),
    .dec_valid      (dec_valid),
    .dec_drop       (dec_drop),
    .dec_tag        (dec_tag),
    .hist_valid     (hist_valid),
    .hist_bank      (hist_bank),
    .hist_bin       (hist_bin),
    .hist_count_inc (hist_count_inc),
    .hist_sum_inc   (hist_sum_inc),
    .init_done      (init_done)
  );

  always #1 clk = ~clk;

  // Reference arithmetic
  function automatic longint chord(input longint j);
    return (longint'(1) << 24) / (128 + j);
  endfunction

  function automatic void reciprocal(input longint value, output longint r, output longint lz);
    longint m;
    longint i;
    longint g;
    if (value == 0) value = 1;
    lz = 0;
    while (((value << lz) & (longint'(1) << 23)) == 0) lz++;
    m = ((value << lz) >> 7) & 17'h1ffff;
    i = (m >> 9) & 7'h7f;
    g = m & 9'h1ff;
    r = chord(i) - (((chord(i) - chord(i + 1)) * g) >> 9);
  endfunction

  function automatic longint minimum(input longint a, input longint b);
    return a < b ? a : b;
  endfunction

  logic [15:0] lfsr;

  function automatic logic [15:0] leap(input logic [15:0] value);
    for (int step = 0; step < 16; step++) begin
      value = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    end
    return value;
  endfunction

  // Model state
  entry_t table_model [0:2047];
  int ager_pointer = 0;
  int ager_waiting = 0;

  typedef struct {
    longint cycle;
    logic drop;
    logic [TAG_W-1:0] tag;
    logic bank;
    logic [4:0] bin;
    logic [COUNT_BITS-1:0] count_inc;
    logic [22:0] sum_inc;
  } decision_t;

  typedef struct {
    longint cycle;
    logic [63:0] data;
  } probe_result_t;

  // SRAM write commands, one for each descriptor and ager slot and none for a probe
  typedef struct {
    longint cycle;
    int index;
  } write_t;

  decision_t decisions [$];
  probe_result_t probe_results [$];
  write_t writes [$];
  logic init_seen = 1'b0;
  int writes_seen = 0;

  // Recent slots, for the coverage of forwarding distances
  int recent_index [$];
  int recent_writer [$];
  int distance_seen [0:DEPTH];
  int ager_forwarded = 0;
  int probe_forwarded = 0;
  int tag_conflicts = 0;
  int aged_out = 0;
  int forced_slots = 0;
  int drops_seen = 0;
  int saturated = 0;
  int errors = 0;
  longint cycle = 0;
  longint last_rate = 0;

  function automatic int youngest_writer(input int index);
    for (int d = 1; d <= recent_index.size() && d <= DEPTH; d++) begin
      if (recent_writer[recent_index.size() - d] != 0 && recent_index[recent_index.size() - d] == index) begin
        return d;
      end
    end
    return 0;
  endfunction

  function automatic void expect_write(input int index);
    write_t write;
    write.cycle = cycle + WRITE_LATENCY;
    write.index = index;
    writes.push_back(write);
  endfunction

  function automatic void remember(input int index, input int writer);
    recent_index.push_back(index);
    recent_writer.push_back(writer);
    if (recent_index.size() > DEPTH) begin
      void'(recent_index.pop_front());
      void'(recent_writer.pop_front());
    end
  endfunction

  task automatic run_descriptor(input int index);
    entry_t entry;
    logic new_flow;
    longint rate, drops, elapsed, k, d1, r, lz, p, q, c, rate_new, r2, lz2, ratio, thresh, count_inc;
    logic drop;
    decision_t decision;
    int distance;
    entry = table_model[index];
    distance = youngest_writer(index);
    distance_seen[distance]++;
    new_flow = !entry.valid || entry.ftag != head_ftag;
    if (entry.valid && entry.ftag != head_ftag && distance != 0) tag_conflicts++;
    rate = new_flow ? 0 : entry.rate;
    drops = new_flow ? 0 : entry.drops;
    elapsed = new_flow ? 0 : longint'(20'(head_stamp - entry.stamp));
    k = head_params.window_shift;
    d1 = elapsed + (longint'(1) << k);
    reciprocal(d1, r, lz);
    p = (elapsed * r) >> (16 - lz);
    q = (longint'(1) << 24) - p;
    c = minimum((1 << 24) - 1, (longint'(head_length) * q + (longint'(1) << (k + 7))) >> (k + 8));
    rate_new = minimum((1 << 24) - 1, ((rate * q + (1 << 23)) >> 24) + c);
    last_rate = rate_new;
    if (rate_new == (1 << 24) - 1) saturated++;
    reciprocal(rate_new < 1 ? 1 : rate_new, r2, lz2);
    ratio = minimum(1 << 16, (longint'(head_params.fair_rate) * r2) >> (24 - lz2));
    thresh = (1 << 16) - ratio;
    lfsr = leap(lfsr);
    drop = head_params.drop_enable && rate_new > longint'(head_params.fair_rate) && longint'(lfsr) < thresh;
    if (drop) drops_seen++;
    count_inc = minimum(COUNT_LIMIT, (((longint'(head_length) * r2) << lz2) >> 18));
    if (gap_mode) gap_check(rate_new, count_inc);
    decision.cycle = cycle + DECISION_LATENCY;
    decision.drop = drop;
    decision.tag = head_tag;
    decision.bank = head_stamp[10];
    decision.bin = 0;
    for (int b = 8; b < 24; b++) begin
      if (rate_new[b]) decision.bin = 5'(2 * (b - 8) + int'(rate_new[b - 1]));
    end
    decision.count_inc = COUNT_BITS'(count_inc);
    decision.sum_inc = {head_length, 6'b0};
    decisions.push_back(decision);
    entry.valid = 1'b1;
    entry.drops = 8'(minimum(255, drops + longint'(drop)));
    entry.ftag = head_ftag;
    entry.stamp = head_stamp;
    entry.rate = 24'(rate_new);
    table_model[index] = entry;
    expect_write(index);
    remember(index, 1);
  endtask

  task automatic run_ager();
    entry_t entry;
    if (youngest_writer(ager_pointer) != 0) ager_forwarded++;
    entry = table_model[ager_pointer];
    if (entry.valid && 20'(time_stamp - entry.stamp) >= 20'h80000) begin
      entry.valid = 1'b0;
      aged_out++;
    end
    table_model[ager_pointer] = entry;
    expect_write(ager_pointer);
    remember(ager_pointer, 1);
    ager_pointer = (ager_pointer + 1) % 2048;
  endtask

  task automatic run_probe(input int index);
    probe_result_t result;
    if (youngest_writer(index) != 0) probe_forwarded++;
    result.cycle = cycle + PROBE_LATENCY;
    result.data = table_model[index];
    probe_results.push_back(result);
    remember(index, 0);
  endtask

  // Stimulus
  int history_index [$];
  logic [FTAG_W-1:0] history_ftag [$];
  int hot_index [0:7];
  int seed = 1;
  int load = 90;
  int sweep = -1;
  int slots_run = 0;

  task automatic next_descriptor();
    int choice;
    int index;
    logic [FTAG_W-1:0] ftag;
    choice = $urandom_range(99);
    index = $urandom_range(2047);
    ftag = FTAG_W'($urandom);
    if (choice < 35 && history_index.size() > 0) begin
      int back;
      back = $urandom_range(minimum(history_index.size(), DEPTH) - 1);
      index = history_index[history_index.size() - 1 - back];
      ftag = history_ftag[history_index.size() - 1 - back];
    end else if (choice < 55) begin
      index = hot_index[$urandom_range(7)];
      ftag = FTAG_W'($urandom_range(1));
    end else if (choice < 65) begin
      index = (ager_pointer + $urandom_range(3)) % 2048;
      ftag = FTAG_W'($urandom_range(1));
    end
    history_index.push_back(index);
    history_ftag.push_back(ftag);
    if (history_index.size() > 16) begin
      void'(history_index.pop_front());
      void'(history_ftag.pop_front());
    end
    {head_bank, head_row} = 11'(index);
    head_ftag = ftag;
    choice = $urandom_range(99);
    head_length = choice < 10 ? LEN_W'($urandom) : choice < 15 ? LEN_W'($urandom_range(63)) : LEN_W'($urandom_range(9000, 64));
    head_tag = TAG_W'($urandom);
    head_stamp = time_stamp - STAMP_W'($urandom_range(300));
    head_params.window_shift = KSHIFT_W'($urandom_range(18, 8));
    choice = $urandom_range(99);
    head_params.fair_rate = choice < 15 ? '1 : choice < 60 ? RATE_W'($urandom_range(1 << 20, 1 << 8)) : RATE_W'($urandom);
    head_params.drop_enable = $urandom_range(99) < 85;
  endtask

  task automatic next_probe();
    int index;
    index = $urandom_range(99) < 50 && history_index.size() > 0 ? history_index[history_index.size() - 1] : $urandom_range(2047);
    {probe_bank, probe_row} = 11'(index);
  endtask

  // Window cases: one flow per case is built up at k = 8 with length 2L and stamp gap g, then
  // runs at k = 17 or 18 with length L, and its rate must fall steadily and settle near L / g.
  localparam int WINDOW_LENGTH = 64;
  localparam int WINDOW_BUILD = 4096;
  localparam int WINDOW_CASES = 8;
  localparam int WINDOW_INDEX = 1000;

  logic window_mode = 1'b0;
  int window_case = 0;
  longint window_step = 0;
  logic [STAMP_W-1:0] window_stamp = '0;
  longint window_start = 0;
  longint window_previous = 0;
  int window_probes = 0;

  function automatic int window_gap();
    return 1 + window_case % 4;
  endfunction

  function automatic int window_shift();
    return 17 + window_case / 4;
  endfunction

  task automatic next_window_descriptor();
    {head_bank, head_row} = 11'(WINDOW_INDEX + window_case);
    head_ftag = FTAG_W'(window_case + 1);
    head_tag = TAG_W'(window_step);
    window_stamp = window_stamp + STAMP_W'(window_gap());
    head_stamp = window_stamp;
    head_params.fair_rate = '1;
    head_params.drop_enable = 1'b1;
    if (window_step < WINDOW_BUILD) begin
      head_params.window_shift = KSHIFT_W'(8);
      head_length = LEN_W'(2 * WINDOW_LENGTH);
    end else begin
      head_params.window_shift = KSHIFT_W'(window_shift());
      head_length = LEN_W'(WINDOW_LENGTH);
    end
  endtask

  task automatic window_advance();
    longint target;
    longint steps;
    target = (longint'(WINDOW_LENGTH) << 16) / window_gap();
    steps = WINDOW_BUILD + 4 * (longint'(1) << window_shift()) / window_gap();
    if (window_step == WINDOW_BUILD - 1) begin
      window_start = last_rate;
    end else if (window_step >= WINDOW_BUILD && last_rate > window_previous) begin
      $display("ERROR window k=%0d gap %0d: rate rose from %0d to %0d at step %0d", window_shift(), window_gap(),
               window_previous, last_rate, window_step);
      errors++;
    end
    window_previous = last_rate;
    window_step++;
    if (window_step % 8192 == 0 || window_step == steps) begin
      window_probes++;
    end
    if (window_step == steps) begin
      $display("window k=%0d gap %0d: rate %0.4f after %0d steps, from %0.4f, target %0.4f B/cycle", window_shift(),
               window_gap(), real'(last_rate) / 65536.0, steps - WINDOW_BUILD, real'(window_start) / 65536.0,
               real'(target) / 65536.0);
      if (window_start < target * 18 / 10 || last_rate > target + target / 20 || last_rate < target - target / 20) begin
        $display("ERROR window k=%0d gap %0d: rate did not decay to within 5%% of L / gap", window_shift(), window_gap());
        errors++;
      end
      window_case++;
      window_step = 0;
    end
  endtask

  // Gap cases: one flow of 1,500-byte descriptors every 12,288 cycles at k = 8, then one every
  // 20,480 cycles at k = 12. Once its rate settles near L / gap, every descriptor must count
  // gap / 1024 flows (12.0 and 20.0), against the model's increment.
  localparam int GAP_CASES = 2;
  localparam int GAP_STEPS = 12;
  localparam int GAP_SETTLED = 6;
  localparam int GAP_INDEX = 1200;

  logic gap_mode = 1'b0;
  int gap_case = 0;
  int gap_step = 0;
  int gap_checked = 0;

  function automatic int gap_cycles();
    return gap_case == 0 ? 12288 : 20480;
  endfunction

  task automatic next_gap_descriptor();
    {head_bank, head_row} = 11'(GAP_INDEX + gap_case);
    head_ftag = FTAG_W'(gap_case + 1);
    head_tag = TAG_W'(gap_step);
    head_length = LEN_W'(1500);
    window_stamp = window_stamp + STAMP_W'(gap_cycles());
    head_stamp = window_stamp;
    head_params.window_shift = KSHIFT_W'(gap_case == 0 ? 8 : 12);
    head_params.fair_rate = '1;
    head_params.drop_enable = 1'b0;
  endtask

  function automatic void gap_check(input longint rate, input longint count_inc);
    longint flows;
    flows = longint'(gap_cycles() / 1024) << 16;
    if (gap_step >= GAP_SETTLED) begin
      gap_checked++;
      if (count_inc != longint'(fre_model::count_increment(17'(1500), 24'(rate)))) begin
        $display("ERROR gap %0d step %0d: count increment %0d, model %0d", gap_cycles(), gap_step, count_inc,
                 fre_model::count_increment(17'(1500), 24'(rate)));
        errors++;
      end
      if (count_inc < flows - flows / 100 || count_inc > flows + flows / 100) begin
        $display("ERROR gap %0d step %0d: count increment %0d not within 1%% of %0d", gap_cycles(), gap_step,
                 count_inc, flows);
        errors++;
      end
    end
    if (gap_step == GAP_STEPS - 1) begin
      $display("gap %0d: rate %0.5f B/cycle, count increment %0d (%0.4f flows)", gap_cycles(), real'(rate) / 65536.0,
               count_inc, real'(count_inc) / 65536.0);
    end
    gap_step++;
    if (gap_step == GAP_STEPS) begin
      gap_case++;
      gap_step = 0;
    end
  endfunction

  // Probe runs: a flow is built with a known drop count, then a probe and a
  // second slot of the same index follow at every distance from 1 to 11, with
  // a new flow of another index issued just before the probe. A probe writes
  // nothing, so the second slot must forward from the last real writer.
  typedef struct {
    int kind;
    int index;
    logic [FTAG_W-1:0] ftag;
    logic drop;
  } step_t;

  localparam int STEP_IDLE = 0;
  localparam int STEP_DESCRIPTOR = 1;
  localparam int STEP_PROBE = 2;
  localparam int PROBE_ROUNDS = 220;

  logic probe_mode = 1'b0;
  step_t steps [$];

  function automatic step_t make_step(input int kind, input int index, input int ftag, input logic drop);
    step_t step;
    step.kind = kind;
    step.index = index;
    step.ftag = FTAG_W'(ftag);
    step.drop = drop;
    return step;
  endfunction

  task automatic plan_probe_rounds();
    int index;
    int gap;
    for (int round = 0; round < PROBE_ROUNDS; round++) begin
      index = (round * 37 + 5) % 1024;
      gap = round % DEPTH;
      for (int i = 0; i <= round % 6; i++) steps.push_back(make_step(STEP_DESCRIPTOR, index, round + 1, 1'b1));
      for (int i = 0; i < 12; i++) steps.push_back(make_step(STEP_IDLE, 0, 0, 1'b0));
      steps.push_back(make_step(STEP_DESCRIPTOR, index + 1024, round + 2, 1'b0));
      steps.push_back(make_step(STEP_PROBE, index, 0, 1'b0));
      for (int i = 0; i < gap; i++) begin
        steps.push_back(make_step(STEP_DESCRIPTOR, 1024 + (round * 53 + i * 7 + 512) % 1024, i, 1'b0));
      end
      if (round % 2 == 0) begin
        steps.push_back(make_step(STEP_PROBE, index, 0, 1'b0));
      end else begin
        steps.push_back(make_step(STEP_DESCRIPTOR, index, round + 1, 1'b0));
        for (int i = 0; i < 12; i++) steps.push_back(make_step(STEP_IDLE, 0, 0, 1'b0));
        steps.push_back(make_step(STEP_PROBE, index, 0, 1'b0));
      end
      for (int i = 0; i < 12; i++) steps.push_back(make_step(STEP_IDLE, 0, 0, 1'b0));
    end
  endtask

  // Dropping descriptors carry a fair rate of 0, so every one of them is dropped
  task automatic next_step();
    step_t step;
    step = steps.pop_front();
    if (step.kind == STEP_DESCRIPTOR) begin
      {head_bank, head_row} = 11'(step.index);
      head_ftag = step.ftag;
      head_length = LEN_W'(64);
      head_tag = TAG_W'($urandom);
      head_stamp = time_stamp;
      head_params.window_shift = KSHIFT_W'(16);
      head_params.fair_rate = step.drop ? '0 : '1;
      head_params.drop_enable = step.drop;
      head_valid = 1'b1;
    end else if (step.kind == STEP_PROBE) begin
      {probe_bank, probe_row} = 11'(step.index);
      probe_valid = 1'b1;
    end
  endtask

  // Boundary runs: each descriptor starts a new flow at k = 16, so rate' equals
  // its length, and its fair rate puts 1 - ratio exactly on the lane's next
  // random value or one above it. A ratio one LSB off changes the decision.
  logic boundary_mode = 1'b0;
  int boundary_cases = 0;

  task automatic next_boundary_descriptor();
    int index;
    entry_t entry;
    longint length, r2, lz2, target, fair, low, high;
    logic [15:0] random_value;
    index = $urandom_range(2047);
    entry = table_model[index];
    {head_bank, head_row} = 11'(index);
    head_ftag = entry.ftag ^ FTAG_W'(1);
    length = $urandom_range((1 << 17) - 1, 1 << 16);
    head_length = LEN_W'(length);
    head_tag = TAG_W'($urandom);
    head_stamp = time_stamp;
    head_params.window_shift = KSHIFT_W'(16);
    head_params.drop_enable = 1'b1;
    reciprocal(length, r2, lz2);
    random_value = leap(lfsr);
    target = (1 << 16) - longint'(random_value) - longint'($urandom_range(1));
    // Every fair rate whose ratio is exactly the target, lowest and highest
    low = ((target << (24 - lz2)) + r2 - 1) / r2;
    high = (((target + 1) << (24 - lz2)) - 1) / r2;
    fair = $urandom_range(1) ? low : high;
    if (low <= high && fair < length && ((fair * r2) >> (24 - lz2)) == target) begin
      boundary_cases++;
    end
    head_params.fair_rate = RATE_W'(fair);
  endtask

  // Outputs against the model, every cycle
  task automatic check_outputs();
    if ($isunknown({head_pop, probe_taken, probe_rvalid, dec_valid, hist_valid, init_done})) begin
      $display("ERROR cycle %0d: control output unknown", cycle);
      errors++;
    end
    if (dec_valid || hist_valid) begin
      decision_t expected;
      if (decisions.size() == 0) begin
        $display("ERROR cycle %0d: decision without a descriptor", cycle);
        errors++;
      end else begin
        expected = decisions.pop_front();
        if (expected.cycle !== cycle || !dec_valid || !hist_valid || dec_drop !== expected.drop || dec_tag !== expected.tag
            || hist_bank !== expected.bank || hist_bin !== expected.bin || hist_count_inc !== expected.count_inc
            || hist_sum_inc !== expected.sum_inc) begin
          if (errors < 20) begin
            $display("ERROR cycle %0d (expected %0d): drop %0d/%0d tag %h/%h bank %0d/%0d bin %0d/%0d count %0d/%0d sum %0d/%0d",
                     cycle, expected.cycle, dec_drop, expected.drop, dec_tag, expected.tag, hist_bank, expected.bank,
                     hist_bin, expected.bin, hist_count_inc, expected.count_inc, hist_sum_inc, expected.sum_inc);
          end
          errors++;
        end
      end
    end else if (dec_drop || dec_tag !== '0 || hist_bank || hist_bin !== '0 || hist_count_inc !== '0 || hist_sum_inc !== '0) begin
      $display("ERROR cycle %0d: decision or histogram output not zero outside its valid cycle", cycle);
      errors++;
    end
    if (decisions.size() > 0 && decisions[0].cycle < cycle) begin
      $display("ERROR cycle %0d: decision due at %0d missing", cycle, decisions[0].cycle);
      void'(decisions.pop_front());
      errors++;
    end
    if (probe_rvalid) begin
      probe_result_t expected;
      if (probe_results.size() == 0) begin
        $display("ERROR cycle %0d: probe result without a probe", cycle);
        errors++;
      end else begin
        expected = probe_results.pop_front();
        if (expected.cycle !== cycle || probe_rdata !== expected.data) begin
          if (errors < 20) $display("ERROR cycle %0d (expected %0d): probe %h/%h", cycle, expected.cycle, probe_rdata, expected.data);
          errors++;
        end
      end
    end
    if (probe_results.size() > 0 && probe_results[0].cycle < cycle) begin
      $display("ERROR cycle %0d: probe result due at %0d missing", cycle, probe_results[0].cycle);
      void'(probe_results.pop_front());
      errors++;
    end

    // Write commands after the last initialization write
    if (init_seen && dut.u_channel.write && dut.u_channel.enable != '0) begin
      int index;
      index = -1;
      for (int bank = 0; bank < 8; bank++) begin
        if (dut.u_channel.enable == 8'(1 << bank)) index = bank * 256 + int'(dut.u_channel.row);
      end
      writes_seen++;
      if (writes.size() == 0 || writes[0].cycle != cycle || writes[0].index != index) begin
        if (errors < 20) begin
          $display("ERROR cycle %0d: SRAM write of banks %b row %0d, expected %s", cycle, dut.u_channel.enable,
                   dut.u_channel.row, writes.size() == 0 ? "none" : $sformatf("index %0d at %0d", writes[0].index, writes[0].cycle));
        end
        errors++;
      end
      if (writes.size() > 0 && writes[0].cycle == cycle) void'(writes.pop_front());
    end
    if (writes.size() > 0 && writes[0].cycle <= cycle) begin
      $display("ERROR cycle %0d: SRAM write of index %0d due at %0d missing", cycle, writes[0].index, writes[0].cycle);
      void'(writes.pop_front());
      errors++;
    end
    init_seen = init_done;
  endtask

  // Issue choice against the priority rules, and the model step for the slot
  task automatic check_slot();
    logic wants_head;
    logic wants_probe;
    logic ager_slot;
    wants_head = head_valid;
    wants_probe = probe_valid;
    ager_slot = !head_pop && !probe_taken;
    if (head_pop && probe_taken) begin
      $display("ERROR cycle %0d: two slots taken", cycle);
      errors++;
    end
    if (ager_waiting == 63) begin
      if (!ager_slot) begin
        $display("ERROR cycle %0d: ager slot not forced after 63 slots", cycle);
        errors++;
      end
      if (wants_head || wants_probe) forced_slots++;
    end else if ((wants_probe && !probe_taken) || (!wants_probe && wants_head && !head_pop) || (wants_probe && head_pop)) begin
      $display("ERROR cycle %0d: wrong slot choice (head %0d probe %0d, pop %0d taken %0d)", cycle, wants_head, wants_probe, head_pop, probe_taken);
      errors++;
    end
    if (head_pop) begin
      run_descriptor(int'({head_bank, head_row}));
      if (window_mode) window_advance();
    end else if (probe_taken) begin
      run_probe(int'({probe_bank, probe_row}));
    end else begin
      run_ager();
    end
    ager_waiting = ager_slot ? 0 : ager_waiting + 1;
  endtask

  initial begin
    longint cycles;
    longint jump_every;
    logic popped;
    logic taken;
    popped = 1'b0;
    taken = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 120000;
    window_mode = $test$plusargs("window");
    probe_mode = $test$plusargs("probes");
    boundary_mode = $test$plusargs("boundary");
    gap_mode = $test$plusargs("gaps");
    if (window_mode || probe_mode || gap_mode) cycles = 64'h7fff_ffff_ffff;
    if (probe_mode) plan_probe_rounds();
    void'($urandom(seed));
    jump_every = 9000;
    for (int i = 0; i < 2048; i++) table_model[i] = '0;
    for (int i = 0; i < 8; i++) hot_index[i] = $urandom_range(2047);
    for (int d = 0; d <= DEPTH; d++) distance_seen[d] = 0;
    lfsr = 16'hACE1 ^ {SLICE, 1'(LANE), 13'b0};

    // Reset, then initialization
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    while (cycle < cycles + 2048 * 2 * 2 + 200) begin
      @(negedge clk);
      cycle++;
      if (popped) head_valid = 1'b0;
      if (taken) probe_valid = 1'b0;
      popped = 1'b0;
      taken = 1'b0;
      slot = cycle[0];
      time_stamp = time_stamp + 1'b1;
      if (cycle % jump_every == 0) time_stamp = time_stamp + STAMP_W'($urandom_range(1 << 19, 1 << 17));
      if (window_mode || gap_mode) time_stamp = window_stamp;
      if (gap_mode && gap_case == GAP_CASES && cycles > cycle) cycles = cycle;
      if (window_mode && window_case == WINDOW_CASES && cycles > cycle) cycles = cycle;
      if (probe_mode && steps.size() == 0 && cycles == 64'h7fff_ffff_ffff) cycles = cycle + 64;

      // Load varies from idle to saturated, then a final sweep reads every entry
      if (cycle % 20000 == 0) load = $urandom_range(100, 40);
      if (cycle >= cycles && sweep < 0) sweep = 0;
      if (slot && init_done && window_mode) begin
        if (!head_valid && sweep < 0) begin
          next_window_descriptor();
          head_valid = 1'b1;
        end
        if (!probe_valid && sweep < 0 && window_probes > 0) begin
          {probe_bank, probe_row} = 11'(WINDOW_INDEX + window_case - (window_step == 0 ? 1 : 0));
          window_probes--;
          probe_valid = 1'b1;
        end
      end
      if (slot && init_done && gap_mode) begin
        if (!head_valid && sweep < 0 && gap_case < GAP_CASES) begin
          next_gap_descriptor();
          head_valid = 1'b1;
        end
        if (!probe_valid && sweep >= 0 && sweep < 2048) begin
          {probe_bank, probe_row} = 11'(sweep);
          sweep++;
          probe_valid = 1'b1;
        end
      end
      if (slot && init_done && (probe_mode || boundary_mode)) begin
        if (!probe_valid && sweep >= 0 && sweep < 2048) begin
          {probe_bank, probe_row} = 11'(sweep);
          sweep++;
          probe_valid = 1'b1;
        end
      end
      if (slot && init_done && probe_mode) begin
        if (!head_valid && !probe_valid && steps.size() > 0) next_step();
      end
      if (slot && init_done && boundary_mode) begin
        if (!head_valid && sweep < 0) begin
          next_boundary_descriptor();
          head_valid = 1'b1;
        end
      end
      if (slot && init_done && !probe_mode && !boundary_mode && !gap_mode) begin
        if (!window_mode && !head_valid && sweep < 0 && $urandom_range(99) < load) begin
          next_descriptor();
          head_valid = 1'b1;
        end
        if (!probe_valid && sweep >= 0 && sweep < 2048) begin
          {probe_bank, probe_row} = 11'(sweep);
          sweep++;
          probe_valid = 1'b1;
        end else if (!window_mode && !probe_valid && sweep < 0 && $urandom_range(99) < 4) begin
          next_probe();
          probe_valid = 1'b1;
        end
      end

      #0.5;
      check_outputs();
      if ((cycle == 255 && init_done) || (cycle == 256 && !init_done)) begin
        $display("ERROR cycle %0d: init_done must rise at the 256th edge after reset", cycle);
        errors++;
      end
      if (slot && init_done) begin
        check_slot();
        slots_run++;
        popped = head_pop;
        taken = probe_taken;
      end else if (head_pop || probe_taken) begin
        $display("ERROR cycle %0d: slot taken outside an issue cycle", cycle);
        errors++;
      end
    end

    $display("lane: %0d slots, forwarding distances 0..11: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             slots_run, distance_seen[0], distance_seen[1], distance_seen[2], distance_seen[3], distance_seen[4],
             distance_seen[5], distance_seen[6], distance_seen[7], distance_seen[8], distance_seen[9], distance_seen[10],
             distance_seen[11]);
    $display("lane: %0d tag conflicts in flight, %0d ager and %0d probe slots forwarded, %0d forced ager slots, %0d aged out, %0d drops, %0d saturated",
             tag_conflicts, ager_forwarded, probe_forwarded, forced_slots, aged_out, drops_seen, saturated);
    if (window_mode) begin
      if (window_case != WINDOW_CASES || sweep < 2048) begin
        $display("ERROR: %0d of %0d window cases run", window_case, WINDOW_CASES);
        errors++;
      end
    end else if (probe_mode) begin
      $display("lane: %0d probe rounds", PROBE_ROUNDS);
      if (steps.size() != 0 || drops_seen == 0 || sweep < 2048) begin
        $display("ERROR: probe rounds not run to the end");
        errors++;
      end
    end else if (gap_mode) begin
      if (gap_case != GAP_CASES || gap_checked != GAP_CASES * (GAP_STEPS - GAP_SETTLED) || sweep < 2048) begin
        $display("ERROR: %0d of %0d gap cases run, %0d descriptors checked", gap_case, GAP_CASES, gap_checked);
        errors++;
      end
    end else if (boundary_mode) begin
      $display("lane: %0d descriptors on the drop boundary", boundary_cases);
      if (boundary_cases < 1000 || sweep < 2048) begin
        $display("ERROR: too few boundary cases");
        errors++;
      end
    end else begin
      for (int d = 1; d <= DEPTH; d++) begin
        if (distance_seen[d] == 0) begin
          $display("ERROR: forwarding distance %0d never exercised", d);
          errors++;
        end
      end
      if (tag_conflicts == 0 || ager_forwarded == 0 || probe_forwarded == 0 || forced_slots == 0 || aged_out == 0
          || drops_seen == 0 || saturated == 0 || sweep < 2048) begin
        $display("ERROR: a required case was never exercised");
        errors++;
      end
    end
    if (decisions.size() != 0 || probe_results.size() != 0) begin
      $display("ERROR: %0d decisions and %0d probe results still due", decisions.size(), probe_results.size());
      errors++;
    end
    $display("lane: %0d SRAM writes", writes_seen);
    if (errors != 0) begin
      $display("TEST FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
