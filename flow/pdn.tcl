source [file dirname [info script]]/open.tcl

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
foreach pin $::env(SRAM_POWER_PINS) {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern "^[string map {! \\!} $pin]\$" -power
}
foreach pin $::env(SRAM_GROUND_PINS) {
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern "^[string map {! \\!} $pin]\$" -ground
}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, TopMetal straps and a ring joined to the core supply pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) \
  -spacings $::env(PDN_RING_SPACING) -core_offsets $::env(PDN_RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
  -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
  -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram grid: Metal5 straps across the Metal4 supply pins, up to TopMetal1
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_STRAP_WIDTH) -pitch $::env(PDN_SRAM_STRAP_PITCH) \
  -offset $::env(PDN_SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on a net, and every net of the grid in one piece
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "[llength $open_pins] supply pins are on no net, such as [lrange $open_pins 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(LAYOUT_DIR)/grid_$net.rpt
}

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
