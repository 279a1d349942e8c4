// Test sequences of the fre_ahb unit testbench

  bit started = 1'b0;

  // No output is unknown once both resets have acted
  always @(posedge clk) begin
    if (started && $isunknown({cfg_valid, cfg_drop_enable, cfg_window_shift, cfg_capacity,
                               probe_req_valid, probe_req_port, probe_req_index})) begin
      fail("unknown core-side output");
    end
  end

  always @(posedge hclk) begin
    if (started && $isunknown({hrdata, hreadyout, hresp})) begin
      fail("unknown AHB output");
    end
  end

  task automatic check_status_fields(input logic [3:0] flags);
    logic [31:0] count;
    hold_counters = 1'b1;
    wait_ns(60);
    count = tick;
    for (int port = 0; port < PORTS; port++) begin
      put_read(12'h020 + 12'(8 * port), pattern(port, count));
      put_read(12'h024 + 12'(8 * port), pattern(4 + port, count));
    end
    put_read(FAIR_RATE, {8'd0, pattern(8, count)[23:0]});
    put_read(EPOCH, {22'd0, pattern(9, count)[9:0]});
    put_read(STATUS, {6'd0, pattern(10, count)[9:0], 12'h000, flags});
    run_bus();
    hold_counters = 1'b0;
  endtask

  task automatic flow_read(input logic [1:0] port, input logic [11:0] index);
    logic [31:0] status;
    logic [63:0] entry;
    write_register(PROBE_INDEX, {18'd0, port, index});
    wait_probe(status);
    if (status[3:0] != 4'b0101) begin
      fail($sformatf("flow read ended with status %h", status[3:0]));
    end
    entry = entry_of(port, index);
    put_read(PROBE_INDEX, {18'd0, port, index});
    put_read(PROBE_DATA_LO, entry[31:0]);
    put_read(PROBE_DATA_HI, entry[63:32]);
    run_bus();
  endtask

  // Registers, reset values and read-back
  task automatic test_registers();
    logic [63:0] entry;
    start();
    started = 1'b1;
    put_read(ID, 32'h4652_4531);
    put_read(CONTROL, 32'h0000_1000);
    put_read(CAPACITY, 32'h0000_0000);
    put_read(PROBE_INDEX, 32'h0000_0000);
    put_read(PROBE_DATA_LO, 32'h0000_0000);
    put_read(PROBE_DATA_HI, 32'h0000_0000);
    run_bus();
    check_status_fields(4'b0001);
    if (config_output != {1'b0, 5'd16, 25'd0}) begin
      fail("core configuration not at its reset value");
    end

    // Reserved bits are dropped, and a read right behind a write sees it
    put_write(CONTROL, 32'hFFFF_EC01);
    put_read(CONTROL, 32'h0000_0C01);
    put_write(CAPACITY, 32'hFFFF_FFFF);
    put_read(CAPACITY, 32'h01FF_FFFF);
    run_bus();
    check_config_settled();
    put_write(CONTROL, 32'h0000_0800);
    put_read(CONTROL, 32'h0000_0800);
    put_write(CAPACITY, 32'h0012_3456);
    run_bus();
    check_config_settled();
    put_write(CONTROL, 32'h0000_1201);
    put_read(CONTROL, 32'h0000_1201);
    run_bus();
    check_config_settled();

    flow_read(2'd3, 12'hABC);
    flow_read(2'd0, 12'h001);
    entry = entry_of(2'd0, 12'h001);
    put_read(STATUS, {6'd0, pattern(10, tick)[9:0], 16'h0005});
    queue[$].check = 1'b0;
    run_bus();
    if (read_value[3:0] != 4'b0101) begin
      fail("STATUS after a flow read");
    end
    check_status_fields(4'b0101);
  endtask

  // Every refused transfer answers ERROR and changes nothing
  task automatic check_unchanged(input logic [31:0] control, input logic [31:0] capacity,
                                 input logic [31:0] index, input int images, input int probes);
    put_read(CONTROL, control);
    put_read(CAPACITY, capacity);
    put_read(PROBE_INDEX, index);
    run_bus();
    wait_ns(60);
    if (cfg_valid_count != images) begin
      fail("a refused transfer sent a configuration image");
    end
    if (probes_issued != probes) begin
      fail("a refused transfer started a flow read");
    end
  endtask

  task automatic test_errors();
    transfer_t item;
    int images;
    int probes;
    logic [11:0] read_only [$];
    start();
    started = 1'b1;
    write_register(CONTROL, 32'h0000_0E01);
    write_register(CAPACITY, 32'h0004_0000);
    flow_read(2'd1, 12'h123);
    wait_ns(60);
    images = cfg_valid_count;
    probes = probes_issued;

    // Unmapped words, on both read and write
    for (int word = 20; word < 32; word++) begin
      put_read(12'(4 * word), '0, 1'b1);
      put_write(12'(4 * word), 32'h0000_0C00, 1'b1);
    end
    put_read(12'h018, '0, 1'b1);
    put_read(12'h01C, '0, 1'b1);
    put_read(12'h044, '0, 1'b1);
    put_write(12'h044, 32'h0000_1000, 1'b1);
    for (int high = 1; high < 32; high++) begin
      put_read(12'(high << 7), '0, 1'b1);
      put_write(12'(high << 7) | 12'h004, 32'h0000_0C00, 1'b1);
    end
    put_read(12'hFFC, '0, 1'b1);
    run_bus();
    check_unchanged(32'h0000_0E01, 32'h0004_0000, 32'h0000_1123, images, probes);

    // Misaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      put_read(ID + 12'(offset), '0, 1'b1);
      put_write(CONTROL + 12'(offset), 32'h0000_0C00, 1'b1);
      put_write(CAPACITY + 12'(offset), 32'h0000_0C00, 1'b1);
      put_write(PROBE_INDEX + 12'(offset), 32'h0000_0001, 1'b1);
    end
    run_bus();
    check_unchanged(32'h0000_0E01, 32'h0004_0000, 32'h0000_1123, images, probes);

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        item = make(CONTROL, 1'b1, 32'h0000_0C00, 1'b1);
        item.size = 3'(size);
        put_raw(item);
        item = make(ID, 1'b0, '0, 1'b1);
        item.size = 3'(size);
        put_raw(item);
        item = make(PROBE_INDEX, 1'b1, 32'h0000_0002, 1'b1);
        item.size = 3'(size);
        put_raw(item);
      end
    end
    run_bus();
    check_unchanged(32'h0000_0E01, 32'h0004_0000, 32'h0000_1123, images, probes);

    // Writes to read-only registers
    read_only = {ID, STATUS, FAIR_RATE, EPOCH, PROBE_DATA_LO, PROBE_DATA_HI};
    for (int word = 8; word < 16; word++) begin
      read_only.push_back(12'(4 * word));
    end
    foreach (read_only[i]) begin
      put_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
    end
    run_bus();
    check_unchanged(32'h0000_0E01, 32'h0004_0000, 32'h0000_1123, images, probes);
    put_read(ID, 32'h4652_4531);
    run_bus();

    // Window exponents outside 8 to 18, and the edges that are legal
    for (int shift = 0; shift < 32; shift++) begin
      if (shift < 8 || shift > 18) begin
        put_write(CONTROL, 32'(shift) << 8, 1'b1);
      end
    end
    run_bus();
    check_unchanged(32'h0000_0E01, 32'h0004_0000, 32'h0000_1123, images, probes);

    // IDLE and BUSY are answered OKAY and do nothing, nor does an unselected transfer
    item = make(CONTROL, 1'b1, 32'h0000_0900, 1'b0);
    item.trans = 2'b00;
    put_raw(item);
    item.trans = 2'b01;
    put_raw(item);
    item.trans = 2'b10;
    item.select = 1'b0;
    put_raw(item);
    item.trans = 2'b11;
    put_raw(item);
    run_bus();
    check_unchanged(32'h0000_0E01, 32'h0004_0000, 32'h0000_1123, images, probes);

    // A transfer right behind an ERROR goes ahead
    put_write(CONTROL, 32'h0000_1300, 1'b1);
    put_write(CONTROL, 32'h0000_1200);
    put_read(CONTROL, 32'h0000_1200);
    put_write(CONTROL, 32'h0000_0E01);
    run_bus();
    wait_ns(60);
    images = cfg_valid_count;

    // A flow read while one is pending, back to back and later
    probe_stall = 1'b1;
    put_write(PROBE_INDEX, 32'h0000_2456);
    put_write(PROBE_INDEX, 32'h0000_3777, 1'b1);
    put_read(STATUS, '0);
    queue[$].check = 1'b0;
    put_write(PROBE_INDEX, 32'h0000_0777, 1'b1);
    run_bus();
    if (read_value[3:0] != 4'b0011) begin
      fail("STATUS while a flow read is pending");
    end
    probes = probes + 1;
    check_unchanged(32'h0000_0E01, 32'h0004_0000, 32'h0000_2456, images, probes);
    probe_stall = 1'b0;
    wait_probe(read_value);
    if (read_value[3:0] != 4'b0101) begin
      fail("flow read after refused ones");
    end

    // A flow read while the core is not ready, during and after its reset
    fork
      core_reset(rst_ps);
      begin
        wait_ns(2);
        write_register(PROBE_INDEX, 32'h0000_0010, 1'b1);
        read_register(STATUS, read_value);
        if (read_value[3:0] != 4'b0100) begin
          fail("STATUS during a core reset");
        end
      end
    join
    write_register(PROBE_INDEX, 32'h0000_0011, 1'b1);
    write_register(CONTROL, 32'h0000_0A00);
    wait_core_ready();
    check_config_settled();
    if (probes_issued != probes) begin
      fail("a refused flow read reached the core");
    end
    flow_read(2'd2, 12'h020);
  endtask

  // Flow reads at several core latencies
  task automatic test_probe();
    start();
    started = 1'b1;
    for (int i = 0; i < 40; i++) begin
      probe_latency = $urandom_range(60, 2);
      flow_read(2'($urandom()), 12'($urandom()));
    end
  endtask

  // A core reset in every cycle of a flow read
  task automatic test_abort();
    logic [31:0] status;
    int ended_aborted;
    int ended_done;
    start();
    started = 1'b1;
    ended_aborted = 0;
    ended_done = 0;
    probe_latency = 30;
    for (int step = 0; step < 90; step++) begin
      write_register(PROBE_INDEX, {18'd0, 2'(step), 12'(step * 37)});
      #(step * 500);
      fork
        core_reset(rst_ps);
        begin
          wait_ns(2);
          read_register(STATUS, status);
          if (status[0]) begin
            fail("STATUS.core_ready high during a core reset");
          end
        end
      join
      wait_probe(status);
      if (status[3:1] == 3'b100) begin
        ended_aborted++;
      end else if (status[3:1] == 3'b010) begin
        ended_done++;
      end else begin
        fail($sformatf("flow read across a core reset ended with status %h", status[3:0]));
      end
      // A new read in the first cycle with core ready
      wait (dut.core_ready_hclk);
      #20;
      put_write(PROBE_INDEX, {18'd0, 2'(step + 1), 12'(step * 37 + 5)});
      run_bus_aligned();
      wait_probe(status);
      if (status[3:0] != 4'b0101) begin
        fail($sformatf("flow read after a core reset ended with status %h", status[3:0]));
      end
    end
    // A core reset that starts in the cycle in which the request reaches the
    // core's synchronizer output: the core must not take it
    wait_ns(40);
    write_register(PROBE_INDEX, {18'd0, 2'd3, 12'hABC});
    @(posedge dut.u_core.u_request.req_seen);
    #100;
    core_reset(rst_ps);
    wait_probe(status);
    if (status[3:1] != 3'b100) begin
      fail($sformatf("flow read with a core reset at its capture ended with status %h", status[3:0]));
    end
    wait (dut.core_ready_hclk);
    flow_read(2'd1, 12'h123);
    $display("abort: %0d reads aborted, %0d completed before the reset", ended_aborted, ended_done);
    if (ended_aborted == 0 || ended_done == 0) begin
      fail("the sweep did not reach both outcomes");
    end
  endtask

  // An AHB reset in every cycle of a flow read, and a new read in the first cycle after it
  task automatic test_sequence();
    logic [31:0] status;
    start();
    started = 1'b1;
    probe_latency = 30;
    for (int step = 0; step < 90; step++) begin
      // An extra read every other step, so that the orphaned read has either sequence bit
      if (step % 2 == 1) begin
        flow_read(2'(step + 1), 12'(step * 41 + 3));
      end
      write_register(PROBE_INDEX, {18'd0, 2'(step), 12'(step * 41)});
      #(step * 500);
      ahb_reset(hrst_ps);
      wait_ahb_out_of_reset();
      #19;
      put_write(PROBE_INDEX, {18'd0, 2'(step + 2), 12'(step * 41 + 9)});
      run_bus_aligned();
      wait_probe(status);
      if (status[3:0] != 4'b0101) begin
        fail($sformatf("flow read after an AHB reset ended with status %h", status[3:0]));
      end
      check_config_settled();
    end
  endtask

  // A reset of either side in every cycle of a configuration transfer, and a
  // write in the first cycle after it
  task automatic test_resets();
    logic [31:0] control;
    logic [31:0] capacity;
    start();
    started = 1'b1;
    for (int step = 0; step < 80; step++) begin
      control = {19'd0, 5'($urandom_range(18, 8)), 7'd0, 1'($urandom())};
      capacity = {7'd0, 25'($urandom())};
      put_write(CONTROL, control);
      put_write(CAPACITY, capacity);
      run_bus();
      #(step * 250);
      if (step % 2 == 0) begin
        ahb_reset(hrst_ps);
        wait_ahb_out_of_reset();
        #19;
        put_read(CONTROL, 32'h0000_1000);
        put_write(CONTROL, control);
        put_read(CONTROL, control);
        run_bus_aligned();
        check_config_settled();
      end else begin
        core_reset(rst_ps);
        wait_core_ready();
        check_config_settled();
      end
    end

    // Transfers while the AHB side is still in reset are ignored
    fork
      ahb_reset(hrst_ps);
      begin
        wait_ns(1);
        bus_checked = 1'b0;
        put_write(CONTROL, 32'h0000_0901);
        put_write(CAPACITY, 32'h0000_7777);
        run_bus();
        bus_checked = 1'b1;
      end
    join
    wait_ahb_out_of_reset();
    put_read(CONTROL, 32'h0000_1000);
    put_read(CAPACITY, 32'h0000_0000);
    run_bus();
    check_config_settled();
  endtask

  // Random traffic with random resets of either side and both
  task automatic test_random();
    logic [31:0] value;
    int choice;
    start();
    started = 1'b1;
    for (int step = 0; step < 600; step++) begin
      choice = $urandom_range(99, 0);
      probe_latency = $urandom_range(40, 2);
      bus_checked = 1'b0;
      if (choice < 30) begin
        put_write(CONTROL, {19'd0, 5'($urandom_range(18, 8)), 7'd0, 1'($urandom())});
        put_write(CAPACITY, $urandom());
        run_bus();
      end else if (choice < 55) begin
        put_write(PROBE_INDEX, $urandom());
        run_bus();
      end else if (choice < 80) begin
        read_register(12'(4 * $urandom_range(19, 0)), value);
      end else if (choice < 87) begin
        fork
          core_reset(rst_ps + $urandom_range(rst_ps, 0));
        join_none
      end else if (choice < 94) begin
        fork
          ahb_reset(hrst_ps + $urandom_range(hrst_ps, 0));
        join_none
      end else if (choice < 97) begin
        fork
          core_reset(rst_ps + $urandom_range(rst_ps, 0));
          ahb_reset(hrst_ps + $urandom_range(hrst_ps, 0));
        join_none
      end
      #($urandom_range(20000, 0));
    end
    bus_checked = 1'b1;
    wait (rst_n && hresetn);
    wait_ahb_out_of_reset();
    wait_core_ready();
    wait_ns(40);
    read_register(STATUS, value);
    if (value[1]) begin
      wait_probe(value);
    end
    check_config_settled();
    flow_read(2'd1, 12'h5A5);
  endtask

  // Configuration writes closer together than one round, so that a new image
  // waits for the round before it, and the last values must reach the core
  task automatic test_writes();
    logic [31:0] control;
    logic [31:0] capacity;
    int rounds;
    start();
    started = 1'b1;
    rounds = 0;
    for (int burst = 0; burst < 40; burst++) begin
      for (int step = 0; step < 12; step++) begin
        control = {19'd0, 5'($urandom_range(18, 8)), 7'd0, 1'($urandom())};
        capacity = {7'd0, 25'($urandom())};
        if ($urandom_range(1)) begin
          put_write(CONTROL, control);
          put_read(CONTROL, control);
        end else begin
          put_write(CAPACITY, capacity);
          put_read(CAPACITY, capacity);
        end
        run_bus();
        repeat ($urandom_range(burst % 8)) @(posedge hclk);
      end
      check_config_settled();
    end
    rounds = cfg_valid_count;
    $display("writes: %0d configuration images for 480 writes", rounds);
    if (rounds < 40) begin
      fail("fewer images than bursts");
    end
  endtask

  // Configuration requests, counted at the sender
  int config_requests = 0;

  always @(posedge dut.u_regs.u_config.req) begin
    config_requests++;
  end

  task automatic check_one_image(input int requests, input int images, input string after);
    if (config_requests - requests != 1 || cfg_valid_count - images != 1) begin
      fail($sformatf("%s gave %0d configuration requests and %0d images", after,
                     config_requests - requests, cfg_valid_count - images));
    end
  endtask

  // An AHB reset alone, with the core ready and the bus idle, sends the register
  // defaults to the core in exactly one image, and a core reset alone sends the
  // registers once when the core is ready again, at any phase of either clock
  task automatic test_image();
    int requests;
    int images;
    start();
    started = 1'b1;
    for (int step = 0; step < 40; step++) begin
      write_register(CONTROL, 32'h0000_0E01);
      write_register(CAPACITY, 32'(step + 1));
      check_config_settled();
      #($urandom_range(1999, 0));
      requests = config_requests;
      images = cfg_valid_count;
      ahb_reset(hrst_ps);
      wait_ahb_out_of_reset();
      wait_ns(100);
      check_one_image(requests, images, "an AHB reset");
      check_config_settled();
      if (config_output != {1'b0, 5'd16, 25'd0}) begin
        fail("core configuration not at the defaults after an AHB reset");
      end
    end
    for (int step = 0; step < 10; step++) begin
      write_register(CAPACITY, 32'(step + 100));
      check_config_settled();
      #($urandom_range(1999, 0));
      requests = config_requests;
      images = cfg_valid_count;
      core_reset(rst_ps);
      wait_core_ready();
      wait_ns(100);
      check_one_image(requests, images, "a core reset");
      check_config_settled();
    end
  endtask

  // The hclk edge at which each reset reaches the slave's outputs, counted from
  // the first edge after it falls, and the first transfer after an AHB reset
  logic [31:0] data_before_edge;
  logic [31:0] seen [1:4];

  always @(negedge hclk) begin
    data_before_edge = hrdata;
  end

  task automatic read_every_cycle(input logic [11:0] address);
    @(posedge hclk);
    #20;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'b010;
    repeat (2) @(posedge hclk);
    #($urandom_range(1980, 20));
  endtask

  task automatic watch_edges();
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge hclk);
      seen[edge_count] = data_before_edge;
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic test_first();
    start();
    started = 1'b1;
    for (int step = 0; step < 20; step++) begin
      // An AHB reset under a read in every cycle
      write_register(CONTROL, 32'h0000_0E01);
      read_every_cycle(CONTROL);
      fork
        ahb_reset(hrst_ps);
      join_none
      watch_edges();
      if (seen[1] != 32'h0000_0E01 || seen[2] != 32'h0000_0E01) begin
        fail($sformatf("reads up to the second edge of an AHB reset gave %h, %h", seen[1], seen[2]));
      end
      if (seen[3] == 32'h0000_0E01 || seen[4] == 32'h0000_0E01) begin
        fail("CONTROL still read after the second edge of an AHB reset");
      end
      if (!hreadyout || hresp) begin
        fail("response during an AHB reset");
      end

      // The third edge with hresetn high ignores a transfer and the fourth takes one
      wait (hresetn);
      repeat (2) @(posedge hclk);
      #20;
      bus_checked = 1'b0;
      put_write(CONTROL, 32'h0000_0901);
      put_write(CAPACITY, 32'(step + 7));
      run_bus_aligned();
      bus_checked = 1'b1;
      put_read(CONTROL, 32'h0000_1000);
      put_read(CAPACITY, 32'(step + 7));
      run_bus();
      check_config_settled();

      // A core reset under a read of STATUS in every cycle
      read_every_cycle(STATUS);
      fork
        core_reset(rst_ps);
      join_none
      watch_edges();
      if (!seen[1][0] || !seen[2][0] || seen[3][0] || seen[4][0]) begin
        fail($sformatf("STATUS.core_ready over the first four edges of a core reset: %b%b%b%b",
                       seen[1][0], seen[2][0], seen[3][0], seen[4][0]));
      end
      wait (rst_n);
      wait_core_ready();
      check_config_settled();
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "registers": test_registers();
      "errors": test_errors();
      "probe": test_probe();
      "abort": test_abort();
      "sequence": test_sequence();
      "resets": test_resets();
      "random": test_random();
      "writes": test_writes();
      "image": test_image();
      "first": test_first();
      default: fail({"unknown test ", name});
    endcase
  endtask
