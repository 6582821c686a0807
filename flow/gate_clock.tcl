source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl

# the placement estimate cannot tell the tree's upper nets apart, so any level serves here
setting GATE_SOURCE_LEVEL 0
source [file dirname [info script]]/gate_common.tcl

setting GATE_LEAF_FANOUT 8
setting GATE_BRANCH_BUFFER sg13g2_buf_8
setting GATE_LEAF_BUFFER sg13g2_buf_4
setting GATE_SOURCE_REACH 800.0
setting GATE_LATENCY_ROUNDS 3
setting GATE_BUFFER_PREFIX gate

set db [ord::get_db]
set touched {}
set added {}
set counter 0
set reach [expr {round($::env(GATE_SOURCE_REACH) * $dbu)}]

proc new_buffer {master parent x y} {
  global block db counter touched added
  set name clkbuf_$::env(GATE_BUFFER_PREFIX)_[incr counter]
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$::env(GATE_BUFFER_PREFIX)_$counter]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
  $buffer setPlacementStatus PLACED
  dict set touched [$parent getName] 1
  dict set touched [$net getName] 1
  lappend added [list $name $master [$parent getName]]
  return $net
}

proc centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# halves along the wider side until each part fits on one leaf
proc split_flops {items} {
  if {[llength $items] <= $::env(GATE_LEAF_FANOUT)} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_flops [lrange $sorted 0 [expr {$half - 1}]]] [split_flops [lrange $sorted $half end]]
}

# each gate drives two branch buffers, and each of them the leaves of its half of the place
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(GATE_CELL) && [$inst getPlacementStatus] eq "PLACED"} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "no new clock gate"
}
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$gclk getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend flops [list $iterm {*}[center_of [$iterm getInst]]]
      $iterm disconnect
    }
  }
  set leaves [split_flops $flops]
  set half [expr {([llength $leaves] + 1) / 2}]
  foreach part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
    set members [concat {*}$part]
    # a gate with few leaves drives them itself
    if {$::env(GATE_BRANCH_BUFFER) eq ""} {
      set branch $gclk
    } else {
      set branch [new_buffer $::env(GATE_BRANCH_BUFFER) $gclk {*}[centre $members]]
    }
    foreach leaf $part {
      set leaf_net [new_buffer $::env(GATE_LEAF_BUFFER) $branch {*}[centre $leaf]]
      foreach item $leaf {
        [lindex $item 0] connect $leaf_net
      }
    }
  }
  puts "[$gate getName]: [llength $flops] flops on [llength $leaves] leaves"
}
global_connect
set removed [legalize_eco_cells]
check_placement -verbose

set_propagated_clock [all_clocks]

# each gate hangs on the net of its group's tree whose arrival, with the gate and the branch, brings the
# place's flops to the mean latency of the group's other flops; the routed stage after judges them again
for {set round 0} {$round <= $::env(GATE_LATENCY_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  lassign [branch_arrivals $gates] arrivals below_nets
  set hung_on {}
  set hung 0
  foreach gate $gates {
    lassign [dict get $arrivals $gate] own other tree
    set input [branch_input $gate]
    set target [mean $other]
    puts [format "%s round %d: its flops %.3f to %.3f ns, group %.3f to %.3f, mean %.3f, source %s at %.3f" [$gate getName] \
      $round [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] [tcl::mathfunc::min {*}$other] \
      [tcl::mathfunc::max {*}$other] $target [[$input getNet] getName] [arrival $input]]
    if {$round == $::env(GATE_LATENCY_ROUNDS)} {
      continue
    }
    set best [best_source $gate $tree $below_nets $hung_on $own $target -Inf Inf $reach]
    if {$best ne [$input getNet]} {
      foreach name [hang $gate $best] {
        dict set touched $name 1
      }
      dict set hung_on [$best getName] 1
      incr hung
    }
  }
  puts "round $round: gates hung anew $hung"
  if {$hung} {
    lappend removed {*}[legalize_eco_cells]
  }
}

puts "buffers added [llength $added], fill cells removed [llength $removed]"
write_list $::env(LAYOUT_DIR)/eco_clock_fillers.txt $removed
write_list $::env(LAYOUT_DIR)/eco_leaf_buffers.txt $added
write_list $::env(LAYOUT_DIR)/eco_clock_nets.txt [dict keys $touched]
write_stage
