======================================
e02: release 1.2 ECO on the 1.1 layout
======================================

Release 1.2 puts each of the report filter's eight places behind a clock
gate of its own (Mauchline-RX specification, section Report filter) as an
ECO on the routed release 1.1 layout. These runs were made in one
checkout with ``make RELEASE=1.2 layout THREADS=8``, which rebuilt the 1.0
and 1.1 layouts from the tree byte for byte (final DEFs 8a3c207b... and
bc350f36..., as in f08) and then ran the 1.2 stages. The stages read the
flow scripts of the commit named. Attempts a1 and a3 are committed flows.
The two runs of a2 were made in a scratch folder with the stage scripts
of the working tree, which were not committed, and are given for their
cause only.

Netlist stage
-------------

The netlist stage edits the 1.1 final database in place. It connects the
D pin of each of the 736 place flops to the refinement register that
carries its report bit, moves the flops' clock pins to their place's new
gate, and adds the eight gates (``sg13g2_slgcp_1``, test enable from the
nearest scan-enable net with a free load) with an enable chain of 15
cells that computes ``store[place]`` from ``rpt_valid`` and the places'
``holding`` flags. It then removes every cell that drives nothing, in
rounds, until none is left. The equivalence target proved the netlist
that this stage writes equal to the patched RTL (``make RELEASE=1.2
equiv-eco``, EQUIVALENT, exit 0), and its removals are the same in every
attempt:

=================================== ===========================
quantity                            value
=================================== ===========================
cells removed                       2,089 in 14 rounds
of them, round 1                    842, among them the cells
                                    that drove the place D pins,
                                    the 19 dead 1.1 branch
                                    buffers, 14 dead inverters
                                    and the 1.1 leaf buffers
                                    whose loads were all place
                                    flops
of them, later rounds               1,247: the rest of the hold
                                    muxes, the buffers of the
                                    ``store`` fan-out to the mux
                                    selects and the upper 1.1
                                    branch buffers
by master                           618 inv_1, 425 a22oi_1,
                                    296 o21ai_1, 261 buf_1, 256
                                    nand2_1, 73 buf_4, 48 buf_8,
                                    38 nand2b_1, 31 buf_2, others
cells added                         8 gates, 15 enable cells
=================================== ===========================

Thirteen of the 14 dead inverters were repair buffers of 1.0 that the 1.1
ECO left without loads, and one was dead in 1.0 already. They go with the
rest, so that the final stage's check that no cell is without a load
holds.

Attempts
--------

Each gate drives two branch buffers and 16 leaves of five or six flops.
The attempts differ in how the gate and the remaining 1.1 branch take
their clock from the group's tree. Skew is the project's own script on the
final stage's latency report, bound 0.40 ns; timing is the flow's final
report with the kit's Liberty.

============ ========= ===================================== ================= ======================================
attempt      commit    change                                result            cause
============ ========= ===================================== ================= ======================================
a1           c2c3305   gate hung straight on the tree net    skew 0.468 ns     1.1 branch flops 0.47 ns after the
                       that the placement estimate gives     (clk_core, func); earliest 1.0 flop (seen_magnitude[11]
                       the group's mean latency; routed      setup +0.846,     at 3.716 ns), and gates 2 and 4 hung
                       balance of the gates in one round     hold +0.006;      on group 1's first net, whose long
                                                             419 cells added,  wires delayed group 1 by 0.19 ns
                                                             89 hold buffers
a2           a1 + the  balance moves the 1.1 branch's top    skew 0.575 ns     each move hangs a long wire on a tree
             working   buffers too, straight on the tree     (0.554 ns with    net, which comes late to that net's
             tree                                            three rounds)     other flops (``release_seen`` at
                                                                               3.823 ns); rounds chased the window
a3           a4394e3   each gate and each top buffer of the  skew 0.365 ns;    closed
                       1.1 branch takes its clock through a  setup +0.882,
                       feeder buffer beside its tree net;    hold +0.064;
                       balance tries moves on a routed       379 cells added,
                       trial and keeps those that lower the  39 hold buffers
                       worst spread
============ ========= ===================================== ================= ======================================

In a3 the trial route of the netlist and clock stages' nets read a worst
spread of 0.394 ns over the core clock and the four groups. Five trials
followed, each kept:

::

  trial 0: gen_place[4].u_gate.u_cell on clknet_0__00541_, spread 0.394 to 0.390 ns, kept
  trial 1: gen_place[5].u_gate.u_cell on clknet_0__00504_, spread 0.390 to 0.376 ns, kept
  trial 2: clkbuf_eco_24 on clknet_leaf_11__00458_, spread 0.376 to 0.335 ns, kept
  trial 3: gen_place[6].u_gate.u_cell on clknet_2_0_0__00482_, spread 0.335 to 0.309 ns, kept
  trial 4: clkbuf_eco_15 on clknet_leaf_11__00458_, spread 0.309 to 0.282 ns, kept

The final route and extraction moved the extremes by up to 0.08 ns, so the
stage stops at 0.30 ns (bound less a margin of 0.10 ns), and the final
report gave 0.365 ns for the core clock and 0.264 to 0.355 ns for the
shift groups. At global route one gcell edge was over its adjusted
capacity by one track with free tracks left, setup read +0.235 ns (func,
slow, estimated) and hold +0.054 ns; the detailed route ended with no
violation and no antenna fault.

The first attempt's sign-off figures (2,089 cells removed, 419 added, 3,907
nets rerouted, the removed cells' own nets among them) set the goals of the 1.2
configuration (``signoff/mauchline_rx_eco2.limits.toml``), each with 10%
over. They were read with ``signoff run signoff/mauchline_rx_eco2.toml
--only frozen`` in a clone of commit c2c3305.
