Build guards and expected outputs
=================================

The build's guard tests (``make stage-guards-fail`` and ``make
signoff-space-fails``) test the build scripts, which are outside the
project's testing, so they were taken out of CI's ``ci-guards`` step and are
now run by hand. Before that, we ran each of them once on commit
``1407669`` (2026-12-25) with ``BUILD=/var/cache/bpe/f2/build``, and both
refused their bad inputs. ``stage-guards-fail`` logged:

::

    stage.py: .../stage_bad/stage/6_final.gds does not end as a .gds file must; .../stage_bad/results is left as it was
    stamp.py: .../stage_bad/bank/synth.stamp holds no stage hash; remove it to build the stage again
    do-synth-bank: the layout is not up to date and a check does not rebuild it
    stage-guards-fail: the truncated GDS, the unreadable stamp and the check without a layout were all refused, as they must be

and ``signoff-space-fails``:

::

    signoff-space: 82 GB free under /var/cache/bpe/f2/build, and a run of base eco 1g needs 1000000 GB
    signoff-space-fails: the guard refused the run, as it must

A stage that writes nothing
---------------------------

A stage works in a copy of ``results/`` and ``flow/stage.py publish`` moved
whatever was new or changed, so a stage whose tools exited 0 without
writing anything published nothing and still saved its stamp. We showed
this on ``1407669`` with ``do-droute-bank`` in a scratch build folder,
whose ``results/`` held only ``5_1_grt.odb`` and an old ``5_route.odb``,
and with the layout flow's make file replaced by an empty one:

::

    stage.py: 0 new or changed files moved into .../stage_bad/bank/results
    python3 flow/stamp.py save .../stage_bad/bank/droute.stamp ...

The next ``droute-bank`` would then have found the stage up to date with an
old database. Now every ``publish`` call names the files that its stage must
write (``--expect``), and ``stage.py`` refuses the stage, before anything is
moved, if one of them is missing or is still the unchanged copy from
``results/``. Since the stamp is saved by the next line of the recipe, make
stops before it. No publish call is prefixed with ``-`` or followed by
``|| true``. ``stage-guards-fail`` has a fourth case that runs the same
``do-droute-bank``, and it now logs:

::

    stage.py: .../stage_bad/bank/stage/5_route.odb was not written by the stage (the copy from .../stage_bad/bank/results is unchanged); .../stage_bad/bank/results is left as it was
    stage.py: .../stage_bad/bank/stage/5_route.sdc is missing; .../stage_bad/bank/results is left as it was
    make[1]: *** [Makefile:229: do-droute-bank] Error 1
    stage-guards-fail: the truncated GDS, the unreadable stamp, the check without a layout and the stage without its outputs were all refused, as they must be

=====================================  ==========================  ==========================
Stage that writes nothing              Before                      After
=====================================  ==========================  ==========================
``do-droute-bank`` exit status         0                           1
Files moved into ``results/``          0                           0
``droute.stamp``                       saved                       not saved
=====================================  ==========================  ==========================

Layouts after the change
------------------------

The change alters stage inputs (the make files and ``stage.py``), so every
stage runs again. We rebuilt both speed grades from scratch in
``/var/cache/bpe/f2/build`` with the change in place, ``make final-bank
final-packer views-bank views-packer final-top eco`` and the same with
``SKU=1g`` (in ``build/1g``), side by side at the make files' 6 threads a
layout step and 4 an ECO round. Every stage published its expected outputs.
Each level's DEF was compared with ``cmp`` against release 1.2's build
folder (``/var/cache/bpe/rel12-build``, and its ``1g``). The table gives
the result and the size of each file in bytes.

======  ====================  =================  ==================  =================
Level   870 MHz ``results/``  900 MHz ``eco/``   1 GHz ``results/``  1 GHz ``eco/``
======  ====================  =================  ==================  =================
bank    equal, 13,368,959     equal, 13,373,379  equal, 13,655,142   equal, 13,655,092
packer  equal, 27,332,233     equal, 27,328,772  equal, 27,490,499   equal, 27,490,449
top     equal, 42,998,558     equal, 43,028,842  equal, 43,012,634   equal, 43,036,021
======  ====================  =================  ==================  =================

Every one of the twelve DEFs is equal to release 1.2's. The base build took
10 min 54 s and the 1 GHz build 12 min 1 s. Each call published its 27
stages with their expected outputs, and none was refused. A second call of
each then found every stamp fresh and ran nothing. ``views-top`` and
``handoff-eco-views-top`` were also run once in the base build, and both
published their four views.

Not checked
-----------

Only the DEFs were compared. The GDS, SPEF, netlists and views were not.
The 1 GHz grade's ``views-top`` and ``handoff-eco-views-top`` were not run
with the change, and neither were the next stepping's FORMAT_ERRORS stages,
which name their own expected outputs.
