======
Layout
======

The back end takes the placed database of the floorplan document through
scan stitching, the clock trees, timing repair, routing, the final
database, an ECO round and the GDS. Each stage is a script of OpenROAD
commands in ``flow/``, reads the database of the stage before it and writes
its own database and DEF under ``build/layout``. A stage runs again only
when the content of its input DEF, its scripts, the constraints or a flow
setting given to make changes. Every script finds its objects by query
(group gates, chain tails, clock pads, lanes, macros), so it follows the
RTL of the run.

=========================== ========================= ================== ============
stage                       script                    database           make target
=========================== ========================= ================== ============
scan stitching              ``flow/scan_stitch.tcl``  ``3_2_stitch``     ``scan``
clock trees                 ``flow/cts.tcl``          ``4_1_cts``        ``cts``
timing repair               ``flow/repair.tcl``       ``4_2_repair``     ``cts``
global route, antennas,     ``flow/route.tcl``        ``5_1_grt``        ``grt``
fill cells
detailed route              ``flow/route.tcl``        ``5_2_route``      ``route``
final database, timing      ``flow/finish.tcl``       ``6_final``        ``finish``
ECO round                   ``flow/eco.tcl``          ``7_eco``,         ``eco``
                                                      ``final``
GDS, fill, seal ring        ``flow/gds.py``           ``mauchline_rx``   ``gds``
hand-off views              ``flow/handoff.tcl``      ``build/handoff``  ``handoff``
=========================== ========================= ================== ============

``make layout`` runs every stage and draws the final layout. Timing after
the clock tree is read in all four modes (``func``, ``shift``, ``capture``
and ``mbist``) at the slow and the fast corner at once, as eight scenes set
up by ``flow/scenes.tcl``. The SDC files are read with ``clock_tree_built`` set,
so port budgets that follow the tree are taken from it.

Scan stitching
==============

Every scan flop is traced back through buffers, clock gates and the clock
muxes to one of the four group clock gates, and that gate gives its shift
group. In scan mode the clock muxes pass their test input, so the sample
tree belongs to group 0 and the ring tree to group 1. The stagger counter is
a plain flop and is left out.

Each group has two chains. When the group sizes allow chains within 5% of
each other, each group is split into its own two chains and no chain
crosses. Otherwise all flops are sliced in falling group order into eight
equal chains, so a chain crosses only from a group into the one that pulses
before it in the frame. The flops of a group are ordered in serpentine
stripes of 200 µm before slicing, and each chain is then ordered by nearest
neighbour from its head.

Chain ``i`` starts at the gated scan input that feeds
``u_core.u_test_control.u_chain_tail<i>``, and its last Q drives that tail
buffer, which is disconnected from the head. The placement stage may remove
the tail buffers, and the head is then traced from the scan input pad
through buffers and inverters to the gate that joins the scan-mode decode.
Its other loads become the chain's end.

Two rules keep the shift paths timed in every mode:

* The flops of the sample domain lead their chain. The functional
  constraints bound paths from the sample to the core domain, but not the
  reverse, so a shift path never enters a sample flop from another domain.
* A synchronizer's first stage (``*sync*.stage1``) never ends a chain. The
  nearest earlier flop of the same group that is not such a stage is moved
  to the end.

``build/layout/scan_chains.rpt`` lists the flops of each group and, for each
chain, its groups from head to tail, its length and its first and last flop.
After stitching the scan enable and the long scan wires are buffered by
``repair_design``.

With the lane split of the Mauchline-RX specification, section Groups and
chains, the groups hold 2,487 to 2,573 flops and every group splits into
its own two chains (1,243 to 1,287 flops, 3.5% apart). A crossing chain
has its head or tail in a group other than the one that
``constraints/scan_ports.sdc`` times its scan port against, and those port
paths then miss setup in ``shift`` by up to 16 ns. The report's flop
counts by group, unit and functional clock are the input for moving lanes
when the RTL changes.

Clock trees
===========

The four group gates and the two stagger flops are placed side by side at
mid-width, 15 µm above the top of the lane band. The band top is the 95th
percentile of the lane cells' upper edges after placement. The gates are set
``dont_touch`` so the tree builder keeps them there, and the core clock comes
from the ``clk_core`` pad up the channel between the replica macros.

=============================== =========== ==============================================
setting                         value       reason
=============================== =========== ==============================================
``CTS_CLUSTER_SIZE``            8           fanout limit of the library, on clocks too
``CTS_CLUSTER_DIAMETER``        100 µm      fewer leaf buffers than at 60 µm, same slew
``CTS_BUF_DISTANCE``            1200 µm     200 µm gave 34 levels and 4.8 ns of latency
``CTS_MAX_SKEW``                0.15 ns     keeps half the 0.6 ns target for routing
``CTS_BUFFERS``                 buf_1 to 16 every drive, so each stage is sized to its load
non-default rules               none        the clock nets route with the signal rules
=============================== =========== ==============================================

With a buffer distance of 200 µm the builder padded every branch to the
slowest gated one and reached 34 levels (4.7 to 4.8 ns). Longer wires
between buffers cost little on Metal4 and Metal5 at these lengths, so the
distance was raised until the latency fell under the 3.5 ns target with
margin. The option that bounds skew is the tree builder's own, so its name
comes from the tool layer (``CTS_SKEW_OPTION``), and a builder without one
leaves the bound out. Skew is judged without on-chip variation, as the spread of the
rising-edge arrivals at the registers of one clock at the slow corner.
Insertion delay counts from the input of the clock pad, because the board
driver of the constraints adds about 1 ns ahead of it.

Timing repair
=============

After the tree, ``repair_design`` mends slew and load with 20% of each
slew limit in hand (``SLEW_MARGIN``), because the routed wires into some
SRAM inputs came out up to 30% slower than estimated. ``repair_timing``
then repairs setup and then hold over all eight scenes, with a
hold margin of 0.1 ns (``HOLD_SLACK_MARGIN``), which the SRAM inputs need at
the fast corner. The names of the cells that hold repair adds go to
``build/layout/hold_buffers.txt``, and the ECO round adds its own, so their
share of the cell area can be checked on the final DEF.

Routing
=======

Signals and clocks route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry
the power grid only. The rule is measured by ``make check-signal-layers``
(scripts/check_signal_layers.py), which reads every signal wire of the final
DEF and fails on any segment or via above Metal5, with the bond pads of the
37 signal ports set apart. The sign-off routing check cannot measure it on
this die, because it counts each signal port as a net on its bond pad, and
the kit's bond pads are TopMetal2 by construction. The script runs in ``make
signoff`` and fails on its bad case (tests/cases/signal_layers_topmetal.def,
``make check-signal-layers-case``). Global routing takes the capacity adjustments of the
floorplan settings (0.65 on Metal2, 0.5 on Metal3 and 0.15 above). If setup
in any mode misses by over 0.1 ns or hold misses at global route, timing is
repaired once more inside an incremental global route. Antennas are then
repaired with ``sg13g2_antennanp`` diodes at a ratio margin of 30%, and the
rows are filled with ``sg13g2_fill_*`` cells, without decaps, before
detailed routing, so the router sees the final rows. Detailed routing runs
to its end and writes its markers to ``build/layout/route_drc.rpt``.

The core ring sits 3.5 µm inside the core edge (``PDN_RING_OFFSET``). At
the default of 4.5 µm its outer via stacks end exactly at the 16.5 µm of
core ring space and come within one cut space of the east pads' own supply
vias, which the kit's deck reports as Metal2 and Metal3 spacing (M2.b,
M3.b, three markers each at x = 2212.9 µm in runs f01 and f02). Routing
cannot remove them, so the offset moved 1 µm inward.

Final database and ECO
======================

``flow/finish.tcl`` fills any gap left by the router's own repairs, writes
the database, DEF and netlist, and then extracts the wires with the
platform's RC rules. It writes the timing of every scene and the antenna
check to ``final_timing.rpt``, and the rising-edge clock arrivals of every
clock of every mode at the slow corner to ``clock_latency.rpt``.

``flow/eco.tcl`` reads that database and, where they are newer than it,
the parasitics that sign-off wrote for the slow and fast corners
(``SIGNOFF_SPEF_DIR``). Without them it extracts the wires itself. If any
scene misses setup or hold, or a slew, load or fanout limit is broken, it
removes
the fill, locks every placed cell, repairs inside an incremental global
route, places only the new and resized cells, takes up the wires of every
net whose pins changed, repairs antennas, fills and routes again. Its
database becomes ``final.odb``, ``final.def`` and ``final.v``, which
sign-off reads. The output pads drive the board's 10 pF, over their own
Liberty limits, as the sign-off configuration allows, so their pins do not
count as limit misses.

GDS
===

``flow/gds.py`` runs in KLayout. It reads ``final.def`` with the kit's LEF
files and the platform's layer map, and replaces every cell, pad, bond pad
and SRAM by its drawn view from the kit's GDS. It stops if a placed cell has
no drawn view. Fill is drawn inside the bond pads' outer edge (70 µm from
the die edge), clear of the bond pads, and like the kit's own fill script
clear of its transistor marks and no-fill layers. The SRAMs' own metal
reaches Metal4, so they are kept clear of fill up to Metal4 and of active
and poly fill. The pad ring's fillers and corners hold no Metal2, so the
ring is filled on Metal1 and Metal2 and kept clear on the other layers.
No fill is drawn within 15 µm of a bond pad, where the kit's pad rules count
every shape as an exit wire of the pad. No fill shape is longer than 5 µm,
the kit's largest fill width.

=================== ================================== ============ ================================
layers              shapes                             spacing      clearance
=================== ================================== ============ ================================
Metal1 to Metal4    4.5 µm squares, then bars of 2 x   0.45 µm      0.43 µm from wires, pins and
                    5, 1 x 5 and 1 x 2 µm along the                 obstructions
                    routing direction
Metal5              2 µm squares, then 2 x 1 µm bars   1 µm         0.43 µm from wires, pins and
                                                                    obstructions
TopMetal1, 2        5 x 10 µm                          3.05 µm      3 µm from the grid
Activ and GatPoly   3.4 µm active squares, each        1.2 µm,      1.5 µm from every cell outline
                    crossed by two 3.8 x 1 µm poly     poly 0.8 µm
                    bars with 0.2 µm end caps
=================== ================================== ============ ================================

Squares and the active tiles are laid on one grid over the die. Each pass
of bars is aligned to each strip that the wires leave free, pass after
pass, because the routing cuts the free area of a layer into strips
narrower than a square. Bars aligned so can start off the 5 nm drawing
grid, so every fill tile is then moved back onto it, by less than the
margin that the clearances keep over the 0.42 µm rules.

The limits are the kit's density rules: at least 35% of the die on Activ
and on each of Metal1 to Metal5, 15% on GatPoly and 25% on each TopMetal,
and at least 25% of every 800 µm window on each metal. Routing covers only
about 5% of the core on Metal2, but its wires, spread over the whole core,
leave a quarter of it within 0.45 µm of a wire. Every device layer lies
inside a cell, so the cell outlines stand in for the device layers as the
keep-out of the active and poly fill, which is far quicker than flattening
them. Poly fill over active fill must overhang it at both ends, so the two
are drawn as one tile.

The kit's ``sealring.py`` then draws the seal ring around the whole die and
writes ``build/layout/mauchline_rx.gds``. Note that it draws its ``width``
argument along y, so the Makefile passes the die height there.

Hand-off
========

``make handoff-views`` reads ``final.odb`` and writes the views under
``build/handoff`` (Mauchline-RX integration notes, section Hand-off
views). Each corner gets a session of its own that extracts the wires,
writes the SPEF and reads it back, and writes the Liberty model from the
functional constraints without the board driver. A last session writes
the abstract LEF, the netlist, the constraints of every mode and the pad
order and pinout, which ``scripts/check_pinout.py`` then holds to the pad
plan. ``make handoff-timing`` times the four modes in one session a
corner, at the slow and fast corners, and ``make handoff-ir`` reads the
power and IR drop of both workloads from the sign-off runs.
``make check-pinout-cases`` runs the pinout check on its bad inputs in
``tests/cases``.

Release 1.1 ECO
===============

Release 1.1 is a functional ECO on the routed layout of release 1.0,
whose placement it keeps. The tree holds release 1.0: its RTL, bench,
model, ``design.json``, constraints and layout scripts are those of commit
2465df2, and ``signoff/mauchline_rx.toml`` differs only in the Liberty
that it names (below), so ``make layout`` rebuilds the 1.0 database under
``build/layout``. Synthesis and
every layout stage run at eight threads (``FLOW_THREADS``), whatever
``THREADS`` is, because the placer and router repeat a layout byte for
byte only at the thread count that built it.

Release 1.1's change to the RTL, bench and model stands in ``eco/`` as
five patches, one a file or change. ``make eco-source`` copies ``rtl/``,
``tb/`` and ``design.json`` into ``build/eco/src``, applies the patches
there in name order and stops if one does not apply exactly. ``make
eco-source-case``, which CI runs, shows that stop on a scratch copy of
the project whose ``rx_core.sv`` names another net at a line that the
wiring patch changes. It then
points the paths in the copy's ``design.json`` into the copy, since the
sign-off command reads them from the project's root. Every target of
release 1.1 is the same make target with ``RELEASE=1.1``, which reads the
copy and writes under ``build/eco``: ``make RELEASE=1.1 layout`` builds
the 1.0 layout first if it is missing or out of date, synthesizes the
report filter alone from the copy, and runs the ECO.

==================== ============================= ==========================
item                 release 1.0                   release 1.1
==================== ============================= ==========================
RTL, bench, model    the tree                      ``build/eco/src``, the
                                                   tree with ``eco/*.patch``
layout               ``build/layout``              ``build/eco/layout``, from
                                                   ``build/layout/final.odb``
sign-off             ``signoff/mauchline_rx.toml`` ``signoff/mauchline_rx_eco.toml``
configuration
hand-off views       ``build/handoff``             ``build/eco/handoff``
make targets         ``make TARGET``               ``make RELEASE=1.1 TARGET``
build                ``make layout``               ``make RELEASE=1.1 layout``
own checks, then     ``make checks``, then         ``make RELEASE=1.1 checks``,
sign-off alone       ``make signoff-runs``         then ``make RELEASE=1.1
                                                   signoff-runs``
hand-off             ``make handoff``              ``make RELEASE=1.1 handoff``
==================== ============================= ==========================

``make signoff`` builds the three releases and then runs each one's
checks and sign-off side by side, at five cores each, and ``make
release`` applies the release bars to all three. A release's sign-off alone, as in the table,
runs the checks first, because some of them write the views that the
hand-off reports and the run records read.

Six files of the tree that release 1.0 already had differ from commit
2465df2. None of them changes the 1.0 database, whose final DEF has the
sha256 that f04's had (run records f08 and f09).

============================= ==================================================
file                          change
============================= ==================================================
``Makefile``                  ``RELEASE`` selects the release, the ECO's make
                              files are included, synthesis and layout take
                              ``FLOW_THREADS``, and the ECO round reads sign-off's
                              parasitics only when their folder is given, so that
                              a later make never rebuilds 1.0 from a sign-off run
``mk/signoff.mk``             the three configurations, side by side in
                              ``make signoff``, ``make release`` and CI
``tools/tools.mk``            thread count pinned, the filter's synthesis, the
                              ECO netlist's equivalence and the bench with the
                              kit's SRAM models
``tools/README.rst``          the steps above
``flow/gds.py``               the Metal5 refill of the ECO's region, which runs
                              only when that region is given
``signoff/mauchline_rx.toml`` each corner names the kit's standard-cell Liberty,
                              which synthesis and layout use, in place of the
                              sign-off platform's older copies, which read up to
                              0.32 ns optimistic (run records h01 and h02)
============================= ==================================================

Files that 2465df2 did not have serve releases 1.1 and 1.2 alone
(``eco/``, ``flow/eco_*.tcl``, ``flow/gate_*.tcl``, ``mk/eco*.mk``,
``mk/gate.mk``, ``scripts/eco_*.py``, ``scripts/gate_picture.py``,
``scripts/frozen_except.py``, ``tests/cut_load.tcl``,
``signoff/mauchline_rx_eco*.toml``), or are checks of the project's own
that run on every release (``mk/kit_models.mk``,
``tests/compare_bench_logs.py``, ``scripts/gds_hash.py``,
``scripts/rerouted_nets.py``).

``scripts/eco_netlist.py`` adds the filter's cells to the 1.0 final
netlist, taps the nets that carry its inputs and moves the report FIFO's
inputs to its outputs. Seven stages in ``flow/eco_*.tcl`` then read the
1.0 final database and the change list, each writing its own database.

================ ======================= =================================
stage            script                  work
================ ======================= =================================
edit             ``eco_netlist.tcl``     change list applied, every 1.0
                                         cell locked
place            ``eco_place.tcl``       start places, scan swap, spread
                                         by the placer, legalization,
                                         scan enable, chain splice
clock            ``eco_clock.tcl``       new leaves and branches, early
                                         leaves delayed, late ones hung
                                         higher
repair           ``eco_repair.tcl``      setup and hold repair of the new
                                         cells and their nets, 1.0 cells
                                         dont_touch
global route     ``eco_route.tcl``       incremental route of the changed
                                         nets, diodes, fill in freed sites
detailed route   ``eco_route.tcl``       changed nets, antenna check
final            ``eco_finish.tcl``      1.0 cells placed again,
                                         extraction, reports, stop on any
                                         moved or removed 1.0 cell
================ ======================= =================================

New cells start at the mean place of the pins they join. Most of them join
only one another, so these places pile the filter onto a few rows, and
the placer spreads them over the free rows around at a density of 0.62
before they are legalized among the locked cells. Fill is taken out while
they are placed and put back under its own names wherever no new cell
landed, so the frozen check counts no removed start cell. New flops become
their scan twins, take scan enable from the nearest scan-enable net with a
free load, and are spliced as one segment a chain into their group's two
chains, at the link nearest to them. They hang on the nearest leaf of
their group's tree with a free load within 60 µm, or in clusters of eight
on new leaf buffers fed at the leaves' own level. A new leaf that comes
later than the 1.0 flops of its tree by more than 0.1 ns is hung one level
higher, and one that comes earlier gets a buffer in front. Global routing
reroutes only the nets whose pins changed. The attempts and figures are
in run record e01.

``make eco-stage-cases``, which continuous integration runs, shows two of
the stages' own stops firing on bad inputs written in ``tests/cases``,
each run on the 1.0 start layout: the edit stage on a change list that
claims a cut pin from a net it is not on (``eco_stage_wrong_net.txt``),
and the final stage on start places in which one 1.0 cell is recorded
one site from where the layout holds it (``eco_stage_moved_cell.txt``).
The target fails unless each stage stops with its own message.
``make RELEASE=1.1 rerouted-nets`` sorts the nets whose wiring differs
between the two final DEFs by the stage that changed them and by what
changed, as run record f08 gives them. The
stages' other stops (a master or pin that the kit lacks, a chain without
a link in its group, no leaf buffer or scan-enable net with a free load)
have no bad case. The filter's cells are not fenced, so a later ECO on
this layout would find them spread over the rows east of the raw buffer.

Release 1.2 ECO
===============

Release 1.2 puts each of the report filter's eight places behind a clock
gate of its own, as an ECO on the routed layout of release 1.1. Its RTL
change is the sixth patch in ``eco/``, which ``make RELEASE=1.2
eco-source`` applies after the other five to a copy under
``build/eco2/src`` (release 1.1 takes only the first five). ``make
RELEASE=1.2 layout`` builds the 1.1 layout first if it is missing or out
of date and runs seven stages on its final database under
``build/eco2/layout``. The configuration is
``signoff/mauchline_rx_eco2.toml``, with its goals in
``signoff/mauchline_rx_eco2.limits.toml`` and the cells that the ECO
removes in ``signoff/mauchline_rx_eco2.removed.toml``, which ``make
RELEASE=1.2 frozen-except`` writes from the netlist stage's list and
``make RELEASE=1.2 check-frozen-except`` compares with it.

================ ======================= =================================
stage            script                  work
================ ======================= =================================
netlist          ``gate_netlist.tcl``    place D pins to the report bits,
                                         gates and enable cells added,
                                         every cell without a load
                                         removed in rounds, start cells
                                         locked
clock            ``gate_clock.tcl``      a branch a gate (two buffers,
                                         16 leaves), each gate fed at its
                                         group's mean latency through a
                                         feeder beside its tree net
balance          ``gate_balance.tcl``    trial route and extraction,
                                         moves of gates and 1.1 branch
                                         tops kept where the routed
                                         spread falls
repair           ``gate_repair.tcl``     setup and hold repair of the new
                                         cells and the nets whose pins
                                         changed, clock nets and start
                                         cells dont_touch
global route     ``eco_route.tcl``       incremental route of the changed
                                         nets, diodes, fill in freed sites
detailed route   ``eco_route.tcl``       changed nets, antenna check
final            ``gate_finish.tcl``     start cells placed again, stop on
                                         a moved start cell, on a removed
                                         cell that the netlist stage did
                                         not list and on any cell without
                                         a load; extraction, reports
================ ======================= =================================

The netlist stage needs no synthesis. It moves the D pin of each place
flop from its hold mux to the refinement register that holds its report
bit, computes ``store[place]`` with 15 new cells from ``rpt_valid`` and
the places' ``holding`` flags, and puts a ``sg13g2_slgcp_1`` at the centre
of each place's flops, with its test enable on the nearest scan-enable
net with a free load. Every cell whose outputs drive nothing then goes,
and then every cell that this leaves without a load, until none is left.
Diodes on a removed net go with it. The flops keep their scan links, so
the chains and their lengths do not change. ``make RELEASE=1.2 equiv-eco``
proves the netlist that this stage writes equal to the patched RTL.

Each gate drives two ``sg13g2_buf_8`` at the centres of the halves of its
place, and these drive 16 ``sg13g2_buf_4`` leaves of five or six flops.
A gate takes its clock from its group's tree through a feeder
(``sg13g2_buf_8``) placed beside the driver of the tree net, so that the
long wire to the gate loads the feeder and not the tree, whose other flops
a long wire made late by up to 0.19 ns (run record e02). The clock stage
picks the tree net by the placement estimate. The balance stage then
routes and extracts the changed nets and measures the spread of the core
clock and of each shift group. It moves the gate or 1.1 branch top
furthest outside the window that the other flops leave for the 0.40 ns
bound, routes again, and keeps the move only where the spread falls, up
to 16 trials or until the spread is under 0.30 ns. Repair then leaves the
clock nets as they are.

``make RELEASE=1.2 gate-stage-cases``, which continuous integration runs,
shows two stops firing: the netlist stage on release 1.0's final database,
which has no filter (``place 0: 0 data flops, not 92``), and the final
stage on the routed database with the gate of place 3 cut from its enable
(``tests/cases/gate_unloaded_cell.txt``), which leaves the cell that
selects place 3 without a load. ``make RELEASE=1.2 skew-goal`` holds the
skew of every domain and group to 0.40 ns, and ``make RELEASE=1.2
gate-picture`` draws the gates and their branches over the layout.

Release 1.3 ECO
===============

Release 1.3 puts 33 sets of enable-loaded core registers (709 flops)
behind clock gates of their own, as an ECO on the routed layout of release
1.2. Its RTL change is the seventh patch in ``eco/``, applied after the
other six under ``build/eco3/src``. ``make RELEASE=1.3 layout`` builds the
1.2 layout first if it is missing or out of date, synthesizes the patched
RTL and runs eight stages on 1.2's final database under
``build/eco3/layout``. The configuration is
``signoff/mauchline_rx_eco3.toml``, with its goals in
``signoff/mauchline_rx_eco3.limits.toml`` and the removed cells in
``signoff/mauchline_rx_eco3.removed.toml`` (``make RELEASE=1.3
frozen-except``). The clock, balance, repair, route and final stages are
those of release 1.2, given the new gates' list, ``clkbuf_bank_*`` names
for their leaf buffers, no branch buffers (each gate drives its leaves)
and ``sg13g2_buf_4`` feeders.

================ ======================= =================================
stage            script                  work
================ ======================= =================================
edit list        ``register_gates.py``   each new gate's enable and each
                                         flop's next value as a proved
                                         net of the 1.2 netlist, or as a
                                         copy of synthesis's cone
netlist          ``bank_netlist.tcl``    gates, inverters and copies
                                         added, D and clock pins moved,
                                         every cell without a load
                                         removed in rounds, start cells
                                         locked
clock            ``gate_clock.tcl``      leaves of at most eight flops a
                                         gate, each gate fed through a
                                         feeder at its group's mean
                                         latency
balance          ``gate_balance.tcl``    trial route, moves of gates kept
                                         where the routed spread falls
restore          ``bank_restore.tcl``    every core flop's arrival against
                                         1.2's, and the data nets of each
                                         flop whose clock moved opened to
                                         hold repair
repair           ``gate_repair.tcl``     setup and hold repair of the new
                                         cells and the opened nets
global route,    ``eco_route.tcl``       as in release 1.2
detailed route
final            ``gate_finish.tcl``     as in release 1.2
================ ======================= =================================

The edit list comes from synthesis of the patched RTL. For each gate that
it adds, ``scripts/register_gates.py`` looks for a net of the 1.2 netlist
equal to the gate's enable, and for each flop a net equal to its next
value, first in the flop's own hold logic and then in the logic ahead of
it. Z3 proves every candidate equal on every input before it is taken,
because the equivalence proof compares D pins on every cycle. A next value
that no net carries is copied cell for cell from synthesis (208 flops,
1,143 cells in run record e03). ``make RELEASE=1.3 equiv-eco`` then proves
the netlist equal to the patched RTL.

The restore stage was meant to move each flop whose clock the ECO shifted
by more than 20 ps to a neighbouring leaf (design review H1). In trial
runs the moves shifted the leaves that the flops left and joined and made
more flops miss the limit (run record e03), so it measures only, unless
``RESTORE_ROUNDS`` is set. With ``RESTORE_BUFFER_LIMIT`` above zero, the
stage instead hangs one clock buffer on each leaf whose flops arrive
earlier than in 1.2 by more than that limit at the slow corner, moves
those flops onto it, and picks its cell from ``RESTORE_BUFFER_CELLS`` by
the flops' estimated arrival. ``RESTORE_BUFFER_TAPS`` set to ``leaf
parent`` also lets the buffer hang on the net above the leaf's buffer.
The step is off in release 1.3, since in trials it left nine flops just
over the limit, and its tap above the leaf left leaf buffers without a
load (run record e03). ``make RELEASE=1.3 latency-moves`` counts the
moved flops at the slow and fast corners, each in a session of its own.

``make RELEASE=1.3 register-gates-cases`` shows three stops firing: the
netlist stage on an edit list with a line that it cannot read, the final
stage on the routed database with one copied cell left without a load
(``tests/cases/bank_unloaded_cell.txt``), and the proof on the netlist
with one accumulator's clear tied off (``tests/cases/bank_clear_dropped.txt``).

Release 1.4 ECO
===============

Release 1.4 replaces the refinement unit and the report filter (the
eighth, tenth and twelfth patches in ``eco/``; the ninth and eleventh hold
the bench and the model) as a functional ECO on the routed layout of
release 1.3. A fresh layout of its
RTL would start at about 57% utilization at the frozen outline, against
53%, so the ECO keeps release 1.0's floorplan. ``make RELEASE=1.4 layout``
builds the 1.3 layout first if it is missing or out of date, synthesizes
the patched RTL under ``build/r14`` and runs ten stages on 1.3's final
database. The configuration is ``signoff/mauchline_rx_r14.toml``, with its
goals in ``signoff/mauchline_rx_r14.limits.toml`` and the removed cells in
``signoff/mauchline_rx_r14.removed.toml`` (``make RELEASE=1.4
frozen-except``).

================ ======================= =================================
stage            script                  work
================ ======================= =================================
edit list        ``cone_patch.py``       the old units' cells out, the new
                                         netlist's cones in, lanes to
                                         their new gates, chains joined
                                         round the removed flops
netlist          ``swap_netlist.tcl``    the list applied, start cells
                                         locked, nets without a driver
                                         removed
place            ``swap_place.tcl``      new flops made scan flops, those
                                         with a start cell's name and
                                         master put at its place, the
                                         other new cells placed round
                                         their neighbours, new flops
                                         spliced into their groups' chains
tree             ``swap_tree.tcl``       group 2's tree built anew, and a
                                         tree under every new gate
clock            ``swap_clock.tcl``      the other groups' new flops and
                                         the moved lanes on free leaf loads
hang             ``swap_hang.tcl``       the other groups' new gates hung
                                         at their groups' mean latency
idle             ``swap_idle.tcl``       clock buffers left without a load
                                         removed
repair           ``eco_repair.tcl``      as in release 1.1
global route,    ``eco_route.tcl``       as in release 1.1
detailed route
post-route       ``swap_eco.tcl``        a repair round on the routed
repair                                   layout's own parasitics, and a
                                         buffer beside each SRAM input pin
                                         of a new net over 0.45 ns of slew
final            ``gate_finish.tcl``     as in release 1.2
================ ======================= =================================

The edit list cuts the start netlist and synthesis of the patched RTL at
their registers, clock gates, memories and pads, which keep their names in
both (a register whose enable release 1.3 moved into a gate is found under
its other type suffix). Every register and gate under
``u_core.u_refinement`` and ``u_core.u_report_filter`` is new. So is any
other register that the start netlist lacks, such as raw-buffer read bits
that release 1.3's refinement left unread. Every endpoint whose cone in
either netlist reaches a new register gets synthesis's cone, copied cell
for cell under ``r14_`` names, with one tie cell for each constant pin.
Named cells outside the two units that both netlists hold, such as the
reset multiplexer, are taken as they stand. Start cells that only the old
units loaded are swept, and a scan input that a removed flop fed takes the
scan input of the first flop kept before it. The correlator lanes that the
patch moves to another shift group keep their flops, whose clock pins move
to their new group's lane gates. ``make RELEASE=1.4 equiv-eco`` proves the
netlist stage's netlist equal to the patched RTL with ``scan_en`` at 0.

Group 2 loses nearly all its flops, so its tree is built anew: the start
buffers below its group gate go, every sink hangs on the gate's net, the
tree builder first builds a tree under each new gate and then the group's
tree, which counts those trees when it balances. The place stage gives
each new flop the nearest scan-enable net with a free load within 80 um,
and the rest new ``sg13g2_buf_2`` enable buffers, eight flops each, since
the start layout's enable nets have too few free loads. One chain of
group 2 loses every flop; its new flops are spliced in from its scan
input.

A new flop or clock gate whose name and master a start cell has (1,426 of
them, most of the two units' registers) takes that cell's place and
orientation and stays locked, so it is the start layout's cell on new
wires and no start cell moves. Repair may buffer and reconnect its pins,
but no flop or gate changes its master in any stage. Other new cells that
take a removed cell's name, such as tree buffers that the builder names
after removed ones, get names of their own.

The post-route round buffers an SRAM input pin because repair judges a
net's slew at its driver, while a long new wire to a raw-buffer address
pin reached the pin's limit of 0.595 ns at the slow corner by sign-off's
extraction, which reads up to a tenth more than the router's.

The new cells take most runs of filler cells over the ECO's region, and
Metal2 fill must keep 1 um from any transistor, so tiles of 1 um or more
left an 800 um window there at 22.6% of Metal2 against the kit's floor
of 25%. In the ECO's region the GDS therefore fills Metal2 with the free
area itself, less whatever is under 1 um wide, cut on a 5.45 um grid into
pieces of at most 5 um, and drops any piece closer than 0.42 um to
another. That window then holds 35.4% by the project's own measure of the
GDS (a sum over 800 um windows on a 400 um step).

``make RELEASE=1.4 swap-edits-case`` runs the edit list on a start netlist
whose group 2 gate has another name, and passes only if the script stops
on the missing cut point.

Target checks
=============

``make targets`` runs the checks below on the files of the last layout run
and fails if any is over its target. ``make target-cases`` runs each on its
bad input in ``tests/cases`` and fails unless each fails on its rule.

=============================== ============================== ======================================
target                          script                         bad input
=============================== ============================== ======================================
skew per domain and group       ``check_clock_skew.py``        ``clock_latency_skew.rpt``
at most 0.6 ns
insertion from the clock pad    ``check_insertion_delay.py``   ``clock_latency_insertion.rpt``
at most 3.5 ns
hold buffers under 8% of the    ``check_hold_buffers.py``      ``hold_buffers.def``,
cell area                                                      ``hold_buffers.txt``
eight chains within 5%, none    ``check_scan_chains.py``       ``scan_chains_unequal.v``
ending on a synchronizer
starting utilization 53%        ``check_floorplan.py``         ``floorplan_*.def``
=============================== ============================== ======================================

The chain check traces the final netlist from each flop's scan input
through buffers and inverters to the flop before it, so it also sees hold
buffers that repair put into the chains.
