// Slice testbench: saturated descriptor stream, parameter sets, streams, probes
`timescale 1ns/1ps
module slice_tb;
  import fre_pkg::*;

  localparam int CYCLES = 24000;
  localparam int MEASURE_FROM = 2000;
  localparam int START_TIME = (1 << 20) - 6000;
  localparam int PAR_INTERVAL = 700;
  localparam real MIN_RATE = 0.882 * LANES / 2.0;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    desc_valid = 1'b0;
  logic                    desc_ready;
  logic [63:0]             desc_data = '0;
  logic [STAMP_W-1:0]      desc_stamp = '0;
  logic [STAMP_W-1:0]      time_stamp = '0;
  logic                    dec_valid;
  logic                    dec_drop;
  logic [TAG_W-1:0]        dec_tag;
  logic                    hist_req = 1'b0;
  logic                    hist_valid;
  logic [COUNT_W-1:0]      hist_count;
  logic [SUM_W-1:0]        hist_sum;
  logic                    par_valid = 1'b0;
  logic [RATE_W-1:0]       par_fair_rate = '0;
  logic [KSHIFT_W-1:0]     par_window_shift = '0;
  logic                    par_drop_enable = 1'b0;
  logic [STAMP_W-1:0]      par_stamp = '0;
  logic                    probe_valid = 1'b0;
  logic [INDEX_W-1:0]      probe_index = '0;
  logic                    probe_rvalid;
  logic [63:0]             probe_rdata;
  logic                    init_done;
  logic [SLICE_CHAINS-1:0] scan_out;

  bit   standin;
  bit   offering = 1;
  bit   probing;
  real  period_ns = 0.741;

  always #(period_ns / 2.0) clk = !clk;

  fre_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_id         (2'd2),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .desc_stamp       (desc_stamp),
    .time_stamp       (time_stamp),
    .dec_valid        (dec_valid),
    .dec_drop         (dec_drop),
    .dec_tag          (dec_tag),
    .hist_req         (hist_req),
    .hist_valid       (hist_valid),
    .hist_count       (hist_count),
    .hist_sum         (hist_sum),
    .par_valid        (par_valid),
    .par_fair_rate    (par_fair_rate),
    .par_window_shift (par_window_shift),
    .par_drop_enable  (par_drop_enable),
    .par_stamp        (par_stamp),
    .probe_valid      (probe_valid),
    .probe_index      (probe_index),
    .probe_rvalid     (probe_rvalid),
    .probe_rdata      (probe_rdata),
    .init_done        (init_done),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // Reference state
  typedef struct packed {
    params_t            params;
    logic [STAMP_W-1:0] stamp;
    logic [TAG_W-1:0]   tag;
    logic [LEN_W-1:0]   length;
    logic [FTAG_W-1:0]  ftag;
    logic [7:0]         row;
    logic [2:0]         bank;
  } expect_t;

  // Sized for two lanes even with one, because the simulator loses updates to
  // a queue in an array of one element
  expect_t expect_queue [2][$];
  logic [TAG_W-1:0] decision_queue [2][$];
  params_t set_value [$];
  int      set_stamp [$];
  logic [COUNT_W-1:0] ref_count [2][BINS];
  logic [SUM_W-1:0]   ref_sum [2][BINS];
  logic [COUNT_W-1:0] beat_count [$];
  logic [SUM_W-1:0]   beat_sum [$];
  int errors = 0;
  int accepted = 0;
  int measured = 0;
  int decisions = 0;
  int streams = 0;
  int probes_sent = 0;
  int probes_back = 0;
  int cycle = 0;
  int stream_start = -100;
  int previous_start = -100;
  bit stream_bank;
  int requests_ignored = 0;
  int requests_after = 0;
  int first_beat_offset = -1;
  logic [INDEX_W-1:0] probe_pending_index;
  bit probe_pending = 0;
  logic [LANES-1:0] last_dec_valid = '0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic params_t params_at(int stamp);
    params_t chosen;
    chosen = '{fair_rate: '1, window_shift: KSHIFT_W'(KSHIFT_RESET), drop_enable: 1'b0};
    foreach (set_stamp[i]) begin
      if (((stamp - set_stamp[i]) & 32'hFFFFF) < (1 << 19)) chosen = set_value[i];
    end
    return chosen;
  endfunction

  function automatic logic [COUNT_W-1:0] add_count(logic [COUNT_W-1:0] a, logic [26:0] b);
    logic [COUNT_W:0] total;
    total = {1'b0, a} + (COUNT_W + 1)'(b);
    return total[COUNT_W] ? '1 : total[COUNT_W-1:0];
  endfunction

  function automatic logic [SUM_W-1:0] add_sum(logic [SUM_W-1:0] a, logic [22:0] b);
    logic [SUM_W:0] total;
    total = {1'b0, a} + (SUM_W + 1)'(b);
    return total[SUM_W] ? '1 : total[SUM_W-1:0];
  endfunction

  // Checks at every edge, on the values of the cycle that ends
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;

      // Transfer and its expected queue entry
      if (desc_valid && desc_ready) begin
        logic [31:0]        hash;
        logic [INDEX_W-1:0] index;
        expect_t            entry;
        int                 lane;
        hash = desc_data[31:0];
        index = hash[11:0] ^ {3'b000, hash[31:23]};
        entry.bank = index[3:1];
        entry.row = index[11:4];
        entry.ftag = hash[22:12];
        entry.length = desc_data[48:32];
        entry.tag = desc_data[63:49];
        entry.stamp = desc_stamp;
        entry.params = params_at(int'(desc_stamp));
        lane = (LANES == 1) ? 0 : int'(index[0]);
        if (LANES == 1) entry.ftag[0] = entry.ftag[0] ^ index[0];
        expect_queue[lane].push_back(entry);
        decision_queue[lane].push_back(entry.tag);
        accepted++;
        if (cycle >= MEASURE_FROM) measured++;
      end

      // Each stream is 32 beats in consecutive cycles and nothing follows it
      if (hist_valid !== (cycle >= stream_start + 3 && cycle < stream_start + 3 + BINS
                          || cycle >= previous_start + 3 && cycle < previous_start + 3 + BINS)) begin
        fail($sformatf("hist_valid %b outside the beats of the streams started at %0d and %0d",
                       hist_valid, previous_start, stream_start));
      end

      // Histogram stream start, then this cycle's update. A request in the 32
      // cycles after the one that started the stream is ignored.
      if (hist_req && cycle > stream_start && cycle <= stream_start + 32) begin
        requests_ignored++;
      end else if (hist_req) begin
        if (cycle <= stream_start + 35) requests_after++;
        previous_start = stream_start;
        stream_start = cycle;
        stream_bank = !time_stamp[10];
        streams++;
        for (int bin = 0; bin < BINS; bin++) begin
          beat_count.push_back(ref_count[stream_bank][bin]);
          beat_sum.push_back(ref_sum[stream_bank][bin]);
          ref_count[stream_bank][bin] = '0;
          ref_sum[stream_bank][bin] = '0;
        end
      end
      if (|dut.lane_hist_valid) begin
        int lane;
        lane = dut.lane_hist_valid[0] ? 0 : LANES - 1;
        if (!(cycle >= stream_start && cycle <= stream_start + 32 && dut.lane_hist_bank[lane] == stream_bank)) begin
          ref_count[dut.lane_hist_bank[lane]][dut.lane_hist_bin[lane]] =
            add_count(ref_count[dut.lane_hist_bank[lane]][dut.lane_hist_bin[lane]], dut.lane_hist_count_inc[lane]);
          ref_sum[dut.lane_hist_bank[lane]][dut.lane_hist_bin[lane]] =
            add_sum(ref_sum[dut.lane_hist_bank[lane]][dut.lane_hist_bin[lane]], dut.lane_hist_sum_inc[lane]);
        end
      end
      if (hist_valid) begin
        if (first_beat_offset < 0) first_beat_offset = cycle - stream_start;
        if (beat_count.size() == 0) begin
          fail("histogram beat without a request");
        end else begin
          logic [COUNT_W-1:0] count_expected;
          logic [SUM_W-1:0]   sum_expected;
          count_expected = beat_count.pop_front();
          sum_expected = beat_sum.pop_front();
          if (hist_count !== count_expected || hist_sum !== sum_expected) begin
            fail($sformatf("beat count %h sum %h, expected %h %h", hist_count, hist_sum, count_expected, sum_expected));
          end
        end
      end

      // Heads as the lanes take them
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_pop(lane)) begin
          expect_t seen;
          seen = lane_head(lane);
          if (expect_queue[lane].size() == 0) begin
            fail($sformatf("lane %0d popped an empty queue", lane));
          end else begin
            expect_t wanted;
            wanted = expect_queue[lane].pop_front();
            if (seen !== wanted) fail($sformatf("lane %0d head %h, expected %h", lane, seen, wanted));
          end
        end
      end

      // Decisions, in order within each lane
      if (dec_valid) begin
        int lane;
        lane = last_dec_valid[0] ? 0 : LANES - 1;
        decisions++;
        if (decision_queue[lane].size() == 0) begin
          fail("decision without a descriptor");
        end else begin
          logic [TAG_W-1:0] tag_expected;
          tag_expected = decision_queue[lane].pop_front();
          if (dec_tag !== tag_expected) fail($sformatf("decision tag %h, expected %h", dec_tag, tag_expected));
        end
      end

      // Flow reads
      if (probe_rvalid) begin
        probes_back++;
        if (!probe_pending) fail("probe result without a probe");
        if (standin && probe_rdata !== {32'(probe_pending_index[0] && LANES > 1), 21'b0, probe_pending_index[3:1], probe_pending_index[11:4]}) begin
          fail($sformatf("probe data %h for index %h", probe_rdata, probe_pending_index));
        end
        probe_pending = 0;
      end

      if (!init_done && desc_ready) fail("ready before init_done");
      if ($isunknown({desc_ready, dec_valid, hist_valid, probe_rvalid, init_done, scan_out})) begin
        fail("control output unknown after reset");
      end
      last_dec_valid = dut.lane_dec_valid;
    end
  end

  function automatic bit lane_pop(int lane);
    if (lane == 0) return dut.g_lane[0].pop;
    return dut.g_lane[LANES - 1].pop;
  endfunction

  function automatic expect_t lane_head(int lane);
    if (lane == 0) return dut.g_lane[0].head;
    return dut.g_lane[LANES - 1].head;
  endfunction

  // Stimulus
  initial begin
    int seed;
    int pause;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    standin = $test$plusargs("standin");
    probing = !$test$plusargs("noprobe");
    void'($urandom(seed));
    for (int bank = 0; bank < 2; bank++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        ref_count[bank][bin] = '0;
        ref_sum[bank][bin] = '0;
      end
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    fork
      // Running time
      forever begin
        @(posedge clk);
        time_stamp <= STAMP_W'(START_TIME + cycle + 1);
      end

      // Descriptors, one offered in every cycle, as from a skid stage
      forever begin
        @(posedge clk);
        if (!desc_valid || desc_ready) begin
          desc_valid <= offering;
          desc_data <= {$urandom(), $urandom()};
          desc_stamp <= STAMP_W'(START_TIME + cycle - 2);
        end
      end

      // Parameter sets
      forever begin
        params_t set;
        int      stamp;
        repeat (PAR_INTERVAL) @(posedge clk);
        set = '{fair_rate: RATE_W'($urandom()), window_shift: KSHIFT_W'(8 + $urandom_range(0, 10)), drop_enable: 1'($urandom())};
        stamp = (START_TIME + cycle + 200) & 32'hFFFFF;
        par_valid <= 1'b1;
        par_fair_rate <= set.fair_rate;
        par_window_shift <= set.window_shift;
        par_drop_enable <= set.drop_enable;
        par_stamp <= STAMP_W'(stamp);
        set_value.push_back(set);
        set_stamp.push_back(stamp);
        @(posedge clk);
        par_valid <= 1'b0;
      end

      // Histogram requests, and now and then a second one in the 35 cycles
      // after the first, during its stream or just after it
      forever begin
        repeat ($urandom_range(60, 400)) @(posedge clk);
        hist_req <= 1'b1;
        @(posedge clk);
        hist_req <= 1'b0;
        if ($urandom_range(0, 1) == 0) begin
          repeat ($urandom_range(0, 34)) @(posedge clk);
          hist_req <= 1'b1;
          @(posedge clk);
          hist_req <= 1'b0;
        end
      end

      // Flow reads, one at a time after init_done
      forever begin
        @(posedge clk);
        if (probing && offering && init_done && !probe_pending && $urandom_range(0, 200) == 0) begin
          probe_valid <= 1'b1;
          probe_index <= INDEX_W'($urandom());
          @(posedge clk);
          probe_pending_index = probe_index;
          probe_pending = 1;
          probes_sent++;
          probe_valid <= 1'b0;
        end
      end
    join_none

    repeat (CYCLES) @(posedge clk);
    offering = 0;
    repeat (200) @(posedge clk);

    $display("accepted %0d decisions %0d streams %0d probes %0d/%0d first beat offset %0d",
             accepted, decisions, streams, probes_back, probes_sent, first_beat_offset);
    $display("requests during a stream %0d, right after one %0d", requests_ignored, requests_after);
    $display("FIGURE slice_rate %0.4f", real'(measured) / real'(CYCLES - MEASURE_FROM));
    if (decisions != accepted) fail("decisions and descriptors differ in number");
    if (probes_back != probes_sent) fail("flow reads without a result");
    if (first_beat_offset != 3) fail($sformatf("first beat offset %0d", first_beat_offset));
    if (requests_ignored == 0 || requests_after == 0) fail("no request during a stream or right after one");
    if (beat_count.size() != 0) fail($sformatf("%0d beats never came", beat_count.size()));
    if (real'(measured) / real'(CYCLES - MEASURE_FROM) < MIN_RATE) fail("sustained rate too low");
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
