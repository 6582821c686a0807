# targets of the release 1.2 ECO on the layout of release 1.1

kind = "block"
kit = "ihp-sg13g2"

# no cell of 1.0 or 1.1 moves or changes its size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# attempt a1 of run record e02, by sign-off's count: 2,089 cells removed, 419 added and 3,907 nets
# rerouted, the removed cells' nets among them; each bound leaves 10% over
[[goal]]
figure = "cells_removed"
max = 2298

[[goal]]
figure = "cells_added"
max = 461

[[goal]]
figure = "nets_rerouted"
max = 4298

# the filter's purpose stays: no report of a sidelobe in the bench
[[goal]]
figure = "bench_sidelobe_reports"
max = 0

# the functional peak of 1.1 (62.25 mW in f08) less the places' idle clock pins (about 2.2 mW) and the
# branch below them (about 1 mW), with about 1 mW of that estimate kept as margin
[[goal]]
figure = "power_mw"
max = 60.0
