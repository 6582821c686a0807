source [file dirname [info script]]/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(KIT)/sg13g2_sram/lef/$macro.lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {[info exists ::env(FROM_DB)]} {
  read_db $::env(FROM_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# every pattern in the constraints has to match something
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command _strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    if {"-quiet" in $options || "-of_objects" in $options || [string match -* $patterns]} {
      return [_strict_COMMAND {*}$args]
    }
    foreach pattern $patterns {
      if {![llength [_strict_COMMAND -quiet {*}$options $pattern]]} {
        error "COMMAND: '$pattern' matches nothing"
      }
    }
    return [_strict_COMMAND {*}$args]
  }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename _strict_$command $command
}

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
