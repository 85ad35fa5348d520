Partition utilization and pin access
====================================

The bank went to 32 stash entries (7,299 cells and 2,366 flops after
synthesis), and both partitions had to reach 54% utilization on the routed
database. With the old outline rule, which held the rows below the macros to
68%, the bank's new netlist came to 51.7% after global routing (bank-grt-2)
and the packer to 55.2% (packer-grt-1). The free area that keeps the bank
low is in its five pin channels, which carry no rows.

Channels and outline
--------------------

The bank's pair channels were narrowed from 5 to 3 um and the undo macro's
channel, which faces the core edge, to 1.5 um, and the row rule was dropped: the
outline is now sized from the routed cell area that the level's own runs
measured (``flow/README.rst``, Outline). Global routing then ran over
capacity on M6 over the macro band, not in the channels:

::

    M6               77316         39596           51.21%             2 /  0 / 204
    Total           497287        179988           36.19%             3 /  2 / 216

The bucket macros' write data is shared by all four pairs, and the same bit
sits at the same height in every pair, so each such net runs straight across
the band on M6, the only horizontal layer above the macros' obstructions.
The M6 supply straps (0.288 um pairs every 2.7 um) took about a quarter of
those tracks. At 0.16 um the overflow fell to 28 tracks on 28 gcell edges
(bank-grt-5), with every edge still below its raw capacity. Wider channels
(3.5 and 4 um) or half as many M6 straps gave 20 to 41, so the rest is noise
of the placement.

Pin access
----------

Detailed routing of that floorplan stopped at 541 faults (bank-route-1), and
the old 5 um floorplan with the new netlist at 1,331 (bank-route-2). Nearly
all lay along the pin edges of two or three macros, on M4 against the macros'
own supply rails:

::

    violation type: Corner Spacing
            srcs: net:VSS net:net1060
            bbox = (78.4120, 35.2560) - (78.4210, 35.2560) on Layer M4

The macro pins are 24 nm squares on the edge, with an M4 supply rail starting
48 nm inside, so the router can reach a pin only from outside the macro. Which
macros failed followed where their pin edge fell between M5 tracks. With every
pin edge moved onto an M5 track the same floorplan routed with no fault
(bank-route-3), and ``flow/floorplan.py`` now places the macros so.
Back-to-back macros then stood a few tens of nm apart, which broke the M4
spacing between the packer's macros (packer-final-1 and -2), so such macros
now stand at least 0.2 um apart.

Results
-------

=================  ====================  ========  ========  ========  =========  ======
Run                Outline (um)          Util.     WNS SS    Hold FF   Overflow   DRT
=================  ====================  ========  ========  ========  =========  ======
bank-grt-2         102.4 x 59.9          51.7%     +30.2     +10.0     255        not run
bank-grt-5         90.9 x 66.4           53.2%     +33.3     +9.0      28         541
bank-route-3       91.4 x 66.2           52.7%     not run   not run   30         0
bank-final-1       91.4 x 65.3           54.5%     +24.8     +8.9      12         18
bank-final-2       91.4 x 67.5           54.1%     +38.9     +9.2      7          17
packer-grt-1       87.0 x 149.3          55.2%     +35.0     +10.2     94         not run
packer-final-3     88.1 x 148.5          54.4%     +43.0     +5.0      105        0
=================  ====================  ========  ========  ========  =========  ======

Utilization is the floorplan check's figure on the DEF of the run's last
stage. WNS and hold are the flow's figures at global route, and for the final
runs from the extracted SPEF read in one session for each corner. Overflow
is the global router's count of tracks over the adjusted capacity. The
experiments bank-grt-2 to bank-route-3 ran in a scratch copy of the flow with
the outline settings changed in place, so only their figures are kept. Every
figure rests on the macros' typical-only views and is an estimate.

The global router still ends a few tens of tracks over its adjusted capacity
on every floorplan tried, and detailed routing was started anyway, since
each of those edges had free tracks and the detailed router cleared them. The
bank's detailed route still left a few end-of-line faults on M5 at two
pin pairs of some macros (18 in bank-final-1 and 17 in bank-final-2, after
an RTL change to 7,611 cells). They went away with 3.5 um pair channels
("Bank pin channels at 3.5 um").
