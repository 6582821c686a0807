# targets of the release 1.4 candidate, the tree with every patch of eco/

kind = "block"
kit = "ihp-sg13g2"

# the filter's purpose stays: no report of a sidelobe in the bench
[[goal]]
figure = "bench_sidelobe_reports"
max = 0

# release 1.3's goal stays. A fresh layout of release 1.3's RTL at the frozen outline drew 51.46 mW at
# the functional peak by sign-off's count; release 1.4 adds about 1,100 flops, nearly all behind clock
# gates that open only while a burst is refined, and about 4,000 cells of logic, which the estimate
# puts at 1 to 2 mW, so about 53 mW, with 2 mW of it kept as margin
[[goal]]
figure = "power_mw"
max = 55.0
