=======================================
Batch-put engine: timing constraints
=======================================

Each level has one SDC file in ``flow/constraints``: ``bpe_top.sdc``,
``bpe_bank.sdc`` (the same file serves all four banks) and ``bpe_packer.sdc``.
A file serves both modes. Sign-off sets ``SIGNOFF_MODE`` to ``func`` or
``shift`` before it reads the file, and the flow leaves it unset. Times are in
ps and capacitances in fF, the units of the ASAP7 Liberty files.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 14 20 20

   * - clock
     - port
     - ``func`` and flow
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - ``clk``
     - 1149.4 (1111.1 after the ECO, 1000.0 at 1 GHz)
     - 10,000
     - 34.5 (also after the ECO and at 1 GHz), 300 in ``shift``
     - 8
   * - ``ring_clk``
     - ``ring_clk``
     - 10,000
     - 10,000
     - 300
     - 8

Setup uncertainty is 3% of the period, rounded up to 0.1 ps, so that it is
never below the specification's figure. The core period comes from the
environment variable ``CORE_PERIOD_PS`` when it is set, so the ECO
configuration sets ``CORE_PERIOD_PS=1111.1`` and every figure below that
depends on the period follows. ``ring_clk`` exists only at the top.

The setup uncertainty is the exception. At 1111.1 ps, 3% would be 33.4 ps,
but the locked sign-off limits keep it at no less than 34.5 ps, which is 3.1%
of the new period and so stricter than the specification. The ECO keeps 34.5 ps.
The ECO therefore reads each level through its own file in
``eco/constraints``, which sources the frozen file and then sets the setup
uncertainty to the larger of 34.5 ps and 3% of the period (300 ps in
``shift`` as before). The frozen files stay as they are, so the base is
rebuilt unchanged.

The 1 GHz layout reads ``flow/constraints/bpe_LEVEL_1g.sdc`` in the same
way, in synthesis, in every stage of its flow, in its closing round and in
its sign-off modes, with ``CORE_PERIOD_PS=1000.0``. 3% of 1000 ps is 30 ps,
which is also the floor that the 1 GHz limits set, but the layout was closed
with 34.5 ps and keeps it. These files stand beside the frozen ones because
synthesis lets a constraint file read only files in its own folder, and
``bpe_top_eco.sdc`` there does the same for the 900 MHz synthesis of the next
stepping's top.

Cells and nets carry a 5% derate (0.95 early, 1.05 late). The SRAMs have a
typical view only, so ``fakeregfile_128x64`` and ``fakeregfile_64x64`` in the
bank and ``fakeram_256x128`` in the packer carry 10% on their cell delays.
Figures that depend on those delays are estimates.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``SIGNOFF_MODE``
     - ``scan_en``
     - what is timed
   * - ``func``
     - 0 by case analysis
     - functional paths at the core period
   * - ``shift``
     - 1 by case analysis
     - shift paths at 10 ns on both clocks
   * - unset (flow)
     - free
     - everything at the func period, so that the scan paths (``Q`` to the
       next flop's ``SI``) get hold repair along with the functional ones

The case analysis is set at every level. OpenSTA does not evaluate the scan
flops' ``when`` conditions, so the ``SI`` arcs stay timed in ``func`` and the
``D`` arcs in ``shift``. That is why the scan ports have a budget in every
mode. In ``shift``, OpenSTA by itself stops the clock at a clock gate whose
``SE`` is held at 1, so a plain ``check_setup`` reports the gated registers
as unconstrained. Sign-off times them.

Top ports
=========

Every budgeted port is registered beside its pin. The outside delay is the
share of the period that the specification gives to the world outside, and
it counts from the mean clock arrival at the top's registers, through the
``at_mean_arrival`` helper of the sign-off installation. Before the clock
tree that is simply the clock. Minimum delays are 0. Every input, the clocks
included, is driven by ``BUFx2_ASAP7_75t_R``, and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 11 13 13 13 13 15

   * - ports
     - clock
     - share outside
     - outside at 870 MHz
     - outside at 900 MHz
     - outside at 1 GHz
     - outside in ``shift``
   * - ``host_*``
     - ``core_clk``
     - 40%
     - 459.8
     - 444.4
     - 400.0
     - 4,000
   * - ``lkup_*``
     - ``core_clk``
     - 50%
     - 574.7
     - 555.6
     - 500.0
     - 5,000
   * - ``flash_*``
     - ``core_clk``
     - 50%
     - 574.7
     - 555.6
     - 500.0
     - 5,000
   * - ``rcv_*``
     - ``core_clk``
     - 45%
     - 517.2
     - 500.0
     - 450.0
     - 4,500
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 40%
     - 4,000
     - 4,000
     - 4,000
     - 4,000
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``core_clk``
     - 40%
     - 459.8
     - 444.4
     - 400.0
     - 4,000
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``ring_clk``
     - 40%
     - 4,000
     - 4,000
     - 4,000
     - 4,000
   * - ``scan_en``
     - ``core_clk``
     - 0
     - 0
     - 0
     - 0
     - 0

The figures are rounded here. The files compute them from the period.

The specification gives no scan budgets, so the scan pins are given the same 40% as the host stream, which at the shift rate
leaves 6 ns inside, far more than a chain end needs. Chain 23 runs through the
ring domain, so its ends count against ``ring_clk``. ``scan_en`` only changes
while the clocks run at the shift rate, so in the flow its buffer tree may use
the whole core period: the top has 60% of it to reach the partition pins, and
each partition has 40% inside.

Partition ports
===============

Every partition port is driven or captured by a flop beside its pin, so a
path between a partition and the top runs from a flop in one to a flop in the
other. The partition's file puts 60% of the period outside every port except
``clk`` (``op_*``, ``res_*``, ``rec_*``, ``ptr_*``, ``cmt_*``, ``rrec_*``,
``flash_*``, ``rcv_*``, ``stat_*``, ``rst_n`` and the scan pins), which leaves
40% for the pin-to-flop path inside. ``flash_*`` and ``rcv_*`` follow the same
rule because the top passes them through its own pin flops.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - side
     - at 870 MHz
     - at 900 MHz
     - at 1 GHz
     - in ``shift``
   * - outside (the top's share)
     - 689.6
     - 666.7
     - 600.0
     - 6,000
   * - inside (pin to flop)
     - 459.8
     - 444.4
     - 400.0
     - 4,000

These delays count from the mean clock arrival at the partition's own
registers, like the top's. The clock tree is balanced flat across the levels
(every partition's pin sees the clock within 40 ps of the others), so the mean
arrival inside a partition stands for the edge at which the top's flop on the
other side launches or captures. Drivers and loads are those of the top
(``BUFx2_ASAP7_75t_R``, 10 fF). A top flop drives a partition input through
the channel's buffers, and a partition output drives such a buffer or a flop
near the pin, so the top's figures serve here as well.

The top sees a partition only through its Liberty view, which carries the
partition's real pin-to-flop delays. The 60/40 split therefore guides each
level's own implementation, and the top's timing checks the split as built.

Crossings and asynchronous resets
=================================

The ring node (``ring_clk``) and the core register file (``core_clk``) are
joined by a toggle handshake. The sending half holds its data and flips a
toggle, which the receiving half passes through a two-flop ``bpe_sync`` and
only then registers the held data. Every path from one clock to the other is
bounded by ``set_max_delay -ignore_clock_latency`` to one core period, and its
hold check is removed by ``set_false_path -hold``. Clock groups are not used,
because they would remove the bound as well.

The bound works in both directions because the receiver samples the data at
least one of its own periods after the toggle reaches the first synchronizer
stage. Take a ring write. On one ``ring_clk`` edge the ring half holds the
address, write flag and data and flips the request toggle. The toggle reaches
the first stage within 1149.4 ps and is captured at some ``clk`` edge n (n + 1
if the first stage goes metastable). The second stage has it at n + 1, and the
core half registers the held request at n + 2 at the earliest. The data was
launched on the same ring edge or earlier and has arrived within 1149.4 ps of
its launch, so it is settled one full core period before edge n + 1 and two
before the capture. A bound of up to one period of the receiving clock would
be enough, and one core period is the shorter of the two.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and go only to the
first stages of the reset synchronizers, in their own domain and in the other
one. Each has a zero input delay on its own clock so that no input is left
unclocked. The same one-core-period bound replaces its setup check, and its
hold check is removed. The bound keeps the wire from the pin to the
synchronizers short enough to delay the reset by at most one edge of either
clock. In the flow, where ``scan_en`` is free, its paths into the ring
domain's scan flops and clock gate fall under the core-to-ring bound too.

.. list-table:: Bounds
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - paths
     - at 870 MHz
     - at 900 MHz
     - at 1 GHz
     - in ``shift``
   * - ``ring_clk`` to ``core_clk`` and back, ``rst_n``, ``ring_rst_n``
     - 1149.4
     - 1111.1
     - 1000.0
     - 10,000

The synchronizers are listed in the sign-off configuration, and its crossing
check holds the netlist to that structure: the raw resets and the toggles
must reach only two-flop chains. The hold exceptions on ``rst_n`` and
``ring_rst_n`` rest on that check.

Exceptions
==========

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - exception
     - levels
     - reason
   * - ``set_case_analysis 0 scan_en`` (``func``), ``1`` (``shift``)
     - all
     - the mode's definition
   * - ``set_max_delay -ignore_clock_latency`` between ``ring_clk`` and
       ``core_clk``, both ways
     - top
     - toggle handshake with held data, bounded to one core period
   * - ``set_false_path -hold`` between ``ring_clk`` and ``core_clk``, both
       ways
     - top
     - the clocks are asynchronous, and the bound above stays
   * - ``set_max_delay -ignore_clock_latency -from`` ``rst_n``,
       ``ring_rst_n``
     - top
     - asynchronous reset into its synchronizers, bounded to one core period
   * - ``set_false_path -hold -from`` ``rst_n``, ``ring_rst_n``
     - top
     - asynchronous reset, and the bound above stays

No multicycle path, disabled arc or clock group is used. Slew, capacitance and
fanout limits are left to the Liberty files.

What the flow must do
=====================

- Leave ``SIGNOFF_MODE`` unset, so that the scan paths are repaired for hold.
- Read the file again after the clock tree is built and before timing repair,
  with ``::clock_tree_built`` set to 1. The port delays then count from the
  mean register arrival through a reference pin, and the clocks are
  propagated.
- Set ``TIMING_VIEW=1`` in the environment while it writes a level's Liberty
  view. The file then leaves out every ``set_driving_cell``, because
  ``write_timing_model`` would otherwise add the clock driver's delay to every
  arc of the view.
- For the ECO, set ``CORE_PERIOD_PS=1111.1`` and read the level's file in
  ``eco/constraints`` in place of the frozen one, in the ECO's scripts and in
  its sign-off modes. That file stops with an error when the variable is
  unset. For the 1 GHz layout, set ``CORE_PERIOD_PS=1000.0`` and read
  ``flow/constraints/bpe_LEVEL_1g.sdc`` everywhere, synthesis included.
- Pass ``/opt/signoff`` to synthesis as the folder that the file sources its
  helper from.
