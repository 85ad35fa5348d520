Release runs rel-1.2
====================

Sign-off's release bars (``signoff run signoff/NAME.toml --release``) ran on
the build of the whole sign-off run full-4, in the checkout that full-4 was
made in, beside the locked limits, pulled forward to commit ``7a4b68c``. The
design, bench, constraint, flow, ECO and sign-off files of ``7a4b68c`` are
those of release 1.2's commit, which adds records and documents only. The
six partition runs went side by side with two threads each, and then the
three top runs with four each. Every run read the memories' typical-only
views, so its figures are estimates::

  SIGNOFF PASS bpe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_bank_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS bpe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS bpe_top_1g: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed in each run, and ``record`` compared every main figure with
``runs/signoff.csv``. The tops' ``levels`` read the partitions' release
reports beside them. The figures are full-4's: setup at SS +31.3, +62.6 and
+28.6 ps at 870 MHz, +25.2, +24.3 and +26.8 ps at 900 MHz and +39.1, +37.6
and +30.0 ps at 1 GHz for the bank, the packer and the top.

A first set of release runs started at commit ``1ca45bd``. The four
partition runs of the base and the ECO passed there, and four more were
still running when the pending clock row gained the 1 GHz banks' trees. Those
four were stopped, the four that had passed were set aside, and all nine
were made again at ``7a4b68c``.

``make handoff`` then wrote ``build/handoff/base``, ``eco`` and ``1g`` on the
same build at ``7a4b68c``, with a clean tree. It built only the top's views
and the two ECO SKUs' top views; every layout stage was found up to date.
The manifests are kept in ``runs/release_1.2/``. The base and 900 MHz files
equal release 1.1's apart from the dates in the GDS headers.

Notes that the runs printed and that bear on the release:

* DRC ran the deck on sign-off's own random draw of windows (36 of the
  bank's 70, 36 of the packer's 135, 112 of the top's 560, in each SKU). All
  draws made so far are counted in ``drc_windows.rst``.
* LVS has no device extraction on this kit: the GDS's metal and vias are
  traced to the cells' pins.
* The equivalence of RTL and netlist is not a full proof at a few compare
  points, which rest on 20,000 random cycles.
* The 1 GHz runs' static drop takes the memories' power at 870 MHz from the
  locked limits; ``make check-ir-1g`` bounds the drop at 1 GHz, and the item
  stands in ``signoff/pending`` as ``ir-1g-memories``.
