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

# the first attempt's figures with 10% over (set below once measured)
[[goal]]
figure = "cells_removed"
max = 2300

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"
max = 4000

# the filter's purpose stays: no report of a sidelobe in the bench
[[goal]]
figure = "bench_sidelobe_reports"
max = 0

# the functional peak without the places' idle clock pins and the earlier branch
[[goal]]
figure = "power_mw"
max = 60.0
