// Ageing of one slice over a full stamp wrap, too long for the top-level testbench
`timescale 1ns / 1ps
module ager_tb;

  import fre_pkg::*;

  localparam longint unsigned SWEEP_CYCLES = 1 << 18;
  localparam longint unsigned OLD_AGE = 1 << 19;
  localparam longint unsigned WRAP = 1 << 20;
  localparam int unsigned LENGTH = 1000;

  logic clk = 0;
  logic rst_n = 0;
  logic desc_valid = 0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic [STAMP_W-1:0] time_stamp = '0;
  logic [STAMP_W-1:0] desc_stamp;
  logic [STAMP_W-1:0] offered_stamp = '0;
  logic dec_valid;
  logic dec_drop;
  logic [TAG_W-1:0] dec_tag;
  logic hist_valid;
  logic [COUNT_W-1:0] hist_count;
  logic [SUM_W-1:0] hist_sum;
  logic par_valid = 0;
  logic [RATE_W-1:0] par_fair_rate = '0;
  logic [KSHIFT_W-1:0] par_window_shift = '0;
  logic par_drop_enable = 0;
  logic [STAMP_W-1:0] par_stamp = '0;
  logic probe_valid = 0;
  logic [INDEX_W-1:0] probe_index = '0;
  logic probe_rvalid;
  logic [63:0] probe_rdata;
  logic init_done;
  logic [SLICE_CHAINS-1:0] scan_out;

  always #0.3705 clk = ~clk;

  fre_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_id         (2'd0),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .desc_stamp       (desc_stamp),
    .time_stamp       (time_stamp),
    .dec_valid        (dec_valid),
    .dec_drop         (dec_drop),
    .dec_tag          (dec_tag),
    .hist_req         (1'b0),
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

  int unsigned errors = 0;
  longint unsigned now = 0;
  bit running = 0;
  int unsigned sent = 0;
  int unsigned decided = 0;
  int unsigned accepted = 0;
  int unsigned kept = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("[%0d] ERROR: %s", now, text);
  endfunction

  // Running time from the first cycle after initialization
  always @(posedge clk)
    if (running) begin
      now++;
      time_stamp <= STAMP_W'(now);
    end

  // A silent port holds the stamp of its last offered descriptor, as the spine's stage does,
  // so only time_stamp tells the slice that time goes on
  assign desc_stamp = desc_valid ? time_stamp : offered_stamp;

  always @(posedge clk)
    if (desc_valid)
      offered_stamp <= time_stamp;

  always @(posedge clk)
    if (desc_valid && desc_ready)
      accepted++;

  // Every decision is a drop, because the fair rate is 0
  always @(posedge clk)
    if (running && dec_valid) begin
      decided++;
      if (!dec_drop)
        fail($sformatf("tag %0d passed at a fair rate of 0", dec_tag));
    end

  function automatic logic [63:0] descriptor(logic [11:0] index, logic [10:0] ftag, int unsigned tag);
    return {15'(tag), 17'(LENGTH), 9'b0, ftag, index};
  endfunction

  task automatic send(logic [11:0] index, logic [10:0] ftag);
    desc_valid <= 1;
    desc_data <= descriptor(index, ftag, sent);
    @(posedge clk);
    while (!desc_ready)
      @(posedge clk);
    sent++;
    desc_valid <= 0;
  endtask

  task automatic probe(logic [11:0] index, output logic [63:0] entry);
    int unsigned waited = 0;
    probe_valid <= 1;
    probe_index <= index;
    @(posedge clk);
    probe_valid <= 0;
    while (!probe_rvalid && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!probe_rvalid)
      fail($sformatf("no flow-read result for index 0x%03h", index));
    entry = probe_rdata;
    @(posedge clk);
  endtask

  task automatic wait_until(longint unsigned stamp);
    while (now < stamp)
      @(posedge clk);
  endtask

  function automatic logic [10:0] ftag_of(logic [11:0] index);
    return 11'(index * 7 + 3);
  endfunction

  // Every lane-0 entry is written once, then a single hot flow keeps lane 0 busy in every slot,
  // so the ager only gets its forced slots. No entry may be cleared before it is 2^19 cycles
  // old, and every one must be cleared within one sweep after that.
  task automatic test_sweep(longint unsigned check_after);
    logic [63:0] entry;
    longint unsigned first;
    longint unsigned last;
    logic [11:0] hot;
    int unsigned still_valid;
    bit checked;

    hot = 12'h000;
    first = now;
    for (int unsigned index = 2; index < 4096; index += 2)
      send(12'(index), ftag_of(12'(index)));
    last = now;
    $display("filled 2047 entries of lane 0 from stamp %0d to %0d", first, last);

    // The hot flow keeps lane 0 full through the final flow reads too, which take priority over
    // the FIFO head, because idle slots would let the ager sweep in a few thousand cycles.
    checked = 0;
    fork
      begin
        desc_valid <= 1;
        while (!checked) begin
          desc_data <= descriptor(hot, 11'h7FF, sent);
          @(posedge clk);
          if (desc_ready)
            sent++;
        end
        desc_valid <= 0;
      end
      begin
        wait_until(first + OLD_AGE - 2000);
        for (int unsigned index = 2; index < 4096; index += 62) begin
          probe(12'(index), entry);
          if (!entry[63])
            fail($sformatf("index 0x%03h cleared before it was 2^19 cycles old", index));
        end

        wait_until(last + check_after);
        still_valid = 0;
        for (int unsigned index = 2; index < 4096; index += 2) begin
          probe(12'(index), entry);
          if (entry[63]) begin
            still_valid++;
            if (still_valid <= 4)
              fail($sformatf("index 0x%03h still valid %0d cycles after its arrival", index, now - first));
          end
        end
        checked = 1;
      end
    join
    $display("%0d of 2047 entries still valid at stamp %0d", still_valid, now);
    if (still_valid != 0)
      fail($sformatf("%0d entries outlived one sweep past their age limit", still_valid));
  endtask

  // A flow on an otherwise silent port comes back after more than one stamp wrap as a new flow
  task automatic test_wrap();
    logic [63:0] entry;
    logic [11:0] index;
    logic [10:0] ftag;
    longint unsigned last;

    index = 12'h5A6;
    ftag = 11'h2C3;
    for (int unsigned count = 0; count < 3; count++) begin
      send(index, ftag);
      repeat (10) @(posedge clk);
    end
    last = now;
    repeat (60) @(posedge clk);
    probe(index, entry);
    if (!entry[63] || entry[62:55] != 8'd3 || entry[54:44] != ftag)
      fail($sformatf("entry after three drops: 0x%016h", entry));

    wait_until(last + OLD_AGE + SWEEP_CYCLES + 1000);
    probe(index, entry);
    if (entry[63])
      fail($sformatf("entry still valid %0d cycles after its last arrival: 0x%016h", now - last, entry));

    wait_until(last + WRAP + 5000);
    send(index, ftag);
    repeat (60) @(posedge clk);
    probe(index, entry);
    $display("entry after %0d silent cycles: 0x%016h", now - last, entry);
    if (!entry[63] || entry[54:44] != ftag)
      fail("the returning flow did not write its entry");
    if (entry[23:0] != 24'(LENGTH << 8))
      fail($sformatf("returning flow has rate 0x%06h, a new flow has 0x%06h", entry[23:0], LENGTH << 8));
    if (entry[62:55] != 8'd1)
      fail($sformatf("returning flow has drop count %0d, a new flow has 1", entry[62:55]));
  endtask

  initial begin
    string test;
    longint unsigned check_after;

    if (!$value$plusargs("test=%s", test))
      test = "sweep";
    if (!$value$plusargs("check_after=%d", check_after))
      check_after = OLD_AGE + SWEEP_CYCLES + 1000;

    repeat (20) @(posedge clk);
    rst_n <= 1;
    while (!init_done)
      @(posedge clk);
    running = 1;

    // Fair rate 0 at k = 8 with dropping on, from stamp 100
    repeat (2) @(posedge clk);
    par_valid <= 1;
    par_fair_rate <= '0;
    par_window_shift <= 5'd8;
    par_drop_enable <= 1;
    par_stamp <= 20'd100;
    @(posedge clk);
    par_valid <= 0;
    wait_until(200);

    case (test)
      "sweep": test_sweep(check_after);
      "wrap": test_wrap();
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (100) @(posedge clk);
    if (decided != accepted)
      fail($sformatf("%0d descriptors accepted, %0d decisions", accepted, decided));
    if (errors == 0)
      $display("AGER PASS %s", test);
    else
      $display("AGER FAIL %s: %0d errors", test, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("AGER FAIL: watchdog");
    $finish;
  end

endmodule
