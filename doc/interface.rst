=====================================
Batch-put engine: ports and registers
=====================================

The engine ``bpe_top`` takes batches of puts from the NVMe command layer on the
host stream, writes their records into 4 KiB log units that leave on the flash
stream, and keeps a hash index that the read path queries on the lookup port.
A batch is atomic. After a power loss the log is read back on the recovery
stream and the index is rebuilt from it. Registers are reached over a
daisy-chained register ring that runs on its own clock.

This page gives what can be seen at the ports of ``bpe_top`` and in its
registers, and it is meant to be enough to verify the engine from. The design
itself is described in the plan (*Batch-put engine: specification*).

All multi-byte fields are little-endian. Byte 0 of a 128-bit beat is
``tdata[7:0]``, and 32-bit word n of a beat is ``tdata[32n+31:32n]``.

Ports
=====

Every input and output is registered beside its pin, except the clocks, the
resets and the scan pins. All ports except ``ring_*`` are in the ``core_clk``
domain. The streams follow AXI4-Stream rules: a beat moves on a rising edge of
``clk`` at which valid and ready are both high, and a source holds its valid
and data until that happens.

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock ``core_clk``, 870 MHz (900 MHz after the timing ECO)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - 0 in function, 1 in scan shift
   * - ``scan_in``
     - in
     - 24
     - chain inputs (bits 3:0 ``u_bank0`` to 15:12 ``u_bank3``, 19:16
       ``u_packer``, 22:20 top core domain, 23 top ring domain)
   * - ``scan_out``
     - out
     - 24
     - chain outputs, same order

.. list-table:: Host stream (west edge)
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``host_tvalid``
     - in
     - 1
     - beat valid
   * - ``host_tready``
     - out
     - 1
     - low while the log is closed, from the end of the batch in progress
       after START_RECOVERY until the recovery has ended (see `Recovery`_),
       while a cut-short put is padded, and for back-pressure
   * - ``host_tdata``
     - in
     - 128
     - batch header, put header, key or value beat
   * - ``host_tkeep``
     - in
     - 16
     - not used (lengths come from the headers)
   * - ``host_tlast``
     - in
     - 1
     - last beat of the batch
   * - ``host_tuser``
     - in
     - 1
     - on the last beat, 1 asks for the batch to be aborted

.. list-table:: Lookup port (west edge)
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``lkup_req_valid``
     - in
     - 1
     - request valid
   * - ``lkup_req_ready``
     - out
     - 1
     - low while the log is closed, during recovery, when 16 lookups are
       outstanding, and while an earlier lookup waits for a busy bank (see
       `Flow control`_)
   * - ``lkup_req_hash``
     - in
     - 32
     - CRC-32C of the key
   * - ``lkup_rsp_valid``
     - out
     - 1
     - response valid, in request order
   * - ``lkup_rsp_ready``
     - in
     - 1
     - response taken
   * - ``lkup_rsp_hit``
     - out
     - 1
     - the index holds an entry for the hash
   * - ``lkup_rsp_pending``
     - out
     - 1
     - the answer is not yet durable and the read path must retry
   * - ``lkup_rsp_offset``
     - out
     - 19
     - log offset of the entry's record on a hit, 0 on a miss

.. list-table:: Flash and recovery streams (east edge)
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``flash_tvalid``
     - out
     - 1
     - unit beat valid
   * - ``flash_tready``
     - in
     - 1
     - flash back end takes the beat
   * - ``flash_tdata``
     - out
     - 128
     - unit beat
   * - ``flash_tlast``
     - out
     - 1
     - beat 255 of a unit
   * - ``rcv_tvalid``
     - in
     - 1
     - recovered unit beat valid
   * - ``rcv_tready``
     - out
     - 1
     - low except while recovering
   * - ``rcv_tdata``
     - in
     - 128
     - recovered unit beat
   * - ``rcv_tlast``
     - in
     - 1
     - last beat of a recovered unit

.. list-table:: Register ring (south edge, ``ring_clk`` domain)
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``ring_in_valid``
     - in
     - 1
     - frame byte valid
   * - ``ring_in_data``
     - in
     - 8
     - frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - frame byte valid
   * - ``ring_out_data``
     - out
     - 8
     - frame byte

Key hash and index
==================

The key hash is the CRC-32C of the key's bytes without padding (reflected
polynomial 0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). Its
check value is CRC-32C("123456789") = 0xE3069283. The hash is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - field
     - hash bits
     - use
   * - bank
     - 1:0
     - one of four index banks
   * - bucket
     - 10:2
     - one of 512 buckets in the bank
   * - tag
     - 22:11
     - stored in the slot and compared

Two puts with equal bank, bucket and tag are the same key for the index. Hash
bits 31:23 are not stored, so the read path must check the key in the log
record.

A log offset is 19 bits, counted in 4-byte words, and is formed as
``{unit_sequence[8:0], word_in_unit[9:0]}``. It wraps every 2 MiB of log. The
log is divided into 16 zones by offset bits 18:15 (32 units each).

Each bank holds 512 buckets of four slots and a stash of ``STASH_ENTRIES``
entries (32). A slot is 32 bits: bit 31
valid, bits 30:19 tag, bits 18:0 offset. A stash entry holds valid, bucket, tag
and offset. An update of key K with offset X is placed by the first rule that
applies:

1. a valid slot of the bucket has K's tag: its offset becomes X;
2. a valid stash entry has K's bucket and tag: its offset becomes X;
3. the bucket has an empty slot: the lowest-numbered one takes the entry;
4. the stash has an empty entry: the lowest-numbered one takes the entry;
5. otherwise the slot with the oldest offset is replaced. Age is
   (X - slot offset) mod 2^19, the largest age is the oldest, and the lowest
   slot wins a tie. Stash entries are never replaced.

Each bank keeps a newest replaced offset R, which lookups use (see `Lookup
responses`_). R is the newest, in log order, of the offsets that the bank has
replaced since its last clear. When an update with offset U replaces an entry
with offset X, R becomes X if the bank has replaced nothing since the clear or
if X is newer than R by age against U, that is when
(U - X) mod 2^19 < (U - R) mod 2^19. Otherwise R stays. For example, with
R = 0x01200, an update at U = 0x01400 that replaces X = 0x01000 leaves R as it
is. A ROLLBACK leaves R as it is too, although it undoes the replacement.

A lookup looks in the bucket's slots first and then in the stash.

The index only covers the newest part of the log. While the write offset is in
zone z, every entry whose offset lies in zone (z + 1) mod 16 is dropped (a
scrub), so that a wrapped offset never points at a newer record. Scrubs are
interleaved with other operations, and the cycle at which a given bucket is
scrubbed is free. A lookup made while the write offset is in zone z may
therefore find or miss an entry in zone z + 1, but once the write offset has
reached zone z + 1 no such entry is left. Recovery runs the same scrubs.

Host stream
===========

A batch is one batch header beat, then for each put a put header beat,
ceil(klen/16) key beats and ceil(vlen/16) value beats. The unused bytes of the
last key beat and of the last value beat are padding and are ignored. A key
beat never carries value bytes. ``host_tlast`` marks the batch's last beat,
and ``host_tuser`` on that beat asks for an abort (it is ignored on other
beats). Reserved header bits are sent as 0 and ignored.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - beat
     - bits
     - field
   * - batch header
     - ``tdata[15:0]``
     - batch id
   * - batch header
     - ``tdata[22:16]``
     - put count, 1 to 64
   * - put header
     - ``tdata[6:0]``
     - key length klen, 1 to 64 bytes
   * - put header
     - ``tdata[27:16]``
     - value length vlen, 0 to 2,048 bytes

A batch that ends normally is committed unless ``host_tuser`` is 1 on its last
beat, and then it is aborted. The engine never half-commits a batch. The format
errors below abort the batch, and every one of them still writes an ABORT
record to the log.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - error
     - outcome
   * - put count 0 or over 64
     - beats up to and including ``host_tlast`` are discarded; the ABORT
       record has put count 0 and CRC 0
   * - ``host_tlast`` on the batch header with a put count above 0
     - as above
   * - klen 0 or over 64, or vlen over 2,048
     - that put writes no record, the rest of the batch up to ``host_tlast``
       is discarded, and the ABORT record counts the records written before it
   * - ``host_tlast`` inside a put (cut short)
     - the record is completed in the log with zero words up to its declared
       length, then the batch is aborted. Up to four beats of the next batch
       can be taken before ``host_tready`` falls, and they are parsed after
       the padding
   * - ``host_tlast`` at the end of a put before the last declared put
     - the batch is aborted, and its ABORT record counts the records written
   * - the declared puts end before ``host_tlast``
     - the following beats up to and including ``host_tlast`` are discarded
       and the batch is aborted

A put that is cut short inside its key is hashed as if the missing key bytes
were zero, because the record's header is written with the declared lengths.
Its index update is made and then rolled back with the batch.

The host stream can run at one beat every cycle, sustained, for every legal
mix of batches while ``flash_tready`` stays high.

Log format
==========

A log unit is 4 KiB, sent as 256 beats of 128 bits, and holds 1,024 words.

.. list-table:: Unit header
   :header-rows: 1
   :widths: 15 85

   * - word
     - contents
   * - 0
     - unit sequence number
   * - 1
     - bits 15:0 first record position (word index, 2 to 1023, of the first
       record header that starts in this unit, or 0xFFFF when none does);
       bits 31:16 magic 0xB9E1
   * - 2 to 1023
     - records, continuing from the previous unit

Records start on word boundaries. A record, its header included, may continue
into the next unit, where it resumes at word 2. Every record begins with a
two-word header, and word 1 bits 27:24 give its type.

.. list-table:: Records
   :header-rows: 1
   :widths: 10 12 20 30 28

   * - type
     - name
     - word 0
     - word 1
     - body
   * - 1
     - PUT
     - key hash
     - [6:0] klen, [19:8] vlen, [27:24] 1
     - key in ceil(klen/4) words, then value in ceil(vlen/4) words, each
       padded with zero bytes
   * - 2
     - COMMIT
     - batch CRC
     - [15:0] batch id, [23:16] number of PUT records in the batch,
       [27:24] 2
     - none
   * - 3
     - ABORT
     - batch CRC
     - as COMMIT, [27:24] 3
     - none
   * - 4
     - RESTART
     - CRC of the last valid COMMIT, 0 if none
     - [15:0] that COMMIT's batch id, [27:24] 4
     - one word: [18:0] offset just after that COMMIT record, [31] 1 if there
       was one
   * - 0
     - PAD
     - 0
     - 0
     - the rest of the unit is zero, and parsing resumes at word 2 of the
       next unit

All other bits of word 1 are 0. The batch CRC is the CRC-32C, with the key
hash's parameters, of the bytes of the batch's PUT records (headers and padded
bodies) in log order. Unit header words that fall inside a record are not part
of it. A batch without records has CRC 0. The COMMIT or ABORT record follows
the batch's last PUT record directly.

A PUT record's offset, which the index stores, is the offset of its word 0.

A unit is sent when it is full, or by the idle flush when IDLE_TIMEOUT cycles
have passed after a batch's last beat, that batch's COMMIT or ABORT record has
been written and no later record has been written. The flush writes a PAD
record over the rest of the unit, and the next record starts at word 2 of the
next unit. The header and key beats of a following batch write no record, so
that batch holds the flush back only once its first put's key is complete.
Measured at the host port, the flush begins between IDLE_TIMEOUT and
IDLE_TIMEOUT + 64 cycles after the batch's last beat while the unit buffers
are free. While they are busy (IDLE_TIMEOUT 64 and a small batch every 130
cycles, for example) a flush can come later, or not at all, and the unit then
goes on filling. A unit that holds only the RESTART record written at the end
of a recovery is flushed in the same way when no batch follows. A unit in
which no record word has been written after the header is never sent by the
flush. When the flush finds only word 1023 free, that word is written as zero.
A reader tells it from the start of a record because the next unit's first
record position is then 2, which a record that continued there could not
give. Units are sent in sequence order, and ``flash_tlast`` is high on
beat 255 of each.

The durable position D is the offset just after the last COMMIT or ABORT
record contained in a unit whose 256 beats have all been taken on the flash
stream. It is not valid after a core reset or OPEN_LOG until such a unit has
been sent. After a recovery D is the offset just after the last COMMIT or ABORT
record that replay accepted, and is valid when there was one.
D can be read in DURABLE_OFFSET, with its valid bit in STATUS. When a COMMIT
or ABORT record ends on word 1023, the offset just after it is word 2 of the
next unit, both for D and for the offset in a RESTART record's body.

Example
-------

Batch 7 holds one put of key ``user1`` (5 bytes) and value ``abc`` (3 bytes),
and is the first batch after OPEN_LOG with FIRST_SEQUENCE = 1. On the host
stream it is four beats.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - beat
     - ``host_tdata``
     - meaning
   * - 0
     - ``0x...0000_0000_0001_0007``
     - batch id 7, put count 1
   * - 1
     - ``0x...0000_0000_0003_0005``
     - klen 5, vlen 3
   * - 2
     - ``0x...0000_0000_0000_0031_7265_7375``
     - key ``user1``
   * - 3
     - ``0x...0000_0000_0063_6261``
     - value ``abc``, ``host_tlast`` high, ``host_tuser`` 0

The key hash is 0x8E120919 (bank 1, bucket 70, tag 0x241). The PUT record is
placed at word 2 of unit 1, offset 0x00402, and the COMMIT record follows at
offset 0x00407. The batch CRC over the 20 record bytes
``19 09 12 8e 05 03 00 01 75 73 65 72 31 00 00 00 61 62 63 00`` is 0x66C8C650.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - word
     - value
     - meaning
   * - 0
     - 0x00000001
     - sequence number 1
   * - 1
     - 0xB9E10002
     - magic, first record at word 2
   * - 2
     - 0x8E120919
     - PUT, key hash
   * - 3
     - 0x01000305
     - type 1, vlen 3, klen 5
   * - 4, 5
     - 0x72657375, 0x00000031
     - key
   * - 6
     - 0x00636261
     - value
   * - 7
     - 0x66C8C650
     - COMMIT, batch CRC
   * - 8
     - 0x02010007
     - type 2, one record, batch id 7
   * - 9, 10
     - 0, 0
     - PAD after the idle time
   * - 11 to 1023
     - 0
     - padding

On the flash stream beat 0 is ``0x01000305_8E120919_B9E10002_00000001``, beat
1 is ``0x66C8C650_00636261_00000031_72657375``, beat 2 is
``0x00000000_00000000_00000000_02010007``, and beats 3 to 255 are zero. Once
beat 255 has been taken, D is 0x00409, and a lookup of hash 0x8E120919 returns
hit with offset 0x00402 and pending low. Before then it returns pending high.
The next record goes to word 2 of unit 2 (offset 0x00802).

Lookups
=======

A lookup is accepted at a rising edge of ``clk`` with ``lkup_req_valid`` and
``lkup_req_ready`` high. Responses come back in request order, and at most 16
lookups are outstanding. When no other index operation is in flight and
``lkup_rsp_ready`` is high, a lookup accepted at edge 0 has
``lkup_rsp_valid`` high at edge 11 at the latest.

Lookup responses
----------------

A lookup of hash H goes to H's bank and returns the state of the index after
every operation that reached that bank before it (see `Requests that meet`_).

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 45

   * - bank state
     - hit
     - offset
     - pending
   * - entry with H's tag found, offset X
     - 1
     - X
     - 1 when X is at or after D, or D is not valid
   * - no entry, bank has replaced an entry since its last clear, newest
       replaced offset R
     - 0
     - 0
     - 1 when R is at or after D, or D is not valid
   * - no entry, no replacement since the last clear
     - 0
     - 0
     - 0

"X is at or after D" is judged in log order against the current write offset
W: (X - D) mod 2^19 <= (W - D) mod 2^19. For example, with D = 0x7FF00 and
W = 0x00100 after a wrap, X = 0x00050 is at or after D (0x00150 <= 0x00200)
and X = 0x7F000 is not.

An entry of an aborted batch reads back as pending until its rollback has
ended, because its offset lies after D. A replaced entry is no longer in the
index, but its record stays in the log and is found through the flash index
that the controller's firmware keeps from the sent units. The pending bit on a
miss tells the read path that this record may not have reached flash yet.

D and W are taken when the bank's answer reaches the reorder buffer. A
response given within 16 cycles of the cycle in which D changes may use the
old or the new D.

Flow control
============

``host_tready`` can go low at any cycle and the engine holds no beat
combinationally. ``lkup_req_ready`` goes low when 16 lookups are outstanding,
which happens when ``lkup_rsp_ready`` is held low. Lookups are granted to the
banks in order, so ``lkup_req_ready`` also goes low while an earlier lookup
waits for its bank, whatever bank the next lookup is for. A lookup waits while
the batch controller uses its bank, while a scrub that has waited seven cycles
takes it, and while the bank rolls back. Behind the rollback of a 64-put batch,
and the operations that the batch controller queued for that bank meanwhile,
this lasts up to about 125 cycles. ``flash_tvalid`` may have gaps between the
beats of a unit, and once high it stays high until its beat is taken.
``rcv_tready`` may go low at any cycle during recovery, because the index
operations of the replay are held back by the banks. The back-pressure inside
the engine uses credits, so no port's ready depends on a valid in the same
cycle.

Visibility of a batch
=====================

A lookup accepted before the batch header beat of a batch was accepted, or at
the same edge, never sees that batch, however long it waits for its bank.
After a register read on the ring returns a BATCHES_COMMITTED count that
includes the batch, every lookup accepted later sees all of the batch's
updates, and after BATCHES_ABORTED counts an aborted batch every lookup
accepted later sees its rollback ended. In between, a lookup sees, for its own
bank, the batch's updates in order up to some point, and which point is free.
Lookups to one bank see the index in request order, so a later lookup never
sees an older state of that bank than an earlier one did. Lookups to different
banks have no such order between them.

Register ring
=============

A frame is six bytes on consecutive cycles of ``ring_in_valid``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - byte
     - contents
   * - 0
     - hop count, or status once the frame has been served
   * - 1
     - bit 7 write (1) or read (0), bits 6:0 register address
   * - 2 to 5
     - 32-bit data, little-endian

A node takes a frame with hop 0, performs the access in the core, and then
sends the frame on with byte 0 set to 0x80 (done) or 0xC0 (error) and, for a
read, the register's value in bytes 2 to 5. An error is given for an unmapped
address, a write to a read-only register, and an access that a reset
interrupts. On an error the data bytes leave as they came. A frame with hop 1
to 127 leaves with hop - 1, and a frame whose byte 0 is 0x80 or more leaves
unchanged. A frame leaves on ``ring_out_*`` as six bytes on consecutive
cycles, and its first byte leaves within 64 ``ring_clk`` cycles of its last
byte in. The ring master sends a frame only after the previous one has come
back. A write has taken effect in the core before its frame leaves.

Registers
---------

All registers are 32 bits and are in the core domain. Every one except
DURABLE_OFFSET and the ring node's own state is reset by ``rst_n``, and none
by ``ring_rst_n``. Bits that the table does not list read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 12 50

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x42504531
     -
   * - 0x01
     - CONTROL
     - WO
     - 0
     - bit 0 OPEN_LOG, bit 1 START_RECOVERY; writing 1 starts the action,
       and a read returns 0. With both bits written as 1, START_RECOVERY is
       acted on
   * - 0x02
     - FIRST_SEQUENCE
     - RW
     - 0
     - unit sequence number at which OPEN_LOG starts the log
   * - 0x03
     - IDLE_TIMEOUT
     - RW
     - 1024
     - cycles after a batch's last beat before a partly filled unit is
       sent (see `Log format`_). A new value also applies to the unit already
       waiting, whose idle count is compared with it
   * - 0x04
     - STATUS
     - RO
     - 1
     - [1:0] state (0 CLOSED, 1 CLEARING, 2 OPEN, 3 RECOVERING), [2] the
       last recovery ended at a bad batch, [3] a bank is busy, [4] D valid
   * - 0x05
     - NEXT_SEQUENCE
     - RO
     - 0
     - sequence number of the unit being filled
   * - 0x06
     - WRITE_OFFSET
     - RO
     - 0x00000002
     - [18:0] W, the offset of the next record word. The reset value, unit 0
       word 2, is where an empty log with FIRST_SEQUENCE 0 writes its first
       record, and where a recovery that finds no good unit after a core
       reset writes its RESTART
   * - 0x07
     - DURABLE_OFFSET
     - RO
     - none
     - [18:0] D, meaningful only while STATUS bit 4 is 1. A core reset
       leaves the old value
   * - 0x08
     - BATCHES_COMMITTED
     - RO
     - 0
     - host batches committed
   * - 0x09
     - BATCHES_ABORTED
     - RO
     - 0
     - host batches aborted, format errors included
   * - 0x0A
     - RECOVERED_BATCHES
     - RO
     - 0
     - COMMIT records applied by the last recovery
   * - 0x0B
     - LAST_COMMIT
     - RO
     - 0
     - [15:0] batch id of the last COMMIT written or replayed, [31] valid
   * - 0x0C
     - REPLACEMENTS_LOW
     - RO
     - 0
     - [15:0] bank 0's and [31:16] bank 1's replacement count
   * - 0x0D
     - REPLACEMENTS_HIGH
     - RO
     - 0
     - [15:0] bank 2's and [31:16] bank 3's replacement count
   * - 0x0E
     - FORMAT_ERRORS
     - RO
     - 0
     - host batches aborted by a format error; 900 MHz and 1 GHz SKUs of
       the next stepping only, unmapped in the 870 MHz base

Counters are 32 bits and wrap. BATCHES_COMMITTED and BATCHES_ABORTED count a
host batch once its COMMIT or ROLLBACK has been sent to every bank, and never
count a replayed batch. FORMAT_ERRORS rises in the same cycle as
BATCHES_ABORTED for every host batch that one of the format errors in the
host stream's table aborted, whatever ``host_tuser`` is on its last beat. It
never counts a batch that ``host_tuser`` alone aborted, nor a replayed batch,
so BATCHES_ABORTED minus FORMAT_ERRORS (modulo 2^32) is the number of host
batches that the host aborted on purpose. STATUS bit 2 is set when the last recovery ended in
the discard state or inside a batch, and cleared when a recovery starts.

A bank's replacement count is the number of updates that replaced an entry
because its bucket and the stash were full, replayed updates included. It is
16 bits, stops at 0xFFFF and is cleared with the index. A replacement that a
ROLLBACK later undoes still counts.

OPEN_LOG is acted on only in state CLOSED and is ignored otherwise, clearing
included. It starts an empty log at unit FIRST_SEQUENCE, word 2, opens the host
and lookup ports and enters OPEN. START_RECOVERY starts a recovery (see
`Recovery`_).

Recovery
========

START_RECOVERY is acted on in CLOSED and OPEN. From OPEN the engine first lets
the batch that is open on the host stream end, then closes the ports. Let S be
the rising edge of ``clk`` at which the write of START_RECOVERY takes the
engine out of OPEN, and T the edge at which the open batch's ``host_tlast``
beat is taken.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - ports
   * - no batch open on the host stream at S
     - ``host_tready`` can still be high at edges S and S + 1, and a batch
       header taken there opens a batch. Otherwise ``host_tready`` is low
       from edge S + 2
   * - a batch open, its header taken at S or S + 1 included
     - ``host_tready`` is high at most every other cycle, and only until the
       ``host_tlast`` beat is taken at T
   * - after T
     - ``host_tready`` is low from edge T + 1 until the recovery has ended,
       so no beat of a later batch is taken
   * - lookups
     - accepted until the batch has ended. ``lkup_req_ready`` is low from
       edge T + 3, or S + 4 when no batch was open

Flash back-pressure holds the open batch's beats back as usual, and the close
waits for them however long it takes. The batch is then committed or aborted,
the lookups already accepted are answered, and the index is cleared. The
packer then flushes the partly filled unit as the idle flush would (a PAD
record after that batch's COMMIT or ABORT record, and zeros), sends every unit
it holds, and only then raises ``rcv_tready``, so every batch that ended
before the recovery started reaches the flash.

STATUS reads CLEARING from the write of START_RECOVERY until the index has
been cleared, and RECOVERING from then until the recovery ends. Once
``rcv_tready`` is high, the flash back end sends the log's units in sequence
order, 256 beats each, with ``rcv_tlast`` on beat 255. Records are applied as
their beats arrive. Reading ends at the first unit whose magic is wrong, whose
sequence number is not the previous unit's plus one, or whose first record
position is neither 2 to 1023 nor 0xFFFF (all three are in its first beat).
That unit is read up to its ``rcv_tlast`` and dropped, and up to eight beats
that follow it may also be taken and dropped. The back end ends the log by
sending such a unit (an erased page, for example).

Parsing begins at the first unit's first record position, which must begin a
batch. The back end therefore starts the stream at the log's first unit or at
a unit that begins with a new batch. Otherwise the first batch fails its CRC
and replay enters the discard state.

Each record is applied as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - record
     - action
   * - PUT
     - the index takes (hash, offset) as for live traffic
   * - COMMIT whose CRC matches the batch's records
     - the batch is committed and becomes the last valid COMMIT
   * - ABORT
     - the batch is rolled back and replay goes on
   * - COMMIT whose CRC fails, or a 65th PUT in one batch
     - the batch is rolled back, replay enters the discard state, and parsing
       goes on after the record, whose length is known
   * - PUT whose lengths are out of range, or a type above 4
     - the batch is rolled back, replay enters the discard state, and parsing
       resumes at the next unit's first record position, because the
       record's length cannot be trusted
   * - RESTART outside the discard state
     - an open batch is rolled back, and replay goes on after the record
   * - PAD
     - parsing resumes at word 2 of the next unit. An open batch stays open
       with its put count, and its CRC goes on over the PUT records that
       follow

Only a COMMIT, an ABORT, a RESTART, a bad record and a cut unit (below) end
the batch CRC.

In the discard state records are skipped one by one, by their lengths, until a
RESTART record whose body offset and bit 31 equal those of the last valid
COMMIT, and replay continues after it. A record in the discard state that is
not legal (a PUT whose lengths are out of range, or a type above 4) makes
parsing resume at the next unit's first record position. When the log ends
inside a batch, the batch is rolled back.

A unit whose ``rcv_tlast`` comes on beat k before beat 255 (a damaged page,
say) is cut. Beat k is a data transfer like any other, so its words are parsed
and applied, and a COMMIT that ends in it is checked and applied as usual.
The words after beat k are missing, and at the end of beat k the parser acts
as on a bad record. A record still open is dropped, the open batch is rolled
back unless replay is already discarding, and replay enters the discard
state. Reading does not end at a cut. The next unit's magic and sequence
number are judged against the cut unit, which counts as good when its first
beat was, and parsing resumes at that unit's first record position. A unit
whose first record position is 0xFFFF holds no record start and is passed
over. For example, a COMMIT with word 0 on word 1023 of unit N and word 1 on
word 2 of unit N+1 ends in beat 0 of N+1, so it commits its batch even when
N+1 is cut on beat 0. If reading ends at the unit after N+1, the RESTART goes
into unit N+2.

A record that is still open at the end of a unit whose successor has first
record position 2 was cut by a restart of the log. It is dropped, its batch is
rolled back unless replay is discarding, and parsing goes on at word 2 of that
unit. The one-word filler at word 1023 is read by the same rule.

When reading ends, the next unit's sequence number is the last good unit's
plus one (a cut unit with a good first beat counts), the write position is its
word 2, and the first record written there is a RESTART naming the last valid
COMMIT. The ports then open and the state is OPEN. A later recovery that meets
the same damaged batch or the same cut unit skips to this RESTART and replays
everything written after it. When no unit was good, the sequence number and
write position are left as they were (unit 0, word 2 after a core reset).

Lookups are refused during recovery (``lkup_req_ready`` low). Lookups accepted
before the ports closed are answered from the index as it stood before the
clear.

Resets
======

Each reset is asserted asynchronously at its port, synchronized in its own
domain, and also synchronized into the other domain to clear that domain's
half of the ring handshake.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 8 ``core_clk`` cycles and 4 ``ring_clk`` cycles
     - every core register, the index (by a clear that follows), the log
       state and the core half of the ring handshake
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 8 ``core_clk`` cycles
     - the ring node and both halves of the ring handshake

Core reset
----------

By the fourth rising edge of ``clk`` after ``rst_n`` falls, ``host_tready``,
``lkup_req_ready``, ``lkup_rsp_valid``, ``flash_tvalid`` and ``rcv_tready`` are
low, and they stay low for the rest of the reset. Beats and lookups in flight
are lost. No response is given for an outstanding lookup, a unit being sent
stops without ``flash_tlast`` and the flash back end drops it, and a recovery
in progress ends without opening the ports. Data outputs are not reset and mean
nothing without their valid.

After ``rst_n`` rises the banks clear themselves (STATUS state CLEARING for
about 140 cycles) and the state becomes CLOSED. The log's position, D, every
unit not yet sent and the register values are lost. ``host_tready`` and
``lkup_req_ready`` stay low until OPEN_LOG or a finished recovery, so a beat or
lookup offered in the first cycle after the reset is not taken. A ring frame
for this node that arrives while the core is in reset, or within 4
``ring_clk`` cycles after ``rst_n`` rises, is answered with error status or
performed, which of the two is free. A frame whose access was waiting for the
core when ``rst_n`` fell is answered with error status. Frames for other nodes
pass on as usual.

Ring reset
----------

From the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` falls until
the reset ends, ``ring_out_valid`` is low and ``ring_in_*`` is ignored. The
two-flop synchronizer and the node's reset register account for the four
edges. A frame being received or sent is lost. A write that was waiting for
the core may have been performed or not, which is free, and the register
otherwise keeps its value. The core keeps running and no core register is
changed. The node takes a frame whose first byte arrives at the fourth rising
edge of ``ring_clk`` after ``ring_rst_n`` rises, or later.

Requests that meet
==================

The table lists every place where two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - index operations on one bucket, 1 to 5 cycles apart
     - each sees all earlier ones, exactly as if they were far apart
   * - lookup and an update in flight to the same bucket
     - the lookup sees every operation that reached the bank before it
   * - lookup and an update of a batch whose header beat was accepted
       before the lookup, at the crossbar in the same cycle
     - their order is free
   * - lookup waiting for its bank, and a batch whose header beat is
       accepted at the same edge or later
     - the batch's operations wait at every bank until the lookup has been
       granted, so the lookup sees none of them
   * - two puts of one key in one batch
     - the later offset wins; an abort restores the entry from before the
       batch
   * - update to a full bucket with a full stash
     - the oldest slot is replaced, and its offset becomes the bank's newest
       replaced offset if it is newer in log order than the one held (see
       `Key hash and index`_)
   * - scrub and ROLLBACK on one bucket
     - an entry restored by the rollback whose offset lies in a zone scrubbed
       since the batch began is restored empty
   * - scrub and a lookup
     - see `Key hash and index`_
   * - ROLLBACK and operations behind it
     - they wait until the rollback has ended, so no bypassed value from
       before the rollback reaches them
   * - aborted batch followed at once by a batch with the same keys
     - the second batch's entries stand after both
   * - lookup and CLEAR
     - lookups are refused while a clear runs; those accepted before see the
       index before it
   * - lookup during recovery
     - refused, ``lkup_req_ready`` low
   * - START_RECOVERY during a batch
     - the batch ends on the host stream first, and no beat of a later batch
       is taken until the recovery has ended (see `Recovery`_)
   * - ring access and core reset
     - see `Core reset`_
   * - ring access and ring reset
     - see `Ring reset`_
   * - both resets together
     - each does what it does alone
   * - RESTART in the log and a batch left open before it
     - the open batch is rolled back
