Packer placement and clock tree
===============================

The packer was first placed (packer-place-1, 16,619 cells) with the macro row
in R0 and MY, at +25.8 ps. Once the row was turned to MX and R180 for the
macro clocks (see ``bank_macro_clock.rst``), the RTL of 17,510 cells placed at
+77.9 ps and met setup and hold after the tree (packer-cts-1), with 3,128
hold buffers. Holding the rows to 68% (``bank_row_density.rst``) made the
packer 6 um taller, and its tree met timing again (packer-cts-2, +36.4 ps
setup, +10.0 ps hold at the fast corner).

The RTL was still changing. At 17,592 cells (packer-place-2) the worst
register path ran through the recovery frame checker, 22 cells deep.

::

    Startpoint: u_parser.u_frame.u_fifo.read_pointer[0]$_DFFE_PP_
    Endpoint: u_parser.u_frame.expected_sequence[31]$_DFFE_PP_
                                  49.6   slack (MET)

At 16,892 cells (packer-place-3) the worst path starts at ``scan_en``, whose
input budget leaves 460 ps to reach every SE pin, at +48.6 ps. The worst
register path, at +70.4 ps, runs 21 cells from the front end's flush step
through an adder into the record queue's credit count.

::

    Startpoint: u_front.flush_step[1]$_DFFE_PP_
    Endpoint: u_queue.owed[2]$_DFF_P_
                    70.4   slack (MET)

That placement met setup and hold after the tree and after global routing
(packer-grt-1, the flow's own figures at both corners), with 539 more hold
buffers. The router left 94 tracks over the adjusted capacity on 94 gcell
edges, all with free tracks; the tightest spot, (28.5, 60.4) um at 106%, lies
at the mouth of the first pin channel.

==============  ========  ===============  =========  ==========
Run             Cells     Outline (um)     WNS (ps)   Hold (ps)
==============  ========  ===============  =========  ==========
packer-place-1  16,619    87.0 x 143.6     +25.8      +17.6
packer-cts-1    17,510    87.0 x 143.6     +36.9      +10.0
packer-cts-2    17,510    87.0 x 149.9     +36.4      +10.0
packer-place-2  17,592    87.0 x 150.7     +49.6      +17.6
packer-place-3  16,892    87.0 x 149.3     +48.6      +17.6
packer-cts-3    16,892    87.0 x 149.3     +47.0      +10.0
packer-grt-1    16,892    87.0 x 149.3     +35.0      +10.2
==============  ========  ===============  =========  ==========

Utilization by the specification's definition is 49.5% at packer-place-3,
below the 54% target, because the rows are held to 68%. The floorplan check
fails on it.
