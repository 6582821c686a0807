======================================
e01: release 1.1 ECO on the 1.0 layout
======================================

Release 1.1 adds the report filter (Mauchline-RX specification, section
Report filter) as a functional ECO on the release 1.0 layout. These runs
were made in one checkout with ``make layout THREADS=8``, which rebuilds
the 1.0 final layout from commit 2465df2 (``make start-layout``, 121 s,
byte for byte the final DEF of closing run f04), synthesizes the filter
alone, writes the ECO netlist and runs the ECO stages. The RTL and scripts
of each attempt are those of the commit named, with the settings given
below in the working tree. The closing run f05 rebuilt the last of them
from a clean clone.

ECO netlist
-----------

The ECO netlist is the 1.0 final netlist with the filter's cells added
under ``u_core.u_report_filter`` and the report FIFO's inputs moved to the
filter's outputs. The equivalence target proved it equal to the new RTL
(``make equiv-eco``, every compare point, exit 0). With eight places:

=================================== ===========================
quantity                            value
=================================== ===========================
filter cells added                  5,238, of them 807 flops
report nets cut                     93 (``rpt_valid`` and the
                                    92 report bits that are not
                                    constant)
nets tapped                         release step, search
                                    progress, ``search_en``,
                                    group clocks, core reset
1.0 cells renamed or resized        0
=================================== ===========================

Attempts
--------

============ ========= =================================== ================ =======================================
attempt      commit    change                              result           cause
============ ========= =================================== ================ =======================================
a1           5b2e9f9   four places, inputs unregistered,   setup -3.04 ns   ripple subtractor of the hold end, 10
                       filter synthesized at 8.333 ns,      func slow        ns of logic from the search start
                       start places averaged and                             register to ``gen_place[2].ended``
                       legalized
a2           c439586   eight places (V7), release and      overflow 307%    the averaged start places piled 5,238
                       search inputs registered, filter    near (1195,      cells onto a few rows beside the
                       synthesized at 5 ns                 1483) um;        report FIFO; 192,437 markers at the
                                                           stopped in       router's pass 11, run stopped
                                                           detailed route
a3           c439586   the placer spreads the new cells    setup +0.688,    new leaves up to 0.6 ns later than
             + place   at a density of 0.62 over free      hold +0.065,     the 1.0 flops of their tree
             change    rows, 1.0 cells locked              DRC 0, skew
                                                           0.614 ns (miss)
a4           same      leaf buffers buf_8, reach 30 um     skew 0.649 ns    leaves hung one level higher came
                                                                            early (2.54 ns against 2.77)
a5           same      four flops a leaf, late margin      skew 0.877 ns    more branch buffers, both ends worse
                       0.15 ns
a6           e9c6376   a4's settings undone; early new     setup +0.705,    closed
                       leaves get a buffer in front of     hold +0.065,
                       their leaf buffer                   skew 0.560 ns,
                                                           DRC 0
============ ========= =================================== ================ =======================================

The congestion of a2 was read from the global router's report, which gave
4% of the die over capacity, up to 307% near (1195, 1483) um, the report
path between the refinement unit and the control unit. The fix spreads the
new cells where the router has room, and after it the incremental global
route of 6,723 nets ended with no edge short of tracks.

Against a full re-implementation of the same RTL (``IMPLEMENTATION=full``,
eight places, 41,854 cells without buffers), which missed setup by 0.163
ns in the shift and capture modes at the slow corner, the ECO met every
mode, so the ECO stands.

ECO figures of a6
-----------------

From ``build/layout/eco_figures.rpt`` and the project's target checks::

  cells added 6151 (99059.0 um2), of them leaf buffers 148 and hold buffers 289
  fill cells removed 10089, fill cells added 4796
  start cells removed other than fill 0
  start cells moved 0
  start cells with another placement status 0
  nets routed anew 6850
  chain lengths 1384, 1383, 1356, 1355, 1369, 1369, 1376, 1376
  FIGURE clock_skew_ns 0.560
  FIGURE insertion_delay_ns 2.775
  FIGURE hold_buffer_area_pct 3.18
  FIGURE scan_chain_length_spread_pct 2.14

The fill cells give way where a new cell lands, and are put back under
their own names elsewhere, so the frozen check counts no removed start
cell. A sign-off run of a6 with ``--only frozen,equiv,structure,crossings,
slack,clocks,electrical`` passed all seven checks (setup +0.893 ns, hold
+0.072 ns, the same 1.0 paths as f04).

Not done
--------

The filter's cells are not fenced, and a later ECO on this layout would
find them spread over the rows east of the raw buffer. The ECO stages have
no bad-input case of their own. The last stage stops if any 1.0 cell has
moved, been removed or changed its placement status, and that stop was not
seen to fire.
