diff -ru a/rtl/top/snr_registers.sv b/rtl/top/snr_registers.sv
--- a/rtl/top/snr_registers.sv
+++ b/rtl/top/snr_registers.sv
@@ -1,7 +1,7 @@
 // AHB-Lite slave with the engine's registers, counters, tick prescaler and cycle counter.
 // A read takes the register at the edge that ends the address phase, so hrdata comes from a
 // flip-flop, and a write lands at the edge that ends the data phase. While a memory BIST run is
-// under way a data phase waits.
+// under way a data phase waits. A read of an event counter clears it at the address edge.
 
 module snr_registers (
   input  logic            clk,
@@ -55,7 +55,7 @@
   localparam logic [4:0] AddrCounterFirst = 5'd16;
   localparam logic [4:0] AddrCounterLast = 5'd24;
 
-  localparam logic [31:0] IdValue = 32'h534E5201;
+  localparam logic [31:0] IdValue = 32'h534E5202;
 
   // The slice raises accept_valid at the edge of its bitmap write and we register it once
   // more, so the stamp is taken two edges after the edge that it records.
@@ -73,6 +73,7 @@
   logic        listed;
   logic        read_only;
   logic        transfer_error;
+  logic        read_taken;
   logic [31:0] read_value;
 
   logic        data_phase;
@@ -103,6 +104,9 @@
 
   assign transfer_error = (ahb_hsize != 3'b010) || !listed || (ahb_hwrite && read_only);
 
+  // The transfer state below takes an address phase under the same terms.
+  assign read_taken = selected && !transfer_error && !ahb_hwrite && !error_first && !(data_phase && hold);
+
   // Read multiplexer
   always_comb begin
     read_value = 32'd0;
@@ -231,7 +235,9 @@
     end
   end
 
-  // Event counters in address order. A write clears a counter but keeps the events of its own edge.
+  // Event counters in address order. A read or a write clears a counter but keeps the events of
+  // its own edge. The read's clear comes straight from the address phase, so that a write's clear
+  // in the data phase at the same edge needs no extra state.
   assign counter_increment[0] = 3'(park_accepted[0]) + 3'(park_accepted[1]) + 3'(park_accepted[2]) + 3'(park_accepted[3]);
   assign counter_increment[1] = 3'(park_dropped[0]) + 3'(park_dropped[1]) + 3'(park_dropped[2]) + 3'(park_dropped[3]);
   assign counter_increment[2] = 3'(retransmit_accepted[0]) + 3'(retransmit_accepted[1]) + 3'(retransmit_accepted[2]) + 3'(retransmit_accepted[3]);
@@ -249,6 +255,8 @@
       for (int index = 0; index < 9; index++) begin
         if (write_done && (data_word == AddrCounterFirst + 5'(index))) begin
           counter[index] <= {13'd0, counter_increment[index]};
+        end else if (read_taken && (word == AddrCounterFirst + 5'(index))) begin
+          counter[index] <= {13'd0, counter_increment[index]};
         end else begin
           counter[index] <= counter[index] + {13'd0, counter_increment[index]};
         end
