Top floorplan: columns, the gap beside the packer and the placement density
============================================================================

The top was first placed on views written by the project's own script from the
partitions' global-route databases (bank 102.4 x 53.7 um, packer 87.0 x
149.3 um). The packer then set the height, and the corridor came out at
30.5 um. Every later run uses the views that the partitions' own flow wrote
from their routed databases. Timing is at SS, placement parasitics, with the
partitions by their Liberty views. All figures rest on the memories'
typical-only views and are estimates.

East column
-----------

In ``top-place-1`` the east column was 11 um. After the 1 um halo beside the
packer its rows were 10 um wide, under the 14 um that a row needs to get a
tap, so they were dropped and the flash and recovery pin flops went to the
corridor, far from their pins. The column is now 16 um (``top-place-2``).

The floorplan log of the first run also showed that the macro placement step
kept cells 10 um off every block (``MPL-0106``), the platform's default halo,
which would have emptied the 12 um channel. ``MACRO_PLACE_HALO`` is now 1 um,
the same as the rows' halo.

Routed partition views
----------------------

The partitions' routed views came in at bank 91.4 x 65.3 um and packer 87.3 x
149.9 um. The bank rows then set the height and the corridor shrank to
10.3 um. With the west column still at 24 um and a 4 um gap beside the
packer, ``top-place-3`` missed setup by 574 ps at placement, and global route
stopped:

::

  [INFO GRT-1286] Routing has little room in the area from (187.5, 0.0) to (214.9, 75.8) um:
    656 nets must cross its edge, and at these settings the router counts 760 tracks across it.
    Macros there: u_bank3, u_packer.
  [ERROR GRT-0232] Routing congestion too high.

The packer's record pins lie on its west edge from 3 to 53 um above its foot.
With the 30 um corridor most of them faced the corridor, but now all but the
lowest face ``u_bank3``, and the record stream, the packer's status and the
channel's nets to the packer's upper pins all had to pass the 4 um gap. The
top's logic, about 2,960 um2 with scan flops, was also spread over a thin corridor
and a narrow west column, so the batch controller's paths crossed the die.

The gap was widened to 12 um, the most that a channel between partitions may
have, and the west column was sized the west column from the netlist (the cells, grown by 20%,
at 60% of the column), which gave 39.1 um. ``top-place-4`` met setup at
placement and routed without a marker.

Placement density
-----------------

After the top's RTL gained six flops and the packer grew to 88.1 x 148.5 um,
``top-place-5`` missed by 278 ps at placement. The worst path ran from the
lookup queue's count through the crossbar's credit logic into the batch
controller's phase register, across slew buffers on wires of 9 to 13 fF, so
the logic was again spread over the west column. The same netlist and views
were run to the end at densities of 0.70 and 0.80:

=======  ==============  ============  ===============  =================  ================
Density  Placed setup    Tree setup    Tree hold (FF)   Channel, worst     Drop (flow)
=======  ==============  ============  ===============  =================  ================
0.60     -278.1 ps       +49.3 ps      +10.0 ps         291 of 324 (90%)   1.76% / 1.89%
0.70     +67.7 ps        +34.9 ps      +1.1 ps          285 of 324 (88%)   1.96% / 2.12%
0.80     +112.4 ps       +38.4 ps      +9.4 ps          322 of 324 (99%)   2.42% / 2.24%
=======  ==============  ============  ===============  =================  ================

All three routed without a marker. At 0.80 the drop estimate passes the top's
2.3% share and the corridor is full, so the flow uses 0.70.
``top-place-6`` is that setting on the partitions' latest views (bank 91.4 x
67.5 um): +56.5 ps at placement, within 5% of the period.

Latest views
------------

The partitions' views changed once more while the last runs were made (bank
93.4 x 65.9 um, packer 88.1 x 148.2 um). ``floorplan.py`` then stopped:

::

  floorplan.py: channel 11.88 um or corridor 9.72 um out of range

The north row's origin snaps down to its 2.16 um grid after the height is
set, which took 0.54 um from the corridor. The script now grows the core by a
row until the corridor keeps its 10 um, which here gave 11.88 um. At a density
of 0.70 (``top-place-11``) placement then missed by 90 ps and the flow's drop
estimate came to 2.40% on VDD, over the top's share. At 0.65
(``top-place-12``) the same netlist and views met both:

================  ==========  =============  ==============  =================
Run               Density     Placed setup   Drop (flow)     Channel, worst
================  ==========  =============  ==============  =================
``top-place-11``  0.70        -90.3 ps       2.40% / 2.17%   322 of 324
``top-place-12``  0.65        +70.7 ps       2.05% / 2.02%   341 of 324
================  ==========  =============  ==============  =================

Placed setup moves by some 100 ps between runs that differ only in the
density or in a few cells, so the 5% criterion is met with little margin.

Results
-------

=================  ===============  ===============  ==============  ===============
Run                West column      Gap at packer    Placed setup    Global route
=================  ===============  ===============  ==============  ===============
``top-place-2``    24 um            4 um             +78.3 ps        routed
``top-place-3``    24 um            4 um             -573.9 ps       GRT-0232
``top-place-4``    39.1 um          12 um            +33.3 ps        routed
``top-place-6``    37.8 um          12 um            +56.5 ps        routed
``top-place-12``   38.2 um          12 um            +70.7 ps        routed
=================  ===============  ===============  ==============  ===============

In ``top-place-12`` the die is 345.4 x 157.7 um (2.2:1), and the channel and
the corridor are both 11.88 um. Their worst cuts after global route
(``build/top/reports/channel_usage.rpt``):

========  =====  ======  =========  ==========  ===========
Region    Layer  Tracks  Usable     Worst cut   Mean
========  =====  ======  =========  ==========  ===========
channel   M4     247     185        217         116
channel   M6     185     139        124         59
corridor  M4     247     185        179         106
corridor  M6     185     139        84          50
========  =====  ======  =========  ==========  ===========

The channel's worst cut, 341 nets against 324 usable tracks, lies at x =
122 to 126 um, at the east end of the west banks, where the nets to the east
banks and the packer pass the banks' port rows. The corridor's worst cut is
263 against 324, at x = 64 um. The means are 54% and 48%. Detailed routing
ended with 0 markers in every run here, also where the worst cut was over the
usable count, so the 25% reduction is more than the router needed. The worst
cut counts every net whose guide crosses it, including those that turn into
a pin at that point, so it overstates the through traffic.

Not checked: the placement of the pins on the west edge, which the pin placer
gathered into three groups. The partitions were still changing while these
runs were made, and each change moved every figure above.
