===================================================
g01: the project's own checks on the routed netlist
===================================================

The target checks and gate-level simulations that the sign-off command
does not make, run on a clean clone of commit 568532c after
``make layout THREADS=8`` (5 min 36 s), with ``make targets``,
``make check-signal-layers``, ``make reset-xcheck``, ``make scan-shift``
and ``make mbist-netlist``. Every one passed.

=================================== ============ ============
figure                              measured     limit
=================================== ============ ============
skew, worst domain or shift group   0.294 ns     0.6 ns
insertion from the clock pad        2.653 ns     3.5 ns
hold buffers                        3.44%        8%
chain lengths, 1,243 to 1,287       3.54%        5%
signal routes above Metal5          0            0
=================================== ============ ============

The reset simulation, four-state from unknown, held ``rst_n`` low for four
ring cycles and found every control output known 0.2 ns after it fell,
then read ``ID`` as 4d520c01. The scan simulation flushed 1,749 bits
through the eight chains, loaded all 10,147 scan flops, captured once
(2,789 flops changed, as the netlist computes them; 66 took an unknown
from a memory output and are counted, not failed) and unloaded every bit
with no error, in 2,775 frames at 30 MHz with slot 0 on the first edge.
MBIST on the final netlist ended after 5,162 core cycles with fail low.

The scan simulation had failed on the routed netlist of the layout before
commit 59e00d5, where slot 0 fell on the third core edge after ``rst_n``
rose while the test-mode note puts it on the first: every chain behaved
one flop short and 3,479 flops captured on the wrong edge. The stagger
counter's reset value was changed from 1 to 3.

Not checked: the simulations run without delays, so the 13 ns and
18.4 ns tester windows and the 25 ns group-crossing setup are left to
static timing, and no chain in this layout crosses groups, so the
later-group crossing case is not exercised.
