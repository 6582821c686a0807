===================================================
f05: closing run of release 1.1, SIGNOFF FAIL (drc)
===================================================

A clean clone of commit 21f1829, with ``build/`` a link to an empty folder
under /var/cache, ran one command::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

in 71 min 57 s (make exit 2). It rebuilt the release 1.0 layout from
commit 2465df2 (121 s), synthesized the new RTL and the report filter,
wrote the ECO netlist, ran the ECO stages to GDS, wrote the hand-off views,
ran the project's own scripts, the whole sign-off with the functional
workload, the shift workload's power and IR, and the hand-off timing and
IR reports. Every check but one passed. The Metal5 fill coverage of the
GDS fell under the kit's 25% in 800 µm windows over the ECO's cells, so
release 1.1 is not signed off by this run.

Verdict lines::

  SIGNOFF FAIL mauchline_rx-workload (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, faults, record
  SIGNOFF PARTIAL mauchline_rx-shift (not signed off): 2 passed; not applicable: record; not run: lock, ...

Report lines that matter::

  PASS  frozen       4 of 4 items passed, 266 s
  PASS  equiv        6 of 6 items passed, 1889 s
  PASS  lvs          25 of 25 items passed, 1961 s
  PASS  rtl          7 of 7 items passed, 2173 s
        note: not a full proof: 42 of 35253 compare points rest on 20000 random cycles (u_core.u_refinement.u_farrow.a3[8], ...
  PASS  gatesim      20 of 20 items passed, 2758 s
  PASS  mutants      2 of 2 items passed, 2824 s
  FAIL  drc          3 of 4 items passed, 3350 s
        fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1200.00) in mauchline_rx

Cause and fix
-------------

The GDS fill puts 2 µm Metal5 squares 1 µm apart into every free spot and
keeps 0.43 µm from every wire. The ECO rerouted 6,841 nets, and its short
Metal5 wires over the filter's cells cut that pattern up. Windows of
800 µm over the ECO lost about 5 points of coverage against f04 (measured
on 100 µm tiles of both GDS files, Metal5 with its fill), and some fell
under 25%. The fill is not a design change, so the fix is in the fill:
inside the ECO's region alone (the new cells' bounding box, 20 µm wider,
1264 to 2016 µm by 925 to 1759 µm), 1 µm Metal5 squares 0.45 µm apart take
the gaps that the 2 µm pattern left. Elsewhere the fill stays as it was. On
the GDS of this layout rebuilt with the refill, the least window rose to
about 1 point over f04's least. The kit's density deck, run alone on that
GDS, is recorded in README. The whole sign-off, and the main deck's fill
rules on the new squares, have not been run on it yet.

Timing
------

Sign-off timing with extracted parasitics, worst slack in ns, against f04:

======== ================= ========= ========= ======== ========
mode     corner            setup f04 setup f05 hold f04 hold f05
======== ================= ========= ========= ======== ========
func     slow_1p08V_125C   +0.893    +0.893    +0.326   +0.262
func     typ_1p20V_25C     +3.797    +3.673    +0.172   +0.163
func     fast_1p32V_m40C   +5.271    +5.195    +0.071   +0.072
shift    slow_1p08V_125C   +1.764    +1.245    +0.326   +0.262
shift    typ_1p20V_25C     +4.151    +4.020    +0.172   +0.163
shift    fast_1p32V_m40C   +5.503    +5.504    +0.071   +0.072
capture  slow_1p08V_125C   +3.436    +3.133    +0.326   +0.262
capture  typ_1p20V_25C     +5.338    +5.165    +0.172   +0.163
capture  fast_1p32V_m40C   +6.403    +6.303    +0.071   +0.072
mbist    slow_1p08V_125C   +0.893    +0.893    +0.326   +0.262
mbist    typ_1p20V_25C     +3.797    +3.673    +0.172   +0.163
mbist    fast_1p32V_m40C   +5.271    +5.195    +0.071   +0.072
======== ================= ========= ========= ======== ========

The worst setup path at the slow corner is the 1.0 path of f04, which the
ECO did not touch. The hand-off reports (run excerpt f05 timing) read
+0.662 ns of setup and +0.050 ns of hold, with the kit's Liberty.

Figures against f04
-------------------

=================================== =============== ===============
figure                              f04 (1.0)       f05 (1.1)
=================================== =============== ===============
cells, synthesis without buffers    36,910          41,854
logic cells (sign-off)              36,908          41,852
registers (sign-off)                10,163          10,974
cells added by the ECO              n/a             6,142, of them
                                                    150 clock and
                                                    276 hold buffers
1.0 cells moved or removed          n/a             0 (frozen: pass)
fill cells removed and added        n/a             10,084 and 4,768
nets routed anew                    n/a             6,841
cell area                           1,053,237 µm²   1,152,244 µm²
wire length                         2,866,742 µm    3,464,716 µm
power, functional peak              55.86 mW        62.25 mW
static IR drop, functional          0.50%, 6.03 mV  0.55%, 6.57 mV
power, shift                        50.49 mW        53.65 mW
static IR drop, shift               0.40%, 4.76 mV  0.43%, 5.20 mV
clock skew (own script)             0.265 ns        0.560 ns
insertion delay (own script)        2.460 ns        2.775 ns
hold buffers                        3.27%           3.18%
chain lengths                       1,242 to 1,295  1,355 to 1,384
                                    (4.27%)         (2.14%)
starting utilization                53.03%          53.03%
lines and branches covered          98.9%, 97.5%    98.9%, 97.6%
mutants caught                      100%            100%
bench, ten runs                     36.9 s          49.2 s (a note)
sidelobe reports (workload)         1               0
=================================== =============== ===============

The chain lengths are 1,384, 1,383, 1,356, 1,355, 1,369, 1,369, 1,376 and
1,376. The bench took 49 s on a machine that was also running the kit
model comparison and a clean CI run, and sign-off notes that it is over
its 40 s. Power rose by the filter's 807 flops and their clock.

Not run
-------

No release run followed, since the whole run failed. The refilled GDS was
judged by the density deck alone.
