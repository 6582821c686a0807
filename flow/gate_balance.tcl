source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/gate_common.tcl

setting GATE_SOURCE_REACH 800.0
setting GATE_BRANCH_REACH 300.0
setting GATE_SKEW 0.40
setting GATE_SKEW_MARGIN 0.10
setting GATE_BALANCE_TRIALS 16
setting GATE_BALANCE_EARLIER 1
setting GATE_BALANCE_GAIN 0.003

set gate_reach [expr {round($::env(GATE_SOURCE_REACH) * $dbu)}]
set branch_reach [expr {round($::env(GATE_BRANCH_REACH) * $dbu)}]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# clock arrivals as the final stage's latency report reads them
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# the placement estimate reads the long clock wires up to the gates too fast, so the branches are judged
# on a trial route of every net that changed, extracted
proc trial_route {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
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
}

# the flops of the core clock with their arrivals and the branches that they hang from, all together and
# by shift group, since each group's shift clock reaches its flops through the same gate
proc clock_flops {branches} {
  set owner {}
  foreach branch $branches {
    foreach iterm [lindex [group_tree [[branch_output $branch] getNet]] 1] {
      dict set owner [string map {\\[ [ \\] ]} [[$iterm getInst] getName]] $branch
    }
  }
  set group_of {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_group_gate(\d)} [$inst getName] -> group]} {
      foreach iterm [lindex [group_tree [[$inst findITerm GCLK] getNet]] 1] {
        dict set group_of [string map {\\[ [ \\] ]} [[$iterm getInst] getName]] group_$group
      }
    }
  }
  set result {}
  foreach pin [get_pins [all_registers -clock [get_clocks clk_core] -clock_pins]] {
    if {[get_full_name [get_property $pin clocks]] ne "clk_core"} {
      continue
    }
    set inst [get_property $pin instance]
    if {![string match sg13g2_*df* [get_property [get_property $inst liberty_cell] name]]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value]} {
      continue
    }
    set name [get_full_name $inst]
    set item [list $value [expr {[dict exists $owner $name] ? [dict get $owner $name] : ""}] $name]
    dict lappend result clk_core $item
    if {[dict exists $group_of $name]} {
      dict lappend result [dict get $group_of $name] $item
    }
  }
  return $result
}

proc values_of {flops} {
  lmap item $flops {lindex $item 0}
}

# the worst spread of any clock
proc spread {clocks} {
  set worst 0.0
  foreach flops [dict values $clocks] {
    set values [values_of $flops]
    if {[llength $values]} {
      set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    }
  }
  return $worst
}

# the shifts of a branch's arrivals that keep every clock it belongs to within the bound, and its own
# functional arrivals
proc window {clocks branch} {
  set bound [expr {$::env(GATE_SKEW) - $::env(GATE_SKEW_MARGIN)}]
  set earliest -Inf
  set latest Inf
  set own_core {}
  dict for {clock flops} $clocks {
    set own [lmap item $flops {expr {[lindex $item 1] eq $branch ? [lindex $item 0] : [continue]}}]
    set other [lmap item $flops {expr {[lindex $item 1] ne $branch ? [lindex $item 0] : [continue]}}]
    if {![llength $own] || ![llength $other]} {
      continue
    }
    if {$clock eq "clk_core"} {
      set own_core $own
    }
    set earliest [expr {max($earliest, [tcl::mathfunc::max {*}$other] - $bound - [tcl::mathfunc::min {*}$own])}]
    set latest [expr {min($latest, [tcl::mathfunc::min {*}$other] + $bound - [tcl::mathfunc::max {*}$own])}]
  }
  list $own_core $earliest $latest
}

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
set gates [new_gates]
set branches [concat $gates [expr {$::env(GATE_BALANCE_EARLIER) ? [earlier_branches] : {}}]]
set moved {}
set removed {}
trial_route [dict keys $touched]
set clocks [clock_flops $branches]
set skew [spread $clocks]
puts [format "trial route: worst spread %.3f ns" $skew]

# trials: the branch furthest outside the window that the other flops leave for the bound hangs on the net
# that the estimate gives, and keeps it only where the routed spread falls
set tried {}
set stuck {}
for {set trial 0} {$trial < $::env(GATE_BALANCE_TRIALS)} {incr trial} {
  if {$skew <= $::env(GATE_SKEW) - $::env(GATE_SKEW_MARGIN)} {
    break
  }
  set worst ""
  set worst_outside 0.0
  foreach branch $branches {
    if {[dict exists $stuck $branch]} {
      continue
    }
    lassign [window $clocks $branch] own earliest latest
    if {![llength $own]} {
      continue
    }
    set outside [expr {max(0.0, $earliest) + max(0.0, -$latest)}]
    if {$outside > $worst_outside} {
      set worst $branch
      set worst_outside $outside
      set low [expr {[tcl::mathfunc::min {*}$own] + $earliest}]
      set high [expr {[tcl::mathfunc::max {*}$own] + $latest}]
      set window [list $own $low $high]
    }
  }
  if {$worst eq ""} {
    puts "trial $trial: no branch left outside its window"
    break
  }
  lassign $window own low high
  lassign [branch_arrivals [list $worst]] arrivals below_nets
  lassign [dict get $arrivals $worst] - - tree
  set excluded [expr {[dict exists $tried $worst] ? [dict get $tried $worst] : {}}]
  set reach [expr {$worst in $gates ? $gate_reach : $branch_reach}]
  set target [expr {($low + $high) / 2}]
  set input [branch_input $worst]
  set feeder [feeder_of $worst]
  set source [expr {$feeder ne "" ? [[$feeder findITerm A] getNet] : [$input getNet]}]
  set best [best_source $worst $tree $below_nets $excluded $own $target $low $high $reach]
  if {$best eq $source} {
    puts [format "trial %d: %s %.3f ns outside, no other net" $trial [$worst getName] $worst_outside]
    dict set stuck $worst 1
    continue
  }
  set names [hang $worst $best]
  lappend removed {*}[legalize_eco_cells]
  trial_route $names
  set next [clock_flops $branches]
  set next_skew [spread $next]
  if {$next_skew < $skew - $::env(GATE_BALANCE_GAIN)} {
    puts [format "trial %d: %s on %s, spread %.3f to %.3f ns, kept" $trial [$worst getName] [$best getName] $skew $next_skew]
    lappend moved {*}$names
    set clocks $next
    set skew $next_skew
  } else {
    puts [format "trial %d: %s on %s, spread %.3f to %.3f ns, undone" $trial [$worst getName] [$best getName] $skew $next_skew]
    set names [hang $worst $source]
    lappend moved {*}$names
    lappend removed {*}[legalize_eco_cells]
    trial_route $names
    set clocks [clock_flops $branches]
    set skew [spread $clocks]
    dict lappend tried $worst [$best getName] 1
  }
}
puts [format "worst spread %.3f ns after the trials" $skew]

write_list $::env(LAYOUT_DIR)/eco_balance_nets.txt [lsort -unique $moved]
write_list $::env(LAYOUT_DIR)/eco_balance_fillers.txt $removed
write_stage
