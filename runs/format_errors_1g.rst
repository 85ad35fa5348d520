=========================================
FORMAT_ERRORS on the routed 1 GHz top
=========================================

The next stepping's 1 GHz SKU adds the FORMAT_ERRORS register to the
routed top after its closing round (``build/1g/top/eco``), as a functional
ECO with ``make SKU=1g format-errors``. The run below is the one of the
whole sign-off run full-5 at commit ``c226592``, in
``build/1g/top/format_errors``.
Its DEF is byte for byte the one of the last trial in a scratch build.
Every figure rests on the memories' typical-only views and is an estimate.

The patch
=========

The patched RTL, synthesized at 1000 ps, differs from the routed top at 86
endpoints: the 32 bits of the register file's read data and its error bit,
bit 0 of the 16 item queue entries, bit 25 of the parser's first delay line
stage, and 36 new registers (the 32-bit counter, the flag for its low half's
carry, the parser's format error flag, and the batch controller's flag and
pulse). The patch adds 247 cells, 36 of them registers, and removes 24 that
it leaves without loads. The read multiplexer takes one AO21 a bit on the
routed value and a shared decode of 0x0E. The patch's own check compared
6,340 endpoints on 12,288 new random patterns without a difference.

::

  summary: 86 changed endpoints, 247 cells added (36 registers), 24 removed, 271 of the netlist's 26868 instances (1.01%)
  check: 6340 endpoints compared on 12288 fresh patterns, 0 failures

Placement, clock and scan
=========================

The new cells were spread by the placer among the held cells and legalized
with every other cell locked. The counter and the read multiplexer sit in
the channel beside the register file, the parser's flag and its logic beside
the host parser in the south-west, and the rest along the channel (``runs/format_errors_1g.png``: green added,
red removed, blue resized, orange moved; the partitions are outlined). 56 inputs of new cells
were moved to a nearer net of their buffer trees before placement and 47
after it.

.. image:: format_errors_1g.png
   :width: 700
   :alt: the 1 GHz top with the cells that the ECO added, removed and resized

The 36 registers joined 11 existing leaves of the core clock's tree (at most
23 flops a leaf, the largest leaf that the tree builder made), and
``control_format_error`` the leaf below the batch controller's control gate.
Each went into the core chain just ahead of its nearest flop on the same
clock:

=======  ======  =====
Chain    before  after
=======  ======  =====
20       1,835   1,836
21       1,835   1,867
22       1,835   1,838
=======  ======  =====

Slack and count
===============

The flow's own timing at SS and FF, with its extraction:

========================  ===========  ============  =============
Database                  setup at SS  hold at FF    touched
========================  ===========  ============  =============
closing round, the start  +17.2 ps     +10.0 ps
patch placed and routed   -7.2 ps      -12.6 ps
after the repair round    +17.0 ps     +5.8 ps       288 of 29,825
========================  ===========  ============  =============

The round resized one cell and added 15 hold buffers. The count
(``make SKU=1g format-errors-changes``) is 288 of 29,825 start instances,
0.97%: 262 added, 24 removed, 1 resized and 1 moved (a buffer that the
round resized, legalized one site aside, which the sign-off configuration's
frozen table names). 36 registers were added, those of the patch.

Trials
======

Four trials on copies of full-4's build came first (rows ``fe-1g-try*`` in
``runs.csv``). Legalized from their centroids, the new cells missed by
350.7 ps and the repair round left 7,381 routing faults. Spread by the
placer, the miss was 202.9 ps on paths from the core reset register, and
inputs of new cells hung on the far ends of long nets (the repair reported
one wire of 388 um); the round's 349 buffers and 692 resized cells then left
4,564 routing faults. Taking each input from the nearest net of its buffer tree
brought the miss to 89.8 ps, and new cells in LVT to 71.4 ps, all of it on
the 32-bit counter's ripple carry (17 gates, 14 ps of it the skew between
the counter's leaves). Each time the round reached its margin only by
buffering and resizing some 1,100 cells, over the 2% bound. The patched RTL
now carries the low half through a flag kept one count ahead, and the run
above is the first with it.

Sign-off
========

``signoff/bpe_top_1g_format_errors.toml`` in full-5 (the second call, at
``e32da65``; see the sign-off record)::

  SIGNOFF PASS bpe_top_1g_format_errors: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup at SS +30.0 ps and hold +3.5 ps (FF) at the top, against +30.0 ps and
+9.4 ps before the change. The worst hold end is a scan link that the
change made, from ``control_format_error`` into the scan input of the flop
after it in chain 21. The repair round mends only ends under 5 ps in its
own reading, so such links keep a few picoseconds. The frozen check found ports, pins, pin
order and outline unchanged, 24 removed cells and one moved buffer in
placement and 36 added sinks in the clock tree, each of them listed.
Equivalence proved all 5,620 registers and 164 outputs equal to the patched
synthesis, and the RTL check proved 5,581 registers and left 39 to its random
runs. The patched bench ran its twelve runs on the RTL and both netlists
(1.0000 beats a cycle, 11-cycle idle lookup), with line and branch coverage
of 99.2% and 97.5% and 30 of 30 mutants caught (20 of 20 on control). Drop
0.86% (VDD) and 0.59% (VSS), engine power 112.4 mW, 0% SLVT. DRC ran on
sign-off's draw of 112 of the 560 windows.

The project's checks on the changed top, with the 1 GHz partitions:

::

  FLAT PASS func SS: setup 17.7 ps, hold 20.0 ps
  FLAT PASS func FF: setup 230.8 ps, hold 5.8 ps
  CLOCK PASS SS: insertion 455.9 ps, skew 66.1 ps
  CLOCK PASS FF: insertion 287.8 ps, skew 46.4 ps
  PASS fe_top flops of bpe_top on a chain: 5620 of 5620

The patched synthesis was proved equal to the patched RTL
(``make SKU=1g format-errors-equivalence``). Not checked here: DRC outside
the sampled windows, and the counter's wrap at 2^32, which no bench run
reaches.

On the repaired layout (full-6)
===============================

The same patch on the 1 GHz top laid out again from the repaired RTL
(full-6, commit ``892dcfc``) touched 290 of its 29,030 instances (1.00%;
252 added, 36 removed, 2 resized), 36 registers, those of the patch. The
slew and load repair of the patched nets added nothing here. The round
closed at +15.3 ps setup and +5.7 ps hold in the flow, and sign-off read
+28.5 ps and +5.9 ps::

  SIGNOFF PASS bpe_top_1g_format_errors: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat setup at SS is +23.3 ps and hold +5.7 ps at FF. The flat clock at SS
is 442.5 ps of insertion and 68.7 ps of skew.

With the clock branch (full-7, commit ``94bef43``)
==================================================

The 1 GHz top takes the same ECO as the 900 MHz one
(``runs/format_errors_eco.rst``): 34 of the registers share one branch,
``fe_clkbuf_0`` on ``clknet_leaf_25_clk`` beside its driver, a copy of the
buffer of ``clknet_9_7__f_clk``, with two leaf buffers of 17 registers each,
and the round reads its constraints again once the wires are extracted,
mends slew on them (no net was near the limit here) and keeps 5 ps of
setup in hand. The round resized and swapped no cell, and
the flat clock spreads 61.5 ps at SS, against 68.7 ps with the registers on
the nearest leaves::

  PASS top: 277 of 29030 start instances touched (0.95%; 241 added, 36 removed, 0 resized, 0 swapped, 0 moved); at most 2%
  FLAT PASS func SS: setup 23.2 ps, hold 22.9 ps; without port paths setup 23.2 ps, hold 22.9 ps
  FLAT PASS func FF: setup 227.3 ps, hold 5.3 ps; without port paths setup over 100 ps, hold 5.3 ps
  CLOCK PASS SS: insertion 435.1 ps, skew 61.5 ps
  CLOCK PASS TT: insertion 327.8 ps, skew 45.8 ps
  CLOCK PASS FF: insertion 266.6 ps, skew 36.0 ps

The round's own timing reads +23.2 ps at SS and +5.3 ps hold at FF, and
sign-off read +30.1 ps and +4.7 ps in full-7::

  SIGNOFF PASS bpe_top_1g_format_errors: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures rest on the memories' typical-only views.
