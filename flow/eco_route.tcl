source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/eco_common.tcl

setting ROUTE_STEP global
setting ANTENNA_DIODE sg13g2_antennanp
setting ANTENNA_MARGIN 30
setting FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
setting ECO_ANTENNA_ROUNDS 3

set report $::env(LAYOUT_DIR)/eco_$::env(ROUTE_STEP)_route.rpt
file delete $report

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc append_report {line} {
  set file [open $::report a]
  puts $file $line
  close $file
  puts $line
}

if {$::env(ROUTE_STEP) eq "global"} {
  # every net whose pins an ECO stage changed, and every net of an ECO cell
  set touched {}
  foreach stage {netlist place clock balance restore repair} {
    foreach name [read_list $::env(LAYOUT_DIR)/eco_${stage}_nets.txt] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set touched $name $net
      }
    }
  }
  foreach inst [eco_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  write_list $::env(LAYOUT_DIR)/eco_rerouted_nets.txt [dict keys $touched]

  # their wires are taken up inside the incremental session, so that it routes them anew; a pin is
  # joined again on each of them so that the session counts the net as edited
  global_route -start_incremental
  set wires 0
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file $::env(LAYOUT_DIR)/eco_congestion.rpt
  append_report "nets routed anew [dict size $touched], wires taken up $wires"

  estimate_parasitics -global_routing
  append_report "at global route"
  report_scenes $report

  # diodes for the rerouted nets, placed with the fill out of the way
  set fill [take_out_fill]
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  set removed [put_back_fill $fill]
  write_list $::env(LAYOUT_DIR)/eco_route_fillers.txt $removed
  check_placement -verbose

  # fill only where the ECO freed sites, since the start layout's fill is back in place
  filler_placement -prefix FILLER_ECO_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set added 0
  foreach inst [$block getInsts] {
    if {[string match FILLER_ECO_* [$inst getName]]} {
      incr added
    }
  }
  append_report "fill cells removed [llength $removed] after the diodes, fill cells added $added"
} else {
  detailed_route -output_drc $::env(LAYOUT_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/eco_antenna.rpt]
  append_report "antenna violations after the first route $antennas"
}

write_stage
