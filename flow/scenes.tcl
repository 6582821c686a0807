source [file dirname [info script]]/settings.tcl

setting TIMING_MODES {func shift capture mbist}
setting TIMING_CORNERS {slow fast}
setting FAST_LIB_FILES [list \
  $::env(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $::env(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  {*}[lmap macro $::env(SRAM_MACROS) {string cat $::env(KIT)/sg13g2_sram/lib/ ${macro}_fast_1p32V_m55C.lib}]]
setting CONSTRAINTS_DIR [file dirname $::env(SDC)]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(KIT)/sg13g2_sram/lef/$macro.lef
}
set corner_libs(slow) $::env(LIB_FILES)
set corner_libs(fast) $::env(FAST_LIB_FILES)
foreach corner $::env(TIMING_CORNERS) {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}
read_db $::env(FROM_DB)

# every mode's constraints as built, with the port budgets that follow the tree
set ::clock_tree_built 1
foreach mode $::env(TIMING_MODES) {
  read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
}

# parasitics of a finished layout, where given for a corner (SPEF_slow, SPEF_fast)
foreach corner $::env(TIMING_CORNERS) {
  set spef_option($corner) {}
  if {[info exists ::env(SPEF_$corner)] && [file exists $::env(SPEF_$corner)]} {
    read_spef -name $corner $::env(SPEF_$corner)
    set spef_option($corner) [list -spef $corner]
  }
}
foreach mode $::env(TIMING_MODES) {
  foreach corner $::env(TIMING_CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner) {*}$spef_option($corner)
  }
}
foreach mode $::env(TIMING_MODES) {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(TIMING_MODES) 0]

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

proc report_scenes {file} {
  set lines {}
  foreach mode $::env(TIMING_MODES) {
    foreach corner $::env(TIMING_CORNERS) {
      set scene ${mode}_$corner
      lappend lines [format "%-14s setup %8.3f tns %10.3f hold %8.3f tns %10.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
  }
  set out [open $file a]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
