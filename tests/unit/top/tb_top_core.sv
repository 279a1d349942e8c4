// Top core with stand-in slices: start rule, latency, epoch schedule, flow read
module tb_top_core;
  import fre_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic [PORTS-1:0] desc_valid = '0;
  logic [PORTS-1:0] desc_ready;
  logic [PORTS-1:0][63:0] desc_data = '0;
  logic [PORTS-1:0] dec_valid;
  logic [PORTS-1:0] dec_drop;
  logic [PORTS-1:0][TAG_W-1:0] dec_tag;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [TOP_CHAINS-1:0] scan_out;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int first_ready_cycle = -1;
  int accepted [PORTS];
  int drops_sent [PORTS];
  int queue_cycle [PORTS][$];
  logic [TAG_W:0] queue_data [PORTS][$];
  int latency_min = 1000;
  int latency_max = 0;
  int core_release_cycle = -1;
  logic traffic = 1'b1;

  always #5 clk = !clk;
  always #7 hclk = !hclk;

  fre_top dut (
    .clk (clk), .rst_n (rst_n),
    .p0_desc_valid (desc_valid[0]), .p0_desc_ready (desc_ready[0]), .p0_desc_data (desc_data[0]),
    .p1_desc_valid (desc_valid[1]), .p1_desc_ready (desc_ready[1]), .p1_desc_data (desc_data[1]),
    .p2_desc_valid (desc_valid[2]), .p2_desc_ready (desc_ready[2]), .p2_desc_data (desc_data[2]),
    .p3_desc_valid (desc_valid[3]), .p3_desc_ready (desc_ready[3]), .p3_desc_data (desc_data[3]),
    .p0_dec_valid (dec_valid[0]), .p0_dec_drop (dec_drop[0]), .p0_dec_tag (dec_tag[0]),
    .p1_dec_valid (dec_valid[1]), .p1_dec_drop (dec_drop[1]), .p1_dec_tag (dec_tag[1]),
    .p2_dec_valid (dec_valid[2]), .p2_dec_drop (dec_drop[2]), .p2_dec_tag (dec_tag[2]),
    .p3_dec_valid (dec_valid[3]), .p3_dec_drop (dec_drop[3]), .p3_dec_tag (dec_tag[3]),
    .hclk (hclk), .hresetn (1'b1), .hsel (1'b0), .haddr ('0), .htrans ('0), .hwrite (1'b0),
    .hsize (3'b010), .hwdata ('0), .hready (1'b1), .hrdata (hrdata), .hreadyout (hreadyout),
    .hresp (hresp), .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.core_rst_n && core_release_cycle < 0) begin
      core_release_cycle <= cycle;
    end
    if (desc_ready != '0 && first_ready_cycle < 0) begin
      first_ready_cycle <= cycle;
      check(dut.time_count == '0, "counter reads 0 in the first ready cycle");
    end
    for (int port = 0; port < PORTS; port++) begin
      if (desc_valid[port] && desc_ready[port]) begin
        accepted[port]++;
        queue_cycle[port].push_back(cycle);
        queue_data[port].push_back({desc_data[port][49], desc_data[port][63:49]});
      end
      if (dec_valid[port]) begin
        int latency;
        latency = cycle - queue_cycle[port].pop_front();
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        check({dec_drop[port], dec_tag[port]} == queue_data[port].pop_front(), "decision of its descriptor");
        if (dec_drop[port]) drops_sent[port]++;
      end
    end
  end

  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      desc_valid[port] <= traffic && $urandom_range(0, 3) != 0;
      desc_data[port] <= {$urandom, $urandom};
    end
  end

  logic [PORTS-1:0][TAG_W+1:0] spine_before;

  function automatic logic [PORTS-1:0] spine_valid_all();
    return {dut.g_port[3].u_spine.spine_valid, dut.g_port[2].u_spine.spine_valid,
            dut.g_port[1].u_spine.spine_valid, dut.g_port[0].u_spine.spine_valid};
  endfunction

  function automatic logic [PORTS-1:0][TAG_W+1:0] spine_decisions();
    logic [PORTS-1:0][TAG_W+1:0] decisions;
    decisions[0] = {dut.g_port[0].u_spine.spine_valid, dut.g_port[0].u_spine.spine_drop, dut.g_port[0].u_spine.spine_tag};
    decisions[1] = {dut.g_port[1].u_spine.spine_valid, dut.g_port[1].u_spine.spine_drop, dut.g_port[1].u_spine.spine_tag};
    decisions[2] = {dut.g_port[2].u_spine.spine_valid, dut.g_port[2].u_spine.spine_drop, dut.g_port[2].u_spine.spine_tag};
    decisions[3] = {dut.g_port[3].u_spine.spine_valid, dut.g_port[3].u_spine.spine_drop, dut.g_port[3].u_spine.spine_tag};
    return decisions;
  endfunction

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      accepted[port] = 0;
      drops_sent[port] = 0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Three epochs and the launch of the second parameter set
    repeat (300 + 3 * 1024 + 450) @(negedge clk);

    // Reset pipeline: the slices leave reset two cycles after the core
    check(dut.u_slice0.reset_release_cycle == core_release_cycle + 2, "slice reset two cycles behind");
    check(dut.u_slice3.reset_release_cycle == core_release_cycle + 2, "equal reset depth");

    // Latency from acceptance to the decision output
    check(latency_min == 28 && latency_max == 28, $sformatf("latency %0d to %0d", latency_min, latency_max));

    // Requests in epochs 1, 2 and 3, none in epoch 0, at offset 128 of the slice's time
    check(dut.u_slice0.hist_req_count == 3, $sformatf("requests %0d", dut.u_slice0.hist_req_count));
    check(dut.u_slice0.hist_req_time == {10'd3, 10'd128}, $sformatf("request at %h", dut.u_slice0.hist_req_time));
    check(dut.u_slice3.hist_req_time == dut.u_slice0.hist_req_time, "same request cycle");
    check(dut.u_slice0.par_count == 3, $sformatf("sets %0d", dut.u_slice0.par_count));
    check(dut.u_slice0.par_time == {10'd3, 10'd384}, $sformatf("set at %h", dut.u_slice0.par_time));
    check(dut.u_slice0.par_stamp_seen == {10'd3, 10'd512}, "set applies from offset 512");
    check(dut.u_slice2.par_time == dut.u_slice0.par_time, "same set cycle");

    // Four flows of 32 B/cycle against 64 give 16.0
    check(dut.u_slice1.par_fair_seen == 24'h10_0000, $sformatf("fair %h", dut.u_slice1.par_fair_seen));
    check(dut.u_slice1.par_shift_seen == 5'd12 && dut.u_slice1.par_enable_seen, "configuration carried");
    check(dut.fair_rate == 24'h10_0000, "status fair rate");
    check(dut.config_epoch == 10'd1, $sformatf("config epoch %0d", dut.config_epoch));

    // Flow read held until init_done, sent to slice 2 only
    check(dut.u_ahb.result_count == 1, "one flow-read result");
    check(dut.u_slice2.probe_count == 1 && dut.u_slice0.probe_count == 0, "read routed to its port");
    check(dut.u_ahb.result_data == 64'hC0DE_0000_0002_0123, $sformatf("read data %h", dut.u_ahb.result_data));

    // Counters, once the traffic has drained
    traffic = 1'b0;
    repeat (40) @(negedge clk);
    for (int port = 0; port < PORTS; port++) begin
      check(dut.desc_count[port] == 32'(accepted[port]), $sformatf("descriptor count %0d", port));
      check(dut.drop_count[port] == 32'(drops_sent[port]), $sformatf("drop count %0d", port));
    end
    check(scan_out == '0, "scan outputs low");

    // A core reset with decisions in the spine: the decision outputs take the
    // reset through one more flop, so the first edge still moves a whole
    // decision out and every output is low from the second edge on
    traffic = 1'b1;
    repeat (60) @(negedge clk);
    while (spine_valid_all() == '0) @(negedge clk);
    spine_before = spine_decisions();
    #2 rst_n = 1'b0;
    #1 check(desc_ready == '0, "ready falls with the raw reset");
    @(negedge clk);
    for (int port = 0; port < PORTS; port++) begin
      check({dec_valid[port], dec_drop[port], dec_tag[port]} == spine_before[port],
            $sformatf("port %0d moves its decision out at the first edge of a core reset", port));
    end
    repeat (4) begin
      @(negedge clk);
      check(dec_valid == '0 && dec_drop == '0 && dec_tag == '0, "decision outputs low from the second edge");
    end
    traffic = 1'b0;

    $display("latency %0d cycles", latency_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("top-core mismatches");
    end
    $finish;
  end

endmodule
