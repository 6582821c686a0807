set constraints [file dirname [info script]]

# scan decode, test_mode 01
set_case_analysis 0 [get_ports {test_mode[1]}]
set_case_analysis 1 [get_ports {test_mode[0]}]
# scan flops take functional data
set_case_analysis 0 [get_ports scan_en]

create_clock -name clk_core -period 8.333 [get_ports clk_core]

# every group passes the clk_core pulse of cycle 4n, so all four capture on one edge, and the sample
# and ring trees carry groups 0 and 1 through their clock muxes
foreach group {0 1 2 3} {
  create_generated_clock -name clk_scan_g$group -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 9} [get_pins u_core.u_test_control.u_group_gate$group.u_cell/GCLK]
}

source $constraints/common.sdc
source $constraints/scan_ports.sdc
