source [file dirname [info script]]/scenes.tcl

setting FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
setting CLOCK_PADS {u_pad_clk_core.u_cell u_pad_clk_sample.u_cell u_pad_clk_ring.u_cell}

set block [ord::get_db_block]

# gaps left by the router's own repairs
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
write_verilog $::env(STAGE).v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE).spef
read_spef $::env(STAGE).spef
set report $::env(LAYOUT_DIR)/final_timing.rpt
file delete $report
report_scenes $report
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/final_antenna.rpt]
set file [open $report a]
puts $file "antenna violations $antennas"
close $file
foreach mode $::env(TIMING_MODES) {
  foreach corner $::env(TIMING_CORNERS) {
    foreach delay {max min} {
      report_checks -scenes ${mode}_$corner -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -format end -digits 3 >> $report
    }
  }
}

# clock arrivals at the registers without on-chip variation, per clock of each mode at the slow corner,
# and the arrival at each clock pad's own input, for the skew and insertion checks
set latency $::env(LAYOUT_DIR)/clock_latency.rpt
file delete $latency
foreach mode $::env(TIMING_MODES) {
  set_mode $mode
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}
foreach mode $::env(TIMING_MODES) {
  set_mode $mode
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set file [open $latency a]
    puts $file "scene ${mode}_slow clock $name"
    close $file
    report_clock_latency -clock $name -scenes ${mode}_slow -digits 3 >> $latency
  }
}

# a generated clock counts from the pad of the core clock
set file [open $latency a]
set referenced {}
foreach mode $::env(TIMING_MODES) {
  set_mode $mode
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {$name in $referenced} {
      continue
    }
    lappend referenced $name
    set pad [lsearch -inline -glob $::env(CLOCK_PADS) *$name*]
    if {$pad eq ""} {
      set pad [lindex $::env(CLOCK_PADS) 0]
    }
    set arrival [get_property [get_pins $pad/pad] arrival_max_rise]
    puts $file [format "reference %s pad %s arrival %.3f" $name $pad $arrival]
  }
}
close $file
