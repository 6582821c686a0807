=========================================
rel5: release runs of releases 1.0 to 1.3
=========================================

After the closing run f10 and its second sign-off of release 1.2 (f10b)
had ended, the release bars were applied to the four layouts in f10's
clone, with the files that f10 had written. The clone was first brought
to commit f1d1e25, whose changes since 66c29fe are documents, the
sign-off schedule and a restore-stage step that is off. None of them is
an input of the release runs' layouts, which f10 had built. The command
was::

  make release

which runs ``signoff run ... --release`` for the four configurations at
five cores each, three waiting side by side and no more than two running
at once. While f10b was still running, a placeholder held one of the two
slots, so that no more than two whole sign-offs shared the machine.

Verdicts
--------

::

  SIGNOFF PASS mauchline_rx_eco3-workload: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS mauchline_rx_eco2-workload: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS mauchline_rx-workload: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each report marks its run as a release, with no check left out. Against
f10 each adds the ``record`` check, which compared the figures with the
rows that f10 wrote for its configuration and found each within its
bound::

  mauchline_rx_eco3-workload  PASS  record   22 of 22 items passed
                              PASS  goals     9 of 9 items passed
                              PASS  frozen    5 of 5 items passed, 310 s
                                    note: placement: frozen.except allows 1993 changes
                              PASS  bench    15 of 15 items passed, 1218 s
                                    note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
  mauchline_rx_eco2-workload  PASS  record   22 of 22 items passed
                              PASS  goals     9 of 9 items passed
                              PASS  frozen    5 of 5 items passed, 316 s
                                    note: placement: frozen.except allows 2089 changes
  mauchline_rx-workload       PASS  record   19 of 19 items passed

Release 1.3's run took 67 minutes. At a release of over 10,000 cells
the DRC check runs the kit's main rules alone; the extra rules ran in
f10's whole sign-off on the same GDS files and passed. The rtl check of
1.3 again left 40 of 35,253 compare points to 20,000 random cycles, all
in the Farrow resampler. Its mutants check kept the three survivors of
f10 and s02, which stand in the pending list. The bench took 66 s with
two release runs on the machine, a note, not a failure. Release 1.2's run
took 60 minutes, and its rtl check left 176 of 35,481 compare points,
all in the Farrow resampler, to random cycles. Release 1.0's run took 56
minutes, and its rtl check left 170 of 33,050 compare points to random
cycles, also in the Farrow resampler. Release 1.0's configuration has no
``[frozen]`` table, as in rel1, and the pending row of the project's own
did not stop its run.

Release 1.1's first release run started at 01:08, after release 1.2's,
and was stopped with every other job on the machine at 02:09, in its
power check, so it gave no verdict. It ran again alone in the same clone,
on the same layout and with the same files, from 02:27 to 03:27 (60
minutes), with::

  make release-1.1

::

  SIGNOFF PASS mauchline_rx_eco-workload: 31 passed; not applicable: rebuilt, levels, faults

Its report marks the run as a release, with no check left out, and its
``record`` check found each figure within its bound of f10's rows for
release 1.1 (22 of 22 items). The figures equal f10's for 1.1: power
62.863 mW, setup slack +0.663 ns, hold slack +0.050 ns. Its rtl check
left 42 of 35,253 compare points, all in the Farrow resampler, to 20,000
random cycles, and its bench took 47 s, a note, not a failure. The
next closing run was running in another clone at the same time, and its
sign-offs of releases 1.1 and 1.2 started at 03:18, so that three whole
sign-offs shared the machine for the last nine minutes of this run;
memory in use, logged every 30 s, peaked at 28.8 GB of 47 GB.

With this run, each of the four releases has SIGNOFF PASS with the
release bars on f10's layouts: 1.3 (31), 1.2 (31), 1.1 (31) and 1.0 (30).
