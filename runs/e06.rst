==============================================================
e06: release 1.4 ECO rebuilt for the misses of closing run f12
==============================================================

Closing run f12 judged release 1.4's ECO (run record f12) and failed it on
Metal2 coverage, one SRAM pin's slew, the power goal and the goals on
moved and resized start cells, and the project's skew check read 0.618 ns
against 0.6 ns. This record covers the changes made for each, on the RTL
of patches 1 to 12 (the lag rule of run record v03 and the refinement's
busy gate). The layouts were built with ``make RELEASE=1.4 THREADS=8
layout`` in a working checkout and judged with ``signoff run
signoff/mauchline_rx_r14.toml --only power,timing,electrical,frozen,goals,
clocks`` (quick) before the closing run.

Moved and resized start cells
-----------------------------

The ECO removed every register of the refinement unit and the report
filter and placed the new netlist's registers anew, and 1,559 of them
carry a removed register's name, which the goals count as moved start
cells. The place stage now puts each new flop or clock gate that has a
start cell's name, and the same cell in any drive strength, at that
cell's master, place and orientation, and locks it like the start layout.
1,426 cells were kept so at first; 28 more differed from their start cell
only in drive strength::

  u_core.u_report_filter.seen_start\[1\]$_DFF_P_ sg13g2_sdfrbpq_2 -> sg13g2_sdfrbpq_1

and now take the start cell's, 1,454 in all. Repair may buffer their pins
but changes no flop's or gate's master. The final stage counts no moved
start cell, and sign-off's frozen check passed in the quick run.

Keeping the registers in place also tightened the clock tree: by the
router's own extraction the core domain's skew fell from 0.583 ns on the
first rebuild to 0.439 ns.

SRAM pin slew and a constant net
--------------------------------

repair_design judges a net's slew at its driver, so a long new wire to a
raw-buffer address pin kept its slew at the pin. The post-route round now
puts an ``sg13g2_buf_4`` beside every SRAM input pin of a new net whose
slew by the router's extraction exceeds 0.45 ns (seven pins on the first
rebuild, three on the last, from 0.46 to 0.70 ns). The quick sign-off run
on the first rebuild passed every SRAM pin but failed 36 other pins::

  fail slew/func/slow_1p08V_125C: 36 pins over; worst u_core.u_refinement.u_code_store.g_code[0].g_word[3].u_gate.u_cell/SCE 2.915 ns (at most 2.507)

One ``sg13g2_and2_1`` drives the test enable of 35 of the refinement's
clock gates. The modes' case analysis holds that net constant, so the
router's timing gave it no slew and repair left it. The post-route round
now splits every new non-clock net with more than eight loads into groups
of loads by position, each behind an ``sg13g2_buf_2``; that net got five.

Metal2 coverage
---------------

The new cells take most runs of filler cells over the ECO's region, and
Metal2 fill keeps 1 um from any transistor, so 1 um tiles found little
room. By the project's own measure of the GDS (Metal2 and its fill over
800 um windows on a 400 um step), the window from (1200, 800) to (2000,
1600) um held 22.6% on the f12 layout, of it 13.1% wiring and 9.6% fill,
against 25.7% in release 1.3. In the ECO's region the GDS now fills Metal2
with the free area itself, less anything under 1 um wide, cut on a
5.45 um grid into pieces of at most 5 um, and drops the pieces that end
too narrow or too close (288 spacing and 332 width cases in that window).
The window then holds 35.5%, and no window of the die is below 35% but a
partial one at the top right corner, which release 1.3 has as well.

Power
-----

The refinement's datapath pipelines (``taps``, ``fraction``, the Farrow
resampler, both magnitude estimators) and the loop filter, 423 flops,
clocked on every core edge in release 1.4's RTL. Patch 12 puts them
behind one clock gate enabled while the unit is not idle. The quick run
on the first rebuild read 53.89 mW at the functional peak, against 55.61
mW in f12 and the goal of 55.0 mW::

  power pass total 53.89 mW on the run test=workload +fast_ring_ns=100, mode func, corner typ_1p20V_25C

of it 13.64 mW in the clock network and 22.13 mW in sequential cells.

The same quick run counted 28 start cells moved and 28 resized, the 28
registers that differed from their start cells in drive strength, which
led to the last rebuild's change above, and its frozen check passed with
18,970 cells added, 13,400 removed and 39,231 nets rerouted.

Results
-------

============================ ============== ==================== ====================
item                         f12            first rebuild        last rebuild
============================ ============== ==================== ====================
kept registers and gates     0              1,426                1,454
start cells moved (final     0 by the stage 0                    0
stage)                       (1,559 goals)
setup, func slow (router's   +0.033         +0.485               +0.568
extraction; f12 sign-off's)
hold, fast                   +0.011         +0.017               +0.017
skew, core domain            0.618          0.583                0.439
SRAM pins buffered           0              7                    3
fanout buffers               0              0                    5
Metal2 in worst window       22.6% (own)    35.4% (own)          35.5% (own)
power at the functional peak 55.61 mW       53.89 mW (quick)     53.51 mW (f13)
start cells moved, resized   1,559, 104     28, 28 (quick)       0, 0 (f13)
(sign-off's goals)
============================ ============== ==================== ====================

The last rebuild's layout is the one that the closing run f13 rebuilt
from a clean checkout and judged (run record f13).
