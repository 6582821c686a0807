==================================================
rel6: release runs of releases 1.3 and 1.1 on f11
==================================================

After the closing run f11 had ended and CI had been measured, the
release bars were applied to releases 1.3 and 1.1 in f11's clone, on the
layouts that f11 had built. The clone was first brought to commit
037985c, whose changes since 359fc00 are run records, documents and the
text of a pending row; none is an input of the layouts. The command
was::

  make -j2 -Otarget release-1.3 release-1.1

which runs ``signoff run ... --release`` for the two configurations at
five cores each, side by side. Both started at 06:36; memory in use,
logged every 30 s, peaked at 25.3 GB of 47 GB.

Verdicts
--------

::

  SIGNOFF PASS mauchline_rx_eco-workload: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS mauchline_rx_eco3-workload: 31 passed; not applicable: rebuilt, levels, faults

Each report marks its run as a release, with no check left out, and each
``record`` check found every figure within its bound of f11's rows
(22 of 22 items). Release 1.3's goals passed (9 of 9) and its frozen
check allowed the 1,993 listed changes; its figures equal f10's and
f11's (power 53.937 mW, setup +0.310 ns, hold +0.037 ns). Its mutants
check kept the three survivors of the pending list. Release 1.1's run
ended at 07:34 (58 minutes) and release 1.3's at 07:38 (62 minutes).
The rtl checks left 42 (1.1) and 40 (1.3) of 35,253 compare points, all
in the Farrow resampler, to 20,000 random cycles, and the benches took
51 and 65 s, notes, not failures. At a release of over 10,000 cells the
DRC check runs the kit's main rules alone; the extra rules ran in f11's
whole sign-offs on the same GDS files and passed.

Not run
-------

Releases 1.2 and 1.0 were not run with the release bars in this clone,
for want of time; the release runs rel5 passed them on layouts that are
byte for byte these (run record rel5).
