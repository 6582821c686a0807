=========================================================
h03: the register sets of release 1.3 and their enables
=========================================================

Release 1.3 gates the enable-loaded registers that run record h02 found
outside the report filter, where a gate is worth its cost. This analysis
chose the sets on release 1.2 (final DEF a0b51a4a..., run f09), before the
change.

Method
------

A register's load enable is the condition under which the RTL lets it take
a new value, every synchronous clear or load included, read from the RTL of
release 1.2. Registers with one enable in one shift group form one set.
The RTL patch ``eco/7_register_gates.patch`` writes one ``clock_gate`` a
set with that enable. The netlist stage of release 1.3 then looks for each
gate's enable among the nets of the 1.2 netlist and takes a net only where
the solver proves it equal to the enable that synthesis of the patched RTL
builds (``scripts/register_gates.py``). Every one of the 33 enables below
was found so, and the equivalence proof of the ECO netlist against the
patched RTL passed (``make RELEASE=1.3 equiv-eco``, EQUIVALENT).

The duty of an enable is the fraction of core cycles on which it is true in
the functional workload, read from the workload activity of f09's sign-off
run of release 1.2 (``activity/activity.tcl``, the static probability of
the net's driver pin, over the measured window of 1.8378 ms). A set is
gated when its bits times (1 − duty) is at least 12. The saving is taken
as that product times 4.04 µW, the clock-pin power of one flop by
sign-off's count (h02).

Release 1.2 by kind
-------------------

Sign-off's power groups of release 1.2 at the typical corner with the
workload's activity (f09, variant ``workload``), the column before the
change:

============================== ==========
kind                           mW
============================== ==========
clock network                  13.94
sequential (flops and latches) 25.88
combinational                  5.56
macros                         12.02
pads                           0.03
total                          57.43
============================== ==========

The total is 45.75 mW internal, 11.67 mW switching and 0.02 mW leakage.

Gated sets
----------

.. list-table::
   :header-rows: 1
   :widths: 24 22 5 5 28 7 7 7

   * - gate
     - registers
     - bits
     - group
     - load enable
     - duty
     - bits × (1 − duty)
     - saving, mW
   * - ``u_capture.u_set_count_gate``
     - ``set_count``
     - 32
     - 0
     - ``set_valid``
     - 0.0019
     - 31.9
     - 0.129
   * - ``u_control.u_core_registers.u_cycle_count_high_gate``
     - ``u_core_registers.cycle_count[31:16]``
     - 16
     - 1
     - ``cycle_low_full``
     - 0.0000
     - 16.0
     - 0.065
   * - ``u_control.u_core_registers.u_hypothesis_count_high_gate``
     - ``u_core_registers.hypothesis_count[31:16]``
     - 16
     - 1
     - ``hypothesis_counted && hypothesis_low_full``
     - 0.0000
     - 16.0
     - 0.065
   * - ``u_control.u_core_registers.u_hypothesis_count_low_gate``
     - ``u_core_registers.hypothesis_count[15:0], u_core_registers.hypothesis_low_full``
     - 17
     - 1
     - ``hypothesis_counted``
     - 0.0038
     - 16.9
     - 0.068
   * - ``u_correlator.gen_next_start[0].u_next_start_high_gate``
     - ``next_start[0][31:16]``
     - 16
     - 0
     - ``search_rise || (!advance && advance_high && raw_rd_channel == 2'd0)``
     - 0.0010
     - 16.0
     - 0.065
   * - ``u_correlator.gen_next_start[0].u_next_start_low_gate``
     - ``next_start[0][15:0]``
     - 16
     - 0
     - ``search_rise || (advance && raw_rd_channel == 2'd0)``
     - 0.0010
     - 16.0
     - 0.065
   * - ``u_correlator.gen_next_start[1].u_next_start_high_gate``
     - ``next_start[1][31:16]``
     - 16
     - 0
     - ``search_rise || (!advance && advance_high && raw_rd_channel == 2'd1)``
     - 0.0010
     - 16.0
     - 0.065
   * - ``u_correlator.gen_next_start[1].u_next_start_low_gate``
     - ``next_start[1][15:0]``
     - 16
     - 0
     - ``search_rise || (advance && raw_rd_channel == 2'd1)``
     - 0.0010
     - 16.0
     - 0.065
   * - ``u_correlator.gen_next_start[2].u_next_start_high_gate``
     - ``next_start[2][31:16]``
     - 16
     - 0
     - ``search_rise || (!advance && advance_high && raw_rd_channel == 2'd2)``
     - 0.0010
     - 16.0
     - 0.065
   * - ``u_correlator.gen_next_start[2].u_next_start_low_gate``
     - ``next_start[2][15:0]``
     - 16
     - 0
     - ``search_rise || (advance && raw_rd_channel == 2'd2)``
     - 0.0010
     - 16.0
     - 0.065
   * - ``u_correlator.gen_next_start[3].u_next_start_high_gate``
     - ``next_start[3][31:16]``
     - 16
     - 0
     - ``search_rise || (!advance && advance_high && raw_rd_channel == 2'd3)``
     - 0.0010
     - 16.0
     - 0.065
   * - ``u_correlator.gen_next_start[3].u_next_start_low_gate``
     - ``next_start[3][15:0]``
     - 16
     - 0
     - ``search_rise || (advance && raw_rd_channel == 2'd3)``
     - 0.0010
     - 16.0
     - 0.065
   * - ``u_correlator.u_current_start_gate``
     - ``current_start, raw_rd_channel, last_served``
     - 36
     - 0
     - ``search_en && start``
     - 0.0038
     - 35.9
     - 0.145
   * - ``u_correlator.u_res_start_gate``
     - ``res_start, res_channel``
     - 34
     - 0
     - ``issue_last``
     - 0.0038
     - 33.9
     - 0.137
   * - ``u_peak_detector.gen_code[0].u_code_magnitude_gate``
     - ``code_magnitude[0], code_magnitude[2], code_dilation[0], code_dilation[2]``
     - 46
     - 3
     - ``best_done && !best_upper``
     - 0.0038
     - 45.8
     - 0.185
   * - ``u_peak_detector.gen_code[1].u_code_magnitude_gate``
     - ``code_magnitude[1], code_magnitude[3], code_dilation[1], code_dilation[3]``
     - 46
     - 3
     - ``best_done && best_upper``
     - 0.0038
     - 45.8
     - 0.185
   * - ``u_peak_detector.gen_peak[0].u_peak_gate``
     - ``peak[0]``
     - 18
     - 3
     - ``step == STEP_PEAK && any_taken && (taken_peak >= channel_peak || channel_peak_age >= PEAK_AGE_STALE) && hypothesis_channel == 2'd0``
     - 0.0000
     - 18.0
     - 0.073
   * - ``u_peak_detector.gen_peak[1].u_peak_gate``
     - ``peak[1]``
     - 18
     - 3
     - ``step == STEP_PEAK && any_taken && (taken_peak >= channel_peak || channel_peak_age >= PEAK_AGE_STALE) && hypothesis_channel == 2'd1``
     - 0.0000
     - 18.0
     - 0.073
   * - ``u_peak_detector.gen_peak[2].u_peak_gate``
     - ``peak[2]``
     - 18
     - 3
     - ``step == STEP_PEAK && any_taken && (taken_peak >= channel_peak || channel_peak_age >= PEAK_AGE_STALE) && hypothesis_channel == 2'd2``
     - 0.0000
     - 18.0
     - 0.073
   * - ``u_peak_detector.gen_peak[3].u_peak_gate``
     - ``peak[3]``
     - 18
     - 3
     - ``step == STEP_PEAK && any_taken && (taken_peak >= channel_peak || channel_peak_age >= PEAK_AGE_STALE) && hypothesis_channel == 2'd3``
     - 0.0000
     - 18.0
     - 0.073
   * - ``u_peak_detector.u_best_a_magnitude_gate``
     - ``best_a_magnitude, best_a_dilation, best_a_found``
     - 24
     - 3
     - ``magnitude_valid && (dilation == '0 || (lane_enabled && (!best_a_found || magnitude_a > best_a_magnitude)))``
     - 0.0248
     - 23.4
     - 0.095
   * - ``u_peak_detector.u_best_b_magnitude_gate``
     - ``best_b_magnitude, best_b_dilation, best_b_found``
     - 24
     - 3
     - ``magnitude_valid && (dilation == '0 || (lane_enabled && (!best_b_found || magnitude_b > best_b_magnitude)))``
     - 0.0249
     - 23.4
     - 0.095
   * - ``u_peak_detector.u_hypothesis_start_gate``
     - ``hypothesis_start, hypothesis_channel``
     - 34
     - 3
     - ``res_valid && res_first``
     - 0.0038
     - 33.9
     - 0.137
   * - ``u_peak_detector.u_limit_gate``
     - ``limit``
     - 18
     - 3
     - ``step == STEP_LIMIT``
     - 0.0038
     - 17.9
     - 0.072
   * - ``u_peak_detector.u_taken_peak_gate``
     - ``taken_peak``
     - 18
     - 3
     - ``step == STEP_TAKE_FIRST || (take_active && take_hit && take_magnitude > taken_peak)``
     - 0.0040
     - 17.9
     - 0.072
   * - ``u_refinement.u_despreader.u_early_i_gate``
     - ``u_despreader.early_i``
     - 17
     - 2
     - ``clear || (early_load && !quadrature)``
     - 0.0093
     - 16.8
     - 0.068
   * - ``u_refinement.u_despreader.u_early_q_gate``
     - ``u_despreader.early_q``
     - 17
     - 2
     - ``clear || (early_load && quadrature)``
     - 0.0093
     - 16.8
     - 0.068
   * - ``u_refinement.u_despreader.u_late_i_gate``
     - ``u_despreader.late_i``
     - 17
     - 2
     - ``clear || (late_load && !quadrature)``
     - 0.0093
     - 16.8
     - 0.068
   * - ``u_refinement.u_despreader.u_late_q_gate``
     - ``u_despreader.late_q``
     - 17
     - 2
     - ``clear || (late_load && quadrature)``
     - 0.0093
     - 16.8
     - 0.068
   * - ``u_refinement.u_despreader.u_prompt_i_gate``
     - ``u_despreader.prompt_i``
     - 18
     - 2
     - ``clear || (prompt_load && !quadrature)``
     - 0.0231
     - 17.6
     - 0.071
   * - ``u_refinement.u_despreader.u_prompt_q_gate``
     - ``u_despreader.prompt_q``
     - 18
     - 2
     - ``clear || (prompt_load && quadrature)``
     - 0.0231
     - 17.6
     - 0.071
   * - ``u_refinement.u_discriminator.u_difference_gate``
     - ``u_discriminator.difference``
     - 18
     - 2
     - ``early_load || late_load``
     - 0.0092
     - 17.8
     - 0.072
   * - ``u_refinement.u_point_gate``
     - ``point``
     - 26
     - 2
     - ``(running && step == 5'd0) || (running && step < 5'd8 && quadrature)``
     - 0.0184
     - 25.5
     - 0.103

The 33 sets hold 709 bits. Every enable is true on less than 2.5% of the
core cycles, so every set passes the rule with margin, and the estimated
clock-pin saving is 2.85 mW by sign-off's count. The gates, their leaf
buffers and feeders cost part of this back, so the estimate for release 1.3
is about 55 mW against 57.43 mW.

The patch first held two more sets, the loop filter's ``position`` (26
bits, enable ``start || update || finish``) and ``rate_fine`` (25 bits,
enable ``start || (update && stage != 0)``). Their next values exist in
the 1.2 netlist only folded into the hold logic, so the ECO had to copy
424 and 225 cells of synthesis's adders, and the copies missed setup by up
to 0.855 ns at the slow corner (attempt a3, run record e03). The loop
filter's path was already the worst setup path of 1.1 and 1.2. Both
registers stay on the ungated clock, and the patch leaves the loop filter
as it is.

Registers left ungated
----------------------

Every other core-clock register of h02's list stays as in 1.2:

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 6 38

   * - unit
     - register
     - bits
     - group
     - reason
   * - ``u_correlator``
     - ``raw_rd_index``, ``issue_row``, ``rep_rd_row``
     - 10, 8, 8
     - 0
     - counters that load on most cycles while the chip searches, and
       below 12 bits each
   * - ``u_correlator``
     - ``result_count``
     - 6
     - 0
     - below 12 bits
   * - ``u_mbist``
     - ``address``, ``element``, ``second``, ``issued``, ``done``,
       ``fail``
     - 9, 3, 1, 1, 1, 1
     - 0
     - below 12 bits; ``address`` loads on most memory-test cycles
   * - ``u_control``
     - ``u_report_fifo.write_pointer``, ``write_gray``
     - 8 together
     - 1
     - one enable (``push``), below 12 bits
   * - ``u_control``
     - ``u_bridge.acknowledge_toggle``
     - 1
     - 1
     - 1 bit; its enable is that of the existing answer gate, which it
       could join
   * - ``u_peak_detector``
     - ``age[0]`` to ``age[15]``
     - 7 each
     - 3
     - each slot has its own enable, so each set has 7 bits; one gate for
       several slots would need a hold mux again
   * - ``u_peak_detector``
     - ``peak_age[0]`` to ``peak_age[3]``
     - 8 each
     - 3
     - one enable a channel, which also ages the register and so differs
       from ``peak``'s
   * - ``u_peak_detector``
     - ``held``
     - 16
     - 3
     - 16 separate 1-bit enables
   * - ``u_peak_detector``
     - ``any_taken``, ``upper``, ``queue_write``, ``queue_read``,
       ``queue_count``, ``step``, ``dilation``
     - 1 to 5
     - 3
     - below 12 bits; ``any_taken``'s enable differs from ``taken_peak``'s
   * - ``u_refinement``
     - ``u_loop_filter.position``, ``u_loop_filter.rate_fine``
     - 26, 25
     - 2
     - gated in attempt a3, which missed setup by 0.855 ns; see above
   * - ``u_refinement``
     - ``low``, ``u_fetch.fetched``, ``chip``, ``step``, ``state``,
       ``u_discriminator.gain``, ``magnitude_source``, ``stale_hit``,
       ``ref_req``
     - 1 to 10
     - 2
     - below 12 bits; ``fetched`` and ``step`` count on most cycles while
       refining, ``state`` is a state machine

The ring-clock and sample-clock registers of h02's list (``u_receiver``,
``u_transmitter``, ``u_ring_registers``, the report FIFO's read side, and
the capture unit's ``error_gray``, ``settle`` and ``received``) are not on
the core clock, so the rule leaves them out. Together they cost 0.07 mW.

Not measured
------------

The duties are those of one workload run of release 1.2, from an activity
without cell delays, so glitches are not in them. The RTL's enables were
read by hand, and the equivalence proof, not this analysis, shows that the
ECO netlist keeps every register's behaviour. The saving is an estimate of
the flops' clock pins only. The closing run's power by kind is the
measured result.
