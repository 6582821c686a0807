set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(FILTER_DIR)

set_thread_count $::env(THREADS)

# libraries and rules as in tools/synth.tcl, so that the filter's cells and names match the rest of the netlist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_dummy.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# pads would serve as buffers, scan twins are swapped in by the layout
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# the rtl check of sign-off pairs registers by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top report_filter {*}$::env(FILTER_RTL)
link_design report_filter

# the filter alone has no constraints of its own: every group clock at the core period
synthesize -period $::env(FILTER_PERIOD) -stages $out/stages
report_results
write_netlist $out/report_filter.v
