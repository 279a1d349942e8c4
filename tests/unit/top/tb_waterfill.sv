// Water-filling against hand-computed histograms, a wide reference and the model
module tb_waterfill;
  import fre_pkg::*;
  import fre_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [CAP_W-1:0] capacity = '0;
  logic [PORTS-1:0] hist_valid = '0;
  logic [PORTS-1:0][COUNT_W-1:0] hist_count = '0;
  logic [PORTS-1:0][SUM_W-1:0] hist_sum = '0;
  logic busy;
  logic [RATE_W-1:0] fair_rate;

  // Per-slice histograms of the case under test
  logic [COUNT_W-1:0] count_bins [PORTS][BINS];
  logic [SUM_W-1:0] sum_bins [PORTS][BINS];

  int passed = 0;
  int failed = 0;
  int longest = 0;

  always #5 clk = !clk;

  fre_waterfill dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .capacity   (capacity),
    .hist_valid (hist_valid),
    .hist_count (hist_count),
    .hist_sum   (hist_sum),
    .busy       (busy),
    .fair_rate  (fair_rate)
  );

  function automatic logic [127:0] upper_edge(input int bin);
    int b;
    int p;
    if (bin == 31) begin
      return 128'(24'hFF_FFFF);
    end
    b = bin + 1;
    p = 8 + b / 2;
    return (128'(1) << p) + ((b % 2 == 1) ? (128'(1) << (p - 1)) : 128'(0));
  endfunction

  // Largest power of two at or below the upper edge, and the factor that
  // brings it to at most the edge: 1 in odd bins below 31, 64 / 43 in even
  // bins and 64 / 33 in bin 31
  function automatic int edge_exponent(input int bin);
    for (int t = 24; t >= 0; t--) begin
      if ((upper_edge(bin) >> t) != 0) begin
        return t;
      end
    end
    return 0;
  endfunction

  // Merged table as the scan sees it: sums clamped at the capacity's width and
  // every count raised to what its sum needs at the bin's upper edge
  function automatic void merged_table(output logic [127:0] merged_count [BINS], output logic [127:0] merged_sum [BINS]);
    logic [127:0] needed;
    logic [127:0] factor;
    logic [127:0] scale;
    for (int b = 0; b < BINS; b++) begin
      merged_count[b] = 0;
      merged_sum[b] = 0;
      for (int s = 0; s < PORTS; s++) begin
        merged_count[b] += 128'(count_bins[s][b]);
        merged_sum[b] += 128'(sum_bins[s][b]);
      end
      if (merged_sum[b] > 128'((1 << CAP_W) - 1)) begin
        merged_sum[b] = 128'((1 << CAP_W) - 1);
      end
      factor = (b == 31) ? 33 : (b % 2 == 1) ? 64 : 43;
      scale = 128'(64) << edge_exponent(b);
      if (scale > factor * upper_edge(b)) begin
        $fatal(1, "bin %0d: edge factor above the upper edge", b);
      end
      needed = ((merged_sum[b] << 16) * factor + scale - 1) / scale;
      if (needed > merged_count[b]) begin
        merged_count[b] = needed;
      end
    end
  endfunction

  // The rules of the water-filling, in wide arithmetic
  function automatic logic [RATE_W-1:0] reference(input logic [CAP_W-1:0] cap);
    logic [127:0] merged_count [BINS];
    logic [127:0] merged_sum [BINS];
    logic [127:0] below;
    logic [127:0] above;
    logic [127:0] fair;
    logic [127:0] demand;
    merged_table(merged_count, merged_sum);
    for (int k = 0; k < BINS; k++) begin
      below = 0;
      above = 0;
      for (int b = 0; b < k; b++) begin
        below += merged_sum[b];
      end
      for (int b = k; b < BINS; b++) begin
        above += merged_count[b];
      end
      // Bin 0 has no lower edge, so its own flows weigh by their sum
      if (k == 0) begin
        demand = (merged_sum[0] << 16) + (above - merged_count[0]) * upper_edge(0);
      end else begin
        demand = (below << 16) + above * upper_edge(k);
      end
      if (demand >= (128'(cap) << 16)) begin
        if (cap == 0) begin
          return '0;
        end
        if (above == 0) begin
          return '1;
        end
        if (below >= 128'(cap)) begin
          return '0;
        end
        fair = ((128'(cap) - below) << 16) / above;
        return (fair > 128'(24'hFF_FFFF)) ? '1 : fair[RATE_W-1:0];
      end
    end
    return '1;
  endfunction

  task automatic clear_bins();
    for (int s = 0; s < PORTS; s++) begin
      for (int b = 0; b < BINS; b++) begin
        count_bins[s][b] = '0;
        sum_bins[s][b] = '0;
      end
    end
  endtask

  task automatic run_case(input string name, input logic [CAP_W-1:0] cap, input logic [RATE_W-1:0] expected);
    int cycles;

    @(negedge clk);
    capacity = cap;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    repeat (3) begin
      @(negedge clk);
      cycles++;
    end
    for (int b = 0; b < BINS; b++) begin
      hist_valid = '1;
      for (int s = 0; s < PORTS; s++) begin
        hist_count[s] = count_bins[s][b];
        hist_sum[s] = sum_bins[s][b];
      end
      @(negedge clk);
      cycles++;
    end
    hist_valid = '0;
    hist_count = '0;
    hist_sum = '0;
    while (busy && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > longest) begin
      longest = cycles;
    end

    if (!busy && fair_rate == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: fair %h, expected %h, busy %b", name, fair_rate, expected, busy);
    end
    if (model_rate(cap) == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: model %h, expected %h", name, model_rate(cap), expected);
    end
    check_rules(name, cap);
  endtask

  function automatic logic [RATE_W-1:0] model_rate(input logic [CAP_W-1:0] cap);
    logic [30:0] count [BINS];
    logic [37:0] sum [BINS];
    for (int b = 0; b < BINS; b++) begin
      count[b] = '0;
      sum[b] = '0;
      for (int s = 0; s < PORTS; s++) begin
        count[b] += 31'(count_bins[s][b]);
        sum[b] += 38'(sum_bins[s][b]);
      end
    end
    return fre_model::waterfill(count, sum, cap);
  endfunction

  // With a capacity above 0 the fair rate is 0 only when the share is below one
  // LSB of the rate, and all ones only when the flows offer less than the capacity
  task automatic check_rules(input string name, input logic [CAP_W-1:0] cap);
    logic [127:0] merged_count [BINS];
    logic [127:0] merged_sum [BINS];
    logic [127:0] flows;
    logic [127:0] offered;
    merged_table(merged_count, merged_sum);
    flows = 0;
    offered = 0;
    for (int b = 0; b < BINS; b++) begin
      flows += merged_count[b];
      offered += merged_sum[b];
    end
    if (cap != 0 && fair_rate == '0 && (128'(cap) << 16) >= flows) begin
      failed++;
      $display("FAIL %s: fair rate 0 with capacity %h", name, cap);
    end else if (fair_rate == '1 && offered >= 128'(cap)) begin
      failed++;
      $display("FAIL %s: fair rate all ones with %h offered against %h", name, offered, cap);
    end else begin
      passed++;
    end
  endtask

  // Fair rate of a known flow population against its max-min share
  task automatic check_share(input string name, input real share, input real tolerance);
    real fair;
    fair = real'(fair_rate) / 65536.0;
    $display("%s: fair rate %0.5f B/cycle, share %0.5f", name, fair, share);
    if (fair > share * (1.0 + tolerance) || fair < share * (1.0 - tolerance)) begin
      failed++;
      $display("FAIL %s: fair rate %0.5f not within %0.0f%% of %0.5f", name, fair, 100.0 * tolerance, share);
    end else begin
      passed++;
    end
  endtask

  // Each slice reports senders of one descriptor of the given length in the
  // epoch, each counting the given flows, in the bin of their rate
  task automatic slow_flows(input int bin, input int senders, input int length, input logic [COUNT_W-1:0] flows_each);
    for (int s = 0; s < PORTS; s++) begin
      count_bins[s][bin] = COUNT_W'(senders * flows_each);
      sum_bins[s][bin] = SUM_W'(senders * length * 64);
    end
  endtask

  // Cases at bin 0, whose own flows weigh in the stop test by their sum. Each case sets up the
  // histograms, the capacity, the fair rate worked out by hand and, where it has one, the max-min
  // share. The simulator inlines run_case at every call, so these cases go through one call to
  // keep the build small.
  localparam int BIN0_CASES = 12;

  task automatic bin0_case(input int number, output string name, output logic [CAP_W-1:0] cap,
                           output logic [RATE_W-1:0] expected, output real share);
    share = 0.0;
    clear_bins();
    case (number)
      // A crowd of slow flows in bin 0 and one flow of 24 B/cycle (bin 25) on each slice, against
      // 40. Each slice counts 2,000 flows in bin 0, which 102 or 103 descriptors of 64 bytes make
      // (410 in all, 25.625 B/cycle). The scan passes bin 0 and stops at bin 19 (upper edge 4.0),
      // where 25.625 + 4 x 4.0 reaches 40, and rule 5 gives (40 - 25.625) x 2^16 / 4 = 235,520
      // (3.594). Weighed at hi(0), the 8,000 flows alone would come to 46.9 and stop the scan at
      // bin 0 with 40 / 8,004 flows.
      0, 1: begin
        for (int s = 0; s < PORTS; s++) begin
          count_bins[s][0] = 29'(2000 << 16);
          sum_bins[s][0] = 36'((102 + s % 2) * 64 * 64);
          count_bins[s][25] = 29'h1_0000;
          sum_bins[s][25] = 36'(24 << 16);
        end
        cap = 25'(40 << 16);
        if (number == 0) begin
          name = "slow crowd";
          expected = 24'd235520;
          share = (40.0 - 25.625) / 4.0;
        end else begin
          // 40 flows of 0.1 B/cycle in bin 9 as well, which the scan must take off below it:
          // 29.625 + 4 x 3.0 reaches 40 at bin 18, and rule 5 gives (40 - 29.625) / 4
          name = "slow crowd and 40 flows of 0.1";
          for (int s = 0; s < PORTS; s++) begin
            count_bins[s][9] = 29'(10 << 16);
            sum_bins[s][9] = 36'(1 << 16);
          end
          expected = 24'd169984;
          share = (40.0 - 29.625) / 4.0;
        end
      end

      // Bin 0 alone at or above the capacity stops the scan there, with rule 5 on every flow:
      // 3,000 flows a slice and 50 B/cycle in all against 40, with no flow above bin 0 or two of
      // 5.0 B/cycle in bin 20. Rule 5 gives floor(40 x 2^16 / 12,000) = 218 and
      // floor(40 x 2^16 / 12,002) = 218.
      2, 3: begin
        for (int s = 0; s < PORTS; s++) begin
          count_bins[s][0] = 29'(3000 << 16);
          sum_bins[s][0] = 36'(25 << 15);
        end
        cap = 25'(40 << 16);
        expected = 24'd218;
        if (number == 2) begin
          name = "bin 0 above the capacity, nothing above";
        end else begin
          name = "bin 0 above the capacity, two flows above";
          count_bins[3][20] = 29'(2 << 16);
          sum_bins[3][20] = 36'(10 << 16);
        end
      end

      // Bin 0 with no count, raised to 43 x 2^2 = 172 flows for each B/cycle of its sum: 50
      // B/cycle makes 8,600 flows, and floor(40 x 2^16 / 8,600) = 304. Equal to the capacity it
      // stops the scan too, with floor(50 x 2^16 / 8,600) = 381. One LSB below, with nothing
      // above bin 0, the flows offer less than the capacity and no bin stops the scan (all ones).
      4, 5, 6: begin
        sum_bins[0][0] = 36'(50 << 16);
        case (number)
          4: begin
            name = "bin 0 by its sum alone";
            cap = 25'(40 << 16);
            expected = 24'd304;
          end
          5: begin
            name = "bin 0 at the capacity";
            cap = 25'(50 << 16);
            expected = 24'd381;
          end
          default: begin
            name = "bin 0 one LSB below the capacity";
            cap = 25'((50 << 16) + 1);
            expected = '1;
          end
        endcase
      end

      // Exact boundary at bin 0: S(0) = 20 B/cycle (raised to 3,440 flows) and 16 flows of 5.0 in
      // bin 20, so S(0) x 2^16 + Nge(1) x hi(0) = (1,310,720 + 16 x 384) x 2^16. A capacity of
      // 1,316,864 stops the scan at bin 0 with floor(1,316,864 x 2^16 / (3,456 x 2^16)) = 381. One
      // LSB more goes on to bin 1 (upper edge 512), and rule 5 gives floor(6,145 / 16) = 384.
      7, 8: begin
        sum_bins[1][0] = 36'(10 << 16);
        sum_bins[2][0] = 36'(10 << 16);
        count_bins[0][20] = 29'(16 << 16);
        sum_bins[0][20] = 36'(80 << 16);
        if (number == 7) begin
          name = "bin 0 boundary";
          cap = 25'd1316864;
          expected = 24'd381;
        end else begin
          name = "bin 0 boundary, one LSB above";
          cap = 25'd1316865;
          expected = 24'd384;
        end
      end

      // Counts saturated in bin 0 only, 32,768 flows with 20 B/cycle against 40. Weighed by their
      // sum they offer less than the capacity (all ones), where hi(0) made them 192 B/cycle.
      9: begin
        for (int s = 0; s < PORTS; s++) begin
          count_bins[s][0] = '1;
          sum_bins[s][0] = 36'(5 << 16);
        end
        name = "saturated counts in bin 0 below the capacity";
        cap = 25'(40 << 16);
        expected = '1;
      end

      // Rule 1 comes before the stop at bin 0, with and without a flow above it
      default: begin
        for (int s = 0; s < PORTS; s++) begin
          count_bins[s][0] = '1;
          sum_bins[s][0] = 36'(5 << 16);
        end
        if (number == 10) begin
          name = "capacity 0, bin 0 only";
        end else begin
          name = "capacity 0, bin 0 and a flow above";
          count_bins[2][20] = 29'h1_0000;
          sum_bins[2][20] = 36'(5 << 16);
        end
        cap = '0;
        expected = '0;
      end
    endcase
  endtask

  task automatic random_case(input int index);
    int used;
    logic [CAP_W-1:0] cap;
    clear_bins();
    used = $urandom_range(0, 12);
    for (int i = 0; i < used; i++) begin
      int s;
      int b;
      s = $urandom_range(0, 3);
      b = $urandom_range(0, 31);
      case ($urandom_range(0, 3))
        0: count_bins[s][b] = COUNT_W'($urandom);
        1: count_bins[s][b] = COUNT_W'($urandom_range(0, 1 << 20));
        2: count_bins[s][b] = '1;
        default: count_bins[s][b] = COUNT_W'($urandom_range(0, 1 << 17));
      endcase
      case ($urandom_range(0, 3))
        0: sum_bins[s][b] = SUM_W'({$urandom, $urandom});
        1: sum_bins[s][b] = SUM_W'($urandom_range(0, 1 << 24));
        2: sum_bins[s][b] = '1;
        default: sum_bins[s][b] = SUM_W'($urandom_range(0, 1 << 20));
      endcase
    end
    case ($urandom_range(0, 2))
      0: cap = CAP_W'($urandom);
      1: cap = CAP_W'($urandom_range(0, 1 << 21));
      default: cap = CAP_W'($urandom_range(0, 3) == 0 ? 0 : '1);
    endcase
    run_case($sformatf("random %0d", index), cap, reference(cap));
  endtask

  initial begin
    string name;
    logic [CAP_W-1:0] cap;
    logic [RATE_W-1:0] expected;
    real share;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Capacity 0 gives 0, with or without flows
    clear_bins();
    run_case("capacity 0, empty", '0, '0);
    count_bins[1][16] = 29'h1_0000;
    sum_bins[1][16] = 36'h1_0000;
    run_case("capacity 0, one flow", '0, '0);

    // Four flows of 1.0 B/cycle against 100: no congestion
    clear_bins();
    for (int s = 0; s < PORTS; s++) begin
      count_bins[s][16] = 29'h1_0000;
      sum_bins[s][16] = 36'h1_0000;
    end
    run_case("no congestion", 25'(100 << 16), '1);

    // Empty histogram with capacity left over
    clear_bins();
    run_case("empty", 25'(10 << 16), '1);

    // Four flows of 32 B/cycle, one per slice, against 64: stop at bin 23,
    // fair = 64 / 4 = 16.0
    clear_bins();
    for (int s = 0; s < PORTS; s++) begin
      count_bins[s][26] = 29'h1_0000;
      sum_bins[s][26] = 36'h20_0000;
    end
    run_case("four flows of 32", 25'(64 << 16), 24'h10_0000);

    // Two flows of 200 B/cycle (bin 31): 256 stops at bin 29 with 128.0,
    // 511 stops at bin 31 with 255.5
    clear_bins();
    count_bins[0][31] = 29'h2_0000;
    sum_bins[0][31] = 36'(400 << 16);
    run_case("two flows of 200, 256", 25'(256 << 16), 24'h80_0000);
    run_case("two flows of 200, 511", 25'(511 << 16), 24'hFF_8000);

    // One flow of 200 against 256 never fills: all ones
    clear_bins();
    count_bins[2][31] = 29'h1_0000;
    sum_bins[2][31] = 36'(200 << 16);
    run_case("one flow of 200, 256", 25'(256 << 16), '1);

    // One flow counted in bin 10 (upper edge 0.1875) with 20 B/cycle. Without
    // the raise the scan passed bin 10 and stopped at bin 11 with no flow above
    // (rule 3, all ones), or with a flow above (rule 4, 0). The raise gives bin
    // 10 ceil(20 x 43 x 4 x 2^16 / 2^5) = 7,045,120 (107.5 flows), so the scan
    // stops at bin 8 (upper edge 0.09375) and rule 5 gives
    // floor(10 x 2^32 / 7,045,120) = 6,096.
    clear_bins();
    count_bins[3][10] = 29'h1_0000;
    sum_bins[3][10] = 36'(20 << 16);
    run_case("sum above its count, nothing above", 25'(10 << 16), 24'd6096);
    count_bins[0][20] = 29'h1_0000;
    sum_bins[0][20] = 36'(4 << 16);
    run_case("sum above its count, a flow above", 25'(10 << 16), reference(25'(10 << 16)));

    // Every bin of every slice at its largest count, but bins 0 and 1 in two
    // slices only: the merged flow total reaches 124 x (2^29 - 1), past bits 35
    // and 36 of its sum, after an odd number of beats
    clear_bins();
    for (int s = 0; s < PORTS; s++) begin
      for (int b = 0; b < BINS; b++) begin
        count_bins[s][b] = (b < 2 && s >= 2) ? '0 : '1;
        sum_bins[s][b] = 36'h1_0000;
      end
    end
    run_case("every count saturated", 25'(100 << 16), reference(25'(100 << 16)));
    run_case("every count saturated, capacity at its largest", '1, reference('1));

    // Case A: 140 flows a port, 1,500 bytes every 12,288 cycles (0.122 B/cycle,
    // bin 9) against 60 B/cycle, 12 senders a slice in this epoch. Each stands
    // for 12.0 flows. Counts clamped at 8.0 leave the sum above the count, and
    // without the raise the scan passes bin 9 and rule 4 or rule 3 decides.
    clear_bins();
    slow_flows(9, 12, 1500, 29'(8 << 16));
    run_case("case A, counts clamped at 8", 25'(60 << 16), reference(25'(60 << 16)));
    check_share("case A, counts clamped at 8", 60.0 / 576.0, 0.05);
    slow_flows(9, 12, 1500, 29'(12 << 16));
    run_case("case A", 25'(60 << 16), reference(25'(60 << 16)));
    check_share("case A", 60.0 / 576.0, 0.05);

    // With a flow of 24 B/cycle (bin 25) on one port, 1,536 bytes every 64 cycles
    count_bins[0][25] = 29'h1_0000;
    sum_bins[0][25] = 36'(16 * 1536 * 64);
    run_case("case A with 24 B/cycle", 25'(60 << 16), reference(25'(60 << 16)));
    check_share("case A with 24 B/cycle", 60.0 / 577.0, 0.05);
    slow_flows(9, 12, 1500, 29'(8 << 16));
    run_case("case A with 24 B/cycle, counts clamped at 8", 25'(60 << 16), reference(25'(60 << 16)));
    check_share("case A with 24 B/cycle, counts clamped at 8", 60.0 / 577.0, 0.05);

    // Case B: 1,000 flows a port, 1,500 bytes every 20,480 cycles (0.073 B/cycle,
    // bin 8) against 148 B/cycle, 46 senders a slice. Each stands for 20.0 flows.
    // With counts clamped at 8 the raised count rests on the bin's upper edge,
    // which is 1.28 times the flows' rate here.
    clear_bins();
    slow_flows(8, 46, 1500, 29'(20 << 16));
    run_case("case B", 25'(148 << 16), reference(25'(148 << 16)));
    check_share("case B", 148.0 / 3680.0, 0.05);
    slow_flows(8, 46, 1500, 29'(8 << 16));
    run_case("case B, counts clamped at 8", 25'(148 << 16), reference(25'(148 << 16)));
    check_share("case B, counts clamped at 8", 148.0 / 3680.0, 0.5);

    // Saturated counts: 12,000 flows a slice at 0.005 B/cycle (bin 0) count
    // 8,192 each, and their 60 B/cycle a slice outrun that. Without the raise
    // the scan stops at bin 1 with no flow at or above it (rule 3).
    clear_bins();
    for (int s = 0; s < PORTS; s++) begin
      count_bins[s][0] = '1;
      sum_bins[s][0] = 36'(60 << 16);
    end
    run_case("saturated counts", 25'(200 << 16), reference(25'(200 << 16)));
    check_share("saturated counts", 200.0 / 48000.0, 0.2);

    // Cases at bin 0, each built and checked by the same code
    for (int number = 0; number < BIN0_CASES; number++) begin
      bin0_case(number, name, cap, expected, share);
      run_case(name, cap, expected);
      if (reference(cap) == expected) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s: reference %h, expected %h", name, reference(cap), expected);
      end
      if (share > 0.0) begin
        check_share(name, share, 0.01);
      end
    end

    // Saturated slice sums
    clear_bins();
    for (int s = 0; s < PORTS; s++) begin
      count_bins[s][5] = '1;
      sum_bins[s][5] = '1;
    end
    run_case("saturated", '1, reference('1));

    // Random histograms
    for (int i = 0; i < 400; i++) begin
      random_case(i);
    end

    $display("FIGURE waterfill_cycles %0d", longest);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("water-filling mismatches");
    end
    $finish;
  end

endmodule
