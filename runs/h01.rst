=================================
h01: hand-off gaps of release 1.1
=================================

The closing run f07 of release 1.1 left two figures of the hand-off
unexplained: its timing reports read +0.662 ns of setup at the slow corner
(functional mode) where sign-off read +0.893 ns, on another path, and
+0.050 ns of hold at the fast corner against +0.072 ns; and sign-off
counted 8,994 nets with new wiring where the ECO stages listed 6,841. Both
were traced on the build folder of f07, which holds the same final DEF as
f08. Nothing in that folder was changed. Sign-off's own timing script was
run again from a copy of its folder, and ``flow/handoff.tcl`` from the
tree with its outputs moved aside, both at one thread.

Setup and hold
--------------

The two analyses read different standard-cell Liberty files. The hand-off
reads the kit's ``sg13g2_stdcell_*.lib`` in ``libs.ref``, revision 0.1.4,
as synthesis and the layout do. Sign-off reads its platform's copies of the
same cells, revision 0.1.3, because the configuration names only the pad
libraries for each corner. The pad and SRAM libraries are the same files
in both. The two revisions have the same nominal pin capacitances, but
0.1.3 collapses every capacitance range onto the nominal value, while
0.1.4 gives about 10% either side. The timer loads a late path with the top
of each range and an early path with the bottom::

  0.1.3:  rise_capacitance_range (0.00275916, 0.00275916)      sg13g2_inv_1 A, slow corner
  0.1.4:  rise_capacitance_range (0.0024003, 0.00303269)

Everything else was found equal: the SDC that sign-off wrote out, the
derates (0.95 early, 1.05 late), propagated clocks, uncertainty, the
common-path credit being on in both, one corner a session, and the
annotation of every net on the traced paths. The hand-off lists 26 more
unannotated drivers than sign-off, the input pads' ``pad`` pins, none on a
traced path.

The loop filter's path (``position[1]`` to ``position[25]``, 35 small
cells whose nets are mostly pin load), timed by both with sign-off's SPEF,
in ns:

======================== ========= ========= ==========
term                     sign-off  hand-off  difference
======================== ========= ========= ==========
launch clock, cells      2.4961    2.5211    +0.0250
launch clock, wires      0.1582    0.1612    +0.0030
data path, cells (36)    6.6184    6.9214    +0.3030
data path, wires (36)    0.0225    0.0241    +0.0016
capture clock latency    2.4646    2.4351    -0.0295
uncertainty              -0.2500   -0.2500   0
common-path credit       0.2251    0.2687    +0.0436
library setup            -0.3428   -0.3446   -0.0018
slack                    +0.9827   +0.6619   -0.3208
======================== ========= ========= ==========

Sign-off's worst path, from the raw buffer's first SRAM (``A_DOUT[31]``)
to ``data[31]``, is mostly the macro's own 6.76 ns, so the same change
costs it only 0.027 ns (+0.8927 against +0.8660 ns). Hold at the fast
corner, from ``u_mbist.bist_addr[1]`` to a replica SRAM's
``A_BIST_ADDR[1]``, loses 22 ps the same way: the launch clock comes
17.0 ps earlier, the data path is 4.9 ps shorter and the capture clock
comes 13.6 ps later, of which the larger common-path credit takes back
13.5 ps (+0.0721 against +0.0499 ns).

Swapping the file settles it. The hand-off session given sign-off's
library reads +0.9818, +0.8902 and +0.0723 ns on the three paths, and
sign-off's own script given the kit's library reads +0.6630, +0.8686 and
+0.0497 ns, each within 2.6 ps of the other analysis. The same cause gives
the other gaps of the summary: fast setup +5.024 against +5.195 ns and slow
hold +0.231 against +0.262 ns.

In release 1.0 the loop filter's path already had the 0.318 ns gap
(+1.2647 ns with sign-off's library, +0.9472 ns with the kit's, on 1.0's
final DEF extracted as sign-off does), but it was not the worst path. The
ECO took 0.282 ns off it in both analyses: the filter reads
``position[1]``, whose load grew from 21.33 to 44.53 fF, and new flops on
the ``_00458_`` tree made its launch clock 0.129 ns later.

The kit's figures are the right ones. The netlist was synthesized and
repaired against the kit's files, and the capacitance ranges are part of
its characterization, which the platform's copy drops, so sign-off's
+0.893 and +0.072 ns are optimistic by up to 0.32 ns on paths of many
small gates. The hand-off script is not at fault and is unchanged. Both
sets of figures pass, so no target fails and no pending row is needed. The
README's open list gives both, and the integration notes give the kit's.
The +0.562 ns read with the hand-off SPEF comes from the router's own
extraction, which carries more wire capacitance (0.100 ns more on this
path), and is not used while sign-off's parasitics of the same DEF exist.

Nets rerouted
-------------

``make RELEASE=1.1 rerouted-nets`` (``scripts/rerouted_nets.py``) compares
the NETS sections of the two final DEFs and finds the first ECO stage DEF
in which each net's wiring differs from the start. Counting a start net
whose wires, vias or patches differ and a new net that has wiring, as
sign-off does by every sign that the DEFs give, it reproduces 8,994. The
ECO's own list is written before global routing and holds the nets that
the stages meant to route anew, so it cannot hold the neighbours that the
router moved. Of its 6,841 nets, 6,819 are counted. Nineteen are outputs
of clock branch buffers that drive nothing (design review D5) and three
are clock roots whose wiring came back unchanged. 2,175 counted nets are
not in the list:

================================== ============= ===== ===================
class                              stage         nets  near new wiring
================================== ============= ===== ===================
listed, start net rewired          repair        132
listed, start net rewired          global route  564
listed, new net                    detailed      6,123
                                   route
antenna jumper on another layer    global route  105   2
pin access moved                   detailed      742   441
                                   route
part moved to another layer        detailed      667   576
                                   route
moved to another track             detailed      527   410
                                   route
bridge on another layer            detailed      132   85
                                   route
patch only, via only               detailed      2     0
                                   route
total                                            8,994
================================== ============= ===== ===================

The last column counts the nets whose removed piece of wire lies within
one track (0.48 µm) of wiring that a listed or new net gained on the same
layer. The global-route stage's antenna repair inserted 112 jumpers on
105 start nets, as its log says. Every one of the 2,070 nets that detailed
routing changed lies within 0.48 µm of new wiring or a new cell. The first
pass of the detailed router had 9,081 violations, which its later passes
repaired by moving these neighbours. No unlisted net changed in the edit,
place, clock, repair or final stages, and none differs only in the order
or notation of its wiring.

What this leaves open: sign-off's counting rule is inferred from the exact
match, not read from the command. The router does not log which nets it
ripped up, so the cause of each detailed-route change is inferred from
where it lies. Only the functional mode was traced path by path.
