=================
Integration notes
=================

The batch-put engine is delivered as one hard block, ``bpe_top``, with its
four index banks and its packer already placed inside it. Chip integration
sees only the top's pins, its abstract and its timing views. This page gives
what the parent floorplan, clock tree, power grid and scan need from us. The
ports, formats and registers themselves are specified in *Batch-put engine:
ports and registers*.

Every figure below comes from the runs named beside it, in ``runs/``, and
rests on the memories' typical-only timing views, so all of them are
estimates until the memories get slow and fast views.

Hand-off views
==============

``make handoff`` collects the views into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``bpe_top.gds``
     - the block's layout, partitions and memories merged
   * - ``bpe_top.lef``
     - abstract: outline, pins, obstructions on M1 to M7, supply pins
   * - ``bpe_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, one per corner, each written in a session of its own
       from the constraints without driver lines
   * - ``bpe_top.v``, ``bpe_bank.v``, ``bpe_packer.v``
     - routed netlists (the top instantiates the partitions as cells)
   * - ``bpe_top.spef``, ``bpe_bank.spef``, ``bpe_packer.spef``
     - extracted parasitics; read a partition's with ``read_spef -path``
       for each of its instances
   * - ``bpe_top.sdc``
     - the block's constraints, with both modes (see Constraints)
   * - ``bpe_bank.lef``, ``bpe_packer.lef`` and their ``.lib`` and ``.gds``
     - the partitions' own views, for flat timing

Outline and pins
================

The block is 345.4 by 157.7 um (about 2.2 to 1), from the top's sign-off run. It
routes signals on M1 to M7 and carries its power mesh on M8 and M9, so the
parent must not route over it below M10.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - edge
     - pins
   * - west
     - ``host_*`` (AXI4-Stream from the NVMe command layer) and ``lkup_*``
       (lookup port from the read path)
   * - east
     - ``flash_*`` (units to the flash back end) and ``rcv_*`` (recovery
       stream)
   * - south-west corner
     - ``clk``
   * - south, beside ``clk``
     - ``rst_n``, ``scan_en``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_*``, ``ring_out_*``
   * - north and south
     - ``scan_in`` and ``scan_out`` bits, each next to the partition whose
       chain it serves

Clock
=====

``core_clk`` enters at ``clk`` and runs at 870 MHz (1149.4 ps) in the
current SKU. The block is built so that the next stepping's 900 MHz
(1111.1 ps) can be reached by a timing ECO. The neighbours that share the
clock should expect the registers of every level within the insertion delay
and skew below, measured flat across the levels from the ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - corner
     - insertion
     - skew
     - limit
   * - SS
     - 437 ps
     - 71 ps
     - 595 ps and 100 ps
   * - TT
     - 331 ps
     - 54 ps
     -
   * - FF
     - 271 ps
     - 46 ps
     -

(``make clock-report-top`` on ``top-final-12``.) ``ring_clk`` is the 100 MHz
register ring clock, asynchronous to ``core_clk``. Scan shift runs
``core_clk`` and ``ring_clk`` at 100 MHz with ``scan_en`` high.

Port budgets
============

Every input and output of the block is registered beside its pin, so a port
path inside the block is one flop and a short wire. The parent owns the rest
of the period, counted from the mean clock arrival at the block's registers.
Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - share of the period outside the block
     - at 870 MHz
   * - ``host_*``
     - 40%
     - 459.8 ps
   * - ``lkup_*``
     - 50%
     - 574.7 ps
   * - ``flash_*``
     - 50%
     - 574.7 ps
   * - ``rcv_*``
     - 45%
     - 517.2 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 40% of ``ring_clk``
     - 4,000 ps

*Timing constraints* derives these and the shift-mode figures.

Resets
======

``rst_n`` and ``ring_rst_n`` may be asserted asynchronously. Each is
synchronized inside the block, and both clocks must run while either is low.
The minimum lengths, and what each reset does to traffic and to a ring access
in flight, are in *Batch-put engine: ports and registers*, section Resets.
After a core reset the host and lookup ports stay closed until software
writes OPEN_LOG over the ring or runs a recovery, because the index and the
log position are lost with the reset.

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V at SS. The static drop
limit of 3% per rail is shared as 2.3% for the top and 0.7% for each
partition, because their drops add. Sign-off feeds the top from the chip's
bumps, modelled as one bump per rail every 50 um over the block, each a
16 um pad on the M9 straps (``signoff/bpe_top.power.toml``, written by
``flow/top/bumps.py``). The parent's bump map must be at least that dense
over the block. The memories are counted at 1.5 mW per 128x64, 1.0 mW per
64x64 and 3 mW per 256x128 macro.

Scan
====

There are 24 chains, all mux-D scan flops, each inside one level, on
``scan_in[23:0]`` to ``scan_out[23:0]``. Bits 3:0 serve ``u_bank0``, 7:4
``u_bank1``, 11:8 ``u_bank2``, 15:12 ``u_bank3``, 19:16 ``u_packer``, 22:20
the top's ``core_clk`` flops and 23 its ``ring_clk`` flops. ASAP7's scan
flop has only an inverted output, so most chains invert. The lengths and
polarities measured on the routed netlists are in ``checks/README.rst``
(``make check-scan``). The clock gates open while ``scan_en`` is high.

Constraints
===========

``bpe_top.sdc`` serves both modes. The environment variable
``SIGNOFF_MODE`` selects ``func`` (``scan_en`` held at 0) or ``shift``
(``scan_en`` at 1, 10 ns clocks). ``CORE_PERIOD_PS`` sets the core period
for the 900 MHz ECO, whose own file ``eco/constraints/bpe_top.sdc`` reads
``bpe_top.sdc`` from the project's root and keeps setup uncertainty at
34.5 ps. ``TIMING_VIEW=1`` leaves out the driver lines, as they
must be when a timing view is written. The crossings between ``ring_clk`` and
``core_clk`` are bounded by ``set_max_delay`` and need no parent exception.
