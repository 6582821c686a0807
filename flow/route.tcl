source [file dirname [info script]]/scenes.tcl

setting ROUTE_STEP global
setting ANTENNA_DIODE sg13g2_antennanp
setting ANTENNA_MARGIN 30
setting FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
setting ROUTE_REPAIR_SETUP_BELOW -0.1
setting ROUTE_REPAIR_HOLD_BELOW 0.0

set report $::env(LAYOUT_DIR)/$::env(ROUTE_STEP)_route.rpt
file delete $report

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$::env(ROUTE_STEP) eq "global"} {
  global_route -congestion_report_file $::env(LAYOUT_DIR)/congestion.rpt
  estimate_parasitics -global_routing
  puts "at global route"
  report_scenes $report

  # setup reads worse on global routes than once extracted, so only a clear miss is repaired here
  set worst_setup [tcl::mathfunc::min {*}[lmap mode $::env(TIMING_MODES) {sta::worst_slack -max -scene ${mode}_slow}]]
  set worst_hold [tcl::mathfunc::min {*}[lmap mode $::env(TIMING_MODES) {
    expr {min([sta::worst_slack -min -scene ${mode}_slow], [sta::worst_slack -min -scene ${mode}_fast])}}]]
  if {$worst_setup < $::env(ROUTE_REPAIR_SETUP_BELOW) || $worst_hold < $::env(ROUTE_REPAIR_HOLD_BELOW)} {
    global_route -start_incremental
    repair_timing -setup_margin 0.0 -hold_margin 0.0
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "after repair at global route"
    report_scenes $report
  }

  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose

  # fill before detailed routing, without decaps, so the router sees the final rows
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  detailed_route -output_drc $::env(LAYOUT_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/antenna.rpt]
  set file [open $report a]
  puts $file "antenna violations $antennas"
  close $file
}

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
