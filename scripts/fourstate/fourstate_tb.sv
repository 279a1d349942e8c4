// Four-state reset check of the top's RTL: every control output known after reset
`timescale 1ns/1ps
module fourstate_tb;

  localparam int PORTS = 4;
  localparam int BINS = 32;
  localparam real CLK_PERIOD = 0.741;
  localparam real HCLK_PERIOD = 2.0;

  // Minimum reset lengths of the interface specification, in rising edges
  localparam int CORE_RESET_CLK_EDGES = 16;
  localparam int CORE_RESET_HCLK_EDGES = 4;
  localparam int AHB_RESET_HCLK_EDGES = 4;
  localparam int AHB_RESET_CLK_EDGES = 8;

  int check_cycles = 3000;
  int seed = 1;
  int errors = 0;
  int checks = 0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // hclk starts a quarter period late, so no edge meets a clk edge
  initial begin
    #(HCLK_PERIOD / 4.0);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Ports
  logic [PORTS-1:0] desc_valid = '0;
  logic [PORTS-1:0][63:0] desc_data = '0;
  wire  [PORTS-1:0] desc_ready;
  wire  [PORTS-1:0] dec_valid;
  wire  [PORTS-1:0] dec_drop;
  wire  [14:0] dec_tag [PORTS];
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire  hreadyout;
  wire  hresp;
  wire  [45:0] scan_out;

  fre_top u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .p0_desc_valid (desc_valid[0]),
    .p0_desc_ready (desc_ready[0]),
    .p0_desc_data  (desc_data[0]),
    .p1_desc_valid (desc_valid[1]),
    .p1_desc_ready (desc_ready[1]),
    .p1_desc_data  (desc_data[1]),
    .p2_desc_valid (desc_valid[2]),
    .p2_desc_ready (desc_ready[2]),
    .p2_desc_data  (desc_data[2]),
    .p3_desc_valid (desc_valid[3]),
    .p3_desc_ready (desc_ready[3]),
    .p3_desc_data  (desc_data[3]),
    .p0_dec_valid  (dec_valid[0]),
    .p0_dec_drop   (dec_drop[0]),
    .p0_dec_tag    (dec_tag[0]),
    .p1_dec_valid  (dec_valid[1]),
    .p1_dec_drop   (dec_drop[1]),
    .p1_dec_tag    (dec_tag[1]),
    .p2_dec_valid  (dec_valid[2]),
    .p2_dec_drop   (dec_drop[2]),
    .p2_dec_tag    (dec_tag[2]),
    .p3_dec_valid  (dec_valid[3]),
    .p3_dec_drop   (dec_drop[3]),
    .p3_dec_tag    (dec_tag[3]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (46'd0),
    .scan_out      (scan_out)
  );

  // Slice signals, reached by hierarchical references
  logic [PORTS-1:0] init_done;
  logic [PORTS-1:0] par_valid;
  logic [PORTS-1:0] hist_valid;
  logic [PORTS-1:0] probe_rvalid;
  logic [PORTS-1:0] hist_data_known;

  assign init_done = {u_dut.u_slice3.init_done, u_dut.u_slice2.init_done,
                      u_dut.u_slice1.init_done, u_dut.u_slice0.init_done};
  assign par_valid = {u_dut.u_slice3.par_valid, u_dut.u_slice2.par_valid,
                      u_dut.u_slice1.par_valid, u_dut.u_slice0.par_valid};
  assign hist_valid = {u_dut.u_slice3.hist_valid, u_dut.u_slice2.hist_valid,
                       u_dut.u_slice1.hist_valid, u_dut.u_slice0.hist_valid};
  assign probe_rvalid = {u_dut.u_slice3.probe_rvalid, u_dut.u_slice2.probe_rvalid,
                         u_dut.u_slice1.probe_rvalid, u_dut.u_slice0.probe_rvalid};
  assign hist_data_known = {
    !$isunknown({u_dut.u_slice3.hist_count, u_dut.u_slice3.hist_sum}),
    !$isunknown({u_dut.u_slice2.hist_count, u_dut.u_slice2.hist_sum}),
    !$isunknown({u_dut.u_slice1.hist_count, u_dut.u_slice1.hist_sum}),
    !$isunknown({u_dut.u_slice0.hist_count, u_dut.u_slice0.hist_sum})};

  // Histogram bins at exactly zero, by slice, bank and bin
  logic [2*BINS-1:0] bin_cleared [PORTS];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
      assign bin_cleared[0][bank * BINS + bin] = u_dut.u_slice0.u_hist.g_bank[bank].g_bin[bin].u_bin.count === '0 &&
                                                 u_dut.u_slice0.u_hist.g_bank[bank].g_bin[bin].u_bin.sum === '0;
      assign bin_cleared[1][bank * BINS + bin] = u_dut.u_slice1.u_hist.g_bank[bank].g_bin[bin].u_bin.count === '0 &&
                                                 u_dut.u_slice1.u_hist.g_bank[bank].g_bin[bin].u_bin.sum === '0;
      assign bin_cleared[2][bank * BINS + bin] = u_dut.u_slice2.u_hist.g_bank[bank].g_bin[bin].u_bin.count === '0 &&
                                                 u_dut.u_slice2.u_hist.g_bank[bank].g_bin[bin].u_bin.sum === '0;
      assign bin_cleared[3][bank * BINS + bin] = u_dut.u_slice3.u_hist.g_bank[bank].g_bin[bin].u_bin.count === '0 &&
                                                 u_dut.u_slice3.u_hist.g_bank[bank].g_bin[bin].u_bin.sum === '0;
    end
  end

  task automatic check_banks(string phase);
    for (int slice = 0; slice < PORTS; slice++) begin
      automatic int faults = 2 * BINS - $countones(bin_cleared[slice]);
      checks++;
      if (faults != 0) begin
        errors++;
        $display("FOURSTATE BANKS u_slice%0d: %0d of %0d bins not cleared %s", slice, faults, 2 * BINS, phase);
      end
    end
  endtask

  task automatic expect_known(string name, logic [PORTS-1:0] value, string phase);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("FOURSTATE X %s = %b %s at %0.3f ns", name, value, phase, $realtime);
    end
  endtask

  // Core side, sampled at every falling clk edge
  bit core_released = 1'b0;

  // Cycles in which each control was high, so a run that never moved them shows
  int seen_dec_valid = 0;
  int seen_par_valid = 0;
  int seen_hist_valid = 0;
  int seen_probe_rvalid = 0;

  always @(negedge clk) begin
    expect_known("desc_ready", desc_ready, core_released ? "after reset" : "in reset");
    seen_dec_valid += (dec_valid !== '0);
    seen_par_valid += (par_valid !== '0);
    seen_hist_valid += (hist_valid !== '0);
    seen_probe_rvalid += (probe_rvalid !== '0);
    if (core_released) begin
      expect_known("dec_valid", dec_valid, "after reset");
      expect_known("init_done", init_done, "after reset");
      expect_known("par_valid", par_valid, "after reset");
      expect_known("hist_valid", hist_valid, "after reset");
      expect_known("probe_rvalid", probe_rvalid, "after reset");
      expect_known("hist data", hist_valid & ~hist_data_known, "while streamed");
    end
  end

  // AHB side, sampled at every falling hclk edge
  bit ahb_released = 1'b0;

  always @(negedge hclk) begin
    if (ahb_released) expect_known("hreadyout, hresp", {2'b00, hreadyout, hresp}, "after reset");
  end

  // A hang fails the run
  initial begin
    #(CLK_PERIOD * (check_cycles + 4000) * 1ns);
    $error("FOURSTATE FAIL: watchdog, the run did not finish");
    $finish;
  end

  // AHB transfers, one at a time
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    read_data = hrdata;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] unused;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($urandom(seed));

    // Both resets fall before the first edge, so the synchronizers see an asynchronous
    // assertion, and each is released at its minimum length. The design's assertions
    // rest until then, because the slices' reset pipeline is unknown for its first edges.
    $assertoff;
    #0.05;
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        fork
          repeat (CORE_RESET_CLK_EDGES) @(posedge clk);
          repeat (CORE_RESET_HCLK_EDGES) @(posedge hclk);
        join
        #0.1 rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        fork
          repeat (AHB_RESET_HCLK_EDGES) @(posedge hclk);
          repeat (AHB_RESET_CLK_EDGES) @(posedge clk);
        join
        #0.1 hresetn = 1'b1;
        ahb_released = 1'b1;
      end
    join

    $asserton;

    // Initialization ends with every bank of every slice at zero
    fork
      begin
        wait (desc_ready === '1);
      end
      begin
        repeat (1000) @(posedge clk);
        $error("desc_ready not high on all ports 1000 cycles after reset");
      end
    join_any
    disable fork;
    check_banks("after the first reset");

    // Traffic on every port, register accesses and one flow read, while the checks run
    fork
      begin
        for (int cycle = 0; cycle < check_cycles; cycle++) begin
          @(posedge clk);
          #0.1;
          for (int port = 0; port < PORTS; port++) begin
            if (!desc_valid[port] || desc_ready[port]) begin
              desc_valid[port] = ($urandom_range(3) == 0);
              desc_data[port] = {$urandom, $urandom};
            end
          end
        end
        desc_valid = '0;
      end
      begin
        ahb_transfer(1'b0, 12'h000, 32'h0, unused);
        ahb_transfer(1'b1, 12'h008, 32'h0040_0000, unused);
        ahb_transfer(1'b1, 12'h004, 32'h0000_1001, unused);
        do ahb_transfer(1'b0, 12'h00c, 32'h0, status); while (status[0] !== 1'b1);
        ahb_transfer(1'b1, 12'h040, 32'h0000_0010, unused);
        do ahb_transfer(1'b0, 12'h00c, 32'h0, status); while (status[1] !== 1'b0);
        ahb_transfer(1'b0, 12'h048, 32'h0, unused);
        ahb_transfer(1'b0, 12'h018, 32'h0, unused);
      end
    join

    // A core reset alone in mid-traffic, at its minimum length, once the banks hold counts.
    // A bank whose clock gate stays shut in reset keeps them, which a start from X can't show.
    checks++;
    if (bin_cleared[0] == '1 && bin_cleared[1] == '1 && bin_cleared[2] == '1 && bin_cleared[3] == '1) begin
      errors++;
      $display("FOURSTATE every bin is zero before the second reset, so its clear is not tested");
    end
    fork
      begin
        for (int cycle = 0; cycle < 40; cycle++) begin
          @(posedge clk);
          #0.1;
          desc_valid = '1;
          desc_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end
      begin
        repeat (20) @(posedge clk);
        #0.2 rst_n = 1'b0;
        fork
          repeat (CORE_RESET_CLK_EDGES) @(posedge clk);
          repeat (CORE_RESET_HCLK_EDGES) @(posedge hclk);
        join
        #0.1 rst_n = 1'b1;
      end
    join
    desc_valid = '0;
    wait (desc_ready === '1);
    check_banks("after the core reset in mid-traffic");
    repeat (500) @(posedge clk);

    repeat (100) @(posedge clk);
    $display("FOURSTATE checks %0d unknown %0d cycles %0d", checks, errors, check_cycles);
    $display("FOURSTATE high cycles: dec_valid %0d par_valid %0d hist_valid %0d probe_rvalid %0d",
             seen_dec_valid, seen_par_valid, seen_hist_valid, seen_probe_rvalid);
    if (seen_dec_valid == 0 || seen_par_valid == 0 || seen_hist_valid == 0 || seen_probe_rvalid == 0) begin
      errors++;
      $display("FOURSTATE a control never rose, so the run did not reach what it checks");
    end
    if (errors != 0) begin
      $error("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
