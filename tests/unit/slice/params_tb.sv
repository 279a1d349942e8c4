// Parameter sets: promotion cycle and the choice by stamp, against the model and at the age edges
`timescale 1ns/1ps
module params_tb;
  import fre_pkg::*;
  import fre_model_pkg::*;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               par_valid = 1'b0;
  params_t            par_set = '0;
  logic [STAMP_W-1:0] par_stamp = '0;
  logic [STAMP_W-1:0] time_stamp = '0;
  logic [STAMP_W-1:0] desc_stamp = '0;
  params_t            desc_params;

  always #0.3705 clk = !clk;

  fre_params dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .par_valid   (par_valid),
    .par_set     (par_set),
    .par_stamp   (par_stamp),
    .time_stamp  (time_stamp),
    .desc_stamp  (desc_stamp),
    .desc_params (desc_params)
  );

  fre_params_model model = new();
  int errors = 0;
  int promotions = 0;
  bit settled = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, what);
  endtask

  function automatic param_set_t as_model(params_t set);
    param_set_t converted;
    converted.fair_rate = set.fair_rate;
    converted.window_shift = set.window_shift;
    converted.drop_enable = set.drop_enable;
    converted.apply_time = 0;
    return converted;
  endfunction

  function automatic params_t as_rtl(param_set_t set);
    return '{fair_rate: set.fair_rate, window_shift: KSHIFT_W'(set.window_shift), drop_enable: set.drop_enable};
  endfunction

  function automatic params_t random_set();
    return '{fair_rate: RATE_W'($urandom), window_shift: KSHIFT_W'($urandom), drop_enable: 1'($urandom)};
  endfunction

  // Compare the choice for one stamp, then let the clock edge pass and step the model with it
  task automatic cycle(input logic [STAMP_W-1:0] stamp);
    params_t previous;
    desc_stamp = stamp;
    #0.01;
    if (settled && desc_params !== as_rtl(model.select(stamp)))
      fail($sformatf("stamp 0x%05h at time 0x%05h: set %h, model %h", stamp, time_stamp, desc_params,
                     as_rtl(model.select(stamp))));
    previous = as_rtl(model.current);
    @(posedge clk);
    if (rst_n) model.advance(par_valid, as_model(par_set), par_stamp, time_stamp);
    else begin
      model.reset();
      settled = 1;
    end
    if (as_rtl(model.current) != previous) promotions++;
    @(negedge clk);
  endtask

  // A set sent with stamp 'stamp'; the running time steps by one a cycle
  task automatic send(input params_t set, input logic [STAMP_W-1:0] stamp);
    par_valid = 1'b1;
    par_set = set;
    par_stamp = stamp;
    cycle(time_stamp - STAMP_W'(8));
    par_valid = 1'b0;
    time_stamp++;
  endtask

  // Directed: a set is current from age 66, and a descriptor stamped before it keeps the old set until then
  task automatic promotion_edge();
    params_t old_set;
    params_t new_set;
    logic [STAMP_W-1:0] stamp;

    old_set = as_rtl(model.current);
    new_set = random_set();
    stamp = time_stamp + STAMP_W'(10);
    send(new_set, stamp);
    while (STAMP_W'(time_stamp - stamp) != STAMP_W'(66)) begin
      desc_stamp = stamp - STAMP_W'(1);
      #0.01;
      if (desc_params !== old_set && old_set != new_set)
        fail($sformatf("set promoted at age %0d, before age 66", $signed(STAMP_W'(time_stamp - stamp))));
      cycle(stamp + STAMP_W'($urandom_range(0, 3)));
      time_stamp++;
    end
    desc_stamp = stamp - STAMP_W'(1);
    #0.01;
    if (desc_params !== new_set) fail("set not current at age 66");
    if (dut.next_held) fail("next set still held after its promotion");
  endtask

  // Directed: a set older than 2^19 is never promoted, and a new set cancels a pending promotion
  task automatic stale_and_replaced();
    params_t old_set;
    params_t stale_set;
    params_t new_set;

    old_set = as_rtl(model.current);
    stale_set = random_set();
    send(stale_set, time_stamp - STAMP_W'(1 << 19));
    repeat (8) begin
      cycle(time_stamp);
      time_stamp++;
    end
    if (as_rtl(model.current) != old_set || dut.current_set != old_set) fail("a set 2^19 old was promoted");

    stale_set = random_set();
    send(stale_set, time_stamp - STAMP_W'(63));
    new_set = random_set();
    send(new_set, time_stamp + STAMP_W'(200));
    repeat (8) begin
      cycle(time_stamp);
      time_stamp++;
    end
    if (dut.current_set != old_set) fail("a replaced set was promoted on its own age");
    if (dut.next_set != new_set) fail("the replacing set is not held");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    time_stamp = STAMP_W'($urandom);
    repeat (3) begin
      cycle(time_stamp);
      time_stamp++;
    end
    @(negedge clk);
    rst_n = 1'b1;

    for (int round = 0; round < 6; round++) begin
      promotion_edge();
      stale_and_replaced();
    end

    // Random sets, stamps near the running time and jumps across the 2^20 wrap
    for (int i = 0; i < 20000; i++) begin
      if ($urandom_range(0, 99) == 0) begin
        par_valid = 1'b1;
        par_set = random_set();
        par_stamp = time_stamp + STAMP_W'($urandom_range(0, 300)) - STAMP_W'(100);
      end
      if ($urandom_range(0, 499) == 0) time_stamp += STAMP_W'($urandom_range(0, 1 << 19));
      cycle($urandom_range(0, 3) == 0 ? STAMP_W'($urandom) : time_stamp - STAMP_W'($urandom_range(0, 56)));
      par_valid = 1'b0;
      time_stamp++;
    end

    if (promotions < 30) fail($sformatf("only %0d promotions seen", promotions));
    $display("FIGURE promotions %0d", promotions);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
