Whole sign-off run full-1
=========================

One ``make signoff`` call at commit ``c93cd67``, from a clean checkout with
an empty build folder. It rebuilt every level and its ECO round from the RTL,
ran sign-off on the three base and the three ECO configurations with
``--record``, and then the project's own checks. Every figure rests on the
memories' typical-only views and is an estimate.

::

  SIGNOFF PASS bpe_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF FAIL bpe_top_eco (not signed off): 27 passed; failed: drc, lvs; not applicable: lock, antenna, rebuilt, faults, record
  failed: signoff-bpe_top_eco probe-split-restart
  signoff: 22 passed, 2 failed

``lock`` had nothing to compare in the clean checkout, which has no lock
folder beside it. In the working checkout the base configurations passed it in
the runs bank-phys, packer-phys and top-phys at commit ``4058ecd``
(``PASS lock 2 of 2 items passed``).

What changed since the first full pass
--------------------------------------

The bench was brought to the register map with REPLACEMENTS_LOW and
REPLACEMENTS_HIGH, judges D when an answer reaches the reorder buffer, and
draws the same random traffic in the coverage build (see the testbench
notes). A forged-log probe then found that the recovery parser, while
discarding, resumed at every unit's first record position and so missed a
RESTART whose body word opens the next unit, against the interface's
recovery rules. Commit ``5de0d82`` mends the parser. The packer grew from
16,813 to 16,968 synthesized cells with it and still met 1149.4 ps with
+62.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (sign-off)
     - bank
     - packer
     - top
   * - setup at SS, 1149.4 ps
     - +31.3 ps
     - +62.6 ps
     - +28.6 ps
   * - hold, worst corner
     - +8.2 ps
     - +7.5 ps
     - +9.9 ps
   * - setup at SS, ECO at 1111.1 ps
     - +25.2 ps
     - +24.3 ps
     - +26.8 ps
   * - power, workload at TT
     - 16.0 mW
     - 24.8 mW
     - 98.0 mW (engine)
   * - static drop, VDD and VSS
     - 0.10%, 0.11%
     - 0.13%, 0.14%
     - 0.75%, 0.52%
   * - lines and branches
     - 100%, 99.2%
     - 99.3%, 97.3%
     - 99.2%, 97.5%
   * - mutants (control)
     - 28 of 30 (18 of 20)
     - 28 of 30 (19 of 20)
     - 30 of 30 (20 of 20)
   * - placed cells
     - 10,787
     - 22,717
     - 26,859

The top's drop on VDD rose from 0.45% (its sign-off timing and power run on
the build of ``4058ecd``) to 0.75%, because the new bench's workload gives
other activity. It stays under the top's 2.3% share.

Project checks::

  CLOCK PASS SS: insertion 420.8 ps, skew 69.8 ps
  CLOCK PASS FF: insertion 260.7 ps, skew 41.2 ps
  FLAT PASS func SS: setup 21.6 ps, hold 25.2 ps
  FLAT PASS func FF: setup 275.8 ps, hold 8.6 ps
  FLAT PASS func SS: setup 13.8 ps, hold 25.3 ps      (ECO, 1111.1 ps)
  PASS overall: SLVT 0.00% (0 of 92724 cells, bank x4), LVT 29.28%, RVT 70.72%
  PASS top flops of bpe_top on a chain: 5584 of 5584
  PASS top: 46 of 29821 base instances touched (0.15%; 0 added, 0 removed, 11 resized, 35 swapped, 3 moved)
  utilization 54.5% (1813.9 um2 of 3330.4 um2)        (bank)
  utilization 54.5% (3778.4 um2 of 6931.5 um2)        (packer)

The top's ECO layout
--------------------

Until the packer changed, the top's ECO round found nothing to mend and its
DEF equalled the base's. With the new packer the base top missed 1111.1 ps
by 15.0 ps in the flow, and the round resized or swapped 46 instances. Its
DRC and LVS then failed::

  fail gds/cells: 38472 cells differ between the GDS and the database:
    FILLER_101_105 (FILLER_ASAP7_75t_R) is not at its place in the GDS, ...
  fail rule/ACTIVE.S.2A: 7978 of 'Min. horizontal spacing between ACTIVE layers ...'

The DEF places ``FILLER_101_105`` flipped (FS) at (6.750, 28.350) um. The
ECO's GDS has it mirrored at the same origin, a row lower than the base's
GDS. The merge had logged ``Macro not found in LEF file`` for every RVT
cell: the ECO stage gave the merge the partitions' ECO LEFs as the whole
``ADDITIONAL_LEFS``, which pushed out the RVT cells' LEF that the platform
appends, so the layout tool took each RVT cell as an empty macro and could
not offset flipped ones by their height. The bank's and the packer's rounds
pass no LEFs and were not affected.

Commit ``934085b`` gives the ECO views through the top's own
``TOP_PARTITION_LEFS`` and ``TOP_PARTITION_GDS``, so the platform's list
stays whole. A rebuilt round on full-1's databases gave the same DEF, a
merge without the warning, and sign-off's LVS passed on its GDS (run
ecotest-lvs, ``--only lvs``)::

  PASS  lvs          7 of 7 items passed, 337 s

The same commit removes the pending row for the top ECO's ``frozen`` check,
which now judges a round with edits and passed in full-1. The whole run
full-2 at ``934085b`` is the one that must close the top's ECO.

The split-RESTART probe's step failed although its run ended in
``BENCH PASS``, because the step read the log's last line, where the
simulator prints its closing report. Commit ``0b30823`` reads the last
BENCH line. Full-2 predates that commit, so its probe step fails the same
way.

Whole sign-off run full-2
=========================

One ``make signoff`` call at commit ``934085b``, again from a clean checkout
with an empty build folder and with ``--record``. It rebuilt full-1's
layouts unchanged, apart from the top ECO's GDS, whose merge now has every
cell's LEF::

  SIGNOFF PASS bpe_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bpe_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  failed: probe-split-restart
  signoff: 23 passed, 1 failed

The figures in the table above hold for full-2 to the digits given, and the
ECO round of the top is in ``eco_top_round1.rst``. The only failure is the
probe step that ``0b30823`` mends. ``runs/signoff.csv`` holds full-2's
recorded figures, against which every later sign-off run is compared.

Whole sign-off run full-3
=========================

One ``make signoff`` call at commit ``25dd452``, from a clean checkout with
an empty build folder and with ``--record``. The checkout stood beside the
locked limits, so every configuration compared them as well. The RTL,
constraints, floorplans, flow and ECO scripts are those of ``934085b``, so
the run rebuilt full-2's layouts. Every DEF came out byte for byte equal to
full-2's, and the GDS files of the bank, the packer, the top and the top's
ECO, read record by record with the dates of the library and cell headers
left out, equal full-2's as well. What changed is the bench: the durable
run aims ABORT-only batches at an idle flush and ends batches at word 1022
in traffic, the recovery run holds the RESTART split across two units and
the one whose header a unit boundary splits, and the index model follows
every outcome of an update during a scrub walk and holds a bucket's scrub as
one step (see the testbench notes). The split-RESTART probe is now part of
the recovery run, so its make step is gone.

The four partition runs passed within the ``make signoff`` call. During the
top's run the machine's disk filled with the project's own old run folders,
and every write from then on failed. The top's run lost its mutant and DRC
checks to it, the top ECO's run and the project's checks failed, and a check
whose stage stamp could not be read rebuilt the bank's ECO round on the full
disk, which left a truncated GDS among the bank's ECO views. Once the old
folders were removed, the bank's and then the top's ECO round were built
again in the same build folder (their DEFs equal full-2's, and their GDS
records too, dates aside), and the steps that the full disk had ended were
run again there from the same checkout, each as ``make signoff`` runs it.
The rebuilt bank ECO GDS carries new dates, so the top ECO's ``levels``
check found no run of the bank's own on it and counted each bank with its
Liberty power alone (34.6 mW for the engine instead of 99.0 mW). The bank
ECO's sign-off was therefore run again on the rebuilt round. A repeat of the
top ECO's run that started a minute after it looked for the bank's run while
that was still running, and failed the same way, so the top ECO's run was
made once more after the bank's had ended. The lines below are the last run of each
step::

  SIGNOFF PASS bpe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bpe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  check-floorplan-bank, check-floorplan-packer, check-scan, check-vt, check-xprop: pass
  flat-timing-top, clock-report-top: pass (SS insertion 420.8 ps, skew 69.8 ps)
  eco-changes, eco-equivalence (bank, packer, top), eco-check-scan, eco-check-vt: pass
  eco-flat-timing-top, eco-clock-report-top: pass

``record`` was not applicable, since the run wrote the figures. They equal
full-2's to the digits in the table above, so ``runs/signoff.csv`` did not
change. ``lock`` passed in every configuration. The mutant draws changed with the bench: bank 28 of 30 (19 of 20 on
control logic), packer 29 of 30 (19 of 20), top 30 of 30 (20 of 20). The survivors
are bank mutants 5, 19 and 105 and packer mutants 20 and 102, each argued
from the RTL in the testbench notes under "Not checked". No run failed on
the frozen RTL, so no functional ECO was made.

Whole sign-off run full-4
=========================

Two ``make signoff`` calls with ``--record`` that ran side by side in one
clean checkout beside the locked limits, with an empty build folder, for the
nine configurations of release 1.2. Before it, the project's own old run
folders and builds of releases 1.0 and 1.1 were removed (107 GB free), and
``make signoff`` checked the free space against what the chosen SKUs need
before it started. The first call started 18 minutes into the working
session. Every figure rests on the memories' typical-only views and is an
estimate.

* The base and the 900 MHz ECO, ``make signoff SIGNOFF_SKUS="base eco"``,
  started at commit ``d4800cd`` (06:18 to 08:29 UTC). It rebuilt every
  level and its ECO round through the new stage folders, and every DEF came
  out byte for byte equal to full-3's.
* The 1 GHz SKU, ``make signoff SIGNOFF_SKUS=1g``, from the same checkout
  pulled forward to commit ``e3468c9`` (07:29 to 08:55 UTC). Its first start,
  at ``a1c013a``, stopped at once, because the top was synthesized before the
  partitions had views; ``addc23b`` builds the levels in order. Its second
  start was stopped by hand after the layouts were built, because a review
  of the new code found that the 1 GHz top's hook files were counted once
  for each stage down the chain of prerequisites, so that no 1 GHz top stamp
  would ever have matched and every 1 GHz check would have failed as not up
  to date. ``e3468c9`` counts them once. The commits between ``d4800cd`` and
  ``e3468c9`` add the 1 GHz files and change none of the base's or the
  ECO's stage inputs, so the first call's build stayed valid.

::

  == first call: base and ECO
  SIGNOFF PASS bpe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bpe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 23 passed, 0 failed
  == second call: 1 GHz
  SIGNOFF PASS bpe_bank_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_top_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
  scaled drop: 3 passed, 0 failed
  signoff: 17 passed, 0 failed

The first call's figures equal full-3's, so its rows of ``runs/signoff.csv``
did not change, and its project checks gave the same lines as full-3's
(SS insertion 420.8 ps and skew 69.8 ps, flat setup +21.6 ps and +13.8 ps,
flat hold +8.6 ps). The second call added the rows of the three 1 GHz
configurations, and ran the 1 GHz layouts' own checks:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure at 1000 ps
     - bank
     - packer
     - top
   * - setup at SS (sign-off)
     - +39.1 ps
     - +37.6 ps
     - +30.0 ps
   * - hold, worst corner (sign-off)
     - +8.9 ps
     - +8.0 ps
     - +9.4 ps
   * - static drop, VDD and VSS (sign-off)
     - 0.10% and 0.11%
     - 0.18% and 0.14%
     - 0.77% and 0.53%
   * - drop bound with the memories at 1000/870
     - 0.125%
     - 0.210%
     - 0.882%
   * - power, workload at TT
     - 16.4 mW
     - 26.9 mW
     - 102.8 mW for the engine
   * - utilization
     - 55.8%
     - 56.4%
     -
   * - instances the closing round touched
     - 0 of 11,411
     - 0 of 24,731
     - 40 of 29,825
   * - SLVT (LVT)
     - 0% (31.6%)
     - 0% (32.4%)
     - 0% (32.4%), 0% overall
   * - synthesized cells
     - 7,815
     - 17,144
     - 15,164

Flat across the 1 GHz levels (``make SKU=1g eco-flat-timing-top`` and
``eco-clock-report-top``): setup +17.7 ps at SS and hold +9.5 ps at FF in
``func``; insertion 451.9 ps and skew 62.4 ps at SS, 344.7 ps and 49.9 ps at
TT, 285.1 ps and 43.9 ps at FF. The banks' own trees spread 52.0 to 52.7 ps
at SS and the packer's 50.0 ps, against the plan's 50 ps for a partition's
tree, which the pending clock row now holds. Scan shift passed through all
24 chains of the 1 GHz netlists (641, 641, 641 and 639 flops in each bank,
1,325 in each of the packer's, 1,835 in each of the top's core chains and 79
in the ring chain). The bench ran 87,545 cycles at 1 beat a cycle, the idle
lookup took 11 cycles, and the coverage and mutant figures equal the base's
(bank 28 of 30, packer 29 of 30, top 30 of 30). Equivalence of each closing
round with its routed netlist passed at every level.

DRC in full-4 ran on sign-off's own draw of the 1 GHz layouts' windows (36
of 70, 36 of 135 and 112 of 560). Three more seeds on each 1 GHz partition
took the count to 53 of 70 and 67 of 135 (``runs/drc_windows.rst``); none
was run on the 1 GHz top.

Whole sign-off run full-5
=========================

``make signoff`` with ``--record`` for the eleven configurations of release
1.3, in one clean checkout beside the locked limits with an empty build
folder, as calls side by side. Every figure rests on the memories'
typical-only views and is an estimate.

* The base and the 900 MHz ECO, ``SIGNOFF_SKUS="base eco"``, from commit
  ``f1ecd25`` (11:40 to 14:42 UTC). Every level and its ECO round was rebuilt,
  and every DEF came out byte for byte equal to full-4's.
* The 1 GHz SKU, ``SIGNOFF_SKUS=1g``, from the same checkout pulled forward to
  ``0aba34d`` (11:41 to 13:18 UTC). Every DEF came out equal to full-4's.
* The two FORMAT_ERRORS tops, ``SIGNOFF_SKUS=eco_format_errors`` and
  ``1g_format_errors``, each a call of its own, from the same checkout
  pulled forward to ``c226592``. The commits between ``f1ecd25`` and it add
  the FORMAT_ERRORS files, the run records and documents, and change none of
  the other SKUs' stage inputs. Both built their tops (synthesis of the
  patched RTL, the patch, its layout and the repair round), and each DEF
  equals the last scratch trial's byte for byte. Sign-off's ``frozen`` failed
  on both, because their exceptions named the added ``fe_`` cells, which are
  no change to the kept items, and an exception that matches nothing fails.
  The project's equivalence check of the patched synthesis could not start,
  as its job named the libraries by paths relative to the checkout while the
  checker runs in its own folder. Every other check of both configurations
  and every other project check passed. Those runs were stopped after the
  gate-level simulations, and ``a3fcb38`` and ``e32da65`` mend the two faults.
* Both FORMAT_ERRORS calls were then made again from the checkout pulled
  forward to ``e32da65`` (14:14 to 15:45 UTC), on the same build, whose
  stages were all up to date.

::

  == first call: base and ECO
  SIGNOFF PASS bpe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bpe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 24 passed, 0 failed
  == second call: 1 GHz
  SIGNOFF PASS bpe_bank_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_top_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 16 passed, 0 failed
  == third and fourth calls: FORMAT_ERRORS, made again
  SIGNOFF PASS bpe_top_1g_format_errors: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 8 passed, 0 failed
  SIGNOFF PASS bpe_top_eco_format_errors: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 9 passed, 0 failed

The base's and the ECO's figures equal full-4's, and so do the 1 GHz SKU's
but for the power and drop, which now take the memories' power at 1 GHz from
the 1 GHz limits: a bank draws 18.3 mW and the packer 28.7 mW, the engine
112.4 mW, and the drop is 0.12% in a bank (VSS, 0.118% on VDD), 0.18% in the
packer and 0.86% (VDD) and 0.59% (VSS) at the top, within 0.7% and 2.3%.
Flat timing and clock figures of the three SKUs equal full-4's (base setup
+21.6 ps and hold +8.6 ps, ECO +13.8 ps and +8.6 ps, 1 GHz +17.7 ps and
+9.5 ps; insertion and skew at SS 420.8 ps and 69.8 ps, and 451.9 ps and
62.4 ps at 1 GHz).

The FORMAT_ERRORS tops, with each SKU's partitions (``runs/format_errors_eco.rst``
and ``runs/format_errors_1g.rst`` hold the cells, the chains and the slack
through the ECO):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 900 MHz
     - 1 GHz
   * - setup at SS, top (sign-off); flat
     - +26.6 ps; +14.9 ps
     - +30.0 ps; +17.7 ps
   * - hold, worst corner (sign-off); flat
     - +5.1 ps; +5.6 ps
     - +3.5 ps; +5.8 ps
   * - insertion and skew at SS, flat
     - 420.9 ps and 69.8 ps
     - 455.9 ps and 66.1 ps
   * - instances touched, against the routed top
     - 287 of 29,821 (0.96%)
     - 288 of 29,825 (0.97%)
   * - registers added
     - 36, those of the patch
     - 36, those of the patch
   * - drop, VDD and VSS
     - 0.76% and 0.52%
     - 0.86% and 0.59%
   * - engine power, workload at TT
     - 99.1 mW
     - 112.4 mW
   * - synthesized cells of the patched top
     - 15,227
     - 15,304

Both passed the patched synthesis's equivalence with the patched RTL, the
2% count, the scan shift through all 24 chains (5,620 top flops on a
chain), 0% SLVT and flat timing and clock in both modes; the 900 MHz top
with its timing ECO touched 332 of the base's 29,821 instances (1.11%,
within 5%). DRC ran on sign-off's draw of 112 of the 560 windows of each
FORMAT_ERRORS top.

Whole sign-off run full-6
=========================

``make signoff`` with ``--record`` for the eleven configurations, on the RTL
with the six repairs of ``runs/fault_repairs.rst`` and the channel beside
the packer at 11.610 um, in one clean checkout beside the locked limits with
an empty build folder, as calls side by side. Every figure rests on the
memories' typical-only views and is an estimate.

* The base and the 900 MHz ECO, ``SIGNOFF_SKUS="base eco"``, and the 1 GHz
  SKU, ``SIGNOFF_SKUS=1g``, from commit ``5c859bf`` (02:46 to 05:49 and 02:46
  to 05:02 UTC). Every level and its ECO round was built from the RTL, and
  every DEF equals that of a scratch build of the same commit.
* The two FORMAT_ERRORS tops, each a call of its own, from the same
  checkout. The 900 MHz top failed sign-off's electrical check (0.71 ns of
  slew at ``fe_g334/C2`` and 48.5 fF on ``rrec_hash_q[0]``, limits 0.32 ns
  and 46.08 fF), so both calls were stopped. ``892dcfc`` adds a slew and
  load repair of the patched nets to the ECO. It changes no stage input of
  the other SKUs, and the commits between carry documents, bench faults and
  the reference model.
* Both FORMAT_ERRORS calls were made again from the checkout pulled forward
  to ``892dcfc`` (04:14 to 05:30 UTC), on the same build.

::

  == first call: base and ECO
  SIGNOFF PASS bpe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bpe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 25 passed, 0 failed
  == second call: 1 GHz
  SIGNOFF PASS bpe_bank_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_top_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 17 passed, 0 failed
  == third and fourth calls: FORMAT_ERRORS, made again
  SIGNOFF PASS bpe_top_eco_format_errors: 30 passed; not applicable: antenna, rebuilt, faults, record
  FLAT FAIL SS: insertion 485.6 ps, skew 109.6 ps
  failed: format-errors-clock-report-top
  signoff: 8 passed, 1 failed
  SIGNOFF PASS bpe_top_1g_format_errors: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 8 passed, 0 failed

The project's checks gave these figures (``make flat-timing-top``, ``make
clock-report-top``, ``make check-channels-top`` and their twins):

===========================  ==============  ==============  ==============
figure                       870 MHz base    900 MHz ECO     1 GHz
===========================  ==============  ==============  ==============
flat setup at SS             +38.7 ps        +7.2 ps         +23.3 ps
flat hold, worst corner      +7.3 ps         +8.3 ps         +9.6 ps
insertion and skew at SS     474.2, 98.8 ps  474.2, 98.8 ps  432.9, 60.2 ps
channels within 12 um        6 of 6          same DEF        6 of 6
instances touched by ECO                     bank 4, packer  top 2
                                             3, top 164
===========================  ==============  ==============  ==============

The base's flat skew rose from 69.8 ps to 98.8 ps. The tree now brings
``u_bank0`` and ``u_bank2`` about 43 ps after ``u_bank1`` and ``u_bank3``
(``build/top/flat/clock_SS.rpt``), and the FORMAT_ERRORS registers on the
900 MHz top take it over the plan's 100 ps (``runs/format_errors_eco.rst``).
The bench ran without the ``scrub_share`` case, which came after, so the
tops' mutant draws left survivor 94 (see ``tb/README.rst``).

Whole sign-off run full-7
=========================

The two FORMAT_ERRORS tops, laid out again with a clock branch of the ECO's
own and a repair round that reads its port budgets and mends slew on the
final wires (``runs/format_errors_eco.rst``), in one checkout of commit
``94bef43`` beside the locked limits. Every level and every ECO round was
built from the RTL there, and the base, ECO and 1 GHz DEFs equal those of a
scratch build of the commit before the change (``7f1f0d9``) byte for byte.
The bench of ``94bef43`` equals the locked one. Figures rest on the
memories' typical-only views and are estimates.

* A first call came from the same checkout at an earlier order of these
  commits, in which the bench case came before the round's constraint
  change and the slew repair did not exist yet. ``make signoff
  SIGNOFF_SKUS="eco_format_errors 1g_format_errors"`` alone does not build
  the partitions, so its first start found no views; after they were built
  its 900 MHz run failed the lock check (the bench differed from the locked
  one), the electrical check (0.351 ns of slew at ``load_slew9273/A``,
  limit 0.32 ns) and the levels check (no partition runs). The slew repair
  was added, and the commits were put in the order they have now, so that
  the layouts' commit keeps the locked bench. The call's 1 GHz run saw its
  build change under it and was set aside.
* At ``94bef43`` (09:45 to 12:37 UTC): the four partition configurations of
  the ECO and 1 GHz SKUs, four side by side, then a ``make signoff`` call
  for each FORMAT_ERRORS top. The 900 MHz top's first run started before
  the partition runs had ended and failed only the levels check ("no run
  of its own has judged this GDS"), so it was run again once they had.

::

  SIGNOFF PASS bpe_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_bank_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_packer_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpe_top_eco_format_errors: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 9 passed, 0 failed
  SIGNOFF PASS bpe_top_1g_format_errors: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 8 passed, 0 failed

The partitions' recorded figures equal full-6's. The project's checks of
the two tops:

===========================  ==================  ==================
figure                       900 MHz, FE         1 GHz, FE
===========================  ==================  ==================
flat setup at SS             +7.2 ps             +23.2 ps
flat hold at FF              +5.1 ps             +5.3 ps
insertion and skew at SS     475.2, 99.3 ps      435.1, 61.5 ps
insertion and skew at FF     307.9, 81.1 ps      266.6, 36.0 ps
instances touched            299 of 30,300       277 of 29,030
with the timing ECO          461 of 30,137
sign-off setup, hold (top)   +9.7, +5.0 ps       +30.1, +4.7 ps
IR drop VDD, VSS             0.78%, 0.52%        0.88%, 0.59%
engine power at TT           99.3 mW             112.2 mW
SLVT, LVT overall            0%, 30.7%           0%, 33.1%
===========================  ==================  ==================

Whole sign-off run full-8
=========================

The locked copy of the bench gained the case ``lookup_clear`` (alone as
``+test=lookup_clear`` and at the end of the reset_both run), and
``tb/bpe_tb.sv`` is that copy from commit ``df1f0b8`` on. No RTL, layout
script or constraint changed since full-7. All runs below come from one
clean checkout of ``df1f0b8`` beside the locked limits, on a machine whose
build folder was empty. Figures rest on the memories' typical-only views
and are estimates.

* Layouts: every level, ECO round and FORMAT_ERRORS round was first built
  there from the RTL with ``make signoff-build``. It ran as two calls side
  by side: base, ECO and 900 MHz FORMAT_ERRORS in one, and 1 GHz with its
  FORMAT_ERRORS top in the other. This took 13 minutes (22:23 to 22:36 UTC).
* The bench checks: ``signoff run`` on each of the eleven configurations
  with ``--only lock,design,bench,coverage,mutants,gatesim``, each with an
  ``--out`` of its own, four at a time (22:37 to 23:41 UTC). Every one
  passed all six checks (verdict PARTIAL, as for any ``--only`` run).
* Whole runs: ``signoff run`` on each configuration with no ``--only`` and
  no ``--record`` (00:00 to 02:35 UTC).

  - The six partition runs went first, then the five tops, three at a time.
  - The runs' folder was reached as ``build/signoff``, where the levels
    check looks for the partitions' runs.
  - A fault in the script that queued the runs started ``bpe_packer`` and
    ``bpe_packer_eco`` a second time, in the same folders, after their
    first runs had passed. The second runs passed as well, and ended
    before any top started. They are the runs that the tops' levels check
    read.

::

  SIGNOFF PASS bpe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_bank_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS bpe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS bpe_top_1g: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS bpe_top_eco_format_errors: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS bpe_top_1g_format_errors: 31 passed; not applicable: antenna, rebuilt, faults

Without ``--record``, the record check compared each run's main figures
with ``runs/signoff.csv`` and passed. Every recorded figure of every
configuration (15 for a partition, 16 for a top) equals that file to its
rounding:

- setup and hold slack, the period and the timed endpoints;
- the exceptions, the endpoints they cover and, at the top, the longest
  bounded delay;
- synthesized cells, die, core and cell area, and wire length;
- power;
- the workload's core cycles, one beat a cycle and the 11-cycle idle
  lookup.

The top's setup and hold are +57.0 and +7.1 ps at 870 MHz, +9.8 and
+9.4 ps at 900 MHz and +28.6 and +8.7 ps at 1 GHz. The FORMAT_ERRORS tops
read +9.7 and +5.0 ps, and +30.1 and +4.7 ps. DRC ran on sign-off's own
draw of windows: 36 of a bank's 70, 36 of the packer's 135 and 112 of each
top's 560.

The project's own checks of ``make signoff`` were not run: flat timing,
clock reports, scan, floorplan and channels. None of them reads
``tb/bpe_tb.sv``, and their inputs are those of full-6 and full-7.

The checks that read the bench gave the same items in the whole runs as
in the ``--only`` runs:

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - configurations
     - coverage, lines and branches
     - mutants caught, all and on control logic
     - reset_both, core cycles; rounds with the pattern
   * - ``bpe_top``, ``bpe_top_eco``, ``bpe_top_1g``
     - 99.17% (1,919 of 1,935), 97.42% (794 of 815)
     - 30 of 30, 20 of 20 (one more proved equivalent)
     - 60,657, 61,731, 64,455; 1, 3, 3 of 4
   * - ``bpe_bank``, ``bpe_bank_eco``, ``bpe_bank_1g``
     - 100% (332 of 332), 99.26% (134 of 135)
     - 28 of 30 (survivors 5 and 19), 20 of 20
     - as the top at the same period
   * - ``bpe_packer``, ``bpe_packer_eco``, ``bpe_packer_1g``
     - 99.29% (834 of 840), 97.05% (329 of 339)
     - 29 of 30 (two set aside; survivor 22), 19 of 20 (four more proved
       equivalent; survivor 103)
     - as the top at the same period
   * - ``bpe_top_eco_format_errors``, ``bpe_top_1g_format_errors``
     - 99.18% (1,939 of 1,955), 97.43% (797 of 818)
     - 30 of 30, 20 of 20 (one more proved equivalent)
     - 64,150, 66,365; 1, 3 of 4

The coverage and mutant figures equal full-6's, except that the top's
survivor 94 is now caught by the case ``scrub_share``. Every reset_both run
passed with lookup_clear rounds that met the case's pattern: a lookup taken
at the last edge with ``lkup_req_ready`` high, and none at the edge
before. This held on the RTL, and in the gate-level runs on the synthesized
and the final netlist, from seeds 1 to 3 and from all ones, in as many
rounds as on the RTL.

``make bench-faults`` at ``df1f0b8`` (13 minutes, ``-j4
BENCH_FAULT_THREADS=1`` with ``-CFLAGS -O0``) caught all thirteen faults and
the two of the next stepping. The drain fault ``clear_before_lookups``
failed the run lookup_clear::

  clear_before_lookups, run lookup_clear: BENCH FAIL lookup of 427eeaf2 (bank 2,
  accepted at cycle 2594): seen hit 0 pending 0 offset 00000; the oldest allowed
  state has 1 offsets for it (40022), must hit 1, ... (test lookup_clear, core
  cycle 2736, 3147000)
