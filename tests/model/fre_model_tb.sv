// Self-test of the transaction model against hand-computed cases
// Every check widens its operands to 64 bits on purpose.
/* verilator lint_off WIDTHEXPAND */
module fre_model_tb;
  import fre_model_pkg::*;

  localparam logic [23:0] ALL_ONES = 24'hFF_FFFF;

  int checks = 0;
  int failures = 0;

  function automatic void check(string what, logic [63:0] got, logic [63:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("MISMATCH %s: got %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want);
    end
  endfunction

  function automatic logic [63:0] make_descriptor(logic [14:0] tag, logic [16:0] length, logic [31:0] hash);
    return {tag, length, hash};
  endfunction

  function automatic logic [63:0] make_entry(bit valid, logic [7:0] drops, logic [10:0] ftag, logic [19:0] stamp,
                                             logic [23:0] rate);
    return {valid, drops, ftag, stamp, rate};
  endfunction

  // Reciprocal
  task automatic test_recip();
    logic [17:0] r;
    logic [4:0] lz;

    fre_model::recip(24'd1, r, lz);
    check("recip(1) R", r, 131072);
    check("recip(1) lz", lz, 23);
    fre_model::recip(24'd0, r, lz);
    check("recip(0) R", r, 131072);
    check("recip(0) lz", lz, 23);
    for (int k = 0; k < 24; k++) begin
      fre_model::recip(24'(1 << k), r, lz);
      check($sformatf("recip(2^%0d) R", k), r, 131072);
      check($sformatf("recip(2^%0d) lz", k), lz, 23 - k);
    end

    // Segment 64 start, A(64) = floor(2^24 / 192)
    fre_model::recip(24'(3 << 20), r, lz);
    check("recip(3 x 2^20) R", r, 87381);
    check("recip(3 x 2^20) lz", lz, 2);

    // Segment 0 at g = 256: 131072 - floor(1017 x 256 / 512)
    fre_model::recip(24'd257, r, lz);
    check("recip(257) R", r, 130564);
    check("recip(257) lz", lz, 15);
  endtask

  // Rate update
  task automatic test_rate_update();
    logic [23:0] rate;
    logic [23:0] expected[8];

    for (int k = 8; k <= 18; k++)
      check($sformatf("q at elapsed 0, k = %0d", k), fre_model::window_factor(20'd0, k), 25'h100_0000);
    check("q at elapsed W", fre_model::window_factor(20'd65536, 16), 25'h80_0000);
    check("q at elapsed W / 2", fre_model::window_factor(20'd32768, 16), 25'hAA_AAC0);
    check("q at elapsed 1, k = 8", fre_model::window_factor(20'd1, 8), 25'hFF_00FE);

    // Short gaps at long windows must still decay
    check("q at elapsed 1, k = 18", fre_model::window_factor(20'd1, 18), 25'hFF_FFC0);
    check("q at elapsed 3, k = 18", fre_model::window_factor(20'd3, 18), 25'hFF_FF40);

    // A new flow gets L / W
    check("new flow L = 1500, W = 2^16", fre_model::rate_update(24'd0, 20'd0, 17'd1500, 16), 1500);
    check("new flow L = 1500, W = 2^8", fre_model::rate_update(24'd0, 20'd0, 17'd1500, 8), 384000);
    check("new flow L = 65535, W = 2^8", fre_model::rate_update(24'd0, 20'd0, 17'd65535, 8), 16776960);
    check("new flow L = 65536, W = 2^8 saturates", fre_model::rate_update(24'd0, 20'd0, 17'd65536, 8),
          ALL_ONES);

    // Old rate 1000, L = 1000 after W / 2: 667 + 667, both rounded
    check("second descriptor after W / 2", fre_model::rate_update(24'd1000, 20'd32768, 17'd1000, 16), 1334);

    // Eight 9,000-byte descriptors one cycle apart at W = 2^8
    expected = '{2304000, 4590070, 6867245, 9135559, 11395047, 13645743, 15887681, ALL_ONES};
    rate = fre_model::rate_update(24'd0, 20'd0, 17'd9000, 8);
    check("9000-byte burst, descriptor 1", rate, expected[0]);
    for (int n = 1; n < 8; n++) begin
      rate = fre_model::rate_update(rate, 20'd1, 17'd9000, 8);
      check($sformatf("9000-byte burst, descriptor %0d", n + 1), rate, expected[n]);
    end
    check("saturated rate in bin 31", fre_model::bin_of(rate), 31);
  endtask

  // Drop test and random values
  task automatic test_drop();
    check("threshold at rate 2f, f = 1.0", fre_model::drop_threshold(24'h2_0000, 24'h1_0000), 32768);
    check("threshold at rate 2f, f = 0.75", fre_model::drop_threshold(24'd98304, 24'd49152), 32769);
    check("threshold at rate f", fre_model::drop_threshold(24'h1_0000, 24'h1_0000), 0);
    check("threshold at f = 0", fre_model::drop_threshold(24'h1_0000, 24'h0), 65536);
    check("drop below threshold", fre_model::drop_decision(1, 24'h2_0000, 24'h1_0000, 16'd32767), 1);
    check("pass at threshold", fre_model::drop_decision(1, 24'h2_0000, 24'h1_0000, 16'd32768), 0);
    check("pass when disabled", fre_model::drop_decision(0, 24'h2_0000, 24'h1_0000, 16'd0), 0);
    check("pass at rate = f", fre_model::drop_decision(1, 24'h1_0000, 24'h1_0000, 16'd0), 0);
    check("drop at f = 0", fre_model::drop_decision(1, ALL_ONES, 24'h0, 16'hFFFF), 1);

    check("seed slice 0 lane 0", fre_model::lfsr_seed(0, 0), 16'hACE1);
    check("seed slice 1 lane 1", fre_model::lfsr_seed(1, 1), 16'hCCE1);
    check("seed slice 2 lane 1", fre_model::lfsr_seed(2, 1), 16'h0CE1);
    check("seed slice 3 lane 0", fre_model::lfsr_seed(3, 0), 16'h6CE1);
    check("random 1 from ACE1", fre_model::lfsr_advance(16'hACE1), 16'hE455);
    check("random 2 from ACE1", fre_model::lfsr_advance(16'hE455), 16'hDD17);
    check("random 3 from ACE1", fre_model::lfsr_advance(16'hDD17), 16'hE30B);
    check("random 1 from CCE1", fre_model::lfsr_advance(16'hCCE1), 16'h044D);
  endtask

  // Bins and increments
  task automatic test_histogram_arithmetic();
    check("bin of 0", fre_model::bin_of(24'd0), 0);
    check("bin of 255", fre_model::bin_of(24'd255), 0);
    check("bin of 383", fre_model::bin_of(24'd383), 0);
    check("bin of 384", fre_model::bin_of(24'd384), 1);
    check("bin of 511", fre_model::bin_of(24'd511), 1);
    check("bin of 512", fre_model::bin_of(24'd512), 2);
    check("bin of 767", fre_model::bin_of(24'd767), 2);
    check("bin of 768", fre_model::bin_of(24'd768), 3);
    check("bin of 1.0", fre_model::bin_of(24'h1_0000), 16);
    check("bin of 2^23 - 1", fre_model::bin_of(24'h7F_FFFF), 29);
    check("bin of 2^23", fre_model::bin_of(24'h80_0000), 30);
    check("bin of 3 x 2^22 - 1", fre_model::bin_of(24'hBF_FFFF), 30);
    check("bin of 3 x 2^22", fre_model::bin_of(24'hC0_0000), 31);
    check("bin of all ones", fre_model::bin_of(ALL_ONES), 31);
    for (int bin = 1; bin < 32; bin++) begin
      check($sformatf("lower edge of bin %0d", bin), fre_model::bin_of(fre_model::bin_low(bin)), bin);
      check($sformatf("below lower edge of bin %0d", bin), fre_model::bin_of(fre_model::bin_low(bin) - 1), bin - 1);
    end
    check("upper edge of bin 0", fre_model::bin_high(0), 384);
    check("upper edge of bin 16", fre_model::bin_high(16), 98304);
    check("upper edge of bin 30", fre_model::bin_high(30), 24'hC0_0000);
    check("upper edge of bin 31", fre_model::bin_high(31), ALL_ONES);

    check("sum increment L = 64", fre_model::sum_increment(17'd64), 4096);
    check("sum increment L = 2^17 - 1", fre_model::sum_increment(17'h1_FFFF), 8388544);
    check("count increment L = 64 at 32.0", fre_model::count_increment(17'd64, 24'h20_0000), 128);
    check("count increment L = 1024 at 1.0", fre_model::count_increment(17'd1024, 24'h1_0000), 65536);
    check("count increment L = 1500 at 1.5", fre_model::count_increment(17'd1500, 24'd98304), 63999);
    check("count increment L = 8192 at 1.0", fre_model::count_increment(17'd8192, 24'h1_0000), 524288);
    check("count increment L = 8193 at 1.0", fre_model::count_increment(17'd8193, 24'h1_0000), 524352);
    check("count increment at rate 0 clamps", fre_model::count_increment(17'd9000, 24'd0), 27'h7FF_FFFF);
    check("flows for a sum in bin 9", fre_model::count_from_sum(25'd1000, 9), 8000);
    check("flows for a sum in bin 8", fre_model::count_from_sum(25'd1000, 8), 10750);
    check("flows for a sum in bin 0", fre_model::count_from_sum(25'd1, 0), 172);
    check("flows for a sum in bin 30", fre_model::count_from_sum(25'd1000, 30), 6);
    check("flows for a sum in bin 31", fre_model::count_from_sum(25'd1000, 31), 5);
  endtask

  // A flow that sends once every G cycles counts G / 1024 flows a descriptor once its rate settles
  task automatic test_slow_flow(int unsigned window_shift, int unsigned gap, int unsigned flows);
    logic [23:0] rate;
    logic [26:0] count;

    rate = fre_model::rate_update(24'd0, 20'd0, 17'd1500, window_shift);
    for (int n = 0; n < 6; n++)
      rate = fre_model::rate_update(rate, 20'(gap), 17'd1500, window_shift);
    count = fre_model::count_increment(17'd1500, rate);
    $display("gap %0d at k = %0d: rate 0x%06h, count increment %0d (%0.4f flows)", gap, window_shift, rate, count,
             real'(count) / 65536.0);
    check($sformatf("count increment after a gap of %0d within 1%% of %0d flows", gap, flows),
          count > flows * 65536 * 99 / 100 && count < flows * 65536 * 101 / 100, 1);
  endtask

  // No descriptor reaches the count clamp. For an entry that is kept, elapsed < 2^20, and the old
  // rate can only add to rate', so the lowest rate' of a length L at window exponent k comes from
  // the lowest q over every elapsed time, with an old rate of 0. The count increment at rate' or
  // above is at most L x (largest R x 2^lz at or above rate') / 2^18, and R x 2^lz of a higher
  // octave stays below every value of a lower one, so that largest value is a suffix maximum of
  // R over the mantissas of rate's own octave.
  task automatic test_count_bound();
    logic [17:0] r;
    logic [4:0] lz;
    longint unsigned suffix[longint unsigned];
    longint unsigned best;
    longint unsigned q;
    longint unsigned q_low;
    longint unsigned rate;
    longint unsigned count;
    longint unsigned bound;
    longint unsigned largest_count;
    longint unsigned largest_bound;
    longint unsigned worst_length;
    int unsigned worst_shift;

    best = 0;
    for (longint unsigned mantissa = 64'h1_FFFF; mantissa >= 64'h1_0000; mantissa--) begin
      fre_model::recip(24'(mantissa << 7), r, lz);
      if (64'(r) > best)
        best = 64'(r);
      suffix[mantissa] = best;
    end

    largest_count = 0;
    largest_bound = 0;
    worst_length = 0;
    worst_shift = 0;
    for (int unsigned k = 8; k <= 18; k++) begin
      q_low = 64'h100_0000;
      for (longint unsigned elapsed = 0; elapsed < (64'd1 << 20); elapsed++) begin
        q = 64'(fre_model::window_factor(20'(elapsed), k));
        if (q < q_low)
          q_low = q;
      end
      for (longint unsigned length = 1; length < (64'd1 << 17); length++) begin
        rate = fre_model::saturate((length * q_low + (64'd1 << (k + 7))) >> (k + 8), 64'hFF_FFFF);
        if (rate == 0)
          rate = 1;
        fre_model::recip(24'(rate), r, lz);
        count = ((length * 64'(r)) << lz) >> 18;
        bound = ((length * suffix[((rate << lz) >> 7) & 64'h1_FFFF]) << lz) >> 18;
        if (count > largest_count)
          largest_count = count;
        if (bound > largest_bound) begin
          largest_bound = bound;
          worst_length = length;
          worst_shift = k;
        end
      end
    end
    $display("count increment: largest %0d (%0.4f x 2^26), bound %0d (%0.4f x 2^26) at L = %0d, k = %0d",
             largest_count, real'(largest_count) / real'(64'd1 << 26), largest_bound,
             real'(largest_bound) / real'(64'd1 << 26), worst_length, worst_shift);
    check("count increment bound below the clamp", largest_bound < (64'd1 << 27) - 1, 1);
  endtask

  // Water-filling on hand-made tables
  task automatic test_waterfill();
    logic [30:0] count[32];
    logic [37:0] sum[32];

    foreach (count[bin]) begin
      count[bin] = '0;
      sum[bin] = '0;
    end
    check("empty table, capacity 0", fre_model::waterfill(count, sum, 25'd0), 0);
    check("empty table, capacity 64", fre_model::waterfill(count, sum, 25'(64 << 16)), ALL_ONES);

    // One flow at 0.125 in bin 10 against 64
    count[10] = 31'(1 << 16);
    sum[10] = 38'd8192;
    check("no congestion", fre_model::waterfill(count, sum, 25'(64 << 16)), ALL_ONES);
    check("capacity 0 with flows", fre_model::waterfill(count, sum, 25'd0), 0);
    count[10] = '0;
    sum[10] = '0;

    // Four flows at 32.0 against 64 stop at bin 23 (upper edge 16.0)
    count[26] = 31'(4 << 16);
    sum[26] = 38'(4 << 21);
    check("four flows at 32.0, capacity 64", fre_model::waterfill(count, sum, 25'(64 << 16)), 24'h10_0000);
    count[26] = '0;
    sum[26] = '0;

    // One flow at 200 against 256 is not congested
    count[31] = 31'(1 << 16);
    sum[31] = 38'(200 << 16);
    check("one flow at 200, capacity 256", fre_model::waterfill(count, sum, 25'(256 << 16)), ALL_ONES);
    count[31] = '0;
    sum[31] = '0;

    // Bin 5 (upper edge 2^11) counts 1/256 of a flow with a sum of 1.0. Its count is raised to
    // 2^16 x 2^16 / 2^11 = 2,097,152 (32 flows), so the scan stops at bin 5 and not at bin 6,
    // where neither rule 3 nor rule 4 may fire with a capacity above 0.
    count[5] = 31'd256;
    sum[5] = 38'h1_0000;
    check("sum above its count, nothing above", fre_model::waterfill(count, sum, 25'h1_0000), 2048);
    count[20] = 31'(1 << 16);
    check("sum above its count, a flow above", fre_model::waterfill(count, sum, 25'h1_0000), 1985);
    count[5] = '0;
    sum[5] = '0;
    count[20] = '0;

    // Two flows at 8.0 and two at 64.0 against 100: stop at bin 26, (100 - 16) / 2
    count[22] = 31'(2 << 16);
    sum[22] = 38'(16 << 16);
    count[28] = 31'(2 << 16);
    sum[28] = 38'(128 << 16);
    check("two levels, capacity 100", fre_model::waterfill(count, sum, 25'(100 << 16)), 24'(42 << 16));
    count[22] = '0;
    sum[22] = '0;

    // Three flows at 64.0 against 100 truncate to 6553600 / 3
    count[28] = 31'(3 << 16);
    sum[28] = 38'(192 << 16);
    check("three flows, capacity 100", fre_model::waterfill(count, sum, 25'(100 << 16)), 2184533);
  endtask

  // Hash fold and flow entries through the descriptor path
  task automatic test_flows();
    fre_model model;
    bit drop;
    logic [14:0] tag;

    check("fold index", fre_model::fold_index(32'h1234_5678), 12'h65C);
    check("fold tag", fre_model::fold_tag(32'h1234_5678), 11'h345);
    check("fold index, top bits", fre_model::fold_index(32'hFF80_0001), 12'h1FE);
    check("fold tag, top bits", fre_model::fold_tag(32'hFF80_0001), 11'h000);

    model = new();
    check("lane of 0x12345678", model.lane_of(make_descriptor(15'h0, 17'd64, 32'h1234_5678)), 0);
    check("lane of 0x00000001", model.lane_of(make_descriptor(15'h0, 17'd64, 32'h0000_0001)), 1);
    check("empty entry", model.probe(0, 12'h65C), 0);

    model.descriptor(0, 100, make_descriptor(15'h1234, 17'd1000, 32'h1234_5678), drop, tag);
    check("first descriptor drop", drop, 0);
    check("first descriptor tag", tag, 15'h1234);
    check("new flow entry", model.probe(0, 12'h65C), make_entry(1, 0, 11'h345, 20'd100, 24'd1000));

    model.descriptor(0, 100 + 32768, make_descriptor(15'h0042, 17'd1000, 32'h1234_5678), drop, tag);
    check("second descriptor tag", tag, 15'h0042);
    check("second descriptor entry", model.probe(0, 12'h65C), make_entry(1, 0, 11'h345, 20'd32868, 24'd1334));

    // Same index with another flow tag starts afresh
    model.descriptor(0, 40000, make_descriptor(15'h0, 17'd500, 32'h1234_4678), drop, tag);
    check("shared index, new flow", model.probe(0, 12'h65C), make_entry(1, 0, 11'h344, 20'd40000, 24'd500));

    // Ports keep their own tables
    model.descriptor(1, 40001, make_descriptor(15'h0, 17'd700, 32'h1234_5678), drop, tag);
    check("port 1 entry", model.probe(1, 12'h65C), make_entry(1, 0, 11'h345, 20'd40001, 24'd700));
    check("port 0 entry kept", model.probe(0, 12'h65C), make_entry(1, 0, 11'h344, 20'd40000, 24'd500));
    check("port 0 descriptors", model.desc_count[0], 3);
    check("port 1 descriptors", model.desc_count[1], 1);
    check("port 0 drops", model.drop_count[0], 0);

    // Core reset clears the table and restarts stamp time
    model.core_reset();
    check("entry after reset", model.probe(0, 12'h65C), 0);
    check("descriptors after reset", model.desc_count[0], 0);
    check("fair rate after reset", model.fair_rate(), ALL_ONES);
    model.descriptor(0, 5, make_descriptor(15'h0, 17'd1000, 32'h1234_5678), drop, tag);
    check("new flow after reset", model.probe(0, 12'h65C), make_entry(1, 0, 11'h345, 20'd5, 24'd1000));
  endtask

  // Parameter sets by stamp, configuration epoch
  task automatic test_parameter_sets();
    fre_model model;
    bit drop;
    logic [14:0] tag;

    model = new();
    model.set_config(0, 8, 0);
    check("config epoch after reset", model.config_epoch(), 0);
    model.advance_to(1151);
    check("fair rate before epoch 1", model.fair_rate(), ALL_ONES);
    check("config epoch before epoch 1", model.config_epoch(), 0);
    model.advance_to(1152);
    check("fair rate at capacity 0", model.fair_rate(), 0);
    check("config epoch at epoch 1", model.config_epoch(), 1);

    // The first set applies from stamp 1536, W = 2^16 before it
    model.descriptor(0, 1535, make_descriptor(15'h0, 17'd256, 32'h0000_0010), drop, tag);
    check("rate at stamp 1535", model.probe(0, 12'h010), make_entry(1, 0, 11'h0, 20'd1535, 24'd256));
    model.descriptor(0, 1536, make_descriptor(15'h0, 17'd256, 32'h0000_0020), drop, tag);
    check("rate at stamp 1536", model.probe(0, 12'h020), make_entry(1, 0, 11'h0, 20'd1536, 24'd65536));

    // Epoch 1 holds 64.0 flows in bin 0 and 0.25 in bin 16, far from a capacity of 64
    model.advance_to(2000);
    model.set_config(0, 8, 64 << 16);
    model.advance_to(2175);
    check("config epoch before the next latch", model.config_epoch(), 1);
    model.advance_to(2176);
    check("config epoch at epoch 2", model.config_epoch(), 2);
    check("merged count of bin 0", model.merged_count[0], 4194304);
    check("merged count of bin 16", model.merged_count[16], 16384);
    check("merged sum of bin 0", model.merged_sum[0], 16384);
    check("merged sum of bin 16", model.merged_sum[16], 16384);
    check("fair rate without congestion", model.fair_rate(), ALL_ONES);

    // Writing the same configuration again still sends an image, which the next set carries
    model.advance_to(3300);
    model.set_config(0, 8, 64 << 16);
    model.advance_to(4224);
    check("config epoch after an equal write", model.config_epoch(), 4);
    model.advance_to(5248);
    check("config epoch with no write", model.config_epoch(), 4);
  endtask

  // Drop count saturation and the per-port counters
  task automatic test_drop_counts();
    fre_model model;
    bit drop;
    logic [14:0] tag;
    int drops_seen;

    model = new();
    model.set_config(1, 16, 0);
    drops_seen = 0;
    for (int n = 0; n < 10; n++) begin
      model.descriptor(2, 1000 + 2 * n, make_descriptor(15'(n), 17'd64, 32'h0000_0777), drop, tag);
      drops_seen += int'(drop);
    end
    check("no drop before the first set", drops_seen, 0);
    for (int n = 0; n < 300; n++) begin
      model.descriptor(2, 1536 + 2 * n, make_descriptor(15'(n), 17'd64, 32'h0000_0777), drop, tag);
      drops_seen += int'(drop);
    end
    check("every descriptor dropped at fair rate 0", drops_seen, 300);
    check("port 2 descriptors", model.desc_count[2], 310);
    check("port 2 drops", model.drop_count[2], 300);
    check("entry drop count saturates", model.probe(2, 12'h777) >> 55 & 64'hFF, 255);
  endtask

  // One flow of 64-byte frames every two cycles on each port against a capacity of 64
  task automatic test_four_ports(bit drop_enable);
    fre_model model;
    bit drop;
    logic [14:0] tag;
    int decided;
    int dropped;

    model = new();
    model.set_config(drop_enable, 8, 64 << 16);
    decided = 0;
    dropped = 0;
    for (longint unsigned now = 0; now < 5632; now += 2) begin
      for (int port = 0; port < 4; port++) begin
        model.descriptor(port, now, make_descriptor(15'(now), 17'd64, 32'h0001_0000 * (port + 1) + 32'h11),
                         drop, tag);
        if (now >= 4608) begin
          decided++;
          dropped += int'(drop);
        end
      end
      if (now == 2176 || now == 3200 || now == 4224)
        $display("four ports, drop enable %0d: fair rate 0x%06h at stamp %0d, rate 0x%06h in bin %0d",
                 drop_enable, model.fair_rate(), now, model.last_rate, model.last_bin);
      if (now == 4224) begin
        check("four ports: merged count of bin 25", model.merged_count[25], 4 << 16);
        check("four ports: merged sum of bin 25", model.merged_sum[25], 128 << 16);
        check("four ports: fair rate 16.0", model.fair_rate(), 24'h10_0000);
      end
    end

    // At 31.9 against 16.0 about half of the descriptors are dropped
    $display("four ports, drop enable %0d: %0d of %0d dropped", drop_enable, dropped, decided);
    if (drop_enable)
      check("four ports: drop share near one half", dropped > 921 && dropped < 1126, 1);
    else
      check("four ports: no drops when disabled", dropped, 0);
  endtask

  // Many slow flows against a capacity, every flow on its own index with a random phase, and on
  // ports 0 to fast_ports - 1 one flow of 1,536 bytes every 64 cycles. After three gaps to settle,
  // the fair rate of every set and the bytes passed are measured. With 'set_band' above 0 every
  // set must also lie within that fraction of the max-min share of the epoch whose histogram made
  // it, which suits slow flows that send at most once an epoch.
  typedef struct {
    longint unsigned stamp_time;
    int port;
    logic [31:0] hash;
    logic [16:0] length;
  } arrival_t;

  // Max-min share of a capacity among flows of the given rates, or -1 without congestion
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

  // Share of one epoch: each port's 1,536-byte descriptors are its fast flow, and every other
  // descriptor stands for a flow of its own
  function automatic real epoch_share(arrival_t arrivals[$], longint unsigned epoch, real capacity);
    real rates[$];
    longint unsigned fast_bytes[4];

    foreach (fast_bytes[port])
      fast_bytes[port] = 0;
    foreach (arrivals[position])
      if (arrivals[position].stamp_time / 1024 == epoch) begin
        if (arrivals[position].length == 17'd1536)
          fast_bytes[arrivals[position].port] += 1536;
        else
          rates.push_back(real'(arrivals[position].length) / 1024.0);
      end
    foreach (fast_bytes[port])
      if (fast_bytes[port] != 0)
        rates.push_back(real'(fast_bytes[port]) / 1024.0);
    return max_min_share(capacity, rates);
  endfunction

  task automatic test_population(string name, int flows_per_port, int unsigned gap, int unsigned window_shift,
                                 int unsigned capacity, int epochs, int fast_ports, real share,
                                 int unsigned length = 1500, real set_band = 0.0);
    fre_model model;
    arrival_t arrivals[$];
    arrival_t arrival;
    bit drop;
    logic [14:0] tag;
    longint unsigned start;
    longint unsigned finish;
    longint unsigned passed;
    longint unsigned offered;
    int unsigned next_epoch;
    real fair;
    real fairs[$];
    real passed_rate;
    longint unsigned epoch_sum;
    int unsigned uncongested;
    int unsigned outside;
    real set_share;
    string rates;

    model = new();
    model.set_config(1, window_shift, capacity << 16);
    start = 3 * gap;
    start = (start + 1023) / 1024 * 1024;
    finish = start + 64'(epochs) * 1024;
    for (int port = 0; port < 4; port++)
      for (int flow = 0; flow < flows_per_port; flow++) begin
        longint unsigned phase;
        phase = $urandom_range(gap - 1);
        for (longint unsigned now = phase; now < finish; now += gap) begin
          arrival.stamp_time = now;
          arrival.port = port;
          arrival.hash = 32'(flow);
          arrival.length = 17'(length);
          arrivals.push_back(arrival);
        end
      end
    for (int port = 0; port < fast_ports; port++)
      for (longint unsigned now = 5; now < finish; now += 64) begin
        arrival.stamp_time = now;
        arrival.port = port;
        arrival.hash = 32'd4095;
        arrival.length = 17'd1536;
        arrivals.push_back(arrival);
      end
    arrivals.sort() with (item.stamp_time);

    passed = 0;
    offered = 0;
    uncongested = 0;
    outside = 0;
    rates = "";
    next_epoch = int'(start / 1024);
    foreach (arrivals[position]) begin
      arrival = arrivals[position];
      // Fair rate of each set that applies inside the window. All ones is right only in an epoch
      // whose flows offered less than the capacity.
      while (64'(next_epoch) * 1024 + 512 <= arrival.stamp_time && next_epoch < start / 1024 + epochs) begin
        model.advance_to(64'(next_epoch) * 1024 + 128);
        fair = real'(model.fair_rate()) / 65536.0;
        epoch_sum = 0;
        for (int bin = 0; bin < 32; bin++)
          epoch_sum += 64'(model.merged_sum[bin]);
        check({name, ": fair rate above 0"}, model.fair_rate() != 0, 1);
        if (model.fair_rate() == ALL_ONES) begin
          check({name, ": all ones only below the capacity"}, epoch_sum < (64'(capacity) << 16), 1);
          uncongested++;
          rates = {rates, " ones"};
        end else begin
          fairs.push_back(fair);
          rates = {rates, $sformatf(" %0.4f", fair)};
        end
        if (set_band > 0.0) begin
          set_share = epoch_share(arrivals, next_epoch - 1, real'(capacity));
          if (model.fair_rate() == 0 || model.fair_rate() == ALL_ONES || fair < set_share * (1.0 - set_band)
              || fair > set_share * (1.0 + set_band)) begin
            outside++;
            $display("%s: set of epoch %0d, fair rate %0.4f, share of its epoch %0.4f", name, next_epoch, fair,
                     set_share);
          end
        end
        next_epoch++;
      end
      model.descriptor(arrival.port, arrival.stamp_time, make_descriptor(15'(position), arrival.length, arrival.hash),
                       drop, tag);
      if (arrival.stamp_time >= start + 512) begin
        offered += 64'(arrival.length);
        if (!drop)
          passed += 64'(arrival.length);
      end
    end

    // The median is taken because an epoch in which few slow flows sent leaves room for the fast one
    passed_rate = real'(passed) / real'(finish - start - 512);
    fairs.sort();
    $display("%s: fair rates%s", name, rates);
    $display("%s: fair rate %0.4f to %0.4f, median %0.4f (%0d sets, %0d uncongested), share %0.4f; %0.1f of %0.1f B/cycle passed, capacity %0d",
             name, fairs[0], fairs[fairs.size() - 1], fairs[fairs.size() / 2], fairs.size(), uncongested, share,
             passed_rate, real'(offered) / real'(finish - start - 512), capacity);
    check({name, ": sets measured"}, next_epoch - start / 1024, epochs);
    check({name, ": median fair rate within 10% of the share"},
          fairs[fairs.size() / 2] > share * 0.9 && fairs[fairs.size() / 2] < share * 1.1, 1);
    check({name, ": bytes passed within 5% of the capacity"},
          passed_rate > real'(capacity) * 0.95 && passed_rate < real'(capacity) * 1.05, 1);
    if (set_band > 0.0)
      check({name, ": sets outside their epoch's share"}, outside, 0);
  endtask

  initial begin
    test_recip();
    test_rate_update();
    test_drop();
    test_histogram_arithmetic();
    test_waterfill();
    test_flows();
    test_parameter_sets();
    test_drop_counts();
    test_four_ports(0);
    test_four_ports(1);
    test_slow_flow(8, 12288, 12);
    test_slow_flow(12, 20480, 20);
    test_population("case A", 140, 12288, 8, 60, 12, 0, 60.0 / 560.0);
    test_population("case A with 24 B/cycle", 140, 12288, 8, 60, 12, 1, 60.0 / 561.0);
    test_population("case B", 1000, 20480, 12, 148, 20, 0, 148.0 / 4000.0);
    // The crowd's bin 0 sum is exactly its epoch's slow bytes, so each set lies within about 1% of
    // that epoch's share
    test_population("slow crowd", 2000, 20000, 8, 40, 20, 4, (40.0 - 25.6) / 4.0, 64, 0.05);
    test_count_bound();

    if (failures != 0) begin
      $display("MODEL FAIL: %0d of %0d checks", failures, checks);
      $fatal(1, "model self-test failed");
    end
    $display("MODEL PASS: %0d checks", checks);
    $finish;
  end
endmodule
