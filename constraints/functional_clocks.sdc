create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_sample -period 50.0 [get_ports clk_sample]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]

# the three clocks are asynchronous. Every functional path between them ends in a two-flop synchronizer,
# or in data that a synchronized toggle or Gray pointer qualifies, and the scan chain links between them
# carry nothing while scan_en is low, so each is bounded to one core period with no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_sample clk_ring}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks {clk_core clk_ring}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_sample}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_sample clk_ring}]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks {clk_core clk_ring}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_sample}]
