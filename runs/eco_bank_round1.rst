.. Written by eco/record.py from build/bank/eco at commit c93cd67.

==================================
ECO round 1: bpe_bank at 1111.1 ps
==================================

The round started from ``build/bank/results/6_final.def`` and its database, and wrote ``build/bank/eco/6_final`` (``.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``). Slack is the flow's own, on parasitics extracted before and after the round, with the macros' typical-only views, so every figure is an estimate.

Before the round the worst setup path ran from ``s3_forward_loop$_DFF_P_`` to ``s4_undo[17]$_DFF_P_`` at -16.7 ps of slack. After it the worst ran from ``s3_forward_loop$_DFF_P_`` to ``s4_undo[14]$_DFF_P_`` at 15.6 ps.

Edits
=====

=======  =========
kind     instances
=======  =========
added    0
removed  0
resized  5
swapped  19
moved    1
=======  =========

24 of 11173 base instances were touched (0.21%, at most 5%), fill and decap left out. The level had 2627 registers before and 2627 after.

================  ==============  ===================  ===================
instance          change          before               after
================  ==============  ===================  ===================
``_09880_``       resized         AO22x2_ASAP7_75t_R   AO22x1_ASAP7_75t_L
``_10001_``       resized         AO32x2_ASAP7_75t_R   AO32x1_ASAP7_75t_L
``_10449_``       swapped         INVx2_ASAP7_75t_R    INVx2_ASAP7_75t_L
``_10497_``       swapped         FAx1_ASAP7_75t_R     FAx1_ASAP7_75t_L
``_10516_``       swapped         FAx1_ASAP7_75t_R     FAx1_ASAP7_75t_L
``_10540_``       resized, moved  AO21x1_ASAP7_75t_R   AO21x2_ASAP7_75t_R
``_10541_``       swapped         FAx1_ASAP7_75t_R     FAx1_ASAP7_75t_L
``_10549_``       swapped         INVx1_ASAP7_75t_R    INVx1_ASAP7_75t_L
``_10621_``       swapped         FAx1_ASAP7_75t_R     FAx1_ASAP7_75t_L
``_10640_``       swapped         INVx1_ASAP7_75t_R    INVx1_ASAP7_75t_L
``_10675_``       swapped         AND2x2_ASAP7_75t_R   AND2x2_ASAP7_75t_L
``_10700_``       swapped         INVx1_ASAP7_75t_R    INVx1_ASAP7_75t_L
``_10765_``       swapped         AO221x1_ASAP7_75t_R  AO221x1_ASAP7_75t_L
``_10766_``       swapped         OA332x1_ASAP7_75t_R  OA332x1_ASAP7_75t_L
``_10839_``       swapped         AO32x1_ASAP7_75t_R   AO32x1_ASAP7_75t_L
``_10843_``       swapped         OA332x1_ASAP7_75t_R  OA332x1_ASAP7_75t_L
``_10921_``       swapped         OA222x2_ASAP7_75t_R  OA222x2_ASAP7_75t_L
``_10923_``       swapped         NOR2x1_ASAP7_75t_R   NOR2x1_ASAP7_75t_L
``_12810_``       swapped         AO32x1_ASAP7_75t_R   AO32x1_ASAP7_75t_L
``_12813_``       swapped         AO32x1_ASAP7_75t_R   AO32x1_ASAP7_75t_L
``_12923_``       swapped         OA21x2_ASAP7_75t_R   OA21x2_ASAP7_75t_L
``rebuffer1064``  resized         BUFx12f_ASAP7_75t_R  BUFx10_ASAP7_75t_L
``rebuffer1069``  resized         BUFx12f_ASAP7_75t_R  BUFx10_ASAP7_75t_L
``rebuffer978``   swapped         INVx2_ASAP7_75t_R    INVx2_ASAP7_75t_L
================  ==============  ===================  ===================

Figures
=======

==========  ======  ===============
slack (ps)  base    after the round
==========  ======  ===============
setup slow  -16.7   15.6
hold slow   26.8    26.8
setup fast  220.4   220.4
hold fast   8.6     8.6
tns         -264.9  0.0
==========  ======  ===============

Sign-off (``build/signoff/bpe_bank_eco/report.json``) ended PASS.

================  ======
figure            value
================  ======
period_ns         1.1111
setup_slack_ns    0.0252
hold_slack_ns     0.0082
clock_latency_ns  0.1793
clock_skew_ns     0.0111
port_skew_ns      0.0061
cells_added       0
cells_removed     0
cells_resized     24
cells_moved       1
nets_rerouted     65
================  ======

Checks not passed or not run: antenna, faults, levels, lock, rebuilt, record.

Cause and fix
=============

This round ran within the whole sign-off run full-1 (commit ``c93cd67``). At
1111.1 ps the base missed by 16.7 ps on the undo log's forwarding paths
(``s3_forward_loop`` to ``s4_undo``). The round swapped 19 cells on them from
RVT to LVT and resized five, one of which the legalizer moved by a site, and
added no cell. The
checks listed above as not passed or not run were not applicable there:
the kit has no antenna rules, no view is rebuilt from a committed copy, the
partition has no hardened block below it and no fault is listed, the clean
checkout had no lock folder beside it to compare with, and the run wrote the
record that it would otherwise compare with.
