diff --git a/tb/snr_engine_tb.sv b/tb/snr_engine_tb.sv
index 600bd9a..92a0d84 100644
--- a/tb/snr_engine_tb.sv
+++ b/tb/snr_engine_tb.sv
@@ -183,6 +183,16 @@ module snr_engine_tb;
     return bench_errors + model.errors;
   endfunction
 
+  // ERROR_SEEN of every STATUS read that the slave accepts, against the model
+  function automatic void status_returned(logic [31:0] value, bit error);
+    int expected;
+    expected = model.status_value(value);
+    if (error)
+      fail("STATUS read with ahb_hsize 2 got the ERROR response");
+    else if (expected >= 0 && value[STATUS_ERROR_SEEN] !== expected[0])
+      fail($sformatf("STATUS reads %h, ERROR_SEEN expected %0d", value, expected));
+  endfunction
+
   task automatic finish_run();
     if (finished) return;
     finished = 1;
@@ -532,6 +542,8 @@ module snr_engine_tb;
         end
         ahb_rdata_of[command.ticket] = ahb_hrdata;
         ahb_error_of[command.ticket] = error_seen;
+        if (!command.write && command.address == REG_STATUS && command.size == 2 && reset_count == epoch_at_start)
+          status_returned(ahb_hrdata, error_seen);
         if (command.write && !error_seen && reset_count == epoch_at_start)
           register_written(command.address, command.wdata, cycle);
         @(negedge clk);
@@ -604,6 +616,8 @@ module snr_engine_tb;
         if (i > 0) begin
           burst[i - 1].rdata = ahb_hrdata;
           burst[i - 1].error = ahb_hresp === 1'b1;
+          if (!burst[i - 1].write && burst[i - 1].address == REG_STATUS && burst[i - 1].size == 2)
+            status_returned(ahb_hrdata, burst[i - 1].error);
           if (burst[i - 1].write && ahb_hresp !== 1'b1)
             register_written(burst[i - 1].address, burst[i - 1].wdata, cycle);
         end
@@ -640,9 +654,18 @@ module snr_engine_tb;
   int           sweep_value[COUNTERS][SWEEP_POINTS][4];
   int           port_slot = 0;
 
+  // ERROR_SEEN sweeps: per point bit 2 of two STATUS reads back to back, the
+  // event's counter read behind them, and the STATUS and counter reads after
+  localparam int FLAG_FIRST  = -2;
+  localparam int FLAG_LAST   = 12;
+  localparam int FLAG_POINTS = FLAG_LAST - FLAG_FIRST + 1;
+
+  int           flag_value[FLAG_POINTS][5];
+
   // reads in random traffic
   int           traffic_total[COUNTERS];
   int           traffic_reads[COUNTERS];
+  int           traffic_status_reads = 0;
 
   // ---------------------------------------------------------------------------
   // TAP driver and state tracker
@@ -1109,10 +1132,18 @@ module snr_engine_tb;
       wait_cycles(16);
     endtask
 
+    // ERROR_SEEN is left to the model.
     static task automatic check_idle_status();
       logic [31:0] status;
       ahb_read(REG_STATUS, status);
-      if (status !== 32'h0) fail($sformatf("STATUS reads %h with every slot free", status));
+      if (status[31:3] !== '0 || status[1:0] !== 2'b00) fail($sformatf("STATUS reads %h with every slot free", status));
+    endtask
+
+    static task automatic expect_error_seen(bit expected);
+      logic [31:0] status;
+      ahb_read(REG_STATUS, status);
+      if (status[STATUS_ERROR_SEEN] !== expected)
+        fail($sformatf("STATUS reads %h, ERROR_SEEN expected %0d", status, expected));
     endtask
 
     // Power-on and resets
@@ -1421,13 +1452,17 @@ module snr_engine_tb;
         $display("FIGURE random_beats_per_kcycle %0d", measure_beats * 1000 / measure_offered);
         $display("random workload: %0d beats in %0d cycles offered, %0d bench idle", measure_beats,
                  measure_offered, bench_idle);
+        $display("ERROR_SEEN: %0d STATUS reads in traffic; of all STATUS reads the model fixed bit 2 of %0d and left %0d open",
+                 traffic_status_reads, model.status_exact, model.status_open);
       end
       $display("workload: %0d transfers, %0d partial beats, %0d NACK words", contrib_transfers,
                partial_transfers, nack_transfers);
     endtask
 
-    // Counter reads at random edges while the generator runs: single reads,
-    // two back to back and reads that get the ERROR response.
+    // Reads at random edges while the generator runs: counter reads alone,
+    // two back to back and with the ERROR response, and STATUS reads alone,
+    // back to back, next to a counter read, with the ERROR response and
+    // writes.
     static task automatic reads_in_traffic();
       int sizes[7] = '{0, 1, 3, 4, 5, 6, 7};
       logic [31:0] value;
@@ -1436,41 +1471,62 @@ module snr_engine_tb;
         traffic_total[i] = 0;
         traffic_reads[i] = 0;
       end
+      traffic_status_reads = 0;
       wait_cycles(20);
       at("reads in traffic");
       while (generator_busy) begin
         int index, other, choice;
+        int pair[2];
         wait_cycles($urandom_range(0, 40));
         index  = $urandom_range(0, COUNTERS - 1);
         other  = $urandom_range(0, COUNTERS - 1);
-        choice = $urandom_range(0, 9);
-        if (choice < 6) begin
-          ahb_read(REG_COUNTER0 + 4 * index, value);
-          if (value[31:16] !== 16'h0) fail($sformatf("counter %s reads %h", COUNTER_NAME[index], value));
-          traffic_total[index] += int'(value[15:0]);
-          traffic_reads[index]++;
-        end else if (choice < 9) begin
+        choice = $urandom_range(0, 13);
+        // one read
+        if (choice < 6 || choice == 10) begin
+          ahb_transfer(0, choice == 10 ? REG_STATUS : REG_COUNTER0 + 4 * index, 32'h0, value, error);
+          traffic_read(choice == 10 ? REG_STATUS : REG_COUNTER0 + 4 * index, value, error);
+        // two back to back
+        end else if (choice < 9 || choice == 11 || choice == 12) begin
+          pair[0] = REG_COUNTER0 + 4 * index;
+          pair[1] = REG_COUNTER0 + 4 * other;
+          if (choice == 11) pair = '{REG_STATUS, REG_STATUS};
+          if (choice == 12) pair[$urandom_range(0, 1)] = REG_STATUS;
           burst.delete();
-          burst_add(0, REG_COUNTER0 + 4 * index);
-          burst_add(0, REG_COUNTER0 + 4 * other);
+          foreach (pair[i]) burst_add(0, pair[i]);
           ahb_burst(cycle + 2);
-          foreach (burst[i]) begin
-            int read;
-            read = i == 0 ? index : other;
-            if (burst[i].error || burst[i].rdata[31:16] !== 16'h0)
-              fail($sformatf("counter %s reads %h, error %0d", COUNTER_NAME[read], burst[i].rdata, burst[i].error));
-            traffic_total[read] += int'(burst[i].rdata[15:0]);
-            traffic_reads[read]++;
-          end
-        end else begin
+          foreach (burst[i]) traffic_read(burst[i].address, burst[i].rdata, burst[i].error);
+        // transfers that get the ERROR response
+        end else if (choice == 9) begin
           int size;
           size = sizes[$urandom_range(0, 6)];
           ahb_transfer(0, REG_COUNTER0 + 4 * index, 32'h0, value, error, size);
           if (!error) fail($sformatf("read of %s with size %0d answered OKAY", COUNTER_NAME[index], size));
+        end else begin
+          int size;
+          bit write;
+          write = $urandom_range(0, 2) == 0;
+          size  = write ? 2 : sizes[$urandom_range(0, 6)];
+          ahb_transfer(write, REG_STATUS, 32'hFFFF_FFFF, value, error, size);
+          if (!error) fail($sformatf("%s STATUS with size %0d answered OKAY", write ? "write to" : "read of", size));
         end
       end
     endtask
 
+    static function automatic void traffic_read(int address, logic [31:0] value, bit error);
+      int index;
+      if (address == REG_STATUS) begin
+        traffic_status_reads++;
+        if (error || value[31:3] !== '0 || value[STATUS_BIST_RUN] !== 1'b0)
+          fail($sformatf("STATUS reads %h, error %0d", value, error));
+        return;
+      end
+      index = model.counter_index(address);
+      if (error || value[31:16] !== 16'h0)
+        fail($sformatf("counter %s reads %h, error %0d", COUNTER_NAME[index], value, error));
+      traffic_total[index] += int'(value[15:0]);
+      traffic_reads[index]++;
+    endfunction
+
     // Each counter's reads in traffic plus its final count against the
     // model's event total, which must be exact. Single reads are not
     // compared: the model counts a partial at its last beat and some other
@@ -1889,19 +1945,22 @@ module snr_engine_tb;
       for (int missing = 1; missing <= 2; missing++)
         for (int offset = -16; offset <= 2; offset++)
           last_acceptance_point(missing, offset);
-      model_resume();
+      // the second child of every two-child park never answers
+      model_resume(1);
     endtask
 
     static function automatic void model_pause();
       model.enabled = 0;
     endfunction
 
-    static task automatic model_resume();
+    // The test tells whether error events came while the model was paused.
+    static task automatic model_resume(bit error_events);
       wait_cycles(100);
       model.clear_slots();
       for (int c = 0; c < 64; c++) model.uncertain[c] = 1;
       model.nack_sequence = nacks.size() > 0 ? (int'(nacks[$].word[63:58]) + 1) & 63 : model.nack_sequence;
       model.enabled = 1;
+      model.resume_error_seen(error_events, cycle);
       clear_counters();
     endtask
 
@@ -1974,6 +2033,7 @@ module snr_engine_tb;
       case_tick_wrap_and_level();
       case_malformed();
       case_cut_every_slot();
+      case_error_flag();
     endtask
 
     // Rule 3 with a backlog. In every slice one slot with 36 missing children
@@ -2075,7 +2135,103 @@ module snr_engine_tb;
       if (packets.size() != 32) fail($sformatf("%0d packets from 32 backlog slots", packets.size()));
       foreach (packets[i])
         if (!packets[i].abandoned) fail($sformatf("backlog slot %0d left complete", packets[i].slot));
-      model_resume();
+      model_resume(1);
+    endtask
+
+    // ERROR_SEEN from each error counter, and from every slice for those
+    // counted in the slices. Accepted parks and retransmits, NACKs and
+    // partials leave it clear.
+    static task automatic case_error_flag();
+      int slot, child;
+      logic [31:0] value;
+      $display("ERROR_SEEN from each error counter and slice");
+      configure(1024, 127, 8, 4, 15, 1, 0);
+      clear_counters();
+      at("ERROR_SEEN before the events");
+      ahb_read(REG_STATUS, value);
+
+      for (int k = 0; k < 4; k++) begin
+        slot  = k * 64 + 45;
+        child = 8 + k;
+        at($sformatf("ERROR_SEEN, park accepted in slice %0d", k));
+        wait_quiet_tick();
+        send_park(slot, 16'h3A00 + k, 64'h1 << child, random_partial());
+        wait_sent();
+        wait_cycles(40);
+        expect_error_seen(0);
+
+        at($sformatf("ERROR_SEEN, PARKS_DROPPED in slice %0d", k));
+        send_park(slot, 16'h3A10 + k, 64'h1 << child, random_partial());
+        error_seen_once();
+
+        at($sformatf("ERROR_SEEN, stale RETRANSMITS_DROPPED in slice %0d", k));
+        send_retransmit(slot, child, 16'h3A10 + k, random_contribution());
+        error_seen_once();
+
+        at($sformatf("ERROR_SEEN, retransmit accepted in slice %0d", k));
+        wait_quiet_tick();
+        send_retransmit(slot, child, 16'h3A00 + k, random_contribution());
+        wait_drained(1000);
+        expect_error_seen(0);
+
+        at($sformatf("ERROR_SEEN, late RETRANSMITS_DROPPED in slice %0d", k));
+        send_retransmit(slot, child, 16'h3A00 + k, random_contribution());
+        error_seen_once();
+      end
+
+      // one NACK at the first expiry, abandoned at the second
+      configure(64, 1, 1, 15, 1, 1, 0);
+      for (int k = 0; k < 4; k++) begin
+        slot  = k * 64 + 46;
+        child = 12 + k;
+        at($sformatf("ERROR_SEEN, NACK issued in slice %0d", k));
+        wait_after_pulse(8);
+        send_park(slot, 16'h3A20 + k, 64'h1 << child, random_partial());
+        wait_sent();
+        while (model.slots[slot].expiries == 0 && cycle - model.last_pulse_cycle < 400) @(negedge clk);
+        wait_edge(model.last_pulse_cycle + 24);
+        expect_error_seen(0);
+
+        at($sformatf("ERROR_SEEN, ABANDONED in slice %0d", k));
+        wait_drained(2000);
+        wait_cycles(20);
+        expect_error_seen(1);
+        expect_error_seen(0);
+      end
+
+      at("ERROR_SEEN, MALFORMED kind 3");
+      send_beat(KIND_RESERVED, 1 * 64 + 7, 0, 0, 0, 256'h0);
+      error_seen_once();
+      at("ERROR_SEEN, MALFORMED data without its header");
+      send_beat(KIND_PARK_DATA, 2 * 64 + 7, 0, 0, 0, random_contribution());
+      error_seen_once();
+      at("ERROR_SEEN, MALFORMED retransmit beat 1 alone");
+      send_beat(KIND_RETRANSMIT, 3 * 64 + 7, 5, 1, 0, random_contribution());
+      error_seen_once();
+      at("ERROR_SEEN, MALFORMED park cut by an empty one");
+      send_park(0 * 64 + 7, 16'h3A30, 64'h1, random_partial(), 3);
+      send_park(0 * 64 + 8, 16'h3A31, 64'h0, random_partial());
+      wait_drained(1000);
+      expect_error_seen(1);
+      expect_error_seen(0);
+
+      // the flag does not count
+      at("ERROR_SEEN, several events between two reads");
+      for (int i = 0; i < 3; i++) send_beat(KIND_RESERVED, i * 64 + 9, 0, 0, 0, 256'h0);
+      send_retransmit(0 * 64 + 9, 1, 16'h3A40, random_contribution());
+      send_retransmit(3 * 64 + 9, 2, 16'h3A41, random_contribution());
+      error_seen_once();
+      at("ERROR_SEEN cases");
+      check_counters();
+    endtask
+
+    // ERROR_SEEN set by the events just sent: the next read returns 1 and
+    // the one after it 0.
+    static task automatic error_seen_once();
+      wait_sent();
+      wait_cycles(40);
+      expect_error_seen(1);
+      expect_error_seen(0);
     endtask
 
     // R11 in every slot: an accepted retransmit cut after one to three beats
@@ -2411,7 +2567,7 @@ module snr_engine_tb;
       model_pause();
       configure(48, 2, 2, 1, 15, 1, 0);
       for (int offset = -6; offset <= 24; offset++) late_answer_point(offset);
-      model_resume();
+      model_resume(0);
     endtask
 
     static task automatic late_answer_point(int offset);
@@ -2463,6 +2619,76 @@ module snr_engine_tb;
       reset_in_crossing();
       trst_in_crossing();
       test_mode_step();
+      reset_error_flag();
+    endtask
+
+    // ERROR_SEEN set before rst_n reads 0 after it, also in a read presented
+    // during the reset and taken at the first edge with ahb_hreadyout high.
+    // Reserved beats wait at the port from the release on, and the reads
+    // after the first show them once.
+    static task automatic reset_error_flag();
+      longint release_edge;
+      logic [31:0] value;
+      $display("ERROR_SEEN across rst_n");
+      set_tick_period(64);
+      at("ERROR_SEEN set before rst_n");
+      error_events(13);
+      pulse_rst_n(8);
+      abort_traffic = 0;
+      wait_cycles(6);
+      at("ERROR_SEEN after rst_n");
+      expect_error_seen(0);
+      set_tick_period(64);
+
+      // two reads presented during the reset
+      at("ERROR_SEEN set before a read held through rst_n");
+      error_events(64 + 13);
+      @(negedge clk);
+      #(period_ns / 4.0);
+      rst_n = 1'b0;
+      rst_n_asserted();
+      wait_cycles(1);
+      burst.delete();
+      burst_add(0, REG_STATUS);
+      burst_add(0, REG_STATUS);
+      fork
+        ahb_burst(cycle + 2);
+        begin
+          repeat (8) @(posedge clk);
+          @(negedge clk);
+          rst_n = 1'b1;
+          reset_release_cycle = cycle;
+          abort_traffic = 0;
+          for (int i = 0; i < 6; i++) send_beat(KIND_RESERVED, 0, 0, 0, 0, 256'h0);
+        end
+      join
+
+      at("ERROR_SEEN read at the first edge after rst_n");
+      release_edge = reset_release_cycle + 1;
+      if (burst[0].address_edge > release_edge + 3)
+        fail($sformatf("first read taken at edge %0d after rst_n rose", burst[0].address_edge - release_edge + 1));
+      if (burst[0].error || burst[0].rdata !== 32'h0)
+        fail($sformatf("STATUS reads %h at the first edge after rst_n, error %0d", burst[0].rdata, burst[0].error));
+      wait_sent();
+      wait_cycles(60);
+      ahb_read(REG_STATUS, value);
+      if (burst[1].rdata[STATUS_ERROR_SEEN] !== 1'b1 && value[STATUS_ERROR_SEEN] !== 1'b1)
+        fail("no STATUS read showed the malformed beats taken after rst_n");
+      expect_error_seen(0);
+      $display("  first read at edge %0d after rst_n rose; ERROR_SEEN %0d, %0d and %0d", burst[0].address_edge - release_edge + 1,
+               burst[0].rdata[STATUS_ERROR_SEEN], burst[1].rdata[STATUS_ERROR_SEEN], value[STATUS_ERROR_SEEN]);
+      set_tick_period(64);
+      at("after ERROR_SEEN across rst_n");
+      check_counters();
+    endtask
+
+    // A malformed beat and a retransmit into a free slot, both counted by
+    // the time this returns
+    static task automatic error_events(int slot);
+      send_beat(KIND_RESERVED, slot, 0, 0, 0, 256'h0);
+      send_retransmit(slot, 6, 16'h1900, random_contribution());
+      wait_sent();
+      wait_cycles(40);
     endtask
 
     // Shift and capture with scan_en low: the scan clocks drive every root,
@@ -2886,7 +3112,7 @@ module snr_engine_tb;
     endtask
 
     // Starts a run through the TAP, waits for its end, and checks the status.
-    static task automatic run_bist(bit expect_pass, logic [29:0] expect_fail = '0);
+    static task automatic run_bist(bit expect_pass, logic [29:0] expect_fail = '0, bit read_during = 1);
       bit previous;
       logic [31:0] status, value;
       longint start;
@@ -2902,9 +3128,9 @@ module snr_engine_tb;
       model.bist();
       // an AHB read waits for the end of the run
       fork
-        begin
+        if (read_during) begin
           ahb_read(REG_STATUS, value);
-          if (!value[0]) fail("STATUS did not show the run");
+          if (!value[STATUS_BIST_RUN]) fail("STATUS did not show the run");
         end
         begin
           tap_read_status(status);
@@ -2921,7 +3147,7 @@ module snr_engine_tb;
       if (status[31:2] !== expect_fail)
         fail($sformatf("MBIST fail bits %h, expected %h", status[31:2], expect_fail));
       ahb_read(REG_STATUS, value);
-      if (value !== 32'h0) fail($sformatf("STATUS %h after the run", value));
+      if (value[31:3] !== '0 || value[1:0] !== 2'b00) fail($sformatf("STATUS %h after the run", value));
       ahb_write(REG_TICK, 0);
     endtask
 
@@ -2983,11 +3209,13 @@ module snr_engine_tb;
       trst_alone();
       at("jtag_trst_n after an odd number of runs");
       watch_no_run(4000);
+      bist_error_flag();
 
       // R7: BIST with eight slots parked, a partial packet under way and a NACK word held
       $display("BIST with eight slots parked");
       configure(64, 2, 8, 4, 15, 1000, 0);
       clear_counters();
+      ahb_read(REG_STATUS, value);
       for (int i = 0; i < 8; i++) begin
         wait_quiet_tick();
         send_park((i % 4) * 64 + 10 + i, 16'h1300 + i, 64'h1 << (i + 40), random_partial());
@@ -3015,6 +3243,7 @@ module snr_engine_tb;
       wait_cycles(3000);
       if (packets.size() != 0 || nacks.size() != 0) fail("lost slots left the port after the BIST run");
       at("after BIST with parked slots");
+      expect_error_seen(0);
       check_idle_status();
       // backoff is clear: the same children are NACKed at once
       for (int i = 0; i < 4; i++) begin
@@ -3030,6 +3259,65 @@ module snr_engine_tb;
       wait_drained(3000);
     endtask
 
+    // ERROR_SEEN is kept through a run. A STATUS read presented during a run
+    // is taken at once, clears the flag at its address phase and returns it
+    // after the run; a second read waits behind that data phase, with a
+    // reserved beat waiting at the port.
+    static task automatic bist_error_flag();
+      bit previous;
+      logic [31:0] status, value;
+      longint start;
+      $display("ERROR_SEEN across BIST runs");
+      set_tick_period(64);
+      at("ERROR_SEEN kept through a run");
+      error_events(64 + 17);
+      run_bist(1, '0, 0);
+      expect_error_seen(0);
+
+      // a dropped park, then a run
+      at("ERROR_SEEN read during a run");
+      send_park(2 * 64 + 17, 16'h1A01, 64'h1 << 9, random_partial());
+      send_park(2 * 64 + 17, 16'h1A02, 64'h1 << 9, random_partial());
+      wait_sent();
+      wait_cycles(40);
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
+
+      // reads and a beat waiting
+      send_beat(KIND_RESERVED, 0, 0, 0, 0, 256'h0);
+      burst.delete();
+      burst_add(0, REG_STATUS);
+      burst_add(0, REG_STATUS);
+      ahb_burst(cycle + 2);
+      foreach (burst[i]) if (burst[i].error) fail($sformatf("error response to STATUS read %0d of the run", i));
+      if (burst[0].rdata[STATUS_BIST_RUN] !== 1'b1 || burst[0].rdata[STATUS_ERROR_SEEN] !== 1'b1)
+        fail($sformatf("STATUS read during the run returns %h", burst[0].rdata));
+      if (burst[1].rdata[STATUS_BIST_RUN] !== 1'b0)
+        fail($sformatf("STATUS read behind the run returns %h", burst[1].rdata));
+      if (burst[1].address_edge - burst[0].address_edge < 100)
+        fail($sformatf("second STATUS read taken %0d edges after the first", burst[1].address_edge - burst[0].address_edge));
+      tap_read_status(status);
+      if (status[1:0] !== 2'b11) fail($sformatf("MBIST status %h after the run", status));
+      ahb_write(REG_TICK, 0);
+
+      // the waiting beat in one read
+      wait_sent();
+      wait_cycles(40);
+      ahb_read(REG_STATUS, value);
+      if (burst[1].rdata[STATUS_ERROR_SEEN] + value[STATUS_ERROR_SEEN] != 1)
+        fail($sformatf("the beat taken after the run shows in %0d STATUS reads",
+                       burst[1].rdata[STATUS_ERROR_SEEN] + value[STATUS_ERROR_SEEN]));
+      expect_error_seen(0);
+    endtask
+
     // The run's start with a packet under way and a word held: the packet
     // completes, the held word stays presented, nothing else leaves.
     static task automatic run_bist_quiet();
@@ -3243,6 +3531,7 @@ module snr_engine_tb;
       check_counters();
       ahb_read(REG_ACCEPT_STAMP, value);
       if (value == 0) fail("ACCEPT_STAMP not updated by accepted retransmits");
+      error_flag_transfers();
 
       // counter reads
       read_edge_sweeps();
@@ -3251,6 +3540,48 @@ module snr_engine_tb;
       read_error_sweeps();
       read_behind_bist();
       read_after_reset();
+      error_flag_sweeps();
+    endtask
+
+    // Transfers that leave ERROR_SEEN alone: STATUS reads with the ERROR
+    // response, IDLE and BUSY, writes to STATUS and counter reads and writes.
+    static task automatic error_flag_transfers();
+      int sizes[7] = '{0, 1, 3, 4, 5, 6, 7};
+      logic [31:0] value;
+      bit error;
+      $display("ERROR_SEEN against other transfers");
+      configure(1024, 127, 8, 4, 15, 1, 0);
+      at("ERROR_SEEN, STATUS reads that take nothing");
+      ahb_read(REG_STATUS, value);
+      error_events(3 * 64 + 11);
+      foreach (sizes[i]) begin
+        ahb_transfer(0, REG_STATUS, 32'h0, value, error, sizes[i]);
+        if (!error) fail($sformatf("read of STATUS with size %0d answered OKAY", sizes[i]));
+      end
+      ahb_transfer(0, REG_STATUS, 32'h0, value, error, 2, 0);
+      ahb_transfer(0, REG_STATUS, 32'h0, value, error, 2, 1);
+      wait_cycles(2);
+      expect_error_seen(1);
+      expect_error_seen(0);
+
+      at("ERROR_SEEN, writes to STATUS");
+      ahb_transfer(1, REG_STATUS, 32'hFFFF_FFFF, value, error);
+      if (!error) fail("write to STATUS answered OKAY");
+      expect_error_seen(0);
+      error_events(3 * 64 + 11);
+      ahb_transfer(1, REG_STATUS, 32'h0, value, error);
+      if (!error) fail("write to STATUS answered OKAY");
+      ahb_transfer(1, REG_STATUS, 32'hFFFF_FFFB, value, error);
+      if (!error) fail("write to STATUS answered OKAY");
+      expect_error_seen(1);
+      expect_error_seen(0);
+
+      at("ERROR_SEEN, counter writes and reads");
+      error_events(3 * 64 + 11);
+      clear_counters();
+      check_counters();
+      expect_error_seen(1);
+      expect_error_seen(0);
     endtask
 
     static task automatic check_write(int address, logic [31:0] value, logic [31:0] expected);
@@ -3771,6 +4102,129 @@ module snr_engine_tb;
       check_counters();
     endtask
 
+    // ERROR_SEEN against one error event swept across two STATUS reads back
+    // to back, with a read of the event's counter behind them. In the second
+    // MALFORMED sweep the flag is already set when the event comes.
+    static task automatic error_flag_sweeps();
+      reset_for_case();
+      $display("ERROR_SEEN swept across two STATUS reads back to back");
+      flag_sweep(CNT_MALFORMED, 0, 0);
+      flag_sweep(CNT_MALFORMED, 0, 1);
+      for (int k = 0; k < 4; k++) begin
+        flag_sweep(CNT_RETRANSMITS_DROPPED, k, 0);
+        flag_sweep(CNT_PARKS_DROPPED, k, 0);
+        flag_sweep(CNT_ABANDONED, k, 0);
+      end
+      flag_sweep(CNT_RETRANSMITS_DROPPED, 2, 1);
+    endtask
+
+    static task automatic flag_sweep(int index, int slice, bit preset);
+      int busy;
+      at($sformatf("ERROR_SEEN, %s from slice %0d%s", COUNTER_NAME[index], slice, preset ? ", flag set" : ""));
+      if (index == CNT_ABANDONED) configure(128, 1, 1, 15, 1, 1, 0);
+      else configure(1024, 127, 8, 4, 15, 1, 0);
+      // busy slot for the dropped parks
+      busy = slice * 64 + 59;
+      if (index == CNT_PARKS_DROPPED) send_park(busy, 16'h5D10 + slice, 64'h1 << 40, random_partial());
+      wait_sent();
+      wait_cycles(60);
+      for (int offset = FLAG_FIRST; offset <= FLAG_LAST; offset++)
+        flag_point(index, slice, preset, offset, offset - FLAG_FIRST);
+      if (index == CNT_PARKS_DROPPED) begin
+        wait_quiet_tick();
+        send_retransmit(busy, 40, 16'h5D10 + slice, random_contribution());
+      end
+      wait_drained(2000);
+      check_flag_sweep(index, slice, preset);
+    endtask
+
+    static task automatic flag_point(int index, int slice, bit preset, int offset, int point);
+      longint event_edge;
+      logic [31:0] value;
+
+      // flag clear, or set by a malformed beat whose count a write then clears
+      ahb_read(REG_STATUS, value);
+      if (preset) begin
+        send_beat(KIND_RESERVED, 0, 0, 0, 0, 256'h0);
+        wait_sent();
+        wait_cycles(40);
+        ahb_write(REG_COUNTER0 + 4 * CNT_MALFORMED, 32'h0);
+      end
+
+      // reads against the event
+      burst.delete();
+      burst_add(0, REG_STATUS);
+      burst_add(0, REG_STATUS);
+      burst_add(0, REG_COUNTER0 + 4 * index);
+      port_slot = slice * 64 + (index == CNT_PARKS_DROPPED ? 59 : 58);
+      if (index == CNT_ABANDONED) begin
+        // NACKed at the next pulse, abandoned at the one after
+        wait_after_pulse(8);
+        send_park(port_slot, 16'h5E80 + 16 * slice + point, 64'h1 << ((4 * point + slice) % 64), random_partial());
+        wait_sent();
+        if (model.slots[port_slot].due_low != model.pulse + 1 || model.slots[port_slot].due_high != model.pulse + 1)
+          fail($sformatf("slot %0d not due at the next pulse", port_slot));
+        event_edge = next_pulse + model.tick_period;
+        ahb_burst(event_edge + offset);
+        wait_drained(2000);
+      end else begin
+        event_edge = cycle + 24;
+        fork
+          port_fire(index, event_edge);
+          ahb_burst(event_edge + offset);
+        join
+        wait_cycles(60);
+      end
+
+      // values of the point
+      foreach (burst[i])
+        if (burst[i].error) fail($sformatf("offset %0d: transfer %0d got the ERROR response", offset, i));
+      flag_value[point][0] = burst[0].rdata[STATUS_ERROR_SEEN];
+      flag_value[point][1] = burst[1].rdata[STATUS_ERROR_SEEN];
+      flag_value[point][2] = int'(burst[2].rdata[15:0]);
+      ahb_read(REG_STATUS, value);
+      flag_value[point][3] = value[STATUS_ERROR_SEEN];
+      ahb_read(REG_COUNTER0 + 4 * index, value);
+      flag_value[point][4] = int'(value[15:0]);
+    endtask
+
+    // The counter read two edges behind the first STATUS read fixes the edge
+    // at which the event was counted, and with it every STATUS read.
+    static function automatic void check_flag_sweep(int index, int slice, bit preset);
+      int first_counted, counted_at;
+      string name;
+      name = $sformatf("ERROR_SEEN, %s from slice %0d%s", COUNTER_NAME[index], slice, preset ? ", flag set" : "");
+      first_counted = FLAG_LAST + 1;
+      for (int p = 0; p < FLAG_POINTS; p++) begin
+        int offset;
+        offset = FLAG_FIRST + p;
+        if (flag_value[p][2] + flag_value[p][4] != 1)
+          fail($sformatf("%s, offset %0d: the counter reads %0d and %0d for one event", name, offset,
+                         flag_value[p][2], flag_value[p][4]));
+        if (flag_value[p][2] != 0 && first_counted > FLAG_LAST) first_counted = offset;
+        else if (flag_value[p][2] == 0 && first_counted <= FLAG_LAST)
+          fail($sformatf("%s, offset %0d: the counter read missed an event that an earlier one took", name, offset));
+      end
+      counted_at = first_counted + 1;
+      if (first_counted <= FLAG_FIRST || counted_at >= FLAG_LAST) begin
+        fail($sformatf("%s: the sweep misses the edge of the count (offset %0d)", name, counted_at));
+        return;
+      end
+      for (int p = 0; p < FLAG_POINTS; p++) begin
+        int offset;
+        bit first_read, second_read, quiet_read;
+        offset      = FLAG_FIRST + p;
+        first_read  = preset || offset > counted_at;
+        second_read = offset == counted_at;
+        quiet_read  = offset < counted_at;
+        if (flag_value[p][0] != first_read || flag_value[p][1] != second_read || flag_value[p][3] != quiet_read)
+          fail($sformatf("%s, offset %0d: ERROR_SEEN reads %0d and %0d back to back and %0d after, expected %0d, %0d and %0d",
+                         name, offset, flag_value[p][0], flag_value[p][1], flag_value[p][3], first_read, second_read,
+                         quiet_read));
+      end
+      $display("  %s: counted at %0d edges after the deciding edge", name, counted_at);
+    endfunction
+
     // Merge arithmetic against known sums
 
     static function automatic void check_arithmetic();
diff --git a/tb/snr_ref_pkg.sv b/tb/snr_ref_pkg.sv
index cfe37dd..0d75d23 100644
--- a/tb/snr_ref_pkg.sv
+++ b/tb/snr_ref_pkg.sv
@@ -18,7 +18,7 @@ package snr_ref_pkg;
   localparam int REG_ACCEPT_STAMP   = 'h034;
   localparam int REG_COUNTER0       = 'h040;
 
-  localparam logic [31:0] ID_VALUE     = 32'h534E5202;
+  localparam logic [31:0] ID_VALUE     = 32'h534E5203;
   localparam logic [31:0] IDCODE_VALUE = 32'h15352001;
 
   // Counter order in the register map
@@ -43,6 +43,10 @@ package snr_ref_pkg;
   localparam int KIND_PARK_HEAD  = 2;
   localparam int KIND_RESERVED   = 3;
 
+  // STATUS bits
+  localparam int STATUS_BIST_RUN   = 0;
+  localparam int STATUS_ERROR_SEEN = 2;
+
   // ---------------------------------------------------------------------------
   // Merge arithmetic
 
@@ -199,6 +203,14 @@ package snr_ref_pkg;
     logic [255:0] out_data[4];
   } slot_t;
 
+  // An error event that the engine counts at one edge from earliest to
+  // latest. One marked maybe_shown may already have shown in a STATUS read.
+  typedef struct {
+    longint earliest;
+    longint latest;
+    bit     maybe_shown;
+  } flag_event_t;
+
   class snr_model;
     // configuration registers
     int      tick_period;
@@ -237,6 +249,13 @@ package snr_ref_pkg;
     int      park_serial;
     walk_t   walks[$];
 
+    // ERROR_SEEN: error events not yet shown, and the address edges of
+    // STATUS reads whose data has not come back
+    flag_event_t flag_events[$];
+    longint  status_edges[$];
+    int      status_exact;
+    int      status_open;
+
     // packet under way on the port
     packet_e current_kind;
     int      current_slot;
@@ -257,6 +276,8 @@ package snr_ref_pkg;
       accept_slack = 12;
       walk_tail   = 4;
       now         = 0;
+      status_exact = 0;
+      status_open  = 0;
       reset();
     endfunction
 
@@ -329,10 +350,13 @@ package snr_ref_pkg;
         taken_count[i]   = 0;
         taken_slack[i]   = 0;
       end
+      flag_events.delete();
+      status_edges.delete();
       clear_slots();
     endfunction
 
-    // A memory BIST run loses every slot and the backoff state and stops the tick.
+    // A memory BIST run loses every slot and the backoff state and stops the
+    // tick. ERROR_SEEN stays as it is.
     function void bist();
       clear_slots();
       ticker_known = 0;
@@ -384,6 +408,7 @@ package snr_ref_pkg;
     // of a counter takes the count and restarts the counter at that edge.
     function void read_register(int address, int size, longint cycle);
       int index;
+      if (address == REG_STATUS && size == 2) status_edges.push_back(cycle);
       index = counter_index(address);
       if (size != 2 || index < 0) return;
       read_count[index]    = counters[index];
@@ -422,6 +447,115 @@ package snr_ref_pkg;
       return 0;
     endfunction
 
+    // -------------------------------------------------------------------------
+    // ERROR_SEEN
+
+    // Edges from an error event at the port to its count, by the same bound
+    // as an acceptance
+    function int port_window();
+      return accept_slack + 8;
+    endfunction
+
+    // The engine counts the event no earlier than the pipeline allows: the
+    // top judges a beat after its input register, a slice at its slot check,
+    // and a walk at its slot pick.
+    function void count_error(int index, int pipeline, longint latest);
+      flag_event_t entry;
+      counters[index]++;
+      entry.earliest    = now + pipeline;
+      entry.latest      = latest;
+      entry.maybe_shown = 0;
+      flag_events.push_back(entry);
+      prune_flag_events();
+    endfunction
+
+    // Of the events surely counted before every open read, one entry is
+    // enough.
+    function void prune_flag_events();
+      flag_event_t kept[$];
+      longint horizon;
+      int first;
+      horizon = status_edges.size() > 0 && status_edges[0] < now ? status_edges[0] : now;
+      first = -1;
+      foreach (flag_events[i])
+        if (first < 0 && !flag_events[i].maybe_shown && flag_events[i].latest < horizon) first = i;
+      if (first < 0) return;
+      foreach (flag_events[i])
+        if (i == first || flag_events[i].latest >= horizon) kept.push_back(flag_events[i]);
+      flag_events = kept;
+    endfunction
+
+    // Bit 2 of a STATUS read whose address phase ended at read_edge: 1 or 0,
+    // or -1 where an event may have been counted on either side of that edge.
+    function int error_seen_at(longint read_edge);
+      bit open;
+      open = 0;
+      foreach (flag_events[i]) begin
+        if (flag_events[i].earliest >= read_edge) continue;
+        if (!flag_events[i].maybe_shown && flag_events[i].latest < read_edge) return 1;
+        open = 1;
+      end
+      return open ? -1 : 0;
+    endfunction
+
+    // Data of the oldest open STATUS read; returns the bit 2 expected, or -1.
+    // An open value still tells on which side of the edge the events near it
+    // were counted, so that no event shows in two reads or in none.
+    function int status_value(logic [31:0] value);
+      flag_event_t kept[$];
+      longint read_edge;
+      int expected, certain, open_events;
+      bit seen, single;
+      if (status_edges.size() == 0) begin
+        error($sformatf("STATUS data %h with no read open", value));
+        return -1;
+      end
+      read_edge = status_edges.pop_front();
+      expected = error_seen_at(read_edge);
+      if (expected < 0) status_open++;
+      else status_exact++;
+      seen = value[STATUS_ERROR_SEEN];
+
+      certain = 0;
+      open_events = 0;
+      foreach (flag_events[i]) begin
+        if (flag_events[i].earliest >= read_edge) continue;
+        if (!flag_events[i].maybe_shown && flag_events[i].latest < read_edge) certain++;
+        else open_events++;
+      end
+      single = certain == 0 && open_events == 1;
+      foreach (flag_events[i]) begin
+        flag_event_t entry;
+        entry = flag_events[i];
+        if (entry.earliest < read_edge) begin
+          if (entry.latest < read_edge) continue;
+          if (!seen) begin
+            entry.earliest = read_edge;
+          end else if (single) begin
+            continue;
+          end else begin
+            entry.maybe_shown = 1;
+          end
+        end
+        kept.push_back(entry);
+      end
+      flag_events = kept;
+      return expected;
+    endfunction
+
+    // The model sees no event while it is paused, so the test tells whether
+    // an error event came meanwhile.
+    function void resume_error_seen(bit events, longint cycle);
+      flag_event_t entry;
+      now = cycle;
+      if (!events) return;
+      entry.earliest    = cycle - 1;
+      entry.latest      = cycle - 1;
+      entry.maybe_shown = 0;
+      flag_events.push_back(entry);
+      prune_flag_events();
+    endfunction
+
     // -------------------------------------------------------------------------
     // contribution port
 
@@ -448,7 +582,7 @@ package snr_ref_pkg;
       if (current_kind != PACKET_NONE) cut();
       if (kind == KIND_RETRANSMIT && beat == 0) retransmit_start(slot, child, epoch, data);
       else if (kind == KIND_PARK_HEAD) park_start(slot, epoch, data[63:0]);
-      else counters[CNT_MALFORMED]++;
+      else count_error(CNT_MALFORMED, 1, now + port_window());
     endfunction
 
     function void park_start(int slot, int epoch, bit [63:0] bitmap);
@@ -461,7 +595,7 @@ package snr_ref_pkg;
         slots[slot].epoch  = epoch;
         slots[slot].bitmap = bitmap;
       end else begin
-        counters[CNT_PARKS_DROPPED]++;
+        count_error(CNT_PARKS_DROPPED, 3, now + port_window());
       end
     endfunction
 
@@ -515,7 +649,7 @@ package snr_ref_pkg;
             slots[slot].epoch == epoch && slots[slot].bitmap[child])
           error($sformatf("bench race: retransmit for slot %0d, abandoned at a turn that the engine may not have reached",
                           slot));
-        counters[CNT_RETRANSMITS_DROPPED]++;
+        count_error(CNT_RETRANSMITS_DROPPED, 3, now + port_window());
         return;
       end
       if (pending_turn(slot) >= 0 && pending_turn(slot) - now <= accept_slack)
@@ -545,7 +679,7 @@ package snr_ref_pkg;
     function void cut();
       int slot;
       slot = current_slot;
-      counters[CNT_MALFORMED]++;
+      count_error(CNT_MALFORMED, 1, now + port_window());
       if (current_kind == PACKET_RETRANSMIT && current_taken) begin
         slots[slot].pending_beats -= 4 - current_next;
         slots[slot].state = SLOT_ABANDONING;
@@ -564,13 +698,15 @@ package snr_ref_pkg;
       else if (slots[slot].state == SLOT_ABANDONING) drain(slot, 1);
     endfunction
 
-    function void drain(int slot, bit abandoned);
+    // An abandon at a walk's turn is counted by the walk's deadline at the
+    // latest; one after a cut or a merge once the slot's merges retire.
+    function void drain(int slot, bit abandoned, longint latest = -1);
       slots[slot].state         = SLOT_DRAINING;
       slots[slot].out_abandoned = abandoned;
       slots[slot].out_epoch     = slots[slot].epoch;
       slots[slot].expiry_open   = 0;
       for (int b = 0; b < 4; b++) slots[slot].out_data[b] = slots[slot].partial[b];
-      if (abandoned) counters[CNT_ABANDONED]++;
+      if (abandoned) count_error(CNT_ABANDONED, 2, latest >= 0 ? latest : now + port_window() + 16);
     endfunction
 
     // -------------------------------------------------------------------------
@@ -666,6 +802,13 @@ package snr_ref_pkg;
         walk.taken_park.push_back(slots[s].park);
       end
       if (walk.taken.size() == 0) return;
+
+      // An abandon at a turn is counted by this bound, which the turns below
+      // may only lower.
+      requests = 0;
+      foreach (walk.taken[i]) requests += $countones(slots[walk.taken[i]].bitmap);
+      walk.deadline = cycle + 24 + 8 * requests;
+      if (walk.deadline > cycle + tick_period - walk_tail) walk.deadline = cycle + tick_period - walk_tail;
       take_turns(walk, cycle);
 
       // Every answer of an uncontended walk is back well before this.
@@ -734,7 +877,7 @@ package snr_ref_pkg;
       end
 
       if (slots[s].attempts >= attempt_limit || slots[s].expiries >= expiry_limit) begin
-        drain(s, 1);
+        drain(s, 1, walk.deadline + 16);
         if (delayed) slots[s].turn_unsure_until = walk.deadline;
         return 0;
       end
