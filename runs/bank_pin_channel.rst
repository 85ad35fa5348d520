Bank pin channels at 3.5 um
===========================

With 3 um pair channels the bank's detailed route always stopped with 15 to
17 faults, all on the M5 track that lies on a bucket macro's pin edge
(bank-final-2, and bank-route-4 and -5 on the same netlist). They sat at
the same three heights in the macro band on every run, next to the pin
edges of ``g_pair[0].u_ram_high``, ``g_pair[1].u_ram_low``,
``g_pair[2].u_ram_high`` and ``g_pair[3].u_ram_high``. The router's report
of bank-final-2 reads:

::

    violation type: Lef58EolKeepOut
            srcs: net:_02877_ net:_02878_
            bbox = (22.3680, 57.8750) - (22.3680, 57.9090) on Layer M5
    violation type: Lef58EolKeepOut
            srcs: net:net704 net:net1374
            bbox = (22.3680, 52.6510) - (22.3680, 52.6930) on Layer M5
    violation type: Cut Spacing
            srcs: net:net1017
            bbox = (22.3680, 55.4640) - (22.3920, 55.4880) on Layer V4

Cause
-----

The nets are the macros' own pins: ``_02877_`` and ``_02878_`` are
``rdata_out[58]`` and ``rdata_out[59]`` of ``g_pair[0].u_ram_high``, and
``net704`` and ``net1374`` its ``wdata_in[27]`` and ``wdata_in[29]``. Each
group lies just below an M6 supply strap pair (VSS at y 52.893, 55.593 and
58.293 um, 0.16 um wide, with VDD 0.256 um above). The write data and most
read data leave the pins on M6, and a pin under a strap pair has no free M6
track at its own height. Its net therefore drops through a via on the pin
edge and jogs on M5 along that edge to a free M6 track below the strap,
which pushes the pins just below the strap off their nearest tracks in turn.
The pins are 0.144 um apart, so the jogs of two neighbouring pins end on the
same M5 track less than the end-of-line keep-out (0.048 um) apart, as in the
``_02877_`` and ``_02878_`` pair, which both turn south to M6:

::

    - _02877_ ( g_pair\[0\].u_ram_high.u_macro rdata_out[58] ) ...
      NEW M5 ( 22380 57936 ) ( * 57996 )
    - _02878_ ( g_pair\[0\].u_ram_high.u_macro rdata_out[59] ) ...
      NEW M5 ( 22380 57808 ) ( * 57852 )

The channel is not full by track count (23 to 33 of its 64 M5 tracks carry
wire at those heights in bank-final-2). The likely cause is that the jogs all start
on the pin edge, and that the vias and line ends there leave the router too
few ways to move them apart. A setting that keeps the M4 to M5 vias inside
the pins changed nothing (bank-route-4), because a via on the M5 track of
the edge lies only half on a 24 nm pin. The global router already showed
the pin edges as the bank's tightest place: its first pass ended with 37
gcell edges one track over the adjusted capacity, 29 of them in or beside
the pair channels, and most of those on the horizontal layers at heights of
45 to 58 um.

Fix
---

The pair channels are now 3.5 um (``flow/floorplan.py``), and the undo
macro's channel stays at 1.5 um. The floorplan script sizes the core to the
same utilization, so the core became wider and lower (91.2 x 63.7 um from
89.2 x 65.3 um) and the rows below the macros carry about 69% of their
area. The first global route ended with 15 edges over, and detailed routing
closed with no fault. At 3.5 um with another router seed, and at 4 um, it
also closed, while 3 um failed with both seeds.

==============  =======  ========  ========  ==========  ==========  ==========
Run             Channel  Seed      Util.     Overflow    Router      WNS SS
                (um)                         (first)     markers     (ps)
==============  =======  ========  ========  ==========  ==========  ==========
bank-final-2    3.0      7         54.1%     37          17          +38.9
bank-route-4    3.0      7         not read  37          17          not read
bank-route-5    3.0      11        not read  37          15          not read
bank-route-6    3.5      7         not read  15          0           not read
bank-route-7    3.5      11        not read  15          0           not read
bank-route-8    4.0      7         not read  21          0           not read
bank-final-3    3.5      7         54.3%     15          0           +46.7
==============  =======  ========  ========  ==========  ==========  ==========

bank-route-4 also kept the M4 to M5 vias inside the pins. The seed is the
flow's ``OR_SEED``, and every run used 6 threads. Overflow is the global
router's count of edges over the adjusted capacity after its first pass (8
tracks after its repairs in bank-final-3, 7 in bank-final-2). Utilization is
the floorplan check's figure on the routed DEF. The bank-route runs ended at
detailed routing in a scratch copy of the flow on the netlist of
bank-final-2, so only their figures are kept. Timing rests on the macros'
typical-only views and is an estimate.

Sign-off
--------

The sign-off run on bank-final-3 found no marker in the router's own check
and none in the DRC deck beyond the rules that stock blocks break:

::

    PASS  lvs          7 of 7 items passed, 49 s
    FAIL  routing      6 of 7 items passed, 83 s
            fail pending/rules/*: nothing fails under the pending row bpe_bank:routing:rules/*: remove the row
    FAIL  drc          3 of 4 items passed, 225 s
            fail pending/rule/M5.S.2: nothing fails under the pending row bpe_bank:drc:rule/M5.S.2: remove the row

Both pending rows have been removed. Note that the DRC deck runs on 36 of
the bank's 70 windows of 10 um, so a run leaves about half of the bank
unchecked by the deck. Two more draws (``--only drc --seed 2`` and ``--seed
3``) also passed, but which windows the three draws shared was not read. The
router's check, which passed, covers the whole die.
