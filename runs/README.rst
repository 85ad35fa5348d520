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

At the final stage the overflow column is read from the last global route
that detailed routing starts from, which is the incremental route after hold
repair (the last ``GRT-9010`` or ``GRT-0752`` line of the stage's
``5_1_grt.log``). It counts gcell edges whose demand exceeds the capacity
left after the platform's layer adjustment (a quarter of each layer's tracks
is held back for the detailed router), not the physical tracks. In every final run
listed here the router also reported that each such edge still had free
physical tracks, and detailed routing ended with the DRC count given. A run
whose global route reported edges short of physical tracks was not taken to
detailed routing.

The pictures ``bank_routed.png`` and ``packer_routed.png`` show the last
routed database of each partition (``make picture-bank``, ``make
picture-packer``). ``bank_placed.png`` and ``packer_placed.png`` show the
earlier placed floorplans with 5 um channels.

Each round of the 900 MHz ECO gets a record of its own,
``eco_LEVEL_roundN.rst``, written by ``make eco-record-LEVEL`` from the
round's files (``eco/README.rst``, section Run records), with the cause and
the fix as paragraphs after the generated part.
