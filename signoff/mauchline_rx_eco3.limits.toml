# targets of the release 1.3 ECO on the layout of release 1.2

kind = "block"
kit = "ihp-sg13g2"

# no cell of 1.0, 1.1 or 1.2 moves or changes its size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# attempt a6 of run record e03 as first built, the first that sign-off counted (run s01): 1,993 cells
# removed, 1,573 added and 5,629 nets rerouted, the router's moved neighbours among them; each bound
# leaves 10% over
[[goal]]
figure = "cells_removed"
max = 2192

[[goal]]
figure = "cells_added"
max = 1730

[[goal]]
figure = "nets_rerouted"
max = 6192

# the filter's purpose stays: no report of a sidelobe in the bench
[[goal]]
figure = "bench_sidelobe_reports"
max = 0

# the functional peak of 1.2 (57.43 mW in f09) less the gated sets' idle clock pins (about 4.1 mW by
# sign-off's count, of which the enables' duty keeps about 0.1 mW) and plus about 30 gates with their
# tree wire (about 0.5 mW), about 54.0 mW, with about 1 mW of that estimate kept as margin
[[goal]]
figure = "power_mw"
max = 55.0
