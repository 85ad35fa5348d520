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
this drop, so we made the straps denser:

=================  ===========  ==================  =========================
M7 pair every      Run          Top's cells only    With partitions added
=================  ===========  ==================  =========================
10.8 um            top-final-1  4.03%               4.09%
5.4 um             scratch      2.69%               2.74%
2.7 um             scratch      1.73% / 1.90%       1.77%
=================  ===========  ==================  =========================

"With partitions added" gives the banks 20 mW and the packer 30 mW at their
instances, our own rough figures (the memories alone take 13 and 12 mW), for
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
