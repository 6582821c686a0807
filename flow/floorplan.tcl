source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/pads.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc units {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# areas from the netlist, with each flop counted as its scan twin
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set lane_area 0.0
set replicas {}
set raw_banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch -glob [$master getName] {
      *_256x64_* { lappend replicas $inst }
      *_512x32_* { lappend raw_banks $inst }
    }
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match $::env(LANE_PATTERN) [$inst getName]]} {
      set lane_area [expr {$lane_area + $area}]
    }
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"
        && ![string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
      set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
  }
}
set replicas [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $replicas]
set raw_banks [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $raw_banks]

# square core for the starting utilization
set keepout $::env(KEEPOUT_SIZE)
set side [expr {sqrt(($cell_area + $scan_area + $macro_area) / $::env(CORE_UTILIZATION) + $keepout * $keepout)}]

# floors: the replica pair with its channel, and the longest pad side
set halo $::env(MACRO_HALO)
if {[llength $replicas]} {
  set replica_width [microns [[[lindex $replicas 0] getMaster] getWidth]]
  set replica_height [microns [[[lindex $replicas 0] getMaster] getHeight]]
  set side [expr {max($side, 2 * $replica_width + $::env(REPLICA_CHANNEL_MIN))}]
}
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set pad_width [microns [[$db findMaster sg13g2_IOPadIn] getWidth]]
set longest_side [tcl::mathfunc::max [llength $west] [llength $east] [llength $north] [llength $south]]
set margin [expr {$io_offset + $::env(IO_LENGTH) + $::env(CORE_RING_SPACE)}]
set side [expr {max($side, $longest_side * $pad_width + 2 * ($io_offset + $::env(IO_LENGTH)) - 2 * $margin)}]

# core and die on the grid of sites and rows, which the tracks share
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
# the outline frozen with the RTL: a fixed core, so that a small netlist change
# cannot move the die; the sizing above only reports what the netlist would ask for,
# and the floorplan check holds the starting utilization that results
set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
puts [format "core from the netlist %.3f um square, frozen core %.3f x %.3f um" $side $core_width $core_height]
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# the database escapes the brackets of generate blocks
foreach {row names} [list IO_WEST $west IO_EAST $east IO_NORTH $north IO_SOUTH $south] {
  place_pads -row $row {*}[lmap name $names {string map {[ \\[ ] \\]} $name}]
}

# corner cells carry no logic, so the floorplan adds them
place_corners sg13g2_Corner

# fillers close every gap, so no supply pad abuts another pad
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] {*}$pads
remove_io_rows

# replica pair flush on the south edge, mirrored so the pins face the lane band
if {[llength $replicas]} {
  set east_x [snap [expr {$core_x1 - $replica_width}] $site_width]
  place_macro -macro_name [[lindex $replicas 0] getName] -location [list $core_x0 $core_y0] -orientation MX -exact
  place_macro -macro_name [[lindex $replicas 1] getName] -location [list $east_x $core_y0] -orientation MX -exact
  set band_bottom [expr {$core_y0 + $replica_height + $halo}]
} else {
  set band_bottom $core_y0
}

# raw buffer pairs in the north-west, bank A on top facing down, bank B below facing up
if {[llength $raw_banks]} {
  set raw_width [microns [[[lindex $raw_banks 0] getMaster] getWidth]]
  set raw_height [microns [[[lindex $raw_banks 0] getMaster] getHeight]]
  set pair_height [expr {2 * $raw_height + $::env(RAW_PAIR_CHANNEL)}]
  set pairs [expr {([llength $raw_banks] + 1) / 2}]
  set columns 2
  set rows [expr {($pairs + $columns - 1) / $columns}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set column [expr {$pair / $rows}]
    set row [expr {$pair % $rows}]
    set x [snap [expr {$core_x0 + $column * ($raw_width + $::env(RAW_COLUMN_GAP))}] $site_width]
    set top [expr {$core_y1 - $row * ($pair_height + $::env(RAW_PAIR_GAP))}]
    set y_a [expr {$core_y0 + [snap [expr {$top - $raw_height - $core_y0}] $row_height]}]
    set y_b [expr {$core_y0 + [snap [expr {$y_a - $::env(RAW_PAIR_CHANNEL) - $raw_height - $core_y0}] $row_height]}]
    place_macro -macro_name [[lindex $raw_banks [expr {2 * $pair}]] getName] -location [list $x $y_a] -orientation R0 -exact
    if {2 * $pair + 1 < [llength $raw_banks]} {
      place_macro -macro_name [[lindex $raw_banks [expr {2 * $pair + 1}]] getName] -location [list $x $y_b] -orientation MX -exact
    }
  }
  set raw_bottom [expr {$y_b - $halo}]
  set band_height [expr {$lane_area / ($::env(LANE_DENSITY) * $core_width)}]
  puts [format "lane band: %.0f um needed, %.0f um free below the raw buffers" $band_height [expr {$raw_bottom - $band_bottom}]]
}

# macros: R0 or MX, inside the core, on the grid, apart from each other and from the keep-out
set keepout_box [list [expr {$core_x1 - $keepout}] [expr {$core_y1 - $keepout}] $core_x1 $core_y1]
set macros [concat $replicas $raw_banks]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set outline [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[$inst getOrient] ni {R0 MX}} {
    error "macro $name: orientation [$inst getOrient], only R0 and MX are allowed"
  }
  lassign $outline x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    error "macro $name: $outline leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "macro $name: $outline is off the manufacturing grid"
  }
  lassign $keepout_box k0 l0 k1 l1
  if {$x0 < $k1 && $x1 > $k0 && $y0 < $l1 && $y1 > $l0} {
    error "macro $name: $outline enters the keep-out"
  }
  $inst setPlacementStatus FIRM
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
      error "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# halos, and rows cut around them
foreach inst $macros {
  odb::dbBox_create $inst [units $halo] [units $halo] [units $halo] [units $halo]
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(MIN_ROW_LENGTH)

# keep-out for the process monitor: no rows, no cells, no signal wires
lassign $keepout_box k0 l0 k1 l1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $l1 && [microns [$box yMax]] > $l0 && [microns [$box xMax]] > $k0} {
    set sites [expr {([units $k0] - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites * $site_width >= $::env(MIN_ROW_LENGTH)} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}
odb::dbBlockage_create $block [units $k0] [units $l0] [units $k1] [units $l1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] [units $k0] [units $l0] [units $k1] [units $l1]
}

set utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height - $keepout * $keepout)}]
set figures [open $::env(LAYOUT_DIR)/floorplan.txt w]
foreach {name value} [list \
    cell_area_um2 $cell_area scan_area_um2 $scan_area macro_area_um2 $macro_area lane_area_um2 $lane_area \
    sized_side_um $side core_width_um $core_width core_height_um $core_height \
    die_width_um $die_width die_height_um $die_height \
    core_x_um $core_x0 core_y_um $core_y0 replica_macros [llength $replicas] raw_macros [llength $raw_banks] \
    utilization $utilization] {
  puts $figures "$name [format %.4f $value]"
  puts [format "%-16s %.3f" $name $value]
}
close $figures

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
