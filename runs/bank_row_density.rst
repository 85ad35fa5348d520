Bank rows: room for hold buffers
================================

After bank-cts-3 the hold repair stopped at -9 to -13 ps with 171 buffers and
said why. Most misses were on scan inputs (349 of 379 endpoints at the fast
corner), where one flop's QN drives both its logic and the next flop's SI.

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [WARNING RSZ-9913] No room was found in the rows for more hold cells.
    [INFO RSZ-9482] The rows are full. Cells that make way or shrink do not mend hold within the limits of this call.

A lower placement density (0.58) and a hold margin of 10 ps changed little
(bank-cts-4), and inserting a buffer before each failing SI pin stopped the
legalizer outright (``DPL-0038 Utilization greater than 100%``). The cause is
in the outline. The utilization of the specification counts the core less the
macros, but the five pin channels of the bank have no rows. At 5,700 cells,
far below the 20,000 of the estimate, those channels (about 890 um2) are 40%
of the area that the definition calls free, so at 54% the rows below the
macros were nearly 100% full.

``flow/floorplan.py`` now also holds the rows below the macro band to 68%
of their area and takes the taller of the two outlines. The bank grew from
102.4 x 48.3 um to 102.4 x 53.7 um, and its utilization by the
specification's definition fell to 41.5% at placement. That misses the 54%
target, and ``make check-floorplan-bank`` fails on it. The target can be met
once the bank's cell count approaches its estimate.

==========  ===============  =========  ==========  ==========  ==========
Run         Outline (um)     WNS (ps)   Hold (ps)   Buffers     Util.
==========  ===============  =========  ==========  ==========  ==========
bank-cts-4  102.4 x 48.3     +16.4      -12.9       178 hold    52.9%
bank-cts-5  102.4 x 53.7     +43.2      +9.1        none left   41.5%
bank-grt-1  102.4 x 53.7     +22.4      +10.8       441 hold    not read
==========  ===============  =========  ==========  ==========  ==========

Utilization is the floorplan check's figure, after the tree for bank-cts-4
and at placement for bank-cts-5. bank-grt-1 is the flow's own figure after global routing and its repairs
(both corners, global-route parasitics). The router left 34 tracks over the
adjusted capacity on 34 gcell edges, all with free tracks, and its tightest
spot was (62.7, 38.8) um at 107%. Detailed routing has not been run.
