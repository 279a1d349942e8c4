// Spine of one port: order, stamps, ready, throughput and latency
module tb_spine;
  import fre_pkg::*;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               rst_n_raw = 1'b0;
  logic               core_ready_next = 1'b0;
  logic [STAMP_W-1:0] time_count = '0;
  logic               port_desc_valid = 1'b0;
  logic               port_desc_ready;
  logic [63:0]        port_desc_data = '0;
  logic               slice_desc_valid;
  logic               slice_desc_ready = 1'b0;
  logic [63:0]        slice_desc_data;
  logic [STAMP_W-1:0] slice_desc_stamp;
  logic               slice_dec_valid = 1'b0;
  logic               slice_dec_drop = 1'b0;
  logic [TAG_W-1:0]   slice_dec_tag = '0;
  logic               port_dec_valid;
  logic               port_dec_drop;
  logic [TAG_W-1:0]   port_dec_tag;
  logic               desc_accepted;
  logic               desc_dropped;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  // Sent descriptors and the cycle of their acceptance
  logic [63:0] sent_data [$];
  logic [STAMP_W-1:0] sent_stamp [$];
  int sent_cycle [$];
  int accepted_total = 0;
  int event_total = 0;
  int dropped_total = 0;
  int drop_event_total = 0;
  int latency_max = 0;
  int latency_min = 1000;
  int stall_percent = 0;
  int source_percent = 100;
  logic [TAG_W+1:0] dec_delay [2] = '{default: '0};

  always #5 clk = !clk;

  fre_spine dut (.*);

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Source and sink, driven after each edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    time_count <= time_count + 1'b1;

    if (port_desc_valid && port_desc_ready) begin
      sent_data.push_back(port_desc_data);
      sent_stamp.push_back(time_count);
      sent_cycle.push_back(cycle);
      accepted_total++;
    end
    if (slice_desc_valid && slice_desc_ready) begin
      if (sent_data.size() == 0) begin
        check(1'b0, "descriptor out of nothing");
      end else begin
        int latency;
        latency = cycle - sent_cycle.pop_front();
        check(slice_desc_data == sent_data.pop_front(), "descriptor order");
        check(slice_desc_stamp == sent_stamp.pop_front(), "stamp of the acceptance cycle");
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
      end
    end
    if (desc_accepted) begin
      event_total++;
    end
    if (desc_dropped) begin
      drop_event_total++;
    end

    // Decisions come out two cycles after the slice shows them
    if (rst_n) begin
      check({port_dec_valid, port_dec_drop, port_dec_tag} == dec_delay[1], "decision two cycles later");
      check(desc_dropped == (port_dec_valid && port_dec_drop), "drop event with the output");
      if (port_dec_valid && port_dec_drop) dropped_total++;
    end
    dec_delay[1] <= rst_n ? dec_delay[0] : '0;
    dec_delay[0] <= rst_n ? {slice_dec_valid, slice_dec_drop, slice_dec_tag} : '0;
  end

  always @(negedge clk) begin
    if (!rst_n_raw) begin
      check(!port_desc_ready, "ready low in reset");
    end
    port_desc_valid <= ($urandom_range(1, 100) <= source_percent);
    port_desc_data <= {$urandom, $urandom};
    slice_desc_ready <= ($urandom_range(1, 100) > stall_percent);
    slice_dec_valid <= $urandom_range(0, 1);
    slice_dec_drop <= $urandom_range(0, 1);
    slice_dec_tag <= TAG_W'($urandom);
  end

  // Ready is a flop output: it may change only just after an edge
  always @(port_desc_ready) begin
    if ($time % 10 != 5 && rst_n_raw && rst_n) begin
      check(1'b0, "ready changed between edges");
    end
  end

  initial begin
    // Reset, then the slices report init_done
    repeat (4) @(negedge clk);
    rst_n_raw = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(!port_desc_ready, "ready low before init_done");
    core_ready_next = 1'b1;

    // Unstalled: one descriptor a cycle, two cycles to the slice
    stall_percent = 0;
    source_percent = 100;
    repeat (200) @(negedge clk);
    check(latency_min == 2 && latency_max == 2, $sformatf("latency %0d to %0d", latency_min, latency_max));
    check(accepted_total >= 198, $sformatf("throughput %0d in 200", accepted_total));

    // Random stalls on both sides
    stall_percent = 40;
    source_percent = 70;
    repeat (3000) @(negedge clk);
    stall_percent = 90;
    repeat (1000) @(negedge clk);
    stall_percent = 0;
    repeat (50) @(negedge clk);

    // A core reset in mid-traffic: ready falls at once with the raw reset
    @(posedge clk);
    #2 rst_n_raw = 1'b0;
    #1 check(!port_desc_ready, "ready falls with the raw reset");
    @(negedge clk);
    rst_n = 1'b0;
    core_ready_next = 1'b0;
    repeat (3) @(negedge clk);
    check(!slice_desc_valid, "stage empty after reset");
    check(!port_dec_valid, "decisions cleared by reset");

    check(event_total == accepted_total, $sformatf("accept events %0d of %0d", event_total, accepted_total));
    check(drop_event_total == dropped_total, $sformatf("drop events %0d of %0d", drop_event_total, dropped_total));

    $display("latency to the slice %0d cycles", latency_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("spine mismatches");
    end
    $finish;
  end

endmodule
