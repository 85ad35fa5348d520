========
Releases
========

A release is one commit whose design, flow and sign-off files a whole
sign-off run built from a clean checkout and signed off. Sign-off's release
bars (``signoff run signoff/NAME.toml --release``) then ran on the same
build, in a checkout beside the locked limits so that the lock was compared
as well, and ``make handoff`` wrote the hand-off views from that build. The
manifests, with every file's SHA-256 and the runs that read it, are kept in
``runs/release_N/``. Every figure rests on the memories' typical-only views
and is an estimate.

Release 1.3
===========

Release 1.3 is commit ``dda0991`` (tagged ``v1.3``). It is the next stepping's pair of SKUs:
the 900 MHz and 1 GHz tops gain the FORMAT_ERRORS register at ring address
0x0E, which counts the host batches that a format error aborted, so that
firmware can tell a driver that sends malformed batches from one that aborts
on purpose (BATCHES_ABORTED minus FORMAT_ERRORS counts the host's own
aborts). The 870 MHz base ships in the current SKU and keeps its RTL, layout
and register map, in which 0x0E stays unmapped.

Both layouts were signed off, so the register was added as a functional ECO
on each routed top, after its timing ECO or closing round. The RTL, bench
and model changes are patches in ``eco/format_errors`` that make applies to
copies, and the frozen RTL and the locked bench stay as they are. The
patched RTL is synthesized at each SKU's period as the ECO's reference. The
changed registers' cones come from that netlist into the routed database,
reusing the nets that the routed top already has, with 36 new registers and
244 or 247 new cells. The new cells were spread among the held ones and
legalized with every other cell locked, the registers joined existing clock
leaves and the nearest core scan chains, and incremental routing and the
timing ECO's repair round followed. The change and its repair touched 0.96%
of the 900 MHz top's instances and 0.97% of the 1 GHz top's, and the 900 MHz
top with its timing ECO 1.11% of the base's (``runs/format_errors_eco.rst``,
``runs/format_errors_1g.rst``). The counter's carry chain missed the period
in the first trials, so the patched RTL keeps a flag one count ahead for the
low half's carry.

The findings of release 1.2 were taken up. The lock gained 1 GHz limits with
the memories' power scaled by 1000/870, which the 1 GHz configurations now
include, so the stand-in drop check and its pending row are gone. Each
level's configurations keep their shared tables in one included file. The
regions plan of the 1 GHz top was laid out again with its boxes centred, and
the base plan stays (``runs/top_1g_plan.rst``). The build guards left CI,
with a record of each seen failing (``runs/build_guards.rst``), and a stage
whose expected outputs are missing now fails without saving its stamp.

Sign-off ran as the whole run full-5, ``make signoff`` calls side by side
in one clean checkout beside the locked limits, with an empty build folder:
the base and the ECO from ``f1ecd25``, the 1 GHz SKU from ``0aba34d`` and the
two FORMAT_ERRORS tops from ``e32da65``. Every DEF of the base, the ECO and
the 1 GHz SKU came out byte for byte equal to full-4's. All eleven
configurations gave SIGNOFF PASS and every project check passed
(``runs/full_signoff.rst``). The FORMAT_ERRORS tops' first call failed on
their configurations' frozen exceptions and on the equivalence job's library
paths, and was made again once both were mended.

The release runs rel-1.3 (``runs/release_1.3.rst``) were made on full-5's
build in the same checkout, the top runs at ``e32da65``, whose design,
bench, constraint, flow, ECO and sign-off files are those of the release
commit, and five partition runs at ``a3fcb38``, which differs only in the
FORMAT_ERRORS equivalence job::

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

``make handoff`` wrote all five SKUs on the same build from a clean checkout
of ``e32da65``, and their manifests are kept in ``runs/release_1.3/``. The
base, 900 MHz and 1 GHz files equal release 1.2's apart from the dates in the
GDS headers, and ``build/handoff/eco_format_errors`` and
``1g_format_errors`` hold the next stepping's tops, described in
``doc/integration.rst``.

Release 1.2
===========

Release 1.2 is commit ``f3fca41`` (tagged ``v1.2``). It adds a third SKU at
1 GHz, which carries 16.0 GB/s at one 16-byte beat a cycle, above the raw
15.75 GB/s of a Gen5 x4 link. The 1 GHz SKU is a layout of its own in the
same outlines, so it fits the same slot in the chip, and the base and the
900 MHz SKU keep their layouts.

The 1 GHz SKU has the base's RTL, memories, outlines, pin sides and
partition scan chains, and the locked bench. Synthesis, placement, pin
positions, scan order, clock trees, routing and one closing round (the ECO's
script at 1000 ps) were made anew with ``make SKU=1g`` in ``build/1g``. The
bank and the packer met 1000 ps when routed and needed no change in their
round. At the top the packer's status outputs missed by 135.0 ps after
routing, over twenty repair buffers. The top's round touched 40 of 29,825
instances, and those paths came to +18.0 ps. The top's floorplan and clock
plan were laid out against the base's buffer census in five runs, and the
base's plan was kept (``runs/top_1g_plan.rst``). The 1 GHz sign-off
configurations included the locked limits with ``period_ns`` at most 1.0,
and the top has its own bump file.

The build changed as well, from the findings of release 1.1's sign-off run.
Stages write into a folder of their own and move only complete files into
place, an unreadable stamp stops the build, checks never build a layout, and
``make signoff`` refuses to start without the disk space that the chosen
SKUs need.

Sign-off ran as the whole run full-4, two ``make signoff`` calls side by
side in one clean checkout beside the locked limits, with an empty build
folder. The base and the ECO were built from commit ``d4800cd`` and the
1 GHz SKU from ``e3468c9``. Every DEF of the base and the ECO came out byte
for byte equal to full-3's. All nine configurations gave SIGNOFF PASS and
every project check passed (``runs/full_signoff.rst``). The 1 GHz runs'
static drop took the memories' power at 870 MHz, because the locked limits
then gave it only at that frequency. The lock now holds 1 GHz limits with
that power scaled, which the 1 GHz configurations include, and a new run
will replace those figures.

The release runs rel-1.2 (``runs/release_1.2.rst``) were made on full-4's
build in the same checkout at ``7a4b68c``, whose design, bench, constraint,
flow, ECO and sign-off files are those of the release commit::

  SIGNOFF PASS bpe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_bank_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS bpe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS bpe_top_1g: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` on the same build at ``7a4b68c`` wrote
``build/handoff/base``, ``eco`` and ``1g``, and the manifests are in
``runs/release_1.2/``. The base and 900 MHz files equal release 1.1's apart
from the dates in the GDS headers. The 1 GHz views are described in the
integration notes.

Release 1.1
===========

Release 1.1 is commit ``5829b85``. Its RTL, constraints, floorplans, flow,
ECO scripts and sign-off configurations are those of release 1.0, so both
SKUs keep their layouts. What changed is the testbench, which now reaches
the cases that release 1.0 left unreached.

The durable run aims ABORT-only batches at eleven cycles around an idle
flush and checks the record and its CRC on the side that the engine chose.
It also ends batches at word 1022 with more batches behind them, under flash
stalls, and then replays those units. The recovery run holds a RESTART split
across two units and one whose header a unit boundary splits, both in the
discard state. The index model follows every outcome that the interface
allows for an update made during a scrub walk, and the capacity run aims
updates and lookups at the walk of zone 15. ``make bench-faults`` shows each
new case failing on the RTL fault that it aims at (six patches, two of them
sign-off's mutants). Bank mutant 98 and packer mutant 30 are now caught, and
the survivors (bank 5, 19 and 105, packer 20 and 102) are argued from the
RTL in the testbench notes. No run failed on the frozen RTL, so no
functional ECO was made. The hand-off manifests now name every path from
the build folder, the checkout or the run folder.

Sign-off ran as the whole run full-3 at ``25dd452``, from a clean checkout
beside the locked limits with an empty build folder. Every DEF came out byte
for byte equal to full-2's. The disk filled during the top's run, and once
old run folders were removed the steps that it had ended were run again in
the same build (``runs/full_signoff.rst``). The release runs rel-1.1
(``runs/release_1.1.rst``) were made on full-3's build from a clean
checkout of ``25dd452`` beside the locked limits, whose design, bench,
constraint, flow, ECO and sign-off files are those of the release commit::

  SIGNOFF PASS bpe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS bpe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` at ``25dd452`` on the same build wrote both SKUs, and the
manifests are in ``runs/release_1.1/``. The files equal release 1.0's apart
from the dates in the GDS headers. The packer's own clock tree still spread
53.3 ps against the plan's 50 ps, so that row stayed open.

Release 1.0
===========

Release 1.0 is commit ``4b6aacb`` (tagged ``v1.0``), the first release,
with the 870 MHz base and the 900 MHz timing ECO on the same layout. Its
RTL, constraints, floorplans, flow, ECO scripts and sign-off configurations
are those of ``934085b``. The commits between them changed documents, run
records, the probe's make step, CI's pytest install, the key of the stage
stamps (which changes no built file) and the hand-off of the 900 MHz SKU,
whose constraints now keep the ECO's 34.5 ps setup uncertainty instead of
33.4 ps.

Sign-off ran as the whole run full-2 at ``934085b``, from a clean checkout
with an empty build folder, and all six configurations gave SIGNOFF PASS.
Its one failed step was the split-RESTART probe, whose make step read the
simulator's closing line instead of the last BENCH line, which commit
``0b30823`` mends. The release runs rel-1.0 (``runs/release_1.0.rst``) were
made on full-2's build at commit ``d88a00f``, in a checkout beside the
locked limits::

  SIGNOFF PASS bpe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_packer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS bpe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then wrote ``build/handoff/base`` for the 870 MHz SKU and
``build/handoff/eco`` for the 900 MHz SKU from that build, each with the
GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and one SDC a
mode of every level. The manifests are in ``runs/release_1.0/``.
