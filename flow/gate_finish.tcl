source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/eco_common.tcl

setting CLOCK_PADS {u_pad_clk_core.u_cell u_pad_clk_sample.u_cell u_pad_clk_ring.u_cell}
setting SCAN_GROUP_GATES {*u_test_control.u_group_gate*.u_cell}
setting SCAN_SYNC_FIRST {*sync*.stage1*}
setting ECO_START_DIR $::env(LAYOUT_DIR)
setting GATE_DIODE sg13g2_antennanp

# the start layout's cells take back their own placement status
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_placement -verbose

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
write_verilog $::env(STAGE).v

# figures of the ECO against the start layout
set figures $::env(LAYOUT_DIR)/eco_figures.rpt
set start {}
foreach line [read_list $::env(LAYOUT_DIR)/eco_start_places.txt] {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
set removed_list [read_list $::env(LAYOUT_DIR)/eco_removed_cells.txt]
set removed_kinds {}
set moved {}
set removed_fill {}
set removed_cells {}
set status_changed {}
foreach name [dict keys $start] {
  lassign [dict get $start $name] x y orient status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[string match sg13g2_fill* [lindex [split $name] 0]] || [string match FILLER* $name]} {
      lappend removed_fill $name
    } else {
      lappend removed_cells $name
      lappend removed_kinds [lindex [lsearch -exact -inline -index 0 $removed_list $name] 1]
    }
    continue
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  if {[$inst getPlacementStatus] ne $status} {
    lappend status_changed $name
  }
}
set added_cells 0
set added_fill 0
set added_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    if {[is_fill $inst]} {
      incr added_fill
    } else {
      incr added_cells
      set added_area [expr {$added_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
  }
}
set hold_buffers {}
foreach name [concat [read_list $::env(ECO_START_DIR)/hold_buffers.txt] [read_list $::env(LAYOUT_DIR)/eco_hold_buffers.txt]] {
  if {[$block findInst $name] ne "NULL"} {
    lappend hold_buffers $name
  }
}
write_list $::env(LAYOUT_DIR)/hold_buffers.txt $hold_buffers
write_list $::env(LAYOUT_DIR)/eco_removed_fill.txt [lsort $removed_fill]

# scan chains from their first flops, which the ECO keeps, as the scan stage reports them
array set gate_group {}
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_GROUP_GATES) [$inst getName]]} {
    regexp {(\d+)\D*$} [string map {.u_cell ""} [$inst getName]] -> index
    set gate_group([$inst getName]) $index
  }
}
array set net_group {}
proc clock_group {net} {
  global net_group gate_group
  set name [$net getName]
  if {[info exists net_group($name)]} {
    return $net_group($name)
  }
  set group -1
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[info exists gate_group([$inst getName])]} {
      set group $gate_group([$inst getName])
    } else {
      set input ""
      switch -glob [[$inst getMaster] getName] {
        sg13g2_*lgcp* { set input CLK }
        sg13g2_mux2* { set input A1 }
        sg13g2_buf* - sg13g2_inv* { set input A }
      }
      if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
        set group [clock_group [[$inst findITerm $input] getNet]]
      }
    }
  }
  set net_group($name) $group
  return $group
}
set chain_first {}
foreach line [read_list $::env(ECO_START_DIR)/scan_chains.rpt] {
  if {[lindex $line 0] eq "chain" && [llength $line] == 6} {
    dict set chain_first [lindex $line 1] [lindex $line 4]
  }
}
array set group_count {}
set chain_lines {}
set chain_lengths {}
set chained 0
foreach chain [lsort -integer [dict keys $chain_first]] {
  set flop [find_inst [dict get $chain_first $chain]]
  set flops [list $flop]
  while {1} {
    set following [next_in_chain $flop]
    if {[llength $following] != 1} {
      break
    }
    set flop [[lindex $following 0] getInst]
    lappend flops $flop
  }
  set groups {}
  foreach flop $flops {
    set group [clock_group [[$flop findITerm CLK] getNet]]
    incr group_count($group)
    if {[lindex $groups end] != $group} {
      lappend groups $group
    }
  }
  set last [[lindex $flops end] getName]
  if {[string match $::env(SCAN_SYNC_FIRST) $last]} {
    error "chain $chain ends on the synchronizer stage $last"
  }
  lappend chain_lines [format "chain %d %s %d %s %s" $chain [join [lsort -integer -unique -decreasing $groups] ,] \
    [llength $flops] [[lindex $flops 0] getName] $last]
  lappend chain_lengths [llength $flops]
  incr chained [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "the chains hold $chained flops of $scan_flops"
}
set report [open $::env(LAYOUT_DIR)/scan_chains.rpt w]
puts $report "# group flops"
foreach group [lsort -integer [array names group_count]] {
  puts $report [format "group %d %d" $group $group_count($group)]
}
puts $report "# chain groups length first last"
puts $report [join $chain_lines \n]
close $report

set rerouted [llength [read_list $::env(LAYOUT_DIR)/eco_rerouted_nets.txt]]
set leaf_buffers [read_list $::env(LAYOUT_DIR)/eco_leaf_buffers.txt]
set file [open $figures w]
puts $file "cells added $added_cells ([format %.1f $added_area] um2), of them leaf buffers [llength $leaf_buffers] and hold buffers [llength [read_list $::env(LAYOUT_DIR)/eco_hold_buffers.txt]]"
puts $file "fill cells removed [llength $removed_fill], fill cells added $added_fill"
puts $file "start cells removed other than fill [llength $removed_cells], of them diodes [llength [lsearch -exact -all $removed_kinds $::env(GATE_DIODE)]]"
puts $file "start cells moved [llength $moved]"
puts $file "start cells with another placement status [llength $status_changed]"
puts $file "nets routed anew $rerouted"
puts $file "chain lengths [join $chain_lengths {, }]"
close $file
puts [read_list $figures]
if {[llength $moved] || [llength $status_changed]} {
  error "the ECO moved [llength $moved] and changed the status of [llength $status_changed] start cells, such as [lrange [concat $moved $status_changed] 0 4]"
}

# only the cells that the netlist stage took out are gone, and no cell is left without a load
set listed [lsort [lmap item [read_list $::env(LAYOUT_DIR)/eco_removed_cells.txt] {lindex $item 0}]]
set unlisted [lmap name [lsort $removed_cells] {expr {$name in $listed ? [continue] : $name}}]
set kept [lmap name $listed {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
if {[llength $unlisted] || [llength $kept]} {
  error "start cells removed but not listed [llength $unlisted], such as [lrange $unlisted 0 4]; listed but kept [llength $kept], such as [lrange $kept 0 4]"
}
set unloaded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set outputs 0
  set loaded 0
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
      incr loaded
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal] && [[[$other getInst] getMaster] getName] ne $::env(GATE_DIODE)} {
        incr loaded
        break
      }
    }
  }
  if {$outputs && !$loaded} {
    lappend unloaded [$inst getName]
  }
}
if {[llength $unloaded]} {
  error "cells without a load [llength $unloaded], such as [join [lrange $unloaded 0 4] {, }]"
}
puts "cells without a load 0"

# extracted timing and clock arrivals, as the final stage of the start layout writes them
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE).spef
read_spef $::env(STAGE).spef
set report $::env(LAYOUT_DIR)/final_timing.rpt
file delete $report
report_scenes $report
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/final_antenna.rpt]
set file [open $report a]
puts $file "antenna violations $antennas"
close $file
foreach mode $::env(TIMING_MODES) {
  foreach corner $::env(TIMING_CORNERS) {
    foreach delay {max min} {
      report_checks -scenes ${mode}_$corner -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -format end -digits 3 >> $report
    }
  }
}

set latency $::env(LAYOUT_DIR)/clock_latency.rpt
file delete $latency
foreach mode $::env(TIMING_MODES) {
  set_mode $mode
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}
foreach mode $::env(TIMING_MODES) {
  set_mode $mode
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set file [open $latency a]
    puts $file "scene ${mode}_slow clock $name"
    close $file
    report_clock_latency -clock $name -scenes ${mode}_slow -digits 3 >> $latency
  }
}
set file [open $latency a]
set referenced {}
foreach mode $::env(TIMING_MODES) {
  set_mode $mode
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {$name in $referenced} {
      continue
    }
    lappend referenced $name
    set pad [lsearch -inline -glob $::env(CLOCK_PADS) *$name*]
    if {$pad eq ""} {
      set pad [lindex $::env(CLOCK_PADS) 0]
    }
    set arrival [get_property [get_pins $pad/pad] arrival_max_rise]
    puts $file [format "reference %s pad %s arrival %.3f" $name $pad $arrival]
  }
}
close $file
