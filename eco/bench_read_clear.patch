--- a/tb/snr_ref_pkg.sv
+++ b/tb/snr_ref_pkg.sv
@@ -18,7 +18,7 @@
   localparam int REG_ACCEPT_STAMP   = 'h034;
   localparam int REG_COUNTER0       = 'h040;
 
-  localparam logic [31:0] ID_VALUE     = 32'h534E5201;
+  localparam logic [31:0] ID_VALUE     = 32'h534E5202;
   localparam logic [31:0] IDCODE_VALUE = 32'h15352001;
 
   // Counter order in the register map
@@ -229,6 +229,10 @@
     int      accept_slack;
     int      counters[COUNTERS];
     int      counter_slack[COUNTERS];
+    int      read_count[COUNTERS];
+    int      read_slack[COUNTERS];
+    int      taken_count[COUNTERS];
+    int      taken_slack[COUNTERS];
     int      nack_sequence;
     int      park_serial;
     walk_t   walks[$];
@@ -320,6 +324,10 @@
       for (int i = 0; i < COUNTERS; i++) begin
         counters[i]      = 0;
         counter_slack[i] = 0;
+        read_count[i]    = 0;
+        read_slack[i]    = 0;
+        taken_count[i]   = 0;
+        taken_slack[i]   = 0;
       end
       clear_slots();
     endfunction
@@ -335,7 +343,7 @@
     // registers
 
     function int write_register(int address, logic [31:0] value, longint cycle);
-      int stored;
+      int stored, index;
       now    = cycle;
       stored = -1;
       case (address)
@@ -353,9 +361,12 @@
           scrub(cycle);
         end
         default: begin
-          if (address >= REG_COUNTER0 && address < REG_COUNTER0 + 4 * COUNTERS && address % 4 == 0) begin
-            counters[(address - REG_COUNTER0) / 4]      = 0;
-            counter_slack[(address - REG_COUNTER0) / 4] = 0;
+          index = counter_index(address);
+          if (index >= 0) begin
+            counters[index]      = 0;
+            counter_slack[index] = 0;
+            taken_count[index]   = 0;
+            taken_slack[index]   = 0;
             stored = 0;
           end
         end
@@ -363,6 +374,35 @@
       return stored;
     endfunction
 
+    function int counter_index(int address);
+      if (address >= REG_COUNTER0 && address < REG_COUNTER0 + 4 * COUNTERS && address % 4 == 0)
+        return (address - REG_COUNTER0) / 4;
+      return -1;
+    endfunction
+
+    // Called at the edge that ends a read's address phase. An accepted read
+    // of a counter takes the count and restarts the counter at that edge.
+    function void read_register(int address, int size, longint cycle);
+      int index;
+      index = counter_index(address);
+      if (size != 2 || index < 0) return;
+      read_count[index]    = counters[index];
+      read_slack[index]    = counter_slack[index];
+      taken_count[index]   = (taken_count[index] + counters[index]) & 16'hFFFF;
+      taken_slack[index]  += counter_slack[index];
+      counters[index]      = 0;
+      counter_slack[index] = 0;
+    endfunction
+
+    // Events since reset or the last write, the reads' share included
+    function int event_total(int index);
+      return (taken_count[index] + counters[index]) & 16'hFFFF;
+    endfunction
+
+    function int event_slack(int index);
+      return taken_slack[index] + counter_slack[index];
+    endfunction
+
     function int config_value(int address);
       case (address)
         REG_TICK_PERIOD:    return tick_period;
@@ -849,13 +889,14 @@
       return count;
     endfunction
 
+    // The value of the last accepted read of the counter
     function void check_counter(int index, logic [31:0] value);
       int expected, difference;
-      expected   = counters[index] & 16'hFFFF;
+      expected   = read_count[index] & 16'hFFFF;
       difference = (int'(value[15:0]) - expected) & 16'hFFFF;
-      if (value[31:16] != 0 || difference > counter_slack[index])
+      if (value[31:16] != 0 || difference > read_slack[index])
         error($sformatf("counter %s reads %0d, expected %0d (slack %0d)", COUNTER_NAME[index],
-                        value, expected, counter_slack[index]));
+                        value, expected, read_slack[index]));
     endfunction
 
   endclass
--- a/tb/snr_engine_tb.sv
+++ b/tb/snr_engine_tb.sv
@@ -510,6 +510,8 @@
         if (reset_count != epoch_at_start) break;
       end while (ahb_hreadyout !== 1'b1);
       ahb_edge_of[command.ticket] = cycle;
+      if (reset_count == epoch_at_start && !command.write && command.trans >= 2)
+        model.read_register(command.address, command.size, cycle);
       @(negedge clk);
       #(0.01);
       ahb_hsel   = 1'b0;
@@ -547,6 +549,101 @@
     end
   endfunction
 
+  // Back-to-back bus transfers
+  typedef struct {
+    bit          write;
+    int          address;
+    logic [31:0] wdata;
+    int          size;
+    logic [31:0] rdata;
+    bit          error;
+    longint      address_edge;
+  } burst_t;
+
+  burst_t       burst[$];
+  longint       burst_edge = 0;
+  bit           burst_pending = 0;
+
+  // A module process like the other drivers, since Verilator settles the
+  // logic behind a port input that a class method writes only at the next
+  // clock event.
+  initial begin : burst_driver
+    int count, epoch_at_start;
+    forever begin
+      wait (burst_pending);
+      count = burst.size();
+      epoch_at_start = reset_count;
+      do begin
+        @(negedge clk);
+        #(0.01);
+      end while (cycle < burst_edge);
+      if (cycle != burst_edge) fail($sformatf("bus burst due at edge %0d started at edge %0d", burst_edge, cycle));
+      for (int i = 0; i <= count; i++) begin
+        if (i < count) begin
+          ahb_hsel   = 1'b1;
+          ahb_htrans = 2'd2;
+          ahb_haddr  = 12'(burst[i].address);
+          ahb_hwrite = burst[i].write;
+          ahb_hsize  = 3'(burst[i].size);
+        end else begin
+          ahb_hsel   = 1'b0;
+          ahb_htrans = 2'd0;
+        end
+        if (i > 0) ahb_hwdata = burst[i - 1].wdata;
+        do @(posedge clk); while (ahb_hreadyout !== 1'b1 && reset_count == epoch_at_start);
+        if (reset_count != epoch_at_start) begin
+          fail("bus burst cut by rst_n");
+          break;
+        end
+
+        // read restart before write clear
+        if (i < count) begin
+          burst[i].address_edge = cycle;
+          if (!burst[i].write) model.read_register(burst[i].address, burst[i].size, cycle);
+        end
+        if (i > 0) begin
+          burst[i - 1].rdata = ahb_hrdata;
+          burst[i - 1].error = ahb_hresp === 1'b1;
+          if (burst[i - 1].write && ahb_hresp !== 1'b1)
+            register_written(burst[i - 1].address, burst[i - 1].wdata, cycle);
+        end
+        @(negedge clk);
+        #(0.01);
+      end
+      ahb_hsel   = 1'b0;
+      ahb_htrans = 2'd0;
+      burst_pending = 0;
+    end
+  end
+
+  // partial_ready gate of the sweeps
+  bit           partial_gate = 0;
+  longint       partial_release = 0;
+
+  always @(negedge clk)
+    if (partial_gate) partial_ready = cycle + 1 >= partial_release;
+
+  // Counter read sweeps
+  localparam int SWEEP_FIRST  = -2;
+  localparam int SWEEP_LAST   = 24;
+  localparam int SWEEP_POINTS = SWEEP_LAST - SWEEP_FIRST + 1;
+
+  localparam int READ_SINGLE = 0;
+  localparam int READ_PAIR   = 1;
+  localparam int READ_WRITE  = 2;
+  localparam int READ_ERROR  = 3;
+
+  localparam string READ_MODE_NAME[4] = '{"one read", "two reads back to back",
+      "write and read at one edge", "ERROR read"};
+
+  // values per counter and point
+  int           sweep_value[COUNTERS][SWEEP_POINTS][4];
+  int           port_slot = 0;
+
+  // reads in random traffic
+  int           traffic_total[COUNTERS];
+  int           traffic_reads[COUNTERS];
+
   // ---------------------------------------------------------------------------
   // TAP driver and state tracker
 
@@ -706,6 +803,8 @@
   int           park_percent = 33;
   int           stray_percent = 0;
   int           empty_percent = 0;
+  int           reserved_percent = 0;
+  int           busy_park_percent = 0;
   bit           generator_busy = 0;
   int           generator_run = 0;
   longint       bench_idle = 0;
@@ -1199,6 +1298,22 @@
       send_retransmit(slot, child, epoch, random_contribution());
     endtask
 
+    // A park to a parked slot, dropped whole. Slots near their expiry are
+    // left out: the engine may abandon and free one while its partial still
+    // waits for the port, and then take the park.
+    static task automatic generate_busy_park();
+      int start;
+      if (!ticker_on || next_pulse - cycle < 24 || cycle - model.last_pulse_cycle < 12) return;
+      start = $urandom_range(0, 255);
+      for (int i = 0; i < 256; i++) begin
+        int s;
+        s = (start + i) % 256;
+        if (model.slots[s].state != SLOT_PARKED || model.slots[s].expiry_open || due_cycle(s) - cycle < 200) continue;
+        send_park(s, $urandom_range(0, 65535), child_mask(1), random_partial());
+        return;
+      end
+    endtask
+
     // A balanced run keeps the slice order 0, 1, 2, 3 for every packet.
     static task automatic run_generator(bit balanced, longint stop_parks_at, longint stop_all_at);
       int slice, slot, child, park_slot;
@@ -1218,6 +1333,14 @@
           generate_stray();
           continue;
         end
+        if (!balanced && reserved_percent > 0 && $urandom_range(0, 99) < reserved_percent) begin
+          send_beat(KIND_RESERVED, $urandom_range(0, 255), 0, 0, 0, 256'h0);
+          continue;
+        end
+        if (!balanced && busy_park_percent > 0 && $urandom_range(0, 99) < busy_park_percent) begin
+          generate_busy_park();
+          continue;
+        end
         found_retransmit = 0;
         found_park = 0;
         // a retransmit whose slot expires soon goes ahead of the mix
@@ -1251,25 +1374,34 @@
       power_on();
       configure(256, 6, 2, 2, 4, 1, 2);
       plan_clear();
+      // Reserved beats and parks to busy slots give MALFORMED and
+      // PARKS_DROPPED events for the counter reads in traffic.
       if (!balanced) begin
-        random_ready  = 1;
-        stray_percent = 3;
-        empty_percent = 5;
+        random_ready      = 1;
+        stray_percent     = 3;
+        empty_percent     = 5;
+        reserved_percent  = 1;
+        busy_park_percent = 1;
       end
       start = cycle + 1500;
       stop  = start + window;
       fork
         run_generator(balanced, stop, stop + 12000);
       join_none
-      wait_edge(start);
-      measuring = 1;
-      if (balanced) $display("FIGURE workload_start_ns %0d", longint'($realtime));
-      else $display("FIGURE random_start_ns %0d", longint'($realtime));
-      wait_edge(stop);
-      measuring = 0;
-      if (balanced) $display("FIGURE workload_end_ns %0d", longint'($realtime));
-      else $display("FIGURE random_end_ns %0d", longint'($realtime));
-      wait (generator_busy == 0);
+      fork
+        begin
+          wait_edge(start);
+          measuring = 1;
+          if (balanced) $display("FIGURE workload_start_ns %0d", longint'($realtime));
+          else $display("FIGURE random_start_ns %0d", longint'($realtime));
+          wait_edge(stop);
+          measuring = 0;
+          if (balanced) $display("FIGURE workload_end_ns %0d", longint'($realtime));
+          else $display("FIGURE random_end_ns %0d", longint'($realtime));
+          wait (generator_busy == 0);
+        end
+        if (!balanced) reads_in_traffic();
+      join
       random_ready  = 0;
       partial_ready = 1;
       nack_ready    = 1;
@@ -1278,7 +1410,8 @@
       at("after workload");
       check_idle_status();
       at("after workload");
-      check_counters();
+      if (balanced) check_counters();
+      else check_counter_totals();
       if (balanced) begin
         $display("FIGURE beats_per_kcycle %0d", measure_beats * 1000 / measure_cycles);
         if (bench_idle != 0) fail($sformatf("the balanced generator idled %0d cycles", bench_idle));
@@ -1293,6 +1426,71 @@
                partial_transfers, nack_transfers);
     endtask
 
+    // Counter reads at random edges while the generator runs: single reads,
+    // two back to back and reads that get the ERROR response.
+    static task automatic reads_in_traffic();
+      int sizes[7] = '{0, 1, 3, 4, 5, 6, 7};
+      logic [31:0] value;
+      bit error;
+      foreach (traffic_total[i]) begin
+        traffic_total[i] = 0;
+        traffic_reads[i] = 0;
+      end
+      wait_cycles(20);
+      at("reads in traffic");
+      while (generator_busy) begin
+        int index, other, choice;
+        wait_cycles($urandom_range(0, 40));
+        index  = $urandom_range(0, COUNTERS - 1);
+        other  = $urandom_range(0, COUNTERS - 1);
+        choice = $urandom_range(0, 9);
+        if (choice < 6) begin
+          ahb_read(REG_COUNTER0 + 4 * index, value);
+          if (value[31:16] !== 16'h0) fail($sformatf("counter %s reads %h", COUNTER_NAME[index], value));
+          traffic_total[index] += int'(value[15:0]);
+          traffic_reads[index]++;
+        end else if (choice < 9) begin
+          burst.delete();
+          burst_add(0, REG_COUNTER0 + 4 * index);
+          burst_add(0, REG_COUNTER0 + 4 * other);
+          ahb_burst(cycle + 2);
+          foreach (burst[i]) begin
+            int read;
+            read = i == 0 ? index : other;
+            if (burst[i].error || burst[i].rdata[31:16] !== 16'h0)
+              fail($sformatf("counter %s reads %h, error %0d", COUNTER_NAME[read], burst[i].rdata, burst[i].error));
+            traffic_total[read] += int'(burst[i].rdata[15:0]);
+            traffic_reads[read]++;
+          end
+        end else begin
+          int size;
+          size = sizes[$urandom_range(0, 6)];
+          ahb_transfer(0, REG_COUNTER0 + 4 * index, 32'h0, value, error, size);
+          if (!error) fail($sformatf("read of %s with size %0d answered OKAY", COUNTER_NAME[index], size));
+        end
+      end
+    endtask
+
+    // Each counter's reads in traffic plus its final count against the
+    // model's event total, which must be exact. Single reads are not
+    // compared: the model counts a partial at its last beat and some other
+    // events a few edges away from the engine, so a read in traffic may
+    // take an event that the model gives to the next read.
+    static task automatic check_counter_totals();
+      logic [31:0] value;
+      for (int i = 0; i < COUNTERS; i++) begin
+        ahb_read(REG_COUNTER0 + 4 * i, value);
+        if (value[31:16] !== 16'h0) fail($sformatf("counter %s reads %h", COUNTER_NAME[i], value));
+        traffic_total[i] = (traffic_total[i] + int'(value[15:0])) & 16'hFFFF;
+        if (model.event_slack(i) != 0)
+          fail($sformatf("%s: the model has no exact total (slack %0d)", COUNTER_NAME[i], model.event_slack(i)));
+        if (traffic_total[i] != model.event_total(i))
+          fail($sformatf("%s: %0d reads and the final count add up to %0d, expected %0d", COUNTER_NAME[i],
+                         traffic_reads[i], traffic_total[i], model.event_total(i)));
+        $display("  %s: %0d reads, %0d events", COUNTER_NAME[i], traffic_reads[i], traffic_total[i]);
+      end
+    endtask
+
     // Idle run
 
     static task automatic test_idle();
@@ -1711,7 +1909,7 @@
       int slot, child, epoch;
       logic [63:0] bitmap;
       logic [1023:0] partial, contribution;
-      logic [31:0] accepted_before, accepted_after, dropped_after, dropped_before;
+      logic [31:0] accepted, dropped;
       longint final_edge;
       logic [1023:0] merged;
 
@@ -1724,8 +1922,9 @@
       contribution = random_contribution();
       for (int b = 0; b < 4; b++) merged[256*b +: 256] = merge_beat(partial[256*b +: 256], contribution[256*b +: 256]);
 
-      ahb_read(REG_COUNTER0 + 4 * CNT_RETRANSMITS_ACCEPTED, accepted_before);
-      ahb_read(REG_COUNTER0 + 4 * CNT_RETRANSMITS_DROPPED, dropped_before);
+      // both counters cleared
+      ahb_write(REG_COUNTER0 + 4 * CNT_RETRANSMITS_ACCEPTED, 0);
+      ahb_write(REG_COUNTER0 + 4 * CNT_RETRANSMITS_DROPPED, 0);
       clear_monitors();
       wait_after_pulse(6);
       send_park(slot, epoch, bitmap, partial);
@@ -1737,8 +1936,8 @@
       send_retransmit(slot, child, epoch, contribution);
       wait_cycles(200);
 
-      ahb_read(REG_COUNTER0 + 4 * CNT_RETRANSMITS_ACCEPTED, accepted_after);
-      ahb_read(REG_COUNTER0 + 4 * CNT_RETRANSMITS_DROPPED, dropped_after);
+      ahb_read(REG_COUNTER0 + 4 * CNT_RETRANSMITS_ACCEPTED, accepted);
+      ahb_read(REG_COUNTER0 + 4 * CNT_RETRANSMITS_DROPPED, dropped);
       if (packets.size() != 1) begin
         fail($sformatf("R1 %0d missing, offset %0d: %0d partial packets for one park", missing, offset, packets.size()));
         return;
@@ -1746,11 +1945,11 @@
       if (nacks.size() != missing) begin
         fail($sformatf("R1 %0d missing, offset %0d: %0d NACK words, expected %0d", missing, offset, nacks.size(), missing));
       end
-      if (accepted_after - accepted_before == 1) begin
+      if (accepted == 1) begin
         if (packets[0].data !== merged) fail($sformatf("R1 %0d/%0d: accepted, but the partial is not merged", missing, offset));
         if (packets[0].abandoned != (missing == 2))
           fail($sformatf("R1 %0d/%0d: accepted, abandoned flag %0d", missing, offset, packets[0].abandoned));
-      end else if (dropped_after - dropped_before == 1) begin
+      end else if (dropped == 1) begin
         if (offset <= -8) fail($sformatf("R1 %0d/%0d: retransmit dropped although it arrived well before the expiry", missing, offset));
         if (packets[0].data !== partial) fail($sformatf("R1 %0d/%0d: dropped, but the partial changed", missing, offset));
         if (!packets[0].abandoned) fail($sformatf("R1 %0d/%0d: dropped, but the slot was not abandoned", missing, offset));
@@ -2519,6 +2718,7 @@
       logic [63:0] out;
       $display("jtag_trst_n alone in mid-traffic");
       configure(256, 6, 2, 2, 4, 1, 1);
+      clear_counters();
       plan_clear();
       fork
         run_generator(0, cycle + 3000, cycle + 9000);
@@ -3020,7 +3220,7 @@
       wait_cycles(2);
       ahb_expect(REG_RETRY_INTERVAL, 32'h55);
 
-      // counters count and clear on write
+      // count and read clear
       configure(64, 4, 8, 4, 15, 16, 3);
       plan_clear();
       at("register traffic");
@@ -3029,11 +3229,28 @@
       wait_cycles(20);
       at("after traffic");
       check_counters();
+      for (int i = 0; i < COUNTERS; i++) ahb_expect(REG_COUNTER0 + 4 * i, 0);
+
+      // write clear of one counter
+      at("second register traffic");
+      short_traffic();
+      send_beat(KIND_RESERVED, 5, 0, 0, 0, 256'h0);
+      wait_cycles(20);
+      at("after second traffic");
       ahb_write(REG_COUNTER0 + 4 * CNT_PARKS_ACCEPTED, 32'h1234);
       ahb_expect(REG_COUNTER0 + 4 * CNT_PARKS_ACCEPTED, 0);
       ahb_expect(REG_COUNTER0 + 4 * CNT_PARTIALS_OUT, 4);
+      check_counters();
       ahb_read(REG_ACCEPT_STAMP, value);
       if (value == 0) fail("ACCEPT_STAMP not updated by accepted retransmits");
+
+      // counter reads
+      read_edge_sweeps();
+      read_pair_sweeps();
+      read_write_sweeps();
+      read_error_sweeps();
+      read_behind_bist();
+      read_after_reset();
     endtask
 
     static task automatic check_write(int address, logic [31:0] value, logic [31:0] expected);
@@ -3043,6 +3260,517 @@
         fail($sformatf("model keeps %0d for %h", model.config_value(address), address));
     endtask
 
+    // Counter reads
+
+    // Each counter read case starts from rst_n, with the bench's port state
+    // as after power-on.
+    static task automatic reset_for_case();
+      random_ready  = 0;
+      partial_gate  = 0;
+      partial_ready = 1;
+      nack_ready    = 1;
+      pulse_rst_n(8);
+      abort_traffic = 0;
+      clear_monitors();
+      plan_clear();
+      wait_cycles(6);
+    endtask
+
+    // The queue driver must be idle, since both drive the bus.
+    static task automatic ahb_burst(longint first_edge);
+      while (ahb_completed < ahb_tickets) @(negedge clk);
+      burst_edge    = first_edge;
+      burst_pending = 1;
+      while (burst_pending) @(negedge clk);
+    endtask
+
+    static function automatic void burst_add(bit write, int address, logic [31:0] wdata = 32'h0, int size = 2);
+      burst_t transfer;
+      transfer.write        = write;
+      transfer.address      = address;
+      transfer.wdata        = wdata;
+      transfer.size         = size;
+      transfer.rdata        = '0;
+      transfer.error        = 0;
+      transfer.address_edge = 0;
+      burst.push_back(transfer);
+    endfunction
+
+    // counted read of a point
+    static function automatic void burst_counted(int index, int mode, int point);
+      int sizes[7] = '{0, 1, 3, 4, 5, 6, 7};
+      burst.delete();
+      if (mode == READ_WRITE) burst_add(1, REG_COUNTER0 + 4 * index, 32'hFFFF_FFFF);
+      burst_add(0, REG_COUNTER0 + 4 * index, 32'h0, mode == READ_ERROR ? sizes[point % 7] : 2);
+      if (mode == READ_PAIR) burst_add(0, REG_COUNTER0 + 4 * index);
+    endfunction
+
+    static function automatic longint burst_start(int mode, longint read_edge);
+      return mode == READ_WRITE ? read_edge - 1 : read_edge;
+    endfunction
+
+    static function automatic void record_burst(int index, int mode, int point);
+      int counted;
+      counted = mode == READ_WRITE ? 1 : 0;
+      foreach (burst[i]) begin
+        if (burst[i].error != (mode == READ_ERROR && i == counted))
+          fail($sformatf("%s of %s, point %0d: transfer %0d has error response %0d", READ_MODE_NAME[mode],
+                         COUNTER_NAME[index], point, i, burst[i].error));
+        if (!burst[i].write && !burst[i].error && burst[i].rdata[31:16] !== 16'h0)
+          fail($sformatf("counter %s reads %h", COUNTER_NAME[index], burst[i].rdata));
+      end
+      sweep_value[index][point][0] = mode == READ_ERROR ? 0 : int'(burst[counted].rdata[15:0]);
+      sweep_value[index][point][1] = mode == READ_PAIR ? int'(burst[1].rdata[15:0]) : 0;
+    endfunction
+
+    static task automatic quiet_reads(int index, int point);
+      logic [31:0] value;
+      ahb_read(REG_COUNTER0 + 4 * index, value);
+      sweep_value[index][point][2] = int'(value[15:0]);
+      ahb_read(REG_COUNTER0 + 4 * index, value);
+      sweep_value[index][point][3] = int'(value[15:0]);
+    endtask
+
+    // beat taken at edge target
+    static task automatic beat_at(longint target, int kind, int slot, int child, int beat, int epoch,
+                                  logic [255:0] data);
+      beat_t entry;
+      wait_sent();
+      do @(posedge clk); while (cycle < target - 1);
+      if (cycle != target - 1) fail($sformatf("beat due at edge %0d queued at edge %0d", target, cycle));
+      entry.kind  = kind;
+      entry.slot  = slot;
+      entry.child = child;
+      entry.beat  = beat;
+      entry.epoch = epoch;
+      entry.data  = data;
+      beat_queue.push_back(entry);
+      beats_queued++;
+    endtask
+
+    // port events per counter
+    static task automatic port_prepare(int index);
+      int slice;
+      slice = index % 4;
+      case (index)
+        CNT_RETRANSMITS_ACCEPTED: begin
+          if (!pick_park(slice, port_slot)) fail("no free slot");
+          send_park(port_slot, 16'h5A00 + port_slot, 64'h1 << 33, random_partial());
+          wait_sent();
+          wait_cycles(20);
+        end
+        CNT_PARTIALS_OUT: begin
+          longint start;
+          if (!pick_park(slice, port_slot)) fail("no free slot");
+          partial_release = 64'h7FFF_FFFF_FFFF_FFFF;
+          partial_gate    = 1;
+          send_park(port_slot, 16'h5B00 + port_slot, 64'h0, random_partial());
+          start = cycle;
+          while (partial_valid !== 1'b1 && cycle - start < 200) @(negedge clk);
+          if (partial_valid !== 1'b1) fail("no partial for an empty park");
+        end
+        CNT_PARKS_ACCEPTED, CNT_RETRANSMITS_DROPPED: begin
+          if (!pick_park(slice, port_slot)) fail("no free slot");
+        end
+        default: ;
+      endcase
+    endtask
+
+    // deciding beat at edge target
+    static task automatic port_fire(int index, longint target);
+      int beats, kind, beat, child, epoch;
+      bit park;
+      logic [255:0] data;
+      if (index == CNT_PARTIALS_OUT) begin
+        if (target < 0) begin
+          partial_release = 0;
+          wait_cycles(2);
+        end else begin
+          partial_release = target;
+          do @(posedge clk); while (cycle < target);
+          if (cycle != target || partial_ready !== 1'b1 || partial_valid !== 1'b1 || partial_beat !== 2'd0)
+            fail($sformatf("partial beat 0 due at edge %0d not taken there", target));
+        end
+        partial_gate = 0;
+        return;
+      end
+
+      // packet beats
+      park  = index == CNT_PARKS_ACCEPTED || index == CNT_PARKS_DROPPED;
+      beats = index == CNT_MALFORMED ? 1 : park ? 5 : 4;
+      child = index == CNT_RETRANSMITS_ACCEPTED ? 33 : 5;
+      epoch = park ? 16'h5C00 + port_slot : 16'h5A00 + port_slot;
+      for (int b = 0; b < beats; b++) begin
+        if (park) begin
+          kind = b == 0 ? KIND_PARK_HEAD : KIND_PARK_DATA;
+          beat = b == 0 ? 0 : b - 1;
+          data = b == 0 ? 256'h0 : {8{random_fp32()}};
+        end else begin
+          kind = index == CNT_MALFORMED ? KIND_RESERVED : KIND_RETRANSMIT;
+          beat = b;
+          data = {8{random_bf16(), 16'h0}};
+        end
+        if (b == 0 && target >= 0) beat_at(target, kind, port_slot, child, beat, epoch, data);
+        else send_beat(kind, port_slot, child, beat, epoch, data);
+      end
+      wait_sent();
+      if (target >= 0 && last_contrib_cycle != target + beats - 1)
+        fail($sformatf("packet due from edge %0d ended at edge %0d", target, last_contrib_cycle));
+    endtask
+
+    // one sweep point
+    static task automatic port_point(int index, int mode, int offset, int point);
+      longint event_edge, read_edge;
+
+      // two events well ahead
+      for (int i = 0; i < 2; i++) begin
+        port_prepare(index);
+        port_fire(index, -1);
+      end
+      wait_cycles(60);
+
+      // event and counted read
+      port_prepare(index);
+      event_edge = cycle + 24;
+      read_edge  = event_edge + offset;
+      burst_counted(index, mode, point);
+      fork
+        port_fire(index, event_edge);
+        ahb_burst(burst_start(mode, read_edge));
+      join
+
+      wait_cycles(60);
+      record_burst(index, mode, point);
+      quiet_reads(index, point);
+    endtask
+
+    static task automatic port_sweep(int index, int mode);
+      int busy;
+      logic [31:0] unused;
+      at($sformatf("%s, %s", COUNTER_NAME[index], READ_MODE_NAME[mode]));
+      configure(1024, 127, 8, 4, 15, 1, 0);
+      busy = 2 * 64 + 60;
+      if (index == CNT_PARKS_DROPPED) begin
+        send_park(busy, 16'h5D00, 64'h1 << 40, random_partial());
+        port_slot = busy;
+      end
+      wait_sent();
+      wait_cycles(60);
+      ahb_read(REG_COUNTER0 + 4 * index, unused);
+
+      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
+        port_point(index, mode, offset, offset - SWEEP_FIRST);
+      if (index == CNT_PARKS_DROPPED) send_retransmit(busy, 40, 16'h5D00, random_contribution());
+      wait_drained(2000);
+      check_sweep(index, mode, 1, 2);
+    endtask
+
+    // Four slots, one per slice, in one row. The first expiry makes a request
+    // for each, issued, or held once the children are on hold; the second
+    // abandons all four at once.
+    static function automatic int walk_child(bit held, int point, int slice);
+      return held ? 8 + slice : (4 * point + slice) % 64;
+    endfunction
+
+    static task automatic walk_point(bit held, int mode, int offset, int point);
+      int request_index, slot;
+      longint first_pulse;
+      request_index = held ? CNT_NACKS_HELD : CNT_NACKS_ISSUED;
+
+      // parks due next pulse
+      wait_after_pulse(8);
+      for (int k = 0; k < 4; k++)
+        send_park(k * 64 + 16 + point, 16'h5E00 + 64 * held + point, 64'h1 << walk_child(held, point, k),
+                  random_partial());
+      wait_sent();
+      first_pulse = next_pulse;
+      for (int k = 0; k < 4; k++) begin
+        slot = k * 64 + 16 + point;
+        if (model.slots[slot].due_low != model.pulse + 1 || model.slots[slot].due_high != model.pulse + 1)
+          fail($sformatf("slot %0d not due at the next pulse", slot));
+      end
+
+      // reads against both expiries
+      burst_counted(request_index, mode, point);
+      ahb_burst(first_pulse + offset);
+      record_burst(request_index, mode, point);
+      burst_counted(CNT_ABANDONED, mode, point);
+      ahb_burst(first_pulse + model.tick_period + offset);
+      record_burst(CNT_ABANDONED, mode, point);
+
+      wait_drained(2000);
+      quiet_reads(request_index, point);
+      quiet_reads(CNT_ABANDONED, point);
+    endtask
+
+    static task automatic walk_sweep(bit held, int mode);
+      logic [31:0] unused;
+      at($sformatf("%s, %s", held ? "NACKS_HELD" : "NACKS_ISSUED", READ_MODE_NAME[mode]));
+      configure(128, 1, 1, 15, 1, held ? 1000 : 1, 0);
+
+      // children on hold
+      if (held) begin
+        wait_after_pulse(8);
+        for (int k = 0; k < 4; k++) send_park(k * 64 + 15, 16'h5F00 + k, 64'h1 << walk_child(1, 0, k), random_partial());
+        wait_drained(2000);
+      end
+      ahb_read(REG_COUNTER0 + 4 * (held ? CNT_NACKS_HELD : CNT_NACKS_ISSUED), unused);
+      ahb_read(REG_COUNTER0 + 4 * CNT_ABANDONED, unused);
+
+      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
+        walk_point(held, mode, offset, offset - SWEEP_FIRST);
+      check_sweep(held ? CNT_NACKS_HELD : CNT_NACKS_ISSUED, mode, 4, 0);
+      check_sweep(CNT_ABANDONED, mode, 4, 0);
+    endtask
+
+    // Each event shows in exactly one read. Moved later, the counted read
+    // takes a share that only grows, from none to all; the second read of a
+    // pair takes each event at exactly one point.
+    static function automatic void check_sweep(int index, int mode, int events, int base);
+      int counted_before, both_before, second_total, second_most, first_offset;
+      string name;
+      name = $sformatf("%s, %s", COUNTER_NAME[index], READ_MODE_NAME[mode]);
+      counted_before = 0;
+      both_before    = 0;
+      second_total   = 0;
+      second_most    = 0;
+      first_offset   = SWEEP_LAST + 1;
+      for (int p = 0; p < SWEEP_POINTS; p++) begin
+        int offset, counted, second, quiet, after;
+        offset  = SWEEP_FIRST + p;
+        counted = sweep_value[index][p][0] - base;
+        second  = sweep_value[index][p][1];
+        quiet   = sweep_value[index][p][2];
+        after   = sweep_value[index][p][3];
+        if (after != 0) fail($sformatf("%s, offset %0d: %0d left after a read", name, offset, after));
+        if (mode == READ_ERROR) begin
+          if (quiet != base + events)
+            fail($sformatf("%s, offset %0d: %0d after the ERROR read, expected %0d", name, offset, quiet, base + events));
+          continue;
+        end
+        if (counted < 0 || counted + second + quiet != events)
+          fail($sformatf("%s, offset %0d: reads %0d, %0d and %0d for %0d events and %0d before",
+                         name, offset, counted + base, second, quiet, events, base));
+        if (counted < counted_before || counted + second < both_before)
+          fail($sformatf("%s, offset %0d: a later read took fewer events (%0d, %0d)", name, offset, counted, second));
+        if (second > 4) fail($sformatf("%s, offset %0d: the second read took %0d events", name, offset, second));
+        if (p == 0 && counted + second != 0)
+          fail($sformatf("%s: a read ahead of the events took %0d", name, counted + second));
+        if (p == SWEEP_POINTS - 1 && counted != events)
+          fail($sformatf("%s: a read %0d edges after the events took %0d of %0d", name, offset, counted, events));
+        if (counted > 0 && first_offset > SWEEP_LAST) first_offset = offset;
+        counted_before = counted;
+        both_before    = counted + second;
+        second_total  += second;
+        if (second > second_most) second_most = second;
+      end
+      if (mode == READ_PAIR && second_total != events)
+        fail($sformatf("%s: the second reads took %0d events over the sweep, expected %0d", name, second_total, events));
+      if (mode == READ_PAIR)
+        $display("  %s: the first read holds the events from %0d edges after the deciding edge on, the second read up to %0d",
+                 name, first_offset, second_most);
+      else if (mode != READ_ERROR)
+        $display("  %s: the read holds the event from %0d edges after the deciding edge on", name, first_offset);
+    endfunction
+
+    static task automatic read_edge_sweeps();
+      int sweep[6] = '{CNT_MALFORMED, CNT_RETRANSMITS_DROPPED, CNT_RETRANSMITS_ACCEPTED, CNT_PARKS_ACCEPTED,
+                       CNT_PARKS_DROPPED, CNT_PARTIALS_OUT};
+      reset_for_case();
+      $display("one read swept across an event");
+      foreach (sweep[i]) port_sweep(sweep[i], READ_SINGLE);
+      walk_sweep(0, READ_SINGLE);
+      walk_sweep(1, READ_SINGLE);
+    endtask
+
+    static task automatic read_pair_sweeps();
+      int sweep[4] = '{CNT_MALFORMED, CNT_RETRANSMITS_DROPPED, CNT_PARKS_ACCEPTED, CNT_PARTIALS_OUT};
+      reset_for_case();
+      $display("two reads back to back swept across events");
+      foreach (sweep[i]) port_sweep(sweep[i], READ_PAIR);
+      walk_sweep(0, READ_PAIR);
+      walk_sweep(1, READ_PAIR);
+    endtask
+
+    // events in five counters
+    static task automatic port_events();
+      for (int i = 0; i < 3; i++) send_beat(KIND_RESERVED, 0, 0, 0, 0, 256'h0);
+      for (int i = 0; i < 2; i++) send_park(1 * 64 + 50 + i, 16'h5900 + i, 64'h0, random_partial());
+      send_retransmit(2 * 64 + 50, 7, 16'h5910, random_contribution());
+      wait_sent();
+      wait_cycles(60);
+    endtask
+
+    static task automatic read_write_sweeps();
+      int written, read;
+      reset_for_case();
+      $display("a write's data phase and a read's address phase at one edge");
+      port_sweep(CNT_MALFORMED, READ_WRITE);
+      port_sweep(CNT_PARKS_ACCEPTED, READ_WRITE);
+      port_sweep(CNT_PARTIALS_OUT, READ_WRITE);
+
+      // write one counter, read another
+      for (int i = 0; i < 3; i++) begin
+        written = i == 0 ? CNT_MALFORMED : i == 1 ? CNT_PARKS_ACCEPTED : CNT_RETRANSMITS_DROPPED;
+        read    = i == 0 ? CNT_PARKS_ACCEPTED : i == 1 ? CNT_MALFORMED : CNT_PARTIALS_OUT;
+        at($sformatf("write %s, read %s", COUNTER_NAME[written], COUNTER_NAME[read]));
+        port_events();
+        burst.delete();
+        burst_add(1, REG_COUNTER0 + 4 * written, 32'h1);
+        burst_add(0, REG_COUNTER0 + 4 * read);
+        ahb_burst(cycle + 4);
+        if (burst[0].error || burst[1].error) fail("error response in a write and read at one edge");
+        model.check_counter(read, burst[1].rdata);
+        check_counters();
+      end
+    endtask
+
+    static task automatic read_error_sweeps();
+      logic [31:0] value;
+      bit error;
+      int sizes[7] = '{0, 1, 3, 4, 5, 6, 7};
+      reset_for_case();
+      $display("reads with the ERROR response");
+      port_sweep(CNT_MALFORMED, READ_ERROR);
+      port_sweep(CNT_RETRANSMITS_DROPPED, READ_ERROR);
+
+      // reads that take nothing
+      at("reads that take nothing");
+      configure(64, 4, 8, 4, 15, 16, 3);
+      short_traffic();
+      port_events();
+      for (int i = 0; i < COUNTERS; i++) begin
+        ahb_transfer(0, REG_COUNTER0 + 4 * i, 32'h0, value, error, 2, 0);
+        ahb_transfer(0, REG_COUNTER0 + 4 * i, 32'h0, value, error, 2, 1);
+        foreach (sizes[s]) begin
+          ahb_transfer(0, REG_COUNTER0 + 4 * i, 32'h0, value, error, sizes[s]);
+          if (!error) fail($sformatf("read of %s with size %0d answered OKAY", COUNTER_NAME[i], sizes[s]));
+        end
+      end
+      check_counters();
+
+      // restart by the accepted reads
+      at("after the accepted reads");
+      check_counters();
+    endtask
+
+    // A read presented during rst_n is taken at the first edge with
+    // ahb_hreadyout high, with a second read behind it. Reserved beats wait
+    // at the port from the release on.
+    static task automatic read_after_reset();
+      longint release_edge;
+      reset_for_case();
+      $display("a read at the first edge after rst_n");
+      for (int index = 0; index < COUNTERS; index++) begin
+        at($sformatf("%s read after rst_n", COUNTER_NAME[index]));
+
+        // traffic, then rst_n
+        configure(256, 6, 2, 2, 4, 1, 1);
+        plan_clear();
+        fork
+          run_generator(0, cycle + 100000, cycle + 100000);
+        join_none
+        wait_cycles($urandom_range(600, 1200));
+        @(negedge clk);
+        #(period_ns / 4.0);
+        rst_n = 1'b0;
+        rst_n_asserted();
+        wait (generator_busy == 0);
+
+        // reads and beats waiting
+        burst.delete();
+        burst_add(0, REG_COUNTER0 + 4 * index);
+        burst_add(0, REG_COUNTER0 + 4 * index);
+        fork
+          ahb_burst(cycle + 2);
+          begin
+            repeat (8) @(posedge clk);
+            @(negedge clk);
+            rst_n = 1'b1;
+            reset_release_cycle = cycle;
+            abort_traffic = 0;
+            for (int i = 0; i < 6; i++) send_beat(KIND_RESERVED, 0, 0, 0, 0, 256'h0);
+          end
+        join
+        release_edge = reset_release_cycle + 1;
+        if (burst[0].address_edge > release_edge + 3)
+          fail($sformatf("first read taken at edge %0d after rst_n rose", burst[0].address_edge - release_edge + 1));
+        if (burst[0].error || burst[1].error) fail("error response to a read after rst_n");
+
+        // events since the release
+        wait_sent();
+        wait_cycles(60);
+        record_burst(index, READ_PAIR, 0);
+        quiet_reads(index, 0);
+        if (model.event_slack(index) != 0) fail("the model has no exact count");
+        if (sweep_value[index][0][0] + sweep_value[index][0][1] + sweep_value[index][0][2] != model.event_total(index) ||
+            sweep_value[index][0][3] != 0)
+          fail($sformatf("reads %0d, %0d, %0d and %0d after rst_n, for %0d events", sweep_value[index][0][0],
+                         sweep_value[index][0][1], sweep_value[index][0][2], sweep_value[index][0][3],
+                         model.event_total(index)));
+        $display("  %s: reads %0d, %0d and %0d, first read at edge %0d after rst_n rose", COUNTER_NAME[index],
+                 sweep_value[index][0][0], sweep_value[index][0][1], sweep_value[index][0][2],
+                 burst[0].address_edge - release_edge + 1);
+        set_tick_period(64);
+        wait_drained(1000);
+      end
+    endtask
+
+    static task automatic read_behind_bist();
+      bit previous;
+      logic [31:0] status, quiet, after;
+      longint start;
+      int count_before, first, second;
+      reset_for_case();
+      $display("reads held behind a BIST run");
+      configure(64, 4, 8, 4, 15, 16, 3);
+      short_traffic();
+      port_events();
+      count_before = model.event_total(CNT_MALFORMED);
+
+      // reads held by the run
+      tap_set_request(0, previous);
+      tap_set_request(1, previous);
+      start = cycle;
+      while (contrib_ready === 1'b1 && cycle - start < 200) @(posedge clk);
+      if (contrib_ready === 1'b1) begin
+        fail("no BIST run started");
+        return;
+      end
+      ticker_on = 0;
+      model.bist();
+      send_beat(KIND_RESERVED, 0, 0, 0, 0, 256'h0);
+      burst.delete();
+      burst_add(0, REG_STATUS);
+      burst_add(0, REG_COUNTER0 + 4 * CNT_MALFORMED);
+      burst_add(0, REG_COUNTER0 + 4 * CNT_MALFORMED);
+      ahb_burst(cycle + 2);
+
+      at("after the BIST run");
+      foreach (burst[i]) if (burst[i].error) fail($sformatf("error response to transfer %0d behind the run", i));
+      if (!burst[0].rdata[0]) fail("STATUS did not show the run");
+      if (burst[1].address_edge - burst[0].address_edge < 100)
+        fail($sformatf("read taken %0d edges after a data phase in the run", burst[1].address_edge - burst[0].address_edge));
+      first  = int'(burst[1].rdata);
+      second = int'(burst[2].rdata);
+      wait_sent();
+      wait_cycles(60);
+      ahb_read(REG_COUNTER0 + 4 * CNT_MALFORMED, quiet);
+      ahb_read(REG_COUNTER0 + 4 * CNT_MALFORMED, after);
+      if (first < count_before || first > count_before + 1 || first + second + int'(quiet) != count_before + 1 || after != 0)
+        fail($sformatf("MALFORMED reads %0d, %0d, %0d and %0d after the run, %0d before it and one beat waiting",
+                       first, second, quiet, after, count_before));
+      $display("  MALFORMED: reads %0d, %0d and %0d, the first taken %0d edges after the data phase began", first,
+               second, quiet, burst[1].address_edge - burst[0].address_edge);
+      tap_read_status(status);
+      if (status[1:0] !== 2'b11) fail($sformatf("MBIST status %h after the run", status));
+      ahb_write(REG_TICK, 0);
+
+      // counts kept through the run
+      check_counters();
+      check_counters();
+    endtask
+
     // Merge arithmetic against known sums
 
     static function automatic void check_arithmetic();
