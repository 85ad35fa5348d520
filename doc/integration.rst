=================
Integration notes
=================

The batch-put engine is delivered as one hard block, ``bpe_top``, with its
four index banks (``u_bank0`` to ``u_bank3``) and its packer (``u_packer``)
already placed inside it. Chip integration sees only the top's pins, its
abstract and its timing views. There are three SKUs. The base at 870 MHz
(1149.4 ps) and the ECO database at 900 MHz (1111.1 ps) share one layout:
the ECO keeps the RTL, floorplan, pins, macros, power grid, scan order and
clock-tree topology of the base. The 1 GHz SKU (1000 ps) is a layout of its
own, made anew from the same RTL in the same outline, with the same pin
sides, partition places and power grid, so it fits the same slot. Its pins
stand at other points along the same edges, and its tree, scan order and
views are its own; where this page gives a figure for it, the figure is
named. The ports, formats and registers are specified in *Batch-put engine:
ports and registers*.

Figures below name the run that made them. Unless a row says otherwise they
come from the whole sign-off run full-2 at commit ``934085b``, which rebuilt
every level and its ECO from a clean checkout and signed off all six
configurations (see ``runs/``). The hand-off figures come from ``make
handoff`` on full-2's build. The memories have a typical view only, and the
figures that rest on it are marked as estimates (see `Memory views`_).

Hand-off views
==============

``make handoff`` writes the views of every level into ``build/handoff/base``,
into ``build/handoff/eco`` when the ECO databases exist in
``build/LEVEL/eco``, and into ``build/handoff/1g`` when the 1 GHz databases
exist in ``build/1g/LEVEL/eco``. ``make handoff-eco`` and ``make handoff-1g``
write one SKU alone, and fail when any of its files is missing. Each folder holds one folder per level
(``bpe_top``, ``bpe_bank``, ``bpe_packer``) with these files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout. The top's holds the partitions' layouts, and the memories as
       empty cells, because the kit gives them as abstracts only.
   * - ``LEVEL.lef``
     - abstract: outline, signal and supply pins, and every layer from M1 to
       M9 blocked over the whole die
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, each written in a session of its own at its SKU's period
   * - ``LEVEL.v``
     - routed netlist without fill, tap and decap cells. The top instantiates
       the partitions as cells.
   * - ``LEVEL.spef``
     - parasitics of the routed database, for every corner (see below)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints of one mode, resolved on the routed database.
       The 900 MHz SKU's come from the ECO's constraints, so their setup
       uncertainty is 34.5 ps, as in its sign-off.
   * - ``MANIFEST.json``
     - the commit and whether the tree was clean, and for every file its
       source, the build stage and stamp that made it, its SHA-256 and the
       sign-off runs that read it. Paths start at the build folder
       (``BUILD/``), at a folder of sign-off runs outside it (``RUNS/``, by
       the folder's name) or at the checkout, so the manifest names nothing
       of the machine that wrote it

In the 900 MHz and 1 GHz SKUs the partitions' timing views are the ones that
the top's ECO round was built and signed off with. The 1 GHz SKU's files
come from its closing round's databases, and its SDC files from
``flow/constraints/bpe_LEVEL_1g.sdc``, with 34.5 ps of setup uncertainty.

The next stepping's 900 MHz and 1 GHz SKUs add the FORMAT_ERRORS register
(ring address 0x0E) to their tops by a functional ECO, so they have their
own hand-off: ``build/handoff/eco_format_errors`` and
``build/handoff/1g_format_errors`` (``make handoff-format-errors`` and
``make handoff-1g-format-errors`` alone). Only ``bpe_top`` differs from the
SKU's own hand-off. Its outline, pins, pin order, placement of every cell
that the ECO kept and clock tree are those of the SKU's routed top, so it
fits the same slot and keeps the same pins. The partitions' folders hold the
SKU's own partition files. The ring's register map gains 0x0E, and nothing
else at the boundary changes.

Chip integration needs the ``bpe_top`` folder. The partitions' files are
there for a flat timing run of the block, in which each partition's SPEF is
read with ``read_spef -path`` for each of its instances.

The kit's extraction rules hold a single model, so there is one extraction
corner and one SPEF per level, which serves SS, TT and FF. The manifest says
so, and ``make handoff`` stops if the rules ever hold more than one model.
These are the SPEF files that the timing views and the flat timing were made
from. Sign-off extracts its own parasitics from the same database.

Each SDC is written by the layout tool from the level's file in
``flow/constraints`` with the mode and the period set, after the clock tree is
taken as built, so it needs no environment variable and no helper script. A
port delay there counts from the clock at one register of the block, named by
``-reference_pin``, the register whose arrival lies nearest the mean arrival
at SS. In both hand-offs of full-2's build every SDC was read back into
OpenSTA with its level's netlist, SPEF and SS views, without an error. In
``shift``, OpenSTA then reports the registers behind clock gates as
unconstrained (2,817 endpoints in the bank, 6,127 in the packer and 6,555 at
the top, in both SKUs), because it stops the clock at a clock gate whose test
enable is held at 1. Sign-off times those registers.

The timing view writer leaves out exceptions with ``-to`` or ``-through``.
In the top these are the bounds between ``ring_clk`` and ``core_clk``. They
lie between the block's own registers, except on ``scan_en``, whose setup and
hold arcs to ``ring_clk`` in the views therefore go without the one-period
bound.

Outline and pins
================

The block is 345.384 by 157.680 um (2.19 to 1, full-2). Signals are
routed on M1 to M7, and the power mesh is on M8 and M9. The abstract blocks
M1 to M9 over the whole die, so the parent routes over the block only on M10
and above.

Signal pins are 0.024 um wide and 0.084 um deep, on M4 on the west and east
edges and on M5 on the north and south edges, with their centres at least
0.096 um apart (two M4 or M5 tracks). Positions are in um from the
south-west corner along the edge, taken from the routed DEFs of full-4 (the
870 MHz base, whose DEF equals full-2's, and the 1 GHz layout). The ECO's DEF
places every pin at the base's point.

.. list-table::
   :header-rows: 1
   :widths: 8 32 7 7 23 23

   * - edge
     - ports
     - layer
     - pins
     - position, 870 and 900 MHz (um)
     - position, 1 GHz (um)
   * - west
     - ``host_tdata``
     - M4
     - 128
     - 6.156 to 32.844
     - 3.756 to 27.564
   * - west
     - ``host_tvalid``, ``host_tready``, ``host_tlast``, ``host_tuser``
     - M4
     - 4
     - 29.964 to 33.612
     - 21.228 to 27.660
   * - west
     - ``lkup_*`` and ``lkup_req_hash[22:0]``
     - M4
     - 48
     - 73.644 to 93.036
     - 73.260 to 93.612
   * - west
     - ``host_tkeep``, ``lkup_req_hash[31:23]`` (not read)
     - M4
     - 25
     - 3.180 to 5.292, and 154.380, 154.476
     - 3.180 to 5.292, and 154.380, 154.476
   * - east
     - ``rcv_*``
     - M4
     - 131
     - 4.716 to 36.876
     - 4.812 to 37.356
   * - east
     - ``flash_*``
     - M4
     - 131
     - 38.412 to 63.468
     - 39.180 to 63.948
   * - south
     - ``clk``
     - M5
     - 1
     - 2.988
     - 2.988
   * - south
     - ``scan_en``
     - M5
     - 1
     - 11.436
     - 11.436
   * - south
     - ``scan_in[23]``, ``scan_out[23]``, ``rst_n``, ``ring_rst_n``,
       ``ring_out_*``, ``ring_in_*``, ``ring_clk``
     - M5
     - 23
     - 36.108 to 38.220
     - 36.108 to 38.220
   * - south
     - ``scan_in``, ``scan_out`` bits 11:8 (``u_bank2``) and 15:12
       (``u_bank3``)
     - M5
     - 16
     - 41.196 to 225.900
     - 41.196 to 226.188
   * - north
     - ``scan_in``, ``scan_out`` bits 22:20 (top, ``core_clk``)
     - M5
     - 6
     - 17.964 to 38.220
     - 18.348 to 38.220
   * - north
     - ``scan_in``, ``scan_out`` bits 3:0 (``u_bank0``) and 7:4
       (``u_bank1``)
     - M5
     - 16
     - 41.196 to 225.900
     - 41.196 to 226.188
   * - north
     - ``scan_in``, ``scan_out`` bits 19:16 (``u_packer``)
     - M5
     - 8
     - 242.028 to 326.412
     - 242.028 to 326.412

In the 1 GHz SKU ``ring_clk`` stands at 36.588 um, and in the base at
38.220 um.

``VDD`` and ``VSS`` are pins of the abstract on every layer of the grid. The
parent connects to the M9 straps, which run north-south, 0.98 um wide,
alternating between the rails every 1.5 um, so each rail has a strap every
3.0 um, centred at x = 3.78 um to 342.78 um for VSS and 5.28 um to
344.28 um for VDD. M8 carries the same pattern east-west.

Clock
=====

``core_clk`` enters at ``clk``, 2.988 um from the south-west corner on the
south edge. Its trunk runs up the west column to the channel between the bank
rows and east along it to one clock pin per partition. Neighbours that share
the clock must balance their registers to the insertion delay below, which is
measured flat across the levels from the ``clk`` pin to every register of the
engine, with nominal delays. The skew is the spread between the earliest and
the latest register. The top's timing views also describe the tree, as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 14 24

   * - SKU
     - corner
     - earliest register (ps)
     - insertion, latest register (ps)
     - skew (ps)
     - run
   * - 870 MHz
     - SS
     - 351.0
     - 420.8
     - 69.8
     - ``make clock-report-top``, full-2
   * - 870 MHz
     - TT
     - 267.2
     - 317.5
     - 50.3
     - same
   * - 870 MHz
     - FF
     - 219.5
     - 260.7
     - 41.2
     - same
   * - 900 MHz
     - SS, TT, FF
     - as at 870 MHz
     - as at 870 MHz
     - as at 870 MHz
     - ``make eco-clock-report-top``, full-2 (the ECO left the tree as it was)
   * - 1 GHz
     - SS
     - 389.5
     - 451.9
     - 62.4
     - ``make SKU=1g eco-clock-report-top``, full-4
   * - 1 GHz
     - TT
     - 
     - 344.7
     - 49.9
     - same
   * - 1 GHz
     - FF
     - 
     - 285.1
     - 43.9
     - same
   * - limit
     - every corner
     -
     - 595
     - 100
     -

The figures are estimates, because the partitions' trees also drive the
memories' clock pins, whose load comes from the typical-only view. The ECO
keeps the tree's topology but may resize its cells, so the 900 MHz figures
are measured again on the ECO database. The latest registers at SS are the
top's own (420.8 ps) and the banks' (411.4 ps), and the packer's all arrive
between 351.0 and 404.3 ps. In the 1 GHz SKU the top's tree is its own: the
top's registers arrive from 403.2 to 451.9 ps at SS, the banks' from 391.4 to
449.8 ps and the packer's from 389.5 to 439.5 ps (full-4).

``ring_clk`` is the 100 MHz register ring clock, asynchronous to
``core_clk``, and enters on the south edge at 38.220 um. It drives the top's
79 ring registers. The top's SS timing view (``views-top`` on full-2's
build) gives its tree 118 to 172 ps on the rising edge, over the input slews
of the table (0 to 318 ps). In scan shift
both clocks run at 100 MHz with ``scan_en`` high.

Port budgets
============

Every input and output of the block, the clocks, resets and scan pins aside,
is registered beside its pin, so the path inside the block is one flop and a
short wire. Each budget gives the
world outside a share of the period, counted from the clock at the block's
registers (the reference pin of the SDC), with a ``BUFx2_ASAP7_75t_R`` driving
each input and 10 fF on each output. The block keeps the rest. For example, a
``host_tdata`` bit driven by the NVMe command layer must reach its pin at most
459.8 ps after the clock edge reaches the block's registers at 870 MHz,
444.4 ps after it at 900 MHz and 400.0 ps after it at 1 GHz. These figures are derived in *Timing constraints*.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 10 10 10 10 10 10

   * - ports
     - clock
     - share outside
     - outside at 870 MHz (ps)
     - outside at 900 MHz (ps)
     - outside at 1 GHz (ps)
     - inside at 870 MHz (ps)
     - inside at 900 MHz (ps)
     - inside at 1 GHz (ps)
   * - ``host_*``
     - ``core_clk``
     - 40%
     - 459.8
     - 444.4
     - 400.0
     - 689.6
     - 666.7
     - 600.0
   * - ``lkup_*``
     - ``core_clk``
     - 50%
     - 574.7
     - 555.6
     - 500.0
     - 574.7
     - 555.6
     - 500.0
   * - ``flash_*``
     - ``core_clk``
     - 50%
     - 574.7
     - 555.6
     - 500.0
     - 574.7
     - 555.6
     - 500.0
   * - ``rcv_*``
     - ``core_clk``
     - 45%
     - 517.2
     - 500.0
     - 450.0
     - 632.2
     - 611.1
     - 550.0
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``core_clk``
     - 40%
     - 459.8
     - 444.4
     - 400.0
     - 689.6
     - 666.7
     - 600.0
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[23]``, ``scan_out[23]``
     - ``ring_clk``
     - 40%
     - 4,000
     - 4,000
     - 4,000
     - 6,000
     - 6,000
     - 6,000
   * - ``scan_en``
     - ``core_clk``
     - 0
     - 0
     - 0
     - 0
     - 1,149.4
     - 1,111.1
     - 1,000.0

In ``shift`` every ``core_clk`` budget is taken at 10 ns (4,000 ps outside for
the scan pins). ``scan_en`` changes only while the clocks run at the shift
rate. ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and only need
to reach the block's synchronizers within one core period, so they have no
budget at the boundary.

Resets
======

``rst_n`` and ``ring_rst_n`` may be asserted and released at any time with
respect to either clock, and both clocks must run while either reset is low.
Each reset passes a two-flop synchronizer (``bpe_sync``) in its own domain and
another in the other domain. The core reset is registered once more in the
top and once more at each partition's edge, and the ring reset once more
before the ring node.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - reset
     - minimum length
     - synchronizer chain
   * - ``rst_n``
     - 8 ``core_clk`` cycles and 4 ``ring_clk`` cycles (40 ns at 100 MHz
       ring clock, in both SKUs)
     - ``u_core_reset_sync`` (2 flops), the top's register, the partition's
       edge register; ``u_core_reset_to_ring`` (2 flops) into ``ring_clk``
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 8 ``core_clk`` cycles
     - ``u_ring_reset_sync`` (2 flops), one register before the ring node;
       ``u_ring_reset_to_core`` (2 flops) into ``core_clk``

By the fourth rising edge of ``clk`` after ``rst_n`` falls, every ready and
valid output of the core domain is low. After a core reset the banks clear
themselves for about 140 cycles, and ``host_tready`` and ``lkup_req_ready``
stay low until software writes OPEN_LOG over the ring or runs a recovery,
because the index and the log position are lost with the reset. What each
reset does to traffic and to a ring access in flight is given in *Batch-put
engine: ports and registers*, section Resets.

Scan
====

There are 24 chains of mux-D scan flops, each inside one level. Every flop is
``SDFH``, which has only an inverted output, and every chain inverts. The
lengths were traced and shifted on the routed netlists of full-2
(``make check-scan``).

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 24

   * - chains
     - serve
     - flops each
     - clock
   * - 0 to 3
     - ``u_bank0``
     - 641, 641, 641, 639
     - ``clk``
   * - 4 to 7, 8 to 11, 12 to 15
     - ``u_bank1``, ``u_bank2``, ``u_bank3``
     - as ``u_bank0``
     - ``clk``
   * - 16 to 19
     - ``u_packer``
     - 1,325
     - ``clk``
   * - 20 to 22
     - top, core domain
     - 1,835
     - ``clk``
   * - 23
     - top, ring domain
     - 79
     - ``ring_clk``

The longest chain takes 1,835 shift cycles, 18.35 us at 100 MHz. Clock gates
open while ``scan_en`` is high. The same chains serve the ECO database,
because the ECO adds no flop and keeps the scan order, and ``make
eco-check-scan`` in full-2 found the same lengths there. The 1 GHz SKU's
chains are stitched anew by location but have the same lengths, each chain
through the same partition (``make SKU=1g eco-check-scan``, full-4).

Power
=====

The block has one supply pair, VDD and VSS. Sign-off feeds it from the chip's
bumps, modelled as one bump per rail every 50 um in x and in y, each a 16 um
pad on the M9 straps, VDD and VSS alternating 25 um apart along each row, and
the array centred on the die (``signoff/bpe_top.power.toml``, written by
``flow/top/bumps.py``). That gives three rows at y = 28.84, 78.84 and
128.84 um and 21 bumps per rail, VDD at x = 10.19 + 50k um and VSS at
x = 35.19 + 50k um (k = 0 to 6). The parent's bumps must be at least this
dense over the block, or the drop below no longer holds.

The static drop is taken against 0.70 V with the workload's power at TT. Each
partition draws the power of its own sign-off run, which sign-off feeds in at
the middle of each of the partition's M6 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 16 16 20

   * - source
     - count
     - power each (mW)
     - of which memories (mW)
     - current each (mA)
     - run
   * - ``bpe_bank``
     - 4
     - 16.0
     - 14.9
     - 22.9
     - full-2
   * - ``bpe_packer``
     - 1
     - 24.8
     - 16.7
     - 35.4
     - full-2
   * - ``bpe_top``'s own cells
     - 1
     - 9.2
     - 0
     - 13.1
     - full-2
   * - engine
     -
     - 98.0
     - 76.4
     - 140
     - full-2
   * - engine at 900 MHz
     -
     - 99.0
     - 76.7
     - 141
     - full-2, ``bpe_top_eco``
   * - engine at 1 GHz
     -
     - 102.8
     - 92.3
     - 147
     - full-4, ``bpe_top_1g``

All of these are estimates, because the memories' share is what sign-off
takes from their typical Liberty views and the specification's figures (1.5
mW per 128x64, 1.0 mW per 64x64 and 3 mW per 256x128 macro). On average each
bump carries 6.7 mA of the engine's 140 mA. At 900 MHz a bank draws 16.1 mW
and the packer 25.2 mW in their own ECO runs. The engine draws 1.0% more
than at 870 MHz. The power of its standard cells grows with the clock, by
3.4%, but the memories' figures hardly change.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - level
     - share of the 3% limit
     - VDD
     - VSS
     - run
   * - ``bpe_top`` (870 MHz)
     - 2.3%
     - 0.75% (5.27 mV)
     - 0.52% (3.63 mV)
     - full-2
   * - ``bpe_bank`` (870 MHz)
     - 0.7%
     - 0.10%
     - 0.11%
     - full-2
   * - ``bpe_packer`` (870 MHz)
     - 0.7%
     - 0.13%
     - 0.14%
     - full-2
   * - ``bpe_top`` (900 MHz)
     - 2.3%
     - 0.76% (5.29 mV)
     - 0.52% (3.65 mV)
     - full-2, ``bpe_top_eco``
   * - ``bpe_bank`` (900 MHz)
     - 0.7%
     - 0.10%
     - 0.11%
     - full-2, ``bpe_bank_eco``
   * - ``bpe_packer`` (900 MHz)
     - 0.7%
     - 0.13%
     - 0.15%
     - full-2, ``bpe_packer_eco``
   * - ``bpe_top`` (1 GHz)
     - 2.3%
     - 0.77% (5.37 mV)
     - 0.53% (3.71 mV)
     - full-4, ``bpe_top_1g``
   * - ``bpe_bank`` (1 GHz)
     - 0.7%
     - 0.10%
     - 0.11%
     - full-4, ``bpe_bank_1g``
   * - ``bpe_packer`` (1 GHz)
     - 0.7%
     - 0.18%
     - 0.14%
     - full-4, ``bpe_packer_1g``

At 1 GHz a bank draws 16.4 mW and the packer 26.9 mW in their own runs.
In full-4 sign-off took the memories' power from the 870 MHz figures there
too. The 1 GHz limits now scale it by 1000/870, which raises a bank's drop
to 0.118% and leaves the packer's at 0.18% (runs with the ``ir`` check alone
on full-4's layouts). The next whole run gives the figures of every level.

The drops are estimates, as the currents are. The top's worst point on VDD
lies at the middle of ``u_bank1``'s M6 supply pins, and on VSS at
``u_bank0``'s, where sign-off draws the bank's whole current. The top's
worst drop and the worst partition's add up to less than 0.91% in either SKU,
against the 3% limit.

Memory views
============

The kit's ``fakeregfile_128x64`` and ``fakeregfile_64x64`` (in each bank) and
``fakeram_256x128`` (in the packer) have one Liberty view, at typical
(``tt_1.0_25.0``, 0.7 V, 25 C). It stands in at SS and FF, and the
partitions' constraints derate the memories' cell delays by 10% (0.90 early,
1.10 late) instead of the 5% that every other cell gets. The following rest
on that view and are estimates in both SKUs:

* every SS and FF timing figure of a path to, from or through a memory, in
  each partition's own timing and in the flat timing of the block (setup
  +21.6 ps at SS and hold +8.6 ps at FF at 870 MHz, and +13.8 ps and +8.6 ps
  at 900 MHz, ``make flat-timing-top`` and ``make eco-flat-timing-top`` in
  full-2);
* the clock insertion and skew in `Clock`_, because the trees drive the
  memories' clock pins;
* the partitions' power, and so every current and drop in `Power`_.

Every port of the block and of each partition starts or ends at a register,
so no boundary arc of a timing view runs through a memory. The kit gives
the memories as abstracts, so the delivered GDS holds them as empty cells,
and their layout must be merged by whoever supplies them.
