Release runs rel-1.1
====================

Sign-off's release bars (``signoff run signoff/NAME.toml --release``) ran on
the build of the whole sign-off run full-3, from a clean checkout of commit
``25dd452`` that stands beside the locked limits, so that ``lock`` compared
them as well. The design, bench, constraint, flow, ECO and sign-off files of
``25dd452`` are those of release 1.1's commit, which adds records and
documents only. The partition runs went two at a time with two threads
each, the top's with four and the top ECO's with six. Every run read the memories' typical-only
views, so its figures are estimates::

  SIGNOFF PASS bpe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS bpe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed in each run, and ``record`` found every main figure within 2%
of ``runs/signoff.csv``. The top's ``levels`` read the partitions' release
reports beside it. The figures equal release 1.0's: setup at SS +31.3, +62.6
and +28.6 ps at 870 MHz and +25.2, +24.3 and +26.8 ps at 900 MHz for the
bank, the packer and the top, and hold +8.2, +7.5 and +9.9 ps at both.

The first release runs of the bank and the packer, started while full-3
ran, were ended by the full disk and made again. The first release run of
``bpe_top_eco`` failed ``levels`` and ``record``
(34.6 mW of power against the recorded 99.0 mW): it looked for the bank
ECO's own run while that run of full-3 was being made again, so it found
none on the bank's GDS and counted each bank with its Liberty power alone.
The run above was made again once the bank ECO's run had ended.

Notes that the runs printed and that bear on the release:

* DRC ran the deck on the same random draw of windows as release 1.0's (36
  of the bank's 70, 36 of the packer's 135, 112 of the top's 560). All draws
  made so far are counted in ``drc_windows.rst``.
* LVS has no device extraction on this kit: the GDS's metal and vias are
  traced to the cells' pins.
* The equivalence of RTL and netlist is not a full proof at a few compare
  points, which rest on 20,000 random cycles, as in release 1.0.
* The mutant survivors are bank mutants 5, 19 and 105 and packer mutants 20
  and 102, each argued from the RTL in the testbench notes.
