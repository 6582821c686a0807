==========================================
e05: release 1.4 ECO on the 1.3 layout
==========================================

Release 1.4 replaces the refinement unit and the report filter of release
1.3 (patches 8 and 9 of ``eco/``, with the first pass's later stages at
chips 48 and 96, run record v02) as an ECO on the routed release 1.3
layout. All attempts ran in one checkout with ``make RELEASE=1.4
START=built THREADS=8``, on the 1.3 layout that ``make RELEASE=1.3 eco``
rebuilt from the tree in the same checkout. A fresh layout of the patched
RTL would start at 57% utilization at the frozen outline (run record e04),
so the ECO keeps release 1.0's floorplan.

Netlist
-------

``scripts/cone_patch.py`` cuts the 1.3 netlist (56,180 cells) and
synthesis of the patched RTL (45,655 cells) at registers, clock gates,
memories and pads. 561 registers of the new netlist that release 1.3's
ECO had given a clock gate take their start names under their other type
suffix. The list removes the old units' 2,359 cut points and every start
cell that only they loaded, adds 3,182 new registers and gates, 13,347
copied cells and 1,685 tie cells, and moves 1,570 pins of kept cells. The
first list left the correlator lanes in their 1.3 shift groups, and the
proof of its netlist against the patched RTL was inconclusive on exactly
their 612 flops::

  diagnosis: points that differ, with registers paired by name or behaviour (612): _6037_[0]:clock, ...
  diagnosis: suspect: u_core.u_correlator.gen_lane[8].u_lane.result_i[0]$_DFF_PN0_ (sg13g2_sdfrbpq_1) net at its clock

With the lanes' clock pins moved to their new groups' lane gates, the
proof passed::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
  (not paired one to one), assuming inputs held at constants: scan_en=0

Chain 5 lost every flop, since it held only refinement flops; its 1,476
new flops are spliced in from its scan input. The start layout's scan
enable nets had too few free loads, so 276 new ``sg13g2_buf_2`` enable
buffers carry the rest.

Clock tree
----------

The clock stage of release 1.1, which hangs new flops on free loads of the
nearest leaves and new leaves on free loads of their parents, could not
serve group 2: the removed flops took every flop from its leaves. With
idle leaves and their parents counted free, its new flops arrived from
1.75 to 4.67 ns by the placement estimate, against 2.74 to 3.01 ns for
the kept flops, and repair added 5,334 hold buffers with setup at 0.000 ns
(design review D7). Building all four groups' trees anew gave groups 0, 1
and 3 latencies of 2.6 to 6.3 ns with slews up to 6.4 ns at registers, so
only group 2's tree is rebuilt: the tree builder first builds a tree under
each new gate, then group 2's tree from its gate, which counts those trees
when it balances. Hanging the other groups' seven new filter gates in the
same stage, while their groups' new flops still loaded the roots, left
their flops up to 4.06 ns, so the hang stage runs after the clock stage.

=============== ================ ================ ================
flops           group 2 on the   group 2 rebuilt, final form
(placement      1.1 clock stage  gates hung in
estimate, ns)                    the tree stage
=============== ================ ================ ================
refinement      1.75 to 4.67     2.70 to 3.84     2.88 to 3.09
report filter   2.80 to 5.03     2.76 to 4.06     2.80 to 3.31
kept flops      2.74 to 3.01     2.74 to 3.01     2.74 to 3.01
hold buffers    5,334            not run          15
=============== ================ ================ ================

Stages
------

================ ==================== ================================
stage            setup, hold (ns)     notes
================ ==================== ================================
repair           +0.642, -0.028       placement estimate; 13 hold
                                      buffers; the misses are on kept
                                      cells of the moved lanes
global route     +0.692, +0.003       21 gcells over capacity
final            +0.685, +0.014       the router's extraction; 0 DRC
                                      markers, 0 antenna violations
================ ==================== ================================

The final stage counted 20,626 cells added (385,990 um2), 13,299 start
cells removed, none moved, and chains of 1,461 to 1,477 flops.

Sign-off
--------

The first sign-off of the routed layout failed on slew at the scan-enable
pins of 37 of group 2's new gates (2.747 ns at the slow corner, against
2.507), whose driver repair had left alone because the tree stage had
locked the gates. Its frozen check counted 108 rebuilt tree buffers, which
keep the names of the buffers they replace, as moved cells. With both
mended, the second sign-off failed electrical on one pin::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_raw_buffer.gen_macro[7].u_sram.u_macro/A_ADDR[0] 0.6265 ns (at most 0.5952)

The router's extraction gives that pin 0.568 ns, so the flow's own checks
pass it. The pin is driven by a copied ``sg13g2_o21ai_1`` over the wire
to the macro. A repair round on the routed layout's own parasitics, with a
slew margin of 15%, now follows the route (stage ``swap_eco``); it added
one buffer elsewhere and left this net as it was, and the closing run f12
read the pin at 0.627 ns again. The second sign-off's other failures:

::

  fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 800.00) in mauchline_rx, (1600.00, 1200.00) in mauchline_rx
  fail cells_moved: 1559 (at most 0)
  fail cells_resized: 104 (at most 0)
  fail power_mw: 55.606 (at most 55)

A window count on the GDS puts Metal2 at 21.7% to 24.2% in the 800 um
windows between x = 1,000 and 2,000 um and y = 400 and 1,600 um, where the
new logic took the sites of fill cells; Metal2 fill keeps 1 um from every
transistor, so the standard cells leave it no room. Refilling the ECO's
region with 1 um squares raised those windows by about one point, not
enough. The moved cells are new registers that keep the RTL names of the
registers they replace, and the resized ones rebuilt tree buffers that the
tree builder named after the buffers they replace; the latter now get a
suffix. The power rests on an own goal of 55.0 mW that estimated the new
refinement at 1 mW; the workload refines in about twice as many cycles a
burst.

Not done
--------

The address pin's slew, the Metal2 coverage, the power goal and the skew
of 0.618 ns (run record f12) are open. A fix of the first needs the repair
to read sign-off's parasitics or a buffer at the macro pin; of the second,
new cells spread over more of the core; of the third, fewer ungated flops
in the new refinement. The ECO's registers could keep the start cells
where the names match, instead of replacing them, which would also leave
the moved-cell goal at 0.
