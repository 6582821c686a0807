source [file dirname [info script]]/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# slow corner with on-chip variation
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY) [all_clocks]

if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  error "the constraints leave endpoints or clocks open"
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $::env(LAYOUT_DIR)/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 \
  -sort_by_slack -format summary >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set worst [sta::worst_slack -max]
set verdict [expr {$worst >= $::env(WNS_TARGET) ? "met" : "missed, see the paths above"}]
set summary [format "worst slack %.3f ns, total negative slack %.3f ns, target %.2f ns %s" \
  $worst [sta::total_negative_slack -max] $::env(WNS_TARGET) $verdict]
set file [open $report a]
puts $file $summary
close $file
puts $summary

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
write_verilog $::env(STAGE).v
