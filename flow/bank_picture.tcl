source [file dirname [info script]]/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(KIT)/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells of the start layout, and the flops that this release gates
set start_def [open $::env(ECO_START_DEF)]
while {[gets $start_def line] >= 0 && ![string match "END COMPONENTS*" $line]} {
  if {[regexp {^\s*- (\S+) \w+ \+} $line -> name]} {
    dict set start_cells $name 1
  }
}
close $start_def
set gated {}
set edits [open $::env(BANK_EDITS)]
while {[gets $edits line] >= 0} {
  if {[regexp {^flop (\S+) } $line -> name]} {
    dict set gated [string map {[ \\[ ] \\]} $name] 1
  }
}
close $edits

# a highlight fills at 100/255 opacity, so each cell goes into several groups to come out near solid:
# red for the new gates, their leaf buffers and feeders, orange for the flops they clock, violet for the
# other cells that this ECO added
gui::show {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && ![dict exists $gated $name]} {
      continue
    }
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isFiller]} {
      continue
    }
    if {[string match clkbuf_bank_* $name] || [string match clkbuf_feed_* $name]
        || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set groups {0 2 5}
    } elseif {[dict exists $gated $name]} {
      set groups {1 3 4 8}
    } else {
      set groups {7 9 14}
    }
    foreach group $groups {
      gui::highlight_inst $name $group
    }
  }
  save_image -resolution 2.0 $::env(PICTURE)
} false
