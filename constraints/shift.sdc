set constraints [file dirname [info script]]

# scan decode, test_mode 01
set_case_analysis 0 [get_ports {test_mode[1]}]
set_case_analysis 1 [get_ports {test_mode[0]}]
# scan flops shift, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

create_clock -name clk_core -period 8.333 [get_ports clk_core]

# group g passes the clk_core pulse of cycle 4n + g, one core period after group g - 1, and the
# sample and ring trees carry groups 0 and 1 through their clock muxes
foreach group {0 1 2 3} {
  set rise [expr {2 * $group + 1}]
  create_generated_clock -name clk_scan_g$group -source [get_ports clk_core] -master_clock clk_core \
    -edges [list $rise [expr {$rise + 1}] [expr {$rise + 8}]] \
    [get_pins u_core.u_test_control.u_group_gate$group.u_cell/GCLK]
}

source $constraints/common.sdc
source $constraints/scan_ports.sdc
