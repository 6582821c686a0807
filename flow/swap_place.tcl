source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl

setting ECO_START_PLACE_ROUNDS 40
setting ECO_PLACE_DENSITY 0.62
setting ECO_START_PLACE_MAX_PINS 24
setting SCAN_SYNC_FIRST {*sync*.stage1*}
setting SCAN_ENABLE_FANOUT 8
setting SCAN_ENABLE_REACH 80.0
setting SCAN_ENABLE_BUFFER sg13g2_buf_2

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

# kept flops that move to another shift group join one of its chains with the new flops
set chain_flops $new_flops
foreach line [lsearch -all -inline -index 0 $changes regroup] {
  lappend chain_flops [list [find_inst [lindex $line 1]] [lindex $line 2]]
}

# a new flop or clock gate that has a start cell's name and master, or the same cell in another drive
# strength, takes that cell's master, place and orientation and stays there, locked like the start
# layout, so the register is the start layout's cell on new wires
set start_places {}
set def [open $::env(ECO_START_DEF)]
set in_components 0
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
      $line -> name master x y orient]} {
    dict set start_places [string map {\\ {}} $name] [list $master $x $y $orient]
  }
}
close $def
set orients {N R0 S R180 FN MY FS MX}
set kept {}
foreach inst [eco_cells] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master] && ![string match sg13g2_slgcp* $master]} {
    continue
  }
  if {![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] start_master x y orient
  # another drive strength of the same flop takes the start cell's
  if {$start_master ne $master} {
    if {[regsub {_\d+$} $start_master {}] ne [regsub {_\d+$} $master {}]} {
      continue
    }
    $inst swapMaster [$db findMaster $start_master]
  }
  $inst setOrient [dict get $orients $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend kept [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] PLACED]
}
puts "new flops and clock gates kept at their start cells' places: [llength $kept]"
write_list $::env(LAYOUT_DIR)/eco_kept_cells.txt $kept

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
proc nearest_enable {x y reach} {
  global enable_drivers
  set best -1
  set best_distance Inf
  set index 0
  foreach entry $enable_drivers {
    lassign $entry net dx dy loads
    if {$loads < $::env(SCAN_ENABLE_FANOUT)} {
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance && $distance <= $reach} {
        set best_distance $distance
        set best $index
      }
    }
    incr index
  }
  return $best
}
proc take_enable {index} {
  global enable_drivers touched
  lset enable_drivers $index 3 [expr {[lindex $enable_drivers $index 3] + 1}]
  set net [lindex $enable_drivers $index 0]
  dict set touched [$net getName] 1
  return $net
}
set enable_reach [expr {round($::env(SCAN_ENABLE_REACH) * $dbu)}]
set left {}
foreach item $new_flops {
  set flop [lindex $item 0]
  lassign [center_of $flop] x y
  set best [nearest_enable $x $y $enable_reach]
  if {$best < 0} {
    lappend left [list $flop $x $y]
    continue
  }
  [$flop findITerm SCE] connect [take_enable $best]
}

# the start layout's enable nets have too few free loads for all new flops: the rest share new
# buffers, a full fanout each, fed from the nearest enable net with a free load
set enable_buffers 0
while {[llength $left]} {
  set seed [lindex [lsort -real -index 1 $left] 0]
  lassign $seed - sx sy
  set sorted [lsort -real -index 0 [lmap item $left {
    list [expr {abs([lindex $item 1] - $sx) + abs([lindex $item 2] - $sy)}] {*}$item}]]
  set cluster [lrange $sorted 0 [expr {$::env(SCAN_ENABLE_FANOUT) - 1}]]
  set left [lmap item [lrange $sorted $::env(SCAN_ENABLE_FANOUT) end] {lrange $item 1 end}]
  set cx [expr {[tcl::mathop::+ 0.0 {*}[lmap item $cluster {lindex $item 2}]] / [llength $cluster]}]
  set cy [expr {[tcl::mathop::+ 0.0 {*}[lmap item $cluster {lindex $item 3}]] / [llength $cluster]}]
  set best [nearest_enable $cx $cy Inf]
  if {$best < 0} {
    error "no scan enable net with a free load for [llength $cluster] new flops"
  }
  set master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
  set buffer [odb::dbInst_create $block $master "scan_enable_eco_[incr enable_buffers]"]
  set net [odb::dbNet_create $block "scan_enable_eco_net_$enable_buffers"]
  [$buffer findITerm A] connect [take_enable $best]
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($cx - [$master getWidth] / 2)}] [expr {round($cy - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  foreach item $cluster {
    [[lindex $item 1] findITerm SCE] connect $net
  }
  dict set touched [$net getName] 1
}
puts "new flops on new scan enable buffers: $enable_buffers buffers"
if {$enable_buffers} {
  set fill [legalize_eco_cells]
  puts "fill cells removed [llength $fill] for the scan enable buffers"
  lappend removed {*}$fill
  write_list $::env(LAYOUT_DIR)/eco_place_fillers.txt $removed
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

# chains of the start layout less the removed flops, traced from their first flops; a link is a scan
# input pin and the net that feeds it, and a chain that lost every flop keeps one link, from its scan
# input net to the pin of the scan-out logic that now reads that net
set chain_groups {}
set chain_first {}
array set chain_links {}
set report [open $::env(ECO_START_CHAINS)]
foreach line [split [read $report] \n] {
  if {[lindex $line 0] ne "chain"} {
    continue
  }
  set chain [lindex $line 1]
  dict set chain_groups $chain [split [lindex $line 2] ,]
  if {[lindex $line 3] == 0} {
    lassign [lrange $line 4 end] head sink_inst sink_pin
    set sink [[find_inst $sink_inst] findITerm $sink_pin]
    if {[[$sink getNet] getName] ne [db_name $head]} {
      error "chain $chain: $sink_inst/$sink_pin is not on $head"
    }
    set chain_links($chain) [list [list {} $sink]]
    dict set chain_first $chain {}
    continue
  }
  set flop [find_inst [lindex $line 4]]
  dict set chain_first $chain [$flop getName]
  set links {}
  while {1} {
    set following [next_in_chain $flop]
    if {[llength $following] != 1} {
      break
    }
    set scan_in [lindex $following 0]
    lappend links [list $flop $scan_in]
    set flop [$scan_in getInst]
  }
  set chain_links($chain) $links
}
close $report
puts "chains without the removed flops: [join [lmap chain [lsort -integer [dict keys $chain_groups]] {
  expr {[dict get $chain_first $chain] eq "" ? 0 : [llength $chain_links($chain)] + 1}}] {, }]"

# new flops of a group go to its chains, the shorter chain first, each share spliced in as one
# segment at the link nearest to it whose both flops are of the group's core clock domain
set roots {}
foreach line [lsearch -all -inline -index 0 $changes flop] {
  dict set roots [lindex $line 2] [lindex $line 4]
}
foreach line [lsearch -all -inline -index 0 $changes regroup] {
  if {![dict exists $roots [lindex $line 2]]} {
    error "no new flop on the root of group [lindex $line 2]"
  }
}
proc chain_length {chain} {
  global chain_links chain_first
  expr {[dict get $chain_first $chain] eq "" ? 0 : [llength $chain_links($chain)] + 1}
}
set added {}
foreach group [lsort -integer [dict keys $roots]] {
  set domain [core_clock_nets [find_net [dict get $roots $group]]]
  set chains [lsort -integer [lmap chain [dict keys $chain_groups] {
    expr {[dict get $chain_groups $chain] eq [list $group] ? $chain : [continue]}}]]
  if {![llength $chains]} {
    error "no chain of group $group alone in $::env(ECO_START_CHAINS)"
  }
  set members [lsort -real -index 1 [lmap item [lsearch -all -inline -index 1 $chain_flops $group] {
    list [lindex $item 0] {*}[center_of [lindex $item 0]]}]]
  array unset share
  foreach chain $chains {
    set share($chain) {}
  }
  foreach member $members {
    set shortest [lindex $chains 0]
    foreach chain $chains {
      if {[chain_length $chain] + [llength $share($chain)] < [chain_length $shortest] + [llength $share($shortest)]} {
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
      lassign $link from scan_in
      set to [$scan_in getInst]
      if {$from eq "" || ([dict exists $domain [[[$from findITerm CLK] getNet] getName]]
          && [dict exists $domain [[[$to findITerm CLK] getNet] getName]])} {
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
    lassign [lindex $chain_links($chain) $best] from scan_in

    # nearest neighbour order from the flop before the splice, or from the pin after it
    lassign [center_of [expr {$from eq "" ? [$scan_in getInst] : $from}]] x y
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
    if {$from eq ""} {
      dict set chain_first $chain [[lindex $ordered 0] getName]
    }
    lappend added [list $chain [llength $ordered] [expr {$from eq "" ? "scan-in" : [$from getName]}] \
      [[$scan_in getInst] getName] [format %.0f $best_distance]]
  }
}
foreach item $added {
  lassign $item chain count from to distance
  puts "chain $chain: $count new flops between $from and $to, $distance dbu from their centre"
}

# each chain's first flop, in the form of the scan stage's report, for the last stage's count
set first_lines {}
foreach chain [lsort -integer [dict keys $chain_first]] {
  set first [dict get $chain_first $chain]
  if {$first eq ""} {
    error "chain $chain is left without a flop"
  }
  lappend first_lines [list chain $chain [join [dict get $chain_groups $chain] ,] 0 $first {}]
}
write_list $::env(LAYOUT_DIR)/eco_place_chains.txt $first_lines

write_list $::env(LAYOUT_DIR)/eco_place_nets.txt [dict keys $touched]
write_stage
