source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl

setting GATE_CELL sg13g2_slgcp_1
setting GATE_PLACES 8
setting GATE_PLACE_FLOPS 92
setting GATE_CHAIN_AND sg13g2_and2_1
setting GATE_CHAIN_NOR sg13g2_nor2b_1
setting GATE_DIODE sg13g2_antennanp
setting GATE_START_PLACE_ROUNDS 20

set db [ord::get_db]
set filter u_core.u_report_filter

# every cell of the start layout keeps its place from here on, and the places are kept for the last count
set places [open $::env(LAYOUT_DIR)/eco_start_places.txt w]
foreach inst [$block getInsts] {
  puts $places [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
close $places

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc new_cell {master name} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block [db_name $name]]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# report bits as the refinement registers hold them: low bit, width, register, first register bit
set report_fields {
  {126 2 u_core.u_refinement.channel 0}
  {124 2 u_core.u_refinement.code 0}
  {119 5 u_core.u_refinement.dilation 0}
  {96 18 u_core.u_refinement.magnitude 0}
  {64 17 u_core.u_refinement.u_loop_filter.rate_fine 8}
  {48 16 u_core.u_refinement.u_loop_filter.position 0}
  {0 16 u_core.u_refinement.start_low 0}
  {16 16 u_core.u_refinement.start_high 0}
}
proc report_net {bit} {
  foreach field $::report_fields {
    lassign $field low width register first
    if {$bit >= $low && $bit < $low + $width} {
      return [find_net "$register\[[expr {$bit - $low + $first}]\]"]
    }
  }
  error "no register holds report bit $bit"
}

# a place holds report bits 127:119, 113:96, 80:48 and 31:0, low bits first
proc stored_bit {field} {
  foreach {base low width} {0 0 32 32 48 33 65 96 18 83 119 9} {
    if {$field >= $base && $field < $base + $width} {
      return [expr {$low + $field - $base}]
    }
  }
  error "no report bit for field bit $field"
}

# the places' data flops, and the flops that hold each place
array set place_flops {}
array set holding {}
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
      && [regexp {^u_core\.u_report_filter\.gen_place\[(\d)\]\.report\[(\d+)\]\$_DFF} $name -> place field]} {
    lappend place_flops($place) [list $inst $field]
  }
}
set in_valid [find_net u_core.u_refinement.rpt_valid]
for {set place 0} {$place < $::env(GATE_PLACES)} {incr place} {
  if {![info exists place_flops($place)] || [llength $place_flops($place)] != $::env(GATE_PLACE_FLOPS)} {
    error "place $place: [expr {[info exists place_flops($place)] ? [llength $place_flops($place)] : 0}] data flops, not $::env(GATE_PLACE_FLOPS)"
  }
  set holding($place) [find_net "$filter.gen_place\[$place\].holding"]
}

# store[place]: a report arrives, the place is free and every lower place holds one
set lower $in_valid
set chain_cells {}
for {set place 0} {$place < $::env(GATE_PLACES)} {incr place} {
  set store [new_net "$filter.store\[$place\]"]
  set cell [new_cell $::env(GATE_CHAIN_NOR) "$filter.gen_place\[$place\].store_select"]
  [$cell findITerm A] connect $holding($place)
  [$cell findITerm B_N] connect $lower
  [$cell findITerm Y] connect $store
  foreach net [list $holding($place) $lower $store] {
    touch $net
  }
  lappend chain_cells $cell
  set store_net($place) $store
  if {$place < $::env(GATE_PLACES) - 1} {
    set next [new_net "$filter.lower_held\[$place\]"]
    set cell [new_cell $::env(GATE_CHAIN_AND) "$filter.gen_place\[$place\].lower_held"]
    [$cell findITerm A] connect $lower
    [$cell findITerm B] connect $holding($place)
    [$cell findITerm X] connect $next
    touch $next
    lappend chain_cells $cell
    set lower $next
  }
}

# the output of the group's gate, up the buffers from a net of its tree
proc group_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "no group gate above [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match *u_group_gate* [$inst getName]]} {
      return $net
    }
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      error "[[$inst getMaster] getName] [$inst getName] on the clock above the places"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# each place's gate on its group clock: data from the report, clock from the gate
set scan_group_gates {}
set gates {}
for {set place 0} {$place < $::env(GATE_PLACES)} {incr place} {
  set gate [new_cell $::env(GATE_CELL) "$filter.gen_place\[$place\].u_gate.u_cell"]
  set gclk [new_net "$filter.gen_place\[$place\].gclk"]
  $gclk setSigType CLOCK
  [$gate findITerm GCLK] connect $gclk
  [$gate findITerm GATE] connect $store_net($place)
  set sum_x 0.0
  set sum_y 0.0
  set group_clock ""
  foreach item $place_flops($place) {
    lassign $item flop field
    reconnect [$flop findITerm D] [report_net [stored_bit $field]]
    set clock [$flop findITerm CLK]
    if {$group_clock eq ""} {
      set group_clock [$clock getNet]
    }
    reconnect $clock $gclk
    lassign [center_of $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $place_flops($place)]
  $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $gate setPlacementStatus PLACED
  # the clock stage hangs the gate on its group's tree; until then it takes the group's root
  set root [group_root $group_clock]
  [$gate findITerm CLK] connect $root
  touch $root
  lappend gates $gate
}

# scan enable from the nearest scan enable net with a free load
set sce_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && [driver_of $net] ne "NULL"} {
      dict set sce_nets [$net getName] [list $net {*}[center_of [[driver_of $net] getInst]]]
    }
  }
}
foreach gate $gates {
  lassign [center_of $gate] x y
  set best ""
  set best_distance Inf
  foreach item [dict values $sce_nets] {
    lassign $item net nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {[load_count $net] < 8 && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan enable net with a free load for [$gate getName]"
  }
  [$gate findITerm SCE] connect $best
  touch $best
}

# cells that drive nothing go, and then those that this leaves without a load, until none is left;
# a diode is no load, and goes with its net
proc is_load {iterm} {
  expr {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(GATE_DIODE)}
}
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[is_load $other]} {
        return 0
      }
    }
  }
  return $outputs
}
set removed {}
set rounds 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [unloaded $inst]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  incr rounds
  puts "removal round $rounds: [llength $dead] cells without a load"
  foreach inst $dead {
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        touch $net
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        lappend removed [list [$diode getName] [[$diode getMaster] getName]]
        odb::dbInst_destroy $diode
      }
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

# start places of the enable chain: rounds of averaging over the pins it joins
set movable [concat $chain_cells $gates]
foreach inst $chain_cells {
  lassign [center_of [lindex $gates 0]] x y
  set position($inst) [list $x $y]
}
foreach inst $gates {
  set position($inst) [center_of $inst]
}
for {set round 0} {$round < $::env(GATE_START_PLACE_ROUNDS)} {incr round} {
  foreach inst $chain_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        lassign [expr {[info exists position($peer)] ? $position($peer) : [center_of $peer]}] px py
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
        incr count
      }
    }
    if {$count} {
      set position($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $chain_cells {
  lassign $position($inst) x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
global_connect

write_list $::env(LAYOUT_DIR)/eco_removed_cells.txt [lsort -index 0 $removed]
write_list $::env(LAYOUT_DIR)/eco_netlist_nets.txt [dict keys $touched]
puts "gates [llength $gates], enable cells [llength $chain_cells], cells removed [llength $removed] in $rounds rounds, nets touched [dict size $touched]"
set by_master {}
foreach item $removed {
  dict incr by_master [lindex $item 1]
}
puts "cells removed by master: $by_master"

write_stage
write_verilog $::env(STAGE).v
