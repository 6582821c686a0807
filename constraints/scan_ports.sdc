# tester timing in the shift frame counts from the clk_core edge at its pad, but a group clock's edge
# is taken at its gate output, which the pad and the tree up to the gate delay by about 1.1 ns at the
# slow corner. The input hold and output setup budgets carry 1.5 ns more, so that they hold at the pad.
set gate_latency 1.5

# each port against the group of the registers it meets: bits 2g and 2g + 1 of scan_in and scan_out
# belong to the chains of group g, the sample bus to group 0, and the ring and interrupt to group 1
set input_hold [expr {0.0 - $gate_latency}]
set_input_delay -clock clk_scan_g0 -max 13.0 [get_ports {scan_in[0] scan_in[1] smp_frame smp_data[*]}]
set_input_delay -clock clk_scan_g0 -min $input_hold [get_ports {scan_in[0] scan_in[1] smp_frame smp_data[*]}]
set_input_delay -clock clk_scan_g1 -max 13.0 [get_ports {scan_in[2] scan_in[3] ring_rx_frame ring_rx_data}]
set_input_delay -clock clk_scan_g1 -min $input_hold [get_ports {scan_in[2] scan_in[3] ring_rx_frame ring_rx_data}]
set_input_delay -clock clk_scan_g2 -max 13.0 [get_ports {scan_in[4] scan_in[5]}]
set_input_delay -clock clk_scan_g2 -min $input_hold [get_ports {scan_in[4] scan_in[5]}]
set_input_delay -clock clk_scan_g3 -max 13.0 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay -clock clk_scan_g3 -min $input_hold [get_ports {scan_in[6] scan_in[7]}]

set output_setup [expr {15.0 + $gate_latency}]
set_output_delay -clock clk_scan_g0 -max $output_setup [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock clk_scan_g0 -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock clk_scan_g1 -max $output_setup [get_ports {scan_out[2] scan_out[3] ring_tx_frame ring_tx_data irq}]
set_output_delay -clock clk_scan_g1 -min 0.0 [get_ports {scan_out[2] scan_out[3] ring_tx_frame ring_tx_data irq}]
set_output_delay -clock clk_scan_g2 -max $output_setup [get_ports {scan_out[4] scan_out[5]}]
set_output_delay -clock clk_scan_g2 -min 0.0 [get_ports {scan_out[4] scan_out[5]}]
set_output_delay -clock clk_scan_g3 -max $output_setup [get_ports {scan_out[6] scan_out[7]}]
set_output_delay -clock clk_scan_g3 -min 0.0 [get_ports {scan_out[6] scan_out[7]}]
