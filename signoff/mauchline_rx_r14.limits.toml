# targets of the release 1.4 ECO on the layout of release 1.3

kind = "block"
kit = "ihp-sg13g2"

# no cell of 1.0 to 1.3 that the ECO keeps moves or changes its size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the filter's purpose stays: no report of a sidelobe in the bench
[[goal]]
figure = "bench_sidelobe_reports"
max = 0

# release 1.3's goal stays. Its ECO drew 53.94 mW at the functional peak by sign-off's count; release 1.4
# adds about 800 flops, nearly all behind clock gates that open only while a burst is refined, which the
# estimate puts at about 1 mW, so about 55 mW with no margin kept
[[goal]]
figure = "power_mw"
max = 55.0
