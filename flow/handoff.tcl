source [file dirname [info script]]/settings.tcl

setting HANDOFF_STEP corner
setting HANDOFF_CORNER slow_1p08V_125C
setting HANDOFF_MODES {func shift capture mbist}
setting CONSTRAINTS_DIR [file dirname $::env(SDC)]
setting TYPICAL_LIB_FILES [list \
  $::env(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  {*}[lmap macro $::env(SRAM_MACROS) {string cat $::env(KIT)/sg13g2_sram/lib/ ${macro}_typ_1p20V_25C.lib}]]
setting FAST_LIB_FILES [list \
  $::env(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $::env(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  {*}[lmap macro $::env(SRAM_MACROS) {string cat $::env(KIT)/sg13g2_sram/lib/ ${macro}_fast_1p32V_m55C.lib}]]
# the extraction rules hold one model, so the slow and fast parasitics scale its capacitance
# to the max and min RC corners that sign-off times the die at
setting HANDOFF_WIRE_SCALE {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
setting HANDOFF_REPORT_PATHS 10

set corner $::env(HANDOFF_CORNER)
set corner_libs [dict create slow_1p08V_125C $::env(LIB_FILES) typ_1p20V_25C $::env(TYPICAL_LIB_FILES) \
  fast_1p32V_m40C $::env(FAST_LIB_FILES)]
set libs [dict get $corner_libs $corner]
set out $::env(HANDOFF_DIR)
set top $::env(TOP)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(KIT)/sg13g2_sram/lef/$macro.lef
}

# one corner a session, so a view never mixes the libraries of two corners
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FROM_DB)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set ::clock_tree_built 1

switch $::env(HANDOFF_STEP) {
  corner {
    # parasitics of the corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $out/${top}_$corner.spef
    write_spef $spef.nominal
    set source [open $spef.nominal]
    set target [open $spef w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
        puts $target "*C_UNIT [expr {$value * [dict get $::env(HANDOFF_WIRE_SCALE) $corner]}] $unit"
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    file delete $spef.nominal
    read_spef $spef

    # the timing model is written from a copy of the constraints without the board driver, so that
    # no arc of the model can hold the driver's delay, which the board's own timing adds again
    set view_sdc $out/view_constraints_$corner
    file mkdir $view_sdc
    foreach file [glob $::env(CONSTRAINTS_DIR)/*.sdc] {
      set channel [open $file]
      set lines [split [read $channel] \n]
      close $channel
      set channel [open $view_sdc/[file tail $file] w]
      puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
      close $channel
    }
    read_sdc $view_sdc/func.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
    file delete -force $view_sdc
  }

  design {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    write_verilog $out/$top.v

    foreach mode $::env(HANDOFF_MODES) {
      read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
      write_sdc -mode $mode $out/${top}_$mode.sdc
    }

    # pad order and pinout: every pad and corner by side, with its cell, port or supply net,
    # and the centres of the pad cell and of its bond pad
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach inst [$block getInsts] {
      set cell [[$inst getMaster] getName]
      if {![string match sg13g2_IOPad* $cell] && $cell ne "sg13g2_Corner"} {
        continue
      }
      set box [$inst getBBox]
      set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set sides [lsort -stride 2 -index 1 -integer $gaps]
      set side [lindex $sides 0]
      set x [expr {double([$box xCenter]) / $dbu}]
      set y [expr {double([$box yCenter]) / $dbu}]
      set port ""
      set bond_x ""
      set bond_y ""
      if {$cell eq "sg13g2_Corner"} {
        set vertical [expr {$y > [$die yCenter] / $dbu ? "north" : "south"}]
        set side $vertical-[expr {$x > [$die xCenter] / $dbu ? "east" : "west"}]
      } else {
        set bond [$block findInst IO_BOND_[$inst getName]]
        if {$bond ne "NULL"} {
          set bond_box [$bond getBBox]
          set bond_x [format %.2f [expr {double([$bond_box xCenter]) / $dbu}]]
          set bond_y [format %.2f [expr {double([$bond_box yCenter]) / $dbu}]]
          set net [[$bond findITerm pad] getNet]
        } else {
          set net [[$inst findITerm pad] getNet]
        }
        if {$net ne "NULL"} {
          set port [$net getName]
          foreach bterm [$net getBTerms] {
            if {[$bterm getSigType] eq "SIGNAL"} {
              set port [$bterm getName]
            }
          }
        }
      }
      set along [expr {$side in {west east} ? $y : $x}]
      lappend rows [list $side $along [string map {\\ ""} [$inst getName]] $cell $port $x $y $bond_x $bond_y]
    }
    set file [open $out/${top}_pinout.csv w]
    puts $file "side,order,pad,cell,port,pad_x_um,pad_y_um,bond_x_um,bond_y_um"
    foreach side {west north east south north-west north-east south-east south-west} {
      set order 0
      foreach row [lsort -real -index 1 [lsearch -all -inline -exact -index 0 $rows $side]] {
        lassign $row side along pad cell port x y bond_x bond_y
        puts $file [format "%s,%d,%s,%s,%s,%.2f,%.2f,%s,%s" $side [incr order] $pad $cell $port $x $y $bond_x $bond_y]
      }
    }
    close $file
  }

  reports {
    foreach mode $::env(HANDOFF_MODES) {
      read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
    }
    read_spef -name $corner $::env(HANDOFF_REPORT_SPEF)
    foreach mode $::env(HANDOFF_MODES) {
      define_scene $mode -mode $mode -liberty $libs -spef $corner
    }
    foreach mode $::env(HANDOFF_MODES) {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set reports $out/reports
    file mkdir $reports

    # setup and hold of every mode
    set summary [open $reports/timing_${corner}_summary.rpt w]
    set layout_def [file rootname $::env(FROM_DB)].def
    puts $summary "database $::env(FROM_DB)"
    puts $summary "layout $layout_def, sha256 [lindex [exec sha256sum $layout_def] 0]"
    puts $summary "parasitics $::env(HANDOFF_REPORT_SPEF)"
    puts $summary "corner $corner"
    puts $summary [format "%-8s %9s %9s %7s %9s %9s %7s" mode setup tns failing hold tns failing]
    foreach mode $::env(HANDOFF_MODES) {
      set figures {}
      foreach delay {max min} {
        lappend figures [sta::worst_slack -$delay -scene $mode] [sta::total_negative_slack -$delay -scene $mode] \
          [llength [sta::find_timing_paths -path_delay $delay -scenes $mode -slack_max 0.0 \
            -group_path_count 1000000 -endpoint_path_count 1]]
      }
      puts $summary [format "%-8s %9.3f %9.3f %7d %9.3f %9.3f %7d" $mode {*}$figures]
    }
    close $summary

    # worst paths of every clock group
    foreach mode $::env(HANDOFF_MODES) {
      set paths $reports/timing_${mode}_${corner}_paths.rpt
      file delete $paths
      foreach delay {max min} {
        report_checks -scenes $mode -path_delay $delay -group_path_count $::env(HANDOFF_REPORT_PATHS) \
          -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths
      }
    }

    # port budgets: the delays that the mode sets at each port, the worst slack through it, and at an
    # output the latest and earliest arrival after the launching clock edge
    foreach mode $::env(HANDOFF_MODES) {
      set_mode $mode
      write_sdc -mode $mode $reports/$mode.sdc
      set channel [open $reports/$mode.sdc]
      set budgets {}
      foreach line [split [read $channel] \n] {
        if {[regexp {^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*)\[get_ports \{([^\}]+)\}\]} \
            $line -> value clock options port]} {
          dict set budgets $port clock $clock
          foreach bound {max min} {
            if {[string match *-$bound* $options] || ![regexp -- {-max|-min} $options]} {
              dict set budgets $port $bound [format %.3f $value]
            }
          }
        }
      }
      close $channel
      file delete $reports/$mode.sdc

      set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
      set ports [open $reports/timing_${mode}_${corner}_ports.rpt w]
      puts $ports [format "%-16s %-6s %-12s %8s %8s %9s %9s %9s %9s" port dir clock max min setup hold latest earliest]
      foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
        if {$port in $clock_ports} {
          continue
        }
        set direction [get_property [get_ports $port] direction]
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        set row [list $port $direction]
        foreach key {clock max min} {
          if {[dict exists $budgets $port $key]} {
            lappend row [dict get $budgets $port $key]
          } else {
            lappend row --
          }
        }
        set arrivals {}
        foreach delay {max min} {
          set ends [sta::find_timing_paths $through [get_ports $port] -path_delay $delay -scenes $mode -group_path_count 1]
          if {[llength $ends]} {
            set end [lindex $ends 0]
            lappend row [format %.3f [get_property $end slack]]
            set launch [get_property $end startpoint_clock]
            if {$direction eq "output" && $launch ne ""} {
              set edge [expr {[lindex [$launch waveform] 0] * 1e9}]
              lappend arrivals [format %.3f [expr {[get_property $end arrival] - $edge}]]
            } else {
              lappend arrivals --
            }
          } else {
            lappend row --
            lappend arrivals --
          }
        }
        puts $ports [format "%-16s %-6s %-12s %8s %8s %9s %9s %9s %9s" {*}$row {*}$arrivals]
      }
      close $ports
    }

    # settle time of the mode pins, from the pad to their last timed load, measured in shift with
    # their case analysis taken off one after the other, so this step comes last
    set_mode shift
    set settle [open $reports/timing_${corner}_mode_pins.rpt w]
    foreach pin {scan_en test_mode[0] test_mode[1]} {
      unset_case_analysis [get_ports $pin]
      set latest {}
      foreach end [sta::find_timing_paths -from [get_ports $pin] -unconstrained -path_delay max -scenes shift \
          -group_path_count 1000000 -endpoint_path_count 1] {
        lappend latest [list [get_property $end arrival] [get_full_name [get_property $end endpoint]]]
      }
      lassign [lindex [lsort -real -decreasing -index 0 $latest] 0] arrival endpoint
      puts $settle [format "%-14s %8.3f ns to %s, %d endpoints" $pin $arrival $endpoint [llength $latest]]
    }
    close $settle
  }

  default {
    error "unknown hand-off step $::env(HANDOFF_STEP): corner, design or reports"
  }
}
