source [file dirname [info script]]/scenes.tcl

# clock arrival at every flop of the core clock, one corner a session
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set channel [open $::env(LATENCY_FILE) w]
foreach pin [get_pins [all_registers -clock [get_clocks clk_core] -clock_pins]] {
  set value [get_property $pin arrival_max_rise]
  if {$value ne "" && [string is double $value]} {
    puts $channel [format "%s %.4f" [get_full_name $pin] $value]
  }
}
close $channel
