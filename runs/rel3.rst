==========================================
rel3: release runs of releases 1.0 and 1.1
==========================================

After the closing run f08 had ended, the release bars were applied to both
of its layouts in the same clean clone of commit f1b1e38, with the files
that f08 and ``make RELEASE=1.1 handoff-record RUN=f08`` had written
(``runs/signoff.csv`` with both configurations' rows, ``runs/f08_timing.txt``,
``runs/f08_ir.txt``) and the pending list of commit 8ca2a89, which holds
release 1.0's four-state miss under a key of the project's own::

  make release THREADS=8

which runs ``signoff run ... --release`` for ``signoff/mauchline_rx.toml``
and ``signoff/mauchline_rx_eco.toml`` side by side at seven cores each.
It took 39 min 38 s (make exit 0) and ended with::

  SIGNOFF PASS mauchline_rx-workload: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mauchline_rx_eco-workload: 31 passed; not applicable: rebuilt, levels, faults

Each report marks its run as a release, with no check left out. Against
f08 each adds the ``record`` check, which compared the figures with the
rows that f08 wrote for its configuration and found each within its
bound::

  mauchline_rx-workload      PASS  record   19 of 19 items passed
  mauchline_rx_eco-workload  PASS  record   22 of 22 items passed
                             PASS  frozen    4 of 4 items passed, 253 s
                             PASS  bench    15 of 15 items passed, 131 s
                                   note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

The frozen check of the ECO's configuration found 0 changes again.
Release 1.0's configuration has no ``[frozen]`` table, as in rel1. At a
release of over 10,000 cells the DRC check runs the kit's main rules
alone; the extra rules ran in f08's whole sign-off on the same GDS files
and passed. The rtl checks again left 40 of 32,832 (1.0) and 42 of
35,253 (1.1) compare points to random cycles. The pending row of the
project's own did not stop either release run. The bench of release 1.1
took 41 s with two release runs on the machine.
