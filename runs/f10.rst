=====================================================
f10: closing run of releases 1.0 to 1.3 from the tree
=====================================================

A clean clone of commit 66c29fe, with ``build/`` a link to an empty
folder under /var/cache, ran one command::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

in 194 min 7 s. It built release 1.0 from the tree and the ECOs of 1.1,
1.2 and 1.3, each on the one before, then ran each release's own scripts
and whole sign-off, three releases side by side at five cores, and ended
with release 1.3's hand-off reports and the hashes.

Three whole sign-offs at once went over the machine's memory this time.
At 21:43 the machine had 46.8 GB of 47 GB in use, with the sign-offs of
releases 1.3, 1.2 and 1.1 running, and the kernel stopped release 1.2's
workload run 27 minutes in, after 19 of its checks had passed. Its shift
run (power and IR) passed. In f09 three sign-offs of 1.0 to 1.2 peaked at
41.6 GB, and release 1.3's sign-off is the larger. Make exited with 2,
because of that stop and because release 1.0's frozen bench fails its
``silence`` run in four states in ``make bench-kit-models``, as in f09
(pending list, design review V9). Every other own script passed on every
release.

Release 1.2's whole sign-off was then run again in the same clone, on the
same layouts, with the machine's memory shared with release 1.3's
release run and, in its last minutes, release 1.2's (run f10b)::

  make RELEASE=1.2 SIGNOFF_CORES=5 SIGNOFF_ARGS=--record signoff-runs

Since then ``make signoff`` and ``make release`` run no more than two
whole sign-offs at once (commit abc8372). A single ``make signoff`` of
the four releases with that schedule has not run.

Verdicts
--------

::

  f10   SIGNOFF PASS mauchline_rx-workload: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  f10   SIGNOFF PASS mauchline_rx_eco-workload: 30 passed; not applicable: rebuilt, levels, faults, record
  f10   mauchline_rx_eco2-workload: stopped by the kernel (out of memory) after 19 passed checks
  f10   SIGNOFF PASS mauchline_rx_eco3-workload: 30 passed; not applicable: rebuilt, levels, faults, record
  f10b  SIGNOFF PASS mauchline_rx_eco2-workload: 30 passed; not applicable: rebuilt, levels, faults, record

f10b took 86 min, and its shift run passed too. Every figure of release
1.2 in f10b equals f09's, except the bench's simulation time, and
runs/signoff.csv came out unchanged.

The four shift runs (``--only power,ir``) passed both checks. Release
1.3's goals passed: cells moved 0, resized 0, removed 1,993 (at most
2,192), added 1,573 (at most 1,730), nets rerouted 5,577 (at most 6,192),
sidelobe reports 0, power 53.94 mW (at most 55.0). The record check was
not applicable, since ``--record`` wrote runs/signoff.csv anew, and the
file came out unchanged. Every figure of releases 1.3, 1.1 and 1.0 equals
that of runs s02 and f09, except the bench's simulation time.

Release 1.3's own scripts all passed: the bench from random start states
3 and 5, the bench with the kit's SRAM models and its bad case, the
hand-off views with the pinout and floorplan checks, the target script
(skew 0.396 ns, insertion 2.641 ns, hold buffers 3.26%, chains 1,355 to
1,384 flops), the signal-layer check, the four-state reset check on RTL
and netlist, the shift of all chains through the routed netlist (2,969
frames, 0 faults), MBIST on the final netlist, the gate-level bad cases,
the equivalence proof of the ECO netlist (EQUIVALENT), its three bad
cases, the removed-cell list, the skew bound and the latency comparison.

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

The 1.0, 1.1 and 1.2 final DEFs and date-zeroed GDS hashes equal f09's.
The 1.3 final DEF equals that of attempt a6 (run record e03) and of run
s02.

Release 1.2 against release 1.3
-------------------------------

Sign-off figures on the kit's Liberty, power at the typical corner with
the workload's activity, release 1.2 from f09 (f10b gave the same) and release 1.3 from f10.
Skew is given both as the project's script reads the final stage's
latency report and as sign-off's clock check reads it. Insertion delay,
hold buffers and chain lengths are the project's target script.

======================================= ================ ================
figure                                  release 1.2      release 1.3
======================================= ================ ================
power, functional peak                  57.43 mW         53.94 mW
of it clock network                     13.94 mW         13.64 mW
of it sequential                        25.88 mW         22.67 mW
of it combinational                     5.56 mW          5.58 mW
of it macros and pads                   12.05 mW         12.05 mW
power, shift                            54.05 mW         54.34 mW
static IR drop, functional              0.51%, 6.17 mV   0.49%, 5.92 mV
static IR drop, shift                   0.44%, 5.24 mV   0.44%, 5.30 mV
skew, project's script                  0.365 ns         0.396 ns
skew, sign-off's clock check            0.291 ns         0.345 ns
insertion delay from the clock pad      2.620 ns         2.641 ns
hold buffers                            3.20% of area    3.26% of area
chain lengths, spread                   2.14%            2.14%
setup, worst (func, slow)               +0.703 ns        +0.310 ns
hold, worst (fast)                      +0.044 ns        +0.037 ns
new gates' enable setup (slow)          +3.471 ns        +2.041 ns
new gates' enable hold (fast)           n/a              +0.264 ns
cells added, removed by the ECO         379, 2,089       1,573, 1,993
nets rerouted by the ECO                3,877            5,577
======================================= ================ ================

The functional peak falls by 3.50 mW, nearly all of it in the flops'
clock pins and the clock network, and shift power rises by 0.29 mW, the
new gates' own cost, since ``scan_en`` opens every gate. The new gates'
slack by gate is in run record s01 (same layout). The setup loss is the
refinement unit's ``point[24]``, whose next value comes from a copied
adder beside its gate.

Moved clocks
------------

The latency comparison of release 1.3 (``make RELEASE=1.3
latency-moves``) counts the flops that the ECO never edits whose clock
moved by more than 20 ps against release 1.2::

  FIGURE latency_moves_slow_over 840 (later 729, earlier 111)
  FIGURE latency_moves_fast_over 16 (later 0, earlier 16)

The plan's rule is not met (design review H1, run record e03). Hold slack
stays positive at every corner, since the data nets of every flop whose
clock moved by more than 5 ps were open to hold repair.

Not run or not judged
---------------------

Release 1.0's, 1.1's and 1.2's hand-off reports were not written, since
1.3 is delivered. The release runs rel5 applied the release bars to the
layouts in the same clone (run record rel5).
