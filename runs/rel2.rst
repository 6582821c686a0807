================================
rel2: release run of release 1.1
================================

After the closing run f07 had ended, the release bars were applied to its
layout in the same clean clone of commit bbdce10, with the run record
files that f07 and ``make handoff-record RUN=f07`` had written
(``runs/signoff.csv``, ``runs/f07_timing.txt``, ``runs/f07_ir.txt``, later
committed as they were)::

  make release THREADS=8

which runs ``signoff run signoff/mauchline_rx.toml -j 8 --release --out
build/signoff/release``. It took 43 min 13 s and ended with::

  SIGNOFF PASS mauchline_rx-workload: 31 passed; not applicable: rebuilt, levels, faults

Its report marks the run as a release, with no check left out. Against
f07 it adds the ``record`` check, which compared 20 figures with
runs/signoff.csv as f07 wrote it and found each equal::

  PASS  record       22 of 22 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 351 s
  PASS  drc          3 of 3 items passed, 1624 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  rtl          7 of 7 items passed, 1776 s
          note: not a full proof: 42 of 35253 compare points rest on 20000 random cycles (u_core.u_refinement.u_farrow.a3[8], ...
  PASS  bench        15 of 15 items passed, 92 s
          note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow

The frozen check applies in a release run too (in rel1, of release 1.0,
it had no start and was not applicable), and found 0 changes to the 1.0
placement, pins, pad order and outline. At a release of over 10,000
cells the DRC check runs the kit's main rules alone; the extra rules,
among them the fill density rule that failed in f05, ran in f07's whole
sign-off on the same GDS and passed. Setup (+0.893 ns), hold (+0.072 ns)
and power (62.25 mW) equal f07's. The bench's 49 s is over its 40 s on a
machine that ran nothing else.
