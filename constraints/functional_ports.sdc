# sample bus
set_input_delay -clock clk_sample -max 22.0 [get_ports {smp_frame smp_data[*]}]
set_input_delay -clock clk_sample -min 2.0 [get_ports {smp_frame smp_data[*]}]

# ring and interrupt
set_input_delay -clock clk_ring -max 40.0 [get_ports {ring_rx_frame ring_rx_data}]
set_input_delay -clock clk_ring -min 0.0 [get_ports {ring_rx_frame ring_rx_data}]
set_output_delay -clock clk_ring -max 45.0 [get_ports {ring_tx_frame ring_tx_data irq}]
set_output_delay -clock clk_ring -min 0.0 [get_ports {ring_tx_frame ring_tx_data irq}]
