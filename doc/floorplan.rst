=========
Floorplan
=========

The die is core-limited and square. The floorplan script sizes the core
from the synthesized netlist, places the pad ring, the ten SRAM macros and
the keep-out, and cuts the rows around them. It finds every object by
master or instance name and takes the macro count and the lane area from
the netlist, so the figures below follow the RTL of the run. Positions are
given from the core's south-west corner.

Core and die
============

Starting utilization is the standard-cell area after the scan flop swap
plus the macro area, over the core area less the keep-out. It is 53%. The
scan swap happens after the floorplan, so the script counts each flop that
will be swapped at the area of its scan twin. The core side is then

    side = sqrt((cells + scan + macros) / 0.53 + 400 um x 400 um)

rounded up to the site width (0.48 um) in x and the row height (3.78 um)
in y. Two floors hold it: the replica pair with a channel of at least
120 um (1,689 um), and the longest pad side (16 pads of 80 um between two
corners).

Each side adds 336.5 um from core to die edge: 16.5 um for the core ring,
180 um of pad cell, 70 um of bond pad and 70 um of seal-ring offset. The
margin is rounded up to 336.96 um in x and 340.20 um in y, so the core
corner lies on the site and row grid and the Metal1 to Metal5 tracks
(0.48 um in x, 0.42 um in y, from the die origin) line up with the rows.

Figures of the synthesis of the RTL on the day of writing (D = 16,
42,044 cells without buffers). They are estimates until the RTL is
complete, and the script recomputes them on every run.

=============================== ==============
figure                          value
=============================== ==============
standard-cell area (synthesis)  866,635 um2
added by the scan swap          161,307 um2
macro area (8 x 512x32, 2 x     824,120 um2
256x64)
core                            1,911.84 x 1,912.68 um
die                             2,585.76 x 2,593.08 um
starting utilization            53.0%
=============================== ==============

The plan expected about 0.68 mm2 of cells with scan flops, and a core of
about 1.73 mm. The synthesized cells are 1.03 mm2 with scan flops, so the
core is 0.18 mm wider than planned.

Macros
======

The macros' signal pins lie on their bottom edge (Metal2). R0 turns them
south and MX turns them north. Every macro is R0 or MX and has a halo of
20 um, in which no row is left.

The two replica macros (784.48 x 118.78 um) lie flush on the south edge in
MX, so their pins face the lane band, one at x = 0 and one flush with the
east edge. The channel between them is the core width less both macros
(343 um in the run above, 160 um at the planned core). The clock is fed
from the south pad up this channel.

The eight raw-buffer macros (416.64 x 191.34 um) form four facing pairs,
one per channel, sorted by instance name: bank A on top in R0 facing down,
bank B below in MX facing up, with a 100 um channel for the output
registers and the port logic. A pair is 482.68 um high. Two pairs stand in
each of two columns, flush with the north and west edges, 40 um apart in
both directions, so the stack is 873.28 um wide and 1,005.36 um high.

The lane band lies between the replica row (118.78 um plus halo) and the
raw-buffer stack (its lowest edge less the halo). At no more than 60%
density the lanes of the run above need 186 um of the 745 um free there,
so the stack fits the core height and no pair moves.

Keep-out
========

A 400 um square at the core's north-east corner holds no row, a hard
placement blockage and routing obstructions on Metal1 to Metal5. Only the
TopMetal1 and TopMetal2 straps of the grid cross it.

Pads
====

Pads are placed in the order below, from south to north on the west and
east sides and from west to east on the north and south sides. The core
supply pads stand at about a quarter and three quarters of each side, and
I/O fillers close every gap, so no supply pad abuts another pad. Bond pads
(70 um) are placed outside every signal and supply pad.

===== ==========================================================================
side  order
===== ==========================================================================
west  smp_data[0..2], VDD, smp_data[3..4], IOVDD, clk_sample, smp_frame, IOVSS,
      smp_data[5..6], VSS, smp_data[7]
east  VDD, IOVDD, clk_ring, ring_rx_frame, ring_rx_data, ring_tx_frame,
      ring_tx_data, irq, IOVSS, VSS
north scan_in[0..2], VDD, scan_in[3], IOVDD, scan_en, test_mode[0..1], IOVSS,
      scan_in[4], VSS, scan_in[5..7]
south scan_out[0..1], VDD, scan_out[2], VSS, scan_out[3], IOVDD, clk_core, rst_n,
      IOVSS, scan_out[4], VDD, scan_out[5], VSS, scan_out[6..7]
===== ==========================================================================

``clk_core`` sits near the middle of the south side, below the channel
between the replica macros. The ring pads lie in the middle of the east
side, below the keep-out, where the control unit is placed.

Placement guidance
==================

No region or soft blockage is used. The lanes follow the replica pins,
the capture unit the west pads and the control unit the east pads in
timing-driven global placement. Guidance will be added only if global
routing shows congestion at the channel mouths.

Power grid
==========

The grid has Metal1 rails on the rows, TopMetal1 vertical and TopMetal2
horizontal straps of 5 um at a pitch of 75.6 um, and a ring of 5 um on
both TopMetals, 4.5 um outside the core, joined to the five VDD and five
VSS pads. Each SRAM gets Metal5 straps of 2 um at a 20 um pitch across its
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), joined up to
TopMetal1.

The static drop must stay under 1.6% of 1.2 V (19.2 mV) at the workload's
power. The straps are sized for 80 mW, the top of the estimated 30 to
80 mW, which is 67 mA on each rail. With both TopMetals the mesh has about
0.15 ohm per square, and each pad feeds about 13 mA into it from an 80 um
edge. The spreading from a pad to the core centre then takes about 3 mV
and the rails between straps under 0.1 mV. This is a hand estimate. The
drop is measured at sign-off.
