================================
rel1: release run of release 1.0
================================

After the closing run f04 had ended, the release bars were applied to its
layout in the same clean clone of commit 2465df2::

  make release THREADS=8

which runs ``signoff run signoff/mauchline_rx.toml -j 8 --release --out
build/signoff/release``. It took 32 min 29 s and ended with::

  SIGNOFF PASS mauchline_rx-workload: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release, with no check left out. Against f04
it adds the ``record`` check, which compared 19 figures with
runs/signoff.csv as f04 wrote it and found each within 2%::

  PASS  record       19 of 19 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1051 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells

At a release of over 10,000 cells the DRC check runs the kit's main rules
alone. The extra rules ran in f04's whole sign-off on the same GDS and
found nothing. Setup (+0.893 ns), hold (+0.071 ns), power (55.86 mW) and
IR drop (0.50%) equal f04's.

An earlier release run was started on the same build folder once f04's
layout and hand-off stages had ended, while f04's sign-off was still
running. It also gave SIGNOFF PASS with 30 checks in 37 min 4 s, but the
record file it compared with may have been f03's, so rel1 was run again
after f04 and is the one that counts.
