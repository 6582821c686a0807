source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/eco_common.tcl

setting SETUP_SLACK_MARGIN 0.0
setting HOLD_SLACK_MARGIN 0.1
setting SLEW_MARGIN 20

set report $::env(LAYOUT_DIR)/eco_repair_timing.rpt
file delete $report

set fill [take_out_fill]

# an ECO that keeps start registers in place (eco_kept_cells.txt) lets repair buffer and reconnect
# their pins, but no flop or clock gate may change its master
set kept {}
if {[file exists $::env(LAYOUT_DIR)/eco_kept_cells.txt]} {
  foreach line [read_list $::env(LAYOUT_DIR)/eco_kept_cells.txt] {
    dict set kept [lindex $line 0] [find_inst [lindex $line 0]]
  }
  set_dont_use {sg13g2_sdf* sg13g2_df* sg13g2_slgcp* sg13g2_lgcp*}
}

# repair reaches only the new cells and the nets they join: every other cell and net is dont_touch
set eco_nets {}
foreach inst [concat [eco_cells] [dict values $kept]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_nets [$net getName] 1
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM FIXED COVER} && ![dict exists $kept [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "held cells [llength $held_cells], held nets [llength $held_nets], nets open to repair [dict size $eco_nets]"

estimate_parasitics -placement
puts "before repair"
report_scenes $report

repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
write_list $::env(LAYOUT_DIR)/eco_hold_buffers.txt $hold_buffers

detailed_placement
set removed [put_back_fill $fill]
check_placement -verbose
write_list $::env(LAYOUT_DIR)/eco_repair_fillers.txt $removed

estimate_parasitics -placement
puts "after repair"
report_scenes $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach mode $::env(TIMING_MODES) {
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
  report_checks -scenes ${mode}_fast -path_delay min -group_path_count 3 -digits 3 >> $report
}

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# nets whose pins repair changed: every net of a new or resized cell
set nets {}
foreach inst [eco_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
write_list $::env(LAYOUT_DIR)/eco_repair_nets.txt [dict keys $nets]
puts "ECO cells [llength [eco_cells]], hold buffers [llength $hold_buffers], fill cells removed [llength $removed]"
write_stage
