Release runs rel-1.3
====================

Sign-off's release bars (``signoff run signoff/NAME.toml --release``) ran on
the build of the whole sign-off run full-5, in the checkout that full-5 was
made in, beside the locked limits. The six partition runs went side by side
with two threads each, and the five top runs then with three each, each top
once its partitions' runs had ended, since its ``levels`` check reads them
beside it. Every run read the memories' typical-only views, so its figures
are estimates::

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

``lock`` passed in each run, and ``record`` compared every main figure with
the checkout's ``runs/signoff.csv`` as full-5 had written it, which the
release commit holds. The tops' ``levels`` read the partitions' release
reports beside them.

The runs did not all start from one commit. The top runs and the 1 GHz
packer's run started at ``e32da65``. The other five partition runs started
at ``a3fcb38``, whose files differ from ``e32da65`` only in the equivalence
job of the FORMAT_ERRORS check (``tools/format_errors.mk``), which no
sign-off run reads. A first set of those five, started at ``e3c9ad4``, was
stopped after about 20 minutes when the FORMAT_ERRORS configurations'
frozen exceptions changed, so that every partition run would have the
release's configurations beside it. The commits from ``e32da65`` to the
release commit change records, documents and the tools' notes only.

``make handoff`` then wrote ``build/handoff/base``, ``eco``, ``1g``,
``eco_format_errors`` and ``1g_format_errors`` on the same build, from a
second clean checkout of ``e32da65`` whose ``build`` is the same folder
(full-5's checkout held ``runs/signoff.csv`` as written by ``--record``, so
its tree was not clean). Every layout stage was found up to date, and only
the tops' views were written. The manifests are kept in
``runs/release_1.3/``. The base, 900 MHz and 1 GHz files equal release
1.2's apart from the dates in the GDS headers. The first three manifests
were written while the FORMAT_ERRORS tops' sign-off runs were still going,
so they do not name those runs among the readers of the partitions' files
that both SKUs share.
