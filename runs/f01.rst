========================================
f01: first whole sign-off run of the die
========================================

The whole sign-off (``signoff run signoff/mauchline_rx.toml -j 8``) ran on
a clean clone of commit f31b6bc, after ``make layout THREADS=8`` had built
it to GDS there (5 min 38 s). The run took 51 min 47 s. The clone lay
outside the project's folder, so the lock check found no locked copy to
compare and printed N/A; the lock passes in the project's own checkout.

23 checks passed: design, size, structure, placement, antenna, grid,
bench, equiv, crossings, coverage, parasitics, electrical, corners, slack,
macros, exceptions, clocks, constrained, sdc, lvs, rtl, mutants and goals.
Setup and hold are met in all four modes at all three corners:

======== ================== ================== ==================
mode     setup slow (ns)    setup fast (ns)    hold fast (ns)
======== ================== ================== ==================
func     0.891              5.246              0.044
shift    1.546              5.432              0.044
capture  3.346              6.332              0.044
mbist    0.891              5.246              0.044
======== ================== ================== ==================

Clock skew 0.220 ns, clock latency 2.728 ns, clock slew at the typical
corner 59 ps, port skew 0.131 ns, 38,713 synthesized cells, a core of
3.458 mm2 in a die of 6.435 mm2, and no router marker.

Six checks failed:

``gatesim``::

  fail synth/test=reset_sweep: fails from seed2: BENCH FAIL (4 errors), after:
  ERROR 1300411000: read cut by rst_n at 54: status 11 data 00000000

The bench took a raw packet's operation bits from beyond a 14-bit address
constant, which read as random under a random start, so the chip answered
malformed, as it should. The bench was mended; seeds 2 to 5 then pass on
the RTL.

``power`` and ``ir``::

  fail period/clk_ring: the workload test=workload runs clk_ring at 20 ns,
  and the mode func signs it off at 100 ns

The workload loads its memories on a fast ring clock. The power window
now starts where every clock runs at its true period, so power and IR were
not measured in this run.

``routing``::

  fail top_layer: 37 nets above Metal5: clk_core on TopMetal2 at 1208.000 105.000 um, ...

The 37 items are the signal ports, each on the kit's bond pad, whose only
metal is TopMetal2. No signal wire runs above Metal5, which the project's
own check (``make check-signal-layers``) shows on the same layout.

``drc``, seven rules::

  fail rule/GFil.j: 43314 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
  fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2212.92, 820.17) ...
  fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
  fail rule/M2Fil.h: 5, rule/M3Fil.h: 6, rule/M4Fil.h: 3 (coverage under 25% in 800 um windows)
  fail rule/M3.b: 3 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.' at (2212.94, 820.17) ...

GFil.j and the coverage rules come from the GDS step's own fill, which
leaves poly fill without end caps over active fill and too little metal
fill in the core. The six spacing markers stand at x = 2212.9 um on the
east side. ``record`` failed because runs/signoff.csv had no row yet.
