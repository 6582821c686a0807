Mauchline-RX integration notes
==============================

Mauchline-RX is delivered as a complete padded die in IHP SG13G2, with a
seal ring and fill. It has 55 pads and four corner cells, and no other
connection. Its ports and registers are given in the Mauchline-RX
interface, and its test access in the Mauchline-RX test-mode note. Every
figure below names the layout run that it comes from. Run f09 is the
closing run of the three releases, a clean build and whole sign-off of
commit 82fe5e4 (run record f09, closing run), which built release 1.0
from the tree, release 1.1 as an ECO on it and release 1.2 as an ECO on
1.1, and ran the project's own checks on the three layouts. Its 1.0 and
1.1 layouts are byte for byte those of f04 and f08, and of f07 and f08,
so their figures hold too. Releases 1.1 and 1.2 keep 1.0's die, pads and
placement, so figures of the outline and the pads hold for all three. The
delivered release is 1.2, whose views are built with ``make RELEASE=1.2
handoff``.

Die
---

The outline was frozen with the RTL and is set in ``flow/settings.tcl``.
The Mauchline-RX floorplan, section Core and die, derives it.

============================== =====================================================
item                           value
============================== =====================================================
die                            2,533.44 x 2,540.16 µm, 6.435 mm² (goal at most
                               6.44 mm²)
core                           1,859.52 x 1,859.76 µm, lower left corner at
                               (336.96, 340.20) µm
pad cells                      80 µm wide, 180 µm deep, outside the core ring
bond pads                      70 x 70 µm on TopMetal2, one outside each pad cell,
                               centred about 105 µm inside the die edge
pad pitch (f04, f09)           west 132 µm, north 123 µm, east 180 µm, south 116 µm
keep-out                       (1,796.48, 1,799.96) to (2,196.48, 2,199.96) µm
============================== =====================================================

Coordinates count from the die's lower left corner. The keep-out is a
400 µm square at the north-east corner of the core, held clear for the
process monitor of the next revision. It holds no row, no cell and no
signal wire, and only the TopMetal1 and TopMetal2 straps of the power grid
cross it. ``make handoff-views`` runs the floorplan check on the final DEF,
which passed on f04, f08 and f09 with the keep-out empty.

Pads
----

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. Supply pads are
sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss,
and the corners sg13g2_Corner. Every side carries one pad of each supply,
and the south side a second VDD and VSS pair.

====== ================================================= ===========================
side   signal pads                                       supply pads
====== ================================================= ===========================
west   ``clk_sample``, ``smp_frame``, ``smp_data[7:0]``  VDD, VSS, IOVDD, IOVSS
east   ``clk_ring``, ``ring_rx_frame``,                  VDD, VSS, IOVDD, IOVSS
       ``ring_rx_data``, ``ring_tx_frame``,
       ``ring_tx_data``, ``irq``
north  ``scan_in[7:0]``, ``scan_en``, ``test_mode[1:0]`` VDD, VSS, IOVDD, IOVSS
south  ``clk_core``, ``rst_n``, ``scan_out[7:0]``        2 VDD, 2 VSS, IOVDD, IOVSS
====== ================================================= ===========================

The pad-order and pinout file (``mauchline_rx_pinout.csv``) is the
reference for the package and the board. The flow reads it from the final
database by query, and ``scripts/check_pinout.py`` holds it to the pad
plan above (counts, sides, cells, bond pads and spacing). Pads are
numbered from south to north on the west and east sides and from west to
east on the north and south sides. The order itself is given in the
Mauchline-RX floorplan, section Pads.

=============== ==============================================================
column          content
=============== ==============================================================
``side``        west, north, east or south, or the corner (such as north-east)
``order``       position along the side, from 1
``pad``         instance of the pad cell
``cell``        pad cell master
``port``        top-level port, or the supply net of a supply pad
``pad_x_um``,   centre of the pad cell
``pad_y_um``
``bond_x_um``,  centre of the bond pad, empty for a corner
``bond_y_um``
=============== ==============================================================

Supplies
--------

======= ======== =============================== =============================
supply  pads     nominal                         timed at
======= ======== =============================== =============================
VDD     5        1.2 V, core logic and SRAMs     1.08 V slow, 1.32 V fast
VSS     5        0 V, core
IOVDD   4        3.3 V, pad drivers and inputs   3.0 V slow, 3.6 V fast
IOVSS   4        0 V, pad ring
======= ======== =============================== =============================

Signal pads swing between IOVSS and IOVDD. The core grid is signed off for
a static drop of at most 1.6% of 1.2 V on each rail at the power of each
workload, which is the specification's 2% at 1.25 times that power. The
drop is measured from the core supply pads, so the package and board must
hold VDD at the pads within the range above.

================== ========== ========== ============== ============== =====
workload           power      clock      VDD drop       VSS drop       run
================== ========== ========== ============== ============== =====
functional peak    62.25 mW   15.53 mW   0.55%, 6.57 mV 0.54%, 6.50 mV f08
shift              53.65 mW   8.63 mW    0.43%, 5.20 mV 0.38%, 4.51 mV f08
================== ========== ========== ============== ============== =====

Power is taken at the typical corner with the testbench's activity of each
workload, and the SRAMs' power comes from their typical Liberty, so these
figures are estimates. Release 1.0 drew 55.86 mW and 50.49 mW with at
most 0.50% and 0.40% of drop (f04); the report filter's 807 flops and
their clock add the difference. Capture and MBIST have no IR figure. The
specification names two workloads for the drop, and only those two were
simulated for power. Capture pulses every group once in a pattern of more
than a thousand shift frames, so over a pattern its average current is
that of shift, while its peak, with all four groups on one edge, is a
dynamic drop that a static analysis does not show. MBIST enables every
macro on every core cycle of the test while the search is stopped, and
its power has not been measured.

Clocks
------

The three clocks are asynchronous to each other and need no phase
relation. Each is timed with a 50% duty cycle, 0.25 ns of setup
uncertainty, which must cover the source's jitter, and 0.05 ns of hold
uncertainty. The die has no PLL or divider. Every clock must run while
``rst_n`` is low, because each domain leaves reset through its own
synchronizer.

============== ========= ============================= ===== ======================================
clock          frequency source                        pad   port timing against its edge at the pin
============== ========= ============================= ===== ======================================
``clk_core``   120 MHz   board oscillator, or the      south none in func and mbist
                         tester in shift and capture
``clk_sample`` 20 MHz    forwarded by the front end    west  ``smp_frame`` and ``smp_data`` valid
                         with the sample bus                 from 22 ns after the rising edge until
                                                             2 ns after the next one
``clk_ring``   10 MHz    the host's ring               east  ring inputs valid from 40 ns after the
                                                             rising edge until the next one, ring
                                                             outputs and ``irq`` valid 45 ns before
                                                             the next one
============== ========= ============================= ===== ======================================

The clock trees reach their registers at most 2.775 ns after the clock pad
with a skew of at most 0.560 ns (f08; 2.460 ns and 0.265 ns in 1.0, f04).
The report filter's flops hang from the nearest leaf buffers of the 1.0
trees, which is what widened the skew. The host samples the ring outputs
on the rising edge of ``clk_ring`` after the one that launched them.

Reset
-----

``rst_n`` is asynchronous and active low. It must stay low for the
minimum length that the Mauchline-RX interface, section Resets, gives,
four ``clk_ring`` cycles (400 ns), with all three clocks running, both at
power-up and later. The first ring packet after it, and the first access
to a core register, must wait as that section states. The replica memory
holds unknown values after power-up and must be loaded before the search
starts. In shift and capture the tester holds ``rst_n`` high.

Board load and port timing
--------------------------

Every output is timed into 10 pF, and every input is timed as driven by a
buffer of the strength of sg13g2_buf_8. An sg13g2_IOPadOut16mA output takes
4.72 ns into 10 pF at the slow corner (f04, ``ring_tx_data``; the pads
are those of 1.0). Its Liberty
limit of 2.1 pF lies below the board load, while its delay tables reach
15 pF, so the output pads are held to the tables' range. Budgets are
measured at the pins against the rising edge of the named clock at its
pin. The slack is the worst over each group of ports in the hand-off
timing reports of f08, at the slow corner for setup and at the fast corner
for hold.

==================================== ============== =============== ================================== ================ ================
ports                                clock          modes           budget                             slack (f08)      slack (f04)
==================================== ============== =============== ================================== ================ ================
``smp_frame``, ``smp_data``          ``clk_sample`` func, mbist     input, 22 ns max, 2 ns min         16.52, 3.58 ns   16.57, 3.57 ns
``ring_rx_frame``, ``ring_rx_data``  ``clk_ring``   func, mbist     input, 40 ns max, 0 ns min         46.41, 1.72 ns   46.46, 1.72 ns
``ring_tx_frame``, ``ring_tx_data``, ``clk_ring``   func, mbist     output, 45 ns max, 0 ns min        46.77, 2.33 ns   46.86, 2.29 ns
``irq``
``scan_out[1:0]``                    ``clk_ring``   mbist           output, 45 ns max, 0 ns min        46.31, 2.54 ns   46.32, 2.53 ns
``scan_in``, sample bus, ring        group clock    shift, capture  input, 13 ns max of 33.333 ns      6.50, 0.12 ns    6.55, 0.11 ns
inputs
``scan_out``, ring outputs, ``irq``  group clock    shift, capture  output, 15 ns max of 33.333 ns     7.13, 2.25 ns    7.13, 2.21 ns
==================================== ============== =============== ================================== ================ ================

The scan budgets count from the ``clk_core`` edge at its pin, and the
Mauchline-RX timing constraints, section Ports, explain the 1.5 ns that
they keep in hand for the group clocks. The test-mode note gives them for
the tester.

Hand-off views
--------------

Every view is built by the Makefile from a final database and written
beside it. The delivered release 1.1 is built with ``RELEASE=1.1``, from
``build/eco/layout/final.odb`` into ``build/eco/handoff``. Without it the
same targets build release 1.0's views from ``build/layout/final.odb``
into ``build/handoff``. None of them is kept in the repository. ``make
RELEASE=1.1 handoff`` builds both layouts to GDS and then runs
``handoff-views`` and ``handoff-timing``. The timing and IR reports read
the sign-off runs of the same final layout, so ``handoff-timing``,
``handoff-ir`` and ``handoff-record RUN=NAME`` are run again after ``make
signoff``, which runs them for release 1.1. The record target writes
short excerpts of the reports to ``runs/NAME_timing.txt`` and
``runs/NAME_ir.txt``. The views below were written by these targets on
release 1.1's layout in run f08.

================= ===================================== ========================= =====
view              file                                  make target               run
================= ===================================== ========================= =====
GDS               ``mauchline_rx.gds``, with seal ring  ``gds``, copied by        f08
                  and fill                              ``handoff-views``
LEF               ``mauchline_rx.lef``, abstract of     ``handoff-views``         f08
                  the die with the bond pads as pins
netlist           ``mauchline_rx.v``, final Verilog     ``handoff-views``         f08
SPEF              ``mauchline_rx_CORNER.spef``          ``handoff-views``         f08
Liberty           ``mauchline_rx_CORNER.lib``, func     ``handoff-views``         f08
                  mode, one session a corner
SDC               ``mauchline_rx_MODE.sdc``             ``handoff-views``         f08
pad order         ``mauchline_rx_pinout.csv``           ``handoff-views``,        f08
                                                        ``check-pinout``
timing reports    ``reports/timing_*``                  ``handoff-timing``        f08
IR reports        ``reports/ir_functional.rpt``,        ``handoff-ir``            f08
                  ``reports/ir_shift.rpt``
================= ===================================== ========================= =====

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``,
and MODE is ``func``, ``shift``, ``capture`` or ``mbist``. Each Liberty
view is written in a session that holds only its own corner's libraries,
because with several corners loaded the fast view takes the slow corner's
delays and hides hold misses. It is written from a copy of the
functional constraints without the board driver, so that no arc of the
model can hold the driver's delay, which the board's own timing adds
again. On f04 the slow model came out the same with and without the
driver. The written SDC files keep the driver, since it is the board's.

The extraction rules hold one model. The typical SPEF is that extraction,
and the slow and fast files scale its capacitance by 1.12 and 0.88, the
max and min RC corners at which sign-off times the die. The router's
extraction reads more wire capacitance than the sign-off's (597 pF
against 522 pF at nominal, summed over the nets of the two typical SPEF
files of f08; 479 pF against 404 pF on f04), so the hand-off SPEF is
pessimistic. With the hand-off SPEF the timing reports give +0.562 ns of
functional setup slack at the slow corner, where the sign-off run's own
parasitics give +0.662 ns (on f04 +0.805 ns against +0.866 ns). The
reports read the sign-off run's parasitics wherever that run judged the
same final DEF.

The timing reports time all four modes in one session a corner, at the
slow and fast corners, with the kit's Liberty files as synthesis and the
layout read them. Sign-off times the same layout with its platform's
copies of the standard cells, an earlier revision (0.1.3 against the
kit's 0.1.4) that collapses each input capacitance range onto its nominal
value, so it loads late paths less and early paths more than the kit's
files do (run record h01). The timing reports are therefore the figures
for chip integration: +0.662 ns of functional setup at the slow corner,
on the refinement's loop filter (``position[1]`` to ``position[25]``),
and +0.050 ns of hold at the fast corner, where sign-off reads +0.893 ns
and +0.072 ns. Both sets pass. In release 1.0 the same library gap stood
on the loop filter's path, which was not yet the worst, so the reports and
sign-off differed by only 0.027 ns on the raw-buffer macro path.

============================================= ===========================================
report                                        content
============================================= ===========================================
``timing_CORNER_summary.rpt``                 setup and hold slack, total negative slack
                                              and failing endpoints of every mode
``timing_MODE_CORNER_paths.rpt``              the ten worst setup and hold paths of each
                                              clock group, with slew, load and fanout
``timing_MODE_CORNER_ports.rpt``              each port's clock, delays and worst slack,
                                              and at outputs the latest and earliest
                                              change after the launching edge
``timing_CORNER_mode_pins.rpt``               time from the ``scan_en`` and
                                              ``test_mode`` pads to their last load
``ir_functional.rpt``, ``ir_shift.rpt``       power by group, the sign-off IR items, each
                                              rail's drop and its ten worst 100 µm tiles
============================================= ===========================================

Release 1.1
-----------

Release 1.1 adds the report filter (Mauchline-RX specification, section
Report filter) and was laid out as a functional ECO on the release 1.0
layout. Pads, pin shapes, pad order and outline are those of 1.0, and the
sign-off's frozen check holds them to the 1.0 final DEF, so a board or
package drawn for 1.0 takes 1.1 unchanged. What the host sees changes:

* A report reaches the report queue only after the search of its channel
  has passed 766 raw samples beyond its start, about 3.2 ms later than in
  1.0 at the customer's rate, and reports of different channels can reach
  it out of arrival order.
* A report that a detection of the same channel at least twice as strong,
  256 to 510 samples after its start, marks as a correlation sidelobe is
  never queued and not counted.
* Sidelobes of other codes nearer than 128 hypotheses to a strong burst
  are left to the fraction test, which removes all that the survey found
  at ``CONTROL.fraction`` = 1 and passes many at 3. The host should set
  f = 1 (Mauchline-RX design review, V8).

Status
------

Release 1.1 is signed off. Run f08 built it from a clean checkout of
commit f1b1e38 with ``make signoff``: it built release 1.0 from the tree,
ran the ECO on that layout to GDS and gave SIGNOFF PASS for the ECO's own
configuration, the frozen check and the ECO's goals among it, and every
one of the project's own scripts passed on it in the same command. The
shift workload's power and IR run passed both of its checks. The views
above are those of f08. The release runs rel3 then applied the release
bars to both layouts and passed (run record rel3).

Release 1.0 was signed off by run f04 from commit 2465df2, where its RTL
was frozen at 12 dilations, and by the release run rel1 on that layout
(run records f04 and rel1). In f08 its configuration passed again on the
layout that the tree builds, whose final DEF is f04's, while the bench
check with the kit's SRAM models, written after the freeze, failed on its
``silence`` run in four states (run record f08). It differs from the earlier freeze (commit
3b7dc2c) in the accuracy of the refinement loop, in fixes for the
testbench's findings and in its assertions. Release 1.1 changes the RTL
after that freeze, for design review V1, by the report filter, the peak
detector outputs that feed it and the wiring between them in ``rx_core``.
