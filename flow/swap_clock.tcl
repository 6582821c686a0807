source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl

setting ECO_LEAF_REACH 60.0
setting ECO_LEAF_FANOUT 8
setting ECO_BRANCH_REACH 120.0
setting ECO_BRANCH_BUFFER sg13g2_buf_8
setting ECO_LEAF_BUFFER sg13g2_buf_4
setting ECO_STRONG_DRIVERS {sg13g2_buf_8 sg13g2_buf_16}
setting ECO_WEAK_REACH 30.0
setting ECO_IDLE_REACH 150.0
setting ECO_LATE_MARGIN 0.1
setting ECO_LATENCY_ROUNDS 3
setting ECO_EARLY_MARGIN 0.0
setting ECO_DELAY_BUFFER sg13g2_buf_2

set db [ord::get_db]
set changes [read_list $::env(ECO_CHANGES)]
set touched {}
set reach [expr {round($::env(ECO_LEAF_REACH) * $dbu)}]
set branch_reach [expr {round($::env(ECO_BRANCH_REACH) * $dbu)}]
set weak_reach [expr {round($::env(ECO_WEAK_REACH) * $dbu)}]
set idle_reach [expr {round($::env(ECO_IDLE_REACH) * $dbu)}]
set branches {}

# nets that drive leaves, with the place of their driver; the ECO's branch nets count among them
proc leaf_parents {leaves} {
  global branches
  set parents {}
  foreach leaf $leaves {
    set net [[[lindex $leaf 1] findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      dict set parents [$net getName] [list $net {*}[center_of [$driver getInst]]]
    }
  }
  foreach branch $branches {
    dict set parents [[lindex $branch 0] getName] $branch
  }
  return [dict values $parents]
}

# a weak driver of the start layout takes a new load only from close by, since a long wire on it would
# slow its own leaves and open hold on their paths, which the ECO may not repair
proc nearest_free_net {candidates x y} {
  global weak_reach
  set best ""
  foreach item $candidates {
    lassign $item net nx ny
    if {[load_count $net] >= $::env(ECO_LEAF_FANOUT)} {
      continue
    }
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    set driver [driver_of $net]
    if {$distance > $weak_reach && ($driver eq "NULL" || ([[[$driver getInst] getMaster] getName] ni $::env(ECO_STRONG_DRIVERS)
        && ![string match clkbuf_swap_* [[$driver getInst] getName]]))} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return $best
}

# leaves of a group's tree: buffer outputs below its root that clock flops, or that the removed flops
# left idle, with no gate on the way
proc tree_leaves {root} {
  set nets [list $root]
  set leaves {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*df* $master]} {
        incr flops
      }
    }
    set driver [driver_of $net]
    if {($flops || ![load_count $net]) && $driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# every net of a group's buffer tree, with its level below the root
proc tree_nets {root} {
  set nets [list [list $root 0]]
  set found {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    lappend found [list $net $level]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [list [[[$iterm getInst] findITerm X] getNet] [expr {$level + 1}]]
      }
    }
  }
  return $found
}

set flops_by_root {}
foreach line [lsearch -all -inline -index 0 $changes flop] {
  lassign $line - name group clock_pin clock_net
  dict lappend flops_by_root $clock_net [list [find_inst $name] $clock_pin $group]
}

set added_leaves {}
set counter 0
foreach root_name [dict keys $flops_by_root] {
  set root [find_net $root_name]
  set branches {}

  # the level of the nets that drive the leaves, the most common one
  set levels {}
  foreach item [tree_nets $root] {
    lassign $item net level
    if {![load_count $net] && $level > 0} {
      dict incr levels [expr {$level - 1}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        dict incr levels [expr {$level - 1}]
        break
      }
    }
  }
  set parent_level [lindex [lsort -integer -stride 2 -index 1 -decreasing $levels] 0]
  puts "clock $root_name: leaves mostly driven from level $parent_level"
  set leaves {}
  set idle_leaves {}
  set idle_parents {}
  foreach net [tree_leaves $root] {
    set driver [[driver_of $net] getInst]
    lappend leaves [list $net $driver {*}[center_of $driver] [load_count $net]]
    if {![load_count $net]} {
      lappend idle_leaves $net
      set parent_net [[$driver findITerm A] getNet]
      if {[lsearch -exact $idle_parents $parent_net] < 0} {
        lappend idle_parents $parent_net
      }
    }
  }
  if {![llength $leaves]} {
    error "no leaf buffer below $root_name"
  }

  # nearest leaf with a free load within reach
  set left {}
  foreach item [dict get $flops_by_root $root_name] {
    lassign $item flop pin group
    lassign [center_of $flop] x y
    set best -1
    set best_distance Inf
    set index 0
    foreach leaf $leaves {
      lassign $leaf net driver lx ly loads
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$loads < $::env(ECO_LEAF_FANOUT) && $distance <= $reach && $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      lappend left [list $flop $pin $x $y]
      continue
    }
    set net [lindex $leaves $best 0]
    [$flop findITerm $pin] disconnect
    [$flop findITerm $pin] connect $net
    lset leaves $best 4 [expr {[lindex $leaves $best 4] + 1}]
    dict set touched [$net getName] 1
  }

  # the others in clusters of up to a full fanout, each on a new leaf buffer driven from the nearest net
  # that drives leaves and has a free load, so that it sits at the same level
  while {[llength $left]} {
    set seed [lindex [lsort -real -index 2 $left] 0]
    lassign $seed - - sx sy
    set sorted [lsort -real -index 0 [lmap item $left {
      list [expr {abs([lindex $item 2] - $sx) + abs([lindex $item 3] - $sy)}] {*}$item}]]
    set cluster [lrange $sorted 0 [expr {$::env(ECO_LEAF_FANOUT) - 1}]]
    set left [lmap item [lrange $sorted $::env(ECO_LEAF_FANOUT) end] {lrange $item 1 end}]
    set cx 0.0
    set cy 0.0
    foreach item $cluster {
      set cx [expr {$cx + [lindex $item 3]}]
      set cy [expr {$cy + [lindex $item 4]}]
    }
    set cx [expr {$cx / [llength $cluster]}]
    set cy [expr {$cy / [llength $cluster]}]
    set model [lindex [lsort -real -index 0 [lmap leaf $leaves {
      list [expr {abs([lindex $leaf 2] - $cx) + abs([lindex $leaf 3] - $cy)}] [lindex $leaf 1]}]] 0 1]
    # the parent of a leaf that the removed flops left idle takes a new leaf at the old leaves' level, with
    # the idle leaves counted free, since the idle stage removes them
    set parent ""
    foreach net $idle_parents {
      set busy 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set output [[$iterm getInst] findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [load_count [$output getNet]]} {
          incr busy
        }
      }
      lassign [center_of [[driver_of $net] getInst]] nx ny
      set distance [expr {abs($nx - $cx) + abs($ny - $cy)}]
      if {$busy < $::env(ECO_LEAF_FANOUT) && $distance <= $idle_reach && ($parent eq "" || $distance < [lindex $parent 1])} {
        set parent [list $net $distance]
      }
    }
    if {$parent eq ""} {
      set parent [nearest_free_net [leaf_parents $leaves] $cx $cy]
    }
    if {$parent eq "" || [lindex $parent 1] > $branch_reach} {
      # the parents of the leaves lie far away or are weak: a branch buffer beside the cluster, driven from
      # the nearest net with a strong driver at the parents' level or one above, takes the place of a parent
      set upper ""
      foreach span {1 3 100} {
        set above {}
        foreach item [tree_nets [find_net $root_name]] {
          lassign $item net level
          set driver [driver_of $net]
          if {$driver ne "NULL" && $level >= $parent_level - $span && $level <= $parent_level} {
            dict set above [$net getName] [list $net {*}[center_of [$driver getInst]]]
          }
        }
        set upper [nearest_free_net [dict values $above] $cx $cy]
        if {$upper ne ""} {
          break
        }
      }
      if {$upper eq ""} {
        error "no net above the leaves of $root_name has a free load"
      }
      set name "clkbuf_swap_[incr counter]"
      set branch [odb::dbInst_create $block [$db findMaster $::env(ECO_BRANCH_BUFFER)] $name]
      set branch_net [odb::dbNet_create $block clknet_swap_$counter]
      $branch_net setSigType CLOCK
      [$branch findITerm A] connect [lindex $upper 0]
      [$branch findITerm X] connect $branch_net
      $branch setLocation [expr {round($cx)}] [expr {round($cy)}]
      $branch setPlacementStatus PLACED
      dict set touched [[lindex $upper 0] getName] 1
      lappend added_leaves [list $name $::env(ECO_BRANCH_BUFFER) branch [[lindex $upper 0] getName] 0]
      lappend branches [list $branch_net [expr {round($cx)}] [expr {round($cy)}]]
      set parent [list $branch_net 0]
    }
    set parent [lindex $parent 0]
    set master [$db findMaster $::env(ECO_LEAF_BUFFER)]
    set name "clkbuf_swap_[incr counter]"
    set buffer [odb::dbInst_create $block $master $name]
    set leaf_net [odb::dbNet_create $block clknet_swap_$counter]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf_net
    $buffer setLocation [expr {round($cx - [$master getWidth] / 2)}] [expr {round($cy - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    foreach item $cluster {
      lassign $item - flop pin
      [$flop findITerm $pin] disconnect
      [$flop findITerm $pin] connect $leaf_net
    }
    dict set touched [$parent getName] 1
    dict set touched [$leaf_net getName] 1
    lappend added_leaves [list $name [$master getName] [$model getName] [$parent getName] [llength $cluster]]
    lappend leaves [list $leaf_net $buffer $cx $cy [llength $cluster]]
  }
  set root_loads [load_count $root]
  puts "clock $root_name: [llength [dict get $flops_by_root $root_name]] new flops, loads left on the root $root_loads"
}
global_connect

set removed [legalize_eco_cells]
check_placement -verbose

# clock arrivals of the new flops against those of the start layout's flops on the same tree; a new leaf
# that comes late is hung one level higher, where that net has a free load
set_propagated_clock [all_clocks]
proc arrival {inst pin} {
  set value [get_property [get_pins [list "[$inst getName]/$pin"]] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    return ""
  }
  return $value
}
proc spread {values} {
  set values [lsort -real $values]
  list [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]
}
set new_names {}
foreach line [lsearch -all -inline -index 0 $changes flop] {
  dict set new_names [db_name [lindex $line 1]] [lindex $line 4]
}
for {set round 0} {$round <= $::env(ECO_LATENCY_ROUNDS)} {incr round} {
  if {$round > 0} {
    lappend removed {*}[legalize_eco_cells]
  }
  estimate_parasitics -placement
  set rehung 0
  set delayed 0

  foreach root_name [dict keys $flops_by_root] {
    foreach net [tree_leaves [find_net $root_name]] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match sg13g2_*df* [[$inst getMaster] getName]]
            && ![dict exists $new_names [$inst getName]]} {
          set value [arrival $inst [[$iterm getMTerm] getName]]
          if {$value ne ""} {
            lappend reference $value
          }
        }
      }
    }
  }
  foreach root_name [dict keys $flops_by_root] {
    set start_arrivals {}
    set new_arrivals {}
    foreach net [tree_leaves [find_net $root_name]] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
          continue
        }
        set value [arrival $inst [[$iterm getMTerm] getName]]
        if {$value eq ""} {
          continue
        }
        if {[dict exists $new_names [$inst getName]]} {
          dict lappend new_arrivals [$net getName] $value
        } else {
          lappend start_arrivals $value
        }
      }
    }
    # a root whose start flops all went keeps the latency of its idle leaves: its new gates still load it
    # here, so that its arrivals mean nothing until the gate stage
    if {![llength $start_arrivals]} {
      set all_new [concat {*}[dict values $new_arrivals]]
      lassign [spread $all_new] new_low new_high
      puts [format "clock %s round %d: no start flops left, new flops %.3f to %.3f ns" $root_name $round $new_low $new_high]
      continue
    }
    lassign [spread $start_arrivals] low high middle
    set all_new [concat {*}[dict values $new_arrivals]]
    lassign [spread $all_new] new_low new_high
    puts [format "clock %s round %d: start flops %.3f to %.3f ns, new flops %.3f to %.3f ns" $root_name $round $low $high $new_low $new_high]
    if {$round == $::env(ECO_LATENCY_ROUNDS)} {
      continue
    }
    # a new leaf that comes early gets a buffer in front of its leaf buffer
    foreach net_name [dict keys $new_arrivals] {
      set early [tcl::mathfunc::min {*}[dict get $new_arrivals $net_name]]
      if {$early >= $low - $::env(ECO_EARLY_MARGIN)} {
        continue
      }
      set leaf_driver [driver_of [find_net $net_name]]
      if {![string match clkbuf_swap_* [[$leaf_driver getInst] getName]]} {
        continue
      }
      set input [[$leaf_driver getInst] findITerm A]
      set parent_net [$input getNet]
      set name "clkbuf_swap_[incr counter]"
      set delay [odb::dbInst_create $block [$db findMaster $::env(ECO_DELAY_BUFFER)] $name]
      set delay_net [odb::dbNet_create $block clknet_swap_$counter]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect $parent_net
      [$delay findITerm X] connect $delay_net
      $input disconnect
      $input connect $delay_net
      lassign [center_of [$leaf_driver getInst]] x y
      $delay setLocation [expr {round($x)}] [expr {round($y)}]
      $delay setPlacementStatus PLACED
      dict set touched [$parent_net getName] 1
      dict set touched [$delay_net getName] 1
      lappend added_leaves [list $name $::env(ECO_DELAY_BUFFER) delay [$parent_net getName] 1]
      incr delayed
    }
    puts "clock $root_name round $round: early leaves delayed $delayed"

    foreach net_name [dict keys $new_arrivals] {
      set late [tcl::mathfunc::max {*}[dict get $new_arrivals $net_name]]
      if {$late <= $high + $::env(ECO_LATE_MARGIN)} {
        continue
      }
      set leaf_driver [driver_of [find_net $net_name]]
      if {![string match clkbuf_swap_* [[$leaf_driver getInst] getName]]} {
        continue
      }
      set input [[$leaf_driver getInst] findITerm A]
      set parent_driver [driver_of [$input getNet]]
      if {$parent_driver eq "NULL" || [[$parent_driver getInst] findITerm A] eq "NULL"} {
        continue
      }
      set upper [[[$parent_driver getInst] findITerm A] getNet]
      if {$upper eq "NULL" || [load_count $upper] >= $::env(ECO_LEAF_FANOUT)} {
        continue
      }
      dict set touched [[$input getNet] getName] 1
      $input disconnect
      $input connect $upper
      dict set touched [$upper getName] 1
      incr rehung
    }
    puts "clock $root_name round $round: leaves hung one level higher $rehung"
  }
}

puts "leaf buffers added [llength $added_leaves], fill cells removed [llength $removed]"
foreach item $added_leaves {
  puts "leaf buffer [join $item { }]"
}
write_list $::env(LAYOUT_DIR)/eco_clock_fillers.txt $removed
write_list $::env(LAYOUT_DIR)/eco_leaf_buffers.txt $added_leaves
write_list $::env(LAYOUT_DIR)/eco_clock_nets.txt [dict keys $touched]
write_stage
