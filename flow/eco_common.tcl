setting ECO_CHANGES $::env(LAYOUT_DIR)/eco_changes.txt
setting ECO_FILL_PATTERN {sg13g2_fill_* sg13g2_decap_*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# names as the database holds them, with escaped brackets
proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc is_fill {inst} {
  foreach pattern $::env(ECO_FILL_PATTERN) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# the ECO's own cells are the core cells left movable, since the netlist stage locks every cell of the start layout
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED SUGGESTED PLACED} && [[$inst getMaster] getType] eq "CORE"
        && ![is_fill $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc write_list {file items} {
  set channel [open $file w]
  foreach item $items {
    puts $channel $item
  }
  close $channel
}

proc read_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set items [lsearch -all -inline -not -exact [split [read $channel] \n] ""]
  close $channel
  return $items
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# the placer and the resizer count fill as blockage, so all fill is taken out while new cells are placed,
# and put back under its own names where no new cell landed; the names of the fill left out are returned
proc take_out_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      lappend fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return $fill
}

proc put_back_fill {fill} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [eco_cells] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set removed {}
  foreach item $fill {
    lassign $item name master x y orient status
    set overlapped 0
    if {[dict exists $rows $y]} {
      set right [expr {$x + [$master getWidth]}]
      foreach span [dict get $rows $y] {
        lassign $span low high
        if {$x < $high && $right > $low} {
          set overlapped 1
          break
        }
      }
    }
    if {$overlapped} {
      lappend removed $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  global_connect
  return $removed
}

proc legalize_eco_cells {} {
  set fill [take_out_fill]
  detailed_placement
  return [put_back_fill $fill]
}

# scan inputs that a flop feeds through buffers and inverters
proc next_in_chain {flop} {
  set nets [list [[$flop findITerm Q] getNet]]
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found $iterm
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        lappend nets [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      }
    }
  }
  return $found
}
proc write_stage {} {
  write_db $::env(STAGE).odb
  write_def $::env(STAGE).def
}
