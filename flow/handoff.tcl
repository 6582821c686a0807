source [file dirname [info script]]/settings.tcl

setting HANDOFF_CORNER slow
setting HANDOFF_MODES {func shift capture mbist}
setting FAST_LIB_FILES [list \
  $::env(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $::env(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  {*}[lmap macro $::env(SRAM_MACROS) {string cat $::env(KIT)/sg13g2_sram/lib/ ${macro}_fast_1p32V_m55C.lib}]]

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(KIT)/sg13g2_sram/lef/$macro.lef
}

# one corner a session, so a view never mixes the libraries of two corners
foreach lib [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(FROM_DB)
source $::env(SET_RC_TCL)

set ::clock_tree_built 1
read_sdc [file dirname $::env(SDC)]/func.sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(TOP)_$corner.spef
read_spef $out/$::env(TOP)_$corner.spef
write_timing_model -library_name $::env(TOP)_$corner $out/$::env(TOP)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(TOP).lef
  write_verilog $out/$::env(TOP).v
}

# the constraints of every mode, flattened
if {$corner eq "slow"} {
  foreach mode $::env(HANDOFF_MODES) {
    read_sdc -mode $mode [file dirname $::env(SDC)]/$mode.sdc
    write_sdc -mode $mode $out/$::env(TOP)_$mode.sdc
  }
}

# pad order and pinout: each pad with its port, side and the centre of its bond pad
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match bondpad* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm pad] getNet]
    set port [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach bterm [expr {$net eq "NULL" ? {} : [$net getBTerms]}] {
      set port [$bterm getName]
    }
    set box [$inst getBBox]
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {double([$box yCenter]) / $dbu}]
    set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set pad [string map {IO_BOND_ "" \\[ [ \\] ]} [$inst getName]]
    set along [expr {$side in {west east} ? $y : $x}]
    lappend rows [list $side $along $pad $port $x $y]
  }
  set file [open $out/$::env(TOP)_pinout.csv w]
  puts $file "side,order,pad,port,bond_x_um,bond_y_um"
  foreach side {west north east south} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
      lassign $row side along pad port x y
      puts $file [format "%s,%d,%s,%s,%.2f,%.2f" $side [incr order] $pad $port $x $y]
    }
  }
  close $file
}
