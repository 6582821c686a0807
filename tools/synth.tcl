set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# slow corner, stdcells first for the units, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_dummy.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# pads would serve as buffers, scan twins are swapped in after the floorplan
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# the rtl check of sign-off pairs registers by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# an unread input pad still has to stay, scan_en gets its loads only after the floorplan
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad* || ref_name == sg13g2_Corner}]

synthesize -stages $out/stages
report_results
write_netlist $out/$::env(TOP).v

# cell count as the integrator reads it: standard cells without buffers
array set count {cells 0 buffers 0 pads 0 macros 0}
array set area {cells 0.0 buffers 0.0 pads 0.0 macros 0.0}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} { continue }
  set master [get_property $cell ref_name]
  if {[string match sg13g2_IOPad* $master] || $master eq "sg13g2_Corner"} {
    set kind pads
  } elseif {[get_property $cell is_macro]} {
    set kind macros
  } elseif {[get_property $cell is_buffer]} {
    set kind buffers
  } else {
    set kind cells
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [get_property $cell area]}]
}
set report [open $out/cell_count.txt w]
foreach kind {cells buffers pads macros} {
  puts $report "$kind $count($kind) [format %.1f $area($kind)]"
}
close $report
puts "cells without buffers: $count(cells), area [format %.0f $area(cells)] um2 (buffers $count(buffers), [format %.0f $area(buffers)] um2)"
