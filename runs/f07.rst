=====================================================
f07: closing run of release 1.1, SIGNOFF PASS
=====================================================

A clean clone of commit bbdce10, with ``build/`` a link to an empty folder
under /var/cache, ran one command::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

in 75 min 53 s (make exit 0). It rebuilt the release 1.0 layout from
commit 2465df2 in a worktree of its own (106 s), synthesized the new RTL
and the report filter, wrote the ECO netlist, ran the seven ECO stages
and the GDS with its Metal5 refill, wrote the hand-off views, ran the
project's own scripts and their bad cases, the whole sign-off with the
functional workload, the shift workload's power and IR, and the hand-off
timing and IR reports. A clean CI run shared the machine for its first
15 minutes. The final DEF has the sha256 of f05 and f06 (bc350f36...),
so the figures before the GDS are theirs; the GDS differs by the refill.

Verdict lines::

  SIGNOFF PASS mauchline_rx-workload: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PARTIAL mauchline_rx-shift (not signed off): 2 passed; not applicable: record; not run: lock, ...

The second run is the shift workload's power and IR alone (``--only
power,ir``), as in f04; both of its checks passed.

Report lines that matter::

  PASS  frozen       4 of 4 items passed, 296 s
  PASS  equiv        6 of 6 items passed, 686 s
  PASS  rtl          7 of 7 items passed, 1887 s
        note: not a full proof: 42 of 35253 compare points rest on 20000 random cycles (u_core.u_refinement.u_farrow.a3[8], ...
  PASS  lvs          25 of 25 items passed, 2324 s
  PASS  gatesim      20 of 20 items passed, 2782 s
  PASS  mutants      2 of 2 items passed, 2875 s
  PASS  drc          3 of 3 items passed, 3528 s
  PASS  bench        15 of 15 items passed, 162 s
        note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow

The rtl check leaves 42 of its 35,253 compare points, all in the Farrow
resampler, to 20,000 random cycles; the project's equivalence targets do
not prove them one by one either (design review V11). The bench's 63 s
were taken while the CI run shared the machine (43 s in f06, with a CI
run for part of it; 36.9 s in f04).

The ECO against the 1.0 start layout
------------------------------------

The frozen check compared the final DEF with the 1.0 final DEF that
``make start-layout`` rebuilt: placement, pins, pad order and outline
have 0 changes, with no ``except``.

================================ ============= =========================
figure                           sign-off      ECO stages (eco_figures)
                                 (frozen)
================================ ============= =========================
cells added                      6,142         6,142 (99,006 µm²), of
                                               them 150 leaf and 276
                                               hold buffers
cells removed                    0             0 other than fill
cells resized                    0             n/a
cells moved                      0             0
nets rerouted                    8,994         6,841 routed anew
fill cells removed and added     n/a           10,084 and 4,768
================================ ============= =========================

The sign-off counts 8,994 nets whose wiring differs from the start DEF,
the ECO stages list the 6,841 that they routed; the difference has not
been traced net by net.

Timing
------

Sign-off timing with extracted parasitics, worst slack in ns over the
setup, recovery and output items (setup) and the hold, removal and
output items (hold), against f04:

======== ================= ========= ========= ======== ========
mode     corner            setup f04 setup f07 hold f04 hold f07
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

The worst setup path at the slow corner, func and mbist, is the 1.0 path
from a raw-buffer macro's output, which the ECO did not touch. In shift
the worst setup path now starts in the report filter
(``gen_place[0].holding``), at +1.245 ns. The hand-off reports (run
excerpt f07 timing) read +0.662 ns of setup and +0.050 ns of hold with
the kit's Liberty and the sign-off parasitics, and +0.562 ns of setup
with the hand-off SPEF (read from f06's identical layout).

Figures against f04
-------------------

=================================== =============== ===============
figure                              f04 (1.0)       f07 (1.1)
=================================== =============== ===============
cells, synthesis without buffers    36,910          41,854
logic cells (sign-off)              36,908          41,852
registers (sign-off)                10,163          10,974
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
scan flops, shift simulation        10,161          10,968, 2,969
                                                    frames, 0 errors
MBIST on the final netlist          pass            pass, 5,162 core
                                                    cycles
starting utilization                53.03%          53.03%
sidelobe reports (workload)         1               0
=================================== =============== ===============

The chain lengths are 1,384, 1,383, 1,356, 1,355, 1,369, 1,369, 1,376 and
1,376. The IR figures are the same as f05's, from the same DEF, and the
worst drops lie among the filter's cells and clock leaves, at (1,234,
1,252) on VDD and (1,281, 620) on VSS. Power rose by the filter's 807
flops and their clock (clock power 15.53 mW against 13.06 mW).
