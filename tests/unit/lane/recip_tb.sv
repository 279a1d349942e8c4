// Exhaustive check of the reciprocal against its definition
module recip_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic valid = 1'b0;
  logic [23:0] x = '0;
  logic [17:0] recip;
  logic [4:0] shift;

  fre_recip dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .valid   (valid),
    .x       (x),
    .recip   (recip),
    .shift   (shift)
  );

  always #1 clk = ~clk;

  function automatic longint chord(input longint j);
    return (longint'(1) << 24) / (128 + j);
  endfunction

  function automatic void reference(input longint value, output longint r, output longint lz);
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

  longint expected_r [$];
  longint expected_lz [$];
  longint errors = 0;
  longint checked = 0;
  longint lowest = 0;
  longint highest = 0;

  initial begin
    longint r;
    longint lz;
    longint last;
    longint first;
    last = (longint'(1) << 24);
    first = 0;
    if ($test$plusargs("quick")) last = 1 << 16;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (longint value = first; value < last + 4; value++) begin
      @(negedge clk);
      if (value < last) begin
        valid = 1'b1;
        x = 24'(value);
        reference(value, r, lz);
        expected_r.push_back(r);
        expected_lz.push_back(lz);
      end else begin
        valid = 1'b0;
      end
      // Result of the input presented four cycles earlier
      if (value >= first + 4) begin
        r = expected_r.pop_front();
        lz = expected_lz.pop_front();
        if (longint'(recip) != r || longint'(shift) != lz) begin
          errors++;
          if (errors < 10) $display("MISMATCH x=%0d recip=%0d/%0d shift=%0d/%0d", value - 4, recip, r, shift, lz);
        end
        checked++;
      end
    end
    $display("recip: %0d inputs checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked == 0) begin
      $display("TEST FAIL");
      $fatal(1);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
