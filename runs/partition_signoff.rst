Partition sign-off runs
=======================

Both partitions went through a full sign-off run, from the final databases
of packer-final-3 and bank-final-2 (``signoff run signoff/bpe_packer.toml -j 6``
and ``signoff run signoff/bpe_bank.toml -j 6 --record``). Neither is signed
off. Every check of the layout, the timing and the equivalence passed on the
packer. What failed there reads the testbench or the RTL file list, which are
still being finished, and the check ``record`` wanted a recorded run.

Packer
------

::

    PASS  lvs          7 of 7 items passed, 88 s
    ERROR rtl          0 of 1 items passed, 96 s
            error run: read_slang: yosys exited with 1: ERROR: Design elaboration failed; ...
            read_verilog: yosys exited with 1: rtl/packer/bpe_packer_crc.sv:37: ERROR: syntax error, unexpected TOK_ID
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  slack        36 of 36 items passed, 111 s
    ERROR bench        0 of 1 items passed, 174 s
            error run: the bench does not build: %Error: tb/bpe_tb.sv:87:3: Reference to 'scoreboard' before declaration
    PASS  routing      6 of 6 items passed, 230 s
    ERROR mutants      0 of 1 items passed, 232 s
            error run: Yosys cannot read the RTL: ERROR: Design elaboration failed
    PASS  drc          3 of 3 items passed, 442 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bpe_packer: run once with --record, and commit it
    SIGNOFF FAIL bpe_packer (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, rtl,
    power, ir, record

The RTL read fails because the packer's design file list has no
``bpe_packer_enable_reg.sv``, which the front end instantiates
(``unknown module 'bpe_packer_enable_reg'`` in the mutants' log). The bench,
coverage, gate simulation and power checks stop at the testbench's build, and
``ir`` needs the power check's activity, so the static drop is unmeasured.

==========================  ==========  ==========  ==========
Figure (sign-off)           SS          TT          FF
==========================  ==========  ==========  ==========
Setup slack, func (ps)      +51.8       +172.7      +242.2
Hold slack, func (ps)       +22.6       +11.5       +7.2
==========================  ==========  ==========  ==========

Clock latency is 208 ps at SS with 18 ps of skew, port skew 13 ps, and clock
slew 31 ps. The router's checker and the DRC deck found no fault.

The packer's RTL changed after this run (the parser now carries the batch id
and put count on recovered COMMIT items, and the shared package changed), so
the packer has been rebuilt since and that build has not been signed off.

Bank
----

The bank was run with ``--record`` on bank-final-2, after its RTL changed to
eight operation credits (7,611 cells). Timing, equivalence, LVS and the grid
passed. The check ``routing`` fails on the markers that the detailed router
left at the pin edges, which ``signoff/pending`` lists:

::

    PASS  slack        36 of 36 items passed, 83 s
    FAIL  routing      5 of 9 items passed, 96 s
            fail rules/Lef58CutSpacingTable/V4: 1 ... net1017 at 22.380 55.476 um
            fail rules/Lef58CutSpacingTable/V5: 1 ... net597 at 39.036 52.592 um
            fail rules/Lef58EolKeepOut/M5: 21 ... _02683_ and _02685_ at 39.120 58.048 um ... and 18 more
            fail rules/Lef58SpacingEndOfLine/M5: 1 ... _02877_ and _02878_ at 22.380 57.892 um

The DRC deck marks the same spot (``rule/M5.S.2``, 2 markers at (22.38,
57.88) um), also listed as pending. The verdict was ``SIGNOFF FAIL bpe_bank
(not signed off): 19 passed; failed: bench, coverage, mutants, gatesim,
routing, power, ir, drc``, with setup slack +67.6 ps and hold slack +9.2 ps.
The packer's rebuild on its new RTL (packer-final-4) routed with no fault, at
54.8%, +52.0 ps at SS and +9.1 ps of hold at FF by the flow's own report.

The bench, coverage, gate simulation, mutants, power and ``ir`` checks stop
at the testbench's build, as for the packer, so the static drop of neither
partition has been measured.
