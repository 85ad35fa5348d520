Bank placement: derates and flop flavour
========================================

The first placed bank (bank-place-1) read +62.0 ps of setup slack, but the
figure was taken from the flow's rewritten SDC. OpenSTA's ``write_sdc`` drops
``set_timing_derate``, so neither the report nor the placement repairs saw the
5% derates or the 10% on the macros. All flops were also RVT
(``SDFHx1_ASAP7_75t_R``), although the flops are meant to come from LVT.

Two faults lay behind that. Synthesis picked RVT flops for area, and the
flow's repair before placement, which times the netlist by wire-load models,
found 512 endpoints at -3,757 ps and swapped 3,962 cells to another flavour.

::

    [INFO RSZ-0094] Found 512 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4367 instances: 405 up, 0 up match, 0 down, 3962 VT

The fixes were to read the level's SDC again whenever a stage loads the design
(``flow/load.tcl``), to bar the RVT flops in synthesis, to give the scan flops
the first flavour whatever the plain flop was, and to skip the wire-load
repair (``REMOVE_ABC_BUFFERS = 1``).

============  =========  ==========  ===========  ====================
Run           WNS (ps)   Hold (ps)   Derates      Flops
============  =========  ==========  ===========  ====================
bank-place-1  +62.0      +17.9       missing      RVT
bank-place-2  +33.2      +19.5       read         RVT after the repair
bank-place-3  +68.4      +17.7       read         LVT
============  =========  ==========  ===========  ====================

The RTL changed between these runs (5,619 to 5,620 cells), so the figures
compare the flow settings only roughly.
