.. Written by eco/record.py from build/packer/eco at commit c93cd67.

====================================
ECO round 1: bpe_packer at 1111.1 ps
====================================

The round started from ``build/packer/results/6_final.def`` and its database, and wrote ``build/packer/eco/6_final`` (``.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``). Slack is the flow's own, on parasitics extracted before and after the round, with the macros' typical-only views, so every figure is an estimate.

Before the round the worst setup path ran from ``u_record_pipe.u_crc.state[14]$_DFFE_PP_`` to ``u_record_pipe.u_crc.state[1]$_DFFE_PP_`` at 8.7 ps of slack. After it the worst ran from ``u_parser.u_frame.u_fifo.read_pointer[0]$_DFFE_PP_`` to ``u_parser.u_frame.lane_rel[9]$_DFF_P_`` at 14.9 ps.

Edits
=====

=======  =========
kind     instances
=======  =========
added    0
removed  0
resized  1
swapped  0
moved    0
=======  =========

1 of 23511 base instances were touched (0.00%, at most 5%), fill and decap left out. The level had 5354 registers before and 5354 after.

===========  =======  ==================  ==================
instance     change   before              after
===========  =======  ==================  ==================
``_24027_``  resized  AO32x1_ASAP7_75t_L  AO32x2_ASAP7_75t_R
===========  =======  ==================  ==================

Figures
=======

==========  =====  ===============
slack (ps)  base   after the round
==========  =====  ===============
setup slow  8.7    14.9
hold slow   25.2   25.3
setup fast  227.0  227.0
hold fast   8.0    8.0
tns         0.0    0.0
==========  =====  ===============

Sign-off (``build/signoff/bpe_packer_eco/report.json``) ended PASS.

================  ======
figure            value
================  ======
period_ns         1.1111
setup_slack_ns    0.0243
hold_slack_ns     0.0075
clock_latency_ns  0.215
clock_skew_ns     0.0192
port_skew_ns      0.0124
cells_added       0
cells_removed     0
cells_resized     1
cells_moved       0
nets_rerouted     55
================  ======

Checks not passed or not run: antenna, faults, levels, lock, rebuilt, record.

Cause and fix
=============

This round ran within the whole sign-off run full-1 (commit ``c93cd67``). The
base already met 1111.1 ps by 8.7 ps in the flow's own timing, and the round
resized one cell to reach its 15 ps aim (the aim and its reason are in the
ECO notes, section A round). Sign-off read +24.3 ps. The
checks listed above as not passed or not run were not applicable there:
the kit has no antenna rules, no view is rebuilt from a committed copy, the
partition has no hardened block below it and no fault is listed, the clean
checkout had no lock folder beside it to compare with, and the run wrote the
record that it would otherwise compare with.
