source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/eco_common.tcl

setting SWAP_TREE_GROUPS {2}
setting CTS_CLUSTER_SIZE 8
setting CTS_CLUSTER_DIAMETER 100.0
setting CTS_BUF_DISTANCE 1200.0
setting CTS_MAX_SKEW 0.15
setting CTS_BUFFERS {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# a group whose flops the ECO nearly all replaced gets its tree built anew: the start layout's buffers
# below the group gate go, every sink hangs on the gate's net, and the tree builder works from that net
# through the group's gates to their flops, as the clock stage of release 1.0 did
set removed [read_list $::env(LAYOUT_DIR)/eco_removed_netlist.txt]
set kept_cells [read_list $::env(LAYOUT_DIR)/eco_kept_cells.txt]
set kept {}
foreach line $kept_cells {
  dict set kept [lindex $line 0] 1
}
# a clock gate of the new netlist, placed by the place stage or kept at its start cell's place
proc new_gate {inst} {
  global kept
  expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]
        && ([$inst getPlacementStatus] eq "PLACED" || [dict exists $kept [$inst getName]])}
}
set touched {}
set clock_nets {}
set new_gates {}
foreach group $::env(SWAP_TREE_GROUPS) {
  set root [[[find_inst u_core.u_test_control.u_group_gate$group.u_cell] findITerm GCLK] getNet]
  set buffers {}
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
    set inst [$iterm getInst]
    if {[new_gate $inst]} {
      lappend new_gates $inst
    }
  }
  foreach inst $buffers {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set diode [$iterm getInst]
      if {[[$diode getMaster] getName] eq "sg13g2_antennanp"} {
        lappend removed [list [$diode getName] [[$diode getMaster] getName]]
        odb::dbInst_destroy $diode
      }
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "group $group: [llength $buffers] tree buffers removed, [llength $sinks] sinks on [$root getName]"
  lappend clock_nets $root
  dict set touched [$root getName] 1
}
puts "new gates under the rebuilt groups: [llength $new_gates]"

# the gates keep their places, and the tree is built under them
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [list [$inst getName]]]
  }
}
set skew_bound {}
if {[info exists ::env(CTS_SKEW_OPTION)]} {
  set skew_bound [list $::env(CTS_SKEW_OPTION) $::env(CTS_MAX_SKEW)]
}
set fill [take_out_fill]
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
proc build_tree {nets} {
  global skew_bound
  clock_tree_synthesis -clk_nets $nets -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -apply_ndr none {*}$skew_bound
}

# the new gates of the other groups, still on their groups' roots
set other_gates {}
foreach inst [$block getInsts] {
  if {[new_gate $inst] && [lsearch -exact $new_gates $inst] < 0} {
    lappend other_gates $inst
  }
}
puts "new gates under the other groups: [llength $other_gates]"

# the trees under every new gate first, so that a group's tree counts their delay when it balances
set all_gates [concat $new_gates $other_gates]
if {[llength $all_gates]} {
  build_tree [lmap gate $all_gates {[[$gate findITerm GCLK] getNet] getName}]
}
build_tree [lmap net $clock_nets {$net getName}]
detailed_placement
set fill_removed [put_back_fill $fill]
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    unset_dont_touch [get_cells [list [$inst getName]]]
  }
}


set added 0
foreach inst [eco_cells] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr added
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
puts "tree buffers added $added, fill cells removed [llength $fill_removed]"

# a new tree buffer that the builder named as a removed one gets a name of its own, so that no start cell
# seems moved or resized
set start_names {}
foreach line [read_list $::env(LAYOUT_DIR)/eco_start_places_netlist.txt] {
  dict set start_names [lindex $line 0] 1
}
set renamed 0
foreach inst [eco_cells] {
  if {[string match clkbuf_* [$inst getName]] && [dict exists $start_names [$inst getName]]} {
    $inst rename "[$inst getName]_r14"
    incr renamed
  }
}
puts "tree buffers renamed $renamed"
set reused {}
foreach inst [eco_cells] {
  dict set reused [$inst getName] 1
}
set kept_places $kept_cells
foreach line [read_list $::env(LAYOUT_DIR)/eco_start_places_netlist.txt] {
  if {![dict exists $reused [lindex $line 0]]} {
    lappend kept_places $line
  }
}
set taken [lmap item $removed {expr {[dict exists $reused [lindex $item 0]] ? $item : [continue]}}]
set removed [lmap item $removed {expr {[dict exists $reused [lindex $item 0]] ? [continue] : $item}}]
puts "removed names that new tree buffers take: [llength $taken]"
write_list $::env(LAYOUT_DIR)/eco_reused_tree.txt [lsort -index 0 $taken]
write_list $::env(LAYOUT_DIR)/eco_start_places.txt $kept_places

write_list $::env(LAYOUT_DIR)/eco_removed_tree.txt [lsort -index 0 $removed]
write_list $::env(LAYOUT_DIR)/eco_tree_fillers.txt $fill_removed
write_list $::env(LAYOUT_DIR)/eco_tree_nets.txt [dict keys $touched]
# the gates of the rebuilt groups are done, and the hang stage takes the others
write_list $::env(LAYOUT_DIR)/eco_hang_gates.txt [lmap gate $other_gates {$gate getName}]
write_stage
