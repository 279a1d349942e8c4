--- a/tb/fre_ahb_master.sv
+++ b/tb/fre_ahb_master.sv
@@ -1,7 +1,8 @@
-// AHB-Lite master for single transfers, with checks on the slave's responses
+// AHB-Lite master for single and back-to-back transfers, with checks on the slave's responses
 `timescale 1ns / 1ps
 module fre_ahb_master (
   input  logic        hclk,
+  input  logic        hresetn,
   output logic        hsel,
   output logic [11:0] haddr,
   output logic [1:0]  htrans,
@@ -46,82 +47,175 @@
       $display("[%0t] AHB: %s", $time, text);
   endfunction
 
-  // With no data phase open the slave must be ready and answer OKAY. This is sampled on the falling
-  // edge to stay clear of the task, which closes a data phase on the rising one.
+  // An AHB reset ends an open transfer at the first hclk edge after hresetn falls, and the slave
+  // takes its first transfer at the third edge with hresetn high
+  bit reset_fell = 0;
+  bit reset_acting = 0;
+  int unsigned edges_out_of_reset = 0;
+
+  always @(negedge hresetn) begin
+    reset_fell = 1;
+    reset_acting = 1;
+  end
+
+  // The count is updated non-blocking, so that a task woken by the same edge reads the count
+  // from before it
+  always @(posedge hclk) begin
+    reset_acting = 0;
+    edges_out_of_reset <= !hresetn ? 0 : (edges_out_of_reset < 3) ? edges_out_of_reset + 1 : 3;
+  end
+
+  // With no data phase open the slave must be ready and answer OKAY, except in the cycle in which
+  // hresetn falls. This is sampled on the falling edge to stay clear of the tasks, which close a
+  // data phase on the rising one.
   always @(negedge hclk)
-    if (checking && !in_transfer && (!hreadyout || hresp))
+    if (checking && !in_transfer && !reset_acting && (!hreadyout || hresp))
       protocol_error($sformatf("hreadyout %0d, hresp %0d outside a data phase", hreadyout, hresp));
 
-  // One transfer. The address phase goes out just after the current time (the slave samples it on
-  // the next rising edge), and the task returns right after the edge that ends the data phase.
-  task automatic transfer(input bit select, input logic [1:0] trans, input bit write, input logic [11:0] address,
-                          input logic [2:0] size, input logic [31:0] write_data,
-                          output logic [31:0] read_data, output bit error, output int waits);
-    bit finished;
+  // A CONTROL write that no other rule refuses gets one wait state, before its OKAY or its ERROR
+  // response. Every other transfer, and every transfer that the slave ignores, gets none.
+  function automatic int expected_waits(ahb_transfer_t transfer);
+    bit taken;
+    taken = transfer.select && transfer.trans[1] && hresetn && edges_out_of_reset >= 2;
+    return (taken && transfer.write && transfer.address == REG_CONTROL && transfer.size == HSIZE_WORD) ? 1 : 0;
+  endfunction
 
-    read_data = '0;
-    error = 0;
-    waits = 0;
+  function automatic string describe(ahb_transfer_t transfer);
+    return $sformatf("%s of 0x%03h", transfer.write ? "write" : "read", transfer.address);
+  endfunction
 
-    // Drive 100 ps after the edge. Driving in the edge's own time step raced the
-    // slave's registers in the simulator: hwrite was read after it had changed.
-    #0.1;
-    hsel <= select;
-    haddr <= address;
-    htrans <= trans;
-    hwrite <= write;
-    hsize <= size;
-    @(posedge hclk);
-    in_transfer = 1;
+  task automatic drive_address(ahb_transfer_t transfer);
+    hsel <= transfer.select;
+    haddr <= transfer.address;
+    htrans <= transfer.trans;
+    hwrite <= transfer.write;
+    hsize <= transfer.size;
+  endtask
 
-    #0.1;
+  task automatic drive_idle();
     hsel <= 0;
     htrans <= HTRANS_IDLE;
     hwrite <= 0;
-    if (write)
-      hwdata <= write_data;
+  endtask
 
-    finished = 0;
-    while (!finished) begin
+  // Back-to-back transfers. The next address phase goes out with the current data phase and is
+  // held while hready is low, and hwdata is held until the write's data phase ends. The task
+  // starts just after a rising edge and returns right after the edge that ends the last data
+  // phase. When hresetn falls, the open transfers are dropped with their checks.
+  task automatic pipelined(input ahb_transfer_list_t transfers, output ahb_response_list_t responses);
+    int next = 0;
+    int current = -1;
+    int waits_due = 0;
+    bit error_cycle = 0;
+    bit hung = 0;
+
+    responses = {};
+    foreach (transfers[position])
+      responses.push_back('{'0, 0, 0, 0});
+    reset_fell = 0;
+
+    // Drive 100 ps after the edge. Driving in the edge's own time step raced the
+    // slave's registers in the simulator: hwrite was read after it had changed.
+    #0.1;
+    drive_address(transfers[0]);
+
+    while (next < transfers.size() || current >= 0) begin
       @(posedge hclk);
-      if (hreadyout) begin
-        read_data = hrdata;
-        error = hresp;
-        if (hresp)
-          protocol_error($sformatf("0x%03h: ERROR without its first cycle", address));
-        finished = 1;
-      end else if (hresp) begin
-        @(posedge hclk);
-        if (!hreadyout || !hresp)
-          protocol_error($sformatf("0x%03h: ERROR response's second cycle has hreadyout %0d, hresp %0d",
-                                   address, hreadyout, hresp));
-        error = 1;
-        finished = 1;
-      end else begin
-        waits++;
-        if (waits > MAX_WAITS) begin
-          protocol_error($sformatf("0x%03h: no response after %0d wait states", address, waits));
-          error = 1;
-          finished = 1;
+
+      // Reset: drop what is open, no response is due
+      if (reset_fell) begin
+        for (int position = (current >= 0) ? current : next; position < transfers.size(); position++)
+          responses[position].dropped = 1;
+        in_transfer = 0;
+        #0.1;
+        drive_idle();
+        return;
+      end
+
+      // Data phase
+      if (current >= 0) begin
+        if (error_cycle) begin
+          if (!hreadyout || !hresp) begin
+            protocol_error($sformatf("0x%03h: ERROR response's second cycle has hreadyout %0d, hresp %0d",
+                                     transfers[current].address, hreadyout, hresp));
+            hung = 1;
+          end
+          responses[current].error = 1;
+        end else if (hreadyout) begin
+          responses[current].read_data = hrdata;
+          responses[current].error = hresp;
+          if (hresp)
+            protocol_error($sformatf("0x%03h: ERROR without its first cycle", transfers[current].address));
+        end else if (hresp)
+          error_cycle = 1;
+        else begin
+          responses[current].waits++;
+          if (responses[current].waits > MAX_WAITS) begin
+            protocol_error($sformatf("0x%03h: no response after %0d wait states", transfers[current].address,
+                                     responses[current].waits));
+            responses[current].error = 1;
+            hung = 1;
+          end
+        end
+
+        if (hung) begin
+          for (int position = current; position < transfers.size(); position++)
+            responses[position].error = 1;
+          in_transfer = 0;
+          #0.1;
+          drive_idle();
+          return;
+        end
+
+        if (hreadyout) begin
+          if (responses[current].waits != waits_due)
+            protocol_error($sformatf("%s took %0d wait states, expected %0d", describe(transfers[current]),
+                                     responses[current].waits, waits_due));
+          current = -1;
+          error_cycle = 0;
         end
       end
+
+      // Address phase, taken at an edge with hready high
+      if (hreadyout && next < transfers.size()) begin
+        current = next;
+        next++;
+        waits_due = expected_waits(transfers[current]);
+        in_transfer = 1;
+        #0.1;
+        if (next < transfers.size())
+          drive_address(transfers[next]);
+        else
+          drive_idle();
+        if (transfers[current].write)
+          hwdata <= transfers[current].data;
+      end else if (current < 0)
+        in_transfer = 0;
     end
-    in_transfer = 0;
+  endtask
+
+  // One transfer
+  task automatic transfer(input bit select, input logic [1:0] trans, input bit write, input logic [11:0] address,
+                          input logic [2:0] size, input logic [31:0] write_data,
+                          output logic [31:0] read_data, output bit error, output int waits);
+    ahb_transfer_list_t transfers;
+    ahb_response_list_t responses;
+    transfers.push_back('{select, trans, write, address, size, write_data, 1'b0});
+    pipelined(transfers, responses);
+    read_data = responses[0].read_data;
+    error = responses[0].error;
+    waits = responses[0].waits;
   endtask
 
   task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
     int waits;
     transfer(1, HTRANS_NONSEQ, 0, address, HSIZE_WORD, '0, data, error, waits);
-    if (waits != 0)
-      protocol_error($sformatf("read of 0x%03h took %0d wait states", address, waits));
   endtask
 
   task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
     logic [31:0] unused;
     int waits;
     transfer(1, HTRANS_NONSEQ, 1, address, HSIZE_WORD, data, unused, error, waits);
-    if (waits != 0)
-      protocol_error($sformatf("write of 0x%03h took %0d wait states", address, waits));
   endtask
 
 endmodule
--- a/tb/fre_tb.sv
+++ b/tb/fre_tb.sv
@@ -115,6 +115,7 @@
 
   fre_ahb_master ahb (
     .hclk      (hclk),
+    .hresetn   (hresetn),
     .hsel      (hsel),
     .haddr     (haddr),
     .htrans    (htrans),
@@ -455,6 +456,24 @@
       fail($sformatf("%s: read of 0x%03h with ERROR returns 0x%08h", what, address, read_data));
   endtask
 
+  // Back-to-back transfers, each with the response and read data that it expects
+  task automatic expect_pipelined(ahb_transfer_list_t transfers, string what);
+    ahb_response_list_t responses;
+    ahb.pipelined(transfers, responses);
+    foreach (transfers[position]) begin
+      ahb_transfer_t transfer = transfers[position];
+      if (responses[position].dropped)
+        fail($sformatf("%s: transfer %0d dropped", what, position));
+      else if (responses[position].error != transfer.error)
+        fail($sformatf("%s: transfer %0d, %s of 0x%03h, got %s", what, position, transfer.write ? "write" : "read",
+                       transfer.address, responses[position].error ? "ERROR" : "OKAY"));
+      else if (!transfer.write && transfer.select && transfer.trans[1] && !transfer.error
+               && responses[position].read_data !== transfer.data)
+        fail($sformatf("%s: transfer %0d, read of 0x%03h returns 0x%08h, expected 0x%08h", what, position,
+                       transfer.address, responses[position].read_data, transfer.data));
+    end
+  endtask
+
   // Configuration goes to the model at the write, away from the latch at offset 128
   task automatic configure(bit drop_enable, int unsigned window_shift, int unsigned capacity);
     write_reg(REG_CONTROL, control_word(drop_enable, window_shift));
@@ -471,6 +490,15 @@
     expect_reg(REG_CAPACITY, shadow_capacity, "CAPACITY");
   endtask
 
+  // Window exponents that a CONTROL write must be refused for, next to both ends of the range
+  localparam int unsigned OUT_OF_RANGE_SHIFTS[4] = '{7, 19, 0, 31};
+
+  // Moves a configuration write clear of the latch at offset 128
+  task automatic wait_away_from_latch();
+    if (now % EPOCH_CYCLES < 200 || now % EPOCH_CYCLES > 900)
+      wait_stamp((now / EPOCH_CYCLES + ((now % EPOCH_CYCLES > 900) ? 1 : 0)) * EPOCH_CYCLES + 200);
+  endtask
+
   function automatic logic [31:0] status_probe_bits();
     return {28'b0, probe_aborted, probe_done, probe_pending, 1'b0};
   endfunction
@@ -644,18 +672,11 @@
   endtask
 
   // After an AHB reset the slave ignores the transfers at the first two hclk edges and takes the
-  // third, so a CONTROL write at the first edge must leave the reset value in place
+  // third, so CONTROL writes at the first two edges must leave the reset value in place
   task automatic ahb_first_access();
-    logic [31:0] data;
-    bit error;
-    int waits;
-    ahb.transfer(1, HTRANS_NONSEQ, 1, REG_CONTROL, HSIZE_WORD, control_word(1, 12), data, error, waits);
-    if (error || waits != 0)
-      fail($sformatf("transfer at the first edge after an AHB reset: error %0d, %0d wait states", error,
-                     waits));
-    ahb.transfer(1, HTRANS_NONSEQ, 0, REG_CONTROL, HSIZE_WORD, '0, data, error, waits);
-    if (error || waits != 0 || data !== control_word(0, 16))
-      fail($sformatf("third edge after an AHB reset: CONTROL reads 0x%08h, error %0d", data, error));
+    expect_pipelined('{write_transfer(REG_CONTROL, control_word(1, 12)),
+                       write_transfer(REG_CONTROL, control_word(1, 13)),
+                       read_transfer(REG_CONTROL, control_word(0, 16))}, "first edges after an AHB reset");
   endtask
 
   task automatic pulse_core_reset();
@@ -1230,14 +1251,6 @@
     expect_reg(REG_CONTROL, 32'h0000_1201, "CONTROL with every unused bit written");
     write_reg(REG_CAPACITY, 32'hFFFF_FFFF);
     expect_reg(REG_CAPACITY, 32'h01FF_FFFF, "CAPACITY with every unused bit written");
-    for (int unsigned shift = 0; shift < 32; shift++) begin
-      ahb.write(REG_CONTROL, control_word(shift % 2, shift), error);
-      if (error != (shift < 8 || shift > 18))
-        fail($sformatf("CONTROL write with window exponent %0d: error %0d", shift, error));
-      if (!error)
-        expect_reg(REG_CONTROL, control_word(shift % 2, shift), "CONTROL readback");
-    end
-    expect_reg(REG_CONTROL, control_word(0, 18), "CONTROL after refused writes");
     configure(1, 8, 0);
     check_config_regs();
 
@@ -1315,6 +1328,95 @@
     probe_flow(2, 12'h5A3, "empty entry");
     expect_reg(REG_PROBE_INDEX, {18'b0, 2'd2, 12'h5A3}, "PROBE_INDEX");
     check_status(1);
+
+    // CONTROL writes, each read back. Every one gets a wait state, then OKAY for a window
+    // exponent of 8 to 18, else ERROR with nothing written.
+    for (int unsigned shift = 0; shift < 32; shift++) begin
+      ahb.write(REG_CONTROL, control_word(shift % 2, shift), error);
+      if (error != (shift < 8 || shift > 18))
+        fail($sformatf("CONTROL write with window exponent %0d: error %0d", shift, error));
+      if (!error) begin
+        shadow_drop_enable = shift % 2;
+        shadow_window_shift = shift;
+      end
+      expect_reg(REG_CONTROL, control_word(shadow_drop_enable, shadow_window_shift), "CONTROL readback");
+    end
+    expect_reg(REG_CONTROL, control_word(0, 18), "CONTROL after refused writes");
+
+    // Refused for its size or alignment, a CONTROL write gets ERROR without a wait state
+    expect_error(1, REG_CONTROL, 3'b001, control_word(1, 12), "CONTROL write of a halfword");
+    expect_error(1, REG_CONTROL, 3'b011, control_word(1, 12), "CONTROL write of a doubleword");
+    expect_error(1, REG_CONTROL + 12'd2, HSIZE_WORD, control_word(1, 12), "misaligned CONTROL write");
+    check_config_regs();
+
+    // Back-to-back transfers after a CONTROL write. The next address phase is held through the
+    // wait state and taken at the end of the write, so a read of CONTROL returns the new value.
+    expect_pipelined('{write_transfer(REG_CONTROL, control_word(1, 9)),
+                       read_transfer(REG_CONTROL, control_word(1, 9)),
+                       write_transfer(REG_CAPACITY, 32'h0012_3456),
+                       read_transfer(REG_CAPACITY, 32'h0012_3456),
+                       read_transfer(REG_CONTROL, control_word(1, 9))}, "CONTROL then CAPACITY");
+    expect_pipelined('{write_transfer(REG_CONTROL, control_word(0, 17)),
+                       write_transfer(REG_CONTROL, control_word(1, 19), 1),
+                       read_transfer(REG_CONTROL, control_word(0, 17)),
+                       write_transfer(REG_CONTROL, control_word(1, 7), 1),
+                       write_transfer(REG_CAPACITY, 32'h0000_0456),
+                       write_transfer(REG_CONTROL, control_word(1, 0), 1),
+                       read_transfer(REG_CAPACITY, 32'h0000_0456),
+                       write_transfer(REG_CONTROL, control_word(0, 31), 1),
+                       read_transfer(REG_CONTROL, control_word(0, 17))}, "refused CONTROL writes");
+    expect_pipelined('{write_transfer(REG_CONTROL, control_word(1, 10)),
+                       write_transfer(REG_CONTROL, control_word(0, 11)),
+                       write_transfer(REG_CONTROL, control_word(1, 18)),
+                       read_transfer(REG_CONTROL, control_word(1, 18))}, "CONTROL writes");
+    expect_pipelined('{write_transfer(REG_CONTROL, control_word(0, 8)),
+                       write_transfer(REG_ID, 32'h1, 1),
+                       read_transfer(12'h018, 32'h0, 1),
+                       read_transfer(REG_CONTROL, control_word(0, 8)),
+                       write_transfer(REG_CONTROL, control_word(1, 12)),
+                       write_transfer(REG_STATUS, 32'h1, 1),
+                       write_transfer(REG_CONTROL, control_word(1, 13), 1, 3'b000),
+                       read_transfer(REG_CONTROL, control_word(1, 12))}, "refused transfers after CONTROL writes");
+    expect_pipelined('{write_transfer(REG_CONTROL, control_word(1, 14)),
+                       read_transfer(REG_PROBE_INDEX, shadow_probe_index),
+                       write_transfer(REG_CONTROL, control_word(0, 15)),
+                       write_transfer(REG_PROBE_INDEX, {18'b0, 2'd1, 12'h3C6}),
+                       read_transfer(REG_PROBE_INDEX, {18'b0, 2'd1, 12'h3C6}),
+                       read_transfer(REG_CONTROL, control_word(0, 15))}, "CONTROL then PROBE_INDEX");
+    shadow_probe_index = {18'b0, 2'd1, 12'h3C6};
+    probe_pending = 1;
+    probe_done = 0;
+    probe_aborted = 0;
+    wait_probe();
+    check_probe_data(model.probe(1, 12'h3C6), "flow read after a CONTROL write");
+
+    // IDLE and an unselected transfer right after a CONTROL write change nothing and get OKAY
+    expect_pipelined('{write_transfer(REG_CONTROL, control_word(1, 16)),
+                       '{1'b1, HTRANS_IDLE, 1'b1, REG_CAPACITY, HSIZE_WORD, 32'h77, 1'b0},
+                       read_transfer(REG_CAPACITY, 32'h0000_0456),
+                       write_transfer(REG_CONTROL, control_word(0, 9)),
+                       '{1'b0, HTRANS_NONSEQ, 1'b1, REG_CAPACITY, HSIZE_WORD, 32'h77, 1'b0},
+                       read_transfer(REG_CAPACITY, 32'h0000_0456),
+                       read_transfer(REG_CONTROL, control_word(0, 9))}, "IDLE and unselected after CONTROL writes");
+
+    // A CONTROL write alone reaches the core: with dropping turned off, nothing is dropped from
+    // the next parameter set on, although the capacity is 0
+    configure(1, 8, 0);
+    wait_hclk(40);
+    wait_away_from_latch();
+    write_reg(REG_CONTROL, control_word(0, 8));
+    shadow_drop_enable = 0;
+    model.set_config(0, 8, 0);
+    begin
+      longint unsigned epoch = now / EPOCH_CYCLES + 1;
+      drop_rules.push_back('{-1, at(epoch, 512), at(epoch + 1, 0), 1'b0});
+      for (int port = 0; port < PORTS; port++)
+        for (int unsigned count = 0; count < 4; count++)
+          source[port].schedule(at(epoch, 600) + count * 5, $urandom(), 17'($urandom_range(1518, 64)));
+      wait_stamp(at(epoch, 640));
+    end
+    check_counters_quiet();
+    check_config_regs();
   endtask
 
   // The first status image after a core reset carries epoch 0 and the all-ones fair rate. Until it
@@ -1381,6 +1483,34 @@
     expect_error(1, REG_PROBE_INDEX, HSIZE_WORD, 32'h1, "flow read while the core initializes");
     check_config_regs();
 
+    // A core reset in each cycle of a CONTROL write, from its address phase to the end of its
+    // response, changes neither the response nor what the write does
+    for (int unsigned illegal = 0; illegal < 2; illegal++)
+      for (int unsigned cycle = 0; cycle < 3 + illegal; cycle++) begin
+        ahb_transfer_list_t transfers;
+        ahb_response_list_t responses;
+        int unsigned shift = illegal ? OUT_OF_RANGE_SHIFTS[cycle] : cycle + 9;
+        transfers = '{write_transfer(REG_CONTROL, control_word(1, shift), illegal)};
+        wait_hclk(1);
+        fork
+          ahb.pipelined(transfers, responses);
+          begin
+            wait_hclk(cycle);
+            off_edge_delay();
+            pulse_core_reset();
+          end
+        join
+        if (responses[0].dropped || responses[0].error != illegal)
+          fail($sformatf("CONTROL write with window exponent %0d and a core reset in its cycle %0d: error %0d",
+                         shift, cycle, responses[0].error));
+        if (!illegal) begin
+          shadow_drop_enable = 1;
+          shadow_window_shift = shift;
+          model.set_config(1, shift, shadow_capacity);
+        end
+        check_config_regs();
+      end
+
     // The configuration is sent again, so the first parameter set carries it
     wait_started();
     wait_stamp(at(1, 560));
@@ -1458,6 +1588,31 @@
       check_probe_data(model.probe(3, next_index),
                        $sformatf("read right after an AHB reset %0d hclk cycles into another", delay));
     end
+
+    // An AHB reset in each cycle of a CONTROL write, from its address phase to the end of its
+    // response. The write is dropped, the response ends at the first edge of the reset, and
+    // CONTROL holds its reset value after it.
+    for (int unsigned illegal = 0; illegal < 2; illegal++)
+      for (int unsigned cycle = 0; cycle < 3 + illegal; cycle++) begin
+        ahb_transfer_list_t transfers;
+        ahb_response_list_t responses;
+        int unsigned shift = illegal ? OUT_OF_RANGE_SHIFTS[3 - cycle] : cycle + 10;
+        wait_away_from_latch();
+        transfers = '{write_transfer(REG_CONTROL, control_word(1, shift), illegal)};
+        wait_hclk(1);
+        fork
+          ahb.pipelined(transfers, responses);
+          begin
+            wait_hclk(cycle);
+            off_edge_delay();
+            pulse_ahb_reset();
+          end
+        join
+        if (!responses[0].dropped)
+          fail($sformatf("CONTROL write with window exponent %0d ended before an AHB reset in its cycle %0d",
+                         shift, cycle));
+        check_config_regs();
+      end
   endtask
 
   // Both resets together from a random start, then a reset in each cycle of a crossing. A
--- a/tb/fre_tb_pkg.sv
+++ b/tb/fre_tb_pkg.sv
@@ -31,6 +31,37 @@
 
   localparam longint unsigned EPOCH_CYCLES = 1024;
 
+  // One transfer of a back-to-back sequence, with the response that the test expects. A read
+  // that gets OKAY must return 'data'.
+  typedef struct {
+    bit select;
+    logic [1:0] trans;
+    bit write;
+    logic [11:0] address;
+    logic [2:0] size;
+    logic [31:0] data;
+    bit error;
+  } ahb_transfer_t;
+
+  typedef struct {
+    logic [31:0] read_data;
+    bit error;
+    int waits;
+    bit dropped;
+  } ahb_response_t;
+
+  typedef ahb_transfer_t ahb_transfer_list_t[$];
+  typedef ahb_response_t ahb_response_list_t[$];
+
+  function automatic ahb_transfer_t write_transfer(logic [11:0] address, logic [31:0] data, bit error = 0,
+                                                   logic [2:0] size = HSIZE_WORD);
+    return '{1'b1, HTRANS_NONSEQ, 1'b1, address, size, data, error};
+  endfunction
+
+  function automatic ahb_transfer_t read_transfer(logic [11:0] address, logic [31:0] data, bit error = 0);
+    return '{1'b1, HTRANS_NONSEQ, 1'b0, address, HSIZE_WORD, data, error};
+  endfunction
+
   // Hash with a chosen index and flow tag; the top bits are free
   function automatic logic [31:0] make_hash(logic [11:0] index, logic [10:0] ftag, logic [8:0] upper);
     return {upper, ftag, index ^ {3'b000, upper}};
