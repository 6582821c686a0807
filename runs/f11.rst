================================================================
f11: closing run of releases 1.0 to 1.3, two sign-offs at a time
================================================================

A clean clone of commit 359fc00, with ``build/`` a link to an empty
folder under /var/cache, ran one command::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

from 02:27 to 06:12, in 225 min 28 s. It built release 1.0 from the tree
and the ECOs of 1.1, 1.2 and 1.3, each on the one before, then ran each
release's own scripts and bad cases, three releases side by side at five
cores, and each release's whole sign-off with no more than two at once
(the slots of commit abc8372), and ended with release 1.3's hand-off
reports and the hashes. It is the first single ``make signoff`` that
gives SIGNOFF PASS for all four configurations.

The commits between f10's 66c29fe and 359fc00 change documents,
pictures, the sign-off schedule and an optional step of the restore
stage that is off. A release run of release 1.1 on f10's layouts (run
record rel5) ran in another clone from 02:27 to 03:27, so the first hour
of f11 shared the machine with it.

Verdicts
--------

::

  SIGNOFF PASS mauchline_rx_eco-workload: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS mauchline_rx_eco2-workload: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS mauchline_rx_eco3-workload: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS mauchline_rx-workload: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Each release's shift run (``--only power,ir``) passed both of its
checks: power 50.901 mW (1.0), 54.112 mW (1.1), 54.05 mW (1.2) and
54.337 mW (1.3). The record check was not applicable, since
``--record`` wrote runs/signoff.csv anew; the file came out unchanged,
so every sign-off figure of the four releases equals f10's and f10b's,
except the bench's simulation time.

The whole sign-offs ran, by their folders' times:

======= ============= ================
release workload run  shift run
======= ============= ================
1.1     03:18 - 04:43 04:43 - 04:48
1.2     03:19 - 04:44 04:44 - 04:49
1.3     04:49 - 06:06 06:06 - 06:12
1.0     05:00 - 06:04 06:04 - 06:09
======= ============= ================

Release 1.3's checks ended at 03:30 and its sign-off waited for a slot
until 04:49; release 1.0's checks started at 04:48, when release 1.1's
place among the three side by side came free. Memory in use, logged
every 30 s, peaked at 35.3 GB of 47 GB (03:53, with the sign-offs of 1.1
and 1.2 running and release 1.3's waiting for a slot), against 46.8 GB in
f10 with three sign-offs at once. The two-slot schedule costs time: f10
took 194 minutes.

Make exited with 2, for one listed reason: release 1.0's frozen bench
fails its ``silence`` run in four states in ``make bench-kit-models``
(12 assertion failures with both SRAM models), as in f09 and f10
(pending list, design review V9). Every other own script passed on every
release, and the bad cases' lines each say that the check failed or the
stage stopped as it should (10 such lines in 1.0's checks, 15 in 1.1's,
12 in 1.2's and 13 in 1.3's, the last among them the clear dropped from
a set's next value, which the proof rejects). On release 1.3: the bench from
random start states 3 and 5, the bench with the kit's SRAM models, the
hand-off views with the pinout and floorplan checks, the target script
(skew 0.396 ns, insertion 2.641 ns, hold buffers 3.26%, chains 1,355 to
1,384 flops, spread 2.14%), the signal-layer check, the four-state reset
check, the shift of all chains through the routed netlist (2,969 frames,
0 faults), MBIST on the final netlist, the equivalence proof of the ECO
netlist (EQUIVALENT), its bad cases, the removed-cell list, the skew
bound and the latency comparison with 1.2::

  FIGURE latency_moves_slow_over 840 (later 729, earlier 111)
  FIGURE latency_moves_fast_over 16 (later 0, earlier 16)

as in f10; the plan's 20 ps rule stays unmet (design review H1, run
record e03). Sign-off's mutants check on release 1.3 passed its bars and
kept the same three survivors as s02 and f10 (the correlator's
``lag_high`` left without reset, ``search_en`` inverted in
``search_rise``, and ``step == STEP_PEAK`` inverted in the enable of
``peak[3]``'s gate), which stand in the pending list, since a better test
needs a change of the locked bench.

Release 1.3's hand-off timing and IR excerpts, written from this clone
with ``make RELEASE=1.3 handoff-record RUN=f11``, equal runs/f10_timing.txt
and runs/f10_ir.txt line for line but for the run's name in the first
line, so they were not committed again.

Identity
--------

::

  8a3c207b3452d58d1ebeecf158993e60dafbb9347189ada0a542c7033eafb116  build/layout/final.def
  bc350f3675f3d7e90dfb7e9c3d1550ead096d902f5ab8f000662f1788b9c61e8  build/eco/layout/final.def
  a0b51a4a14658f1ce52c0c41d4a1e5cb7638dd11af98fcdd3df303752d4ec9bc  build/eco2/layout/final.def
  49dcc39a3a186f32839c34acdbe1e67b0a5df75e4f30ef949b007952f2067fa9  build/eco3/layout/final.def
  b9bd6803ab986a0ad7ef8c0819440557b80675a575db48b8e3b5bcb3fd9d6811  build/layout/mauchline_rx.gds (296 dates zeroed)
  7fedfda5cb1a10e3f6931849311286cd2d83e19ba9cd9a916722335b2d0bc32f  build/eco/layout/mauchline_rx.gds (300 dates zeroed)
  4b9f21febf78d659e5326f28934bb8a4de697d78c1d9fa986afa83e9d101d2d9  build/eco2/layout/mauchline_rx.gds (300 dates zeroed)
  a71d7f52198527a8e8768083878ea6178ff0a5a9a83d4010f6f3f3668530e155  build/eco3/layout/mauchline_rx.gds (300 dates zeroed)

Every final DEF and every date-zeroed GDS hash equals f10's: the 1.0,
1.1 and 1.2 final DEFs are f09's, and the 1.3 final DEF is that of
attempt a6 (run record e03). The table of release 1.2 against release
1.3 in run record f10 therefore holds for f11's layouts unchanged.

Not run or not judged
---------------------

Release 1.0's, 1.1's and 1.2's hand-off reports were not written, since
1.3 is delivered. ``make release`` was not run again in this clone: the
release runs rel5 applied the release bars to layouts whose final DEFs
and GDS files are byte for byte these (run record rel5).
