source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl

setting GATE_DIODE sg13g2_antennanp

# clock buffers of the start layout that the new flops and gates left without a load, removed from the
# leaves up; they are added to the netlist stage's list of removed cells
proc idle {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(GATE_DIODE)} {
      return 0
    }
  }
  return 1
}
set removed [read_list $::env(LAYOUT_DIR)/eco_removed_tree.txt]
set start {}
foreach line [read_list $::env(LAYOUT_DIR)/eco_start_places.txt] {
  dict set start [lindex $line 0] 1
}
set touched {}
set count 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf* [[$inst getMaster] getName]] && [idle $inst]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[dict exists $start [$inst getName]]} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    }
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      set diode [$iterm getInst]
      lappend removed [list [$diode getName] [[$diode getMaster] getName]]
      odb::dbInst_destroy $diode
    }
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
    if {$input ne "NULL"} {
      dict set touched [$input getName] 1
    }
    incr count
  }
}
puts "idle clock buffers removed $count"

write_list $::env(LAYOUT_DIR)/eco_removed_cells.txt [lsort -index 0 $removed]
write_list $::env(LAYOUT_DIR)/eco_restore_nets.txt [dict keys $touched]
write_stage
