# Mauchline-RX, the whole padded die, signed off flat

kind = "block"
kit = "ihp-sg13g2"

# planned 32,000 cells; the ceiling is twice that
cells = 64000

[limits]
# 2% per rail at 1.25 times each workload's power; static drop scales with current
ir_drop_pct = 1.6

# signal wiring stays on Metal1 to Metal5, which the project's own layer check measures, because the
# routing check counts the die's signal ports, whose bond pads are TopMetal2 by construction

[decks]
density = true

[timing]
# every crossing and asynchronous input within one core period
max_delay_ns = 8.333

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_sample"]
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# the four staggered shift groups, one core pulse in four
[[timing.clock]]
name = ["clk_scan_g*"]
modes = ["shift", "capture"]
period_ns = 33.333
uncertainty_ns = [0.05, 0.25]

# ports

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"
load_ff = 10000

[[timing.port]]
name = ["smp_frame", "smp_data"]
modes = ["func", "mbist"]
input_ns = [2.0, 22.0]
against = "pin"

[[timing.port]]
name = ["ring_rx_frame", "ring_rx_data"]
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["ring_tx_frame", "ring_tx_data", "irq"]
modes = ["func", "mbist"]
output_ns = [0.0, 45.0]
against = "pin"

# mbist done and fail leave on the ring clock
[[timing.port]]
name = ["scan_out"]
modes = ["mbist"]
output_ns = [0.0, 45.0]
against = "pin"

# the tester's timing in shift and capture, of the 33 ns shift period
[[timing.port]]
name = ["scan_in", "smp_frame", "smp_data", "ring_rx_frame", "ring_rx_data"]
modes = ["shift", "capture"]
input_ns = [0.0, 13.0]
against = "pin"

[[timing.port]]
name = ["scan_out", "ring_tx_frame", "ring_tx_data", "irq"]
modes = ["shift", "capture"]
output_ns = [0.0, 15.0]
against = "pin"

[[goal]]
figure = "bench_hypothesis_cycles"
max = 256

# the outline that 53% starting utilization gives at RTL freeze (2,533 x 2,540 um)
[[goal]]
figure = "die_area_um2"
max = 6440000
