setting GATE_CELL sg13g2_slgcp_1
setting GATE_SOURCE_FANOUT 8
setting GATE_HANG_GAIN 0.03
setting GATE_WIRE_DELAY 0.0002
setting GATE_SOURCE_LEVEL 1
setting GATE_FEEDER_BUFFER sg13g2_buf_8
setting GATE_FEEDER_DELAY 0.15

# a group's clock tree below its gate: the nets through buffers alone, and the flops through buffers and
# the clock gates of the start layout; a net behind a gate is no place to hang a branch
proc group_tree {root} {
  set nets [list [list $root 0 0]]
  set tree {}
  set flops {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net gated level
    set nets [lrange $nets 1 end]
    if {!$gated} {
      lappend tree $net
      set ::tree_level([$net getName]) $level
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master]} {
        lappend nets [list [[$inst findITerm X] getNet] $gated [expr {$level + 1}]]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend nets [list [[$inst findITerm GCLK] getNet] 1 [expr {$level + 1}]]
      } elseif {[string match sg13g2_*df* $master]} {
        lappend flops $iterm
      }
    }
  }
  list $tree $flops
}

proc group_root {net} {
  while {1} {
    set inst [[driver_of $net] getInst]
    if {[string match *u_group_gate* [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
}

proc arrival {iterm} {
  set value [get_property [get_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    return ""
  }
  return $value
}
proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# the branches that hang as a whole: each new gate, and each buffer of the start layout's own ECO branch
# whose input comes from the group's tree; such a buffer drives the flops of the filter that keep the
# ungated clock
proc new_gates {} {
  set gates {}
  if {[info exists ::env(GATE_LIST)]} {
    foreach name [read_list $::env(GATE_LIST)] {
      lappend gates [find_inst $name]
    }
    return $gates
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(GATE_CELL) && [string match *report_filter* [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}
proc earlier_branches {} {
  set tops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_eco_* [$inst getName]]} {
      set driver [driver_of [[$inst findITerm A] getNet]]
      if {$driver ne "NULL" && ![string match clkbuf_eco_* [[$driver getInst] getName]]} {
        lappend tops $inst
      }
    }
  }
  return $tops
}
proc branch_input {inst} {
  $inst findITerm [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}
proc branch_output {inst} {
  $inst findITerm [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
}
# arrivals of each branch's flops and of the group's other flops
proc branch_arrivals {branches} {
  set below {}
  set below_nets {}
  set moving {}
  foreach branch $branches {
    lassign [group_tree [[branch_output $branch] getNet]] nets flops
    dict set below $branch $flops
    foreach net $nets {
      dict set below_nets [$net getName] 1
    }
    foreach iterm $flops {
      dict set moving [[$iterm getInst] getName] 1
    }
  }
  set result {}
  foreach branch $branches {
    set source [[branch_input $branch] getNet]
    lassign [group_tree [group_root $source]] tree flops
    set other {}
    foreach iterm $flops {
      if {![dict exists $moving [[$iterm getInst] getName]]} {
        set value [arrival $iterm]
        if {$value ne ""} {
          lappend other $value
        }
      }
    }
    set own {}
    foreach iterm [dict get $below $branch] {
      set value [arrival $iterm]
      if {$value ne ""} {
        lappend own $value
      }
    }
    dict set result $branch [list $own $other $tree]
  }
  list $result $below_nets
}

# a branch takes its clock through a feeder buffer of its own beside the driver of its tree net, so that
# the long wire to the branch loads the feeder and not the tree (none where GATE_FEEDER_BUFFER is empty)
proc feeder_of {branch} {
  set driver [driver_of [[branch_input $branch] getNet]]
  if {$driver ne "NULL" && [string match clkbuf_feed_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return ""
}

# the net of the group's tree, ungated, with a free load, within reach and not below a branch, that keeps
# the branch's flops inside the window (low, high) and brings their mean nearest to the target; the source
# itself unless another gains enough
proc best_source {branch tree below_nets hung_on own target low high reach} {
  global dbu
  set input [branch_input $branch]
  lassign [center_of $branch] x y
  set feeder [feeder_of $branch]
  if {$feeder ne ""} {
    set source [[$feeder findITerm A] getNet]
    lassign [center_of $feeder] fx fy
    set base [expr {[arrival [$feeder findITerm A]] + (abs($fx - $x) + abs($fy - $y)) / $dbu * $::env(GATE_WIRE_DELAY)}]
  } else {
    set source [$input getNet]
    set base [arrival $input]
    if {$::env(GATE_FEEDER_BUFFER) ne ""} {
      set base [expr {$base - $::env(GATE_FEEDER_DELAY)}]
    }
  }
  set first [tcl::mathfunc::min {*}$own]
  set last [tcl::mathfunc::max {*}$own]
  set middle [mean $own]
  proc score {shift} [string map [list FIRST $first LAST $last MIDDLE $middle LOW $low HIGH $high TARGET $target] {
    set outside [expr {max(0.0, LOW - (FIRST + $shift)) + max(0.0, (LAST + $shift) - HIGH)}]
    expr {10.0 * $outside + abs(MIDDLE + $shift - TARGET)}
  }]
  # a branch on the top of its tree moves whatever the gain
  set best $source
  set best_score [expr {[score 0.0] - $::env(GATE_HANG_GAIN)}]
  if {[string match *u_group_gate* [[[driver_of $source] getInst] getName]]} {
    set best_score Inf
  }
  foreach net $tree {
    if {$net eq $source || [dict exists $below_nets [$net getName]] || [dict exists $hung_on [$net getName]]
        || [load_count $net] >= $::env(GATE_SOURCE_FANOUT)} {
      continue
    }
    # the top of a tree, its leaf nets and the feeders are left alone, since a new load there comes
    # late to a whole group, to the leaf's own flops or to another branch
    if {$::tree_level([$net getName]) < $::env(GATE_SOURCE_LEVEL)} {
      continue
    }
    set driver [driver_of $net]
    if {[string match clkbuf_feed_* [[$driver getInst] getName]]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {$leaf} {
      continue
    }
    lassign [center_of [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $reach} {
      continue
    }
    set value [arrival $driver]
    if {$value eq ""} {
      continue
    }
    set shift [expr {$value + $distance / $dbu * $::env(GATE_WIRE_DELAY) - $base}]
    set candidate [score $shift]
    if {$candidate < $best_score} {
      set best $net
      set best_score $candidate
    }
  }
  return $best
}

# the branch's input moves to the new net, or its feeder to the new net's driver, made on the first move
proc hang {branch net} {
  set block [ord::get_db_block]
  if {$::env(GATE_FEEDER_BUFFER) eq ""} {
    set input [branch_input $branch]
    set source [$input getNet]
    $input disconnect
    $input connect $net
    return [list [$source getName] [$net getName]]
  }
  set feeder [feeder_of $branch]
  if {$feeder eq ""} {
    set count 0
    foreach inst [$block getInsts] {
      if {[string match clkbuf_feed_* [$inst getName]]} {
        incr count
      }
    }
    set name clkbuf_feed_[incr count]
    set feeder [odb::dbInst_create $block [[ord::get_db] findMaster $::env(GATE_FEEDER_BUFFER)] $name]
    set output [odb::dbNet_create $block clknet_feed_$count]
    $output setSigType CLOCK
    [$feeder findITerm X] connect $output
    set input [branch_input $branch]
    set source [$input getNet]
    $input disconnect
    $input connect $output
  } else {
    set output [[$feeder findITerm X] getNet]
    set source [[$feeder findITerm A] getNet]
    [$feeder findITerm A] disconnect
  }
  [$feeder findITerm A] connect $net
  lassign [center_of [[driver_of $net] getInst]] x y
  set master [$feeder getMaster]
  $feeder setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $feeder setPlacementStatus PLACED
  list [$source getName] [$net getName] [$output getName]
}
