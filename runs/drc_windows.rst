DRC windows checked on the closing layouts
==========================================

Sign-off's DRC on ASAP7 runs the deck on a random draw of each die's 10 um
windows (36 of the bank's 70, 36 of the packer's 135, 112 of the top's 560)
and says how many it ran, not which. ``--seed`` draws others. Further draws
were run with ``signoff run signoff/bpe_LEVEL.toml --only drc --seed N`` on the
layouts of the whole sign-off run full-1 and counted the different windows
with ``flow/drc_windows.py``, which knows a window by its layers' shape counts
and extents. Every draw passed.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - level
     - draws
     - windows checked
     - share
   * - ``bpe_bank``
     - sign-off's own and seeds 1 to 9
     - 61 of 70
     - 87.1%
   * - ``bpe_packer``
     - sign-off's own and seeds 1 to 12
     - 98 of 135
     - 72.6%
   * - ``bpe_top``
     - sign-off's own and seeds 1 to 18
     - 440 of 560
     - 78.6%
   * - ``bpe_bank_eco``
     - sign-off's own and seeds 1 to 4
     - 56 of 70
     - 80.0%
   * - ``bpe_packer_eco``
     - sign-off's own and seeds 1 to 4
     - 76 of 135
     - 56.3%
   * - ``bpe_top_eco``
     - sign-off's own and seed 1
     - 162 of 560
     - 28.9%
   * - ``bpe_bank_1g``
     - sign-off's own and seeds 1 to 3
     - 53 of 70
     - 75.7%
   * - ``bpe_packer_1g``
     - sign-off's own and seeds 1 to 3
     - 67 of 135
     - 49.6%
   * - ``bpe_top_1g``
     - sign-off's own
     - 112 of 560
     - 20.0%

The bank's draws ran on the build of commit ``4058ecd``, whose bank DEF is
byte for byte the one that full-1 built. The packer's ran on full-1's own
layouts, as did the top's first two seeds. The top's seeds 3 to 18 and every
ECO seed ran on full-2's build, four or five side by side with two threads
each, about an hour apiece at the top. Full-2's DEFs are byte for byte
full-1's, and its top GDS holds the same layout (the files differ only in
their time stamps). The counts of the ECO levels are of the ECO layouts'
own windows, a window that the ECO left unchanged counting once.

The 1 GHz layouts are layouts of their own. Their seeds ran on full-4's
build with ``signoff run signoff/bpe_LEVEL_1g.toml --only drc --seed N``,
two threads each, one after another beside the release runs, and the counts
include full-4's own draw. No seed was run on the 1 GHz top.

The draws do not look uniform. On the bank nine windows were still unseen
after ten draws, where uniform draws of 36 in 70 would leave fewer than one
unseen. Which windows the deck favours was not found. Not every window of
any level has been checked.

::

  bank: 36 windows a draw; 47, 54, 54, 56, 57, 59, 60, 60, 61 after seeds 1 to 9
  packer: 36 windows a draw; 86 after seeds 1 to 6, 98 after 1 to 12
  top: 112 windows a draw; 162, 197, 220, 240, 263, 281, 302, 316, 336, 356,
       368, 375, 383, 391, 403, 414, 430, 440 after seeds 1 to 18
  bank ECO: 36 a draw; 47, 54, 54, 56 after seeds 1 to 4
  packer ECO: 36 a draw; 55, 64, 69, 76 after seeds 1 to 4
  top ECO: 112 a draw; 162 after seed 1
  bank 1 GHz: 36 a draw; 53 after sign-off's own and seeds 1 to 3
  packer 1 GHz: 36 a draw; 67 after sign-off's own and seeds 1 to 3

The repaired layouts
--------------------

On the layouts of full-6, seeds 1 to 4 were drawn beside sign-off's own
draw on the 870 MHz bank and packer, and seeds 1 and 2 on the 870 MHz top (``signoff run ... --only drc --seed N``,
one thread each, from the full-6 checkout on its build). Every draw passed.

::

  bank: 36 windows a draw; 56 of 70 after sign-off's own and seeds 1 to 4
  packer: 36 windows a draw; 73 of 135 after sign-off's own and seeds 1 to 4
  top: 112 windows a draw; 192 of 560 after sign-off's own and seeds 1 and 2

The top's seeds ran with two threads each, about 65 minutes a draw. The ECO
and 1 GHz layouts and the FORMAT_ERRORS tops of full-6 have sign-off's own
draw only.
