diff --git a/rtl/top/snr_registers.sv b/rtl/top/snr_registers.sv
index 3a73c20..99945c8 100644
--- a/rtl/top/snr_registers.sv
+++ b/rtl/top/snr_registers.sv
@@ -1,7 +1,8 @@
 // AHB-Lite slave with the engine's registers, counters, tick prescaler and cycle counter.
 // A read takes the register at the edge that ends the address phase, so hrdata comes from a
 // flip-flop, and a write lands at the edge that ends the data phase. While a memory BIST run is
-// under way a data phase waits. A read of an event counter clears it at the address edge.
+// under way a data phase waits. A read of an event counter clears it at the address edge, and a
+// read of STATUS clears the error flag, ERROR_SEEN, at that edge in the same way.
 
 module snr_registers (
   input  logic            clk,
@@ -55,7 +56,7 @@ module snr_registers (
   localparam logic [4:0] AddrCounterFirst = 5'd16;
   localparam logic [4:0] AddrCounterLast = 5'd24;
 
-  localparam logic [31:0] IdValue = 32'h534E5202;
+  localparam logic [31:0] IdValue = 32'h534E5203;
 
   // The slice raises accept_valid at the edge of its bitmap write and we register it once
   // more, so the stamp is taken two edges after the edge that it records.
@@ -67,6 +68,9 @@ module snr_registers (
   logic [31:0]      accept_stamp;
   logic [8:0][15:0] counter;
   logic [8:0][2:0]  counter_increment;
+  logic             error_seen;
+  logic             error_event;
+  logic             status_read;
 
   logic [4:0]  word;
   logic        selected;
@@ -112,7 +116,7 @@ module snr_registers (
     read_value = 32'd0;
     case (word)
       AddrId: read_value = IdValue;
-      AddrStatus: read_value = {30'd0, slices_busy, bist_running};
+      AddrStatus: read_value = {29'd0, error_seen, slices_busy, bist_running};
       AddrTickPeriod: read_value = {16'd0, tick_period};
       AddrInitialDelay: read_value = {25'd0, initial_delay};
       AddrRetryInterval: read_value = {25'd0, retry_interval};
@@ -264,4 +268,19 @@ module snr_registers (
     end
   end
 
+  // STATUS bit 2, ERROR_SEEN: set by any event that PARKS_DROPPED, RETRANSMITS_DROPPED, MALFORMED
+  // or ABANDONED counts, and cleared by an accepted read of STATUS at the edge that ends its address
+  // phase, where the read returns the flag as it stood. An event counted at that same edge leaves
+  // the flag set, as a counter keeps the events of its read's edge.
+  assign error_event = (|park_dropped) || (|retransmit_dropped) || malformed || (|abandoned);
+  assign status_read = read_taken && (word == AddrStatus);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_seen <= 1'b0;
+    end else begin
+      error_seen <= error_event || (error_seen && !status_read);
+    end
+  end
+
 endmodule
