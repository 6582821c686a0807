======================================================
f08: closing run of releases 1.0 and 1.1 from the tree
======================================================

The tree was brought back to release 1.0, and release 1.1 became five
patches in ``eco/`` with a sign-off configuration of its own (design
review D4). A clean clone of commit f1b1e38, with ``build/`` a link to an
empty folder under /var/cache, ran one command::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

in 95 min 19 s. It built release 1.0 from the tree (synthesis, layout to
the ECO round, GDS, picture), then release 1.1: the patched copy, its
synthesis, the filter alone, the ECO netlist, the seven ECO stages on the
1.0 database and the GDS with the Metal5 refill. It then ran, for each
release side by side at seven cores, the bench from random start states,
the bench with the kit's SRAM models, the hand-off views, the target and
gate-level scripts with their bad cases, for 1.1 also the ECO netlist's
equivalence and bad cases and the ECO stages' stops, and then that
release's whole sign-off and the shift workload's power and IR. It ended
with release 1.1's hand-off timing and IR reports and the hashes. A clean
CI run shared the machine for its first 14 minutes.

Make exited with 2, because one of the project's own scripts failed on
release 1.0 (below). Every sign-off run passed.

Verdicts
--------

::

  SIGNOFF PASS mauchline_rx-workload: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PARTIAL mauchline_rx-shift (not signed off): 2 passed; not applicable: record; not run: lock, ...
  SIGNOFF PASS mauchline_rx_eco-workload: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PARTIAL mauchline_rx_eco-shift (not signed off): 2 passed; not applicable: record; not run: lock, ...

The shift runs are the power and IR checks alone (``--only power,ir``),
and both passed in each. Release 1.0's configuration has no ``[frozen]``
table, as in f04. The ECO's goals passed::

  PASS  frozen       4 of 4 items passed, 274 s      placement, pins, pin_order, outline: 0 changes
  PASS  goals        8 of 8 items passed, 0 s
        cells_moved 0, cells_removed 0, cells_resized 0 (at most 0)
        cells_added 6142 (at most 6800), nets_rerouted 8994 (at most 10000)
        bench_sidelobe_reports 0 (at most 0)
  PASS  rtl          7 of 7 items passed, 1467 s
        note: not a full proof: 42 of 35253 compare points rest on 20000 random cycles (u_core.u_refinement.u_farrow.a3[8], ...

Release 1.0's rtl check left 40 of 32,832 compare points to random
cycles, as in f04. Neither bench check noted its time, which it does over
40 s.

Identity
--------

``make hashes`` at the end of the run::

  8a3c207b3452d58d1ebeecf158993e60dafbb9347189ada0a542c7033eafb116  build/layout/final.def
  d5f3258e7a9b53d7bc9eba0fc563b0f9b518ff36264affe204119f39392bebb3  build/layout/mauchline_rx.gds
  bc350f3675f3d7e90dfb7e9c3d1550ead096d902f5ab8f000662f1788b9c61e8  build/eco/layout/final.def
  8c7477b84e340d24e695e72cda8bafd995e4932a6dbae6e418b4df45ec697146  build/eco/layout/mauchline_rx.gds
  b9bd6803ab986a0ad7ef8c0819440557b80675a575db48b8e3b5bcb3fd9d6811  build/layout/mauchline_rx.gds (296 dates zeroed)
  7fedfda5cb1a10e3f6931849311286cd2d83e19ba9cd9a916722335b2d0bc32f  build/eco/layout/mauchline_rx.gds (300 dates zeroed)

The 1.0 final DEF equals the start layout of f07, which run record e01
found byte for byte equal to f04's final DEF. f04's own build is gone, so
the comparison with f04 rests on that record. The release 1.1 final DEF
has the sha256 of f05 to f07.

The release 1.1 GDS does not have f07's sha256 (c7ffa63a...). The two
files differ only in the 24 date bytes of each library and structure
header, which KLayout fills with the time of writing: with those dates set
to zero (``scripts/gds_hash.py``, which stops with a message on a file cut
short), f07's GDS and f08's give the same sha256, 7fedfda5.... The 1.0
GDS of f08 and that of an earlier build of the same commit in the working
checkout agree in the same way (b9bd6803...). f04's GDS was not kept, so
it was not compared.

Own scripts
-----------

========================================= ================ =================
script                                    release 1.0      release 1.1
========================================= ================ =================
bench from random starts (2 x 10 runs)    20 pass          20 pass
bench with the kit's SRAM models          fails: silence   pass, all 10 runs
bad case: stuck kit model bit             fails as it      fails as it
                                          should           should
floorplan and pinout (hand-off views)     pass             pass
pinout bad cases                          fail as they     fail as they
                                          should           should
skew, insertion, hold buffers, chains     0.265 ns,        0.560 ns,
                                          2.460 ns, 3.27%, 2.775 ns, 3.18%,
                                          4.27%            2.14%
their bad cases                           fail as they     fail as they
                                          should           should
signal layers, and its bad case           pass, fails      pass, fails
four-state reset, RTL and netlist         pass             pass
shift through all chains                  10,161 flops,    10,968 flops,
                                          2,791 frames     2,969 frames
MBIST on the final netlist                pass             pass, 5,162 core
                                                           cycles
gate-level bad cases                      fail as they     fail as they
                                          should           should
ECO netlist equivalence to the patched    n/a              equivalent
RTL, its bad cases, ECO stages' stops                      (exit 0), fail as
                                                           they should
========================================= ================ =================

Release 1.0's bench run ``silence`` fails in four states with the bench's
own SRAM models and with the kit's alike, with 12 failures of the
assertion ``ages_bounded`` in the peak detector, because that bench never
loads the replica memories and the detector then reads unknown values.
This is design review V9, which release 1.1's bench fixed by loading
them. The check was written after release 1.0 was frozen, f04 did not run
it, and the 1.0 bench stays as frozen, so the miss stands in the pending
list under a key of the project's own. The sign-off command's bench, in
two states, passes the run.

Figures
-------

======================================= ================ ================
figure                                  release 1.0      release 1.1
======================================= ================ ================
setup, slow, func (sign-off)            +0.893 ns        +0.893 ns
hold, fast (sign-off)                   +0.071 ns        +0.072 ns
setup, slow, func (hand-off, kit's      n/a              +0.662 ns
Liberty)
hold, fast (hand-off, kit's Liberty)    n/a              +0.050 ns
power, functional peak                  55.86 mW         62.25 mW
static IR drop, functional              0.50%, 6.03 mV   0.55%, 6.57 mV
power, shift                            50.49 mW         53.65 mW
static IR drop, shift                   0.40%, 4.76 mV   0.43%, 5.20 mV
cells, synthesis without buffers        36,910           41,854
logic cells, registers (sign-off)       36,908, 10,163   41,852, 10,974
coverage, lines and branches            98.9%, 97.5%     98.9%, 97.6%
mutants, all and control                30 of 30, 20 of  30 of 30, 20 of
                                        20               20
bench sidelobe reports (workload)       1                0
======================================= ================ ================

Every figure of release 1.1 equals f07's, and every timing, power and IR
figure of release 1.0 equals f04's, as the identical DEFs lead one to
expect. The hand-off reports of release 1.1 (run excerpt f08 timing and
f08 IR) equal f07's line for line but for the paths they name. Why the
hand-off reads less slack than sign-off is traced in run record h01.

Not run or not judged
---------------------

Release 1.0's hand-off timing and IR reports were not written, since
release 1.1 is the one delivered. The kit's density and antenna decks
beyond what the sign-off command runs were not run again.
