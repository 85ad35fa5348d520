1 GHz top: floorplan and clock plan
===================================

The 1 GHz top is the frozen RTL synthesized at 1000 ps and laid out on the
1 GHz partitions' views, in the frozen outline. Five layouts were made
(``make SKU=1g final-top``): the base's floorplan and clock plan, and four
alternatives that follow the base's buffer census (``runs/top_buffers.rst``).
Each was judged at placement, the clock tree and global route, and those
that routed by their own buffer census (``make SKU=1g buffer-census-top``).
Timing is the flow's, at SS with the partitions by their Liberty views;
routed setup is the ECO round's reading with extracted parasitics, and
global route congestion is the total of the first global route's congestion
report. All figures rest on the memories' typical-only views and are
estimates.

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
registers at 60% (9.1 x 9.9 um) and freed them before legalization. Its
first run was judged on a script that centred each box on the last pin that
it read, not on the middle of the pins' span (x = 76.8 um for the western
banks, where the middle is 60.8 um). That run routed and met 1000 ps without
an ECO, but came out with 4,821 hold buffers. The script was mended in
``regions.tcl`` and the run made again (``make SKU=1g TOP_PLAN=regions
final-top``, then the closing round and the census), and the figures below
are from that second run. The boxes now stand under the middle of each
column's pins:

::

  Region banks_at_39_pins: 148 registers in (56.2, 79.8) to (65.3, 89.7) um
  Region banks_at_135_pins: 148 registers in (151.7, 79.8) to (160.8, 89.7) um

It routed with no DRC fault and met 1000 ps with 41.3 ps to spare, so the
closing round touched nothing:

::

  == base at 1000.0 ps
  setup slow 41.3 ps
  hold slow 24.0 ps
  setup fast 238.9 ps
  hold fast 8.4 ps
  PASS top: 0 of 29266 base instances touched (0.00%; 0 added, 0 removed, 0 resized, 0 swapped, 0 moved); at most 5%

Its tightest global route area lies just north of the eastern box, at
``u_bank1``'s pins (``107% of what detailed routing can fill`` at (152.8,
90.1) um, against 117% near (84.4, 13.7) um in ``1g-top-1``), and the
middle channel's busiest M4 and M6 cut carries 371 nets against 384.

``1g-top-4`` kept the base's floorplan and asked the 650 registers that
capture a partition's outputs or an input port 40 ps ahead of the tree's
balance point, which the tree builder built as skew. In ``1g-top-1`` the
flash slice's capture registers were clocked at 449 ps at SS and the
packer's pin at 159 ps, so the packer's registers launched from about
420 ps, after the top's capture.

================  ==========  =========  ==========  ==========  ============  ===========
run               placed      tree       tree hold   routed      global route  instances
                                         (FF)        setup       congestion
================  ==========  =========  ==========  ==========  ============  ===========
1g-top-1          -380.9 ps   +25.0 ps   +10.0 ps    -135.0 ps   1,717         29,825
1g-top-2          -204.5 ps   +25.9 ps   +10.1 ps    failed      3,725
1g-top-2b         -438.7 ps   +25.5 ps   +10.0 ps    failed      3,072
1g-top-3          -57.9 ps    +34.8 ps   +10.1 ps    failed      731
1g-top-3b, first  -462.6 ps   +32.9 ps   +9.9 ps     +16.4 ps    not read      31,077
1g-top-3b         -438.3 ps   +6.6 ps    +9.5 ps     +41.3 ps    1,962         29,266
1g-top-4          -380.9 ps   -11.8 ps   +9.9 ps     not read    not read      not read
================  ==========  =========  ==========  ==========  ============  ===========

Buffers by cause
----------------

The census of each routed top, beside the base's (full-2 at 870 MHz):

================  ======  =====  ==========  ====  ============  ======
run               hold    setup  electrical  port  unclassified  total
================  ======  =====  ==========  ====  ============  ======
base, full-2      3,297   652    6,939       503   0             11,391
1g-top-1          3,371   1,114  5,974       497   307           11,263
1g-top-3b, first  4,821   451    6,520       499   180           12,471
1g-top-3b         3,426   406    6,194       493   156           10,675
1g-top-4          4,322   449    6,156       495   139           11,561
================  ======  =====  ==========  ====  ============  ======

and the hold buffers by net class:

================  ====  ======  =====  ====  =====  ======
run               bank  packer  top    scan  other  total
                  bus   bus     ports  link  logic
================  ====  ======  =====  ====  =====  ======
base, full-2      167   873     1,474  150   627    3,297
1g-top-1          140   935     1,263  176   851    3,371
1g-top-3b, first  276   1,480   1,691  211   1,162  4,821
1g-top-3b         383   1,060   1,237  159   585    3,426
1g-top-4          46    426     1,164  220   2,463  4,322
================  ====  ======  =====  ====  =====  ======

The totals also count the few hold buffers on scan enable and the resets (1
to 6 a run), which have no column of their own.

"Unclassified" buffers carry the name ``rebuffer`` and first appear at
global route, where the census script expects only the names of
repair_design and of setup repair; the base had none. Which repair added
them cannot be told from the logs' counts.

What was kept
-------------

The 1 GHz top keeps the base's plan (``1g-top-1``, with its ECO round),
which is the layout that release 1.2 signed off. No plan reduces the hold
buffers, the mended regions plan included:

* Holding the banks' pin registers beside the pins (``1g-top-3b``) now ends
  with 3,426 hold buffers, 55 more than ``1g-top-1``. The first run's 1,450
  extra hold buffers went with boxes that stood 16 um east of the pins'
  middle, and with the boxes centred they are gone. The bank buses' hold
  buffers (140 to 383) all sit on the banks' outputs, whose capture
  registers now stand within a few microns of the pins. In ``1g-top-1`` the
  wire to registers further off and 290 electrical and setup buffers
  delayed those outputs, and 77 such buffers are left. The packer's buses
  gain 125 hold buffers and other top logic loses 266.
* Clocking the capture registers early (``1g-top-4``) cut the hold buffers
  on the partition buses from 1,075 to 472 and on the ports from 1,263 to
  1,164, as meant, but moved the hold misses to the paths that leave those
  registers: other top logic rose from 851 to 2,463. Most capture registers
  feed a second register a few microns on (the stream slices), or an output
  port whose minimum delay of 0 counts from the mean arrival, so a register
  clocked early takes its hold margin from the next path. The tree also lost
  37 ps of setup.

The regions plan does not lose setup. It meets 1000 ps after routing with
41.3 ps in hand, where ``1g-top-1`` missed by 135.0 ps and needed a round of
40 instances to reach +17.2 ps. It also has the fewest timing-repair buffers
of any top in this record (10,675 against 11,263, with 708 fewer setup buffers), 61
fewer clock tree buffers and 559 fewer instances. Against that, its tree
stage reads +6.6 ps of setup against +25.0 ps (the ``flash_tready`` port into
the flash slice), its global route congestion is 1,962 against 1,717, and
routed hold at FF is +8.4 ps against +10.0 ps. Flat timing of the whole
engine with the partitions' closing-round netlists passes, and its insertion
and skew are lower than the release's:

::

  FLAT PASS func SS: setup 29.2 ps, hold 15.3 ps; without port paths setup 29.2 ps, hold 23.2 ps
  FLAT PASS func FF: setup 245.0 ps, hold 7.7 ps; without port paths setup over 100 ps, hold 8.4 ps
  CLOCK PASS SS: insertion 426.8 ps, skew 56.3 ps

The release 1.2 top reads +17.7 ps of setup at SS and +9.5 ps of hold at FF
there, with 451.9 ps of insertion and 62.4 ps of skew at SS.

The port and stream paths are registered beside their pins, and their hold
need comes from the budgets' minimum delay of 0 against the tree's spread,
not from distance. Neither plan was taken into the release, and both stay
in ``flow/1g/top`` (``make SKU=1g TOP_PLAN=regions`` or
``TOP_PLAN=early_capture``, each in a build folder of its own).

Adopting the regions plan for a later 1 GHz layout would take making its two
hooks the 1 GHz top's default in ``flow/1g/top/config.mk``, building the top
again with its views, closing round and bump file, and a full sign-off of
the 1 GHz grade with the project's checks (flat timing, clock report, scaled
drop, scan, threshold share and equivalence), then the 1 GHz hand-off. Its
hold at FF (+8.4 ps on the flow's extraction, +7.7 ps flat) sits under the
10 ps that the top keeps for the difference between flat and view timing,
so sign-off's hold reading is the one to watch.

Not checked
-----------

* ``1g-top-4`` was not routed to the end or read at global route, and the
  congestion figure of ``1g-top-3b``'s first run was not kept.
* ``1g-top-3b`` was made again from a clean checkout of commit 1407669, in a
  build folder of its own, on copies of release 1.2's 1 GHz partitions
  (routed databases, views and closing-round views), with 8 threads where
  the other runs had 6. Only the top was built. The copies' stamps match
  release 1.2's content but name its build folder, so the top's closing
  round was started directly (``do-eco-top``) on the copied views rather
  than letting make redo the partitions. The base's plan built the same way
  came out identical to release 1.2's 1 GHz top (routed and round DEFs
  equal, same census), so neither the thread count nor the copies enter the
  comparison with ``1g-top-1``.
* Each plan was run with one seed (``OR_SEED`` 7). Whether another seed
  moves the hold count by more than the 55 buffers between ``1g-top-1`` and
  ``1g-top-3b`` is not known.
* The regions layout was not signed off. Its flat timing and clock report
  were read, but not sign-off's timing, drop, DRC or LVS.
* The other runs, and ``1g-top-3b``'s first, were made one after another
  in one build folder, with the partitions' 1 GHz views; the partitions were
  rebuilt twice in between, and their routed slack came out the same each
  time (DEFs not compared).
* Hold buffers were counted, not timed: which corner needed each is not in
  the databases.
