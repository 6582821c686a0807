source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl

setting GATE_CELL sg13g2_slgcp_1
setting GATE_INVERTER sg13g2_inv_1
setting GATE_DIODE sg13g2_antennanp
setting BANK_EDITS $::env(LAYOUT_DIR)/bank_edits.txt
setting BANK_PLACE_ROUNDS 20

set db [ord::get_db]

# every cell of the start layout keeps its place from here on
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

set added {}
proc new_cell {master name x y} {
  global block db added
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend added [list $name $master]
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

# the output nets of the enable's copied cells, made on first use
proc local_net {name} {
  global block
  set net [$block findNet [db_name "${name}_out"]]
  if {$net eq "NULL"} {
    set net [new_net "${name}_out"]
  }
  return $net
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# a source as the edit list gives it: a net of the start netlist, or its inverse from one inverter a net,
# shared by every load that asks for it
array set inverted {}
proc source_net {spec name x y} {
  global inverted
  if {[dict exists $spec net]} {
    return [find_net [dict get $spec net]]
  }
  if {[dict exists $spec local]} {
    return [local_net [dict get $spec local]]
  }
  set from [dict get $spec invert]
  if {![info exists inverted($from)]} {
    set cell [new_cell $::env(GATE_INVERTER) "${name}_inverter" $x $y]
    set net [new_net "${name}_inverted"]
    [$cell findITerm A] connect [find_net $from]
    [$cell findITerm Y] connect $net
    touch [find_net $from]
    touch $net
    set inverted($from) $net
  }
  return $inverted($from)
}

# a connection: a source, or one new cell whose inputs are sources
proc build {spec name x y} {
  if {![dict exists $spec cell]} {
    return [source_net $spec $name $x $y]
  }
  set cell [new_cell [dict get $spec cell] $name $x $y]
  set net [new_net "${name}_out"]
  dict for {pin input} [dict get $spec pins] {
    set input_net [source_net $input "${name}_[string tolower $pin]" $x $y]
    [$cell findITerm $pin] connect $input_net
    touch $input_net
  }
  [output_of $cell] connect $net
  touch $net
  return $net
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
      error "[[$inst getMaster] getName] [$inst getName] on the clock above a gated set"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# the edit list: a line a set, its enable and each of its flops
proc spec_of {words} {
  set words [lassign $words kind]
  if {$kind ne "cell"} {
    return [list [dict create $kind [lindex $words 0]] [lrange $words 1 end]]
  }
  set words [lassign $words master]
  set pins {}
  while {[llength $words] && [string match {[A-Z]*} [lindex $words 0]] && [lindex $words 1] in {net invert local}} {
    set words [lassign $words pin]
    lassign [spec_of $words] source words
    dict set pins $pin $source
  }
  list [dict create cell $master pins $pins] $words
}
set set_edits {}
set channel [open $::env(BANK_EDITS)]
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    "" {}
    failed {
      error "set [lindex $words 1] failed in the edit list"
    }
    set {
      lappend set_edits [dict create gate [lindex $words 1] flops {} cone {}]
    }
    cone {
      set current [lindex $set_edits end]
      lassign [lrange $words 1 3] name master output
      set pins {}
      set rest [lrange $words 4 end]
      while {[llength $rest]} {
        set rest [lassign $rest pin]
        lassign [spec_of $rest] source rest
        dict set pins $pin $source
      }
      dict lappend current cone [dict create name $name master $master output $output pins $pins]
      lset set_edits end $current
    }
    enable {
      set current [lindex $set_edits end]
      dict set current enable [lindex [spec_of [lrange $words 1 end]] 0]
      lset set_edits end $current
    }
    flop {
      set current [lindex $set_edits end]
      dict lappend current flops [dict create flop [lindex $words 1] d [lindex [spec_of [lrange $words 2 end]] 0]]
      lset set_edits end $current
    }
    default {
      error "unread line in the edit list: $line"
    }
  }
}
close $channel

# each set: a gate on its group clock, the flops' D from their next value and their clock from the gate
set gates {}
set flop_count 0
foreach set_edit $set_edits {
  set gate_name [dict get $set_edit gate]
  set flops {}
  set sum_x 0.0
  set sum_y 0.0
  foreach flop_edit [dict get $set_edit flops] {
    set flop [find_inst [dict get $flop_edit flop]]
    lassign [center_of $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend flops [list $flop $flop_edit $x $y]
  }
  set count [llength $flops]
  set gate_x [expr {$sum_x / $count}]
  set gate_y [expr {$sum_y / $count}]
  set gate [new_cell $::env(GATE_CELL) "$gate_name.u_cell" $gate_x $gate_y]
  set gclk [new_net "$gate_name.gclk"]
  $gclk setSigType CLOCK
  [$gate findITerm GCLK] connect $gclk
  # the enable as synthesis of the patched RTL builds it, its cells beside the gate
  foreach cell_edit [dict get $set_edit cone] {
    set cell [new_cell [dict get $cell_edit master] [dict get $cell_edit name] $gate_x $gate_y]
    dict for {pin input} [dict get $cell_edit pins] {
      set input_net [source_net $input "[dict get $cell_edit name]_[string tolower $pin]" $gate_x $gate_y]
      [$cell findITerm $pin] connect $input_net
      touch $input_net
    }
    set output [local_net [dict get $cell_edit name]]
    [$cell findITerm [dict get $cell_edit output]] connect $output
    touch $output
  }
  set enable [build [dict get $set_edit enable] "$gate_name.enable" $gate_x $gate_y]
  [$gate findITerm GATE] connect $enable
  touch $enable

  set group_clock ""
  set index 0
  foreach item $flops {
    lassign $item flop flop_edit x y
    set data [build [dict get $flop_edit d] "$gate_name.next\[$index\]" $x $y]
    reconnect [$flop findITerm D] $data
    set clock [$flop findITerm CLK]
    set root [group_root [$clock getNet]]
    if {$group_clock eq ""} {
      set group_clock $root
    } elseif {$root ne $group_clock} {
      error "[$flop getName] is clocked from [$root getName], not from [$group_clock getName] as its set"
    }
    reconnect $clock $gclk
    incr index
  }
  # the clock stage hangs the gate on its group's tree; until then it takes the group's root
  [$gate findITerm CLK] connect $group_clock
  touch $group_clock
  lappend gates $gate
  incr flop_count $count
  puts "$gate_name: $count flops on [$group_clock getName]"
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
# start places of the new logic: rounds of averaging over the pins that each cell joins, the gates and
# the flops standing still
set movable {}
foreach item $added {
  set inst [$block findInst [db_name [lindex $item 0]]]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $::env(GATE_CELL)} {
    lappend movable $inst
    set position($inst) [center_of $inst]
  }
}
for {set round 0} {$round < $::env(BANK_PLACE_ROUNDS)} {incr round} {
  foreach inst $movable {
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
foreach inst $movable {
  lassign $position($inst) x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
}
global_connect

write_list $::env(LAYOUT_DIR)/eco_removed_cells.txt [lsort -index 0 $removed]
write_list $::env(LAYOUT_DIR)/eco_netlist_cells.txt $added
write_list $::env(LAYOUT_DIR)/eco_gates.txt [lmap gate $gates {$gate getName}]
write_list $::env(LAYOUT_DIR)/eco_netlist_nets.txt [dict keys $touched]
puts "gates [llength $gates], gated flops $flop_count, cells added [llength $added], cells removed [llength $removed] in $rounds rounds, nets touched [dict size $touched]"
set by_master {}
foreach item $removed {
  dict incr by_master [lindex $item 1]
}
puts "cells removed by master: $by_master"

write_stage
write_verilog $::env(STAGE).v
