======================================================
Repairs of the bank, the recovery parser and the top
======================================================

Six faults were found in the RTL of release 1.3 by a verification run from
the interface specification, and the top's floorplan left 12.042 um between
the east banks and the packer, against the 12 um that a channel may take.
This record gives each fault's cause and repair, the testbench case that
shows it, and the layouts made again from the repaired RTL. Every figure
rests on the memories' typical-only views and is an estimate.

Faults and repairs
==================

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - fault
     - cause
     - repair
   * - a miss not pending while the replaced record is still in the engine
     - the bank's newest replaced offset took every replaced offset in time
       order, so replacing an old durable entry hid a newer one
     - the offset is kept in log order, by age against the replacing
       update's offset, compared in S4 on registered offsets and forwarded
       to a lookup in S3
   * - a recovered unit cut short by ``rcv_tlast``
     - the parser ended the stream on the cut beat before parsing it, and
       counted the cut unit as read, so every later recovery stopped there
     - the cut beat is parsed, the cut then acts as a bad record (rollback,
       discard state, next unit's first record position) and reading goes
       on. A later recovery skips to the RESTART that the first one wrote
   * - a PAD inside a batch in replay
     - every header other than a PUT closed the batch CRC, a PAD included,
       while the batch stayed open
     - a PAD neither closes nor restarts the CRC
   * - a lookup overtaken behind a rollback
     - the crossbar's round robin granted the batch controller ahead of a
       lookup that had waited longer, and the in-order lookup port could
       hold a lookup behind one for a busy bank
     - the host parser counts batch headers at the pins, each lookup
       carries that count, and the controller holds its operations while
       the oldest waiting lookup came before its batch's header
   * - START_RECOVERY from OPEN
     - ``host_tready`` followed the parser's batch boundary, four beats and a
       pin register behind the pins, and a queued header was not consumed
       once the ports closed
     - the batch end is taken at the pins, ``host_tready`` is low from the
       edge after that batch's last beat until the recovery has ended, and
       queued beats are always parsed
   * - one-put batches stalled during a scrub walk
     - the walker took every other grant against the batch controller
     - a fixed order (controller, lookups, walker), with a scrub that has
       waited seven cycles going first: one slot in eight, and a walk of
       4,096 cycles at most against over 8,000 in a zone

The rules are stated in *Batch-put engine: ports and registers* and in the
plan's Crossbar and Recovery sections. The reference model and the
commit-replay state model follow them (``make model``).

Testbench cases
===============

Each case ends one of the bench's twelve runs (``tb/README.rst``). Against
the RTL of commit ``d010563`` (sign-off's design and bench checks of
``bpe_top``, run ``before``) six runs failed:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - run
     - core cycle
     - failure
   * - lookup_idle
     - 153,921
     - pending_replaced: the miss of the replaced key comes with pending low,
       because the bank keeps the offset it replaced last in time
   * - bucket_spacing
     - 3,144
     - a miss with pending low where the newest replaced offset in log order
       lies at or after D, before scrub_rate is reached
   * - abort
     - 10,759
     - the same rule, before lookup_order is reached
   * - cut_short
     - 38,726
     - replay_pad: STATUS bit 2 set after the replay in which the COMMIT
       covers both PUTs, since the engine restarts the batch CRC at the PAD
   * - recovery
     - 108,987
     - the unit cut short inside a batch ends reading in the engine, so the
       ports open while the erased unit that ends the stream is still offered
   * - durable
     - 135,696
     - recovery_open: ``host_tready`` high after the last beat of the batch
       that START_RECOVERY let end

Run alone on the same build with ``+test=NAME``, each case fails there:
lookup_order at core cycle 3,204 of its first round with a hit on an offset
of the batch that began after the lookup, recovery_cut in its first recovery, when the
ports open before the erased unit after the cut is taken (core cycle 4,144),
so its second recovery and the cut at beat 0 are not reached there,
recovery_open and replay_pad as above, and scrub_rate with 24,000 beats
taken in 24,056 cycles with ``host_tvalid`` high. The runs that carry the
cases pass on the repaired bank, packer and top, and so do the other six.


On the merged RTL of commit ``5c859bf`` all twelve runs passed
(``bpe_top``, lock, design and bench: 16 of 16 bench items, 1.0000 beats a
cycle, 11-cycle idle lookup), and so did the FORMAT_ERRORS bench on the
patched copy.

Synthesis estimates
===================

Worst slack of synthesis before and after the repairs, as printed by the
synthesis runs (the top with the partitions as boxes):

=============  ===================  ===================
level          1149.4 ps            1000 ps
=============  ===================  ===================
bank           +0 to +1 ps          -8 to -10 ps
packer         +1 to +0 ps          -10 to -11 ps
top            +2 to +1 ps          not run
=============  ===================  ===================

The 1 GHz misses were there before the change and are met by placement.

The channel beside the packer
=============================

``flow/top/floorplan.py`` now rounds the packer's origin down to the
0.432 um grid, so the gap beside it is 11.610 um, and it exits if any two
facing partitions stand more than 12 um apart. ``make check-channels-top``
measures every channel of the routed top, and ``make check-channels-fails``
shows it failing on the old placement (``u_bank1`` and ``u_bank3`` to
``u_packer``, 12.042 um).

Layouts
=======

Every SKU was laid out again from the repaired RTL in full-6
(``runs/full_signoff.rst``), with the same flow, outlines and plans. The
builds are repeatable: a scratch build of the same commit gave the same
DEFs byte for byte.

=====================  ===============  ===============  ===============
sign-off, setup/hold   bank             packer           top
=====================  ===============  ===============  ===============
870 MHz, release 1.3   +31.3 / +8.2 ps  +62.6 / +7.5 ps  +28.6 / +9.9 ps
870 MHz, full-6        +45.9 / +5.0 ps  +55.1 / +7.9 ps  +57.0 / +7.1 ps
1 GHz, release 1.3     +39.1 / +8.9 ps  +37.6 / +8.0 ps  +30.0 / +9.4 ps
1 GHz, full-6          +44.0 / +9.7 ps  +46.8 / +9.3 ps  +28.6 / +8.7 ps
=====================  ===============  ===============  ===============

Synthesis gives 7,774 cells in the bank, 16,836 in the packer and 15,198 at
the top (7,766, 16,968 and 15,059 before), with 5,626 registers at the top
against 5,584: the header count, the lookup tags and the closing phase. The
new top's flat clock spreads 98.8 ps at SS against 69.8 ps before, because
the tree builder now brings the west banks' clock about 43 ps after the
east banks'. That is within the plan's 100 ps, but the FORMAT_ERRORS change
on the 900 MHz top took it to 109.6 ps in full-6. A clock branch of the
change's own, added later, keeps it at 99.3 ps (``runs/format_errors_eco.rst``).
At 1 GHz the spread is 60.2 ps. The FORMAT_ERRORS ECO needed one change on
the new tops: the nets that the patch touches are now repaired for slew and
load before routing, after a new input on a register's output broke both
limits at 900 MHz.

Sign-off's gate-level runs (the twelve runs on the synthesized and the
final netlists) passed at all eleven configurations of full-6, so each case
passed on the final netlists too. ``make bench-faults`` plants a fault for
each repaired rule in a copy of the RTL, and each fails its run
(``tb/README.rst``).

Not checked: DRC beyond sign-off's own draw on every layout but the 870 MHz
bank, packer and top (``runs/drc_windows.rst``), and the hand-off views, which
were not written.
