source [file dirname [info script]]/open.tcl

setting SCAN_GROUP_GATES {*u_test_control.u_group_gate*.u_cell}
setting SCAN_CHAIN_TAILS {*u_test_control.u_chain_tail*.u_cell}
setting SCAN_IN_PADS {gen_scan_in*.u_pad.u_cell}
setting SCAN_SYNC_FIRST {*sync*.stage1*}
setting SCAN_LENGTH_TOLERANCE 0.05
setting SCAN_STRIPE 200.0
setting SCAN_LEADING_CLOCK_PADS {u_pad_clk_sample.u_cell}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc index_of {name} {
  regexp {(\d+)\D*$} $name -> index
  return $index
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# group gates at the root of the core tree
array set gate_group {}
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_GROUP_GATES) [$inst getName]]} {
    set gate_group([$inst getName]) [index_of [string map {.u_cell ""} [$inst getName]]]
  }
}
set groups [lsort -integer -unique [lmap {name group} [array get gate_group] {set group}]]
if {![llength $groups]} {
  error "no group clock gate matches $::env(SCAN_GROUP_GATES)"
}

# a flop belongs to the group gate that its clock comes from; in scan mode the clock muxes pass their
# test input A1, so the sample and ring trees resolve to the groups that the RTL gives them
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
    set master [[$inst getMaster] getName]
    if {[info exists gate_group([$inst getName])]} {
      set group $gate_group([$inst getName])
    } else {
      set input ""
      switch -glob $master {
        sg13g2_*lgcp* { set input CLK }
        sg13g2_mux2* { set input A1 }
        sg13g2_buf* - sg13g2_inv* { set input A }
      }
      if {$input ne ""} {
        set upstream [[$inst findITerm $input] getNet]
        if {$upstream ne "NULL"} {
          set group [clock_group $upstream]
        }
      }
    }
  }
  set net_group($name) $group
  return $group
}

# the functional clock of a flop is the pad reached through the function inputs A0 of the clock muxes;
# only the sample clock has no bound from the core clock in the functional constraints, so its flops
# lead a chain and no shift path enters them from another domain
array set net_pad {}
proc functional_clock {net} {
  global net_pad
  set name [$net getName]
  if {[info exists net_pad($name)]} {
    return $net_pad($name)
  }
  set pad ""
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    switch -glob $master {
      sg13g2_IOPad* { set pad [$inst getName] }
      sg13g2_*lgcp* { set input CLK }
      sg13g2_mux2* { set input A0 }
      sg13g2_buf* - sg13g2_inv* { set input A }
    }
    if {$input ne ""} {
      set upstream [[$inst findITerm $input] getNet]
      if {$upstream ne "NULL"} {
        set pad [functional_clock $upstream]
      }
    }
  }
  set net_pad($name) $pad
  return $pad
}

set flops {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set group [clock_group [[$inst findITerm CLK] getNet]]
  if {$group < 0} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  set leading [expr {[functional_clock [[$inst findITerm CLK] getNet]] in $::env(SCAN_LEADING_CLOCK_PADS)}]
  lappend flops [list $inst $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $leading]
}
if {[llength $unclocked]} {
  error "[llength $unclocked] scan flops are clocked by no group gate, such as [lrange $unclocked 0 4]"
}

# chain heads are the gated scan inputs, each chain ends at its tail buffer
set tails {}
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_CHAIN_TAILS) [$inst getName]]} {
    lappend tails [list [index_of [string map {.u_cell ""} [$inst getName]]] $inst]
  }
}
array set head_net {}
array set tail_loads {}
if {[llength $tails]} {
  foreach tail [lsort -integer -index 0 $tails] {
    lassign $tail chain inst
    set head_net($chain) [[$inst findITerm A] getNet]
    set tail_loads($chain) [list [$inst findITerm A]]
  }
} else {
  # without its tail buffer a chain's head net feeds the scan output logic directly: walk from the
  # scan input pad through buffers and inverters to the gate that joins the scan-mode decode
  puts "no chain tail matches $::env(SCAN_CHAIN_TAILS), so heads are traced from the scan input pads"
  foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_IN_PADS) [$inst getName]]} {
      continue
    }
    set chain [index_of [string map {.u_pad.u_cell ""} [$inst getName]]]
    set net [[$inst findITerm p2c] getNet]
    while {1} {
      set loads [lsearch -all -inline -not -exact [$net getITerms] [driver_of $net]]
      if {[llength $loads] != 1} {
        error "scan input $chain: [llength $loads] loads on [$net getName], expected one"
      }
      set load [lindex $loads 0]
      set net [output_net [$load getInst]]
      if {![string match sg13g2_buf* [[[$load getInst] getMaster] getName]]
          && ![string match sg13g2_inv* [[[$load getInst] getMaster] getName]]} {
        break
      }
    }
    set head_net($chain) $net
    set tail_loads($chain) [lsearch -all -inline -not -exact [$net getITerms] [driver_of $net]]
  }
}
set chains [lsort -integer [array names head_net]]
set chain_count [llength $chains]
if {$chain_count % [llength $groups]} {
  error "$chain_count chains do not split evenly over [llength $groups] groups"
}
set per_group [expr {$chain_count / [llength $groups]}]

# flops of each group in stripes, serpentine, so that consecutive slices are compact, and the leading
# domain last, so that it falls into the group's last chain whole
set core [$block getCoreArea]
set stripe $::env(SCAN_STRIPE)
proc serpentine {members} {
  global stripe
  set keyed {}
  foreach member $members {
    lassign $member inst group x y
    set row [expr {int($y / $stripe)}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $member]
  }
  return [lmap item [lsort -integer -index 1 [lsort -real -index 0 $keyed]] {lindex $item 2}]
}
array set members {}
foreach group $groups {
  set members($group) {}
}
foreach flop $flops {
  lappend members([lindex $flop 1]) $flop
}
foreach group $groups {
  set members($group) [concat \
    [serpentine [lsearch -all -inline -index 4 $members($group) 0]] \
    [serpentine [lsearch -all -inline -index 4 $members($group) 1]]]
}

# split each group over its own chains; where the groups differ by more than the tolerance, slice all
# flops in falling group order, so a chain crosses only into a group that pulses earlier
set lengths {}
foreach group $groups {
  set count [llength $members($group)]
  for {set k 0} {$k < $per_group} {incr k} {
    lappend lengths [expr {($count + $per_group - 1 - $k) / $per_group}]
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
array set chain_flops {}
if {$shortest > 0 && ($longest - $shortest) <= $::env(SCAN_LENGTH_TOLERANCE) * $shortest} {
  set crossing 0
  foreach group $groups {
    set count [llength $members($group)]
    set start 0
    for {set k 0} {$k < $per_group} {incr k} {
      set chain [lindex $chains [expr {$group * $per_group + $k}]]
      set length [expr {($count + $per_group - 1 - $k) / $per_group}]
      set chain_flops($chain) [lrange $members($group) $start [expr {$start + $length - 1}]]
      incr start $length
    }
  }
} else {
  set crossing 1
  set ordered {}
  foreach group [lsort -integer -decreasing $groups] {
    lappend ordered {*}$members($group)
  }
  set total [llength $ordered]
  set start 0
  set k 0
  foreach chain [lsort -integer -decreasing $chains] {
    set length [expr {($total + $chain_count - 1 - $k) / $chain_count}]
    set chain_flops($chain) [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    incr k
  }
}

# order within a chain: nearest neighbour from the head, one group after the other, the leading
# domain first within its group
proc distance {a b} {
  expr {abs([lindex $a 2] - [lindex $b 2]) + abs([lindex $a 3] - [lindex $b 3])}
}
proc nearest_order {members start_x start_y} {
  set ordered {}
  set here [list {} {} $start_x $start_y]
  set bin 50.0
  array set bins {}
  foreach member $members {
    set key "[expr {int([lindex $member 2] / $bin)}],[expr {int([lindex $member 3] / $bin)}]"
    lappend bins($key) $member
  }
  set left [llength $members]
  while {$left > 0} {
    set bx [expr {int([lindex $here 2] / $bin)}]
    set by [expr {int([lindex $here 3] / $bin)}]
    set best {}
    set best_distance Inf
    for {set ring 0} {1} {incr ring} {
      for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
        for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
          if {max(abs($i - $bx), abs($j - $by)) != $ring || ![info exists bins($i,$j)]} {
            continue
          }
          foreach member $bins($i,$j) {
            set d [distance $here $member]
            if {$d < $best_distance} {
              set best_distance $d
              set best [list $i $j $member]
            }
          }
        }
      }
      if {$best_distance <= $ring * $bin} {
        break
      }
    }
    lassign $best i j member
    set bins($i,$j) [lsearch -all -inline -not -exact $bins($i,$j) $member]
    if {![llength $bins($i,$j)]} {
      unset bins($i,$j)
    }
    lappend ordered $member
    set here $member
    incr left -1
  }
  return $ordered
}

proc location_of {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

foreach chain $chains {
  set driver [driver_of $head_net($chain)]
  lassign [location_of $driver] x y
  set ordered {}
  foreach group [lsort -integer -decreasing $groups] {
    foreach leading {1 0} {
      set part [lsearch -all -inline -index 4 [lsearch -all -inline -index 1 $chain_flops($chain) $group] $leading]
      if {[llength $part]} {
        set part [nearest_order $part $x $y]
        lappend ordered {*}$part
        lassign [lindex $part end] inst member_group x y
      }
    }
  }

  # a synchronizer's first stage never ends a chain
  while {[string match $::env(SCAN_SYNC_FIRST) [[lindex $ordered end 0] getName]]} {
    set last_group [lindex $ordered end 1]
    set moved -1
    for {set k [expr {[llength $ordered] - 2}]} {$k >= 0} {incr k -1} {
      if {[lindex $ordered $k 1] == $last_group && ![string match $::env(SCAN_SYNC_FIRST) [[lindex $ordered $k 0] getName]]} {
        set moved $k
        break
      }
    }
    if {$moved < 0} {
      error "chain $chain holds only synchronizer first stages in its last group"
    }
    set member [lindex $ordered $moved]
    set ordered [lreplace $ordered $moved $moved]
    lappend ordered $member
  }
  set chain_flops($chain) $ordered
}

# stitch: head net into the first flop, each Q into the next SCD, the last Q into the tail
proc q_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_q"]
    [$inst findITerm Q] connect $net
  }
  return $net
}
foreach chain $chains {
  set previous $head_net($chain)
  foreach member $chain_flops($chain) {
    set inst [lindex $member 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [q_net $inst]
  }
  foreach load $tail_loads($chain) {
    $load disconnect
    $load connect $previous
  }
}

# report: group counts for the lane split, then the chains
set report [open $::env(LAYOUT_DIR)/scan_chains.rpt w]
puts $report "# group flops"
foreach group $groups {
  puts $report [format "group %d %d" $group [llength $members($group)]]
}
puts $report "# group unit functional-clock-pad flops"
foreach group $groups {
  set units {}
  foreach member $members($group) {
    set inst [lindex $member 0]
    set name [$inst getName]
    set pad [functional_clock [[$inst findITerm CLK] getNet]]
    set unit "[join [lrange [split $name .] 0 1] .] [lindex [split $pad .] 0]"
    if {[regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane]} {
      set unit "[join [lrange [split $name .] 0 1] .].gen_lane [lindex [split $pad .] 0]"
      dict set lanes($group) $lane 1
    }
    dict incr units $unit
  }
  foreach unit [lsort [dict keys $units]] {
    puts $report [format "group %d %s %d" $group $unit [dict get $units $unit]]
  }
  if {[info exists lanes($group)]} {
    puts $report [format "group %d lanes %d" $group [dict size $lanes($group)]]
  }
}
puts $report "# chain groups length first last"
foreach chain $chains {
  set ordered $chain_flops($chain)
  set chain_groups [lsort -integer -unique -decreasing [lmap member $ordered {lindex $member 1}]]
  puts $report [format "chain %d %s %d %s %s" $chain [join $chain_groups ,] [llength $ordered] \
    [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
}
close $report
set lengths [lmap chain $chains {llength $chain_flops($chain)}]
puts "scan flops by group: [join [lmap group $groups {string cat $group: [llength $members($group)]}] {, }]"
puts "chain lengths: [join $lengths {, }][expr {$crossing ? ", chains cross groups" : ""}]"

# long scan wires and the scan enable tree
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
write_verilog $::env(STAGE).v
