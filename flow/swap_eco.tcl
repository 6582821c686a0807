source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/eco_common.tcl

setting FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
setting ANTENNA_DIODE sg13g2_antennanp
setting ANTENNA_MARGIN 30
setting HOLD_SLACK_MARGIN 0.05
setting SWAP_ECO_SLEW_MARGIN 15
setting SWAP_ECO_MACRO_SLEW 0.45
setting SWAP_ECO_MACRO_BUFFER sg13g2_buf_4
setting SWAP_ECO_FANOUT 8
setting SWAP_ECO_FANOUT_BUFFER sg13g2_buf_2

set report $::env(LAYOUT_DIR)/swap_eco.rpt
file delete $report

# the routed layout's own parasitics; sign-off's extraction reads slews up to a tenth higher at the new
# cells' macro pins, so the repair keeps a wider margin to the limits than the repair stage does
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE)_before.spef
read_spef $::env(STAGE)_before.spef
puts "before the round"
report_scenes $report

# the new cells and their nets only; every start cell and every net without a new cell stays, with the
# fill out of the way
set fill [take_out_fill]
set start {}
foreach line [read_list $::env(LAYOUT_DIR)/eco_start_places.txt] {
  dict set start [lindex $line 0] 1
}
# start registers that the place stage kept stay open to buffering, but keep their masters
foreach line [read_list $::env(LAYOUT_DIR)/eco_kept_cells.txt] {
  dict unset start [lindex $line 0]
}
set_dont_use {sg13g2_sdf* sg13g2_df* sg13g2_slgcp* sg13g2_lgcp*}
set open_nets {}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set open_nets [$net getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# repair leaves a net alone where the modes' case analysis holds it constant, such as the test enable
# of the refinement's clock gates, but sign-off judges its slew; every new net over the fanout limit
# gets a buffer for each group of loads, nearest in x and y together
set db [ord::get_db]
set fanout_buffer [$db findMaster $::env(SWAP_ECO_FANOUT_BUFFER)]
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $::env(SWAP_ECO_FANOUT)} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [dict exists $start [[$driver getInst] getName]]} {
    continue
  }
  if {[llength [lmap iterm $loads {
      expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]]} {
    continue
  }
  set places [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y [expr {$x + $y}]
  }]
  set places [lsort -integer -index 3 $places]
  set groups [expr {([llength $places] + $::env(SWAP_ECO_FANOUT) - 1) / $::env(SWAP_ECO_FANOUT)}]
  if {$groups > $::env(SWAP_ECO_FANOUT)} {
    error "net [$net getName]: [llength $loads] loads need more than one level of buffers"
  }
  set size [expr {([llength $places] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $places]} {incr first $size} {
    set group [lrange $places $first [expr {$first + $size - 1}]]
    set cx [expr {round([tcl::mathop::+ 0.0 {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
    set cy [expr {round([tcl::mathop::+ 0.0 {*}[lmap item $group {lindex $item 2}]] / [llength $group])}]
    set buffer [odb::dbInst_create $block $fanout_buffer "fanout_buffer_[incr fanout_buffers]"]
    set output [odb::dbNet_create $block "fanout_buffer_net_$fanout_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach item $group {
      set iterm [lindex $item 0]
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      $inst setDoNotTouch $held
    }
    $buffer setLocation [expr {$cx - [$fanout_buffer getWidth] / 2}] [expr {$cy - [$fanout_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  puts "net [$net getName]: [llength $loads] loads on $groups buffers"
}
puts "fanout buffers: $fanout_buffers"

repair_design -slew_margin $::env(SWAP_ECO_SLEW_MARGIN)

# repair_design judges a net's slew at its driver, while a new net that runs far to an SRAM pin
# reaches sign-off's limit at the pin itself; such a pin gets a buffer of its own beside it
set db [ord::get_db]
set macro_buffer [$db findMaster $::env(SWAP_ECO_MACRO_BUFFER)]
set macro_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [list [$inst getName]/[[$iterm getMTerm] getName]]]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(SWAP_ECO_MACRO_SLEW)} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $macro_buffer "macro_pin_buffer_[incr macro_buffers]"]
    set output [odb::dbNet_create $block "macro_pin_buffer_net_$macro_buffers"]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm connect $output
    $inst setDoNotTouch $held
    $buffer setLocation [expr {$x - [$macro_buffer getWidth] / 2}] [expr {$y - [$macro_buffer getHeight]}]
    $buffer setPlacementStatus PLACED
    puts "macro pin [$inst getName]/[[$iterm getMTerm] getName]: slew $slew ns, buffered"
  }
}
puts "macro pins buffered: $macro_buffers"
set hold_misses 0
foreach mode $::env(TIMING_MODES) {
  if {[sta::worst_slack -min -scene ${mode}_fast] < 0.0} {
    incr hold_misses
  }
}
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
if {$hold_misses} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
set hold_buffers [read_list $::env(LAYOUT_DIR)/eco_hold_buffers.txt]
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
write_list $::env(LAYOUT_DIR)/eco_hold_buffers.txt $hold_buffers

# wires of every net whose pins changed are taken up and routed anew
set touched {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    if {![dict exists $before $name]} {
      lappend added $name
    }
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
set removed [put_back_fill $fill]
filler_placement -prefix FILLER_SWAP_ $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(LAYOUT_DIR)/swap_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_placement -verbose

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set file [open $report a]
puts $file "cells added [llength $added], nets routed anew [dict size $touched], fill cells removed [llength $removed]"
close $file
write_list $::env(LAYOUT_DIR)/eco_swap_added.txt $added
write_list $::env(LAYOUT_DIR)/eco_repair2_nets.txt [dict keys $touched]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE).spef
read_spef $::env(STAGE).spef
puts "after the round"
report_scenes $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_stage
