===========================================
d01: dilations per code from the cell count
===========================================

The sizing rule fixes DILATIONS once, after the first synthesis of the
full RTL, at the value in 12 to 20 whose cell count comes nearest 32,000.
The whole die was synthesized at three values from the same sources
(commit f925192 with DILATIONS edited in a scratch copy), with the flow's
synthesis script at the slow corner. Cells exclude buffers, pads and
macros, as the flow counts them.

============ ======== ============ ==============
DILATIONS    lanes    cells        cell area um2
============ ======== ============ ==============
12           48       37,030       759,705
14           56       39,423       809,972
16           64       41,994       859,564
============ ======== ============ ==============

Each dilation adds four lanes and about 1,240 cells, so the lanes are
about 310 cells each, and the rest of the die is about 22,100 cells. No
allowed value reaches 32,000: even at 12 the count is 16% over the
estimate, mostly from the refinement unit (7,700 cells), the peak detector
(5,700) and the control unit with its 1,024-flop report queue (3,400).
DILATIONS is set to 12, the nearest. Twelve dilations keep two replica
macros, the second half used, and make the dilation step
1.2% / 11 = 0.109%. No function was cut or added to move the count.
