=========
Floorplan
=========

The die is core-limited and square to within the row grid. The floorplan
script places the pad ring, the ten SRAM macros and the keep-out in a core
whose outline was frozen with the RTL, and cuts the rows around them. It
finds every object by master or instance name and takes the macro count
and the lane area from the netlist, so the placements below follow the
RTL of the run. It still sizes the core from the netlist on every run and
reports that side, and the floorplan check holds the starting utilization
in the frozen outline to within one point of 53%. Positions are die
coordinates in µm, counted from the die's lower left corner. The figures
are those of run f04, release 1.0's closing run, a clean build and whole
sign-off of commit 2465df2 (run record f04, closing run). Release 1.1 was
laid out as an ECO on this floorplan and placement, which its frozen
check holds unchanged, so the floorplan below is also release 1.1's.
Figures of release 1.1 name its closing run f07 (run record f07).

Core and die
============

Starting utilization is the standard-cell area after the scan flop swap
plus the macro area, over the core area less the keep-out. It is 53%. The
scan swap happens after the floorplan, so the script counts each flop that
will be swapped at the area of its scan twin. The core side is then

    side = sqrt((cells + scan + macros) / 0.53 + 400 µm x 400 µm)

Two floors hold it: the replica pair side by side with a channel of at
least 120 µm (2 x 784.48 + 120 = 1,689 µm), and the longest pad side (16
pads of 80 µm between two corner cells, 1,247 µm of core). Neither binds.

=============================== ===================== =====
figure                          value                 run
=============================== ===================== =====
standard-cell area (synthesis)  777,554 µm²           f04
added by the scan swap          147,489 µm²           f04
macro area (8 x 512x32,         824,120 µm²           f04
2 x 256x64)
side from the netlist           1,860.2 µm            f04
frozen core                     1,859.52 x 1,859.76   f04
                                µm
starting utilization            53.03%                f04
die                             2,533.44 x 2,540.16   f04
                                µm, 6.435 mm²
=============================== ===================== =====

The frozen core (``CORE_WIDTH``, ``CORE_HEIGHT`` in ``flow/settings.tcl``)
is the side that 53% gave at the earlier RTL freeze (commit 3b7dc2c),
rounded up to the site width (0.48 µm, 3,874 sites) in x and the row
height (3.78 µm, 492 rows) in y. It is fixed so that a small netlist
change can't move the die. The netlist of the present freeze (commit
2465df2) asks for a side of 1,860.2 µm, a little more than the frozen
width, so the same outline starts at 53.03%. The goal for the die is at
most 6.44 mm², and the die meets it by 0.07%.

Each side adds 336.5 µm from core to die edge: 16.5 µm for the core ring,
180 µm of pad cell, 70 µm of bond pad and 70 µm of seal-ring offset. The
margin is rounded up to 336.96 µm in x and 340.20 µm in y, so the core
corner lies on the site and row grid and the Metal1 to Metal5 tracks
(0.48 µm in x, 0.42 µm in y, from the die origin) line up with the rows.
The core spans (336.96, 340.20) to (2,196.48, 2,199.96).

The plan expected about 0.68 mm² of cells with scan flops at 16
dilations, and a core of about 1.73 mm. With 12 dilations the synthesized
cells are 0.93 mm² with scan flops, so the core is 0.13 mm wider than
planned. After the clock tree and repair, cells and macros fill 54.3% of
the whole core (f04).

Macros
======

The macros' signal pins lie on their bottom edge (Metal2). R0 turns them
south and MX turns them north. Every macro is R0 or MX, lies on the row
and site grid and has a halo of 20 µm, in which no row is left.

======================================= ====== ================ ============
macro                                   orient lower left (µm)  size (µm)
======================================= ====== ================ ============
``u_replica_bank.gen_macro[0]``         MX     336.96, 340.20   784.48 x
                                                                118.78
``u_replica_bank.gen_macro[1]``         MX     1,411.68, 340.20 784.48 x
                                                                118.78
``u_raw_buffer.gen_macro[0]``, ``[4]``  R0     x, 2,007.18      416.64 x
                                                                191.34
``u_raw_buffer.gen_macro[1]``, ``[5]``  MX     x, 1,712.34      416.64 x
                                                                191.34
``u_raw_buffer.gen_macro[2]``, ``[6]``  R0     x, 1,485.54      416.64 x
                                                                191.34
``u_raw_buffer.gen_macro[3]``, ``[7]``  MX     x, 1,190.70      416.64 x
                                                                191.34
======================================= ====== ================ ============

The raw-buffer column x is 336.96 for macros 0 to 3 and 793.44 for
macros 4 to 7 (f04).

The two replica macros lie flush on the south edge in MX, so their pins
face the lane band, one at the west edge and one flush with the east edge
to within the site grid. The channel between them is the core width less
both macros, 290.24 µm. The clock is fed from the ``clk_core`` pad on the
south side (its bond pad at x = 1,208) straight up this channel.

The eight raw-buffer macros form four facing pairs, one a channel, sorted
by instance name: bank A on top in R0 facing down, bank B below in MX
facing up. Each pair holds a channel of 103.5 µm between its banks for the
output registers and the port logic. Two pairs stand in each of two
columns, flush with the west edge and 1.44 µm below the north edge, with
39.84 µm between the columns and 35.46 µm between the pairs, both set at
40 µm and snapped to the grid. The stack is 873.12 µm wide and 1,007.82 µm
high, from y = 1,190.70 to 2,198.52.

Lane band and channels
======================

The lane band lies between the replica row and the raw-buffer stack, each
with its halo, from y = 478.98 to 1,170.70, so 692 µm of the core height
are free there. At no more than 60% density the lanes need 143 µm of it
(159,899 µm² of lane cells over the core width, f04), so the stack fits
the core height and no pair moves. Placed at the design's own density,
nine in ten lane cells lie between y = 495 and 1,055, with the peak
detector east of them (f04).

========================== ================================================
channel                    width and use
========================== ================================================
between the replica        290.24 µm, the clock trunk from the south pad
macros                     and the sample fan-out
inside each raw pair       103.5 µm, output registers and port logic
between raw columns        39.84 µm, two halos
raw stack to keep-out      586.40 µm in x, refinement unit
========================== ================================================

Keep-out
========

A 400 µm square at the core's north-east corner, from (1,796.48,
1,799.96) to (2,196.48, 2,199.96), holds no row, a hard placement
blockage and routing obstructions on Metal1 to Metal5. Only the
TopMetal1 and TopMetal2 straps of the grid cross it. The floorplan check
found it empty of cells and signal wires in the final DEF of f04.

Pads
====

Pads are placed in the order below, from south to north on the west and
east sides and from west to east on the north and south sides, evenly
along each side. The core supply pads stand at about a quarter and three
quarters of each side, and I/O fillers close every gap, so no supply pad
abuts another pad. Bond pads (70 µm) are placed outside every signal and
supply pad.

===== ===== ==========================================================================
side  pitch order
===== ===== ==========================================================================
west  132   smp_data[0..2], VDD, smp_data[3..4], IOVDD, clk_sample, smp_frame, IOVSS,
            smp_data[5..6], VSS, smp_data[7]
east  180   VDD, IOVDD, clk_ring, ring_rx_frame, ring_rx_data, ring_tx_frame,
            ring_tx_data, irq, IOVSS, VSS
north 123   scan_in[0..2], VDD, scan_in[3], IOVDD, scan_en, test_mode[0..1], IOVSS,
            scan_in[4], VSS, scan_in[5..7]
south 116   scan_out[0..1], VDD, scan_out[2], VSS, scan_out[3], IOVDD, clk_core, rst_n,
            IOVSS, scan_out[4], VDD, scan_out[5], VSS, scan_out[6..7]
===== ===== ==========================================================================

The pitch is in µm, from the pinout file of f04. ``clk_core`` sits near
the middle of the south side, below the channel between the replica
macros. The ring pads lie in the middle of the east side, below the
keep-out, where the control unit is placed.

Placement guidance
==================

No region or soft blockage is used. The lanes follow the replica pins,
the capture unit the west pads and the control unit the east pads in
timing-driven global placement. Global routing of f04 left 14 gcell
edges over their adjusted capacity, in the channel inside a raw-buffer
pair, at its east mouth and along the keep-out, and every one had free
tracks. Detailed routing then finished with no violation, so no guidance
was added at the channel mouths.

Power grid
==========

The grid has Metal1 rails of 0.44 µm on the rows, TopMetal1 vertical and
TopMetal2 horizontal straps of 5 µm at a pitch of 75.6 µm, and a ring of
two 5 µm bands 2 µm apart on both TopMetals, joined to the five VDD and
five VSS pads. Each SRAM gets Metal5 straps of 2 µm at a 20 µm pitch
across its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), joined
up to TopMetal1.

The ring lies 3.5 µm outside the core (``PDN_RING_OFFSET``), so its 12 µm
end 1 µm inside the 16.5 µm of core ring space. At 4.5 µm its outer via
stacks came within one cut space of the east pads' own supply vias, and
DRC marked three Metal2 and three Metal3 spacing errors there (rules M2.b
and M3.b) in runs f01 and f02. The outline was frozen with the offset of
3.5 µm, and the DRC of run f04, built with it, found no marker.

The static drop must stay under 1.6% of 1.2 V (19.2 mV) on each rail at
the workload's power. The straps were sized for 80 mW, the top of the
estimated 30 to 80 mW, which is 67 mA on each rail. With both TopMetals
the mesh has about 0.15 ohm per square, and each pad feeds about 13 mA
into it from an 80 µm edge. The spreading from a pad to the core centre
then takes about 3 mV and the rails between straps under 0.1 mV. Sign-off
measured the drop below, fed at the ten core supply pads.

================ ========= ============ ============ =====
workload         power     VDD drop     VSS drop     run
================ ========= ============ ============ =====
functional peak  55.86 mW  5.85 mV      6.03 mV      f04
shift            50.49 mW  4.76 mV      4.21 mV      f04
functional peak  62.25 mW  6.57 mV      6.50 mV      f07
shift            53.65 mW  5.20 mV      4.51 mV      f07
================ ========= ============ ============ =====

The measured drop is about twice the hand estimate. Its worst points lie
in the lane band just above the replica macros and the channel between
them, at (1,281, 616) on VDD and (1,081, 544) on VSS. There the clock
tree and the lanes draw most current, and the nearest VDD pad is about
550 µm away and the nearest VSS pad about 380 µm. The worst drop, on
VSS, is 31% of the limit (f04). In release 1.1 the worst points move to
the report filter's cells and its clock leaves in the middle of the core,
at (1,234, 1,252) on VDD and (1,281, 620) on VSS, and the worst drop, on
VDD, is 34% of the limit (f07).
