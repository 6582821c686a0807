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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the new gates, and their branches: every net from a gate's output down through the buffers
# that this ECO added, to the flops
set gates {}
set branch_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  lappend gates $inst
  set todo {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
    }
  }
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $branch_nets [$net getName]]} {
      continue
    }
    dict set branch_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $start_cells [$load getName]]
          || ![[$load getMaster] isCoreAutoPlaceable] || [[$load getMaster] getType] ne "CORE"} {
        continue
      }
      if {[string match "sg13g2_buf*" [[$load getMaster] getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
}
puts "picture: [llength $gates] gates, [dict size $branch_nets] branch nets, [dict size $gated] gated flops"

proc centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# the marks as ImageMagick drawing primitives in the picture's pixels: a line from each branch net's driver
# to each of its loads, and a ring round each gate
proc marks {area resolution width radius gates branch_nets block dbu} {
  lassign $area x0 y0 x1 y1
  set draw "fill none stroke yellow stroke-width $width"
  foreach name [dict keys $branch_nets] {
    set net [$block findNet $name]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [centre [$iterm getInst] $dbu]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [centre [$iterm getInst] $dbu]
      }
    }
    if {$driver eq ""} {
      error "picture: branch net $name has no driver"
    }
    foreach load $loads {
      append draw [format " line %.1f,%.1f %.1f,%.1f" [expr {([lindex $driver 0] - $x0) / $resolution}] \
        [expr {($y1 - [lindex $driver 1]) / $resolution}] [expr {([lindex $load 0] - $x0) / $resolution}] \
        [expr {($y1 - [lindex $load 1]) / $resolution}]]
    }
  }
  append draw " stroke white stroke-width [expr {$width + 1}]"
  foreach inst $gates {
    lassign [centre $inst $dbu] x y
    set px [expr {($x - $x0) / $resolution}]
    set py [expr {($y1 - $y) / $resolution}]
    append draw [format " circle %.1f,%.1f %.1f,%.1f" $px $py [expr {$px + $radius}] $py]
  }
  return $draw
}

set die [$block getDieArea]
set die_area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
  [expr {[$die yMax] / $dbu}]]
# the part of the core that holds the gates, with 60 um round them, at four times the scale
set xs {}
set ys {}
foreach inst $gates {
  lassign [centre $inst $dbu] x y
  lappend xs $x
  lappend ys $y
}
if {[llength $gates] == 0} {
  error "picture: no new clock gate in the layout"
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set gate_area [list [expr {[lindex $xs 0] - 60}] [expr {[lindex $ys 0] - 60}] [expr {[lindex $xs end] + 60}] \
  [expr {[lindex $ys end] + 60}]]
set gate_picture [file rootname $::env(PICTURE)]_gates.png

# a highlight fills at 100/255 opacity, so each cell goes into several groups to come out near solid:
# orange for the flops that the gates clock, violet for the other cells that this ECO added (leaf and hold
# buffers, copied logic); the bond pads' top metal and the supply nets are left out, so that cells and
# signal routing show
gui::show {
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && ![dict exists $gated $name]} {
      continue
    }
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isFiller]} {
      continue
    }
    if {[dict exists $gated $name]} {
      set groups {1 3 4 8}
    } else {
      set groups {7 9 14}
    }
    foreach group $groups {
      gui::highlight_inst $name $group
    }
  }
  save_image -area $die_area -resolution 2.0 $::env(PICTURE)
  save_image -area $gate_area -resolution 0.5 $gate_picture
} false

# the gates and their branches drawn over both pictures
exec convert $::env(PICTURE) -draw [marks $die_area 2.0 2 8 $gates $branch_nets $block $dbu] $::env(PICTURE)
exec convert $gate_picture -draw [marks $gate_area 0.5 2 14 $gates $branch_nets $block $dbu] $gate_picture
puts "picture: marks drawn on $::env(PICTURE) and $gate_picture"
