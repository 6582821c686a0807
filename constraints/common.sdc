set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board, with 10 pF in the library's unit
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# rst_n asserts every domain reset at once and is released through the reset synchronizers,
# so it is bounded to one core period and has no removal check
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
