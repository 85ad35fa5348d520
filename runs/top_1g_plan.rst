1 GHz top: floorplan and clock plan
===================================

The 1 GHz top is the frozen RTL synthesized at 1000 ps and laid out on the
1 GHz partitions' views, in the frozen outline. Five layouts were made
(``make SKU=1g final-top``): the base's floorplan and clock plan, and four
alternatives that follow the base's buffer census (``runs/top_buffers.rst``).
Each was judged at placement, the clock tree and global route, and those
that routed by their own buffer census (``make SKU=1g buffer-census-top``).
Timing is the flow's, at SS with the partitions by their Liberty views;
routed setup is the ECO round's reading with extracted parasitics. All
figures rest on the memories' typical-only views and are estimates.

Runs
----

``1g-top-1`` keeps the base's floorplan, pin plan, power grid and clock tree
settings. Its placed slack is the placer's, before the repair that follows
the tree, so it reads far worse than the tree stage. It routed clean, with
one path class short at 1000 ps:

::

  Startpoint: u_packer (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: next_sequence_q[17]$_DFF_P_
     1   13.8  100.6  410.7  593.2 ^ u_packer/stat_next_sequence[17] (bpe_packer)
     1    1.0   17.0   51.7  644.9 ^ load_slew11364/Y (BUFx2_ASAP7_75t_R)
     ...                               (19 more BUFx2 on the way)
                            -135.0   slack (VIOLATED)

The packer's status outputs reach registers placed 68 um from its west pins,
through twenty small repair buffers. The ECO round mends that class with 40
instances (+17.2 ps).

``1g-top-2`` held every register that captures a partition's outputs or
drives its inputs, through buffers only, in a region beside that
partition's pins, and gave the top's registers 210 ps of ideal clock latency
before the tree. The latency rested on a wrong reading: the timer already
counts a partition's own tree at its clock pin from the view
(``-258.7 clock network delay (ideal)`` at ``u_packer/clk``), so it was
dropped. Global route failed in the east column, where the packer's stream
registers were crowded into 80 um (688 nets across an edge that has 606
tracks). With the packer's west registers at the ends of the channel and
the corridor instead (``1g-top-2b``, since the 12 um gap has no rows),
global route failed at the channel's mouth beside the packer (147% of what
detailed routing can fill near (224.6, 77.5) um).

``1g-top-3`` held only the banks' 296 pin registers, in strips under the
banks' pins. The placer keeps every other cell out of a region, so the
channel there emptied (22 to 45 cells a 10 um bin, against 313 to 352 in
``1g-top-1``), the rest of the channel's logic moved to its east end, and
detailed routing stopped with unrouted nets and 1,467 markers, most of them
between x = 210 and 230 um. ``1g-top-3b`` sized each bank column's box for its own
registers at 60% (9.1 x 9.9 um) and freed them before legalization. It
routed and met 1000 ps without an ECO. Its script centred each box on the
last pin that it read, not on the middle of the pins' span (x = 76.8 um for
the western banks, where the middle is 60.8 um). That fault was found after
the run and has since been mended in ``regions.tcl``, but the run was not
made again.

``1g-top-4`` kept the base's floorplan and asked the 650 registers that
capture a partition's outputs or an input port 40 ps ahead of the tree's
balance point, which the tree builder built as skew. In ``1g-top-1`` the
flash slice's capture registers were clocked at 449 ps at SS and the
packer's pin at 159 ps, so the packer's registers launched from about
420 ps, after the top's capture.

=============  ==========  =========  ==========  ==========  ============  ===========
run            placed      tree       tree hold   routed      global route  instances
                                      (FF)        setup       congestion
=============  ==========  =========  ==========  ==========  ============  ===========
1g-top-1       -380.9 ps   +25.0 ps   +10.0 ps    -135.0 ps   1,717         29,825
1g-top-2       -204.5 ps   +25.9 ps   +10.1 ps    failed      3,725
1g-top-2b      -438.7 ps   +25.5 ps   +10.0 ps    failed      3,072
1g-top-3       -57.9 ps    +34.8 ps   +10.1 ps    failed      731
1g-top-3b      -462.6 ps   +32.9 ps   +9.9 ps     +16.4 ps    not read      31,077
1g-top-4       -380.9 ps   -11.8 ps   +9.9 ps     not read    not read      not read
=============  ==========  =========  ==========  ==========  ============  ===========

Buffers by cause
----------------

The census of each routed top, beside the base's (full-2 at 870 MHz):

=============  ======  =====  ==========  ====  ============  ======
run            hold    setup  electrical  port  unclassified  total
=============  ======  =====  ==========  ====  ============  ======
base, full-2   3,297   652    6,939       503   0             11,391
1g-top-1       3,371   1,114  5,974       497   307           11,263
1g-top-3b      4,821   451    6,520       499   180           12,471
1g-top-4       4,322   449    6,156       495   139           11,561
=============  ======  =====  ==========  ====  ============  ======

and the hold buffers by net class:

=============  ====  ======  =====  ====  =====  ======
run            bank  packer  top    scan  other  total
               bus   bus     ports  link  logic
=============  ====  ======  =====  ====  =====  ======
base, full-2   167   873     1,474  150   627    3,297
1g-top-1       140   935     1,263  176   851    3,371
1g-top-3b      276   1,480   1,691  211   1,162  4,821
1g-top-4       46    426     1,164  220   2,463  4,322
=============  ====  ======  =====  ====  =====  ======

"Unclassified" buffers carry the name ``rebuffer`` and first appear at
global route, where the census script expects only the names of
repair_design and of setup repair; the base had none. Which repair added
them cannot be told from the logs' counts.

What was kept
-------------

The 1 GHz top keeps the base's plan (``1g-top-1``, with its ECO round). It
has the fewest buffers of the three 1 GHz tops that routed, and 14% fewer
electrical buffers than the base. It does not reduce the hold buffers, and
neither alternative does:

* Holding the banks' pin registers beside the pins (``1g-top-3b``) cut the
  bank buses' electrical and setup buffers from 290 to 111 and removed the
  ECO, but its tree and repairs came out with 1,450 more hold buffers, most
  of them on the packer's buses and the ports, which the regions did not
  touch. The placement differs everywhere, so the tree does too.
* Clocking the capture registers early (``1g-top-4``) cut the hold buffers
  on the partition buses from 1,075 to 472 and on the ports from 1,263 to
  1,164, as meant, but moved the hold misses to the paths that leave those
  registers: other top logic rose from 851 to 2,463. Most capture registers
  feed a second register a few microns on (the stream slices), or an output
  port whose minimum delay of 0 counts from the mean arrival, so a register
  clocked early takes its hold margin from the next path. The tree also lost
  37 ps of setup.

The port and stream paths are registered beside their pins, and their hold
need comes from the budgets' minimum delay of 0 against the tree's spread,
not from distance. Neither plan was taken into the release, and both stay
in ``flow/1g/top`` (``make SKU=1g TOP_PLAN=regions`` or
``TOP_PLAN=early_capture``, each in a build folder of its own).

Not checked
-----------

* ``1g-top-4`` was not routed to the end or read at global route, and
  ``1g-top-3b``'s congestion figure was not kept.
* The runs were made one after another in one build folder, with the
  partitions' 1 GHz views; the partitions were rebuilt twice in between, and
  their routed slack came out the same each time (DEFs not compared).
* Hold buffers were counted, not timed: which corner needed each is not in
  the databases.
