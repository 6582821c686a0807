source [file dirname [info script]]/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(KIT)/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells of the start layout
set start_def [open $::env(ECO_START_DEF)]
while {[gets $start_def line] >= 0 && ![string match "END COMPONENTS*" $line]} {
  if {[regexp {^\s*- (\S+) \w+ \+} $line -> name]} {
    dict set start_cells $name 1
  }
}
close $start_def

# highlights need the gui; picture.tcl runs without it, where set_display_controls
# is ignored, so the display stays at its defaults here too
# a highlight fills at 100/255 opacity, so each cell goes into several groups to come
# out near solid: red for the places' gates and their branches, orange for the rest of
# the filter, violet for the other cells that this ECO added
gui::show {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_gate_* $name] || [string match u_core.u_report_filter.gen_place*.u_gate.u_cell $name]} {
      set groups {0 2 5}
    } elseif {[string match u_core.u_report_filter* $name]} {
      set groups {1 3 4 8}
    } elseif {![dict exists $start_cells $name] && ![[$inst getMaster] isFiller]} {
      set groups {7 9 14}
    } else {
      continue
    }
    foreach group $groups {
      gui::highlight_inst $name $group
    }
  }
  save_image -resolution 2.0 $::env(PICTURE)
} false
