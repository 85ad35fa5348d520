Release runs rel-1.0
====================

Sign-off's release bars (``signoff run signoff/NAME.toml --release``) ran on
the build of the whole sign-off run full-2, from a clean checkout of commit
``d88a00f`` that stands beside the locked limits, so that ``lock`` compared
them as well. The RTL, constraints, flow, ECO scripts and sign-off
configurations of ``d88a00f`` are those of ``934085b``, which built full-2.
The four partition runs went side by side with four threads each, then the
two top runs with seven each. Every run read the memories' typical-only
views, so its figures are estimates::

  SIGNOFF PASS bpe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS bpe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed in each run (``PASS lock 2 of 2 items passed`` at a base
configuration, 1 of 1 at an ECO), and ``record`` found every main figure
within 2% of ``runs/signoff.csv``. The top's ``levels`` read the partitions'
release reports beside it. The figures equal full-2's: setup at SS +31.3,
+62.6 and +28.6 ps at 870 MHz and +25.2, +24.3 and +26.8 ps at 900 MHz for
the bank, the packer and the top, and hold +8.2, +7.5 and +9.9 ps at both.

Notes that the runs printed and that bear on the release:

* DRC ran the deck on a random draw of windows (36 of the bank's 70, 36 of
  the packer's 135, 112 of the top's 560), the same draw as full-2's. All
  draws made so far are counted in ``drc_windows.rst``.
* LVS has no device extraction on this kit: the GDS's metal and vias are
  traced to the cells' pins.
* The equivalence of RTL and netlist is not a full proof at a few compare
  points, which rest on 20,000 random cycles: 5 of 9,067 in the bank
  (``u_stash.used``), 74 of 16,792 in the packer (``u_parser.checked_crc``)
  and 38 of 17,413 at the top (``u_key_hasher.state`` and ``term_data``).
  The ECO netlists are proved equal to the frozen ones without that
  restriction by ``make eco-equivalence-LEVEL`` in full-2.
* The mutant survivors are the ones listed in the testbench's notes.

The hand-off of the release was then written by ``make handoff
SIGNOFF_OUT=...`` on the same build, at the commit that brings the 900 MHz
SKU's constraints to the ECO's 34.5 ps setup uncertainty. The manifests of
both SKUs are kept in ``release_1.0/`` as the manifest script wrote them
(``flow/handoff_manifest.py``). Each names every file's SHA-256, the stage
and stamp that made it and the sign-off runs, full-2's and these, that read
it. Paths under ``/var/cache`` are the build machine's.
