.. Written by eco/record.py from build/top/eco at commit 934085b.

=================================
ECO round 1: bpe_top at 1111.1 ps
=================================

The round started from ``build/top/results/6_final.def`` and its database, and wrote ``build/top/eco/6_final`` (``.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``). Slack is the flow's own, on parasitics extracted before and after the round, with the macros' typical-only views, so every figure is an estimate.

Before the round the worst setup path ran from ``u_host_parser.key_front_pad[0]$_DFFE_PP_`` to ``u_key_hasher.term_data[15]$_DFF_P_`` at -15.0 ps of slack. After it the worst ran from ``u_host_parser.key_first$_DFFE_PP_`` to ``u_key_hasher.term_data[20]$_DFF_P_`` at 13.8 ps.

Edits
=====

=======  =========
kind     instances
=======  =========
added    0
removed  0
resized  11
swapped  35
moved    3
=======  =========

46 of 29821 base instances were touched (0.15%, at most 5%), fill and decap left out. The level had 5673 registers before and 5673 after.

==================  ==============  ===================  ===================
instance            change          before               after
==================  ==============  ===================  ===================
``_17120_``         swapped         AND2x2_ASAP7_75t_R   AND2x2_ASAP7_75t_L
``_23073_``         swapped         INVx2_ASAP7_75t_R    INVx2_ASAP7_75t_L
``_23138_``         resized         INVx1_ASAP7_75t_L    INVx2_ASAP7_75t_L
``_23190_``         swapped         INVx3_ASAP7_75t_R    INVx3_ASAP7_75t_L
``_23258_``         swapped         AO32x1_ASAP7_75t_R   AO32x1_ASAP7_75t_L
``_23308_``         swapped         AO32x1_ASAP7_75t_R   AO32x1_ASAP7_75t_L
``_23370_``         swapped         AO21x1_ASAP7_75t_R   AO21x1_ASAP7_75t_L
``_23388_``         swapped         XOR2x2_ASAP7_75t_R   XOR2x2_ASAP7_75t_L
``_23450_``         swapped         OA33x2_ASAP7_75t_R   OA33x2_ASAP7_75t_L
``_23452_``         swapped         INVx1_ASAP7_75t_R    INVx1_ASAP7_75t_L
``_23514_``         swapped         AO332x1_ASAP7_75t_R  AO332x1_ASAP7_75t_L
``_23698_``         swapped         AO221x1_ASAP7_75t_R  AO221x1_ASAP7_75t_L
``_23699_``         swapped         AO32x1_ASAP7_75t_R   AO32x1_ASAP7_75t_L
``_23806_``         swapped         AO32x2_ASAP7_75t_R   AO32x2_ASAP7_75t_L
``_23807_``         swapped         XOR2x2_ASAP7_75t_R   XOR2x2_ASAP7_75t_L
``_23993_``         swapped         XOR2x2_ASAP7_75t_R   XOR2x2_ASAP7_75t_L
``_24045_``         swapped         FAx1_ASAP7_75t_R     FAx1_ASAP7_75t_L
``_24109_``         swapped         XOR2x2_ASAP7_75t_R   XOR2x2_ASAP7_75t_L
``_24110_``         swapped         FAx1_ASAP7_75t_R     FAx1_ASAP7_75t_L
``_24111_``         swapped         FAx1_ASAP7_75t_R     FAx1_ASAP7_75t_L
``_24167_``         swapped         XOR2x2_ASAP7_75t_R   XOR2x2_ASAP7_75t_L
``_24316_``         swapped         FAx1_ASAP7_75t_R     FAx1_ASAP7_75t_L
``_24369_``         swapped         FAx1_ASAP7_75t_R     FAx1_ASAP7_75t_L
``input9``          resized, moved  BUFx3_ASAP7_75t_L    BUFx6f_ASAP7_75t_L
``load_slew10538``  resized         BUFx2_ASAP7_75t_L    BUFx3_ASAP7_75t_L
``load_slew10564``  swapped         BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_L
``load_slew11108``  swapped         BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_L
``load_slew11114``  swapped         BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_L
``load_slew11418``  swapped         BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_L
``load_slew11711``  swapped         BUFx3_ASAP7_75t_R    BUFx3_ASAP7_75t_L
``load_slew11988``  swapped         BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_L
``load_slew11996``  swapped         BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_L
``load_slew12291``  swapped         BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_L
``load_slew9695``   resized         BUFx6f_ASAP7_75t_R   BUFx4f_ASAP7_75t_L
``load_slew9697``   resized         BUFx6f_ASAP7_75t_R   BUFx4f_ASAP7_75t_L
``load_slew9911``   resized         BUFx2_ASAP7_75t_L    BUFx3_ASAP7_75t_L
``rebuffer2168``    resized         BUFx3_ASAP7_75t_L    BUFx4f_ASAP7_75t_L
``rebuffer2179``    resized, moved  BUFx3_ASAP7_75t_L    BUFx4f_ASAP7_75t_L
``rebuffer2185``    swapped         BUFx3_ASAP7_75t_R    BUFx3_ASAP7_75t_L
``rebuffer2191``    swapped         BUFx6f_ASAP7_75t_R   BUFx6f_ASAP7_75t_L
==================  ==============  ===================  ===================

6 more are listed in ``build/top/eco/changes.json``.

Figures
=======

==========  =====  ===============
slack (ps)  base   after the round
==========  =====  ===============
setup slow  -15.0  13.8
hold slow   30.8   30.8
setup fast  258.7  258.7
hold fast   10.3   10.3
tns         -72.2  0.0
==========  =====  ===============

Sign-off (``build/signoff/bpe_top_eco/report.json``) ended PASS.

================  ======
figure            value
================  ======
period_ns         1.1111
setup_slack_ns    0.0268
hold_slack_ns     0.0099
clock_latency_ns  0.408
clock_skew_ns     0.0306
port_skew_ns      0.0144
cells_added       0
cells_removed     0
cells_resized     46
cells_moved       3
nets_rerouted     167
================  ======

Checks not passed or not run: antenna, faults, lock, rebuilt, record.

Cause and fix
=============

This round ran within the whole sign-off run full-2 (commit ``934085b``).
After the recovery parser's fix the base top missed 1111.1 ps by 15.0 ps in
the flow's own timing, and the round swapped and resized 46 instances and
added none. In full-1 the same round's GDS had placed every flipped RVT cell
a row off (``runs/full_signoff.rst``); full-2 merges it with the whole LEF
list. The checks named above as not passed or not run were not applicable:
the kit has no antenna rules, no view is rebuilt from a committed copy, no
fault is listed, the clean checkout had no lock folder beside it, and the
run wrote the record that it would otherwise compare with.
