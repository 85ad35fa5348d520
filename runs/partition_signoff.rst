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

Rebuild on the current RTL
--------------------------

Both partitions were rebuilt on the current RTL and went through full sign-off
runs with ``-j 6 --record``, one at a time. The bank (bank-final-3) has the
3.5 um pair channels of "Bank pin channels at 3.5 um", and its first run
failed only on the two pending rows of its old markers, which nothing failed
under any more:

::

    FAIL  routing      6 of 7 items passed, 83 s
            fail pending/rules/*: nothing fails under the pending row bpe_bank:routing:rules/*: remove the row
    FAIL  drc          3 of 4 items passed, 225 s
            fail pending/rule/M5.S.2: nothing fails under the pending row bpe_bank:drc:rule/M5.S.2: remove the row

Both rows have been removed. The bench then built at both levels, once each
partition's configuration listed the other partitions' memory models, and
the packer (packer-final-5) failed its static drop on VSS:

::

    FAIL  ir           1 of 2 items passed, 399 s
            fail drop/VSS: 0.94443 % (at most 0.7), 6.61 mV at _26445_ (46.278, 62.1)

The drop sat on the VSS rail at the top of the highest row, 0.044 um below
the macro grid's halo. The core's M5 straps stop short of that halo, and
only 5 of the 32 straps reached that rail, against all 32 on the rail below.
Every other row read under 0.8 mV. The rows now end 0.2 um further below the
macros than the halo (``flow/tapcell.tcl``), which drops the packer's top
row and leaves the bank's rows as they were. In packer-final-6 the drop is
0.12% on both nets. The bank's highest rail lies 0.206 um below its halo and
gets every strap, so its layout is unchanged.

==========================  =============================  =============================
Figure (sign-off)           bank-final-3 (SS / TT / FF)    packer-final-6 (SS / TT / FF)
==========================  =============================  =============================
Setup slack, func (ps)      +55.1 / +293.8 / +329.4        +64.4 / +190.3 / +253.3
Hold slack, func (ps)       +24.0 / +12.0 / +5.8           +25.5 / +14.1 / +8.6
Clock latency, skew (ps)    170, 38                        206, 14
Port skew (ps)              24                             7
Static drop, VDD and VSS    0.52%, 0.54%                   0.12%, 0.12%
Power, workload at TT (mW)  57.4                           29.9
Router and DRC markers      0 and 0                        0 and 0
==========================  =============================  =============================

Latency and skew are at SS. The DRC deck left out 22,840 markers on the bank
and 26,344 on the packer in rules that stock blocks break too, and ran on 36
of each die's windows of 10 um (70 for the bank, 135 for the packer), so part
of each die was not checked by the deck. Two more draws on the bank
(``--only drc --seed 2`` and ``--seed 3``) also passed. Which windows the
three draws shared was not read. The router's check covers the whole die.
Hold at FF on the bank is 5.8 ps, against 9.2 ps in bank-final-2, and flat
timing at the top can read a block a few ps worse than alone, so hold through
the bank must be read at the top on these views. The macros' power is only
what their Liberty states, and every figure rests on their typical-only
views, so all are estimates.

The last runs of both levels failed only on the bench's ``recovery`` run,
which the bench, coverage, mutants and gate simulation checks all stop at.
The bench and the RTL are outside the layout flow, and this record lists no
pending row for them:

::

    FAIL  bench        14 of 15 items passed, 326 s
            fail run/test=recovery: BENCH FAIL unit 0000043f was sent but the bench expects no unit (next record
            word at 0fe48, last host beat at cycle 78458, first beat of the unit at 78628) ...
    FAIL  gatesim      22 of 24 items passed, 401 s
            fail synth/test=recovery: fails from seed1, seed2, seed3, ones: BENCH FAIL unit 0000043f was sent ...
            fail final/test=recovery: fails from seed1, seed2, seed3, ones: BENCH FAIL unit 0000043f was sent ...
    PASS  drc          3 of 3 items passed, 416 s
    SIGNOFF FAIL bpe_bank (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim

    SIGNOFF FAIL bpe_packer (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim

First full pass on the frozen RTL
---------------------------------

Both partitions were rebuilt from a clean build folder on the RTL of commit
``f90898c`` (bank-final-4 and packer-final-7, ``make final-bank views-bank
final-packer views-packer``). The bank came out equal to bank-final-3 in
every sign-off figure. The packer's RTL had changed in one place since
packer-final-6: a flush that finds only word 1023 free now writes that word
as zero and closes the unit. The coverage build of the bench's
``reset_ring`` run had reached that case with its own traffic and seen the
packer send a unit with nothing after its header, which the interface
forbids.

The first runs at commit ``37acff4`` (bank-signoff-1 and packer-signoff-1,
``-j 4 --record``) passed every check, with 27 checks passed at each level:

::

    PASS  mutants      2 of 2 items passed
            note: survivor 4 (all): rtl/common/bpe_clock_gate.sv:9: ... inverted at pin SE of u_result_gate.u_gate
            ...
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpe_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS bpe_packer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Each partition's mutant draw left seven survivors (26 of 30 caught, 17 of 20
on control logic), above the bars of 85% and 70%. The bench then gained
directed cases for them, which catch two of the bank's and three of the
packer's, and every other survivor is listed with its reason in the bench's
notes. In the runs at commit ``ebd4622`` (bank-signoff-2 and
packer-signoff-2) the coverage build of the ``abort`` run failed on the new
bench, while its ordinary build passed:

::

    ERROR coverage     1 of 2 items passed, 440 s
            error run: run test=abort of bpe_tb does not pass: BENCH FAIL lookup of 47ba439a (bank 2,
            accepted at cycle 11304): seen hit 1 pending 1 offset 013d2; the oldest allowed state has hit 1
            offset 013e4 replaced 0/00000, 12 newer operations allowed, D 1/013d8, W 017b0

A look at that build's run found the engine within the interface. The
bank answered the lookup at cycle 11325 with pending set, as D then stood,
and the answer waited in the reorder buffer behind an older lookup until
cycle 11363. D had moved at cycle 11342, and the model accepts the old D
for only 20 cycles before the answer leaves the port, where the interface
takes D when the answer reaches the reorder buffer. The ordinary build never
puts that key, because the bench draws a different number of random values
in its first batch when built for coverage; which draw differs was not
found. The run is listed in ``signoff/pending``, so in the runs at commit
``d9ea9e5`` (bank-signoff-3 and packer-signoff-3) both levels are open on it
alone and their line and branch coverage is not measured:

::

    OPEN  coverage     1 of 2 items passed, 245 s
    SIGNOFF OPEN bpe_bank (not signed off): 26 passed; open: coverage; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF OPEN bpe_packer (not signed off): 26 passed; open: coverage; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

==========================  =============================  =============================
Figure (sign-off)           bank-signoff-3 (SS / TT / FF)  packer-signoff-3 (SS / TT / FF)
==========================  =============================  =============================
Setup slack, func (ps)      +55.1 / +303.4 / +338.1        +52.1 / +200.5 / +260.4
Hold slack, func (ps)       +24.0 / +12.0 / +5.8           +17.6 / +9.4 / +5.3
Port skew at SS (ps)        24                             9
Static drop, VDD and VSS    0.52%, 0.54%                   0.16%, 0.13%
Power, workload at TT (mW)  57.5                           30.0
Mutants caught              28 of 30, 17 of 20 control     27 of 30, 19 of 20 control
==========================  =============================  =============================

The DRC deck ran on 36 windows of each die (70 for the bank, 135 for the
packer) and left out the markers in rules that stock blocks break too
(22,840 and 26,673), so part of each die was not checked by the deck. The
router's check covers the whole die. The memories' power is only what their
Liberty states, and every figure rests on their typical-only views.
