Top sign-off run
================

The top was rebuilt from synthesis to GDS (``make final-top``) on the
partitions' routed views of bank-final-3 and packer-final-6, and went through
one full sign-off run (``signoff run signoff/bpe_top.toml -j 8``) at commit
``e38b3b6``. The die is 345.4 x 157.7 um. All figures rest on the memories'
typical-only views and are estimates.

::

    PASS  slack        (setup +92.1 ps, hold +8.2 ps, over both modes and corners)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 40 of 17410 compare points rest on 20000 random cycles
    FAIL  gatesim      11 of 24 items passed
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL ring frame
            byte 1 came back as 00, sent 04 (test workload, core cycle 231, 265000)
    ERROR mutants      with no mutant on, run test=recovery of bpe_tb does not pass
    FAIL  levels       0 of 2 items passed
    SIGNOFF FAIL bpe_top (not signed off): 22 passed; failed: coverage, mutants, gatesim,
    power, ir, levels, record; open: bench

Placement, macros, grid, structure, crossings, clocks, electrical, sdc,
constrained, exceptions, corners, parasitics, equiv and goals passed too.

The recovery run fails because the bench still expects the partly filled unit
to be dropped when a recovery starts from OPEN, while the interface now asks
for it to be flushed. Coverage and mutants stop at that run.

Every gate-level run of the final netlist fails at the first ring frame, from
every start, while the same runs pass on the synthesized netlist. The node
answers a read of STATUS sent as ``00 04 00 00 00 00`` with
``03 00 00 00 00 00``, which is the frame taken one byte late: byte 1 is read
as the hop count and forwarded less one. The rtl and equiv checks prove the
final netlist equal to the RTL and to the synthesized netlist, so the logic
is the same. All 79 ``ring_clk`` flops hang three buffers below the port,
and the bench drives ``ring_in_*`` with non-blocking writes on the rising
edge of ``ring_clk``. An ordering of those writes against the routed clock
tree in a simulation with no delays is suspected, but was not shown. The
power and ``ir`` checks run the workload on the final netlist and fail the
same way, so the top's power and static drop are not measured by sign-off.

Gate-level runs and the recovery run
------------------------------------

The gate-level failure above came from the bench, not the netlist. Verilator
sampled the ring node's input flops, whose D is the pin through the scan mux
alone, with the value that the bench wrote at the same edge, while
``in_valid_q``, behind an AND gate, took the old one, so the node framed the
request one byte late. The bench now drives every input 0.1 ns after the
edge that samples it. On the same final netlist 44 of 48 gate-level runs then
passed, and the four that failed were the ``recovery`` run, whose cause was
in the RTL: the top now opens its recovery slice only after the packer
raises ``rcv_tready`` and the flash slice is empty, so ``rcv_tready`` rises
after every held unit has left on ``flash_*``.

First full pass
---------------

The top was rebuilt on the views of bank-final-4 and packer-final-7 and run
in full at commit ``37acff4`` after both partitions had passed
(top-signoff-1, ``-j 4 --record``; a trial run before it, top-signoff-0, showed that the gate-level, power and drop checks then passed under their old pending rows, which were dropped). Every check passed but the static drop,
which now counted the partitions' own workload power:

::

    PASS  gatesim      24 of 24 items passed, 1176 s
    PASS  mutants      2 of 2 items passed, 1970 s
    PASS  drc          3 of 3 items passed, 2074 s
    PASS  levels       2 of 2 items passed, 0 s
    FAIL  ir           0 of 2 items passed, 522 s
            fail drop/VDD: 4.8331 % (at most 2.3), 33.8 mV at u_bank1 (181.467, 123.619)
            fail drop/VSS: 3.5334 % (at most 2.3), 24.7 mV at u_bank1 (181.467, 123.363)
    SIGNOFF FAIL bpe_top (not signed off): 28 passed; failed: ir

Setup slack was +88.6 ps and hold +9.0 ps. ``runs/top_power_grid.rst`` gives
the change to the M8 and M9 mesh that followed (top-final-14), and the hold
margin that flat timing then called for (top-final-15).

Full run on the final grid
--------------------------

On top-final-15, at commit ``d9ea9e5`` and after both partitions' runs at the
same commit (``-j 8 --record``, top-signoff-2), the top is open on three
items and passes the other 26 checks:

::

    PASS  slack        36 of 36 items passed, 71 s
    OPEN  coverage     1 of 2 items passed, 398 s
            error run: run test=abort of bpe_tb does not pass: BENCH FAIL lookup of 47ba439a (bank 2, ...
    OPEN  ir           1 of 2 items passed, 527 s
            fail drop/VDD: 2.6856 % (at most 2.3), 18.8 mV at u_bank1 (181.467, 123.619)
    PASS  gatesim      24 of 24 items passed, 589 s
    PASS  mutants      2 of 2 items passed, 1104 s
    PASS  drc          3 of 3 items passed, 1238 s
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
    OPEN  levels       0 of 2 items passed, 0 s
            fail bpe_bank: build/signoff/bank-final/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN bpe_top (not signed off): 26 passed; open: coverage, ir, levels

===============================  ====================  ====================
Figure (sign-off)                top-signoff-1         top-signoff-2
===============================  ====================  ====================
Build                            top-final-13          top-final-15
Setup slack at SS (ps)           +88.6                 +72.6
Hold slack (ps)                  +9.0                  +16.6
Static drop, VDD and VSS         4.83%, 3.53%          2.69%, 1.86%
Power, workload at TT (mW)       268.7                 269.5
Mutants caught                   30 of 30, 20 of 20    30 of 30, 20 of 20
===============================  ====================  ====================

The coverage build's ``abort`` run is described in
``runs/partition_signoff.rst``. Flat across the levels (``make
flat-timing-top``, ``make clock-report-top``) setup is +40.0 ps at SS, hold
+8.7 ps at FF, and insertion and skew are 459.1 ps and 85.5 ps at SS. The DRC
deck sampled a fifth of the die's windows and left out 319,512 markers in
rules that stock blocks break too. The partitions' power inside the top is
what their own runs give, and every figure rests on the memories'
typical-only views.
