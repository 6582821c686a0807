set constraints [file dirname [info script]]

# memory test decode, test_mode 10
set_case_analysis 1 [get_ports {test_mode[1]}]
set_case_analysis 0 [get_ports {test_mode[0]}]
# scan flops and clock gates take functional data
set_case_analysis 0 [get_ports scan_en]

source $constraints/functional_clocks.sdc
source $constraints/common.sdc
source $constraints/functional_ports.sdc

# done and fail leave on the ring clock, bits 7:2 are held low
set_output_delay -clock clk_ring -max 45.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock clk_ring -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
