// Water-filling against hand-computed histograms and a wide reference
module tb_waterfill;
  import fre_pkg::*;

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

  // The rules of the water-filling, in wide arithmetic
  function automatic logic [RATE_W-1:0] reference(input logic [CAP_W-1:0] cap);
    logic [127:0] merged_count [BINS];
    logic [127:0] merged_sum [BINS];
    logic [127:0] below;
    logic [127:0] above;
    logic [127:0] fair;
    for (int b = 0; b < BINS; b++) begin
      merged_count[b] = 0;
      merged_sum[b] = 0;
      for (int s = 0; s < PORTS; s++) begin
        merged_count[b] += 128'(count_bins[s][b]);
        merged_sum[b] += 128'(sum_bins[s][b]);
      end
    end
    for (int k = 0; k < BINS; k++) begin
      below = 0;
      above = 0;
      for (int b = 0; b < k; b++) begin
        below += merged_sum[b];
      end
      for (int b = k; b < BINS; b++) begin
        above += merged_count[b];
      end
      if ((below << 16) + above * upper_edge(k) >= (128'(cap) << 16)) begin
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

    // Sum below reaches C with no flow above: all ones (rule 3 before rule 4)
    clear_bins();
    count_bins[3][10] = 29'h1_0000;
    sum_bins[3][10] = 36'(20 << 16);
    run_case("sum below, no flow above", 25'(10 << 16), '1);

    // Sum below reaches C with a flow above: 0
    count_bins[0][20] = 29'h1_0000;
    sum_bins[0][20] = 36'(4 << 16);
    run_case("sum below, flow above", 25'(10 << 16), '0);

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
