diff -ru a2/rtl/common/bpe_pkg.sv b2/rtl/common/bpe_pkg.sv
--- a2/rtl/common/bpe_pkg.sv	2026-12-26 02:05:31.492712797 +0000
+++ b2/rtl/common/bpe_pkg.sv	2026-12-26 02:05:31.500035473 +0000
@@ -98,6 +98,7 @@
   localparam logic [6:0] REG_LAST_COMMIT       = 7'h0B;
   localparam logic [6:0] REG_REPLACEMENTS_LOW  = 7'h0C;
   localparam logic [6:0] REG_REPLACEMENTS_HIGH = 7'h0D;
+  localparam logic [6:0] REG_FORMAT_ERRORS     = 7'h0E;
   localparam logic [31:0] ENGINE_ID            = 32'h42504531;
   localparam logic [31:0] IDLE_TIMEOUT_RESET   = 32'd1024;
 
diff -ru a2/rtl/top/bpe_batch_control.sv b2/rtl/top/bpe_batch_control.sv
--- a2/rtl/top/bpe_batch_control.sv	2026-12-26 02:05:31.493410071 +0000
+++ b2/rtl/top/bpe_batch_control.sv	2026-12-26 02:05:31.500331040 +0000
@@ -23,6 +23,7 @@
   output logic [15:0]  replay_batch_id,
   output logic         batch_committed,
   output logic         batch_aborted,
+  output logic         batch_format_error,
 
   // ports
   output logic         accept_batches,
@@ -37,6 +38,7 @@
   input  logic         item_valid,
   input  logic         item_end,
   input  logic         item_abort,
+  input  logic         item_format_error,
   input  logic [22:0]  item_hash,
   output logic         item_room,
 
@@ -112,8 +114,10 @@
       item_push = rrec_valid;
       item_in   = {rrec_kind, rrec_hash};
     end else begin
+      // An END has no bank, so its bank field carries the format error flag.
       item_push = item_valid;
-      item_in   = {item_end ? (item_abort ? RREC_ROLLBACK : RREC_COMMIT) : RREC_RECORD, item_hash};
+      item_in   = {item_end ? (item_abort ? RREC_ROLLBACK : RREC_COMMIT) : RREC_RECORD, item_hash[22:1],
+                   item_end ? item_format_error : item_hash[0]};
     end
   end
 
@@ -243,11 +247,14 @@
     .gated_clk   (control_gated_clk)
   );
 
+  logic control_format_error;
+
   always_ff @(posedge control_gated_clk) begin
-    control_code   <= load_code;
-    control_bucket <= head_bucket;
-    control_tag    <= head_tag;
-    control_offset <= offset_head;
+    control_code         <= load_code;
+    control_bucket       <= head_bucket;
+    control_tag          <= head_tag;
+    control_offset       <= offset_head;
+    control_format_error <= head_bank[0];
   end
 
   // A host batch counts once its COMMIT or ROLLBACK has been granted to the
@@ -287,11 +294,13 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      batch_committed <= 1'b0;
-      batch_aborted   <= 1'b0;
+      batch_committed    <= 1'b0;
+      batch_aborted      <= 1'b0;
+      batch_format_error <= 1'b0;
     end else begin
-      batch_committed <= batch_end_sent && control_code == OP_COMMIT;
-      batch_aborted   <= batch_end_sent && control_code == OP_ROLLBACK;
+      batch_committed    <= batch_end_sent && control_code == OP_COMMIT;
+      batch_aborted      <= batch_end_sent && control_code == OP_ROLLBACK;
+      batch_format_error <= batch_end_sent && control_code == OP_ROLLBACK && control_format_error;
     end
   end
 
diff -ru a2/rtl/top/bpe_host_parser.sv b2/rtl/top/bpe_host_parser.sv
--- a2/rtl/top/bpe_host_parser.sv	2026-12-26 02:05:31.493442909 +0000
+++ b2/rtl/top/bpe_host_parser.sv	2026-12-26 02:05:33.914203604 +0000
@@ -122,6 +122,7 @@
   parse_e      state;
   logic        end_pending;
   logic        batch_abort;
+  logic        format_error;
   logic [15:0] batch_id;
   logic [6:0]  records;
   logic [6:0]  puts_left;
@@ -133,6 +134,7 @@
   parse_e      state_next;
   logic        end_pending_next;
   logic        batch_abort_next;
+  logic        format_error_next;
   logic [15:0] batch_id_next;
   logic [6:0]  records_next;
   logic [6:0]  puts_left_next;
@@ -193,6 +195,7 @@
     state_next          = state;
     end_pending_next    = end_pending;
     batch_abort_next    = batch_abort;
+    format_error_next   = format_error;
     batch_id_next       = batch_id;
     records_next        = records;
     puts_left_next      = puts_left;
@@ -214,7 +217,7 @@
           if (end_pending) begin
             emit             = 1'b1;
             emit_kind        = REC_END;
-            emit_data[24:0]  = {batch_abort, 1'b0, records, batch_id};
+            emit_data[25:0]  = {format_error, batch_abort, 1'b0, records, batch_id};
             end_pending_next = 1'b0;
           end
           if (have_beat) begin
@@ -223,6 +226,7 @@
             records_next     = 7'd0;
             puts_left_next   = put_count;
             batch_abort_next = head_last || put_count_bad;
+            format_error_next = head_last || put_count_bad;
             if (head_last) begin
               end_pending_next = 1'b1;
             end else if (put_count_bad) begin
@@ -237,7 +241,8 @@
           if (have_beat) begin
             consume = 1'b1;
             if (put_header_bad) begin
-              batch_abort_next = 1'b1;
+              batch_abort_next  = 1'b1;
+              format_error_next = 1'b1;
               if (head_last) begin
                 end_pending_next = 1'b1;
                 state_next       = S_BATCH;
@@ -254,8 +259,9 @@
               first_key_beat_next = 1'b1;
               front_pad_next      = 4'd0 - key_length[3:0];
               if (head_last) begin
-                batch_abort_next = 1'b1;
-                state_next       = S_PAD;
+                batch_abort_next  = 1'b1;
+                format_error_next = 1'b1;
+                state_next        = S_PAD;
               end else begin
                 state_next = S_KEY;
               end
@@ -287,19 +293,22 @@
                 state_next       = S_BATCH;
               end else if (head_last) begin
                 end_pending_next = 1'b1;
-                batch_abort_next = batch_abort || puts_left != 7'd1 || head_user;
-                state_next       = S_BATCH;
+                batch_abort_next  = batch_abort || puts_left != 7'd1 || head_user;
+                format_error_next = format_error || puts_left != 7'd1;
+                state_next        = S_BATCH;
               end else if (puts_left == 7'd1) begin
-                batch_abort_next = 1'b1;
-                state_next       = S_DISCARD;
+                batch_abort_next  = 1'b1;
+                format_error_next = 1'b1;
+                state_next        = S_DISCARD;
               end else begin
                 state_next = S_PUT;
               end
             end else if (state == S_PAD) begin
               state_next = S_PAD;
             end else if (head_last) begin
-              batch_abort_next = 1'b1;
-              state_next       = S_PAD;
+              batch_abort_next  = 1'b1;
+              format_error_next = 1'b1;
+              state_next        = S_PAD;
             end else if (in_key && part_last) begin
               state_next = S_VALUE;
             end
@@ -328,6 +337,7 @@
       state          <= S_BATCH;
       end_pending    <= 1'b0;
       batch_abort    <= 1'b0;
+      format_error   <= 1'b0;
       records        <= '0;
       puts_left      <= '0;
       key_left       <= '0;
@@ -338,6 +348,7 @@
       state          <= state_next;
       end_pending    <= end_pending_next;
       batch_abort    <= batch_abort_next;
+      format_error   <= format_error_next;
       records        <= records_next;
       puts_left      <= puts_left_next;
       key_left       <= key_left_next;
diff -ru a2/rtl/top/bpe_record_line.sv b2/rtl/top/bpe_record_line.sv
--- a2/rtl/top/bpe_record_line.sv	2026-12-26 02:05:31.493523686 +0000
+++ b2/rtl/top/bpe_record_line.sv	2026-12-26 02:05:31.500771579 +0000
@@ -31,6 +31,7 @@
   output logic         item_valid,
   output logic         item_end,
   output logic         item_abort,
+  output logic         item_format_error,
   output logic [22:0]  item_hash,
 
   // packer record port
@@ -141,6 +142,7 @@
   assign item_valid = take && tail_item;
   assign item_end   = tail_kind == REC_END;
   assign item_abort = tail_data[24];
+  assign item_format_error = tail_data[25];
   assign item_hash  = hash_head[22:0];
 
   always_ff @(posedge clk) begin
diff -ru a2/rtl/top/bpe_register_file.sv b2/rtl/top/bpe_register_file.sv
--- a2/rtl/top/bpe_register_file.sv	2026-12-26 02:05:31.493549643 +0000
+++ b2/rtl/top/bpe_register_file.sv	2026-12-26 02:05:31.500906231 +0000
@@ -38,6 +38,7 @@
   // events
   input  logic         batch_committed,
   input  logic         batch_aborted,
+  input  logic         batch_format_error,
   input  logic         commit_written,
   input  logic         commit_aborted,
   input  logic [15:0]  commit_batch_id,
@@ -98,6 +99,8 @@
   // registers
   logic [31:0] batches_committed;
   logic [31:0] batches_aborted;
+  logic [31:0] format_errors;
+  logic        format_errors_low_full;
   logic [31:0] recovered_batches;
   logic        last_commit_valid;
   logic [15:0] last_commit_id;
@@ -111,6 +114,8 @@
       idle_timeout      <= IDLE_TIMEOUT_RESET;
       batches_committed <= '0;
       batches_aborted   <= '0;
+      format_errors     <= '0;
+      format_errors_low_full <= 1'b0;
       recovered_batches <= '0;
       last_commit_valid <= 1'b0;
       last_commit_id    <= '0;
@@ -127,6 +132,14 @@
       if (batch_aborted) begin
         batches_aborted <= batches_aborted + 32'd1;
       end
+      // The high half takes the low half's carry from a flag kept one count
+      // ahead, which halves the carry chain. The whole 32-bit chain missed
+      // 1 GHz where the ECO had to place it.
+      if (batch_format_error) begin
+        format_errors[15:0]    <= format_errors[15:0] + 16'd1;
+        format_errors[31:16]   <= format_errors[31:16] + {15'd0, format_errors_low_full};
+        format_errors_low_full <= format_errors[15:0] == 16'hFFFE;
+      end
       if (recovery_started) begin
         recovered_batches <= '0;
       end else if (replay_commit) begin
@@ -185,6 +198,7 @@
       REG_LAST_COMMIT:       read_value = {last_commit_valid, 15'd0, last_commit_id};
       REG_REPLACEMENTS_LOW:  read_value = {bank_replacements[1], bank_replacements[0]};
       REG_REPLACEMENTS_HIGH: read_value = {bank_replacements[3], bank_replacements[2]};
+      REG_FORMAT_ERRORS:     read_value = format_errors;
       default:               mapped     = 1'b0;
     endcase
   end
diff -ru a2/rtl/top/bpe_top.sv b2/rtl/top/bpe_top.sv
--- a2/rtl/top/bpe_top.sv	2026-12-26 02:05:31.493647276 +0000
+++ b2/rtl/top/bpe_top.sv	2026-12-26 02:05:31.501075522 +0000
@@ -416,6 +416,7 @@
   logic         item_valid;
   logic         item_end;
   logic         item_abort;
+  logic         item_format_error;
   logic [22:0]  item_hash;
   logic         line_empty;
 
@@ -438,6 +439,7 @@
     .item_valid       (item_valid),
     .item_end         (item_end),
     .item_abort       (item_abort),
+    .item_format_error (item_format_error),
     .item_hash        (item_hash),
     .rec_valid        (rec_valid),
     .rec_kind         (rec_kind),
@@ -460,6 +462,7 @@
   logic [15:0]  replay_batch_id;
   logic         batch_committed;
   logic         batch_aborted;
+  logic         batch_format_error;
   logic         lookup_open;
   logic         recovery_stream_open;
   logic         control_valid;
@@ -496,6 +499,7 @@
     .replay_batch_id        (replay_batch_id),
     .batch_committed        (batch_committed),
     .batch_aborted          (batch_aborted),
+    .batch_format_error     (batch_format_error),
     .accept_batches         (accept_batches),
     .lookup_open            (lookup_open),
     .recovery_stream_open   (recovery_stream_open),
@@ -506,6 +510,7 @@
     .item_valid             (item_valid),
     .item_end               (item_end),
     .item_abort             (item_abort),
+    .item_format_error      (item_format_error),
     .item_hash              (item_hash),
     .item_room              (item_room),
     .command_valid          (command_valid),
@@ -730,6 +735,7 @@
     .bank_replacements      (stat_replacements),
     .batch_committed        (batch_committed),
     .batch_aborted          (batch_aborted),
+    .batch_format_error     (batch_format_error),
     .commit_written         (cmt_valid_q),
     .commit_aborted         (cmt_abort_q),
     .commit_batch_id        (cmt_batch_id_q),
