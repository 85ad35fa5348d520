diff -ru a/tb/bpe_model_pkg.sv b/tb/bpe_model_pkg.sv
--- a/tb/bpe_model_pkg.sv
+++ b/tb/bpe_model_pkg.sv
@@ -1274,6 +1274,13 @@
     int        batch_op_end [$];
     int        committed_serials [$];
     int        aborted_serials [$];
+    // by aborted batch, in the order of aborted_serials: 1 for a format error
+    bit        aborted_format [$];
+    // the last BATCHES_ABORTED read, which a later FORMAT_ERRORS read can
+    // only have passed
+    bit [31:0] aborted_read;
+    int        format_reads;
+    int        format_reads_exact;
     int        batch_serial;
     int        records_queued;
     sync_point_t sync_points [$];
@@ -1354,6 +1361,8 @@
       capture_units = 0;
       lookups_checked = 0;
       lookups_exact = 0;
+      format_reads = 0;
+      format_reads_exact = 0;
       max_idle_latency = 0;
       measure_latency = 0;
       beat_gap_percent = 0;
@@ -1415,6 +1424,8 @@
       durable_change_cycle = -1000;
       committed_serials.delete();
       aborted_serials.delete();
+      aborted_format.delete();
+      aborted_read = 0;
       reg_first_sequence = 0;
       reg_idle_timeout = 1024;
       idle_timeout = 1024;
@@ -1602,7 +1613,7 @@
 
       if (plan_error == ERR_COUNT) begin
         push_beat(header, plan_junk == 0, plan_abort, serial, 1, gap);
-        for (int i = 0; i < plan_junk; i++) push_beat(junk_beat(), i == plan_junk - 1, 0, serial, 0, 0);
+        for (int i = 0; i < plan_junk; i++) push_beat(junk_beat(), i == plan_junk - 1, plan_abort, serial, 0, 0);
         abort = 1;
         ended = 1;
       end else if (plan_error == ERR_TLAST_HEAD) begin
@@ -1714,6 +1725,7 @@
       end
       if (abort) begin
         aborted_serials.push_back(serial);
+        aborted_format.push_back(plan_error != ERR_NONE);
       end else begin
         committed_serials.push_back(serial);
         last_commit_valid = 1;
@@ -1732,7 +1744,7 @@
 
     // a format error, followed by a committed batch
     function void queue_error_batch(int error, int count_field, int error_put, int error_beat, int junk,
-                                    int klen, int vlen);
+                                    int klen, int vlen, bit user = 0);
       plan_reset();
       for (int i = 0; i < 3; i++) plan_puts.push_back(sized_put(1, 64, 0, 100));
       if (error == ERR_BAD_PUT) begin
@@ -1745,10 +1757,60 @@
       plan_error_put = error_put;
       plan_error_beat = error_beat;
       plan_junk = junk;
+      plan_abort = user;
       queue_batch();
       queue_puts('{sized_put(1, 64, 0, 64)}, 0, 0);
     endfunction
 
+    // A format error of a random row of the table, with host_tuser drawn
+    // for its last beat. A cut at the last beat of a put before the last
+    // declared put stands for the row of tlast at the end of a put.
+    function void queue_random_error();
+      int error;
+      int error_put;
+      int klen;
+      int vlen;
+      int last_beat;
+      bit user;
+      error = rng.range(ERR_COUNT, ERR_EXTRA_BEATS);
+      error_put = rng.range(0, 2);
+      user = rng.chance(50);
+      case (error)
+        ERR_COUNT: begin
+          int count_field;
+          count_field = rng.chance(50) ? 0 : rng.range(65, 127);
+          queue_error_batch(ERR_COUNT, count_field, 0, 0, rng.range(0, 4), 0, 0, user);
+        end
+        ERR_TLAST_HEAD: queue_error_batch(ERR_TLAST_HEAD, rng.range(1, 64), 0, 0, 0, 0, 0, user);
+        ERR_BAD_PUT: begin
+          if (rng.chance(50)) begin
+            klen = rng.chance(50) ? 0 : rng.range(65, 127);
+            vlen = rng.range(0, 2048);
+          end else begin
+            klen = rng.range(1, 64);
+            vlen = rng.range(2049, 4095);
+          end
+          queue_error_batch(ERR_BAD_PUT, -1, error_put, 0, rng.range(0, 3), klen, vlen, user);
+        end
+        ERR_CUT: begin
+          klen = rng.range(1, 64);
+          vlen = rng.range(0, 2048);
+          last_beat = ceil_div(klen, 16) + ceil_div(vlen, 16);
+          if (error_put < 2 && rng.chance(30))
+            queue_error_batch(ERR_CUT, -1, error_put, last_beat, 0, klen, vlen, user);
+          else
+            queue_error_batch(ERR_CUT, -1, error_put, rng.range(0, last_beat - 1), 0, klen, vlen, user);
+        end
+        default: queue_error_batch(ERR_EXTRA_BEATS, -1, 0, 0, rng.range(1, 6), 0, 0, user);
+      endcase
+    endfunction
+
+    // a batch of background traffic
+    function void queue_traffic_batch(int abort_percent, int error_percent);
+      if (error_percent > 0 && rng.chance(error_percent)) queue_random_error();
+      else queue_mixed_batch(abort_percent);
+    endfunction
+
     // A batch of put count 0, whose only record is its ABORT, for the bench
     // to aim at an idle flush. Its beat goes out as soon as it is queued.
     function void queue_abort_at_flush();
@@ -2122,6 +2184,38 @@
       sync_points.push_back(point);
     endfunction
 
+    // format errors among the first given number of aborted batches
+    function int format_errors_within(int aborted);
+      int count;
+      count = 0;
+      for (int i = 0; i < aborted && i < aborted_format.size(); i++) count += aborted_format[i];
+      return count;
+    endfunction
+
+    // A FORMAT_ERRORS read made after the last BATCHES_ABORTED read and
+    // before this one, which gave the given count. Both counters rise in
+    // the same cycle, so the read must give the format errors within some
+    // count of aborted batches between the two reads. With no batch ended
+    // between them this is exact: BATCHES_ABORTED less FORMAT_ERRORS is the
+    // number of host aborts among the batches counted.
+    function void check_format_errors(bit [31:0] format_errors, bit [31:0] aborted);
+      int low;
+      int high;
+      low = format_errors_within(aborted_read);
+      high = format_errors_within(aborted);
+      format_reads++;
+      if (low == high) format_reads_exact++;
+      if (format_errors < low || format_errors > high) begin
+        if (low == high)
+          fail($sformatf("FORMAT_ERRORS reads %0d with BATCHES_ABORTED at %0d, expected %0d, since host aborts account for %0d of the aborted batches",
+                         format_errors, aborted, low, aborted - low));
+        else
+          fail($sformatf("FORMAT_ERRORS reads %0d while BATCHES_ABORTED went from %0d to %0d, expected %0d to %0d",
+                         format_errors, aborted_read, aborted, low, high));
+      end
+      aborted_read = aborted;
+    endfunction
+
     // whether the last counter read covers every batch queued
     function bit synced();
       if (sync_points.size() == 0) return 0;
diff -ru a/tb/bpe_tb.sv b/tb/bpe_tb.sv
--- a/tb/bpe_tb.sv
+++ b/tb/bpe_tb.sv
@@ -676,13 +676,18 @@
   endtask
 
   // Reads both batch counters. Lookups accepted after the reads see every
-  // batch that they count.
+  // batch that they count. FORMAT_ERRORS is read between them, so that
+  // this BATCHES_ABORTED read and the one before bound it.
   task automatic sync_counters();
     bit [31:0] committed;
+    bit [31:0] format_errors;
     reg_access(0, 7'h08, 0);
     committed = access_value;
+    reg_access(0, 7'h0E, 0);
+    format_errors = access_value;
     reg_access(0, 7'h09, 0);
     sb.add_sync(committed, access_value, cycle);
+    sb.check_format_errors(format_errors, access_value);
   endtask
 
   bit poll_enable = 0;
@@ -763,6 +768,10 @@
     if (access_lost) fail("no ring answer to a counter read during a core reset");
     if (access_status == 8'h80 && access_value != 0)
       fail($sformatf("BATCHES_COMMITTED read %08h during a core reset", access_value));
+    ring_access(0, 7'h0E, 0);
+    if (access_lost) fail("no ring answer to a FORMAT_ERRORS read during a core reset");
+    if (access_status == 8'h80 && access_value != 0)
+      fail($sformatf("FORMAT_ERRORS read %08h during a core reset", access_value));
     forward_frames();
     #(reset_min_ns());
     core_reset_release();
@@ -880,9 +889,14 @@
     end while (!sb.synced() && sb.batch_serial > 0);
   endtask
 
+  // FORMAT_ERRORS is read without drawing data, so that the runs keep
+  // their traffic
   task automatic check_counters();
     reg_expect(7'h08, sb.committed_serials.size(), '1);
     reg_expect(7'h09, sb.aborted_serials.size(), '1);
+    reg_access(0, 7'h0E, 0);
+    sb.aborted_read = sb.aborted_serials.size();
+    sb.check_format_errors(access_value, sb.aborted_serials.size());
   endtask
 
   // REPLACEMENTS_LOW and REPLACEMENTS_HIGH, where the model knows them
@@ -1077,6 +1091,7 @@
   bit traffic_running = 0;
   int traffic_batches = 0;
   int traffic_abort_percent = 0;
+  int traffic_error_percent = 0;
   int traffic_max_queue = 2000;
 
   // a background process keeps the host queue topped up while asked
@@ -1091,7 +1106,7 @@
           random_source test_rng;
           test_rng = sb.rng;
           sb.rng = traffic_rng;
-          sb.queue_mixed_batch(traffic_abort_percent);
+          sb.queue_traffic_batch(traffic_abort_percent, traffic_error_percent);
           sb.rng = test_rng;
           traffic_batches--;
         end
@@ -1161,9 +1176,13 @@
     if (rate < MIN_BEATS_PER_CYCLE)
       fail($sformatf("the host stream took %0.4f beats per cycle with flash_tready high", rate));
 
+    // Format errors, some with host_tuser set, join the host aborts. Every
+    // counter read judges BATCHES_ABORTED less FORMAT_ERRORS.
     flash_stall_percent = 3;
+    traffic_error_percent = 15;
     start_traffic(40, 5, 3000);
     wait_traffic();
+    traffic_error_percent = 0;
     poll_enable = 0;
     flash_stall_percent = 0;
     settle(200000);
@@ -1181,7 +1200,9 @@
     check_forwarding();
     reg_expect(7'h00, 32'h42504531, '1);
     reg_expect_error(1, 7'h00);
-    reg_expect_error(0, 7'h0E);
+    reg_expect_error(0, 7'h0F);
+    reg_expect(7'h0E, 0, '1);
+    reg_expect_error(1, 7'h0E);
     reg_expect_error(1, 7'h7F);
     reg_expect_error(1, 7'h04);
     reg_expect_error(1, 7'h0C);
@@ -1430,10 +1451,21 @@
     case_lookup_order(LOOKUP_ORDER_ROUNDS);
   endtask
 
+  // One format error alone, with host_tuser set on its last beat, and its
+  // committed batch. The counters are read once both are counted, so
+  // FORMAT_ERRORS must have risen by exactly one.
+  task automatic count_format_error(int error, int count_field, int error_put, int error_beat, int junk,
+                                    int klen, int vlen);
+    sb.queue_error_batch(error, count_field, error_put, error_beat, junk, klen, vlen, 1);
+    settle(50000);
+    check_counters();
+  endtask
+
   task automatic test_format_errors();
     put_t puts [$];
     reg_expect_error(1, 7'h00);
     reg_expect_error(0, 7'h40);
+    reg_expect(7'h0E, 0, '1);
     open_log(32'h0000_0300, 400);
     sb.capture_units = 1;
     lookup_random_percent = 20;
@@ -1463,6 +1495,10 @@
     sb.queue_error_batch(ERR_CUT, -1, 2, 14, 0, 33, 2048);
     sb.queue_error_batch(ERR_CUT, -1, 0, 127, 0, 5, 2048);
 
+    // tlast at the end of a put before the last declared put
+    sb.queue_error_batch(ERR_CUT, -1, 0, 3, 0, 40, 0);
+    sb.queue_error_batch(ERR_CUT, -1, 1, 2 + 128, 0, 17, 2048);
+
     // the declared puts end before tlast
     sb.queue_error_batch(ERR_EXTRA_BEATS, -1, 0, 0, 1, 0, 0);
     sb.queue_error_batch(ERR_EXTRA_BEATS, -1, 0, 0, 6, 0, 0);
@@ -1481,9 +1517,28 @@
     check_counters();
     check_log_registers();
 
-    // the whole log read back
+    // each row of the table once more, counted alone
+    count_format_error(ERR_COUNT, 0, 0, 0, 2, 0, 0);
+    count_format_error(ERR_COUNT, 100, 0, 0, 0, 0, 0);
+    count_format_error(ERR_TLAST_HEAD, 7, 0, 0, 0, 0, 0);
+    count_format_error(ERR_BAD_PUT, -1, 1, 0, 1, 0, 20);
+    count_format_error(ERR_BAD_PUT, -1, 0, 0, 0, 70, 0);
+    count_format_error(ERR_BAD_PUT, -1, 2, 0, 3, 8, 2049);
+    count_format_error(ERR_CUT, -1, 1, 2, 0, 20, 100);
+    count_format_error(ERR_CUT, -1, 0, 4, 0, 40, 16);
+    count_format_error(ERR_EXTRA_BEATS, -1, 0, 0, 2, 0, 0);
+
+    // a host abort alone does not count, and a write is refused
+    sb.queue_puts('{sb.random_put(10, 10)}, 1, 0);
+    settle(50000);
+    check_counters();
+    reg_expect_error(1, 7'h0E);
+    check_counters();
+
+    // the whole log read back; replayed batches do not count
     recovery_add_captured(0, sb.captured.size() - 1);
     recover(1);
+    check_counters();
     check_known();
     sb.queue_puts('{sb.random_put(9, 9)}, 0, 0);
     settle(50000);
@@ -2420,6 +2475,11 @@
     sb.capture_units = 1;
 
     for (int round = 0; round < 2; round++) begin
+      // a format error, so that the reset has a count to clear
+      sb.queue_error_batch(ERR_EXTRA_BEATS, -1, 0, 0, 1 + round, 0, 0);
+      settle(50000);
+      check_counters();
+
       // traffic, then a reset in the middle of it
       lookup_random_percent = 30;
       flash_stall_percent = 3;
@@ -3144,6 +3204,9 @@
 
     $display("%0d lookups checked, %0d of them against one state; %0d units checked; %0d core cycles",
              sb.lookups_checked, sb.lookups_exact, sb.units_seen, cycle);
+    $display("%0d FORMAT_ERRORS reads checked, %0d of them against one count; %0d of %0d aborted batches by a format error",
+             sb.format_reads, sb.format_reads_exact, sb.format_errors_within(sb.aborted_serials.size()),
+             sb.aborted_serials.size());
     // equal in every build of the bench when the stimulus is
     $display("random sources end at %016h %016h %016h %016h %016h %016h %016h %016h", sb.rng.state, host_rng.state,
              flash_rng.state, lookup_rng.state, rcv_rng.state, traffic_rng.state, ring_reset_rng.state, split_rng.state);
