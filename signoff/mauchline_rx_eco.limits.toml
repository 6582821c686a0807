# targets of the release 1.1 ECO on the layout of release 1.0

kind = "block"
kit = "ihp-sg13g2"

# no cell of 1.0 moves, goes or changes its size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# attempt a6 of run e01 added 6,151 cells and routed 6,850 nets anew by the ECO stages' own count;
# sign-off also counts start nets that the router's repair and antenna jumpers touched (2,175 in f07),
# and each bound leaves 10% over the sum
[[goal]]
figure = "cells_added"
max = 6800

[[goal]]
figure = "nets_rerouted"
max = 10000

# the filter's purpose: no report of a sidelobe in the bench
[[goal]]
figure = "bench_sidelobe_reports"
max = 0
