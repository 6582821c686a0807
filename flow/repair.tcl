source [file dirname [info script]]/scenes.tcl

setting SETUP_SLACK_MARGIN 0.0
setting HOLD_SLACK_MARGIN 0.1
setting SLEW_MARGIN 20

set block [ord::get_db_block]
set report $::env(LAYOUT_DIR)/repair_timing.rpt
file delete $report

estimate_parasitics -placement
puts "before repair"
report_scenes $report

# routed wires into the SRAM pins came out up to 30% slower than estimated here
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# hold buffers are listed by name, so their share of the area can be checked at the end
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_file [open $::env(LAYOUT_DIR)/hold_buffers.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $hold_file [$inst getName]
  }
}
close $hold_file

detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after repair"
report_scenes $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
