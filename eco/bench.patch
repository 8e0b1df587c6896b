diff -ru a/tb/tlp_ahb_master.sv b/tb/tlp_ahb_master.sv
--- a/tb/tlp_ahb_master.sv
+++ b/tb/tlp_ahb_master.sv
@@ -36,6 +36,8 @@
   logic [31:0] sequence_rdata [SEQUENCE_LIMIT];
   bit          sequence_error [SEQUENCE_LIMIT];
   int          sequence_waits [SEQUENCE_LIMIT];
+  realtime     sequence_time [SEQUENCE_LIMIT];
+  realtime     transfer_time = 0.0;
   int          idle_shown = 0;
   int          idle_held = 0;
   logic [31:0] garbage_state = 32'h2545_f491;
@@ -100,6 +102,7 @@
     hsize <= size;
     hburst <= 3'd0;
     @(posedge hclk);
+    transfer_time = $realtime;
     if (!hresetn) begin
       aborted = 1'b1;
       go_idle();
@@ -184,6 +187,7 @@
       sequence_rdata[i] = '0;
       sequence_error[i] = 1'b0;
       sequence_waits[i] = 0;
+      sequence_time[i] = 0.0;
     end
 
     // Wait for an idle bus out of reset
@@ -261,6 +265,7 @@
       // Take the address phase, unless it was still an IDLE cycle
       if (address_index < sequence_length && idle_left == 0) begin
         data_index = address_index;
+        sequence_time[data_index] = $realtime;
         address_index++;
       end else begin
         data_index = -1;
diff -ru a/tb/tlp_order_tb.sv b/tb/tlp_order_tb.sv
--- a/tb/tlp_order_tb.sv
+++ b/tb/tlp_order_tb.sv
@@ -11,7 +11,9 @@
   localparam int READY_LIMIT = 8;
   localparam int BUS_READ_LIMIT = 16;
   localparam int CTRL_SETTLE = 6;
-  localparam int BUS_RESET_CORE_CYCLES = 12;
+  localparam int BUS_RESET_CYCLES = 2;
+  localparam int EDGE_HISTORY = 4096;
+  localparam realtime EDGE_TOLERANCE = 0.002;
   localparam int STARVATION_SLACK = 12;
   localparam int LATENCY_LIMIT = 6;
   localparam int PENDING_LIMIT = 8;
@@ -225,6 +227,15 @@
   int late_first_beats = 0;
   int first_beats = 0;
 
+  // Clock edge times, kept to predict the timing of core reads
+  realtime core_edge_time [EDGE_HISTORY];
+  realtime bus_edge_time [EDGE_HISTORY];
+  longint bus_edges = 0;
+
+  // First credit update after a core reset
+  longint ready_rise_cycle = -1;
+  longint first_update_cycle = -1;
+
   // CTRL as written
   logic [31:0] ctrl_shadow = CTRL_DEFAULT;
   longint ro_off_cycle = -1000;
@@ -933,11 +944,17 @@
 
   function automatic void switch_core_step();
     update_t taken;
+    if (ready_rise_cycle < 0 && egr_cu_ready === 1'b1) begin
+      ready_rise_cycle = cycle;
+    end
     if (offer_valid && egr_cu_ready === 1'b1) begin
       taken = offer;
       taken.taken_at = cycle;
       pipe.push_back(taken);
       offer_valid = 1'b0;
+      if (first_update_cycle < 0) begin
+        first_update_cycle = cycle;
+      end
     end
     pay_parked();
     if (!offer_valid) begin
@@ -957,6 +974,8 @@
       release_edges = 0;
       edges_since_release = 0;
       core_up = 1'b0;
+      ready_rise_cycle = -1;
+      first_update_cycle = -1;
       reset_models();
       if (reset_edges > RESET_SETTLE) begin
         if (ing_ready !== 1'b0) begin
@@ -1045,6 +1064,7 @@
 
   always @(posedge clk_core) begin
     core_step();
+    core_edge_time[cycle % EDGE_HISTORY] = $realtime;
     ing_valid <= next_valid;
     ing_desc0 <= next_desc0;
     ing_desc1 <= next_desc1;
@@ -1055,6 +1075,11 @@
   end
 
 
+  always @(posedge hclk) begin
+    bus_edges++;
+    bus_edge_time[bus_edges % EDGE_HISTORY] = $realtime;
+  end
+
   task automatic wait_cycles(int count);
     repeat (count) @(negedge clk_core);
   endtask
@@ -1396,15 +1421,13 @@
     wait_bus_cycles(2);
   endtask
 
-  // Give hresetn's minimum time, 2 hclk or 12 clk_core cycles, whichever is longer
-  // A run may force another length with +bus_reset_cycles to show where the read sweep starts to fail.
+  // Give hresetn's minimum time of 2 hclk cycles at every hclk period
+  // A run may force another length with +bus_reset_cycles.
   function automatic real bus_reset_time();
-    real core_time;
     if (bus_reset_forced > 0) begin
       return real'(bus_reset_forced) * bus_period;
     end
-    core_time = real'(BUS_RESET_CORE_CYCLES) * core_period;
-    return (core_time > 2.0 * bus_period) ? core_time : 2.0 * bus_period;
+    return real'(BUS_RESET_CYCLES) * bus_period;
   endfunction
 
   // Round the minimum up to whole hclk cycles
@@ -1422,6 +1445,116 @@
     end
   endfunction
 
+  // Predict a core read that finds the handshake idle, from the hclk edge that took its address phase
+  // The request toggles at that edge and passes two clk_core edges, the core takes the address at the third edge
+  // and loads the data and toggles the acknowledge at the fourth (the lookup edge). The acknowledge passes two hclk
+  // edges, and the slave ends the transfer at the edge after. Where two edges lie closer than the tolerance,
+  // either order is allowed.
+  function automatic void predict_read(realtime start, output longint lookup, output int waits_low,
+                                       output int waits_high);
+    longint first;
+    longint start_edge;
+    longint ack_edge;
+    realtime lookup_time;
+    bit close;
+    int waits;
+    lookup = -1;
+    waits_low = 1000;
+    waits_high = -1;
+
+    // Find the hclk edge of the address phase
+    start_edge = bus_edges;
+    while (start_edge > 1 && bus_edges - start_edge < EDGE_HISTORY - 8
+           && bus_edge_time[start_edge % EDGE_HISTORY] > start + EDGE_TOLERANCE) begin
+      start_edge--;
+    end
+
+    // Find the first clk_core edge after it
+    first = cycle;
+    while (first > 1 && cycle - first < EDGE_HISTORY - 8
+           && core_edge_time[(first - 1) % EDGE_HISTORY] > start - EDGE_TOLERANCE) begin
+      first--;
+    end
+
+    // Try both edges where the first one is too close to call
+    close = core_edge_time[first % EDGE_HISTORY] <= start + EDGE_TOLERANCE;
+    lookup = close ? -1 : first + 3;
+    for (longint candidate = first; candidate <= first + 1; candidate++) begin
+      if ((candidate == first + 1 && !close) || candidate + 3 > cycle) begin
+        break;
+      end
+      lookup_time = core_edge_time[(candidate + 3) % EDGE_HISTORY];
+      ack_edge = start_edge;
+      while (ack_edge < bus_edges && bus_edge_time[ack_edge % EDGE_HISTORY] <= lookup_time - EDGE_TOLERANCE) begin
+        ack_edge++;
+      end
+      for (longint seen = ack_edge; seen <= ack_edge + 1 && seen <= bus_edges; seen++) begin
+        if (seen == ack_edge + 1 && bus_edge_time[ack_edge % EDGE_HISTORY] > lookup_time + EDGE_TOLERANCE) begin
+          break;
+        end
+        waits = int'(seen - start_edge) + 2;
+        waits_low = (waits < waits_low) ? waits : waits_low;
+        waits_high = (waits > waits_high) ? waits : waits_high;
+      end
+    end
+  endfunction
+
+  // Predict the first core read after hresetn cut a read whose request had started
+  // The cut request stays open until the slave sees its answer, at the edge where the cut read would have raised
+  // hreadyout. The next read starts its own request at that edge, or at its address phase if that is later.
+  function automatic void predict_after_cut(realtime cut_start, realtime start, output int waits_low,
+                                            output int waits_high);
+    longint lookup;
+    int cut_low;
+    int cut_high;
+    int low;
+    int high;
+    longint cut_edge;
+    longint start_edge;
+    longint request_edge;
+    waits_low = 1000;
+    waits_high = -1;
+    predict_read(cut_start, lookup, cut_low, cut_high);
+    cut_edge = bus_edge_index(cut_start);
+    start_edge = bus_edge_index(start);
+    for (int cut_waits = cut_low; cut_waits <= cut_high; cut_waits++) begin
+      request_edge = cut_edge + cut_waits;
+      if (request_edge <= start_edge) begin
+        predict_read(start, lookup, low, high);
+      end else begin
+        predict_read(bus_edge_time[request_edge % EDGE_HISTORY], lookup, low, high);
+        low += int'(request_edge - start_edge);
+        high += int'(request_edge - start_edge);
+      end
+      waits_low = (low < waits_low) ? low : waits_low;
+      waits_high = (high > waits_high) ? high : waits_high;
+    end
+  endfunction
+
+  // Find the hclk edge at a given time
+  function automatic longint bus_edge_index(realtime at);
+    longint index;
+    index = bus_edges;
+    while (index > 1 && bus_edges - index < EDGE_HISTORY - 8
+           && bus_edge_time[index % EDGE_HISTORY] > at + EDGE_TOLERANCE) begin
+      index--;
+    end
+    return index;
+  endfunction
+
+  // Check the wait states of a core read that found the handshake idle
+  function automatic void check_read_waits(realtime start, int waits, string what);
+    longint lookup;
+    int waits_low;
+    int waits_high;
+    predict_read(start, lookup, waits_low, waits_high);
+    if (waits_high < 0) begin
+      fail($sformatf("%s: read at %0t ended before the core's lookup edge", what, start));
+    end else if (waits < waits_low || waits > waits_high) begin
+      fail($sformatf("%s: read took %0d wait states, expected %0d to %0d", what, waits, waits_low, waits_high));
+    end
+  endfunction
+
   task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output bit error);
     bit aborted;
     int waits;
@@ -2128,6 +2261,7 @@
     drain(300, "the park cases");
     test_park_slots();
     test_park_entry_one();
+    test_park_reserved_pool();
   endtask
 
 
@@ -2434,6 +2568,124 @@
   endtask
 
 
+  // Meet a re-issue selection and a park candidate of one pool in one cycle
+  // The pool holds no header credit until one update pays the record, the entry behind the park and the
+  // park itself, so the selection and the park candidate first meet in the cycle after the update.
+  task automatic test_park_reserved_pool();
+    int queues [4] = '{0, 1, 3, 4};
+    int queue;
+    int vc;
+    bit posted;
+    int light_kind;
+    int record;
+    int first;
+    int heavy;
+    int follower;
+    int after [2];
+    int returned;
+    int return_count;
+    longint heavy_arrival;
+    longint taken;
+    longint return_cycle;
+
+    foreach (queues[g]) begin
+      queue = queues[g];
+      vc = queue_vc(queue);
+      posted = (queue % 3 == 0);
+      light_kind = posted ? TYPE_MESSAGE : TYPE_MEMORY_READ;
+      note($sformatf("re-issue selection of %s against a head that would park", queue_name(queue)));
+      set_all_pools(POOL_TOPUP, 64, 2000);
+      set_pool(queue, POOL_NONE, 0, 0);
+      restart_core();
+
+      // Park a record and spend the only header credit on the entry behind it
+      give_credit(queue, 1, 0);
+      wait_updates();
+      record = send(data_kind(queue), vc, 1'b0, 1'b0, bucket_id(3), 4);
+      first = send(light_kind, vc, posted, 1'b0, bucket_id(5), 0);
+      expect_granted(first, 30, "header beside the first park");
+
+      // Queue a head that can only park and an entry that may follow it
+      heavy = send(data_kind(queue), vc, posted, 1'b0, bucket_id(7), 200);
+      follower = send(posted ? TYPE_MEMORY_WRITE : TYPE_CONFIG_WRITE, vc, posted, 1'b0, bucket_id(9), 1);
+      wait_cycles(12);
+      if (is_done(record) || is_done(heavy) || is_done(follower)) begin
+        fail($sformatf("%s grants without a header credit", queue_name(queue)));
+        continue;
+      end
+      heavy_arrival = live[heavy].accept_cycle;
+
+      // Pay the record, then watch grants and returns
+      give_credit(queue, 3, 10);
+      taken = -1;
+      return_cycle = -1;
+      return_count = 0;
+      returned = returned_total[queue];
+      for (int waited = 0; waited < 40 && (taken < 0 || cycle < taken + 10); waited++) begin
+        wait_cycles(1);
+        foreach (pipe[k]) begin
+          if (taken < 0 && pipe[k].pool == queue) begin
+            taken = pipe[k].taken_at;
+          end
+        end
+        if (returned_total[queue] != returned) begin
+          if (return_cycle >= 0) begin
+            fail($sformatf("%s returns credit at edges %0d and %0d", queue_name(queue), return_cycle, cycle));
+          end
+          return_cycle = cycle;
+          return_count = returned_total[queue] - returned;
+          returned = returned_total[queue];
+        end
+      end
+      if (taken < 0) begin
+        fail($sformatf("update of pool %0d not taken", queue));
+        continue;
+      end
+      note($sformatf("update taken at edge %0d, follower at %0d, record at %0d, %0d returns at %0d", taken,
+                     is_done(follower) ? grant_cycle[follower] : -1, is_done(record) ? grant_cycle[record] : -1,
+                     return_count, return_cycle));
+
+      // Expect the selection at taken + 1 and the park with its follower one cycle later
+      if (!is_done(follower) || grant_cycle[follower] != taken + 4) begin
+        fail($sformatf("entry behind the park taken at edge %0d, expected %0d",
+                       is_done(follower) ? grant_cycle[follower] : -1, taken + 4));
+      end
+      if (!is_done(record) || grant_cycle[record] != taken + 6) begin
+        fail($sformatf("record re-issued at edge %0d, expected %0d", is_done(record) ? grant_cycle[record] : -1,
+                       taken + 6));
+      end
+      if (return_cycle != taken + 5 || return_count != 2) begin
+        fail($sformatf("%0d credits of the park and its follower returned at edge %0d, expected 2 at %0d",
+                       return_count, return_cycle, taken + 5));
+      end
+      if (is_done(heavy)) begin
+        fail("parked head granted without data credit");
+      end
+
+      // Count the head's cycles without credit, with the first record's parking cycle
+      wait_cycles(8);
+      expect_counter(4 * queue + COUNTER_HELD_CREDIT, taken - heavy_arrival + 2, "cycles held by credit");
+      expect_counter(COUNTER_PARKS + g, 2, "parks before and after the selection");
+      expect_counter(COUNTER_REISSUES + g, 1, "re-issue of the first record");
+
+      // Spend the single header credit left after the reservation
+      after[0] = send(light_kind, vc, posted, 1'b0, bucket_id(11), 0);
+      after[1] = send(light_kind, vc, posted, 1'b0, bucket_id(13), 0);
+      expect_granted(after[0], 30, "header on the last header credit");
+      expect_held(after[1], 20, "header beyond the last header credit");
+      give_credit(queue, 2, 195);
+      expect_granted(after[1], 40, "header with a new header credit");
+      expect_granted(heavy, 40, "re-issue of the second record");
+      wait_quiet(100, "the reserved pool case");
+      wait_cycles(8);
+      expect_counter(4 * queue + COUNTER_ENQUEUED, 6, "headers of the reserved pool case");
+      expect_counter(4 * queue + COUNTER_GRANTED, 6, "grants of the reserved pool case");
+      expect_group_counters(g, 2, "the reserved pool case");
+    end
+    drain(300, "the reserved pool cases");
+  endtask
+
+
   // Script data credit in updates of at most 255
   function automatic void give_data(int pool, int amount);
     int left;
@@ -2958,7 +3210,7 @@
   endtask
 
 
-  // Read a core register after the handshake has gone idle and count its wait states
+  // Read a core register after the handshake has gone idle and check its wait states
   task automatic fresh_read(logic [11:0] address, logic [31:0] value, output int waits);
     logic [31:0] data;
     bit error;
@@ -2968,21 +3220,64 @@
     if (error || aborted || data !== value) begin
       fail($sformatf("read of 0x%03h gives 0x%08h (error %0d), expected 0x%08h", address, data, error, value));
     end
+    check_read_waits(ahb.transfer_time, waits, $sformatf("fresh read of 0x%03h", address));
+  endtask
+
+  // Read a counter that counts every cycle and compare its value with the lookup edge
+  // The core loads the holding register only at its lookup edge, so the value less the lookup edge's cycle number
+  // must be the same for every read, whatever the phase of the two clocks.
+  task automatic check_lookup_values(int index, string what);
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    int waits;
+    longint lookup;
+    int waits_low;
+    int waits_high;
+    longint offset;
+    longint first_offset;
+    int compared;
+    compared = 0;
+    for (int i = 0; i < 12; i++) begin
+      wait_bus_cycles(1 + i % 4);
+      bus_transfer(1'b0, ADDRESS_COUNTERS + 12'(4 * index), 3'd2, 32'h0, 1'b0, data, error, aborted, waits);
+      if (error || aborted) begin
+        fail($sformatf("%s: read of counter %0d answers ERROR", what, index));
+        continue;
+      end
+      predict_read(ahb.transfer_time, lookup, waits_low, waits_high);
+      if (lookup < 0) begin
+        continue;
+      end
+      offset = longint'(data) - lookup;
+      if (compared == 0) begin
+        first_offset = offset;
+      end else if (offset != first_offset) begin
+        fail($sformatf("%s: counter %0d reads %0d with its lookup at cycle %0d, %0d from the first read's offset",
+                       what, index, data, lookup, offset - first_offset));
+      end
+      compared++;
+    end
+    if (compared < 6) begin
+      fail($sformatf("%s: only %0d reads clear of clock edges", what, compared));
+    end
   endtask
 
   // Read core registers back to back at the nominal, the fastest and a slow hclk
-  // A read whose address phase ends the previous read's data phase finds the previous acknowledge still high,
-  // so the slave must hold its request until it sees the acknowledge fall.
+  // Each request is a toggle, so a read whose address phase ends the previous read's data phase starts its request
+  // at once and takes exactly the wait states of a read that finds the handshake idle.
   task automatic test_back_to_back();
     int counts [QUEUES] = '{3, 6, 9, 12, 15, 18, 21, 24};
     real ratios [3] = '{3.2, 2.1, 16.0};
+    int fewest [3] = '{3, 4, 3};
+    int most [3] = '{4, 4, 3};
     logic [11:0] addresses [8];
     logic [31:0] values [8];
     real nominal;
     int waits;
     int fresh_min;
     int fresh_max;
-    int longer;
+    string counts_text;
 
     note("known traffic, a reserved type and a stalled UIO completion queue");
     set_all_pools(POOL_TOPUP, 64, 2000);
@@ -3027,22 +3322,21 @@
         sequence_read(addresses[i], values[i], 0);
       end
       bus_sequence(1'b0, "back-to-back core reads");
-      longer = 0;
-      for (int i = 1; i < 8; i++) begin
-        if (ahb.sequence_waits[i] < fresh_min + 1) begin
-          fail($sformatf("back-to-back read %0d took %0d wait states, no more than a fresh read (%0d)", i,
-                         ahb.sequence_waits[i], fresh_min));
-        end
-        if (ahb.sequence_waits[i] > fresh_max) begin
-          longer++;
+      counts_text = "";
+      for (int i = 0; i < 8; i++) begin
+        check_read_waits(ahb.sequence_time[i], ahb.sequence_waits[i], $sformatf("back-to-back read %0d", i));
+        if (ahb.sequence_waits[i] < fewest[r] || ahb.sequence_waits[i] > most[r]) begin
+          fail($sformatf("back-to-back read %0d took %0d wait states, expected %0d to %0d", i, ahb.sequence_waits[i],
+                         fewest[r], most[r]));
         end
+        counts_text = $sformatf("%s %0d", counts_text, ahb.sequence_waits[i]);
       end
-      note($sformatf("fresh reads take %0d to %0d wait states, back-to-back reads %0d %0d %0d %0d %0d %0d %0d",
-                     fresh_min, fresh_max, ahb.sequence_waits[1], ahb.sequence_waits[2], ahb.sequence_waits[3],
-                     ahb.sequence_waits[4], ahb.sequence_waits[5], ahb.sequence_waits[6], ahb.sequence_waits[7]));
-      if (longer == 0) begin
-        fail("no back-to-back read waited longer than every fresh read");
+      if (fresh_min < fewest[r] || fresh_max > most[r]) begin
+        fail($sformatf("fresh reads took %0d to %0d wait states, expected %0d to %0d", fresh_min, fresh_max,
+                       fewest[r], most[r]));
       end
+      note($sformatf("fresh reads take %0d to %0d wait states, back-to-back reads%s", fresh_min, fresh_max,
+                     counts_text));
 
       // Show stray IDLE cycles and hold refused address phases in the wait states of core reads
       note("stray IDLE cycles and held address phases in the wait states of core reads");
@@ -3067,6 +3361,16 @@
         fail($sformatf("%0d stray IDLE cycles and %0d held address phases shown in wait states", ahb.idle_shown,
                        ahb.idle_held));
       end
+      for (int i = 0; i < ahb.sequence_length; i++) begin
+        if (!ahb.sequence_write[i] && ahb.sequence_address[i][11:2] != 10'h0 && !sequence_expect_error[i]) begin
+          check_read_waits(ahb.sequence_time[i], ahb.sequence_waits[i],
+                           $sformatf("core read %0d among stray address phases", i));
+        end
+      end
+
+      // Read the stalled queue's credit-held counter, which counts every cycle
+      note("values of a counter that counts every cycle against the lookup edge");
+      check_lookup_values(4 * 7 + COUNTER_HELD_CREDIT, $sformatf("hclk at %0.1f clk_core periods", ratios[r]));
     end
     set_bus_period(nominal);
 
@@ -3239,6 +3543,7 @@
   bit pulse_core;
   int pulse_offset;
   bit pulse_done;
+  realtime bus_reset_fall = 0.0;
 
   // Run one transfer while hresetn or rst_core_n falls in a chosen cycle of it
   // The offset counts from the hclk edge before the address phase: hclk edges for hresetn, which the slave
@@ -3264,6 +3569,7 @@
         end else begin
           repeat (pulse_offset) @(posedge hclk);
           set_bus_reset(1'b0);
+          bus_reset_fall = $realtime;
           repeat (bus_reset_cycles) @(posedge hclk);
         end
         pulse_done = 1'b1;
@@ -3328,7 +3634,17 @@
     bit aborted;
     int waits;
     int cut;
+    bit open;
+    int errors_before;
+    int failed_steps;
+    int wrong_values;
+    realtime cut_start;
+    longint lookup;
+    int waits_low;
+    int waits_high;
     cut = 0;
+    failed_steps = 0;
+    wrong_values = 0;
     for (int step = 0; step < 4 * (read_length + 8); step++) begin
       int offset;
       offset = step % (read_length + 8);
@@ -3337,21 +3653,42 @@
         bus_stretch = core_period / 4.0;
         wait_bus_cycles(2);
       end
+      errors_before = errors;
       read_under_reset(1'b0, offset, 0, data, error, aborted);
+      cut_start = ahb.transfer_time;
+      open = aborted && cut_start < bus_reset_fall;
       if (aborted) begin
         cut++;
       end else if (error || data != 6) begin
-        fail($sformatf("%s: read ending before hresetn in cycle %0d gives %0d", what, offset, data));
+        fail($sformatf("%s: read ending before hresetn in cycle %0d, pass %0d, gives %0d", what, offset,
+                       step / (read_length + 8), data));
       end
       set_bus_reset(1'b1);
       note_ctrl(CTRL_DEFAULT);
       bus_transfer(1'b0, ADDRESS_COUNTERS + 12'(4 * 24), 3'd2, 32'h0, 1'b1, data, error, aborted, waits);
       if (error || aborted || data != 21) begin
-        fail($sformatf("%s: first read after hresetn in cycle %0d of a read gives %0d (error %0d)", what, offset,
-                       data, error));
+        fail($sformatf("%s: first read after hresetn in cycle %0d of a read, pass %0d, gives %0d (error %0d)", what,
+                       offset, step / (read_length + 8), data, error));
+        wrong_values++;
       end
       check_waits(ADDRESS_COUNTERS, error, waits);
+      if (open) begin
+        predict_after_cut(cut_start, ahb.transfer_time, waits_low, waits_high);
+      end else begin
+        predict_read(ahb.transfer_time, lookup, waits_low, waits_high);
+      end
+      if (waits_high < 0) begin
+        fail($sformatf("%s: first read after hresetn in cycle %0d of a read, pass %0d, ended before its lookup edge",
+                       what, offset, step / (read_length + 8)));
+      end else if (waits < waits_low || waits > waits_high) begin
+        fail($sformatf("%s: first read after hresetn in cycle %0d of a read, pass %0d, took %0d wait states, %s",
+                       what, offset, step / (read_length + 8), waits,
+                       $sformatf("expected %0d to %0d", waits_low, waits_high)));
+      end
+      failed_steps += (errors > errors_before) ? 1 : 0;
     end
+    note($sformatf("%s: %0d of %0d hresetn cases failed, %0d first reads with a wrong value", what, failed_steps,
+                   4 * (read_length + 8), wrong_values));
     if (cut == 0 || cut == 4 * (read_length + 8)) begin
       fail($sformatf("%s: hresetn cut %0d reads", what, cut));
     end
@@ -3452,6 +3789,206 @@
     set_pool(0, POOL_TOPUP, 64, 2000);
   endtask
 
+  // Check that the bus shows an idle slave in the first cycle after hresetn
+  function automatic void check_bus_after_reset(string what);
+    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0) begin
+      fail($sformatf("%s: hreadyout %b, hresp %b, hrdata 0x%08h in the first cycle after hresetn", what, hreadyout,
+                     hresp, hrdata));
+    end
+  endfunction
+
+  // Read STATUS in the first cycle after hresetn and check its value and wait states
+  // With fresh set the handshake was idle when hresetn fell, so the read takes exactly a fresh read's wait states.
+  task automatic first_status_read(logic [31:0] value, logic [31:0] mask, bit fresh, string what);
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    int waits;
+    bus_transfer(1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 1'b1, data, error, aborted, waits);
+    if (error || aborted || (data & mask) !== (value & mask)) begin
+      fail($sformatf("%s: first STATUS read after hresetn gives 0x%08h (error %0d), expected 0x%08h under 0x%08h",
+                     what, data, error, value, mask));
+    end
+    if (fresh) begin
+      check_read_waits(ahb.transfer_time, waits, $sformatf("%s: first STATUS read after hresetn", what));
+    end
+    check_waits(ADDRESS_STATUS, error, waits);
+  endtask
+
+  // Read STATUS in the first cycle after hresetn alone while the core holds a known state and carries traffic
+  // The non-posted queues of both VCs hold headers without credit, and UIO traffic runs beside them, so STATUS is
+  // known except for the UIO bits. hresetn comes with the bus idle, and cuts an ERROR response, a CTRL write and a
+  // STATUS read in each of their cycles.
+  task automatic test_status_after_bus_reset();
+    int uio [QUEUES] = '{0, 0, 0, 0, 0, 0, 20, 20};
+    logic [31:0] value;
+    logic [31:0] mask;
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+
+    set_all_pools(POOL_TOPUP, 64, 2000);
+    set_pool(1, POOL_NONE, 0, 0);
+    set_pool(4, POOL_NONE, 0, 0);
+    restart_core();
+    for (int i = 0; i < 3; i++) begin
+      void'(send(TYPE_MEMORY_READ, 0, 1'b0, 1'b0, random_id(), 0));
+      void'(send(TYPE_CONFIG_READ, 1, 1'b0, 1'b0, random_id(), 0));
+    end
+    set_auto(uio, 0, 0, ID_RANDOM, 8, 0);
+    auto_enable = 1'b1;
+    wait_cycles(40);
+    value = 32'h0001_0012;
+    mask = 32'hffff_ff3f;
+    expect_read(ADDRESS_STATUS, value, mask, "STATUS with stalled non-posted queues");
+
+    note("STATUS in the first cycle after hresetn alone with the bus idle");
+    for (int i = 0; i < 4; i++) begin
+      wait_bus_cycles(1 + i);
+      pulse_bus_reset(bus_reset_cycles);
+      check_bus_after_reset("idle bus");
+      first_status_read(value, mask, 1'b1, "idle bus");
+    end
+
+    note("STATUS in the first cycle after hresetn cuts an ERROR response");
+    for (int offset = 0; offset <= 3; offset++) begin
+      transfer_under_reset(1'b0, offset, 1'b0, 12'h00c, 32'h0, data, error, aborted);
+      if (!aborted && !error) begin
+        fail($sformatf("unmapped read beside hresetn in cycle %0d answers OKAY", offset));
+      end
+      set_bus_reset(1'b1);
+      note_ctrl(CTRL_DEFAULT);
+      check_bus_after_reset($sformatf("ERROR response cut in cycle %0d", offset));
+      first_status_read(value, mask, 1'b1, $sformatf("ERROR response cut in cycle %0d", offset));
+    end
+
+    note("STATUS in the first cycle after hresetn cuts a CTRL write");
+    for (int offset = 0; offset <= 2; offset++) begin
+      transfer_under_reset(1'b0, offset, 1'b1, ADDRESS_CTRL, CTRL_DEFAULT, data, error, aborted);
+      set_bus_reset(1'b1);
+      note_ctrl(CTRL_DEFAULT);
+      check_bus_after_reset($sformatf("CTRL write cut in cycle %0d", offset));
+      first_status_read(value, mask, 1'b1, $sformatf("CTRL write cut in cycle %0d", offset));
+    end
+
+    note("STATUS in the first cycle after hresetn cuts a STATUS read");
+    for (int offset = 0; offset <= 8; offset++) begin
+      transfer_under_reset(1'b0, offset, 1'b0, ADDRESS_STATUS, 32'h0, data, error, aborted);
+      if (!aborted && (error || (data & mask) !== (value & mask))) begin
+        fail($sformatf("STATUS read ending before hresetn in cycle %0d gives 0x%08h", offset, data));
+      end
+      set_bus_reset(1'b1);
+      note_ctrl(CTRL_DEFAULT);
+      check_bus_after_reset($sformatf("STATUS read cut in cycle %0d", offset));
+      first_status_read(value, mask, 1'b0, $sformatf("STATUS read cut in cycle %0d", offset));
+    end
+
+    auto_enable = 1'b0;
+    set_pool(1, POOL_TOPUP, 64, 2000);
+    set_pool(4, POOL_TOPUP, 64, 2000);
+    drain(1500, "the STATUS reads after hresetn");
+  endtask
+
+  // Read STATUS at each hclk edge around the release of a core reset
+  // While the slave sees the core in reset a core read answers ERROR at once, with hresp high in its one wait
+  // state. After that it answers OKAY with the empty block's STATUS in a fresh read's wait states. Before each
+  // reset one or two STATUS reads with a queue not empty leave another value in the core's holding register, so
+  // a read answered without a request shows, and leave the request level high or low. The release steps through
+  // an hclk period in quarters of a clk_core period, so that the slave's two synchronizers meet every phase.
+  task automatic sweep_core_release_read();
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    int waits;
+    int error_count;
+    int okay_count;
+    bit okay_seen;
+    string what;
+    int phases;
+    set_pool(1, POOL_NONE, 0, 0);
+    restart_core();
+    error_count = 0;
+    okay_count = 0;
+    phases = int'($ceil(bus_period / (core_period / 4.0)));
+    for (int phase = 0; phase < phases; phase++) begin
+      okay_seen = 1'b0;
+      for (int offset = 0; offset <= 7; offset++) begin
+        void'(send(TYPE_MEMORY_READ, 0, 1'b0, 1'b0, random_id(), 0));
+        wait_cycles(12);
+        for (int i = 0; i <= (phase + offset) % 2; i++) begin
+          expect_read(ADDRESS_STATUS, 32'h0001_0002, 32'hffff_ffff, "STATUS before a core reset");
+        end
+
+        // Reset the core at this phase of hclk, then read after offset more edges
+        @(posedge hclk);
+        #(core_period * real'(phase) / 4.0 + 0.01);
+        rst_core_n = 1'b0;
+        #(core_reset_ns);
+        rst_core_n = 1'b1;
+        @(posedge hclk);
+        repeat (offset) @(posedge hclk);
+        bus_transfer(1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 1'b1, data, error, aborted, waits);
+        what = $sformatf("STATUS read %0d hclk edges after rst_core_n rose, phase %0d", offset + 1, phase);
+        if (aborted) begin
+          fail($sformatf("%s: aborted", what));
+        end else if (error) begin
+          error_count++;
+          if (waits != 1) begin
+            fail($sformatf("%s: ERROR response after %0d wait states", what, waits));
+          end
+          if (okay_seen) begin
+            fail($sformatf("%s: ERROR after an OKAY", what));
+          end
+        end else begin
+          okay_count++;
+          okay_seen = 1'b1;
+          if (data !== 32'h0001_0000) begin
+            fail($sformatf("%s: OKAY with 0x%08h", what, data));
+          end
+          check_read_waits(ahb.transfer_time, waits, what);
+        end
+        wait_core_up();
+        wait_pools();
+      end
+    end
+    note($sformatf("%0d reads around the core reset's release answered ERROR and %0d OKAY", error_count,
+                   okay_count));
+    if (error_count < phases || okay_count < phases) begin
+      fail("the reads missed the core reset's release");
+    end
+    set_pool(1, POOL_TOPUP, 64, 2000);
+    drain(600, "the reads around a core reset");
+  endtask
+
+  // Offer the first credit update in the first cycle of egr_cu_ready and count it
+  // Only the completion pool of VC0 is advertised, with three header credits, from the release of rst_core_n on.
+  // The update must be taken at the first edge with egr_cu_ready high and pay for exactly three completions.
+  task automatic test_first_update();
+    int tags [4];
+    set_all_pools(POOL_NONE, 0, 0);
+    set_pool(2, POOL_TOPUP, 3, 0);
+    pulse_core_reset(core_reset_ns);
+    wait_core_up();
+    wait_cycles(4);
+    set_pool(2, POOL_NONE, 0, 0);
+    if (ready_rise_cycle < 0 || first_update_cycle != ready_rise_cycle) begin
+      fail($sformatf("first update taken in cycle %0d, egr_cu_ready rose in cycle %0d", first_update_cycle,
+                     ready_rise_cycle));
+    end
+    note($sformatf("first update taken in cycle %0d, the first with egr_cu_ready high", first_update_cycle));
+    foreach (tags[i]) begin
+      tags[i] = send(TYPE_COMPLETION, 0, 1'b0, 1'b0, random_id(), 0);
+    end
+    for (int i = 0; i < 3; i++) begin
+      expect_granted(tags[i], 40, $sformatf("completion %0d on the first update", i));
+    end
+    expect_held(tags[3], 60, "fourth completion on three header credits");
+    give_credit(2, 1, 0);
+    expect_granted(tags[3], 40, "fourth completion after one more credit");
+    set_all_pools(POOL_TOPUP, 64, 2000);
+    wait_pools();
+  endtask
+
   // Reset each domain alone, together, in traffic and inside register reads
   task automatic test_resets();
     int traffic [QUEUES] = '{20, 10, 10, 20, 10, 10, 10, 10};
@@ -3465,7 +4002,7 @@
     int okay_count;
     int queue_six;
     real ratio;
-    real ratios [3] = '{2.1, 16.0, 0.0};
+    real ratios [4] = '{2.1, 2.8, 16.0, 0.0};
 
     set_all_pools(POOL_TOPUP, 64, 2000);
     wait_core_up();
@@ -3589,9 +4126,10 @@
                    bus_reset_cycles));
     sweep_bus_reset_read(read_length, "hclk at 3.2 clk_core periods");
 
-    // Repeat the sweep at the fastest and the slowest hclk, then at a ratio that the run asks for
+    // Repeat the sweep at the fastest hclk, near three clk_core periods and at the slowest, then at a ratio that
+    // the run asks for
     if ($value$plusargs("bus_reset_ratio=%f", ratio)) begin
-      ratios[2] = ratio;
+      ratios[3] = ratio;
     end
     foreach (ratios[i]) begin
       if (ratios[i] > 0.0) begin
@@ -3602,6 +4140,12 @@
     note("hresetn in each cycle of a CTRL write and its crossing");
     sweep_bus_reset_ctrl();
 
+    note("STATUS in the first cycle after hresetn alone in traffic");
+    test_status_after_bus_reset();
+
+    note("STATUS reads at each hclk edge around a core reset's release");
+    sweep_core_release_read();
+
     note("rst_core_n in each clk_core cycle of a counter read");
     last_offset = int'(real'(read_length + 7) * bus_period / core_period);
     error_count = 0;
@@ -3646,6 +4190,9 @@
     set_pool(2, POOL_TOPUP, 64, 2000);
     expect_granted(queue_six, 60, "completion after its pool's advertisement");
 
+    note("first credit update in the first cycle of egr_cu_ready");
+    test_first_update();
+
     note("core reset at minimum length with updates offered at once");
     set_auto(traffic, 20, 20, ID_FEW, 8, 0);
     auto_enable = 1'b1;
@@ -3946,10 +4493,6 @@
   // Each domain meets its reset in its start state while the other runs. A core read follows in the first
   // cycle after hresetn and must not take an acknowledge left from the start state.
   task automatic start_apart();
-    logic [31:0] data;
-    bit error;
-    bit aborted;
-    int waits;
     note("rst_core_n alone at minimum length from the start state");
     #(core_reset_ns);
     rst_core_n = 1'b1;
@@ -3957,11 +4500,8 @@
     wait_cycles(16);
     note("hresetn alone at minimum length from the start state");
     pulse_bus_reset(bus_reset_cycles);
-    bus_transfer(1'b0, ADDRESS_STATUS, 3'd2, 32'h0, 1'b1, data, error, aborted, waits);
-    if (error || aborted || data !== 32'h0001_0000) begin
-      fail($sformatf("first STATUS read after hresetn alone gives 0x%08h (error %0d)", data, error));
-    end
-    check_waits(ADDRESS_STATUS, error, waits);
+    check_bus_after_reset("start state");
+    first_status_read(32'h0001_0000, 32'hffff_ffff, 1'b1, "start state");
     wait_cycles(CTRL_SETTLE);
   endtask
 
