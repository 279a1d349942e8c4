// Divider against integer division, saturated at 24 bits
module tb_divider;

  localparam int NUM_W = 41;
  localparam int DEN_W = 36;
  localparam int QUO_W = 24;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic [NUM_W-1:0] numerator = '0;
  logic [DEN_W-1:0] denominator = '0;
  logic             done;
  logic [QUO_W-1:0] quotient;

  int passed = 0;
  int failed = 0;

  always #5 clk = !clk;

  fre_divider #(
    .NUM_W (NUM_W),
    .DEN_W (DEN_W),
    .QUO_W (QUO_W)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (done),
    .quotient    (quotient)
  );

  task automatic divide(input logic [NUM_W-1:0] num, input logic [DEN_W-1:0] den);
    logic [63:0] expected;
    int cycles;

    expected = (den == 0) ? 64'hFFFF_FF : 64'(num) / 64'(den);
    if (expected > 64'hFF_FFFF) begin
      expected = 64'hFF_FFFF;
    end

    @(negedge clk);
    numerator = num;
    denominator = den;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    numerator = '1;
    denominator = '1;
    cycles = 1;
    while (!done && cycles < 40) begin
      @(negedge clk);
      cycles++;
    end

    // One cycle to load the operands and QUO_W + 1 steps
    if (done && quotient == expected[QUO_W-1:0] && cycles <= QUO_W + 2) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0d / %0d: got %h after %0d cycles, expected %h", num, den, quotient, cycles, expected);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Edges
    divide(41'd0, 36'd1);
    divide(41'd1, 36'd1);
    divide(41'h0FF_FFFF, 36'd1);
    divide(41'h100_0000, 36'd1);
    divide(41'h1FF_FFFF_FFFF, 36'd1);
    divide(41'h1FF_FFFF_FFFF, 36'hF_FFFF_FFFF);
    divide(41'h1FF_FFFF_FFFF, 36'h1_FFFF);
    divide(41'h1FF_FFFF_FFFF, 36'h2_0000);
    divide(41'h1FF_FFFF_FFFF, 36'h2_0001);
    divide({25'd64, 16'd0}, {20'd4, 16'd0});
    divide(41'd12345, 36'd0);

    // Random, spread over the quotient range
    for (int i = 0; i < 2000; i++) begin
      logic [NUM_W-1:0] num;
      logic [DEN_W-1:0] den;
      num = {$urandom, $urandom} >> ($urandom_range(0, 40));
      den = {$urandom, $urandom} >> ($urandom_range(28, 63));
      if (den == 0) begin
        den = 1;
      end
      divide(num, den);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("divider mismatches");
    end
    $finish;
  end

endmodule
