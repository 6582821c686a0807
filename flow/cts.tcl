source [file dirname [info script]]/open.tcl

setting CLOCK_ROOT_CELLS {*u_test_control.u_group_gate*.u_cell *u_test_control.stagger_slot*}
setting CLOCK_ROOT_CLEARANCE 15.0
setting LANE_BAND_QUANTILE 0.95
setting CTS_CLUSTER_SIZE 8
setting CTS_CLUSTER_DIAMETER 100.0
setting CTS_BUF_DISTANCE 1200.0
setting CTS_MAX_SKEW 0.15
setting CTS_BUFFERS {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# root of the core tree: the group gates and the stagger counter just above the lane band at
# mid-width, where the clock comes up the channel between the replica macros
set lane_tops {}
set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(LANE_PATTERN) $name]} {
    lappend lane_tops [[$inst getBBox] yMax]
  }
  foreach pattern $::env(CLOCK_ROOT_CELLS) {
    if {[string match $pattern $name]} {
      lappend roots $inst
    }
  }
}
if {![llength $lane_tops] || ![llength $roots]} {
  error "no lane cell or no clock root cell found"
}
set lane_tops [lsort -integer $lane_tops]
set band_top [lindex $lane_tops [expr {int($::env(LANE_BAND_QUANTILE) * ([llength $lane_tops] - 1))}]]
set root_y [expr {$band_top + round($::env(CLOCK_ROOT_CLEARANCE) * $dbu)}]
set width [tcl::mathfunc::round [::tcl::mathop::+ {*}[lmap inst $roots {[$inst getMaster] getWidth}]]]
set x [expr {([$core xMin] + [$core xMax] - $width) / 2}]
foreach inst $roots {
  $inst setLocation $x $root_y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
detailed_placement
puts [format "clock root at x %.1f um, y %.1f um, lane band top %.1f um" \
  [expr {double($x) / $dbu}] [expr {double($root_y) / $dbu}] [expr {double($band_top) / $dbu}]]

# the gates stay where they were put, and the tree is built under them
foreach inst $roots {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  }
}

# IHP's Liberty allows a fanout of 8, on clock nets too. A tree builder that can bound skew gets its
# option name from the tool layer.
set skew_bound {}
if {[info exists ::env(CTS_SKEW_OPTION)]} {
  set skew_bound [list $::env(CTS_SKEW_OPTION) $::env(CTS_MAX_SKEW)]
}
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none {*}$skew_bound
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $::env(LAYOUT_DIR)/cts_clocks.rpt
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
