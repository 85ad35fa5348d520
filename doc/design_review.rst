=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. They worked concrete cases
through it and reported only faults they could show. Every finding below
changed the plan. Bench runs are named by their ``+test`` argument, and layout
items by the flow run that measures them.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two updates of one bucket four cycles apart. The first one's S4 write
       and the second one's S1 read fall on one edge, S1 compared only S2
       and S3, and the second update overwrote the first key.
     - high
     - S1 compares S2, S3 and S4, and the bucket written in S4 is held one
       more cycle for S2.
     - ``bank_pipeline`` model; ``bucket_spacing``
   * - R2
     - One-put batches of three beats. COMMIT waited for the last update's
       result and the next batch for COMMIT, so throughput fell to 0.25
       beats a cycle.
     - high
     - Updates never fail, so COMMIT or ROLLBACK follows the batch's last
       update at once, in order per bank.
     - ``workload`` (``beats_per_cycle`` of 1.0)
   * - R3
     - Puts with 2,048-byte values, with records unable to cross units, sent
       one record per unit and halved throughput.
     - high
     - Records continue across units, the unit header gives the first record
       position, and log overheads stay below the host format's.
     - ``workload`` with the largest put; ``recovery`` with a unit that
       starts inside a record
   * - R4
     - A lookup between an aborted batch's update and its ROLLBACK returned a
       hit that was not pending.
     - medium
     - An entry stays pending until it is durable, which an aborted batch's
       entry never becomes before its rollback ends.
     - ``abort``
   * - R5
     - No operation freed a slot, so the index filled at about 830 keys a
       bank, and wrapped offsets could point at newer records.
     - high
     - A full bucket and stash replace the oldest entry, and a scrub drops
       entries in the zone ahead of the write offset.
     - ``capacity``; ``bank_pipeline`` model
   * - R6
     - The next batch's update to a key entered S1 during a 45-cycle
       rollback, and the write-back erased it.
     - high
     - A bank withholds its credits while it rolls back or clears.
     - ``commit_replay`` model; ``abort``
   * - R7
     - A put cut short by ``host_tlast`` kept its declared length in the log,
       so recovery read past the abort record.
     - high
     - A cut-short put is completed with zero words to its declared length
       and its batch is aborted.
     - ``cut_short``
   * - R8
     - A core reset alone reopened the ports with an empty index and a reset
       sequence number.
     - high
     - After a core reset the host and lookup ports stay closed until
       OPEN_LOG or a finished recovery.
     - ``reset_core``
   * - R9
     - A torn batch was rolled back at recovery, then later batches were
       written, and a second recovery merged them with the torn one.
     - high
     - Recovery restarts the log after the last unit read, with a RESTART
       record first, and a replay ends at a batch's 65th record.
     - ``recovery``; ``commit_replay`` model
   * - R10
     - About 400 east-west nets against about 330 usable tracks in a 12 um
       channel.
     - high
     - The record stream and the packer's status take a south corridor.
     - top-level global route, channel use recorded in the run table
   * - R11
     - The top's static drop read about 2.4% against a 2.0% share, while a
       partition used under half of its 1.0%.
     - high
     - Shares of 2.3% for the top and 0.7% per partition, with the bump
       model fixed and the grid strengthened if needed.
     - sign-off IR-drop check at every level
   * - R12
     - The packer's macro row stood at the channel's east end with no room
       for pins or the clock pin, and the bank's 100.24 um row did not fit a
       100 um bank.
     - medium
     - The packer's row stands 8 um east of its west edge, and a bank is
       102 um wide.
     - floorplan target script; partition global route

Second review
=============

The second review worked the first review's fixes through the recovery, reset
and durability rules. Its six cases changed the plan as follows.

1. **A second recovery stops at the same damaged batch.** Unit 100 holds
   good batch A, then batch B with damaged record bytes and a readable commit
   record. Recovery 1 replays A, rolls B back and ends, and the log goes on at
   unit 101 with C and D committed. Recovery 2 meets B again, its CRC fails,
   and the replay stopped there, losing C and D. The abort record written
   after recovery 1 did not help, because it follows B's own commit record. A
   restarted log now begins with a RESTART record that names the last valid
   commit, and a replay in the discard state skips to the RESTART that
   matches. Covered by ``recovery`` (two recoveries of one log) and the
   ``commit_replay`` model.

2. **Replaced committed puts.** When a replacement drops a committed entry,
   the read path misses in the index although the record may still sit in an
   unsent unit. Each bank now keeps its newest replaced offset, and a miss is
   pending while that offset is not durable. The controller's flash index
   covers every sent record. Covered by ``durable`` and ``capacity``.

3. **Pending cleared too early.** Pending was cleared when the batch had
   committed and its unit was sent, which lost the order of units still in
   flight. It is now judged against the durable position, the end of the last
   commit or abort record in a completely sent unit, with the modular compare
   against the write offset. Covered by ``durable``.

4. **Rollback and replay against the scrub.** A rollback could restore an
   entry that a scrub had dropped during the batch, and replay did not scrub.
   A rollback now writes such entries back as empty, and replay runs the
   scrub from the replayed offsets. Covered by ``capacity`` and ``recovery``.

5. **One domain's reset and the ring handshake.** After an odd number of ring
   accesses the request toggle rests at 1. A core reset alone returned the
   core's remembered toggle to 0, so the core saw a new request and repeated
   the last write (an OPEN_LOG, say, reopening a log at an old sequence
   number). A ring reset alone made a false request the same way. Each reset
   is now synchronized into the other domain, either reset clears both halves
   of the handshake, no access starts until both are out of reset, and an
   access that a reset interrupts ends with error status. Covered by
   ``reset_ring`` and ``reset_both``.

6. **Commit record fill-in.** Back-to-back one-put batches with a 16-byte key
   and no value take three host beats each but 2.25 buffer writes, and
   filling in a reserved commit record once its CRC arrived took one or two
   more writes to the same single-port buffer. The host stalled and
   throughput fell to about 0.92 beats a cycle. The record stream is now
   delayed ahead of the aligner by the batch CRC's latency, and each commit
   record is written once, in order, with its CRC. Covered by ``workload``
   (one-put batches in its mix, ``beats_per_cycle`` of 1.0).

Cases found by the models
=========================

Three more faults came up in the models. M1 is a counterexample of the bank
pipeline model. M2 and M3 were found while writing the reference model and are
checked in its self-test. Each has a fix in the specification and a case the
bench must run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``bank_pipeline``: UPDATE, COMMIT, SCRUB of zone 1 one cycle behind
       it, UPDATE of the same key, ROLLBACK. The SCRUB recorded its zone in
       S3 on the edge at which the COMMIT in S4 cleared the record, so the
       rollback restored an entry in the scrubbed zone.
     - high
     - The bank records the scrub zone in S4, in order with COMMIT.
     - ``bank_pipeline`` model; ``capacity`` runs aborts while the walk
       runs, though the bench cannot force this exact cycle from the ports
   * - M2
     - A 64-put batch of the largest put (33,922 words)
       starts late in zone z - 1 and reaches zone z + 1. It overwrites an old
       entry of zone z + 1, the walks for zones z + 1 and z + 2 pass, and the
       batch aborts. With only the latest scrub zone recorded, the rollback
       restores the old entry.
     - high
     - The bank keeps a mask of every zone scrubbed since its undo log was
       last emptied.
     - model self-test; ``capacity`` with such a batch aborted across a zone
       boundary
   * - M3
     - A torn batch whose last sent unit ends inside a
       record. The first recovery restarts the log at word 2 of the next
       unit, and the second recovery read the RESTART record as the rest of
       the torn record.
     - high
     - A record still open where a unit's first record position is 2 was cut
       by a restart. It is dropped, its batch rolled back, and parsing goes
       on at word 2. The one-word filler at word 1023 follows the same rule.
     - model self-test; ``recovery`` with the torn batch's last unit ending
       inside a record, then a second recovery

Review of the FORMAT_ERRORS change
==================================

The next stepping's FORMAT_ERRORS register (the interface document's
register table, and the RTL patch in ``eco/format_errors``) was reviewed the
same way, by a reviewer who had no part in it. No fault could be shown. The
cases worked through the RTL were each row of the host stream's format
error table, with ``host_tuser`` at 0 and at 1 on the last beat, a host
abort alone, the flag of one batch against the header of the next, the
packer's use of an END beat (its log words and CRC take bits 24 to 0 only),
the END item's bank field (read for PUT items only) through replay and the
CLEAR and FENCE loads, two rollbacks granted in consecutive cycles and a
rollback granted over several cycles, a core reset in the middle of a batch,
reads and writes of 0x0E, and the counter across 0xFFFF, across 2^32 and
after reset. The counter's carry between its halves and its wrap were shown
right in a simulation of the register file alone, which is not part of the
project; no bench run reaches them (``tb/README.rst``, "Not checked").
