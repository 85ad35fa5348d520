Top: hold at the partitions' pins, views against flat
=====================================================

The top repairs hold on the partitions' Liberty views, and the project's flat
timing then reads the same paths with the partitions' netlists and SPEF. In
top-final-14 flat timing read -1.2 ps at FF from ``scan_in[16]`` into the
packer where the top's repair had kept 10 ps, so top-final-15 repaired hold to
20 ps, which cost about 5,000 hold buffers. The cause was sought on a copy of
top-final-15. Run hold-0 took that copy again from the tree through to the
final stage with the old scripts and gave a byte-identical netlist, so
top-final-15's figures below are also hold-0's.

How the paths were compared
---------------------------

For every partition pin the worst hold path through it was taken twice, on the
same layout and the same flow SPEF: flat, as ``flat_timing.tcl`` reads it, and
at the top on the views, as sign-off reads it (parasitics first, then the
constraints). Each pair was split at points that both readings share: the
launch clock (the reference register for a port), the top's data up to the
driver of the pin, what lies inside the partition (data less clock less the
hold time, or the view's arc), the capture clock up to the top's last buffer,
and CRPR. The scripts that did this are scratch work and are not kept in the
repository. Figures in ps, ``func`` at FF on top-final-15:

===========================  ======  ======  =========  ========  ======  =====
pin                          flat    view    reference  top data  inside  clock
===========================  ======  ======  =========  ========  ======  =====
``u_packer/scan_in[0]``      18.60   33.41   -12.33     -2.66     -0.09   +0.27
``u_packer/scan_in[3]``      30.40   46.54   -12.33     -4.99     +0.91   +0.27
``u_bank0/scan_in[1]``       20.16   32.99   -12.33     -0.50     -0.09   +0.07
``u_packer/rcv_tdata[101]``  54.60   54.51   0.00       -0.02     -0.16   +0.27
``u_bank1/res_offset[6]``    43.72   43.70   -0.05      -0.01     +0.07   0.00
===========================  ======  ======  =========  ========  ======  =====

The terms sum to the difference of the two slacks. ``shift`` gives the same
figures as ``func``, and SS the same pattern.

Cause
-----

The views are right. Of the 758 endpoints at FF whose worst path crosses a
partition pin with less than 150 ps of hold slack, every one launched or
captured by a register differs by at most 0.6 ps between the two readings, at
FF and SS and in both modes: the partitions' clock latency, the derates (the
top applies 5% to the view's underated arcs, as flat applies it to each cell),
CRPR, the corner's libraries, the SPEF and the slews all agree. Writing the
packer's FF view with the SPEF read before the constraints, or with a driver
on every data input, gives a byte-identical Liberty file.

The whole gap lies on the 20 scan inputs that go from the top's ports straight
to partition pins, and it has two parts:

- The port budgets count from a reference register near the mean clock
  arrival, through sign-off's ``at_mean_arrival``. At the top that mean is
  taken over the top's own registers, as ``doc/constraints.rst`` states, but
  flat timing read the same file with every level's registers linked and took
  the mean over all of them, 260.3 ps against 272.7 ps at FF. The reference's
  early arrival moved from 254.01 to 241.68 ps, 12.3 ps at FF and 17.4 ps at
  SS. This is most of the gap, and it is a difference in the budget, not in
  the timing.
- A Liberty pin is one lumped capacitance. Behind the packer's scan inputs
  run nets of 1.7 to 1.9 kohm and 7.8 to 14.8 fF to buffers near its logic,
  and the view charges the top's ``BUFx2`` with all of it, where flat timing
  sees the wire's resistance shield part of it. The driver is 2.7 to 5.0 ps
  slower at FF on the view (2.7 to 6.2 ps at SS), so the view reads these
  pins that much better. On the banks' scan inputs the term is at most 1.6 ps.

A third fault sat in the flow. Each stage reads the constraints again when it
loads, before any parasitics exist, so the reference register was picked on
unwired clock arrivals. At global route top-final-15 took
``u_flash_slice.out_data[101]``, whose early arrival at FF is 234.8 ps on the
final parasitics against 254.0 ps for the register picked there. The repair
thus read the scan inputs 19 ps worse than the final timing and the output ports
22 ps better. Which way this falls changes from run to run, so it may explain
the case in top-final-14, which could not be read again.

Fix
---

- ``flat_load.tcl`` holds the partitions' clock inputs off while the
  constraints are read, so that the flat port budgets count from the top's own
  registers as at the top and at sign-off, and stops if a partition register
  is still clocked then. ``make flat-checks-fail`` has a new case for this
  guard, a second clock on the root of the packer's tree, and it fails there
  as it must.
- ``flow/load.tcl`` estimates parasitics before the constraints are read once
  the tree is built, and ``report_timing.tcl`` reads them before the
  constraints too. Global route in hold-1 picked a register 1.4 ps off the
  final one at FF.
- ``HOLD_SLACK_MARGIN`` goes back to 10 ps. It covers the lumped-pin term
  (3.8 ps at FF) and the repair's estimates, which missed the extracted hold
  by 1.9 ps at most (top-final-15, 20 ps asked, 18.1 ps read).

Results
-------

Hold-2 took the fixed scripts with the 20 ps margin, and hold-1 with 10 ps,
both from the tree stage on top-final-15's placement at 4 threads. Flat
figures are from the fixed ``flat_timing.tcl`` unless marked, skew from
``make clock-report-top``.

================================  ==================  ===========  ============
figure                            top-final-15        hold-2       hold-1
================================  ==================  ===========  ============
hold margin                       20 ps               20 ps        10 ps
top's cells                       30,545              29,926       25,674
cells named ``hold*``             8,447               7,831        3,595
flat hold, FF                     +5.1 (old +8.7)     +8.7         +8.7
flat hold, FF, no port paths      +8.7                +8.7         +8.7
flat hold, SS                     +24.6               +24.6        +23.1
flat setup, SS                    +40.0               +40.0        +40.0
flat insertion, SS                459.1               418.1        416.3
flat skew, SS                     85.5                72.0         68.6
scan input into a partition, FF   +30.9 (old +18.6)   not read     +10.1
sign-off hold, FF                 +16.6               not run      +10.2
sign-off setup, SS                +72.6               not run      +114.4
================================  ==================  ===========  ============

Flat hold is the same in ``func`` and ``shift``, and "old" marks the flat
script before the fix. Top-final-15's sign-off figures are those of
top-signoff-2. Hold-1's come from ``signoff run signoff/bpe_top.toml --only
timing``, which passed its eight checks. In hold-1 the old ``flat_timing.tcl``
reads +0.1 ps at FF, from ``scan_in[16]``, so against every level's registers
the 10 ps margin would again look too small. With the fixed scripts, flat and
view hold at the partitions' pins agree as follows in hold-1 (the same in
``func`` and ``shift``):

======================================  =========  =========  ==============
pins                                    worst, FF  worst, SS  largest gap
======================================  =========  =========  ==============
scan inputs of the packer               +10.1      +34.7      3.8 FF, 6.1 SS
scan inputs of the banks                +21.1      +51.9      1.6 FF, 1.7 SS
other inputs, from the top's registers  +56.8      +130.0     0.4
outputs, to the top's registers         +43.1      +109.8     0.5
======================================  =========  =========  ==============

The flat worst of +8.7 ps at FF lies inside the banks, from one scan flop to
the next, and belongs to the banks' own flow. The top's cells stay below the
30,000 of the limits only without the doubled margin.

Not checked
-----------

Only the timing groups of sign-off ran on hold-1, and neither the whole
sign-off nor the partitions' flows. The lumped-pin term stays: a buffer next
to each of the packer's scan pins would remove it, and that belongs to the
packer's floorplan. The reference register of the flow's two-corner stages
and that of the one-corner readings can still differ, by 1.4 ps in hold-1 and
6.5 ps at the tree stage of top-final-15. The layout tool reads output hold
against the reference register's late clock arrival with a CRPR credit, and
sign-off reads it against the early one, so on identical inputs
``flash_tdata[57]`` read +5.1 ps in the one and +31.6 ps in the other. This
was not followed further. ``doc/integration.rst`` counts the port budgets from the
block's registers, which a reader may take for every level's. The engine-wide
mean lies 12 ps (FF) to 17 ps (SS) before the top's. The new ``load.tcl`` is
an input of every level's stages, so the partitions' flows will run again.
