set constraints [file dirname [info script]]

# functional decode, test_mode 00
set_case_analysis 0 [get_ports {test_mode[1]}]
set_case_analysis 0 [get_ports {test_mode[0]}]
# scan flops and clock gates take functional data
set_case_analysis 0 [get_ports scan_en]

source $constraints/functional_clocks.sdc
source $constraints/common.sdc
source $constraints/functional_ports.sdc
