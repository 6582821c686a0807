==========================================
r09: all four modes, denser metal fill
==========================================

The flow now times the ``mbist`` mode too, in eight scenes, and the GDS
step fills Metal1 and Metal2 with large squares and strip-aligned bars. The
RTL of ``6d76471`` went through every stage, the GDS and the hand-off in
6 min 44 s on 8 threads, with the core ring moved inward as in r05.

============== ======== ========== ======= =======
scene          setup    setup TNS  hold    hold TNS
============== ======== ========== ======= =======
func slow      0.902    0          0.178   0
func fast      5.054    0          0.051   0
shift slow     1.382    0          0.178   0
shift fast     5.231    0          0.051   0
capture slow   2.589    0          0.178   0
capture fast   5.961    0          0.051   0
mbist slow     0.902    0          0.178   0
mbist fast     5.054    0          0.051   0
============== ======== ========== ======= =======

=============================== ========= ========
target                          measured  limit
=============================== ========= ========
skew, worst domain or group     0.301 ns  0.6 ns
insertion from the clock pad    2.652 ns  3.5 ns
hold buffers                    3.44%     8%
chain lengths                   3.54%     5%
starting utilization            52.97%    53%
=============================== ========= ========

Global routing left 5 gcell edges over their adjusted capacity, all with
free tracks, detailed routing no marker and the antenna check nothing. The
ECO round found no miss.

Metal2 density was the open fill figure. In the core, routing covers 5% of
the area on Metal2, but the keep-out of 0.45 µm around its wires and the
landing pads of the Via1 cuts at every cell pin leaves the free area in
small pieces. The share of the die on Metal2, measured by KLayout on the merged layout
(without the seal ring, so a little above the deck's figure) and by the
kit's density deck:

================================================== ======== ========
Metal2 fill                                        KLayout  deck
================================================== ======== ========
2 µm squares at 3 µm and 1 µm squares at 2 µm,     n/a      23.8%
0.5 µm clearance (r07)
the same at 0.6 µm spacing                         28.7%    26.8%
2 µm squares, then strip-aligned 1 x 2 µm bars,    29.9%    n/a
0.45 µm
4.5 and 2 µm squares, then the bars                32.0%    n/a
4.5 µm squares, then 2 x 8, 1 x 8 and 1 x 2 µm     32.7%    33.3%
bars (r09)
================================================== ======== ========

The minimum is 35%. The deck also found one 800 µm window under 25% on
Metal2, six on Metal3 and two on Metal4, where Metal3 to Metal5 still had
the sparser fill of r07 (2 µm squares 1 µm apart). All other density rules
passed: Activ 37.5%, GatPoly 16.2%, Metal1 43.0%, Metal3 42.1%, Metal4
44.0%, Metal5 44.5%, TopMetal1 46.3% and TopMetal2 37.7%.
