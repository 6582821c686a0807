=====================================
r08: balanced groups, every mode met
=====================================

The RTL of ``058ccad`` splits the lanes over the shift groups as the
specification's section Groups and chains gives them, and the stages now
hand extracted wires to the timer through a SPEF file and take the tree
builder's skew option from the tool layer. The run went through every
stage, the GDS and the hand-off in 5 min 25 s on 8 threads, with the core
ring moved inward as in r05.

The groups hold 2,487, 2,523, 2,573 and 2,564 flops, so each splits into
its own two chains and no chain crosses. The shift misses of r04 to r07 at
the scan ports are gone:

============== ======== ========== ======= =======
scene          setup    setup TNS  hold    hold TNS
============== ======== ========== ======= =======
func slow      0.835    0          0.292   0
func fast      5.094    0          0.071   0
shift slow     1.135    0          0.292   0
shift fast     5.354    0          0.071   0
capture slow   1.135    0          0.263   0
capture fast   5.669    0          0.066   0
============== ======== ========== ======= =======

=============================== ========= ========
target                          measured  limit
=============================== ========= ========
skew, worst domain or group     0.275 ns  0.6 ns
insertion from the clock pad    2.455 ns  3.5 ns
hold buffers                    3.32%     8%
chain lengths                   3.54%     5%
starting utilization            52.97%    53%
=============================== ========= ========

Global routing left 8 gcell edges over their adjusted capacity, all with
free tracks, and detailed routing no marker. The ECO round found no miss
and changed nothing. The mbist mode was not timed by the flow, which reads
func, shift and capture only. Sign-off, KLayout's DRC and LVS were not run
on this layout, and the metal density of Metal2 was still under its
minimum in the density runs of r07.
