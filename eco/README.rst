900 MHz timing ECO
==================

After the netlist freeze the core clock rises from 870 MHz to 900 MHz
(1111.1 ps). The RTL, floorplan, pins, macros, power grid, scan order and
clock tree stay as the frozen flow builds them, and ``make`` still rebuilds
the base in ``build/LEVEL/results`` without change. The ECO is a stage of its
own on each level's routed base. It writes ``build/LEVEL/eco``, and each
level has its own sign-off configuration, ``signoff/bpe_LEVEL_eco.toml``,
with the level's locked limits, a ``[frozen]`` table that starts from the
base's routed DEF, and a goal of ``period_ns`` at most 1.1111.

The levels go in order. The bank and the packer each get a round and then
new views at 1111.1 ps, written like the base's (an abstract LEF, Liberty at
SS, TT and FF in one session a corner, and the GDS). The top's round then
times the top against those views. The partitions' pins and outline are
frozen, so their abstracts must equal the base's, which the top's database
holds. ``eco-views-LEVEL`` stops if they differ.

=========================  ===============================================  ==================================
Target                     Work                                             Result in ``build/LEVEL/eco``
=========================  ===============================================  ==================================
``eco-LEVEL``              one round from ``results/6_final.odb``: repair,  ``6_final.odb``, ``.def``, ``.v``,
                           legalization, routing, fill, extraction, GDS,    ``.spef``, ``.gds``, ``slack.rpt``,
                           and the count of touched instances               ``changes.json``
``eco-views-LEVEL``        abstract, Liberty and GDS of a partition         ``views/``
``eco``                    the three levels in order
``eco-changes-LEVEL``      touched instances and added registers            
``eco-equivalence-LEVEL``  the ECO netlist against the frozen netlist       ``equivalence/``
``eco-record-LEVEL``       the round's run record                           ``runs/eco_LEVEL_roundN.rst``
``eco-flat-timing-top``    setup and hold of the flat engine at 1111.1 ps   ``flat/timing_*.rpt`` (top)
``eco-clock-report-top``   flat insertion and skew                          ``flat/clock_*.rpt`` (top)
``eco-check-vt``           SLVT share of the ECO netlists, at most 35%
``eco-check-scan``         every chain of the ECO netlists, traced and
                           shifted
``eco-changes-fails``      the count on two spoiled bank layouts, failing
``eco-equivalence-fails``  the equivalence check on a changed gate, failing
=========================  ===============================================  ==================================

A round needs the base stages named in ``ECO_NEED`` (by default the final
databases and the partitions' views). ``make eco ECO_NEED=`` starts from
what the build folder holds. ``make signoff`` builds the ECO after the base,
runs the three ECO configurations after the base's, and runs the ECO's
checks with the project's own.

The same round closes the 1 GHz grade on its own routed databases:
``make SKU=1g eco`` runs it at 1000 ps in ``build/1g/LEVEL/eco``, from the
1 GHz layouts in ``build/1g/LEVEL/results``, with
``flow/constraints/bpe_LEVEL_1g.sdc``, the same margins and the same 5% bound
on touched instances. Its sign-off configurations are
``signoff/bpe_LEVEL_1g.toml``, each with a ``[frozen]`` table that starts from
the 1 GHz routed DEF and a goal of ``period_ns`` at most 1.0. A round writes
into ``eco.stage`` and replaces ``eco/`` only once its files are complete.

A round
-------

``eco/repair.tcl`` reads the routed database with the slow and fast cell
libraries, extracts the parasitics with the kit's rules and times the level
with its ECO constraints (``eco/constraints``, described in the constraints
document). The clock nets, and every cell that drives one, are kept out of
the repair, so the tree's buffers, clock gates and sinks stay as they are.
The scan flops and clock gates are barred from sizing by the flow's own
list of cells not to use, so no register changes and none is added.

Setup repair may only resize cells, swap them between LVT and RVT, and add
buffers. It swaps no pins, rebuilds no logic and moves no cell, which keeps
the netlist provably equal to the frozen one. It aims at 15 ps of slack,
because the flow's extraction read the base bank 8 ps worse than sign-off at
the new period. Hold is mended only at ends under 5 ps. Without that bound
the repair pads every end that meets hold narrowly, which on the bank took
316 buffers and 86 resized cells (3.6% of its instances) in a trial round,
with no end failing hold before it.

The fill and decap cells are then removed, and the new and resized cells
are legalized with every other cell locked. The wires of each net on a new,
resized or moved cell are removed and the nets are routed again
incrementally. A swap of flavour in place keeps the cell's outline and pins,
so its wires stay. The round stops if the router leaves a violation or an
antenna fault. Fill is placed again, the supplies are connected, and the
database, DEF, netlist and SPEF are written. The GDS is merged by the flow's
own step, with the partitions' ECO layouts at the top. The slack before and
after goes to ``slack.rpt``, and the worst paths to ``base_setup.rpt``,
``setup.rpt`` and ``hold.rpt``.

Runs on the base at d9ea9e5
---------------------------

The stage at commit ``79214d2`` was run with ``make eco ECO_NEED=`` on a copy
of the routed build of commit ``d9ea9e5``, which is not signed off. Slack in
the flow is read on its own extraction, and in sign-off with ``signoff run
signoff/bpe_LEVEL_eco.toml --only timing,electrical``, which passed at every
level. Every figure rests on the memories' typical-only views, so all are
estimates.

======  ============  ============  =====================  ====================  ==============
Level   flow, base    flow, after   touched                sign-off setup at SS  sign-off hold
======  ============  ============  =====================  ====================  ==============
bank    +8.4 ps       +25.0 ps      2 swaps                +31.5 ps              +5.8 ps (FF)
packer  +1.7 ps       +16.9 ps      1 resized, 5 swaps     +27.8 ps              +5.3 ps (FF)
top     +61.4 ps      +61.4 ps      none                   +53.4 ps              +16.6 ps (FF)
======  ============  ============  =====================  ====================  ==============

The top is timed there by the partitions' views. Flat across the levels
(``make eco-flat-timing-top``) setup is +16.9 ps at SS, on a path inside the
packer, and hold +8.7 ps at FF. The tree is untouched, so flat insertion and
skew stay at 459.1 ps and 85.5 ps at SS. The count, the equivalence of all
three netlists, the scan and flavour checks (0% SLVT) and both failing cases
gave the expected result. Sign-off's ``frozen`` and ``equiv`` passed on the
bank (2 cells resized, 6 nets rerouted by its count) and on the packer. On
the top ``frozen`` stops, because a round with no edit writes the base's DEF
again byte for byte, which the check takes for its own start
(``signoff/pending``). Placement, routing, DRC and LVS passed on the bank's
and the packer's ECO layouts (``--only placement,routing,antenna,drc,lvs``;
the kit has no antenna rules). They were not run on the top's, nor were the
grid, drop, power, the bench and the gate-level runs at any level.

Counting
--------

``checks/eco_changes.py`` compares the components of the ECO DEF with those
of the base DEF, by instance name. It counts added and removed instances,
resized ones (another cell), swapped ones (the same cell in another flavour)
and moved ones (another place or orientation), and an instance counts once
however many of these apply. Fill and decap cells are placed again by every
round, so they count on neither side. Everything else counts, taps and
macros included, so the base of the bank holds 11,079 instances and the
limit is 5% of that. Registers are the cells whose Liberty function holds
state (flops, latches and clock gates). The check fails when more than 5% is
touched, when a register is added or their count grows, and when a DEF or
a cell cannot be read. ``eco-changes-fails`` spoils copies of the base
bank's DEF with ``tests/cases/eco_bad/spoil_def.py``, once with one
``SDFHx1`` flop added and once with 7% of the logic cells swapped to the
other flavour, and each must fail on its own item.

Run records
-----------

``eco-record-LEVEL`` writes ``runs/eco_LEVEL_roundN.rst`` (``ECO_ROUND``,
default 1) with ``eco/record.py``. The record names the base it started
from and what it wrote, lists the edits and the touched share, and gives the
slack of the base and of the round at both corners. It adds the figures of
the ECO's sign-off run when ``build/signoff/bpe_LEVEL_eco/report.json``
exists. The cause and the fix follow as paragraphs of the record. Rounds
are recorded when they run on the signed-off base.

Next stepping: FORMAT_ERRORS
============================

The 900 MHz and 1 GHz SKUs of the next stepping gain the FORMAT_ERRORS
register (ring address 0x0E, see the interface document). Both layouts are
signed off, so the register is added as a functional ECO on each routed top
after its own round, and the banks and the packer keep their databases and
views. The 870 MHz base keeps its RTL and layout.

The frozen RTL and the locked bench stay as they are. ``eco/format_errors``
holds the RTL, bench and model changes as patches, which ``make
format-errors-src`` applies to copies in ``build/format_errors/src``. The
patched RTL is synthesized at the SKU's period into
``build/top/format_errors/synth`` (``build/1g/...`` with ``SKU=1g``), with
the partitions' ECO views, and that netlist is the ECO's reference.

=================================  ==========================================================
Target                             Work
=================================  ==========================================================
``format-errors-synth``            the patched RTL synthesized at 1111.1 or 1000 ps
``format-errors-equivalence``      that netlist proved against the patched RTL
``format-errors-patch``            the netlist patch, ``patch/patch.json``
``format-errors-apply``            the patch in the routed top, placed and routed, ``apply/``
``format-errors``                  then the repair round, GDS and count, ``6_final.*``
``format-errors-changes``          instances touched against the SKU's routed top, at most 2%
``format-errors-changes-base``     the 900 MHz top against the base's, timing ECO included, 5%
``format-errors-check-scan``       every chain of the changed top traced and shifted
``format-errors-check-vt``         SLVT share, at most 35%
``format-errors-flat-timing-top``  flat setup and hold at SS and FF in both modes
``format-errors-clock-report-top`` flat insertion and skew at SS, TT and FF
``handoff-format-errors``          the changed top's views, with the SKU's partition views
=================================  ==========================================================

The patch
---------

``patch.py`` reads the routed netlist and the reference, with the cells'
functions from Liberty. Registers, partition pins, clock gate outputs and
ports are paired by name and serve as cut points. Both netlists are
simulated on 12,288 random patterns with ``scan_en`` at 0, and every net gets
a signature. An endpoint (a register's D, a partition input, a clock gate's
enable or an output) whose signature differs, or that the routed top lacks,
is rebuilt from the reference's fan-in cone. The walk stops at any reference
net that a routed net equals, and that net is reused. Nets that are nearly
constant under the patterns, such as the high carries of an incrementer, are
never matched, and their gates are copied. Where the routed value of an
endpoint and one new gate rebuild it with fewer cells than the cone, that
gate is used (the read multiplexer takes one AO21 a bit). Cells left
without loads are removed. Before it writes the patch, the script applies it
to the routed netlist and simulates the result against the reference on new
patterns, and it fails on any difference.

The layout
----------

``apply.tcl`` removes the fill, creates the new nets and cells with the
prefix ``fe_`` (the registers under the reference's names, on their scan
twins), moves the listed pins and removes the dead cells. New cells take the
LVT flavour. A new cell's
input that the routed top carries on a tree of buffers is taken from the
net of that tree whose driver lies nearest the cell. The new cells start
at the centroid of their connections, the placer spreads them among the
held cells at a density of 0.6, and they are legalized with every other
cell locked. Where four or more new registers have their nearest leaves
on the same clock net, they get a branch of their own: a copy of that
net's buffer, beside the driver of the net above it, feeds new leaf
buffers placed among the registers, with at most 18 registers on each, so
that they pass as many stages as the leaves beside them. Any other new
register joins the nearest clock leaf of its clock (the core clock's
ungated tree, or the leaf below its clock gate) that does not already hold
more flops than the largest leaf of its kind. Each goes into the top's
core chain just ahead of the nearest flop on the same clock. The nets whose
pins changed are routed again incrementally, and the script stops on any
routing or antenna violation. The repair round is then ``repair.tcl`` at
the SKU's period, as for the timing ECO, with three differences: it reads
the constraints again once the wires are extracted, so that the port
budgets count from the reference register on the final wires; it first
repairs the nets whose slew on those wires reaches 90% of the cells' limit,
with every other net held, since the incremental route can send a net that
the patch never touched far round; and it keeps 5 ps of setup slack in hand
instead of 15 (``runs/format_errors_eco.rst``).

The counter's carry chain set the design of all three steps. Copied as
synthesis gave it (a 32-bit ripple of 17 gates) and legalized from the
centroids into the channel, which is about 70% full, it missed 1111.1 ps by
495 ps, and the repair round's buffers could not be routed. Spreading the
new cells with the placer and taking inputs from the nearest net of their
buffer trees brought the 1 GHz miss to 71 ps, of which 14 ps is the skew
between the counter's leaves. The patched RTL now keeps a flag one count
ahead for the low half's carry, so each half has a 16-bit chain, and both
SKUs then came out of the patch within 8 ps and out of the round with
margin.
