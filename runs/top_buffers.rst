Top: where its buffers come from
================================

The top of full-2, the whole sign-off run at commit ``934085b``, holds more
buffers than logic. Its final report counts these cells:

::

  Clock buffer                            382      66.50
  Timing Repair Buffer                  11391     989.21
  Inverter                               3596     161.93
  Timing Repair inverter                   17       0.77
  Sequential cell                        5584    2035.46
  Multi-Input combinational cell         5796     770.57

The 11,391 buffers are split by the repair that added them and by the nets
that they sit on, by ``make buffer-census-top`` (``flow/buffer_census.py``
in OpenROAD's Python). It read a copy of full-2's top build, taken unchanged
(the SHA-256 of every file read was compared with the original), and wrote
``build/top/reports/buffer_census.rpt``, ``.tsv`` (one row per buffer and
inverter) and ``.png``. ``top_buffers.png`` is that picture, copied
unchanged. The script reads only the build and ran at the commit that adds
it. Every figure below comes from that run, or from its ``.tsv`` where a
driver's name is counted.

How each buffer is classed
--------------------------

Three things are read for every buffer and inverter of the final database.

* The stage at which it first appears: its name is looked up in the
  synthesized netlist and in the DEF that each stage writes from its
  database (floorplan, placement, clock tree, global route, final). The
  installed OpenROAD reads database schema 0.129 and the stage databases are
  in 0.139, so the DEF stands in for each database.
* The name that the repair gave it (``input``, ``output``, ``rebuffer``,
  ``load_slew``, ``max_length``, ``wire``, ``hold``), checked against the
  count that the stage's log reports for each repair command. A buffer on a
  clock net is counted as the clock tree's.
* The chain that it belongs to: from the buffer the script goes upstream through
  buffers to the driving pin and downstream through buffers to every sink
  pin. The chain is a bank or packer bus when a pin at its ends is a
  partition's data pin, a top port chain when an end is a data port, a scan
  link when every sink is a scan input (``SI``, a scan port or a partition's
  scan pin), and scan enable and resets when an end is ``scan_en``, a reset
  port or a partition's ``rst_n``, or the driver is a reset register.
  Everything else is other top logic. The classes are tried in that order.

=============  =================================  ========  ============  ========
stage          repair                             logged    new at stage  in final
=============  =================================  ========  ============  ========
placement      port buffers                       511       504           503
placement      repair_design in global placement  no count  3,371         2,689
placement      repair_design after placement      42        42            14
clock tree     clock tree                         382       382           382
clock tree     setup repair                       261       261           261
clock tree     hold repair                        1,760     1,760         1,760
global route   repair_design                      4,246     4,236         4,236
global route   setup repair                       391       391           391
global route   hold repair                        1,537     1,537         1,537
=============  =================================  ========  ============  ========

After global route, repair_design and setup repair name their buffers alike
(``load_slew``, ``max_length``, ``wire``). Their names carry one running
number that the nets share, and setup repair runs second, so its buffers are
the 391 highest numbers, which is the log's count. Between the two blocks lie
the twelve gates that setup repair rebuilt (``remap``). The timing-driven
global placement runs repair_design inside it and logs only the area it
added, so its 3,371 buffers (``rebuffer``, placed at 3_place) have no logged
count.

Results
-------

=======================  =====  =====  ===========  ===========  ====  ======
net class                hold   setup  electrical,  electrical,  port  total
                                       placement    route
=======================  =====  =====  ===========  ===========  ====  ======
bank buses               167    2      107          161          0     437
packer buses             873    259    272          498          0     1,902
top ports                1,474  7      22           188          457   2,148
scan links               150    76     23           285          43    577
scan enable and resets   6      4      553          399          2     964
other top logic          627    304    1,726        2,705        1     5,363
total                    3,297  652    2,703        4,236        503   11,391
=======================  =====  =====  ===========  ===========  ====  ======

"Electrical" is repair_design, which buffers for slew, load, fanout and wire
length. Every one of the 11,391 buffers was given a repair and a net class;
none is left unclassified or without a chain.

.. image:: top_buffers.png
   :width: 700
   :alt: the top's die with the four banks and the packer, and each buffer as a dot coloured by its repair

Electrical repair added 6,939 buffers, 61% of the total. Most of them sit on
the top's own nets (4,431 on other top logic), and the largest named drivers
there are the record pipeline (``u_record_line``, 446) and the crossbar
(``u_bank_crossbar``, 345). By place, 2,619 stand in the bank channel and
2,075 in the south corridor. The
``scan_en`` net alone accounts for 909 buffers in the scan enable class,
since it reaches every scan flop and clock gate of the top and the partitions'
``scan_en`` pins. The results of ``u_bank1`` and ``u_bank3`` cross the channel
to the top's registers (a median of 107 um from the partition pin to the
farthest sink) and got 230 of these buffers and no hold buffer.

Hold repair added 3,297 buffers, 29%, nearly all on short paths. The east
column holds 1,590 of them and the west column 1,114:

* 1,474 on top port chains, nearly all from an input to the register beside
  its pin: 782 on
  ``rcv_tdata`` and 590 on ``host_tdata`` (about six and five per bit) and 73
  on ``lkup_req_hash``. The minimum input delay is 0, counted from the mean
  clock arrival at the top's registers (*Batch-put engine: timing
  constraints*, section Top ports), so the pin and a few microns of wire are
  all the delay that such a path has.
* 873 on the packer's outputs, 768 of them on ``flash_tdata`` into the top's
  flash slice (six per bit, a median of 5 um from the packer's pin), and 167
  on the results of ``u_bank0`` and ``u_bank2``, whose ports face the west
  column directly. The packer's registers are clocked 351.0 to 404.3 ps after
  ``clk`` at SS and the top's latest at 420.8 ps (*Integration notes*,
  section Clock), so a partition's output captured beside its pin needs
  delay against that skew.
* 627 on the top's own register-to-register paths (a median of 1.6 um from
  driver to sink), 199 of them driven by the host parser's registers, and
  150 on scan links.

Setup repair added 652 (6%), of which 259 are on the packer's outputs to the
top's logic and 246 stand in the gap west of the packer. Port buffering
added 503 (4%), on 319 inputs and 184 outputs.

All 3,596 inverters come from synthesis: every one is in the synthesized
netlist under its own name (that netlist holds 3,607). Of these, 2,713 are
driven by a flop's ``QN``, because every register is a ``DFFHQN`` and later
an ``SDFH``, which have no ``Q``, so synthesis inverts wherever the logic
wants the true value. Another
868 are driven by gates and 15 by packer pins. None feeds a scan input, so
the chains add no inverter, and none came from repair or the clock tree. The
17 timing-repair inverters are setup repair's rebuilt gates at the clock tree
stage (``remap``). The 382 clock buffers are the tree's (375 for
``core_clk`` and 7 for ``ring_clk``), and the four tie cells, counted apart
in the report, were inserted at the floorplan.

What it means for the next derivative
-------------------------------------

The top is half buffers for two reasons, and both come from distances.

* Long nets. The top's logic sits in the west column, while the eastern
  banks' ports and the packer's pins lie at the far ends of an 11.88 um
  channel and corridor. Chains with electrical buffers span a median of
  107 um on the eastern banks' results and 43 to 62 um on the packer's pins,
  and the channel and corridor hold 5,586 buffers. Shorter distances between
  the partition pins and the top's registers that drive or capture them
  (eastern bank ports nearer the west column, or their crossbar and record
  registers placed at the far end of the strip) would remove much of the
  6,939 electrical buffers. The ``scan_en`` tree (909) does not depend on the
  floorplan.
* Short paths against late capture clocks. Wherever a partition's output or a
  top input is captured within a few microns, hold repair pays three to six
  buffers a bit. This covers the packer's ``flash_tdata``, the western banks'
  results and the host and recovery stream pins, 2,514 buffers in all. The
  derivative's clock plan should clock the top's registers that capture
  partition outputs and ports no later than the partitions' own registers
  (today the top's registers arrive last), or the integration should give the
  ports a minimum input delay.

Not classified and not checked
------------------------------

* Global route's repair_design logged 4,246 buffers and 4,236 carry its
  numbers. A separate look at ``5_1_grt.def`` found the ten missing numbers
  of that block on nets (``net9652`` and nine more),
  and whether the logged count includes ten buffers that did not stay could
  not be told from the files.
* The split between repair_design and setup repair after global route rests
  on the order of the running number, since both give the same names. It
  matches the log's count exactly, but no other record states it.
* Placement's two repair_design passes are told apart by name and by the
  second pass's count, because the sub-stage databases (3_3, 3_4) have no
  DEF. Which of the 2,689 buffers from inside global placement serve fanout
  and which serve slew or load is not in the names or the log.
* A buffer whose chain reaches both a scan input and logic is counted as
  other top logic; 269 such buffers are there.
* No path was timed. The causes of the hold buffers above (input delays of
  0, partition registers clocked before the top's) are read from the
  constraints and the clock figures, not from each buffer's path, and the
  corner at which each was added is not in the databases.

``make buffer-census-fails`` runs the script on a copy of the build without
``4_cts.def``. It stopped with ``buffer census: missing
.../results/4_cts.def``, a non-zero exit and no table, and the target passed.
