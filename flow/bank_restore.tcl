source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/gate_common.tcl

setting RESTORE_LIMIT 0.020
setting RESTORE_MARGIN 0.005
setting RESTORE_REACH 120.0
setting RESTORE_FANOUT 8
setting RESTORE_TAKEN 2
# moving flops to other leaves shifts the leaves that they leave and join, and in trial runs made more flops
# miss the limit than it mended, so by default the stage only measures and opens the moved flops' data nets
setting RESTORE_ROUNDS 0
setting RESTORE_OPEN 0.005
# flops that arrive earlier than release 1.2 by more than this at the slow corner go behind a clock buffer
# of their own leaf, one for each leaf (0: none)
setting RESTORE_BUFFER_LIMIT 0
setting RESTORE_BUFFER_CELLS "sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8"
# where a buffer may hang: on the flops' leaf, and also on the net above the leaf's buffer ("leaf parent");
# a leaf whose flops all go to the buffer is then left without a load, which the final stage stops on
setting RESTORE_BUFFER_TAPS leaf

set reach [expr {round($::env(RESTORE_REACH) * $dbu)}]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $::env(RESTORE_SPEF)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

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

# clock arrivals of release 1.2 at the slow corner, and the flops that this release gates
set start {}
foreach line [read_list $::env(RESTORE_START)] {
  lassign $line pin value
  dict set start [string map {\\[ [ \\] ]} [file dirname $pin]] $value
}
set gated {}
foreach line [read_list $::env(LAYOUT_DIR)/bank_edits.txt] {
  if {[lindex $line 0] eq "flop"} {
    dict set gated [lindex $line 1] 1
  }
}

# the leaves of each group's tree that the gates leave ungated: buffer outputs that clock flops alone
proc leaves {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {u_group_gate(\d)} [$inst getName] -> group] || ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [group_tree [[$inst findITerm GCLK] getNet]] tree flops
    foreach net $tree {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[string match restore_buffer_* [[$iterm getInst] getName]]} {
          continue
        }
        if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
          set loads {}
          break
        }
        lappend loads $iterm
      }
      if {[llength $loads]} {
        dict set result [$net getName] [list $group $net $loads {*}[center_of [$driver getInst]]]
      }
    }
  }
  return $result
}

proc arrivals {leaves} {
  set result {}
  dict for {name leaf} $leaves {
    foreach iterm [lindex $leaf 2] {
      set value [arrival $iterm]
      if {$value ne ""} {
        dict set result [string map {\\[ [ \\] ]} [[$iterm getInst] getName]] [list $value $name $iterm]
      }
    }
  }
  return $result
}

proc moved_count {flops} {
  global start gated
  set count 0
  dict for {name item} $flops {
    if {[dict exists $start $name] && ![dict exists $gated $name]
        && abs([lindex $item 0] - [dict get $start $name]) > $::env(RESTORE_LIMIT)} {
      incr count
    }
  }
  return $count
}

set rerouted {}
set moves {}
set leaves [leaves]
set flops [arrivals $leaves]
set before [moved_count $flops]
puts "flops moved by more than [expr {$::env(RESTORE_LIMIT) * 1000}] ps against release 1.2: $before"

# each flop that moved too far goes to the leaf of its group nearby whose flops arrive nearest to its own
# arrival in 1.2, if that leaf has room and brings it within the limit; a round ends on a trial route
for {set round 0} {$round < $::env(RESTORE_ROUNDS)} {incr round} {
  set mean {}
  dict for {name leaf} $leaves {
    set values {}
    foreach iterm [lindex $leaf 2] {
      set item [dict get $flops [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]]
      lappend values [lindex $item 0]
    }
    dict set mean $name [mean $values]
  }
  set order {}
  dict for {name item} $flops {
    if {[dict exists $start $name] && ![dict exists $gated $name]} {
      set delta [expr {[lindex $item 0] - [dict get $start $name]}]
      if {abs($delta) > $::env(RESTORE_LIMIT)} {
        lappend order [list $name [expr {abs($delta)}]]
      }
    }
  }
  set taken {}
  set names {}
  set count 0
  foreach entry [lsort -real -decreasing -index 1 $order] {
    set name [lindex $entry 0]
    lassign [dict get $flops $name] value leaf_name iterm
    set group [lindex [dict get $leaves $leaf_name] 0]
    set wanted [dict get $start $name]
    lassign [center_of [$iterm getInst]] x y
    set best ""
    set best_error [expr {abs($value - $wanted) - $::env(RESTORE_MARGIN)}]
    dict for {other leaf} $leaves {
      lassign $leaf other_group net loads lx ly
      if {$other eq $leaf_name || $other_group != $group} {
        continue
      }
      if {abs($lx - $x) + abs($ly - $y) > $reach} {
        continue
      }
      set extra [expr {[dict exists $taken $other] ? [dict get $taken $other] : 0}]
      if {[llength $loads] + $extra >= $::env(RESTORE_FANOUT) || $extra >= $::env(RESTORE_TAKEN)} {
        continue
      }
      set error [expr {abs([dict get $mean $other] - $wanted)}]
      if {$error < $best_error} {
        set best $other
        set best_error $error
      }
    }
    if {$best eq "" || $best_error > $::env(RESTORE_LIMIT) - $::env(RESTORE_MARGIN)} {
      continue
    }
    set target [lindex [dict get $leaves $best] 1]
    $iterm disconnect
    $iterm connect $target
    dict incr taken $best
    lappend names $leaf_name $best
    lappend moves [list $name $leaf_name $best]
    incr count
  }
  if {!$count} {
    puts "round $round: no flop found a leaf"
    break
  }
  set names [lsort -unique $names]
  lappend rerouted {*}$names
  trial_route $names
  set leaves [leaves]
  set flops [arrivals $leaves]
  puts "round $round: $count flops on other leaves, moved by more than the limit now [moved_count $flops]"
}

# the flops left earlier than the buffer limit go behind one new clock buffer on their leaf, placed at their
# centroid (design review H1: "behind a clock buffer", counted as added)
set buffers {}
if {$::env(RESTORE_BUFFER_LIMIT) > 0} {
  set block [ord::get_db_block]
  set masters {}
  foreach cell $::env(RESTORE_BUFFER_CELLS) {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "restore: no cell $cell"
    }
    lappend masters $master
  }
  set by_leaf {}
  dict for {name item} $flops {
    if {![dict exists $start $name] || [dict exists $gated $name]} {
      continue
    }
    if {[lindex $item 0] - [dict get $start $name] < -$::env(RESTORE_BUFFER_LIMIT)} {
      dict lappend by_leaf [lindex $item 1] [lindex $item 2]
    }
  }
  set names {}
  set index 0
  dict for {leaf_name iterms} $by_leaf {
    set leaf_net [lindex [dict get $leaves $leaf_name] 1]
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [center_of [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set buffer [odb::dbInst_create $block [lindex $masters 0] restore_buffer_$index]
    set net [odb::dbNet_create $block restore_clock_$index]
    $net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $leaf_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $buffer setPlacementStatus PLACED

    # the cell and the tap, the leaf or the net above its buffer, whose estimated delay brings the flops
    # nearest to their 1.2 arrivals
    set taps [list $leaf_net]
    set leaf_driver [driver_of $leaf_net]
    foreach iterm [[$leaf_driver getInst] getITerms] {
      if {"parent" in $::env(RESTORE_BUFFER_TAPS) && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend taps [$iterm getNet]
      }
    }
    set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set best ""
    foreach tap $taps {
      $input disconnect
      $input connect $tap
      foreach master $masters {
        $buffer swapMaster $master
        set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set error 0.0
        foreach iterm $iterms {
          set name [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]
          set error [expr {$error + abs([arrival $iterm] - [dict get $start $name])}]
        }
        puts [format "restore: restore_buffer_%d as %s on %s, mean error %.4f ns" $index [$master getName] \
          [$tap getName] [expr {$error / [llength $iterms]}]]
        if {$best eq "" || $error < $best_error} {
          set best [list $tap $master]
          set best_error $error
        }
      }
    }
    lassign $best tap master
    $input disconnect
    $input connect $tap
    $buffer swapMaster $master
    set best $master
    if {$tap ne $leaf_net} {
      lappend names [$tap getName]
    }
    lappend buffers [$buffer getName]
    lappend names $leaf_name [$net getName]
    puts "restore: [$buffer getName] ([$best getName]) on [$tap getName] for [llength $iterms] flops of $leaf_name"
    incr index
  }
  if {[llength $buffers]} {
    global_connect
    legalize_eco_cells
    lappend rerouted {*}$names
    trial_route $names
    set leaves [leaves]
    set flops [arrivals $leaves]
    puts "buffers: [llength $buffers] clock buffers, moved by more than the limit now [moved_count $flops]"
  }
}

# the data nets of every flop whose clock moved, as capture and as launch, are open to hold repair
set open {}
set left {}
dict for {name item} $flops {
  if {![dict exists $start $name]} {
    continue
  }
  set delta [expr {[lindex $item 0] - [dict get $start $name]}]
  if {abs($delta) > $::env(RESTORE_OPEN) || [dict exists $gated $name]} {
    set inst [[lindex $item 2] getInst]
    foreach pin {D SCD Q} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set open [$net getName] 1
      }
    }
  }
  if {abs($delta) > $::env(RESTORE_LIMIT) && ![dict exists $gated $name]} {
    lappend left [format "%s %+.4f" $name $delta]
  }
}
puts "flops moved by more than the limit after the rounds: [llength $left] (before $before)"
write_list $::env(LAYOUT_DIR)/eco_restore_moves.txt $moves
write_list $::env(LAYOUT_DIR)/eco_restore_buffers.txt $buffers
write_list $::env(LAYOUT_DIR)/eco_restore_left.txt $left
write_list $::env(LAYOUT_DIR)/eco_restore_nets.txt [lsort -unique $rerouted]
write_list $::env(LAYOUT_DIR)/eco_repair_open_nets.txt [dict keys $open]
write_stage
