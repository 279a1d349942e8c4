--- a/rtl/fre_ahb_regs.sv
+++ b/rtl/fre_ahb_regs.sv
@@ -1,8 +1,9 @@
 // AHB-Lite register slave with the hclk halves of the core crossings.
-// Every transfer is answered without wait states. A transfer that is refused
-// gets the two-cycle ERROR response and changes nothing. A flow read is tracked
-// by a sequence bit, so only the result of the pending request is taken, and a
-// core reset (core_ready falling) marks a pending read aborted.
+// A CONTROL write that no other rule refuses is answered after one wait state,
+// from a register, and every other transfer without wait states. A transfer
+// that is refused gets the two-cycle ERROR response and changes nothing. A flow
+// read is tracked by a sequence bit, so only the result of the pending request
+// is taken, and a core reset (core_ready falling) marks a pending read aborted.
 module fre_ahb_regs
   import fre_pkg::*;
 #(
@@ -82,9 +83,10 @@
                       || (hsize != 3'b010)
                       || (hwrite && !WRITABLE_WORDS[word]);
 
-  // Everything that decides the response apart from hwdata is registered in
-  // the address phase, so that hwdata reaches hresp and hreadyout only through
-  // the window-exponent range check and one OR
+  // Everything that decides the response is registered in the address phase.
+  // The window-exponent range check of a CONTROL write is registered at the end
+  // of its wait state, so that no AHB input reaches hresp or hreadyout in the
+  // same cycle
   logic       data_phase;
   logic       data_write;
   logic [4:0] data_word;
@@ -123,6 +125,9 @@
   logic                error_first;
   logic                error_second;
   logic                commit;
+  logic                control_wait;
+  logic                control_bad;
+  logic                error_now;
 
   assign write_control = data_write && (data_word == WORD_CONTROL);
   assign write_capacity = data_write && (data_word == WORD_CAPACITY);
@@ -135,19 +140,32 @@
   assign new_shift = hwdata[12:8];
   assign shift_illegal = (new_shift < KSHIFT_W'(KSHIFT_MIN)) || (new_shift > KSHIFT_W'(KSHIFT_MAX));
 
+  // The write itself keeps its zero-wait form: CONTROL is written at the end of
+  // the wait state (the first data-phase cycle) when the value is in range
   assign error_first = refused || (control_check && shift_illegal);
   assign commit = data_phase && !error_first;
 
+  // Cycle 2 of a CONTROL write, and the range check taken at its first edge.
+  // Both are keyed on these registers alone, never on hready, since the
+  // address-phase registers reload while the wait state holds hready low
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
+      control_wait <= 1'b0;
+      control_bad <= 1'b0;
       error_second <= 1'b0;
     end else begin
-      error_second <= error_first;
+      control_wait <= control_check && !refused;
+      control_bad <= control_check && shift_illegal;
+      error_second <= error_now;
     end
   end
 
-  assign hreadyout = !error_first;
-  assign hresp = error_first || error_second;
+  // ERROR starts in the first data-phase cycle of a refused transfer, and in
+  // the second of a CONTROL write whose value is out of range
+  assign error_now = refused || (control_wait && control_bad);
+
+  assign hreadyout = !(error_now || (control_check && !refused));
+  assign hresp = error_now || error_second;
 
   // Writable registers
   logic                drop_enable;
