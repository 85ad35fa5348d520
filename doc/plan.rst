==================================
Batch-put engine: specification
==================================

The batch-put engine sits in a key-value SSD controller between the NVMe
command layer and the flash back end. It takes batches of up to 64 puts on a
128-bit stream, packs their records into 4 KiB log units for flash, and keeps a
hash index that the read path queries. A batch is atomic: its puts enter the
index and the log together, and an aborted batch is rolled back out of the index
and marked void in the log. After a power loss the engine reads the log back,
replays every batch up to the last one whose commit record checks, and rebuilds
the index. The engine is built on ASAP7 and runs at 870 MHz at SS (0.63 V,
100 C), and at 900 MHz after a timing ECO on the routed base.

The ports, formats, registers and every ordering outcome are given in
*Batch-put engine: ports and registers*, and this document refers to it for
them. The targets and the review of this plan are in *Design review*.

Levels and units
================

The engine has three levels. ``bpe_bank`` and ``bpe_packer`` are hardened
partitions, and ``bpe_top`` holds the rest of the logic and places them.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - level
     - instances
     - units
     - macros
   * - ``bpe_top``
     - one
     - host parser, CRC-32C key hasher, batch controller with the scrub
       walker, bank crossbar, lookup port and reorder buffer, recovery
       sequencer, ring node (``ring_clk``) and core register file, reset
       synchronizers
     - none
   * - ``bpe_bank``
     - ``u_bank0`` to ``u_bank3``
     - input queue, five-stage read-merge-write pipeline with bypass, stash,
       undo log, clear and rollback sequencer
     - 8 x ``fakeregfile_128x64`` (bucket memory), 1 x ``fakeregfile_64x64``
       (undo log)
   * - ``bpe_packer``
     - ``u_packer``
     - record delay line, batch CRC-32C, aligner with unit header insertion,
       four unit buffers, flash sender, recovery checker and parser
     - 4 x ``fakeram_256x128``

The macros sit behind the wrappers ``bpe_ram_128x64``, ``bpe_ram_64x64`` and
``bpe_ram_256x128``. A read and a write of one row on the same edge return the
old data, and the bank's bypass is built around that. Clock gates are
``bpe_clock_gate`` and synchronizers ``bpe_sync``.

Cell counts
-----------

The requirements estimated the engine at about 113,000 cells. The plan was
sized from those estimates, and synthesis of the frozen RTL replaced them. The
planned size of each level is now taken from that synthesis, rounded, and the
locked cell limit of each level is twice it. The synthesized and
placed counts below come from the whole sign-off run full-1 at commit
``c93cd67`` (placed counts hold the clock tree, buffers and repair cells, but
not taps, fill or decap).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - level
     - requirements' estimate
     - planned
     - synthesized
     - placed
   * - ``bpe_bank``, each
     - 20,000
     - 8,000
     - 7,766
     - 10,787
   * - ``bpe_packer``
     - 20,000
     - 17,000
     - 16,968
     - 22,717
   * - ``bpe_top``, own logic
     - 13,000
     - 15,000
     - 15,059
     - 26,859
   * - engine
     - about 113,000
     - 64,000
     - 63,091
     - 92,724

The engine also holds 40 memories, nine in each bank and four in the packer.

``STASH_ENTRIES`` is the bank's sizing parameter, legal from 8 to 32. The first
synthesis gave a bank 4,931 cells at 8 entries, 5,864 at 16 and 7,868 at 32
(slow corner, before layout), so it is set to 32, the value nearest the
20,000-cell estimate. The bank stays well below the estimate because its state
is mostly in the nine macros; no logic was added to close the gap.

Data flow
=========

Ingest
------

The host parser registers ``host_*`` and follows the batch format. Key beats go
to the key hasher, which folds 128 bits a cycle into the CRC-32C state. The
data term of each beat is computed one stage ahead, so only the 32-bit state
term is in the loop. Record beats go toward the packer on the record stream
(``rec_*``), delayed in the top until the key's hash is known, because the
record's first beat (HEAD) carries the hash. The delay is at most four key
beats plus the hasher's latency.

The packer gives back the offset of every record it places (``ptr_*``), so the
top never models the packing rules. The batch controller pairs each hash with
its offset, in order, and sends an UPDATE to the bank that hash bits 1:0
select. At the batch's last beat the outcome is known, because updates never
fail. The controller then sends COMMIT, or ROLLBACK for an aborted batch, to
every bank directly behind the batch's updates, without waiting for results.
Each bank takes its operations in order, so an undo log only ever holds one
batch.

In the packer the record stream is delayed ahead of the aligner by the batch
CRC's latency. Each COMMIT or ABORT record therefore reaches the aligner with
its CRC already known, and it is written once, in order. The aligner packs 0 to
4 words a cycle into the current unit buffer and inserts the unit header at
words 0 and 1. One buffer fills while the others are sent. When all four are
full or being sent, the packer stops returning record credits and the host
stream stalls.

Index bank
----------

A bank takes one operation a cycle through a queue of eight entries, with
credits to the top (eight after its clear, one per queue slot). Eight covers
the six-cycle credit loop at one operation a cycle. Each operation then runs
through five stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - S0
     - register the operation at the partition edge
   * - S1
     - read the row from the macro pair that bucket bits 8:7 select (bits 6:0
       give the row), and compare the bucket with the operations in S2, S3
       and S4
   * - S2
     - register the pair's 128-bit read data, or the newer bucket that S1
       matched (the S4 register for a match in S3, the held bucket for a
       match in S4; a match in S2 is taken by the S3 loop)
   * - S3
     - compare the four tags and the stash, choose the slot, merge and
       register the bucket, and update the stash
   * - S4
     - write the slot with a bit mask, write the undo entry, return the
       result
   * - S4 + 1
     - hold the written bucket one more cycle for S2, because the macro
       returns old data for a row read on the edge that writes it

When two operations in a row name the same bucket, the S3 register feeds the
next S3 directly. This loop (register, bypass mux, four tag compares, slot
priority, 32-bit merge, register) is the bank's only single-cycle loop and sets
its timing. The stash is written at the end of S3, so the next operation sees
it.

Every UPDATE writes the old content of the slot or stash entry that it writes
to the undo log, a replacement included. An undo entry is the kind (slot or
stash), the bucket, the slot or stash index, and the old 32-bit value. COMMIT
empties the undo log. ROLLBACK waits until the operations ahead of it have left
S4, writes the undo entries back newest first, empties the log and clears the
bypass registers. A bank withholds credits while it rolls back or clears, so
nothing behind a ROLLBACK reaches S1 before the write-back ends. A 64-put batch
takes about 70 cycles to roll back.

CLEAR zeroes the 128 rows of all eight bucket macros in parallel (128 cycles),
and empties the stash and the undo log. A bank runs one by itself after reset.

SCRUB(bucket, zone) drops every slot and stash entry of the bucket whose offset
bits 18:15 equal the zone. It writes no undo entry, because what it drops must
never come back. The bank instead records the zone, and a rollback writes back
as empty any entry whose offset lies in a zone that has been scrubbed since the
undo log was last emptied. The bank keeps these zones as a 16-bit mask,
cleared with the undo log, and sets a zone's bit when the SCRUB is in S4, so
that it stays in order with COMMIT (see `What the models found`_).

Lookup
------

A lookup answers within 11 cycles when no other operation is in flight. The
budget is counted in rising edges from the one at which the port takes the
request.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - step
   * - 0
     - port register takes the request, reorder buffer entry allocated
   * - 1, 2
     - crossbar, bank chosen by hash bits 1:0, flop at the bank's ``op_`` pins
   * - 3 to 7
     - bank S0 to S4, result registered at the ``res_`` pins
   * - 8
     - crossbar return register
   * - 9
     - reorder buffer write, pending judged against D and W
   * - 10
     - response register, so ``lkup_rsp_valid`` is high at edge 11

The bank ports have no register slice in the channel, because the budget has no
cycle for one. The reorder buffer has 32 entries, one per lookup id.

Crossbar
--------

Each bank's path in the crossbar serves three requesters in a fixed order:
the batch controller, then the lookup port, then the scrub walker. A scrub
that has waited seven cycles at a bank goes ahead of both, so the walker takes
one slot in eight of a busy bank and any idle slot otherwise. The busiest host
mix (one-put batches of three beats) needs two controller operations in three
cycles, and 2/3 + 1/8 is below one, so the host stream keeps one beat a cycle
during a walk.

Lookups must not see a batch whose header beat came after them, however long
they wait. The host parser counts the batch headers taken at the pins (6 bits),
and each lookup carries that count from its acceptance edge. The batch
controller counts the host batches whose COMMIT or ROLLBACK it has sent to all
four banks. While the oldest lookup not yet granted carries the controller's
count, it was accepted before the header of the controller's current batch,
and the controller's operations are held at every bank. The hold ends at most
one cycle after that lookup has been granted. Because the port grants in
order, this covers every later lookup too. Six bits are enough, because at
most 30 host batches lie between the pins and the controller (pin register,
4-beat queue, parser, seven line stages, 16-entry item queue, control
register).

The lookup port keeps a four-entry request queue, and ``lkup_req_ready``
falls when it fills behind a lookup that cannot be granted. The case to size
is the rollback of a 64-put batch when the host goes on with a batch for the
same bank. Counted from the edge at which the ROLLBACK is granted, it
enters the bank three edges later, the bank drains its pipeline,
reads back its 64 undo entries at one a cycle and returns the credit, so the
crossbar has credit for that bank again 76 cycles after the grant. The few
operations granted just after the ROLLBACK wait behind it in the bank. Before
the grant the aborted batch's UPDATEs leave the lookups every other slot, so
the head lookup has waited at most 75 cycles at this point.

Meanwhile the batch controller's 16-entry item queue fills, and its operation
register holds the next UPDATE. When the credits return, up to 17 operations
for the bank are queued, and when their batch's header came before the
lookup, all of them go ahead of it. They are granted one a cycle, except that
a scrub that has waited seven cycles takes one slot in eight. The same batch
adds at most one put every two cycles, since a put is at least two beats, and
then its COMMIT. The backlog therefore shrinks by at least 3/8 of an
operation a cycle and is gone within 48 cycles (18 operations). The lookup is
granted in the next slot and the port raises ``lkup_req_ready`` two edges
later, so the port stays closed for at most 75 + 48 + 2 = 125 cycles
in all. Operations of a batch whose header came after the lookup are held
back (see above), so committed batches further behind add nothing. A batch
aborted ahead of the lookup in the same bank adds its own rollback.

Recovery
--------

The recovery sequencer is started from CONTROL. It lets the current batch end
and then closes the host and lookup ports. The batch's end is followed at the
pins, behind the pin register and ahead of the four-beat input queue. Because
the port's ready loop takes two cycles, ``host_tready`` is raised only every
other cycle while the batch is still open, so the beat after its
``host_tlast`` is never taken. Beats already queued are parsed whatever the
phase, a batch header included. Once the batch's operations have reached the
banks and the accepted lookups have been answered, the sequencer sends CLEAR
to every bank, waits until all credits are back, and sends the RECOVER
command to the packer. The packer flushes and sends the units it holds before
it raises ``rcv_tready``. It then checks each unit's header in its first beat
and parses the records as the beats arrive, at most one record header a
cycle. It checks each batch's CRC with a third CRC-32C tree and hands each
record's hash and offset, and each commit or rollback, to the sequencer. The
sequencer issues the same UPDATE, COMMIT and ROLLBACK operations as live
traffic, and runs the scrub from the replayed offsets. At the end the packer
writes a RESTART record and the ports open.

Scrub
-----

When the write offset (``ptr_offset`` live, ``rrec_offset`` in replay) enters
zone z, the batch controller walks the 512 buckets of every bank with
SCRUB(bucket, (z + 1) mod 16), in the crossbar's last place (see `Crossbar`_).
With a scrub granted at least every eighth cycle at a bank that has credits,
a walk takes at most 8 x 512 = 4,096 cycles. A zone is 32,768 words, which
takes at least 8,192 cycles to write at four words a cycle. The walk starts
when the first offset in zone z is seen, at most one record (530 words) into
the zone, so more than 8,000 cycles remain, about twice the longest walk. A
bank that rolls back takes no scrub, and the waiting scrub goes first when its
credits return. Note that a share of one slot in sixteen would not be enough,
since it takes exactly the 8,192 cycles of a zone.

Formats
=======

The host batch, the key hash and its fields, the index slot, the log unit and
its records, the batch CRC, the recovery rules and the ring frame are specified
in *Batch-put engine: ports and registers*. The log never needs more beats than
the host stream. A put's 4-word header beat becomes a 2-word record header, a
batch's header beat (4 words) becomes a 2-word COMMIT or ABORT record, and key
and value beats lose their padding down to a word. A batch therefore saves at
least 2 + 2n words for n puts, at least 4 words, while a unit costs 2 header
words and at most one filler word in 1,024. The worst case is a stream of
one-put batches of the largest put: 134 host beats (536 words) become 532 log
words, so about two batches per unit save 8 words against the unit's 3.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 10 30 15 30

   * - clock
     - port
     - ``func``
     - ``shift``
     - notes
   * - ``core_clk``
     - ``clk``
     - 1149.4 ps (870 MHz), 1111.1 ps (900 MHz) after the ECO
     - 10 ns
     - enters at the south-west corner
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``core_clk``

Setup uncertainty is 3% of the period (34.5 ps at 870 MHz, 300 ps at 100 MHz)
and hold uncertainty 8 ps. At 900 MHz the locked sign-off limits keep setup
uncertainty at 34.5 ps, which is 3.1% of the new period and so stricter than
3%. Timing is signed off at SS and FF with 5% OCV.

Both resets are asserted asynchronously at the ports, synchronized by
``bpe_sync`` in their own domain and used as synchronous resets, because
ASAP7's scan flops have no asynchronous reset. Each partition registers its
``rst_n`` once more at its edge. Only control registers are reset. Datapath
registers are qualified by valid bits.

The minimum reset lengths come from the chain each reset must clear. A core
reset passes the two-flop synchronizer, the top's distribution register and
the partition's edge register (four edges), and must then be held long enough
to clear the top's two-stage crossbar and the pin registers. Eight ``core_clk``
cycles cover this. It must also reach the ring node through a two-flop
synchronizer in the ``ring_clk`` domain to end an access in flight with an
error, which takes three ring edges, so four ``ring_clk`` cycles are required.
The ring reset is the mirror case. The numbers are the ones given in
*Batch-put engine: ports and registers*, where the effect of each reset alone
is stated.

A ring access reaches the core register file by a toggle handshake through
``bpe_sync``. The ring half holds the request (address, write, data) and flips
a request toggle. The core half sees the toggle two edges later, performs the
access, holds the read data and flips an acknowledge toggle. Each reset clears
both halves, the other one through a synchronized copy of the reset, and an
access that a reset interrupts ends with error status.

The modes are ``func`` and ``shift``. Every flop is a mux-D scan flop, and the
chains stay inside their partitions. There are 24 chains: ``scan_in[3:0]`` to
``scan_in[15:12]`` for ``u_bank0`` to ``u_bank3``, bits 19:16 for
``u_packer``, 22:20 for the top's core domain and 23 for its ring domain.
``scan_en`` is 0 in ``func`` and 1 in ``shift``. Groups of 16 bits or more
with a common enable are gated by ``bpe_clock_gate``, whose test enable is
``scan_en``. The chains are stitched by location in the layout, so the RTL ties
``scan_out`` low.

Floorplan
=========

The outlines are derived from the cell estimates at 54% utilization, which is
the area of the standard cells (without fill and decap) over the core area less
the macros. The mean placed cell area is taken as 0.1285 um2, which is what
20,000 cells at 54% in the planned bank outline give, and the figures are
redone from the first synthesis.

::

             north: scan pins of u_bank0, u_bank1 and u_packer
      +------+-------------+--+-------------+--+------------+--+
      |      | u_bank0 R0  |  | u_bank1 R0  |  | macros     |  |
 west |  top | macros N    |  | macros N    |  | (row 8 um  |  | east
 host |      +-------------+  +-------------+  |  from west)|  | flash
 lkup |  col    channel (12 um): bank 1 and 3 ops, packer ptr,|  | rcv
      |      |  cmt and rrec, clock trunk         |  u_packer  |  |
      |      +-------------+  +-------------+  |  logic     |  |
      |      | u_bank2 MX  |  | u_bank3 MX  |  +------------+  |
      |      | macros S    |  | macros S    |                  |
      |      +-------------+  +-------------+                  |
      |    south corridor: record stream and packer status     |
      +--------------------------------------------------------+
   clk (corner), rst_n, ring_*, scan_en     south: scan pins of u_bank2, u_bank3

Partition outlines
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - bank
     - packer
     - how it is derived
   * - cell area
     - 2,570 um2
     - 2,570 um2
     - 20,000 x 0.1285 um2
   * - macro area
     - 2,481 um2
     - 5,618 um2
     - 8 x 8.36 x 33.6 + 8.36 x 28, and 4 x 16.72 x 84
   * - core needed
     - 7,240 um2
     - 10,377 um2
     - cell area / 0.54 + macro area
   * - width
     - 102 um
     - 85 um
     - from the macro row (below)
   * - height
     - 71 um
     - 122 um
     - core needed / width

A bank's nine macros stand in a row along its edge away from the channel. The
eight bucket macros form four mirrored pairs (R0 and MY) whose pin edges face
one shared pin channel of 5 um, so a pair is 2 x 8.36 + 5 = 21.72 um wide. The
undo macro sits at the end nearer the bank's ports with its own 5 um pin
channel. The row is 4 x 21.72 + 8.36 + 5 = 100.24 um, and with 0.9 um at each
end the bank is 102 um wide. ``u_bank2`` and ``u_bank3`` are the same block
placed MX, so all four banks have their macros against the die's north or
south side and their ports at the west end of the edge that faces the channel.

The packer's four buffers stand in a row along its north edge as two mirrored
pairs, 4 x 16.72 + 2 x 5 = 76.88 um. An 84 um macro always spans the die's
middle height, where the channel ends, so the row stands 8 um east of the
packer's west edge. The strip left free takes the channel's nets and the
packer's clock pin down to its logic in the south. The strip holds no cells
(a placement blockage), because rows shorter than 14 um beside a macro get no
tap cells. The record stream enters the packer's west edge from the south
corridor, and ``flash_*`` and ``rcv_*`` leave its east edge below the macros.
Macros are placed only in R0, MX, MY or R180, so their M4 pins stay
horizontal.

Frozen outlines
---------------

With the RTL frozen, each outline is derived once more from its own
synthesized netlist and then held. The floorplan script sizes each
partition's core so that the routed cells and taps fill 54% of the free area,
using the growth from synthesis to routing that the level's earlier runs
showed. The top is sized by its partitions, its columns and its channel.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - die (um)
     - routed utilization
     - build
   * - ``bpe_bank``
     - 93.366 x 65.880
     - 54.5% (1,813.9 of 3,330.4 um2)
     - full-1
   * - ``bpe_packer``
     - 88.074 x 148.230
     - 54.5% (3,778.4 of 6,931.5 um2)
     - full-1
   * - ``bpe_top``
     - 345.384 x 157.680 (2.19:1)
     - not held to 54%
     - full-1

The bank came out 8.6 um narrower and 5.1 um lower than the planned 102 x 71
um, because its pin channels are 3.5 um and not 5 and its cells are fewer. The
top is 15.4 um wider and 8.3 um lower than planned. Its west column is 38.2
um against the planned 24, because the top's own logic came to about 15,000
cells and most of it sits there, and its channel and south corridor are 11.88 um
each.

Die
---

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - element
     - x (um)
     - y (um)
   * - top's west column (host and lookup pin registers, parser, hasher,
       batch controller, crossbar, reorder buffer)
     - 24
     -
   * - ``u_bank0`` / ``u_bank2``, then ``u_bank1`` / ``u_bank3``
     - 102 + 2 + 102
     - 71 + 12 + 71
   * - gap to the packer, packer
     - 4 + 85
     -
   * - top's east column (flash and recovery pin registers)
     - 11
     -
   * - south corridor, north margin
     -
     - 10 + 2
   * - die
     - 330
     - 166

The die is 330 x 166 um, 2.0:1, with the host and lookup pins on the west
edge, ``flash_*`` and ``rcv_*`` on the east, and the ring pins, ``rst_n`` and
``scan_en`` on the south beside ``clk`` at the south-west corner. The packer is
placed against the corridor and the top's area north of it is left to routing.

Channel and corridor
--------------------

Partitions route on M1 to M6, so above them the top has only M7, which runs
north-south. Every east-west net of the top runs in the middle channel or in
the south corridor. The channel is held to 12 um. In 12 um it has 250 tracks
of M4 (48 nm pitch) and 187 of M6 (64 nm pitch), 437 in all, and about 330
after the router's usual 25% reduction. M2 is left to the cells in the channel.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - nets
     - channel
     - corridor
   * - ``op_*`` and ``res_*`` of ``u_bank1`` and ``u_bank3``, with
       ``stat_busy``
     - 2 x 78
     -
   * - packer ``ptr_*`` and ``cmt_*``
     - 57
     -
   * - packer ``rrec_*``
     - 55
     -
   * - clock trunk
     - 1
     -
   * - record stream ``rec_*``
     -
     - 135
   * - packer ``stat_*``
     -
     - 89
   * - total, usable tracks, use
     - 269, 330, 82%
     - 224, 273, 82%

The corridor lies between the partitions and the die's south edge and is not
held to 12 um. At 10 um it has 208 + 156 = 364 raw tracks and about 273 usable,
which is why it is 10 um and not 8. The western banks' ports face the west
column directly and use neither.

Power
-----

Each partition has M1 and M2 rails, M5 and M6 straps over its macros, and its
supply pins on M6. The top has M7 straps at a pitch that leaves most of M7 to
signals, and an M8 and M9 mesh at the pitches that the kit's rules allow.

The static drop limit is 3% per rail and is shared between the levels, because
their drops add: 2.3% for the top and 0.7% for each partition. The macro power
is 8 x 1.5 + 1.0 = 13 mW per bank and 4 x 3 = 12 mW for the packer, 64 mW in
all. Taking about 3 W/mm2 over the die (0.0548 mm2) the engine draws about
165 mW. The top is fed from the chip's bumps, modelled as one bump per rail
every 50 um over the block, each a 16 um pad on the M9 straps, which gives 28
bumps per rail and about 6 mW each. A partition draws its current through its
own M6 pins, so its drop depends mainly on its M5 and M6 straps. If the top
reads above its share, its M8 and M9 straps are widened and the bump model
stays as stated in the integration notes.

The routed design first drew more than this estimate. With every memory
clocked in every cycle, the banks took 57.5 mW each and the packer 30.0 mW by
their own sign-off runs, 268.7 mW in all (4.9 W/mm2, 9.3 W/mm2 over a bank),
and the top read 2.69% on VDD. Nearly all of a bank's power was its memories'
clock pins, so each memory clock now passes a clock gate enabled by the
memory's own read, write or chip enable. The banks then draw 16.1 mW each and
the packer 24.9 mW, and the top reads 0.46% on VDD (runs bank-cg3, packer-cg3
and top-cg3, described in the closure record). The M8 and M9 straps stay at
0.98 um every 3.0 um, the widest share that the kit's spacing rules allow,
and the bump model is the one above. All power and drop figures rest on the
memories' typical-only views and are estimates.

Clock
-----

The trunk runs from ``clk`` at the south-west corner up the west column to the
channel (about 87 um) and east along it to one clock pin per partition, at the
middle of a bank's channel-facing edge and in the packer's west strip (about
238 um). The farthest pin, the packer's, is about 325 um away.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - budget
     - insertion (ps)
     - skew (ps)
   * - trunk to the farthest partition pin
     - 300
     -
   * - partition's own tree
     - 250
     - 50
   * - spread of the partition pins' arrival, after the top delays the
       nearer branches
     -
     - 40
   * - total
     - 550
     - 90
   * - target, margin
     - 595, 45
     - 100, 10

The top delays the branches to the nearer partitions so that every
partition's pin sees the clock within 40 ps of the others. Insertion and skew
are measured flat across the levels. Macro clock pins hang on the register
tree.

Port budgets
============

Every partition port is driven or captured by a flop beside its pin. The
partition's constraints give its inside 40% of the period and leave the top
60% (689.6 ps at 870 MHz, 666.7 ps at 900 MHz, 600.0 ps at 1 GHz) for the wire between two
partitions or between a partition and a top register. The longest such wire
runs from the west column along the channel to the packer's strip, about
240 um.

The top's own ports are budgeted as shares of the period for the world outside.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - ports
     - outside share
     - inside at 870 MHz
     - inside at 900 MHz
     - inside at 1 GHz
   * - ``host_*``
     - 40%
     - 689.6 ps
     - 666.7 ps
     - 600.0 ps
   * - ``lkup_*``
     - 50%
     - 574.7 ps
     - 555.6 ps
     - 500.0 ps
   * - ``flash_*``
     - 50%
     - 574.7 ps
     - 555.6 ps
     - 500.0 ps
   * - ``rcv_*``
     - 45%
     - 632.2 ps
     - 611.1 ps
     - 550.0 ps
   * - ``ring_*``
     - 40% of 10 ns
     - 6 ns
     - 6 ns
     - 6 ns

Each port is budgeted against the mean clock arrival at the registers, from a
``BUFx2_ASAP7_75t_R`` driver and into 10 fF.

ECO phase
=========

After netlist freeze the core clock rises to 900 MHz (1111.1 ps), 38.3 ps or
3.3% less than the base period. The RTL, floorplan, pins, macros, power grid,
scan order and clock-tree topology stay frozen. ECO rounds on the routed base
may resize cells, swap their threshold voltage, and add or move cells, touching
at most 5% of each level's instances and adding no flop. The port budgets stay
as shares of the new period. To leave room for the ECO, the base keeps SLVT
cells to 25% of each level (the limit is 35%), and its placed slow-corner
timing before routing must be within 5% of the period. The ECO is proved
equal to the frozen netlist.

1 GHz derivative
================

At one 16-byte beat a cycle, 900 MHz carries 14.4 GB/s, and a Gen5 x4 link's
raw 15.75 GB/s needs 984.6 MHz. A third speed grade at 1 GHz (16.0 GB/s)
keeps up with the link. It is a new layout of the frozen RTL, since an ECO
would have to take another 111 ps from the 900 MHz layout's paths, and it
keeps the three outlines, so it fits the same slot in the chip. The
memories, the pin sides and the partitions' own scan chains stay as they
are. Synthesis, placement, the partitions' pin positions along their edges,
scan order, clock trees, the flavour mix, routing and the closing rounds are
all made again at 1000 ps.

The budgets follow the period. Setup uncertainty stays at the locked 34.5 ps,
which is 3.45% of 1000 ps, and hold uncertainty at 8 ps. The top has 600.0
ps outside each partition pin flop, and the top's ports keep their shares
(the table above). Flat insertion and skew keep their limits of 595 ps and
100 ps at SS and FF, and the partitions' trees are held to the split above.
SLVT may take 35% of each level, and the partitions' utilization stays
between 54.0% and 56.5%.

The memories draw power with their clock, so at 1 GHz a bank's come to
8 x 1.724 + 1.149 = 14.9 mW and the packer's to 4 x 3.448 = 13.8 mW, 1000/870
times the requirements' figures. The static drop is held to the same split
(2.3% at the top, 0.7% in each partition) with these figures, which the
1 GHz limits give the partitions' sign-off runs. The top has no memories of
its own and takes each partition's power from that partition's run.

The top keeps the base's floorplan, pin plan, power grid and tree settings.
Two alternatives that follow the base's buffer census, bank pin registers
held beside the banks' pins and capture registers clocked 40 ps early, were
laid out against it and came out with more hold buffers
(``runs/top_1g_plan.rst``).

Model checking
==============

The commit, abort and replay protocol and the bank pipeline are checked in two
Murphi models run by Rumur, and a Python reference model gives the exact log
bytes and lookup results. ``make model`` runs the reference model's self-test
and both Murphi models, each under a limit of five minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - model
     - contents and checks
     - left out
   * - ``commit_replay``
     - Batches of up to two puts over two keys, one bank's input queue (two
       credits) and undo log, a log of nine records that the flash takes in
       order, two power losses, each of which keeps the sent records and may
       damage one COMMIT or cut one record's unit short, and the replay with the discard state and RESTART.
       It checks that the index equals the committed puts whenever nothing is
       in flight, that every entry points at a PUT of its key, that a replay
       rebuilds what a one-pass reading of the log gives, that no durable
       committed put is lost unless the last power loss damaged a record,
       that no batch is left open in the bank, and that the queue and undo
       log never overflow.
     - Units and their headers (a record stands for its unit), CRC values
       (a flag), the 65-record rule, several banks, scrubs, lookups and their
       pending bit, and resets.
   * - ``bank_pipeline``
     - One bank cycle by cycle with S0 to S4, the S1 compare, the S2 bypass
       from the S4 register and the held bucket, the S3 loop, the stash, the
       undo log, replacement, scrub with the zone mask, ROLLBACK and CLEAR,
       with two buckets of two slots, three tags, one stash entry, offsets
       modulo 4 in two zones and an undo log of two. Up to five operations
       arrive in any order and spacing. Every lookup is checked against a
       reference bank that applies each operation whole, the drained bank
       must equal the reference, a key must have one entry only, and a
       ROLLBACK or CLEAR must finish within 12 cycles.
     - The input queue and credits (operations arrive only when the queue
       is open), lookup ids, scrubs of bucket 1 (cut to keep the run under
       five minutes), and more than five operations.

Both models start from a small state. ``bank_pipeline`` starts with one
committed entry in bucket 0 and the stash holding an entry of bucket 1, so a
replacement is two updates away.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - run (``make model``)
     - states
     - rules fired
     - time
   * - ``commit_replay``
     - 24,054,633
     - 46,077,647
     - 107 s
   * - ``bank_pipeline``
     - 11,161,120
     - 27,241,691
     - 147 s

Both ended with no error. To see that the checks bite, copies with one rule
broken were run. ``commit_replay`` with the bank taking operations during a
rollback overflowed the undo log (R6). Without the rollback of an open batch at
a RESTART, or without the rollback at the end of the log, a batch was left open
in the bank. Without the RESTART record, a second replay merged a torn batch
with the next one (R9). With a cut unit ending the reading, as it did before
the cut rule of the recovery, a durable committed put was lost. ``bank_pipeline`` with S1 comparing only S2 and S3
returned a wrong lookup (R1), and without the S3 loop the drained bank
differed from the reference.

What the models found
---------------------

In ``bank_pipeline`` a SCRUB one cycle behind a COMMIT set its zone in the
mask from S3 on the same edge at which the COMMIT cleared the mask in S4, so a
later rollback in that batch restored an entry of the scrubbed zone. The zone
is now recorded in S4.

Working the scrub rules through a long aborted batch in the reference model
showed that one recorded zone is not enough. A batch can hold 64 puts of 532
words, 33,922 words in all, which is more than a zone. Such a batch can start
late in zone z - 1, cross zone z and enter zone z + 1. Its first update may
overwrite an entry with an old offset in zone z + 1 (or in zone z, while that
zone's walk is still running), and the undo log keeps that entry. The walks
for zones z + 1 and z + 2 then run before the batch ends. If the bank
remembered only the most recent scrub zone (z + 2), the rollback would restore
the old entry, which then points into the part of the log that the write
offset is filling. Hence the mask.

Writing the replay in the reference model showed that a torn batch whose last
sent unit ends inside a record leaves that record open at the end of the log.
The first recovery writes its RESTART at word 2 of the next unit, and a second
recovery would read the RESTART as the rest of the open record. A record still
open where the next unit's first record position is 2 was therefore cut by a
restart, because a record that continued there would have moved that position
past word 2.

Decisions
---------

These points were settled while writing the specification and the models.

* A record open at a unit whose first record position is 2 is dropped and its
  batch rolled back. The idle flush's one-word filler at word 1023 is read by
  the same rule.
* After a COMMIT whose CRC fails or a 65th PUT, parsing goes on after that
  record, whose length is known. After a PUT whose lengths are out of range,
  or a type above 4, it resumes at the next unit's first record position,
  because the record's length can no longer be trusted. In the discard state
  records are skipped one by one until the matching RESTART, and one that is
  not legal makes parsing resume at the next unit's first record position.
* A PAD inside a batch neither ends the batch nor restarts its CRC. Only a
  COMMIT, an ABORT, a RESTART, a bad record and a cut unit end the batch
  CRC.
* After a recovery the durable position is the end of the last COMMIT or
  ABORT record that replay accepted. The replayed entries are therefore not
  pending.
* The scrub walk is modelled as one legal order of scrubs. The exact cycle at
  which a bucket is scrubbed is free.
* Records are applied as their beats arrive. The beat that carries an early
  ``rcv_tlast`` is a data transfer, so its words are applied, and a COMMIT
  that ends in it is checked and applied. The parser then treats the cut as a
  bad record, so the open batch is rolled back and replay enters the discard
  state. Reading does not end at a cut. It goes on at the next unit, judged
  against the cut unit, which counts as good when its header was. When
  reading ends, the RESTART goes to the unit after the last good one, and a
  later recovery that meets the same cut skips to that RESTART and keeps
  every batch committed after it. A damaged batch is handled by the same rule
  (*Design review*, Second review).
* The flash back end ends the recovered log with a unit that fails the checks,
  because ``rcv_*`` has no other end marker.
* BATCHES_COMMITTED and BATCHES_ABORTED count a batch once its COMMIT or
  ROLLBACK has been sent to every bank, which gives the bench a point after
  which a batch's outcome is visible to every lookup.
