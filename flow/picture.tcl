source [file dirname [info script]]/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(KIT)/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
save_image -resolution 2.0 $::env(PICTURE)
