Top power grid: M7 strap pitch
==============================

The top's rows have M1 and M2 rails that join the M7 straps directly, with
no M5 or M6 straps, to keep the channel and the corridor free of supply
metal. The first grid had one M7 pair every 10.8 um, the pitch of the M8 and
M9 mesh. The figures below are the flow's own drop estimate at SS (0.63 V),
with the bump model of the sign-off configuration (16 um pads, one a rail
every 50 um) and the flow's default activity. They count only the top's own
cells, unless the table says that the partitions were added, and they rest on
the first partition views (``top-final-1``), so they are estimates.

The worst drop, 25.4 mV or 4.0% on VDD, lay in the lowest rows of the
corridor at x = 121 um, below a bump 23 um away, where the top's logic is
densest. The voltage file showed the loss between M7 and the rails, not in
the mesh. Each rail reaches M7 through a stack of five single cuts, V2 to V6,
of about 66 ohm in all by the technology's via resistances, and at 10.8 um a
stack feeds some twenty cells. The stack count, not the strap width, sets
this drop, so the straps were made denser:

=================  ===========  ==================  =========================
M7 pair every      Run          Top's cells only    With partitions added
=================  ===========  ==================  =========================
10.8 um            top-final-1  4.03%               4.09%
5.4 um             scratch      2.69%               2.74%
2.7 um             scratch      1.73% / 1.90%       1.77%
=================  ===========  ==================  =========================

"With partitions added" gives the banks 20 mW and the packer 30 mW at their
instances, the project's rough figures (the memories alone take 13 and 12 mW), for
132 mW in all. The two figures for 2.7 um are VDD and VSS.

At 2.7 um the M7 straps take 40% of M7. Global route used 7% of M7 before and
after, detailed routing ended with no marker, and the channel's worst cut went
from 306 to 296 nets. The flow keeps 2.7 um.

On the routed partition views the estimate moved between runs with the
placement: 2.18% on VDD and 2.22% on VSS in ``top-final-6``, 2.40% and 2.17%
in ``top-final-11`` (placed at a density of 0.70), and 2.05% and 2.02% in
``top-final-12`` (0.65), under the top's share of 2.3% with little margin.
The worst point lies in the lowest rows at the die's south-west corner or in
the corridor, about 27 um from the nearest bump row, since the bump array is
centred on the die.

Not checked: sign-off's drop check, which needs the top's workload on the
final netlist and the partitions' power from their own runs (see
``runs/top_signoff.rst``), and current density, which no limit asks for.

M8 and M9 at sign-off
---------------------

The first full sign-off run in which every partition passed its own run
(top-signoff-1, at commit ``37acff4``, on build top-final-13) counted each
partition with the power of its own workload run: 57.47 mW a bank and 30.01
mW for the packer, 268.7 mW in all with the top's own 8.8 mW. That is 4.9
W/mm2 over the die and 9.3 W/mm2 over a bank, against the 3 W/mm2 of the
plan. The drop check then failed on both rails:

::

    FAIL  ir           0 of 2 items passed, 522 s
            fail drop/VDD: 4.8331 % (at most 2.3), 33.8 mV at u_bank1 (181.467, 123.619)
            fail drop/VSS: 3.5334 % (at most 2.3), 24.7 mV at u_bank1 (181.467, 123.363)

Sign-off takes 0.401 ohm a square for M7 to M9, where the flow's final report
takes the kit's 8.4e-3 and 8.9e-3 for M8 and M9, so the flow's own estimate
(2.32% and 2.18%) was far too kind. I2R summed over the straps of each layer,
from the current file of the failed run, shows that M8, the only east-west
layer above the partitions, dissipated 5.4 mW, M9 1.3 mW and M7 0.8 mW. The mesh
was too thin east to west. As the plan provides, the M8 and M9 straps were
widened. Straps of 1 um or more need 1 um of spacing and none may exceed 2
um, so no pattern gives a rail more than about a third of a layer. Two such
patterns were routed on the same placement, and sign-off's ``ir`` check was
run on each (``--only ir``, which also runs the workload for power):

=============================  ==============  ==========  ==========
M8 and M9 straps               run             VDD         VSS
=============================  ==============  ==========  ==========
1.6 um every 10.8 um           top-signoff-1   4.83%       3.53%
2.0 um every 6.0 um            top-irA         2.97%       under 2.3%
0.98 um every 3.0 um           top-irB         2.69%       1.86%
=============================  ==============  ==========  ==========

Two patterns at 2.0 um with 0.7 and 0.4 um of spacing routed with 182 and
204 spacing faults on M8 and M9, and 4.4 um straps stop the grid generator
at the layer's maximum width. The flow keeps 0.98 um every 3.0 um
(top-final-14). Its placement and repair came out differently from
top-final-13's (25,589 cells against 25,872). Which step the new grid changed
was not traced. In top-final-14 the project's flat timing then read
-1.2 ps of hold at FF from ``scan_in[16]`` into the packer's first scan flop,
11 ps worse than the top's repair had seen on the packer's timing view, so
the top's hold margin went from 10 to 20 ps (top-final-15). Flat hold is
then +8.7 ps at FF and +24.6 ps at SS, and flat insertion and skew are
459.1 ps and 85.5 ps at SS, against 422.4 ps and 70.3 ps in top-final-14.

In top-irB the top's own cells read at most 9.9 mV (1.41%), in the
channel next to ``u_bank0``. The banks read 16.6 to 18.8 mV. Sign-off draws
a partition's whole current at the middle of each of its supply pins, which
are 0.16 um M6 straps 91 um long: in the failed run 55 of bank 1's 82 mA
entered its pins through the V6 cuts within 2.5 um of x = 181.5 um. A
bank's cells draw their current along the whole strap, so this point load
reads higher than the real drop, but no check of the project's spreads it, and VDD stays open at 2.69%.

Not checked: a drop analysis with each partition's current spread over its
area, and current density, which no limit asks for.
