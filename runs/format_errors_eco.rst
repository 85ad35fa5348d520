===========================================
FORMAT_ERRORS on the routed 900 MHz top
===========================================

The next stepping's 900 MHz SKU adds the FORMAT_ERRORS register to the
routed top after its timing ECO (``build/top/eco``), as a functional ECO
with ``make format-errors``. The run below is the one of the whole
sign-off run full-5 at commit ``c226592``, in ``build/top/format_errors``.
Its DEF is byte for byte the one of the last trial in a scratch build.
Every figure rests on the memories' typical-only views and is an estimate.

The patch
=========

The patched RTL, synthesized at 1111.1 ps, differs from the routed top at 86
endpoints: the 32 bits of the register file's read data and its error bit,
bit 0 of the 16 item queue entries, bit 25 of the parser's first delay line
stage, and 36 new registers (the 32-bit counter, the flag for its low half's
carry, the parser's format error flag, and the batch controller's flag and
pulse). The patch adds 244 cells, 36 of them registers, and removes 27 that
it leaves without loads. The read multiplexer takes one AO21 a bit on the
routed value and a shared decode of 0x0E. The patch's own check compared
6,340 endpoints on 12,288 new random patterns without a difference.

::

  summary: 86 changed endpoints, 244 cells added (36 registers), 27 removed, 271 of the netlist's 26864 instances (1.01%)
  check: 6340 endpoints compared on 12288 fresh patterns, 0 failures

Placement, clock and scan
=========================

The new cells were spread by the placer among the held cells and legalized
with every other cell locked. The counter and the read multiplexer sit in
the channel beside the register file, the parser's flag and its logic beside
the host parser in the south-west, and the rest along the channel and the
strip under the southern banks (``runs/format_errors_eco.png``: green added,
red removed, blue resized, orange moved; the partitions are outlined). 51 inputs of new cells
were moved to a nearer net of their buffer trees before placement and 46
after it.

.. image:: format_errors_eco.png
   :width: 700
   :alt: the 900 MHz top with the cells that the ECO added, removed and resized

The 36 registers joined 13 existing leaves of the core clock's tree (at most
21 flops a leaf, the largest leaf that the tree builder made), and
``control_format_error`` the leaf below the batch controller's control gate.
Each went into the core chain just ahead of its nearest flop on the same
clock:

=======  ======  =====
Chain    before  after
=======  ======  =====
20       1,835   1,836
21       1,835   1,851
22       1,835   1,854
=======  ======  =====

Slack and count
===============

The flow's own timing at SS and FF, with its extraction:

========================  ===========  ============  =============
Database                  setup at SS  hold at FF    touched
========================  ===========  ============  =============
timing ECO, the start     +13.8 ps     +10.3 ps
patch placed and routed   -7.0 ps      -6.2 ps
after the repair round    +15.6 ps     +5.6 ps       287 of 29,821
========================  ===========  ============  =============

The round resized 6 cells and added 11 hold buffers. The count
(``make format-errors-changes``) is 287 of 29,821 start instances, 0.96%:
255 added, 27 removed, 3 resized and 2 swapped, none moved. 36 registers
were added, those of the patch. Against the base's routed top, the timing
ECO and this change together touch 332 of its 29,821 instances, 1.11%
(``make format-errors-changes-base``).

Trials
======

Three trials on copies of full-4's build came first (rows ``fe-eco-try*``
in ``runs.csv``). With the new cells legalized from their centroids, the
counter's cells scattered by up to 33 um in the channel, the patch missed
by 494.6 ps, and the repair round's 244 buffers left 2,554 routing faults.
Spreading the new cells with the placer first brought the miss to 130.3 ps,
and the round then closed at +14.5 ps with 301 instances touched (1.0%).
The counter's 32-bit carry chain stayed the worst path, and at 1 GHz it did
not close (``runs/format_errors_1g.rst``), so the patched RTL was changed to
carry the low half through a flag. The run above is the first with that RTL.

Sign-off
========

``signoff/bpe_top_eco_format_errors.toml`` in full-5 (the second call, at
``e32da65``; see the sign-off record)::

  SIGNOFF PASS bpe_top_eco_format_errors: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup at SS +26.6 ps and hold +5.1 ps (FF) at the top, against +26.8 ps and
+9.9 ps before the change. The worst hold end is a scan link that the
change made, from ``response_data[5]`` into the scan input of
``format_errors[20]``; the repair round mends only ends under 5 ps in its
own reading. The frozen check found ports, pins, pin order and
outline unchanged, 27 removed cells in placement and 36 added sinks in the
clock tree, each of them listed. Equivalence proved all 5,620 registers and
164 outputs equal to the patched synthesis, and the RTL check proved 5,582
registers and left 38 to its random runs. The patched bench ran its twelve
runs on the RTL and both netlists (1.0000 beats a cycle, 11-cycle idle
lookup), with line and branch coverage of 99.2% and 97.5% and 30 of 30
mutants caught (20 of 20 on control). Drop 0.76% (VDD) and 0.52% (VSS),
engine power 99.1 mW, 0% SLVT. DRC ran on sign-off's draw of 112 of the
560 windows.

The project's checks on the changed top, with the ECO's partitions:

::

  FLAT PASS func SS: setup 14.9 ps, hold 17.0 ps
  FLAT PASS func FF: setup 256.1 ps, hold 5.6 ps
  CLOCK PASS SS: insertion 420.9 ps, skew 69.8 ps
  CLOCK PASS FF: insertion 260.7 ps, skew 41.2 ps
  PASS fe_top flops of bpe_top on a chain: 5620 of 5620

The patched synthesis was proved equal to the patched RTL
(``make format-errors-equivalence``). Not checked here: DRC outside the
sampled windows, and the counter's wrap at 2^32, which no bench run reaches.

On the repaired layout (full-6)
===============================

The same patch was applied to the 900 MHz top laid out again from the
repaired RTL (``make format-errors`` in full-6, commit ``892dcfc``). The
first call, from ``5c859bf``, failed sign-off's electrical check: one new
input hung on the output of ``rrec_hash_q[0]``, a register with no buffer
tree to tap, left 0.71 ns of slew at ``fe_g334/C2`` and 48.5 fF on the
register (limits 0.32 ns and 46.08 fF). The ECO now repairs the nets that
the patch touched for slew and load before routing, with every other net
held, and that added one buffer.

::

  patch_tcl.py: 240 nets, 204 cells, 36 registers, 35 pins moved, 30 cells removed
  PASS top: 285 of 30300 start instances touched (0.94%; 248 added, 30 removed, 5 resized, 2 swapped, 1 moved); at most 2%
  PASS top: 449 of 30137 start instances touched (1.49%; 411 added, 30 removed, 6 resized, 2 swapped, 1 moved); at most 5%
  SIGNOFF PASS bpe_top_eco_format_errors: 30 passed; not applicable: antenna, rebuilt, faults, record

The round closed at +19.0 ps setup and +5.1 ps hold in the flow, and
sign-off read +9.4 ps and +4.2 ps. Chains 20 to 22 grew from 1,849 flops
each to 1,850, 1,879 and 1,854. Flat setup at SS is +7.1 ps, hold +5.1 ps
at FF, and the frozen check listed the 30 removed cells and one moved cell
from the ECO's own change list (``eco/format_errors/frozen.py``).

The project's flat clock check fails on this top::

  FLAT FAIL SS: insertion 485.6 ps, skew 109.6 ps
  CLOCK PASS TT: insertion 373.2 ps, skew 92.5 ps
  CLOCK PASS FF: insertion 307.8 ps, skew 80.9 ps

The repaired base's tree already spreads 98.8 ps at SS (``u_bank0`` and
``u_bank2`` arrive about 43 ps after ``u_bank1`` and ``u_bank3``), and its
latest leaves are the ones beside the register file, where the patch's
registers sit. Three ways of joining the registers to the tree were tried
on copies of the build (rows ``fe6-eco-*`` in ``runs.csv``):

=====================================================  =========  ==========
registers join                                         skew, SS   setup, SS
=====================================================  =========  ==========
the nearest leaf, up to the largest leaf's flop count  109.6 ps   +19.0 ps
only leaves 10 ps or more before the latest, 4 each    110.0 ps   +19.7 ps
the nearest leaf, one register each                    142.1 ps   -9.0 ps
=====================================================  =========  ==========

Leaves early enough lie far from the registers, whose own wires then make
them the latest sinks (487.5 ps), and spreading them one to a leaf
stretched both the clock and the data wires.

A clock branch of the patch's own
=================================

Commits ``7511377``, ``a030bf5`` and ``94bef43`` change how the registers
join the tree, how the repair round reads its port budgets and how it
mends slew. The figures below come from scratch builds of those changes on
this machine (rows ``fe7-*`` in ``runs.csv``), and rest on the memories'
typical-only views.

The three leaves that took 34 of the 36 registers, ``clknet_leaf_62_clk``
to ``64``, hang from ``clknet_11_0__f_clk`` beside the register file. In
the base they drive 14 to 22 flops each, and their buffers' outputs switch
at 462 to 463 ps at SS. With 27 to 32 flops each they switched at 473 to
476 ps, and their farthest sinks at up to 485.6 ps, 11.4 ps after the
base's latest sink (474.2 ps, on the host parser's leaf 35). The earliest
sinks of the engine lie in the east banks at 375.8 ps whatever the top
does, so the top's latest sink must stay near the base's.

=====================================================  =========  ===========
registers join                                         skew, SS   flat setup
=====================================================  =========  ===========
the nearest leaf (full-6)                              109.6 ps   +7.1 ps
two new leaf buffers on ``clknet_11_0__f_clk``         107.7 ps   not read
a branch buffer among the registers, two leaves        104.6 ps   not read
a branch buffer beside the driver above, two leaves    99.4 ps    -14.7 ps
the same, round reading its budgets on final wires     99.3 ps    -29.5 ps
the same, with 5 ps of setup in hand                   99.4 ps    +7.2 ps
the same, with slew mended on the final wires (now)    99.3 ps    +7.2 ps
=====================================================  =========  ===========

- New leaf buffers on the leaves' own net loaded its ``BUFx8`` driver with
  two more inputs and their wire. Its far end came 10 ps later (slew 22 to
  38 ps), and so did the old leaves and the new ones.
- A copy of that driver on the net above (``clknet_leaf_33_clk``), placed
  among the registers, gave the registers the base's number of stages, but
  its long new wire slowed that net, which also clocks the batch
  controller's queue gates. The item queue's leaves came 11 ps later
  (480.3 ps).
- Placed beside that net's driver, the branch buffer leaves the net's wires
  almost as they were, and its own wire runs to the two leaf buffers among
  the registers (17 each). The registers' sinks lie at 463.7 to 470.1 ps,
  and the latest sink is the host parser's leaf again, at 475.2 ps.

The branch left a port path short. The repair round reads its constraints
before it extracts the wires, so the port budgets counted from a reference
register picked on unwired clock nets, whose arrival sat 38 ps before the
one on the final wires (436.9 against 475.0 ps, derated). The round thus
read the lookup port's inputs 38 ps better than the flat timing, and it
slowed ``hold5614`` on the ``lkup_rsp_ready`` path from ``BUFx6f`` (LVT) to
``BUFx4`` (RVT), 20 ps more, for a flat setup of -14.7 ps at SS into
``u_lookup_port.outstanding[4]``. The FORMAT_ERRORS round now reads the
constraints again after the extraction (``ECO_REREAD_SDC=1``). At the
timing ECO's 15 ps margin it then saw those paths short of the margin and
buffered them, and after routing a path from ``durable_offset_q[7]`` into
``u_lookup_port.lkup_rsp_pending`` missed by 29.5 ps behind a 43.8 fF wire
on a new buffer, with 575 instances touched (1.90%). With 5 ps in hand the
round sizes 17 cells and adds no setup buffer, for a flat setup of
+7.2 ps.

Sign-off's run of that layout (full-7's first call, from a build of the
same content) failed its electrical check on one pin: ``net4317``, from
``rebuffer4325`` to ``load_slew9273``, which the patch does not touch, had
been routed again by the ECO's incremental route on a detour of some
140 um (down to y = 12.6 um and back), 35.4 fF against 9.3 fF in the base,
and sign-off read 0.351 ns of slew at ``load_slew9273/A`` against the cells'
0.32 ns. The FORMAT_ERRORS round now repairs, on the extracted wires, the
nets whose slew reaches 90% of that limit, with every other net held
(``ECO_REPAIR_DESIGN=1``). Left free, the same repair buffered 144 nets
for their length alone and the flat setup fell to -89.4 ps. Held, it
finds ``net4317`` alone and adds one ``BUFx4``, and the slew there is
21.5 ps:

::

  fe_clkbuf_0 on clknet_leaf_33_clk copies the buffer of clknet_11_0__f_clk.
  fe_clkbuf_1 on fe_clknet_0 drives 17 new registers.
  fe_clkbuf_2 on fe_clknet_0 drives 17 new registers.
  1 nets with slew at 90% of the limit or more: net4317.
  PASS top: 299 of 30300 start instances touched (0.99%; 251 added, 30 removed, 12 resized, 6 swapped, 6 moved); at most 2%
  FLAT PASS func SS: setup 7.2 ps, hold 24.1 ps; without port paths setup 16.5 ps, hold 24.1 ps
  FLAT PASS func FF: setup 249.7 ps, hold 5.1 ps; without port paths setup over 100 ps, hold 5.1 ps
  CLOCK PASS SS: insertion 475.2 ps, skew 99.3 ps
  CLOCK PASS TT: insertion 369.1 ps, skew 88.6 ps
  CLOCK PASS FF: insertion 307.9 ps, skew 81.1 ps

The round's own timing reads +6.5 ps at SS and +5.1 ps hold at FF, close to
the flat figures now. The frozen table excepts the three clock buffers
(``fe_clkbuf_*``) beside the patch's registers; in full-7's first call
sign-off's frozen check counted 39 clock tree changes (36 sinks and three
cells) and passed. The timing ECO rounds leave both switches unset: their
DEFs were rebuilt with the new ``repair.tcl`` and are byte for byte the
same. The skew at SS keeps only
0.6 ps from the plan's 100 ps, since the base's own tree spreads 98.8 ps.
The same change on the 1 GHz top is in ``runs/format_errors_1g.rst``.
``runs/format_errors_eco.png`` now shows this layout, drawn by
``eco/format_errors/picture.py`` from full-7's DEFs (251 added, 30 removed,
18 resized, 6 moved). Sign-off passed it in full-7, with the top at
+9.7 ps setup and +5.0 ps hold (``runs/full_signoff.rst``)::

  SIGNOFF PASS bpe_top_eco_format_errors: 30 passed; not applicable: antenna, rebuilt, faults, record
