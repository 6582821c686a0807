Mauchline-RX integration notes
==============================

Mauchline-RX is delivered as a complete padded die in IHP SG13G2, with a
seal ring and fill. It has 55 pads and four corner cells, and no other
connection. Its ports and registers are given in the Mauchline-RX
interface, and its test access in the Mauchline-RX test-mode note. Every
figure below names the layout run that it comes from. The delivered
release is 1.4, laid out as an ECO on the routed release 1.3 layout. It
replaces the refinement unit and the report filter, and keeps the die,
pads, pin order, ports, registers and modes of 1.3. Run f13 is its closing
run, a clean build and whole sign-off of commit 59b79cf (run record f13).
Release 1.3 puts 33 more sets of enable-loaded core registers, 709 flops,
behind clock gates of their own, as an ECO on the routed release 1.2
layout. Run f10 is the closing run of the four earlier releases, a clean build
and whole sign-off of commit 66c29fe, which built release 1.0 from the
tree and releases 1.1, 1.2 and 1.3 each as an ECO on the one before, and
ran the project's own checks on the four layouts. Its 1.0, 1.1 and 1.2
layouts are byte for byte those of f09 (and of f04 and f08 for 1.0, f05
to f08 for 1.1), and its 1.3 layout is that of run s02 (run record s01),
so the figures of those runs hold too. Releases 1.1 to 1.3 keep 1.0's
die, pads and placement, so figures of the outline and the pads hold for
all four. The views of release 1.3 are built with ``make RELEASE=1.3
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
pad pitch (f04, f09, f10)      west 132 µm, north 123 µm, east 180 µm, south 116 µm
keep-out                       (1,796.48, 1,799.96) to (2,196.48, 2,199.96) µm
============================== =====================================================

Coordinates count from the die's lower left corner. The keep-out is a
400 µm square at the north-east corner of the core, held clear for the
process monitor of the next revision. It holds no row, no cell and no
signal wire, and only the TopMetal1 and TopMetal2 straps of the power grid
cross it. ``make handoff-views`` runs the floorplan check on the final DEF,
which passed on f04, f08, f09 and f10 with the keep-out empty.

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

================== ======= ========== ========== ============== ============== =====
workload           release power      clock      VDD drop       VSS drop       run
================== ======= ========== ========== ============== ============== =====
functional peak    1.4     53.51 mW   13.27 mW   0.47%, 5.67 mV 0.49%, 5.89 mV f13
shift              1.4     59.33 mW   12.86 mW   0.50%, 5.98 mV 0.42%, 5.04 mV f13
functional peak    1.3     53.94 mW   13.64 mW   0.48%, 5.74 mV 0.49%, 5.92 mV f10
shift              1.3     54.34 mW   9.23 mW    0.44%, 5.30 mV 0.38%, 4.58 mV f10
functional peak    1.2     57.43 mW   13.94 mW   0.51%, 6.10 mV 0.51%, 6.17 mV f09
shift              1.2     54.05 mW   8.92 mW    0.44%, 5.24 mV 0.38%, 4.56 mV f09
================== ======= ========== ========== ============== ============== =====

Power is taken at the typical corner with the testbench's activity of each
workload, and the SRAMs' power comes from their typical Liberty, so these
figures are estimates. Release 1.0 drew 56.43 mW and 50.90 mW with at
most 0.51% and 0.40% of drop, and release 1.1 drew 62.86 mW and
54.11 mW with at most 0.55% and 0.44% (f09, and the same in f10). The
report filter's 807 flops and their clock add the difference to 1.0. The
clock gates of release 1.2 take 5.43 mW of it back in the functional
workload, and those of release 1.3 a further 3.50 mW. Release 1.4's
refinement adds about 800 flops, and its busy gate stops 423 of them while
the unit is idle. The sign-off's
power analysis counts each flop's clock-pin energy about 1.7 times (run
record h02), so every figure here is pessimistic by about the clock pins'
share.

Capture and MBIST have no IR figure. The specification names two
workloads for the drop, and only those two were simulated for power.
Capture pulses every group once in a pattern of more than a thousand shift
frames, so over a pattern its average current is that of shift, while its
peak, with all four groups on one edge, is a dynamic drop that a static
analysis does not show. MBIST enables every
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

In release 1.4 the clock trees reach their registers at most 2.653 ns
after the clock pad with a skew of at most 0.439 ns within each domain
and shift group, as the project's skew script reads the final latency
report (f13). Sign-off's clock check reads 0.347 ns on the same layout
(f13). Release 1.3 reads 2.641 ns and 0.396 ns, and sign-off 0.345 ns
(f10). Release 1.2 reads
2.620 ns and 0.365 ns (f09), and release 1.0 2.460 ns and 0.265 ns (f04
and f09). Release 1.1 hung the report filter's flops from the nearest
leaf buffers of the 1.0 trees, which widened its skew to 0.560 ns. In
release 1.2 the filter's eight clock gates and the rest of the 1.1 branch
take their clock through feeder buffers beside the group trees, and a
balance stage on a trial route moves them between tree nets to hold the
skew under the release's own bound of 0.40 ns. Release 1.3 hangs its 33
gates on the group trees in the same way, through feeders of
``sg13g2_buf_4``, under the same bound. The host samples the ring outputs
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
4.72 ns into 10 pF at the slow corner (f10, ``ring_tx_data``, as on f04
and f09, since the pads are those of 1.0). Its Liberty
limit of 2.1 pF lies below the board load, while its delay tables reach
15 pF, so the output pads are held to the tables' range. Budgets are
measured at the pins against the rising edge of the named clock at its
pin. The slack is the worst over each group of ports in the hand-off
timing reports, setup at the slow corner and hold at the fast corner, for
release 1.3 in f10, release 1.2 in f09 and release 1.0 in f04.

==================================== ============== =============== ================================== ================ ================ ================
ports                                clock          modes           budget                             slack 1.3 (f10)  slack 1.2 (f09)  slack 1.0 (f04)
==================================== ============== =============== ================================== ================ ================ ================
``smp_frame``, ``smp_data``          ``clk_sample`` func, mbist     input, 22 ns max, 2 ns min         16.53, 3.57 ns   16.53, 3.57 ns   16.57, 3.57 ns
``ring_rx_frame``, ``ring_rx_data``  ``clk_ring``   func, mbist     input, 40 ns max, 0 ns min         46.39, 1.72 ns   46.42, 1.72 ns   46.46, 1.72 ns
``ring_tx_frame``, ``ring_tx_data``, ``clk_ring``   func, mbist     output, 45 ns max, 0 ns min        46.79, 2.32 ns   46.80, 2.32 ns   46.86, 2.29 ns
``irq``
``scan_out[1:0]``                    ``clk_ring``   mbist           output, 45 ns max, 0 ns min        46.30, 2.54 ns   46.31, 2.54 ns   46.32, 2.53 ns
``scan_in``, sample bus, ring        group clock    shift, capture  input, 13 ns max of 33.333 ns      6.51, 0.11 ns    6.55, 0.11 ns    6.55, 0.11 ns
inputs
``scan_out``, ring outputs, ``irq``  group clock    shift, capture  output, 15 ns max of 33.333 ns     7.06, 2.25 ns    7.06, 2.25 ns    7.13, 2.21 ns
==================================== ============== =============== ================================== ================ ================ ================

The scan budgets count from the ``clk_core`` edge at its pin, and the
Mauchline-RX timing constraints, section Ports, explain the 1.5 ns that
they keep in hand for the group clocks. The test-mode note gives them for
the tester.

Hand-off views
--------------

Every view is built by the Makefile from a final database and written
beside it. The delivered release 1.4 is built with ``RELEASE=1.4``, from
``build/r14/layout/final.odb`` into ``build/r14/handoff``. With
``RELEASE=1.3``, ``RELEASE=1.2`` and ``RELEASE=1.1`` the same targets
build the views of those releases into ``build/eco3/handoff``,
``build/eco2/handoff`` and ``build/eco/handoff``, and
without ``RELEASE`` release 1.0's into ``build/handoff``. None of them is
kept in the repository. ``make RELEASE=1.4 handoff`` brings the 1.0 to
1.3 layouts that it starts from up to date, builds release 1.4's layout to
GDS and then runs ``handoff-views`` and ``handoff-timing``. The timing and
IR reports read the sign-off runs of the same final layout, so ``make
RELEASE=1.4 handoff-timing handoff-ir`` is run after the sign-off. ``make
signoff`` runs it at its end, as it did in f13. ``make RELEASE=1.4
handoff-record RUN=NAME`` then writes short excerpts of the reports to
``runs/NAME_timing.txt`` and ``runs/NAME_ir.txt``.

The views of release 1.4 were written the same way in run f13, with the
same LEF and pad-order file as release 1.3's, and the pinout check passed on its pad-order file. The views below
were written on release 1.3's layout in run f10, by
``handoff-views`` among the release's own checks and by ``handoff-timing``
and ``handoff-ir`` at the end of ``make signoff``. Beside them each
session leaves its log (``CORNER.log``, ``design.log`` and
``reports/timing_CORNER.log``). The LEF and the pad-order file of f10 are
byte for byte the same for the four releases and the same as f09's.

================= ===================================== ========================= =====
view              file                                  make target               run
================= ===================================== ========================= =====
GDS               ``mauchline_rx.gds``, with seal ring  ``gds``, copied by        f10
                  and fill                              ``handoff-views``
LEF               ``mauchline_rx.lef``, abstract of     ``handoff-views``         f10
                  the die with the bond pads as pins
netlist           ``mauchline_rx.v``, final Verilog     ``handoff-views``         f10
SPEF              ``mauchline_rx_CORNER.spef``          ``handoff-views``         f10
Liberty           ``mauchline_rx_CORNER.lib``, func     ``handoff-views``         f10
                  mode, one session a corner
SDC               ``mauchline_rx_MODE.sdc``             ``handoff-views``         f10
pad order         ``mauchline_rx_pinout.csv``           ``handoff-views``,        f10
                                                        ``check-pinout``
timing reports    ``reports/timing_*``                  ``handoff-timing``        f10
IR reports        ``reports/ir_functional.rpt``,        ``handoff-ir``            f10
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
extraction reads more wire capacitance than the sign-off's (586 pF
against 511 pF at nominal, summed over the nets of the two typical SPEF
files of release 1.3 in f10; 577 pF against 502 pF for release 1.2 in
f09, and 479 pF against 404 pF for release 1.0, on f04 and f09), so the
hand-off SPEF is pessimistic. On release 1.1 the timing reports gave
+0.562 ns of functional setup slack at the slow corner with the hand-off
SPEF, where the sign-off run's own parasitics gave +0.662 ns (f07, on
f06's identical layout; on f04 +0.805 ns against +0.866 ns). This
comparison was not repeated on releases 1.2 and 1.3. The reports read
the sign-off run's parasitics wherever that run judged the same final
DEF.

The timing reports time all four modes in one session a corner, at the
slow and fast corners, with the kit's standard-cell Liberty files
(revision 0.1.4) as synthesis and the layout read them. Sign-off reads
the same files for every corner of every release (run records h02 and
f09), so the reports and sign-off agree. In the reports release 1.3 has
+0.309 ns of functional setup at the slow corner, on the refinement
unit's ``state[0]`` to ``point[24]``, and +0.037 ns of hold at the fast
corner in func, capture and mbist (+0.057 ns in shift), from the
correlator's ``res_start[3]`` to the report filter's ``search_start[3]``.
Sign-off reads +0.310 ns and +0.037 ns (f10). Release 1.2 had +0.702 ns
and +0.044 ns in the reports and +0.703 ns and +0.044 ns in sign-off
(f09). Up to f08, sign-off timed the standard cells with its
platform's copies (revision 0.1.3), which collapse each input capacitance
range onto its nominal value, and read 0.230 ns more setup slack on
release 1.1 than the kit's files (run records h01 and h02).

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

Release 1.2
-----------

Release 1.2 puts each of the report filter's eight places behind a clock
gate of its own, enabled when the place stores a report, with ``scan_en``
as test enable like every other gated bank. The filter behaves as in 1.1
cycle for cycle (Mauchline-RX specification, section Report filter), so
what the host sees is that of 1.1 and the notes above hold unchanged.

Release 1.2 was laid out as an ECO on the routed release 1.1 layout. Its
RTL change touches only the filter and its wiring in ``rx_core``, so the
ports are those of 1.0 and 1.1. Die, pads, pin shapes, pad order and
outline are unchanged too. The sign-off's frozen check holds them and the
placement to the 1.1 final DEF, with the 2,089 cells that the ECO removes
listed, and found no change in f09. A board or package drawn for 1.0 or
1.1 therefore takes 1.2 unchanged. The gates lower the clock power and
the skew, as the sign-off figures of the two releases in f09 show:

======================================= ================ ================
figure (f09)                            release 1.1      release 1.2
======================================= ================ ================
power, functional peak                  62.86 mW         57.43 mW
clock network, functional peak          15.81 mW         13.94 mW
power, shift                            54.11 mW         54.05 mW
static IR drop, functional peak         0.55%, 6.63 mV   0.51%, 6.17 mV
static IR drop, shift                   0.44%, 5.25 mV   0.44%, 5.24 mV
skew, worst domain or group             0.560 ns         0.365 ns
insertion delay from the clock pad      2.775 ns         2.620 ns
setup, worst (func, slow)               +0.663 ns        +0.703 ns
hold, worst (fast)                      +0.050 ns        +0.044 ns
======================================= ================ ================

Release 1.3
-----------

Release 1.3 puts 33 more sets of enable-loaded registers, 709 flops of
the capture unit, the core registers, the correlator, the peak detector
and the refinement unit, behind clock gates of their own (Mauchline-RX
specification, section Clock gating of registers). Each gate is enabled
by its register's load enable and takes ``scan_en`` as test enable, like
every other gated bank. Every unit behaves as in 1.2 cycle for cycle in
every mode, so what the host sees is that of 1.1 and 1.2, and the notes
above hold unchanged.

Release 1.3 was laid out as an ECO on the routed release 1.2 layout, and
nothing at the pins changes. Die, pads, pin shapes, pad order, outline,
ports and modes are those of 1.2. The sign-off's frozen check holds them
and the placement to the 1.2 final DEF, with the 1,993 cells that the ECO
removes listed, and found no change in f10, where the ECO added 1,573
cells and rerouted 5,577 nets. A board or package drawn for an earlier
release therefore takes 1.3 unchanged. The gates lower the functional
power by 3.50 mW, nearly all of it in the flops' clock pins and the clock
network. Shift power rises by 0.29 mW, the new gates' own cost, since
``scan_en`` holds every gate open.

======================================= ================ ================
figure                                  release 1.2      release 1.3
                                        (f09)            (f10)
======================================= ================ ================
power, functional peak                  57.43 mW         53.94 mW
clock network, functional peak          13.94 mW         13.64 mW
power, shift                            54.05 mW         54.34 mW
static IR drop, functional peak         0.51%, 6.17 mV   0.49%, 5.92 mV
static IR drop, shift                   0.44%, 5.24 mV   0.44%, 5.30 mV
skew, worst domain or group             0.365 ns         0.396 ns
insertion delay from the clock pad      2.620 ns         2.641 ns
hold buffers, of the cell area          3.20%            3.26%
setup, worst (func, slow)               +0.703 ns        +0.310 ns
hold, worst (fast)                      +0.044 ns        +0.037 ns
======================================= ================ ================

Setup falls because the worst path now ends at the refinement unit's
``point[24]``, whose next value comes from a copy of the synthesized
adder placed beside its gate (run record s01). The Mauchline-RX test-mode
note, section Chains, covers the new gates for the tester. The chains,
their order and their lengths are those of 1.2. In shift the gates are
open, and in capture each gate follows its register's load enable, which
an ATPG tool must model.

Release 1.4
-----------

Release 1.4 changes the refinement unit and the report filter, and moves
correlator lanes between the shift groups (Mauchline-RX specification,
sections Refinement unit, Report filter and Groups and chains). Its ports,
registers and report format are those of 1.3, and it is laid out as an
ECO on the routed release 1.3 layout. What the host sees changes:

* A refinement takes at most 5,846 core cycles (48.7 µs) with the search
  stopped, and its report is within the accuracy limits for every
  isolated burst of the refinement survey (run record v03).
* After clearing ``CONTROL.search`` the host waits 450 us before it loads
  the code memory (Mauchline-RX interface, section Loads during the
  search).
* The report filter counts its span and the end of its hold from the
  detection's start, which can differ from the arrival in word 0 by a few
  samples.
* A report that the filter stored while the search ran, or one stored
  while such a report waits, waits until the report queue has room. Any
  other report that finds the queue full is dropped and counted,
  including one that arrives with all eight places of the filter taken.

Release 1.4's layout figures come from its closing run f13 (run record
f13): the power and drop of both workloads and the clock trees are given
above, setup is +0.187 ns at the slow corner and hold +0.015 ns at the
fast corner by sign-off, and every port meets its budget. The tightest
ports in the hand-off reports of f13 are ``smp_frame`` (setup 16.38 ns in
func and mbist) and ``ring_rx_frame`` (hold 1.72 ns at the fast corner),
and in shift and capture ``ring_rx_frame`` (setup 6.41 ns) and
``smp_frame`` (hold 0.12 ns at the fast corner). The port table below
gives the earlier releases; runs/f13_timing.txt holds release 1.4's
excerpt.

Status
------

Release 1.4 is signed off and is the delivered release. Run f13 (run
record f13) built it from a clean clone of commit 59b79cf with ``make
signoff THREADS=8 SIGNOFF_ARGS=--record``, after release 1.0 from the tree
and releases 1.1 to 1.3 each as an ECO on the one before. It gave SIGNOFF
PASS for 1.4 with 29 checks, the frozen check and the ECO's goals among
them, and every one of the project's own scripts passed on 1.4, the
netlist's shift and MBIST simulations and the four-state reset included.
Its shift power and IR run passed both of its checks. The figures of
release 1.4 above are those of f13. Releases 1.0 to 1.3 were last signed
off in run f11, and their sign-offs were not run again at commit 59b79cf.

Release 1.3 was signed off by run f10 (run
record f10) built it from a clean clone of commit 66c29fe with ``make
signoff THREADS=8 SIGNOFF_ARGS=--record``, after release 1.0 from the
tree and releases 1.1 and 1.2 each as an ECO on the one before. It gave SIGNOFF PASS for 1.3
with 30 checks, for 1.1 with 30 and for 1.0 with 29, with the standard
cells timed on the kit's Liberty. For 1.3 the frozen check and the ECO's
goals passed among them, and every one of the project's own scripts
passed on 1.1, 1.2 and 1.3, the netlists' shift and MBIST simulations of
1.3 included. Each release's shift power and IR run passed both of its
checks. The views above are those of f10. The release run rel5 then gave
SIGNOFF PASS with the release bars for release 1.3 (31 checks), as for
1.2, 1.1 and 1.0 (run record rel5).

Release 1.2's whole sign-off in f10 was stopped by the kernel for want of
memory, and passed with 30 checks when run again in the same clone on the
same layout (run f10b, run record f10), with f09's figures. The closing
run f11, from a clean clone of commit 359fc00 with no more than two
sign-offs at a time, gave SIGNOFF PASS for all four releases in one
``make signoff`` (1.3, 1.2 and 1.1 with 30 checks, 1.0 with 29) and
rebuilt f10's layouts byte for byte, with the same figures (run record
f11). Release 1.2 was signed
off by run f09 from commit 82fe5e4 and by the release runs rel4 (run
record f09).

In release 1.3, 16 flops that the ECO never edits arrive 20 to 35 ps
earlier than in 1.2 at the fast corner, against the plan's limit of
20 ps (design review H1, run record e03). Their data nets are open to
hold repair, and the sign-off's hold slack stays positive.

Release 1.1 was signed off by run f08 from commit f1b1e38 and by the
release runs rel3 (run records f08 and rel3), and its configuration
passed again in f09 and f10 on the kit's Liberty with a final DEF equal
to f08's.

Release 1.0 was signed off by run f04 from commit 2465df2, where its RTL
was frozen at 12 dilations, and by the release run rel1 on that layout
(run records f04 and rel1). In f09 and f10 its configuration passed again
on the layout that the tree builds, whose final DEF is f04's, while the
bench check with the kit's SRAM models, written after the freeze, failed
on its ``silence`` run in four states (design review V9, run record f09).
In f10 that failure and the stopped sign-off of release 1.2 are the only
reasons that make ended with an error. Release 1.0's RTL differs from
the earlier freeze (commit 3b7dc2c) in the accuracy of the refinement
loop, in fixes for the testbench's findings and in its assertions. Release 1.1
changes the RTL after that freeze, for design review V1, by the report
filter, the peak detector outputs that feed it and the wiring between
them in ``rx_core``. Release 1.2 adds the sixth patch of ``eco/``, the
places' clock gates, and release 1.3 the seventh, the gates of the 33
register sets.
