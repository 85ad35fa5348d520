Runs
====

``runs.csv`` lists every run that decided something, failed ones included.
Timing is the slow corner (SS, 0.63 V, 100 C) with the level's own SDC (3%
setup uncertainty, 5% derates, 10% on the macros), read by
``flow/report_timing.tcl`` on the saved database with placement parasitics,
unless a record says otherwise. Hold is the worse of the slow and fast corners
where both were read. Area is the design area with the macros. Every figure
rests on the macros' typical-only views, so all of them are estimates.
Overflow is the global router's count of tracks over the adjusted capacity,
and DRC is the count of faults that the detailed router left.

The pictures ``bank_routed.png`` and ``packer_routed.png`` show the last
routed database of each partition (``make picture-bank``, ``make
picture-packer``). ``bank_placed.png`` and ``packer_placed.png`` show the
earlier placed floorplans with 5 um channels.

Each round of the 900 MHz ECO gets a record of its own,
``eco_LEVEL_roundN.rst``, written by ``make eco-record-LEVEL`` from the
round's files (``eco/README.rst``, section Run records). The cause and the
fix are added to it by hand.
