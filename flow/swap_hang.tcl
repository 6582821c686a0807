source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl
setting GATE_SOURCE_LEVEL 0
setting GATE_FEEDER_BUFFER {}
source [file dirname [info script]]/gate_common.tcl

setting SWAP_GATE_REACH 800.0
setting SWAP_GATE_ROUNDS 3

# the new gates that the tree stage left on their groups' roots, with their own trees below
set other_gates [lmap name [read_list $::env(LAYOUT_DIR)/eco_hang_gates.txt] {find_inst $name}]
puts "new gates to hang: [llength $other_gates]"
set touched {}

# each new gate of the other groups hangs on the net of its group's tree whose arrival brings its flops
# to the mean latency of the group's other flops, as the gate stages of releases 1.2 and 1.3 do
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal4
set reach [expr {round($::env(SWAP_GATE_REACH) * $dbu)}]
for {set round 0} {$round <= $::env(SWAP_GATE_ROUNDS) && [llength $other_gates]} {incr round} {
  estimate_parasitics -placement
  lassign [branch_arrivals $other_gates] arrivals below_nets
  set hung_on {}
  set hung 0
  foreach gate $other_gates {
    lassign [dict get $arrivals $gate] own other tree
    set input [branch_input $gate]
    set target [mean $other]
    puts [format "%s round %d: its flops %.3f to %.3f ns, group mean %.3f, source %s" [$gate getName] $round \
      [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] $target [[$input getNet] getName]]
    if {$round == $::env(SWAP_GATE_ROUNDS)} {
      continue
    }
    set best [best_source $gate $tree $below_nets $hung_on $own $target -Inf Inf $reach]
    if {$best ne [$input getNet]} {
      foreach name [hang $gate $best] {
        dict set touched $name 1
      }
      dict set hung_on [$best getName] 1
      incr hung
    }
  }
  puts "round $round: gates hung anew $hung"
}

write_list $::env(LAYOUT_DIR)/eco_balance_nets.txt [dict keys $touched]
write_stage
