Closure at 870 MHz: memory clocks, drop, trees and outlines
===========================================================

The first full pass left the top's VDD drop at 2.69% against its 2.3% share,
each bank's own tree at 61.2 ps against the plan's 50 ps, and the top's hold
margin at 20 ps. This record covers the memory clock gates, which took care
of the drop, the clock trees, and the outlines, which had started to move
again. The top's hold margin has a record of its own ("Top: hold at the
partitions' pins, views against flat").

Power by group and the memory clocks
------------------------------------

Sign-off's power check of the bank (bank-signoff-3, at commit ``d9ea9e5``) put
56.3 of the bank's 57.5 mW in the memories, and each of the nine memories drew
4.8 mW whether it was busy or not: the undo log, written a few times a batch,
as much as the busiest bucket half. The memories' Liberty charges 1.345 pJ on
each edge of each clock pin, and the clocks ran every cycle. Registers,
clock network and logic together drew about 1.2 mW, so clock gating of
registers would not have helped.

Each memory clock now passes a clock gate enabled by the memory's own read,
write or chip enable (commit ``d767ba8``). The memories behave the same cycle
for cycle, since an edge that the gate holds back is one on which the memory
would not have read or written.

The first build with the gates (bank-cg1) broke the slew limit::

  electrical slew/func/SS 18 pins over; worst u_undo_ram.u_write_gate.u_gate/GCLK
  0.4147 ns (at most 0.32)

The RTL's gate is the smallest cell, and a memory clock pin is 25 fF, so the
gate's output took 400 ps of slew and 192 ps of delay, and the memories were
clocked about 100 ps after the registers. The layout now gives each memory
a clock buffer under its pins, as it did before, and the buffer drives the
memory's gates, upsized to ``ICGx8DC``. Hung straight on the tree, the gates'
input pins slowed the buffers feeding them by 30 ps, with every register
below them. The level at which the buffer is fed is chosen per partition so
that the memories fall inside their registers' spread.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (TT workload, sign-off)
     - before (bank-signoff-3, packer-signoff-3, top-signoff-2)
     - after (bank-cg3, packer-cg3, top-cg3)
     - limit
   * - bank power
     - 57.5 mW (memories 56.3)
     - 16.1 mW (memories 15.0)
     -
   * - packer power
     - 30.0 mW
     - 24.8 mW (memories 16.7)
     -
   * - top's own power
     - 9.5 mW
     - 8.9 mW
     -
   * - bank static drop
     - 0.54%
     - 0.11%
     - 0.7%
   * - top static drop, VDD
     - 2.69%
     - 0.46%
     - 2.3%

The packer's memories are busy in most cycles, so its power falls less.
Every power and drop figure rests on the memories' typical-only views and is
an estimate. The supply pins of the partitions and the top's M7 landing on
them were left as they were, since the drop now has a margin of 1.8 points
at the top.

Clock trees
-----------

The project's clock report counts a level's spread as its latest register
arrival less its earliest, memories' read clocks included, with nominal
delays. In the first pass the bank's spread was 61.2 ps against 50 ps. Three
causes were found in turn: the tree builder had no skew bound and spent skew
on data paths, the memories' clocks (once gated) came late, and the gates'
load slowed their feeding buffers. The partitions' trees are now built with
``-max_skew 20`` and the memory gates hang as above.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - flat clock report at SS
     - top-final-15
     - top-final-16 (this commit's build)
     - limit
   * - bank spread
     - 61.2 ps
     - 38.9 ps
     - 50 ps (plan)
   * - packer spread
     - 44.3 ps
     - 44.8 ps
     - 50 ps (plan)
   * - insertion
     - 459.1 ps
     - 433.9 ps
     - 595 ps
   * - skew
     - 85.5 ps
     - 57.7 ps
     - 100 ps

Outlines
--------

The floorplan scripts still derived each outline from the netlist, so the
memory gates grew the bank by one row (93.366 x 66.150 um, 6,176 um2 against
the die-area goal of 6,151 um2, bank-cg1) and the register map's read of
the banks' counters widened the top's west column by one 0.432 um step
(54,528 um2 against 54,461, top-cg3). Both scripts now hold the frozen
outlines and print what the netlist alone would ask for (bank 63.99 um of
core height against the frozen 63.72, top west column 38.27 um against
38.23).

Not checked here
----------------

The partitions' supply pins and the top's M7 landing were not changed, and
no own check spreads a partition's current over its area. In the packer's
own timing at SS (nominal delays) two of its memories are clocked up to
9.4 ps after its latest register (248.2 against 238.8 ps); the flat report
above includes them.
