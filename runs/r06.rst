=============================================
r06: full run with a clean route and hand-off
=============================================

The RTL of ``2682331`` went through every stage, the GDS and the hand-off
views in 5 min 29 s on 8 threads, with the core ring moved inward as in r05
(``PDN_RING_OFFSET=3.5`` on make's command line). Taking the cell outlines
as the keep-out of the active and poly fill, in place of the flattened
device layers, cut the GDS step from about 7 to under 3 minutes.

============== ======== ========== ======= =======
scene          setup    setup TNS  hold    hold TNS
============== ======== ========== ======= =======
func slow      0.764    0          0.146   0
func fast      5.061    0          0.042   0
shift slow     -15.821  -43.573    0.146   0
shift fast     -11.661  -31.116    0.042   0
capture slow   2.458    0          0.146   0
capture fast   5.902    0          0.042   0
============== ======== ========== ======= =======

=============================== ========= ========
target                          measured  limit
=============================== ========= ========
skew, worst domain or group     0.374 ns  0.6 ns
insertion from the clock pad    2.757 ns  3.5 ns
hold buffers                    3.02%     8%
chain lengths                   0.07%     5%
starting utilization            52.99%    53%
=============================== ========= ========

Global routing ended with 28 gcell edges over their adjusted capacity, all
with free tracks, and detailed routing with no marker. The ECO round and
the final check found no antenna violation.

Before the ECO, three SRAM inputs broke their 0.6 ns slew limit on the
extracted wires, although the estimates after the tree had met it::

  u_core.u_raw_buffer.gen_macro[2].u_sram.u_macro/A_BIST_REN    0.60    0.77   -0.18 (VIOLATED)
  u_core.u_raw_buffer.gen_macro[3].u_sram.u_macro/A_ADDR[2]    0.60    0.66   -0.06 (VIOLATED)

Repair after the tree now keeps 20% of every slew limit in hand
(``SLEW_MARGIN``), and the ECO round reports the limits it leaves. The
shift misses are those of r04. Sign-off, KLayout's DRC and LVS were not
run on this layout.
