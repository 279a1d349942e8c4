// Histogram testbench: random updates, back-to-back hits, saturation, streams and a reset
`timescale 1ns/1ps
module hist_tb;
  import fre_pkg::*;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               update_valid = 1'b0;
  logic               update_bank = 1'b0;
  logic [4:0]         update_bin = '0;
  logic [26:0]        update_count_inc = '0;
  logic [22:0]        update_sum_inc = '0;
  logic               request = 1'b0;
  logic               request_bank = 1'b0;
  logic               stream_req = 1'b0;
  logic               stream_req_bank = 1'b0;
  logic               hist_valid;
  logic [COUNT_W-1:0] hist_count;
  logic [SUM_W-1:0]   hist_sum;

  always #0.3705 clk = !clk;

  fre_hist dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .update_valid     (update_valid),
    .update_bank      (update_bank),
    .update_bin       (update_bin),
    .update_count_inc (update_count_inc),
    .update_sum_inc   (update_sum_inc),
    .stream_req       (stream_req),
    .stream_req_bank  (stream_req_bank),
    .hist_valid       (hist_valid),
    .hist_count       (hist_count),
    .hist_sum         (hist_sum)
  );

  // The slice registers its request pin once before the histogram
  always @(posedge clk) begin
    stream_req <= request;
    stream_req_bank <= request_bank;
  end

  // Reference
  logic [COUNT_W-1:0] ref_count [2][BINS];
  logic [SUM_W-1:0]   ref_sum [2][BINS];
  logic [COUNT_W-1:0] beat_count [$];
  logic [SUM_W-1:0]   beat_sum [$];
  int cycle = 0;
  int stream_start = -100;
  bit stream_bank;
  int errors = 0;
  int beats = 0;
  int saturated_beats = 0;
  int first_beat_offset = -1;
  int last_beat = -100;
  int updates = 0;
  int back_to_back = 0;
  logic [5:0] last_target = '1;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          ref_count[bank][bin] = '0;
          ref_sum[bank][bin] = '0;
        end
      end
      beat_count.delete();
      beat_sum.delete();
      stream_start = -100;
      last_target = '1;
    end else begin
      if (request && !(cycle > stream_start && cycle <= stream_start + 32)) begin
        stream_start = cycle;
        stream_bank = request_bank;
        for (int bin = 0; bin < BINS; bin++) begin
          beat_count.push_back(ref_count[stream_bank][bin]);
          beat_sum.push_back(ref_sum[stream_bank][bin]);
          ref_count[stream_bank][bin] = '0;
          ref_sum[stream_bank][bin] = '0;
        end
      end
      if (update_valid) begin
        logic [COUNT_W:0] count_total;
        logic [SUM_W:0]   sum_total;
        updates++;
        if ({update_bank, update_bin} == last_target) back_to_back++;
        last_target = {update_bank, update_bin};
        if (!(cycle >= stream_start && cycle <= stream_start + 32 && update_bank == stream_bank)) begin
          count_total = {1'b0, ref_count[update_bank][update_bin]} + (COUNT_W + 1)'(update_count_inc);
          sum_total = {1'b0, ref_sum[update_bank][update_bin]} + (SUM_W + 1)'(update_sum_inc);
          ref_count[update_bank][update_bin] = count_total[COUNT_W] ? '1 : count_total[COUNT_W-1:0];
          ref_sum[update_bank][update_bin] = sum_total[SUM_W] ? '1 : sum_total[SUM_W-1:0];
        end
      end else begin
        last_target = '1;
      end
      if (hist_valid) begin
        beats++;
        if (first_beat_offset < 0) first_beat_offset = cycle - stream_start;
        if (last_beat != cycle - 1 && cycle - stream_start != 3) fail("beats not consecutive");
        last_beat = cycle;
        if (beat_count.size() == 0) begin
          fail("beat without a request");
        end else begin
          logic [COUNT_W-1:0] count_expected;
          logic [SUM_W-1:0]   sum_expected;
          count_expected = beat_count.pop_front();
          sum_expected = beat_sum.pop_front();
          if (&count_expected && &sum_expected) saturated_beats++;
          if (hist_count !== count_expected || hist_sum !== sum_expected) begin
            fail($sformatf("beat count %h sum %h, expected %h %h", hist_count, hist_sum, count_expected, sum_expected));
          end
        end
      end
    end
  end

  task automatic request_stream(logic bank);
    request <= 1'b1;
    request_bank <= bank;
    @(posedge clk);
    request <= 1'b0;
    repeat (40) @(posedge clk);
  endtask

  task automatic random_update(int hot_bins, bit big);
    update_valid <= ($urandom_range(0, 7) != 0);
    update_bank <= 1'($urandom());
    update_bin <= 5'(BINS - 1 - $urandom_range(0, hot_bins - 1));
    update_count_inc <= big ? 27'h7FF_FFFF : 27'($urandom_range(0, 1 << 26));
    update_sum_inc <= big ? 23'h7FFFFF : 23'($urandom());
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Random traffic with requests at random times, some of them overlapping
    repeat (20000) begin
      @(posedge clk);
      random_update(($urandom_range(0, 3) == 0) ? 2 : BINS, 1'b0);
      request <= ($urandom_range(0, 150) == 0);
      request_bank <= 1'($urandom());
    end
    update_valid <= 1'b0;
    request <= 1'b0;
    repeat (40) @(posedge clk);

    // Saturation of both fields in the top bin of each bank
    repeat (20000) begin
      @(posedge clk);
      random_update(1, 1'b1);
    end
    update_valid <= 1'b0;
    @(posedge clk);
    request_stream(1'b0);
    request_stream(1'b1);

    // A reset with the banks full must clear them although their gates are closed
    repeat (3000) begin
      @(posedge clk);
      random_update(BINS, 1'b0);
    end
    update_valid <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    request_stream(1'b0);
    request_stream(1'b1);

    $display("updates %0d back-to-back %0d beats %0d saturated %0d first beat offset %0d",
             updates, back_to_back, beats, saturated_beats, first_beat_offset);
    if (first_beat_offset != 3) fail("first beat offset is not 3");
    if (saturated_beats < 2) fail("saturation not reached");
    if (beat_count.size() != 0) fail("beats missing");
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
