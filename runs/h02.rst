=========================================
h02: sign-off timing on the kit's Liberty
=========================================

Sign-off timed the standard cells of releases 1.0 and 1.1 with its
platform's copies of the kit's Liberty, because their configurations named
only the pad libraries for each corner (run record h01). Each of the three
corners of ``signoff/mauchline_rx.toml`` and ``signoff/mauchline_rx_eco.toml``
now names the kit's standard-cell Liberty of that corner as its ``lib``
(``sg13g2_stdcell_slow_1p08V_125C.lib``, ``sg13g2_stdcell_typ_1p20V_25C.lib``
and ``sg13g2_stdcell_fast_1p32V_m40C.lib`` in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``), the files that
synthesis and the layout use. ``signoff validate`` accepted both files.

The timing of both releases was run again on the layouts of the closing
run f08, in a clone of commit c67b8a4 with the two changed configuration
files and ``build/`` a link to f08's build folder. Each run wrote to a
folder of its own, so f08's reports were left as they were. From the
clone's root, side by side::

  signoff run signoff/mauchline_rx.toml -j 4 --only timing --out /var/cache/mrx/libcheck/r10-timing
  signoff run signoff/mauchline_rx_eco.toml -j 4 --only timing --out /var/cache/mrx/libcheck/r11-timing

They took 4 min 20 s and 5 min 7 s, with other work sharing the machine.
The layouts judged are f08's::

  8a3c207b3452d58d1ebeecf158993e60dafbb9347189ada0a542c7033eafb116  build/layout/final.def
  bc350f3675f3d7e90dfb7e9c3d1550ead096d902f5ab8f000662f1788b9c61e8  build/eco/layout/final.def

Verdicts
--------

::

  figures: period_ns=8.333 setup_slack_ns=0.86854 hold_slack_ns=0.048432 timed_endpoints=1.162e+05 exceptions=20 excepted_endpoints=31900 max_delays_ns=8.333
  SIGNOFF PARTIAL mauchline_rx-workload (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record
  figures: period_ns=8.333 setup_slack_ns=0.66296 hold_slack_ns=0.049664 timed_endpoints=1.2273e+05 exceptions=20 excepted_endpoints=31972 max_delays_ns=8.333
  SIGNOFF PARTIAL mauchline_rx_eco-workload (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The eight timing checks (corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions) passed in both runs. The timing scripts that
sign-off wrote confirm the change. In f08 each corner read
``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_*.lib`` (revision
0.1.3), and in h02 it read the kit's files in ``libs.ref`` (revision
0.1.4). The pad and SRAM libraries are the same files in both.

Slack
-----

Worst slack in ns, f08 with the platform's copies and h02 with the kit's
files:

======== ======= ======= ======= ======= =======
setup            release 1.0     release 1.1
---------------- --------------- ---------------
mode     corner  f08     h02     f08     h02
======== ======= ======= ======= ======= =======
func     slow    +0.893  +0.869  +0.893  +0.663
func     typical +3.797  +3.585  +3.673  +3.446
func     fast    +5.271  +5.108  +5.195  +5.024
shift    slow    +1.764  +1.381  +1.245  +1.097
shift    typical +4.151  +3.857  +4.020  +3.826
shift    fast    +5.503  +5.285  +5.504  +5.285
capture  slow    +3.436  +3.404  +3.133  +3.102
capture  typical +5.338  +5.315  +5.165  +5.143
capture  fast    +6.403  +6.386  +6.303  +6.286
mbist    slow    +0.893  +0.869  +0.893  +0.663
mbist    typical +3.797  +3.585  +3.673  +3.446
mbist    fast    +5.271  +5.108  +5.195  +5.024
======== ======= ======= ======= ======= =======

======== ======= ======= ======= ======= =======
hold             release 1.0     release 1.1
---------------- --------------- ---------------
mode     corner  f08     h02     f08     h02
======== ======= ======= ======= ======= =======
func     slow    +0.326  +0.276  +0.262  +0.231
func     typical +0.172  +0.138  +0.163  +0.134
func     fast    +0.071  +0.048  +0.072  +0.050
shift    slow    +0.326  +0.292  +0.262  +0.231
shift    typical +0.172  +0.143  +0.163  +0.138
shift    fast    +0.071  +0.048  +0.072  +0.050
capture  slow    +0.326  +0.276  +0.262  +0.231
capture  typical +0.172  +0.138  +0.163  +0.134
capture  fast    +0.071  +0.048  +0.072  +0.050
mbist    slow    +0.326  +0.276  +0.262  +0.231
mbist    typical +0.172  +0.138  +0.163  +0.134
mbist    fast    +0.071  +0.048  +0.072  +0.050
======== ======= ======= ======= ======= =======

Sign-off has no gating check of its own. The enables of the clock gates
are timed as setup and hold at the gates' ``GATE`` pins and are part of
the tables above. The worst of them, taken from the timer's endpoint lists
(``sta.tsv``) over the four modes, are given below with the figures of
the clocks check, which moved by 2 ps or less:

=================================== ======= ======= ======= =======
figure                              1.0 f08 1.0 h02 1.1 f08 1.1 h02
=================================== ======= ======= ======= =======
clock-gate enable setup, slow (ns)  +4.088  +4.001  +2.569  +2.443
clock-gate enable hold, fast (ns)   +0.307  +0.298  +0.309  +0.300
clock latency (ns)                  2.558   2.557   2.589   2.588
clock skew (ns)                     0.190   0.191   0.509   0.510
clock slew (ps)                     57.9    59.9    123.3   124.9
=================================== ======= ======= ======= =======

Cause
-----

The platform's copies, revision 0.1.3, collapse each pin's capacitance
range onto its nominal value, while the kit's revision 0.1.4 gives about
10% either side. The timer loads a late path with the top of each range
and an early path with the bottom, so every worst slack in the tables
fell. The loss is largest on paths of many small gates whose nets are
mostly pin load. In release 1.1 the loop filter's path (``position[1]``
to ``position[25]``), which loses about 0.32 ns (h01), became the worst
setup path at the slow corner at +0.663 ns, 0.230 ns below the old worst
slack. In release 1.0 the same path keeps more margin (h01), so the worst
path is still the raw buffer's first SRAM (``A_DOUT[31]`` to
``data[31]``), mostly the macro's own delay, at +0.869 ns. Release 1.0's
shift setup at the slow corner lost the most (0.383 ns), on the replica
bank's read data into a correlator lane. Hold at the fast corner fell by
22 ps in both releases, on ``u_mbist.bist_addr[1]`` to a replica SRAM's
``A_BIST_ADDR[1]``.

Release 1.1's figures equal those that h01 read with sign-off's own script
given the kit's files (+0.6630 and +0.0497 ns). Release 1.0 reads +0.869
and +0.048 ns, where f04's hand-off reports (``runs/f04_timing.txt``), on
the same DEF and the kit's files, read +0.866 and +0.049 ns. The two
analyses differ by up to 2.6 ps (h01). Both releases keep positive slack
in every mode and corner, so no pending row is needed.

Not run
-------

Only the timing group ran, so the verdicts are partial and sign nothing
off. The other 26 checks, among them power, IR drop and the record, were
not run with the kit's files, nor were the release bars or the shift
variant. The record check compares a whole run's main figures with the
rows of ``runs/signoff.csv`` that f08 wrote, within 2%, and the report
scales the slack figures by the 8.333 ns period. Release 1.1's setup
slack has moved by 0.230 ns, more than that 0.167 ns, so its next whole
run can be expected to fail the record check until the row follows the
new figure. The layouts were not rebuilt, and the project's own skew,
hold-buffer and hand-off scripts were not run again.

Power of release 1.1 before the change
--------------------------------------

The figures below come from the sign-off run of release 1.1 (f08, variant
``workload``), taken apart by unit and by kind before the report filter's
places are gated. Sign-off's power step reads the platform's typical
standard-cell Liberty (revision 0.1.3, 1.20 V, 25 °C), the pad library,
its two SRAM libraries, the final database and the typical SPEF, with the
port loads and drivers of ``ports.sdc``. It sets the toggle rate and duty
of every pin from the workload run (``test=workload +fast_ring_ns=100``,
a window of 1.8378 ms, ``clk_core`` at 120 MHz). No clock is defined in
that session, so clock pins carry their simulated rates. A script of this
run repeated these steps with OpenROAD 26Q2 at four threads. Its
per-instance table equals sign-off's ``instances.tsv`` byte for byte::

  total 62.252 mW   internal 49.971   switching 12.265   leakage 0.017

The flops' clock pins were separated in the same session: every flop pin
other than ``CLK`` was set to a toggle rate of zero with its duty kept, and
the flops' internal power was read again. What remains is the internal
power of the ``CLK`` pin at its simulated rate, weighted over the Liberty's
``when`` states as before. The switching power of a net is booked at its
driver, so the load of the clock pins (2.94 fF each) lies in the clock
network's switching. The clock network is the 2,931 cells with a clock on
an output, as sign-off's clock step lists them (``clkbuf_*``,
``clkbuf_eco_*``, the ``sg13g2_slgcp_1`` gates and the two test clock
muxes), less the three clock pads. The database holds no ``clkload`` cell.
Synthesis left 26,143 cells without a hierarchical name, and the repair
stages added more. Each is counted in the unit that receives most of its
loads, and 261 that reach no unit stay under "rest".

By unit, in mW:

=========================== ======= ========= ======= ======= ======= =======
unit                        clock   flop      flops,  other   macros  total
                            network clock     other   logic   and
                                    pins                      pads
=========================== ======= ========= ======= ======= ======= =======
``u_core.u_correlator``     0.03    10.88     5.17    4.51            20.60
clock tree, no unit [#ct]_  15.31                                     15.31
SRAM macros [#sr]_                                            12.02   12.02
``u_core.u_report_filter``  0.00    3.90      0.00    0.01            3.92
``u_core.u_peak_detector``  0.04    3.44      0.11    0.05            3.65
``u_core.u_refinement``     0.06    2.81      0.20    0.16            3.23
``u_core.u_raw_buffer``     0.03    0.52      0.51    0.33            1.38
``u_core.u_control``        0.03    0.66      0.03    0.01            0.73
``u_core.u_replica_bank``   0.00    0.41      0.13    0.10            0.64
``u_core.u_capture``        0.00    0.32      0.04    0.08            0.45
``u_core.u_mbist``          0.00    0.20      0.00    0.00            0.20
``u_core.u_test_control``   0.02    0.04      0.01    0.01            0.08
pads                                                          0.03    0.03
rest                                                  0.01            0.01
total                       15.53   23.19     6.21    5.28    12.05   62.25
=========================== ======= ========= ======= ======= ======= =======

.. [#ct] Includes the 150 ``clkbuf_eco_*`` cells of the 1.1 ECO (2.06 mW).
.. [#sr] Two replica-bank SRAMs at 5.70 mW each, eight raw-buffer SRAMs at
   0.08 mW each.

By kind, in mW:

====================== ======== ========= ======= ======= =====
kind                   internal switching leakage total   share
====================== ======== ========= ======= ======= =====
clock network          7.92     7.61      0.00    15.53   24.9%
flop clock pins        23.19                      23.19   37.2%
flops, other pins      4.92     1.28      0.01    6.21    10.0%
other logic            1.94     3.33      0.01    5.28    8.5%
SRAM macros            11.99    0.02      0.00    12.02   19.3%
pads                   0.01     0.02      0.00    0.03    0.1%
====================== ======== ========= ======= ======= =====

These agree with sign-off's own groups: clock 15.53, sequential 29.40,
combinational 5.28, macros 12.02 and pads 0.03 mW.

The clock pins cost more than their Liberty tables suggest. Each state of
the ``CLK`` pin of ``sg13g2_sdfrbpq_1`` costs 0.021 to 0.022 pJ a cycle
(rise plus fall) at the slews of the tree, but the analysis books
0.0376 pJ a cycle on average over the 9,231 flops whose clock runs, and
0.0405 pJ on the place flops. The pin has seven internal-power groups with
a ``when`` state and one without. OpenSTA weighs each state group by the
probability of its state, taken from the pins' duties as if they were
independent, and then adds the unconditional group in full, although that
group stands for the states that no condition names. An edge is thus
counted up to about twice, 1.7 times on average. A second session, given a
copy of the Liberty in which each flop's ``CLK`` pin keeps only its
unconditional group, reads 0.0217 pJ a cycle, 13.66 mW for all clock pins
and 52.72 mW in total. Both figures are given below, and the first column
is the one that sign-off reports and that the 60.0 mW target of 1.2 is
read against.

The report filter's share, in mW:

========================================================= ========= ==========
part                                                      sign-off  each edge
                                                          analysis  once
========================================================= ========= ==========
736 place flops, ``CLK`` internal power                   3.57      1.89
their pin load, 736 × 2.94 fF at 1.2 V and 120 MHz        0.37      0.37
place flops, data and output                              0.00      0.00
branch: 123 ``clkbuf_eco_*`` cells whose every sink is a  1.35      1.35
place flop, less that pin load [#br]_
hold muxes, the 1,172 cells that drive the place D pins   0.00      0.00
other 27 ``clkbuf_eco_*`` cells (places and other filter  0.40      0.40
registers), less the place pin load
71 other filter flops (``holding``, ``ended``,            0.33      0.19
``search_*``, ``seen_*``)
other filter logic (5,201 cells)                          0.01      0.01
total                                                     6.03      4.21
========================================================= ========= ==========

.. [#br] 73 ``sg13g2_buf_4``, 48 ``sg13g2_buf_8`` and 2 ``sg13g2_buf_2``.
   Among them are the 19 buffers that drive nothing (0.16 mW) and
   ``clkbuf_eco_28``, whose only loads are two of those (0.02 mW).

Every place flop's clock runs at 120.0 MHz, and the places' data change
about 544 times a second, so the hold muxes and the places' data side cost
less than 1 µW. The plan estimated about 2.2 mW for the places' clock pins
(0.021 pJ a cycle and 2.5 fF each) and about 1 mW for the branch. With
each edge counted once, the pins come to 2.27 mW, as estimated, and the
branch below the places to 1.35 mW, a third more. In the sign-off analysis
the pins come to 3.95 mW, so the places and their branch account for
5.30 mW of the 62.25 mW against the 2.25 mW that the 60.0 mW target needs.
Note that the 68 leaf buffers of 1.0 that also drive place flops keep
their cost apart from the 0.06 mW of place pin load (110 flops) that they
lose, and that the new gates and branches of 1.2 will add to the figure.

Registers loaded on an enable without a gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every flop of the final netlist was checked for a path from its own ``Q``
to its ``D`` through at most two logic cells (buffers pass freely), and
its clock was traced back through buffers, the shift-group gates
(``u_group_gate0`` to ``u_group_gate3``, open in functional mode) and the
test clock muxes. A register is listed when synthesis named its flops as
enable flops (``$_DFFE_*``), the feedback is found, and no other gate lies
on its clock. Besides the filter's places (735 of the 736 bits are found,
one bit of place 4 escapes the search) and their ``holding`` and ``ended``
flops, 90 registers with 1,178 bits qualify. Their clock pins cost 4.76 mW
in the sign-off analysis and 2.70 mW with each edge counted once. The bits
column counts the bits found, which can be fewer than the register's
width. Nine registers (61 bits) whose ``D`` also reads ``Q`` but which
synthesis did not name as enable flops are counters and state bits, and
are left out (the ``*_count`` registers of ``u_core_registers``,
``malformed_count``, ``hold_full`` and ``stagger_slot``).

=================== ================================================ ==== ======= ==============
unit                register                                         bits clock   clock pins, mW
=================== ================================================ ==== ======= ==============
``u_capture``       ``set_count``                                    32   group 0 0.154
``u_capture``       ``error_gray``                                   8    sample  0.007
``u_capture``       ``settle`` (2), ``received``                     3    sample  0.003
``u_control``       ``u_core_registers.hypothesis_count``            32   group 1 0.152
``u_control``       ``u_core_registers.cycle_count``                 16   group 1 0.078
``u_control``       ``u_report_fifo.write_pointer`` (3),             5    group 1 0.024
                    ``u_core_registers.hypothesis_low_full``,
                    ``u_bridge.acknowledge_toggle``
``u_control``       ``u_report_fifo.write_gray``                     4    group 1 0.021
``u_control``       ``u_receiver.shift``                             31   ring    0.013
``u_control``       ``u_receiver.response_data``                     32   ring    0.013
``u_control``       ``u_ring_registers.access_read_data``            31   ring    0.012
``u_control``       ``u_ring_registers.access_status`` (2),          16   ring    0.007
                    ``u_receiver.operation`` (2),
                    ``u_ring_registers.irq_enable``,
                    ``u_ring_registers.soft_core``,
                    ``u_receiver.bad_form``, ``u_receiver.stopped``,
                    ``u_ring_registers.core_pending``,
                    ``u_bridge.pending``,
                    ``u_receiver.access_busy``,
                    ``u_receiver.state``, ``u_receiver.data_seen``,
                    ``u_receiver.header_done``,
                    ``u_transmitter.tx_frame``,
                    ``u_bridge.request_toggle``
``u_control``       ``u_receiver.address``                           14   ring    0.006
``u_control``       ``u_transmitter.remaining``                      6    ring    0.002
``u_control``       ``u_receiver.bit_index``                         5    ring    0.002
``u_control``       ``u_report_fifo.read_pointer``                   4    ring    0.002
``u_control``       ``u_report_fifo.read_gray``                      4    ring    0.002
``u_correlator``    ``next_start[*]``                                128  group 0 0.620
``u_correlator``    ``current_start``                                32   group 0 0.155
``u_correlator``    ``res_start``                                    32   group 0 0.155
``u_correlator``    ``raw_rd_index``                                 10   group 0 0.040
``u_correlator``    ``rep_rd_row``                                   8    group 0 0.031
``u_correlator``    ``issue_row``                                    8    group 0 0.031
``u_correlator``    ``result_count``                                 6    group 0 0.030
``u_correlator``    ``raw_rd_channel`` (2), ``res_channel`` (2),     5    group 0 0.019
                    ``last_served``
``u_mbist``         ``address``                                      9    group 0 0.046
``u_mbist``         ``element`` (3), ``second``, ``issued``,         7    group 0 0.036
                    ``done``, ``fail``
``u_peak_detector`` ``age[*]``                                       112  group 3 0.508
``u_peak_detector`` ``peak[*]``                                      72   group 3 0.357
``u_peak_detector`` ``code_magnitude[*]``                            72   group 3 0.309
``u_peak_detector`` ``hypothesis_start``                             30   group 3 0.144
``u_peak_detector`` ``peak_age[*]``                                  32   group 3 0.126
``u_peak_detector`` ``code_dilation[*]``                             20   group 3 0.084
``u_peak_detector`` ``taken_peak``                                   16   group 3 0.081
``u_peak_detector`` ``limit``                                        18   group 3 0.080
``u_peak_detector`` ``best_b_magnitude``                             18   group 3 0.077
``u_peak_detector`` ``best_a_magnitude``                             18   group 3 0.077
``u_peak_detector`` ``held``                                         16   group 3 0.073
``u_peak_detector`` ``queue_write`` (3), ``queue_read`` (3),         12   group 3 0.057
                    ``hypothesis_channel`` (2), ``best_b_found``,
                    ``best_a_found``, ``any_taken``, ``upper``
``u_peak_detector`` ``best_b_dilation``                              5    group 3 0.021
``u_peak_detector`` ``best_a_dilation``                              5    group 3 0.021
``u_peak_detector`` ``queue_count``                                  4    group 3 0.020
``u_peak_detector`` ``step``                                         4    group 3 0.020
``u_peak_detector`` ``dilation``                                     4    group 3 0.020
``u_refinement``    ``point``                                        26   group 2 0.115
``u_refinement``    ``u_loop_filter.position``                       21   group 2 0.098
``u_refinement``    ``u_loop_filter.rate_fine``                      21   group 2 0.097
``u_refinement``    ``u_despreader.prompt_q``                        18   group 2 0.079
``u_refinement``    ``u_discriminator.difference``                   18   group 2 0.076
``u_refinement``    ``u_despreader.prompt_i``                        18   group 2 0.076
``u_refinement``    ``u_despreader.late_q``                          17   group 2 0.075
``u_refinement``    ``u_despreader.early_q``                         17   group 2 0.075
``u_refinement``    ``u_despreader.early_i``                         17   group 2 0.071
``u_refinement``    ``u_despreader.late_i``                          17   group 2 0.071
``u_refinement``    ``low``                                          10   group 2 0.042
``u_refinement``    ``u_fetch.fetched``                              9    group 2 0.041
``u_refinement``    ``u_discriminator.gain`` (3),                    7    group 2 0.033
                    ``magnitude_source`` (2), ``stale_hit``,
                    ``ref_req``
``u_refinement``    ``chip``                                         7    group 2 0.029
``u_refinement``    ``step``                                         5    group 2 0.025
``u_refinement``    ``state``                                        4    group 2 0.020
=================== ================================================ ==== ======= ==============

The clock column names the shift group whose gate feeds the register, or
the ring (10 MHz) or sample (20 MHz) clock. In the workload the outputs of
all but nine of these registers toggle less than once in a hundred edges.
The largest are the correlator's ``next_start`` (0.62 mW) and the peak
detector's ``age``, ``peak`` and ``code_magnitude`` (1.17 mW together).
None of them was changed.

Not measured: the power of 1.1 with the kit's standard-cell Liberty
(revision 0.1.4, whose ``CLK`` tables are the same and whose capacitance
ranges move the slews), the other corners, and glitch power, since the
activity comes from a run without cell delays. The per-state ``CLK``
figure was not simulated state by state. It rests on the Liberty's
unconditional group, which lies within 0.001 pJ of the state groups that
the workload uses. Cells without a hierarchical name are placed in a unit
by their loads, which is a choice of this run and not of sign-off. The
bank search reads connectivity only and did not prove any register's
enable by function, and the cost of gates for those banks was not
estimated.
