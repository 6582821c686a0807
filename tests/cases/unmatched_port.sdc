create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_sample -period 50 [get_ports clk_sample]
create_clock -name clk_ring -period 100 [get_ports clk_ring]
set_clock_groups -asynchronous -group clk_core -group clk_sample -group clk_ring
set_input_delay 2 -clock clk_sample [get_ports {smp_frame smp_data*}]
set_input_delay 0 -clock clk_ring [get_ports {ring_rx_frame ring_rx_data}]
set_input_delay 0 -clock clk_core [get_ports {rst_n scan_in* scan_en test_mode*}]
set_output_delay 45 -clock clk_ring [get_ports {ring_tx_frame ring_tx_data irq scan_out*}]
set_false_path -from [get_ports ring_rx_strobe]
