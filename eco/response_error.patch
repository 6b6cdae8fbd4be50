ECO patch on the frozen RTL and bench: response_error keeps its value through a core reset, and
the bench's resets run asserts rst_n at 1 ns steps across accesses that must fail. make applies
it to a copy (eco/eco.mk).

diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index ecd3bb1..1063d8a 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -335,10 +335,19 @@ module apb_regs
     .gated_clock (response_clock)
   );
 
+  // Neither has a reset: both hold from the access that set them until the next one executes, a core
+  // reset included, since the bridge may still take them on its synchronized acknowledge after the
+  // core has gone into reset.
   always_ff @(posedge response_clock) begin
     response_rdata <= read_data;
   end
 
+  always_ff @(posedge clock) begin
+    if (execute) begin
+      response_error <= !mapped || memory_refused;
+    end
+  end
+
   // Access sequence
   logic finished;
   logic abandoned;
@@ -351,7 +360,6 @@ module apb_regs
       state          <= SETTLE;
       acknowledge    <= 1'b0;
       core_busy      <= 1'b0;
-      response_error <= 1'b0;
       memory_request <= 2'b00;
     end else begin
       case (state)
@@ -369,7 +377,6 @@ module apb_regs
         end
 
         EXECUTE: begin
-          response_error <= !mapped || memory_refused;
           if (memory_start) begin
             state <= MEMORY;
           end
diff --git a/tb/gateway_engine_tb.sv b/tb/gateway_engine_tb.sv
index eed210a..f59717b 100644
--- a/tb/gateway_engine_tb.sv
+++ b/tb/gateway_engine_tb.sv
@@ -1828,6 +1828,29 @@ module gateway_engine_tb;
     wait_quiet(8000);
     note("rst_n at twelve points of a memory access: each access completes, memories cleared");
 
+    // rst_n at 1 ns steps across an access that must fail, from a pclk period before its setup edge
+    // to after it completes
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int offset = 0; offset < 160; offset++) begin
+        apb_edge();
+        fork
+          if (kind == 0) apb_expect_error(1'b0, 12'h0FC, 32'd0, $sformatf("rst_n %0d ns into the access", offset));
+          else apb_expect_error(1'b1, ADDRESS_MEMORY_ACCESS, access_word(keeper, 3, 1'b1),
+                                $sformatf("rst_n %0d ns into the access", offset));
+          begin
+            #(0.4 + offset);
+            assert_core_reset();
+            #(4 * core_period);
+            keep_off_edges();
+            rst_n = 1'b1;
+            @(core_step_done);
+            request_div_sync(8);
+          end
+        join
+      end
+    end
+    note("rst_n at 160 points of a read of an unlisted address and of a memory 3 write: pslverr every time");
+
     // apb_presetn swept the same way
     for (int step = 0; step < 12; step++) begin
       apb_edge();
