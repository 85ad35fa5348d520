Bank clock tree: macro clock pins
=================================

The macros' clock pins are taken off the clock net before the tree is built
(``flow/pre_cts.tcl``) and joined to the register tree after it
(``flow/post_cts.tcl``). In the first try (bank-cts-1) the ten pins of a
macro group went straight onto the nearest leaf net. That leaf then drove
284 fF, and the macros were clocked 440 ps after the flops.

::

     30  283.67  463.73   71.49  200.53 ^ clkbuf_leaf_5_clk/Y (BUFx8_ASAP7_75t_L)
                 906.80  393.34  593.87 ^ g_pair[3].u_ram_high.u_macro/wclk (fakeregfile_128x64)
                                -316.61   slack (VIOLATED)

In bank-cts-2 each macro got a buffer of its own, fed from the leaf's input
net. Hold at the fast corner was still -66.2 ps, because the macros stood in
R0 and MY, which puts their clock pins at the top of the macro row. The wire
from the buffer up the pin channel to the pin was 37 um and added 55 ps.

::

     2   56.47   36.39   32.66  105.68 ^ clkbuf_macro_0/Y (BUFx8_ASAP7_75t_L)
                126.38   54.69  160.37 ^ u_undo_ram.u_macro/wclk (fakeregfile_64x64)

For bank-cts-3 the row was turned to MX and R180, which keeps the pin edges
facing the channels but brings the clock pins to the bottom of the row, next
to the logic. The macro buffers are placed under the pins and fed one tree
level above the leaves, so the macros are clocked slightly ahead of the flops.

==========  =========================  =========  ===============
Run         Macro clock                WNS (ps)   Hold (ps)
==========  =========================  =========  ===============
bank-cts-1  on a leaf net, R0 and MY   +5.9       -316.6 (slow)
bank-cts-2  own buffer, R0 and MY      +28.1      -66.2 (fast)
bank-cts-3  own buffer, MX and R180    +33.6      -9.4 (fast)
==========  =========================  =========  ===============

The remaining hold misses of bank-cts-3 are treated in
``bank_row_density.rst``.
