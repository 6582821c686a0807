source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl

setting ECO_START_PLACE_ROUNDS 40
setting ECO_PLACE_DENSITY 0.62
setting ECO_START_PLACE_MAX_PINS 24
setting SCAN_SYNC_FIRST {*sync*.stage1*}

set db [ord::get_db]
set changes [read_list $::env(ECO_CHANGES)]
set touched {}

# new flops become their scan twins, as in the scan stage of the start layout
set new_flops {}
foreach line [lsearch -all -inline -index 0 $changes flop] {
  lassign $line - name group clock_pin clock_net
  set inst [find_inst $name]
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin eq "NULL"} {
    error "flop $name: no scan twin for [$master getName]"
  }
  set scan_flop [odb::dbInst_create $block $twin "[$inst getName]_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_q"]
    [$scan_flop findITerm Q] connect $output
  }
  [$scan_flop findITerm SCD] connect $output
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  $scan_flop rename $inst_name
  lappend new_flops [list $scan_flop $group]
}
global_connect

# start places: each new cell at the centre of the pins it joins, found by rounds of averaging, since
# most new cells join only other new cells; wide nets such as clocks and resets do not pull
set new [eco_cells]
array set position {}
array set cell_nets {}
foreach inst $new {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getITermCount] > $::env(ECO_START_PLACE_MAX_PINS)} {
      continue
    }
    lappend nets $net
  }
  set cell_nets($inst) $nets
}
foreach inst $new {
  set is_new($inst) 1
}
proc pin_position {iterm} {
  global position is_new
  set inst [$iterm getInst]
  if {![info exists is_new($inst)]} {
    return [center_of $inst]
  }
  if {[info exists position($inst)]} {
    return $position($inst)
  }
  return {}
}
for {set round 0} {$round < $::env(ECO_START_PLACE_ROUNDS)} {incr round} {
  array set next {}
  foreach inst $new {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net $cell_nets($inst) {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        set place [pin_position $iterm]
        if {[llength $place]} {
          set sum_x [expr {$sum_x + [lindex $place 0]}]
          set sum_y [expr {$sum_y + [lindex $place 1]}]
          incr count
        }
      }
    }
    if {$count} {
      set next($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  array set position [array get next]
  array unset next
}
set unplaced 0
set core [$block getCoreArea]
foreach inst $new {
  if {![info exists position($inst)]} {
    set position($inst) [list [$core xCenter] [$core yCenter]]
    incr unplaced
  }
  lassign $position($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
puts "start places of [llength $new] new cells, [expr {$unplaced}] without a placed neighbour"

# the averaged start places pile the new cells onto a few rows, whose wires global routing could not
# fit, so the placer spreads them over the free rows around, with every 1.0 cell locked
set fill [take_out_fill]
global_placement -skip_initial_place -density $::env(ECO_PLACE_DENSITY)
detailed_placement
set removed [put_back_fill $fill]
check_placement -verbose
puts "fill cells removed [llength $removed]"
write_list $::env(LAYOUT_DIR)/eco_place_fillers.txt $removed

# scan enable from the nearest scan enable buffer net with a free load
set sce_nets {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
      dict set sce_nets [$net getName] $net
    }
  }
}
set enable_drivers {}
foreach net [dict values $sce_nets] {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend enable_drivers [list $net {*}[center_of [$driver getInst]] [load_count $net]]
  }
}
foreach item $new_flops {
  set flop [lindex $item 0]
  lassign [center_of $flop] x y
  set best -1
  set best_distance Inf
  set index 0
  foreach entry $enable_drivers {
    lassign $entry net dx dy loads
    if {$loads < 8} {
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no scan enable net with a free load for [$flop getName]"
  }
  set net [lindex $enable_drivers $best 0]
  [$flop findITerm SCE] connect $net
  lset enable_drivers $best 3 [expr {[lindex $enable_drivers $best 3] + 1}]
  dict set touched [$net getName] 1
}

# the core clock domain of a group: its gate, buffers, inverters and clock gates, but no clock mux
proc core_clock_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      set output {}
      switch -glob $master {
        sg13g2_buf* - sg13g2_inv* { set output [expr {[string match *inv* $master] ? "Y" : "X"}] }
        sg13g2_*lgcp* { if {[[$iterm getMTerm] getName] eq "CLK"} { set output GCLK } }
      }
      if {$output ne ""} {
        set next [[[$iterm getInst] findITerm $output] getNet]
        if {$next ne "NULL" && ![dict exists $found [$next getName]]} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# chains of the start layout, traced from their first flops
set chain_groups {}
set chain_first {}
set report [open $::env(ECO_START_CHAINS)]
foreach line [split [read $report] \n] {
  if {[lindex $line 0] eq "chain" && [llength $line] == 6} {
    lassign $line - chain groups length first last
    dict set chain_groups $chain [split $groups ,]
    dict set chain_first $chain $first
  }
}
close $report
array set chain_links {}
foreach chain [dict keys $chain_first] {
  set flop [find_inst [dict get $chain_first $chain]]
  set links {}
  while {1} {
    set following [next_in_chain $flop]
    if {[llength $following] != 1} {
      break
    }
    set scan_in [lindex $following 0]
    lappend links [list $flop [$scan_in getInst]]
    set flop [$scan_in getInst]
  }
  set chain_links($chain) $links
}
puts "chains of the start layout: [join [lmap chain [dict keys $chain_first] {expr {[llength $chain_links($chain)] + 1}}] {, }]"

# new flops of a group go to its chains, the shorter chain first, each share spliced in as one
# segment at the link nearest to it whose both flops are of the group's core clock domain
set roots {}
foreach line [lsearch -all -inline -index 0 $changes flop] {
  dict set roots [lindex $line 2] [lindex $line 4]
}
set added {}
foreach group [lsort -integer [dict keys $roots]] {
  set domain [core_clock_nets [find_net [dict get $roots $group]]]
  set chains [lsort -integer [lmap chain [dict keys $chain_groups] {
    expr {[dict get $chain_groups $chain] eq [list $group] ? $chain : [continue]}}]]
  if {![llength $chains]} {
    error "no chain of group $group alone in $::env(ECO_START_CHAINS)"
  }
  set members [lsort -real -index 1 [lmap item [lsearch -all -inline -index 1 $new_flops $group] {
    list [lindex $item 0] {*}[center_of [lindex $item 0]]}]]
  array unset share
  foreach chain $chains {
    set share($chain) {}
  }
  foreach member $members {
    set shortest [lindex $chains 0]
    foreach chain $chains {
      if {[llength $chain_links($chain)] + [llength $share($chain)] < [llength $chain_links($shortest)] + [llength $share($shortest)]} {
        set shortest $chain
      }
    }
    lappend share($shortest) $member
  }
  foreach chain $chains {
    if {![llength $share($chain)]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $share($chain) {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set cx [expr {$sum_x / [llength $share($chain)]}]
    set cy [expr {$sum_y / [llength $share($chain)]}]
    set best -1
    set best_distance Inf
    set index 0
    foreach link $chain_links($chain) {
      lassign $link from to
      if {[dict exists $domain [[[$from findITerm CLK] getNet] getName]]
          && [dict exists $domain [[[$to findITerm CLK] getNet] getName]]} {
        lassign [center_of $to] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
      }
      incr index
    }
    if {$best < 0} {
      error "chain $chain has no link inside the core clock domain of group $group"
    }
    lassign [lindex $chain_links($chain) $best] from to

    # nearest neighbour order from the flop before the splice
    lassign [center_of $from] x y
    set left $share($chain)
    set ordered {}
    while {[llength $left]} {
      set pick 0
      set pick_distance Inf
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$distance < $pick_distance} {
          set pick_distance $distance
          set pick $index
        }
        incr index
      }
      set member [lindex $left $pick]
      set left [lreplace $left $pick $pick]
      lappend ordered [lindex $member 0]
      lassign [lrange $member 1 2] x y
    }

    set scan_in [$to findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    dict set touched [$previous getName] 1
    foreach flop $ordered {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$flop findITerm Q] getNet]
      dict set touched [$previous getName] 1
    }
    $scan_in connect $previous
    lappend added [list $chain [llength $ordered] [$from getName] [$to getName] [format %.0f $best_distance]]
  }
}
foreach item $added {
  lassign $item chain count from to distance
  puts "chain $chain: $count new flops between $from and $to, $distance dbu from their centre"
}

write_list $::env(LAYOUT_DIR)/eco_place_nets.txt [dict keys $touched]
write_stage
