source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl

set db [ord::get_db]

# every cell of the start layout keeps its place from here on, and the places are kept for the last count
set places [open $::env(LAYOUT_DIR)/eco_start_places.txt w]
set locked 0
foreach inst [$block getInsts] {
  puts $places [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
close $places

set changes [read_list $::env(ECO_CHANGES)]
set touched {}
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

foreach line [lsearch -all -inline -index 0 $changes net] {
  set name [db_name [lindex $line 1]]
  if {[$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
  }
}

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

# cut pins of the start netlist move to the nets of the new logic
set moved 0
foreach line [lsearch -all -inline -index 0 $changes move] {
  lassign $line - inst_name pin from to
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [db_name $from]} {
    error "move of $inst_name/$pin: on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not on $from"
  }
  $iterm disconnect
  $iterm connect [find_net $to]
  touch $old
  touch [find_net $to]
  incr moved
}

# supplies of the new cells
global_connect

write_list $::env(LAYOUT_DIR)/eco_netlist_nets.txt [dict keys $touched]
puts "start cells locked $locked, instances created $created, pins moved $moved, nets touched [dict size $touched]"

write_stage
