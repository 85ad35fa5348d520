diff -ru a/model/bpe_model.py b/model/bpe_model.py
--- a/model/bpe_model.py	2026-12-26 01:56:04.742096373 +0000
+++ b/model/bpe_model.py	2026-12-26 01:56:04.752747489 +0000
@@ -13,6 +13,9 @@
 
 PAD, PUT, COMMIT, ABORT, RESTART = 0, 1, 2, 3, 4
 
+# Counters in the register map, by ring address
+BATCHES_COMMITTED, BATCHES_ABORTED, FORMAT_ERRORS = 0x08, 0x09, 0x0E
+
 
 def _crc_table():
     table = []
@@ -215,8 +218,15 @@
         self.last_zone = None
         self.batches_committed = 0
         self.batches_aborted = 0
+        self.format_errors = 0
         self.last_commit = None
 
+    def read_counter(self, address):
+        """A batch counter as a ring read returns it (32 bits, wrapping)."""
+        counters = {BATCHES_COMMITTED: self.batches_committed, BATCHES_ABORTED: self.batches_aborted,
+                    FORMAT_ERRORS: self.format_errors}
+        return counters[address] & 0xFFFFFFFF
+
     # log position and unit buffers
 
     @property
@@ -328,14 +338,14 @@
         header = struct.unpack_from("<I", last.data)[0]
         batch_id, count = header & 0xFFFF, (header >> 16) & 0x7F
         records, crc = 0, 0
-        aborted = count == 0 or count > MAX_PUTS or last.last
+        error = count == 0 or count > MAX_PUTS or last.last
 
-        for number in range(0 if aborted else count):
+        for number in range(0 if error else count):
             last = next(stream)
             word = struct.unpack_from("<I", last.data)[0]
             klen, vlen = word & 0x7F, (word >> 16) & 0xFFF
             if klen == 0 or klen > MAX_KEY or vlen > MAX_VALUE:
-                aborted = True
+                error = True
                 break
 
             # a cut-short put is completed with zero bytes
@@ -353,22 +363,25 @@
             crc = crc32c(self._put_record(crc32c(key), klen, vlen, key, value), crc)
             records += 1
             if last.last:
-                aborted = aborted or short or number < count - 1
+                error = error or short or number < count - 1
                 break
 
         # discard to the end of the batch
         if not last.last:
-            aborted = True
+            error = True
             for last in stream:
                 if last.last:
                     break
-        elif records == count and count:
-            aborted = aborted or last.user
+
+        # a format error aborts the batch whatever host_tuser is
+        aborted = error or last.user
 
         self._end_record(ABORT if aborted else COMMIT, crc, batch_id, records)
         self._resolve(not aborted)
         if aborted:
             self.batches_aborted += 1
+            if error:
+                self.format_errors += 1
         else:
             self.batches_committed += 1
             self.last_commit = batch_id
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 01:56:10.325350530 +0000
+++ b/model/test_model.py	2026-12-26 01:56:10.467469761 +0000
@@ -6,8 +6,9 @@
 
 import pytest
 
-from bpe_model import (ABORT, COMMIT, PUT, UNIT_MAGIC, Bank, Beat, Engine, RESTART, at_or_after,
-                       bytes_of, crc32c, encode_batch, offset_after, split_hash, words_of, zone)
+from bpe_model import (ABORT, BATCHES_ABORTED, BATCHES_COMMITTED, COMMIT, FORMAT_ERRORS, PUT, UNIT_MAGIC, Bank,
+                       Beat, Engine, RESTART, at_or_after, bytes_of, crc32c, encode_batch, offset_after,
+                       split_hash, words_of, zone)
 
 CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "model_batches.json"
 
@@ -156,6 +157,8 @@
     elif patch == "early":
         beats[3].last = True
     assert engine.host_batch(beats) == "ABORT", name
+    assert engine.read_counter(BATCHES_ABORTED) == 1
+    assert engine.read_counter(FORMAT_ERRORS) == 1
     word0, word1 = last_record(engine)
     assert (word1 >> 24) & 0xF == ABORT
     assert (word1 >> 16) & 0xFF == records
@@ -171,6 +174,7 @@
     beats = beats[:4]
     beats[-1].last = True
     assert engine.host_batch(beats) == "ABORT"
+    assert engine.read_counter(FORMAT_ERRORS) == 1
     assert engine.write_offset & 0x3FF == 2 + 2 + 1 + 25 + 2
 
     # one value beat arrived, the other 84 bytes are zero in the log
@@ -179,6 +183,26 @@
     assert last_record(engine)[0] == crc32c(record)
 
 
+def test_format_errors_count_apart_from_host_aborts():
+    engine = fresh()
+    puts = [(b"key-one", b"value-one")]
+    engine.host_batch(encode_batch(1, puts))
+    engine.host_batch(encode_batch(2, puts, abort=True))
+
+    # a format error with host_tuser set on its last beat still counts
+    beats = encode_batch(3, puts + puts)[:4]
+    beats[3].last, beats[3].user = True, True
+    assert engine.host_batch(beats) == "ABORT"
+    engine.host_batch(encode_batch(4, puts, abort=True))
+    counts = [engine.read_counter(address) for address in (BATCHES_COMMITTED, BATCHES_ABORTED, FORMAT_ERRORS)]
+    assert counts == [1, 3, 1]
+
+    # a replay counts nothing
+    report = engine.recover(flushed_units(engine) + [bytes(4096)])
+    assert report.batches_committed == 1
+    assert [engine.read_counter(address) for address in (BATCHES_COMMITTED, BATCHES_ABORTED, FORMAT_ERRORS)] == counts
+
+
 def test_abort_restores_and_same_keys_follow():
     engine = fresh()
     engine.host_batch(encode_batch(1, [(b"alpha", b"1")]))
