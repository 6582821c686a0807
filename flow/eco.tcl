source [file dirname [info script]]/scenes.tcl

setting FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
setting ANTENNA_DIODE sg13g2_antennanp
setting ANTENNA_MARGIN 30
setting HOLD_SLACK_MARGIN 0.1
setting ECO_SETUP_MARGIN 0.0
setting SLEW_MARGIN 20

set block [ord::get_db_block]
set report $::env(LAYOUT_DIR)/eco.rpt
file delete $report

# sign-off's parasitics where they were read, else the router's wires extracted here
set given 1
foreach corner $::env(TIMING_CORNERS) {
  if {![info exists ::env(SPEF_$corner)] || ![file exists $::env(SPEF_$corner)]} {
    set given 0
  }
}
if {!$given} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE).spef
  read_spef $::env(STAGE).spef
}
puts "before the ECO, parasitics [expr {$given ? "from sign-off" : "extracted"}]"
report_scenes $report

set setup_misses 0
set hold_misses 0
foreach mode $::env(TIMING_MODES) {
  foreach corner $::env(TIMING_CORNERS) {
    if {[sta::worst_slack -max -scene ${mode}_$corner] < $::env(ECO_SETUP_MARGIN)} {
      incr setup_misses
    }
    if {[sta::worst_slack -min -scene ${mode}_$corner] < 0.0} {
      incr hold_misses
    }
  }
}
# the output pads drive the board's 10 pF, over their own Liberty limit, which sign-off allows
proc count_limit_misses {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set misses 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match *VIOLATED* $line] && ![string match */pad\ * $line]} {
      incr misses
    }
  }
  close $channel
  return $misses
}
set limit_misses [count_limit_misses $::env(LAYOUT_DIR)/eco_limits.rpt]
set file [open $report a]
puts $file "scenes missing setup $setup_misses, hold $hold_misses, slew and capacitance violations $limit_misses"
close $file

if {$setup_misses || $hold_misses || $limit_misses} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # only new and resized cells move
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN)
  if {$setup_misses} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  set hold_before {}
  foreach inst [$block getInsts] {
    dict set hold_before [$inst getName] 1
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  set hold_file [open $::env(LAYOUT_DIR)/hold_buffers.txt a]
  foreach inst [$block getInsts] {
    if {![dict exists $hold_before [$inst getName]]} {
      puts $hold_file [$inst getName]
    }
  }
  close $hold_file

  # wires of every net whose pins changed are taken up and routed anew
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(LAYOUT_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  check_placement -verbose
  set file [open $report a]
  puts $file "nets routed anew [dict size $touched]"
  close $file
}

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
write_verilog $::env(STAGE).v

if {$setup_misses || $hold_misses || $limit_misses} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE).spef
  read_spef $::env(STAGE).spef
  puts "after the ECO, parasitics extracted"
  report_scenes $report
  set file [open $report a]
  puts $file "slew and capacitance violations [count_limit_misses $::env(LAYOUT_DIR)/eco_limits_after.rpt]"
  puts $file "antenna violations [check_antennas]"
  close $file
}
