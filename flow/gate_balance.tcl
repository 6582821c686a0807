source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/gate_common.tcl

setting GATE_SOURCE_REACH 800.0
setting GATE_BRANCH_REACH 300.0
setting GATE_SKEW 0.40
setting GATE_SKEW_MARGIN 0.06
setting GATE_BALANCE_ROUNDS 1
setting GATE_BALANCE_EARLIER 0

set gate_reach [expr {round($::env(GATE_SOURCE_REACH) * $dbu)}]
set branch_reach [expr {round($::env(GATE_BRANCH_REACH) * $dbu)}]

# rounds of a trial route of the nets that changed, since the placement estimate reads the long clock
# wires up to the gates too fast to balance by, and of moves of the branches that the route finds outside
# the window that the other flops of the core clock leave for the skew bound
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set touched {}
foreach name [concat [read_list $::env(LAYOUT_DIR)/eco_netlist_nets.txt] [read_list $::env(LAYOUT_DIR)/eco_clock_nets.txt]] {
  dict set touched $name 1
}
foreach inst [eco_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set moved {}
set hung_all {}
set gates [new_gates]
set branches [concat $gates [expr {$::env(GATE_BALANCE_EARLIER) ? [earlier_branches] : {}}]]
for {set round 0} {$round < $::env(GATE_BALANCE_ROUNDS)} {incr round} {
  global_route -start_incremental
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE).spef
  read_spef $::env(STAGE).spef

  lassign [branch_arrivals $branches] arrivals below_nets
  set fixed {}
  foreach branch $branches {
    lappend fixed {*}[lindex [dict get $arrivals $branch] 1]
  }
  set low [expr {[tcl::mathfunc::max {*}$fixed] - $::env(GATE_SKEW) + $::env(GATE_SKEW_MARGIN)}]
  set high [expr {[tcl::mathfunc::min {*}$fixed] + $::env(GATE_SKEW) - $::env(GATE_SKEW_MARGIN)}]
  puts [format "round %d: other flops %.3f to %.3f ns, window %.3f to %.3f ns" $round [tcl::mathfunc::min {*}$fixed] \
    [tcl::mathfunc::max {*}$fixed] $low $high]
  set touched {}
  set hung_on {}
  foreach branch $branches {
    lassign [dict get $arrivals $branch] own other tree
    if {![llength $own]} {
      continue
    }
    set input [branch_input $branch]
    set first [tcl::mathfunc::min {*}$own]
    set last [tcl::mathfunc::max {*}$own]
    set line [format "%s: its flops %.3f to %.3f ns, group mean %.3f, source %s at %.3f" [$branch getName] $first $last \
      [mean $other] [[$input getNet] getName] [arrival $input]]
    if {$first >= $low && $last <= $high} {
      continue
    }
    set reach [expr {$branch in $gates ? $gate_reach : $branch_reach}]
    set best [best_source $branch $tree $below_nets $hung_on $own [mean $other] $low $high $reach]
    if {$best eq [$input getNet]} {
      puts "$line, outside, no better net"
      continue
    }
    puts [format "%s, outside, hung on %s at %.3f" $line [$best getName] [arrival [driver_of $best]]]
    foreach name [hang $branch $best] {
      dict set touched $name 1
      lappend moved $name
    }
    lappend hung_all [$branch getName]
    dict set hung_on [$best getName] 1
  }
  puts "round $round: branches hung anew [llength [lsort -unique $hung_all]] in all"
  if {[dict size $touched]} {
    write_list $::env(LAYOUT_DIR)/eco_balance_fillers.txt [legalize_eco_cells]
  }
  if {![dict size $touched]} {
    break
  }
}

write_list $::env(LAYOUT_DIR)/eco_balance_nets.txt [lsort -unique $moved]
write_stage
