source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl

setting GATE_DIODE sg13g2_antennanp

set db [ord::get_db]

# every cell of the start layout keeps its place from here on, and the places are kept for the last count
set places [open $::env(LAYOUT_DIR)/eco_start_places_netlist.txt w]
foreach inst [$block getInsts] {
  puts $places [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
close $places

set changes [read_list $::env(ECO_CHANGES)]
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# the old units' cells and the cells that only they loaded
set removed {}
foreach line [lsearch -all -inline -index 0 $changes remove] {
  set inst [find_inst [lindex $line 1]]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# pins of kept cells that the new logic reads for the first time
foreach line [lsearch -all -inline -index 0 $changes connect] {
  lassign $line - inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
    error "connect $inst_name/$pin: no such free pin"
  }
  set net [odb::dbNet_create $block [db_name $net_name]]
  $iterm connect $net
  touch $net
}

# the new units and the copied cones
set created 0
foreach line [lsearch -all -inline -index 0 $changes instance] {
  lassign $line - name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "instance $name: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "instance $name: $master_name has no pin $pin"
    }
    set net [$block findNet [db_name $net_name]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [db_name $net_name]]
    }
    $iterm connect $net
    touch $net
  }
  incr created
}

# kept pins move to the new logic's nets, and scan inputs round the removed flops
set moved 0
foreach line [lsearch -all -inline -index 0 $changes move] {
  lassign $line - inst_name pin from to
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$from eq "" ? $old ne "NULL" : ($old eq "NULL" || [$old getName] ne [db_name $from])} {
    error "move of $inst_name/$pin: on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not on $from"
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect [find_net $to]
  touch [find_net $to]
  incr moved
}

# nets left without a driver lose their diodes and themselves; any other cell still without a load is an error
set nets_removed 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {$driven} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(GATE_DIODE)} {
      error "net $name has no driver but loads [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  dict unset touched $name
  odb::dbNet_destroy $net
  incr nets_removed
}
# clock buffers may wait idle for the new flops until the idle stage
set unloaded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match clkbuf_* [$inst getName]]} {
    continue
  }
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
      incr loaded
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal] && [[[$other getInst] getMaster] getName] ne $::env(GATE_DIODE)} {
        incr loaded
        break
      }
    }
  }
  if {$outputs && !$loaded} {
    lappend unloaded [$inst getName]
  }
}
if {[llength $unloaded]} {
  error "cells without a load [llength $unloaded], such as [join [lrange $unloaded 0 4] {, }]"
}

# supplies of the new cells
global_connect

# a new register that takes the name of a removed one is a new cell, not a moved start cell
set created_names {}
foreach line [lsearch -all -inline -index 0 $changes instance] {
  dict set created_names [db_name [lindex $line 1]] 1
}
set kept_places {}
foreach line [read_list $::env(LAYOUT_DIR)/eco_start_places_netlist.txt] {
  if {![dict exists $created_names [lindex $line 0]]} {
    lappend kept_places $line
  }
}
write_list $::env(LAYOUT_DIR)/eco_start_places_netlist.txt $kept_places
set removed [lmap item $removed {expr {[dict exists $created_names [lindex $item 0]] ? [continue] : $item}}]
puts "start cells whose names new cells take: [dict size $created_names] names checked, [llength $kept_places] start places kept"

write_list $::env(LAYOUT_DIR)/eco_removed_netlist.txt [lsort -index 0 $removed]
write_list $::env(LAYOUT_DIR)/eco_netlist_nets.txt [dict keys $touched]
puts "cells removed [llength $removed], instances created $created, pins moved $moved, nets removed $nets_removed, nets touched [dict size $touched]"
set by_master {}
foreach item $removed {
  dict incr by_master [lindex $item 1]
}
puts "cells removed by master: $by_master"

write_stage
write_verilog $::env(STAGE).v
