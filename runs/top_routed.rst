Top routed: clock tree, hold buffers, flat timing and sign-off
==============================================================

``top-final-12`` is the top on the RTL of this writing and on the
partitions' latest routed views (bank 93.4 x 65.9 um, packer 88.1 x 148.2
um), placed at a density of 0.65, with the chains regrouped by clock leaf. It was taken from synthesis to GDS by
``make final-top``, and the flat figures are from ``make flat-timing-top``
and ``make clock-report-top`` on the partitions' final netlists and SPEF of
the same views. All figures rest on the memories' typical-only views and are
estimates.

Clock tree
----------

The tree builder took each partition's clock pin as one sink with the
insertion delay of its Liberty view and balanced the pins against the top's
registers. It fed the banks' pins at 233 to 235 ps and the packer's at 200 ps
(SS, nominal), whose own tree is the longer one, so the trunk to the farthest
pin stays inside its 300 ps budget. Flat across the levels, with nominal
delays (``build/top/flat/clock_SS.rpt``):

==========  =========  ========  ======  ======
Level       Registers  Earliest  Latest  Spread
==========  =========  ========  ======  ======
top         5,504      387.7     437.3   49.5
u_bank0     2,571      366.7     426.7   60.0
u_bank1     2,571      370.3     429.6   59.3
u_bank2     2,571      366.7     426.6   60.0
u_bank3     2,571      370.4     429.8   59.3
u_packer    5,304      367.6     415.8   48.2
==========  =========  ========  ======  ======

=======  =============  ==========
Corner   Insertion      Skew
=======  =============  ==========
SS       437.3 ps       70.6 ps
TT       331.1 ps       53.9 ps
FF       270.7 ps       45.8 ps
=======  =============  ==========

The latest registers of the five partitions arrive within 14 ps of each
other, and within 22 ps of the top's, against the plan's 40 ps. Much of the
skew is the banks' own spread (60 ps at SS, over their 50 ps budget), which
their flow owns.

Hold buffers and scan order
---------------------------

In ``top-final-8`` timing repair after the tree and again at global route
added 5,795 hold buffers, and the top's cells grew from 18,231 at placement
to 28,124. Of the flops that they fed, 2,137 were scan inputs. Following
every chain link through its buffers showed why:

============================  =======  ==================
Chain link                    Links    With hold buffers
============================  =======  ==================
both flops on one clock leaf  2,612    220
flops on two leaves           2,967    2,372
============================  =======  ==================

With 5% OCV on a clock latency of about 250 ps at FF and a 10 ps margin, a
few picoseconds between two leaves are enough to fail hold on a link without
logic. ``post_cts.tcl`` now regroups every chain by leaf once the tree is
built, keeping the order in which the chain first reached each leaf.

The first version of that step (``top-final-9``) failed sign-off's
equivalence check:

::

  FAIL  equiv  4 of 6 items passed
    fail outputs: 1 of 164 outputs differ from the synthesised netlist: flash_tdata[117]
    fail registers: 357 of 5583 registers' next states differ from the synthesised netlist

To join the new last flop to ``scan_out`` it moved the input of the buffer
nearest the old last flop, and where placement had given that flop's output
one buffer for both its logic and the scan path, the logic moved too. The
step now moves the pin nearest ``scan_out`` whose net carries nothing else.
In ``top-final-10`` the equivalence and RTL checks pass again. In
``top-final-12`` 5,321 links lie inside a leaf (263 with buffers) and 258
cross leaves (196 with buffers).

==================  ==============  ===============
Figure              top-final-8     top-final-12
==================  ==============  ===============
hold buffers        5,795           3,376
before scan inputs  2,137           96
area of them        459 um2         279 um2
top's cells, final  28,124          25,800
==================  ==============  ===============

The chains were followed again in the final database: all 5,583 scan flops
lie on chains 20 to 23 (1,835, 1,835, 1,834 and 79 flops), no SI pin is
open and no buffer is left without a load. The shift itself was not
simulated.

Timing
------

======================  ===========  ===========  ===========  ===========
``top-final-12``        Setup SS     Hold SS      Setup FF     Hold FF
======================  ===========  ===========  ===========  ===========
placement               +70.7 ps     +18.0 ps
clock tree              +31.5 ps     +24.5 ps     +286.1 ps    +7.5 ps
flat, ``func``          +37.7 ps     +6.4 ps      +312.7 ps    +2.9 ps
flat, ``shift``         +4,258.6 ps  +6.4 ps      +4,472.5 ps  +2.9 ps
======================  ===========  ===========  ===========  ===========

The flow's figures time the partitions by their views, with placement
parasitics. Flat timing links the partitions' netlists with their SPEF. Its
worst hold at FF, +2.9 ps, is a path from ``scan_in[17]`` into the packer.
Without the paths from and to the top's ports the worst hold is +22.0 ps at
SS and +8.7 ps at FF.
Port paths read tighter in the flat design because the port budgets count
from the mean register arrival, which here is taken over every level. In
``top-final-4`` a path from ``scan_in[16]`` was -5.8 ps flat (the input delay counted from
204.7 ps, the capturing flop's clock arrived at 247.9 ps), while the top's
own sign-off passed it.

Routing
-------

Detailed routing ended with no marker, and global route with an overflow of
941 tracks, which detailed routing cleared. The channel's worst cut carried
341 nets against 324 usable tracks and the corridor's 263 against 324, with
a mean of 54% and 48% (see ``runs/top_floorplan.rst``). The flow's drop
estimate is 2.05% on VDD and 2.02% on VSS.

Sign-off
--------

On ``top-final-12`` every group but the testbench's and DRC was run
(``signoff run signoff/bpe_top.toml --only logic,timing,layout,lvs``):

::

  SIGNOFF FAIL bpe_top (not signed off): 18 passed; failed: power, ir

Placement, size, structure, equivalence, RTL, grid, parasitics, electrical,
slack, corners, crossings, routing, macros, clocks, constraints, exceptions,
SDC and LVS passed. With the partitions by their views, setup at SS is
+80.4 ps and hold +23.0 ps at SS and +9.9 ps at FF. The top's own registers
have 424 ps of clock latency and 34.8 ps of skew, port skew is 21.1 ps and
clock slew 29.8 ps. Power and drop were not measured, because the workload
fails on the final netlist at 265 ns, where the reset ends:

::

  error run: the workload test=workload fails on the final netlist: BENCH FAIL ring frame
    byte 1 came back as 00, sent 04 (test workload, core cycle 231, 265000)

Full runs on earlier layouts took 24 to 48 minutes. On ``top-final-8`` 19
groups passed, and these failed:

========================  ========================================================
Group                     Result
========================  ========================================================
bench, coverage, mutants  the testbench fails on the RTL (its own pending list)
gatesim                   RTL assertions in the partitions fire from random and
                          all-ones start states, on the synthesized and on the
                          final netlist, before the reset has acted
power, ir                 as above
drc                       1 marker, V5 spacing at (171.66, 26.25) um, inside
                          ``u_bank3`` at the bank's known pin-edge fault
                          (x 39.1 um in the bank); the deck ran on 112 of 560
                          windows
levels                    the partitions' own runs do not pass on these views
goals                     no idle lookup figure, because its run fails
========================  ========================================================

Before it, the run on ``top-final-6`` had also failed structure (25 unread
inputs, now listed with their reason) and rtl (the netlist was synthesized
seconds before a change of the batch controller). The run on
``top-final-10`` was stopped after 8 minutes, because the partitions wrote
new views during it and its macro and LVS checks then compared the layout
with them. No full run has been made on ``top-final-12``, and
``runs/signoff.csv`` has no row for the top yet.

Not checked: sign-off's drop, power and DRC on ``top-final-12``, and the scan
shift through chains 20 to 23.
