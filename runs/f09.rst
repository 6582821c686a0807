===========================================================
f09: closing run of releases 1.0, 1.1 and 1.2 from the tree
===========================================================

A clean clone of commit 82fe5e4, with ``build/`` a link to an empty
folder under /var/cache, ran one command::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

in 132 min 21 s. It built release 1.0 from the tree, release 1.1 as an
ECO on it and release 1.2 as an ECO on 1.1, then ran each release's own
scripts and whole sign-off side by side at five cores, both workloads,
and ended with release 1.2's hand-off reports and the hashes. Every
configuration times the standard cells with the kit's Liberty. A first
start of this run was stopped after the kernel killed release 1.2's
sign-off for want of memory while another whole sign-off shared the
machine. This run had the machine alone, and its memory peaked at 41.6 GB
of 47 GB.

Make exited with 2, only because release 1.0's frozen bench fails its
``silence`` run in four states in ``make bench-kit-models`` (12 failures
of ``ages_bounded``, design review V9), which stands in the pending list.
Every own script passed on releases 1.1 and 1.2.

Verdicts
--------

::

  SIGNOFF PASS mauchline_rx-workload: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS mauchline_rx_eco-workload: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS mauchline_rx_eco2-workload: 30 passed; not applicable: rebuilt, levels, faults, record

The three shift runs (``--only power,ir``) passed both checks. Release
1.2's goals passed: cells moved 0, resized 0, removed 2,089 (at most
2,298), added 379 (at most 461), nets rerouted 3,877 (at most 4,298),
sidelobe reports 0, power 57.43 mW (at most 60.0). The record check was
not applicable, since ``--record`` wrote runs/signoff.csv anew.

Identity
--------

::

  8a3c207b3452d58d1ebeecf158993e60dafbb9347189ada0a542c7033eafb116  build/layout/final.def
  bc350f3675f3d7e90dfb7e9c3d1550ead096d902f5ab8f000662f1788b9c61e8  build/eco/layout/final.def
  a0b51a4a14658f1ce52c0c41d4a1e5cb7638dd11af98fcdd3df303752d4ec9bc  build/eco2/layout/final.def
  b9bd6803ab986a0ad7ef8c0819440557b80675a575db48b8e3b5bcb3fd9d6811  build/layout/mauchline_rx.gds (296 dates zeroed)
  7fedfda5cb1a10e3f6931849311286cd2d83e19ba9cd9a916722335b2d0bc32f  build/eco/layout/mauchline_rx.gds (300 dates zeroed)
  4b9f21febf78d659e5326f28934bb8a4de697d78c1d9fa986afa83e9d101d2d9  build/eco2/layout/mauchline_rx.gds (300 dates zeroed)

The 1.0 and 1.1 final DEFs and date-zeroed GDS hashes equal f08's. The
1.2 final DEF equals that of attempt a3 of run record e02.

Release 1.1 against release 1.2
-------------------------------

Sign-off figures, kit's Liberty, power at the typical corner with the
workload's activity; skew, insertion and hold buffers by the project's
own scripts.

======================================= ================ ================
figure                                  release 1.1      release 1.2
======================================= ================ ================
power, functional peak                  62.86 mW         57.43 mW
  clock network                         15.81 mW         13.94 mW
  sequential (flops)                    29.44 mW         25.88 mW
  combinational                         5.56 mW          5.56 mW
  macros                                12.02 mW         12.02 mW
power, shift                            54.11 mW         54.05 mW
static IR drop, functional              0.55%, 6.63 mV   0.51%, 6.17 mV
static IR drop, shift                   0.44%, 5.25 mV   0.44%, 5.24 mV
skew, worst domain or group             0.560 ns         0.365 ns
insertion delay from the clock pad      2.775 ns         2.620 ns
hold buffers                            3.18% of area    3.20% of area
setup, worst (func, slow)               +0.663 ns        +0.703 ns
hold, worst (fast)                      +0.050 ns        +0.044 ns
clock-gate enable setup (func, slow)    +2.443 ns        +2.622 ns
clock-gate enable hold (func, fast)     +0.300 ns        +0.299 ns
cells added, removed by the ECO         6,142, 0         379, 2,089
nets rerouted by the ECO                8,994            3,877
======================================= ================ ================

The new gates' worst enable slack is that of place 7, whose enable comes
through the whole lowest-free chain (+3.47 ns setup at the slow corner in
the same layout's sign-off). The worst gating slack of each release lies
on banks of 1.0 (the report FIFO's entry gate, the raw buffer's data
gate). Release 1.2 draws 5.43 mW less than 1.1, more than the plan's
3.2 mW, since the sign-off's power counts each flop's clock-pin energy
about 1.7 times (run record h02). Release 1.1's figures differ from f08's
only by the Liberty that sign-off now reads.

Not run or not judged
---------------------

Release 1.0's and 1.1's hand-off reports were not written, since 1.2 is
delivered. The release runs rel4, ``make release`` in the same clone
after this run (57 min, exit 0), gave SIGNOFF PASS for release 1.0 (30
checks), 1.1 (31) and 1.2 (31) with the release bars.
