proc setting {name value} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# kit
setting KIT $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
setting TECH_LEF $::env(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
setting SC_LEF $::env(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
setting IO_LEF $::env(KIT)/sg13g2_io/lef/sg13g2_io.lef
setting BONDPAD_LEF $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
setting SRAM_MACROS {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
setting LIB_FILES [list \
  $::env(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  {*}[lmap macro $::env(SRAM_MACROS) {string cat $::env(KIT)/sg13g2_sram/lib/ ${macro}_slow_1p08V_125C.lib}]]
setting RCX_RULES $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
setting SET_RC_TCL $::env(PLATFORM_DIR)/setRC.tcl
setting DONT_USE_CELLS {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dl* sg13g2_decap*}
setting PLACE_SITE CoreSite

# floorplan
setting CORE_UTILIZATION 0.53
# frozen outline: the core that 53% starting utilization gave at the RTL freeze, on the
# site (0.48 um) and row (3.78 um) grid; die 2,533.44 x 2,540.16 um with the pad ring
setting CORE_WIDTH 1859.52
setting CORE_HEIGHT 1859.76
setting KEEPOUT_SIZE 400.0
setting IO_BONDPAD_SIZE 70.0
setting IO_BONDPAD_NAME bondpad_70x70
setting IO_SEALRING_OFFSET 70.0
setting IO_LENGTH 180.0
setting CORE_RING_SPACE 16.5
setting IO_FILLER_CELLS {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
setting MACRO_HALO 20.0
setting REPLICA_CHANNEL_MIN 120.0
setting RAW_PAIR_CHANNEL 100.0
setting RAW_COLUMN_GAP 40.0
setting RAW_PAIR_GAP 40.0
setting MIN_ROW_LENGTH 20.0
setting LANE_PATTERN {*u_correlator*gen_lane*}
setting LANE_DENSITY 0.60

# scan
setting SCAN_EXCLUDE {*u_test_control*stagger*}
setting SCAN_ENABLE_PAD u_pad_scan_en.u_cell

# power grid
setting PDN_RING_WIDTH 5.0
setting PDN_RING_SPACING 2.0
# 3.5 um keeps the core ring's outer via stacks one cut space clear of the east pads' supply vias (rules M2.b, M3.b at 4.5 um)
setting PDN_RING_OFFSET 3.5
setting PDN_RAIL_WIDTH 0.44
setting PDN_STRAP_WIDTH 5.0
setting PDN_STRAP_PITCH 75.6
setting PDN_STRAP_OFFSET 13.6
setting PDN_SRAM_STRAP_WIDTH 2.0
setting PDN_SRAM_STRAP_PITCH 20.0
setting PDN_SRAM_STRAP_OFFSET 5.0
setting SRAM_POWER_PINS {VDD! VDDARRAY!}
setting SRAM_GROUND_PINS {VSS!}

# routing
setting MIN_ROUTING_LAYER Metal1
setting MAX_ROUTING_LAYER Metal5
setting ROUTING_LAYER_ADJUSTMENTS {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# placement
setting PLACE_DENSITY 0.60
setting TIMING_DERATE 0.05
setting SETUP_UNCERTAINTY 0.25
setting WNS_TARGET -0.42
setting REPORT_PATHS 20
