Mauchline-RX integration notes
==============================

Mauchline-RX is delivered as a complete padded die in IHP SG13G2, with a
seal ring and fill. The die is square to within the row grid, and its size
follows from the synthesized cell area as the floorplan document, section
Core and die, derives it. It has 55 pads (37 signal pads, five VDD and five
VSS core supply pads, four IOVDD and four IOVSS pads) and no other
connection. Its ports and registers are given in
the Mauchline-RX interface, and its test access in the Mauchline-RX
test-mode note.

Pads
----

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. Supply pads are
sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss,
and the corners sg13g2_Corner. Every side carries one pad of each supply,
and the south side a second VDD and VSS pair.

====== ================================================= ===========================
side   signal pads                                       supply pads
====== ================================================= ===========================
west   ``clk_sample``, ``smp_frame``, ``smp_data[7:0]``  VDD, VSS, IOVDD, IOVSS
east   ``clk_ring``, ``ring_rx_frame``,                  VDD, VSS, IOVDD, IOVSS
       ``ring_rx_data``, ``ring_tx_frame``,
       ``ring_tx_data``, ``irq``
north  ``scan_in[7:0]``, ``scan_en``, ``test_mode[1:0]`` VDD, VSS, IOVDD, IOVSS
south  ``clk_core``, ``rst_n``, ``scan_out[7:0]``        2 VDD, 2 VSS, IOVDD, IOVSS
====== ================================================= ===========================

The floorplan document, section Pads, gives the order of the pads along
each side. Their centers and the bond pad positions are in the pad-order
and pinout file that the flow writes with the final layout, and that file
is the reference for the package and the board.

A 400 µm square at the north-east corner of the core holds no logic. The
next revision places a process monitor there, and only the top-metal power
grid crosses it.

Supplies
--------

======= ======== =============================== =============================
supply  pads     nominal                         timed at
======= ======== =============================== =============================
VDD     5        1.2 V, core logic and SRAMs     1.08 V slow, 1.32 V fast
VSS     5        0 V, core
IOVDD   4        3.3 V, pad drivers and inputs   3.0 V slow, 3.6 V fast
IOVSS   4        0 V, pad ring
======= ======== =============================== =============================

Signal pads swing between IOVSS and IOVDD. The core grid is signed off for
a static drop of at most 1.6% of 1.2 V at the power of each workload,
measured from the core supply pads, so the package and board must hold VDD
at the pads within the range above.

Clocks
------

============== ========= ============================== =========================
clock          frequency source                         pad
============== ========= ============================== =========================
``clk_core``   120 MHz   board oscillator, or the       south
                         tester in test modes
``clk_sample`` 20 MHz    forwarded by the front end     west
                         with the sample bus
``clk_ring``   10 MHz    the host's ring                east
============== ========= ============================== =========================

The three clocks are asynchronous to each other and need no phase relation.
Each is timed with a 50% duty cycle and 0.25 ns of setup uncertainty, which
must cover the source's jitter. ``clk_core`` has no internal PLL or divider,
and every clock must run while ``rst_n`` is low.

Reset
-----

``rst_n`` is asynchronous and active low. It must stay low for at least
400 ns (four ``clk_ring`` cycles) with all three clocks running, both at
power-up and later. The first ring packet after it, and the first access to
a core register, must follow the waits given in the Mauchline-RX interface,
section Resets. The replica memory holds unknown values after power-up and
must be loaded before the search starts. In shift and capture the tester
holds ``rst_n`` high.

Board load and port timing
--------------------------

Every output is timed into 10 pF, and every input is timed as driven by a
buffer of the strength of sg13g2_buf_8. An sg13g2_IOPadOut16mA output takes
about 4.9 ns into 10 pF at the slow corner. The budgets below are measured
at the pins against the rising edge of the named clock at its pin.

==================================== ============== ================ =====================================
ports                                clock          modes            budget
==================================== ============== ================ =====================================
``smp_frame``, ``smp_data``          ``clk_sample`` func, mbist      input valid from 22 ns after the edge
                                                                     until 2 ns after the next one
``ring_rx_frame``, ``ring_rx_data``  ``clk_ring``   func, mbist      input valid from 40 ns after the edge
                                                                     until the next one
``ring_tx_frame``, ``ring_tx_data``, ``clk_ring``   func, mbist      output valid 45 ns before the next
``irq``, ``scan_out`` in mbist                                       edge
``scan_in``, sample bus, ring        group clock    shift, capture   input delay 13 ns of 33.333 ns
inputs
``scan_out``, ring outputs, ``irq``  group clock    shift, capture   output delay 15 ns of 33.333 ns
==================================== ============== ================ =====================================

The host samples the ring outputs on the rising edge of ``clk_ring`` after
the one that launched them. The scan timing is given for the tester in the
Mauchline-RX test-mode note.

Hand-off views
--------------

Each view is built by the Makefile from a clean checkout on the same final
run, and none of them is kept in the repository.

=========== =============================================================
view        content
=========== =============================================================
GDS         final layout with seal ring and fill
LEF         abstract of the die, pads and blockages
Liberty     timing of the die's ports at the slow and fast corners
netlist     final Verilog netlist of ``mauchline_rx``
SPEF        parasitics of the routed die
SDC         constraints of each mode: func, shift, capture and mbist
pad order   pad order and pinout file
=========== =============================================================

Status
------

The die is not signed off yet. The RTL is frozen at commit 3b7dc2c, at 12
dilations, with a core of 1,860 x 1,864 um in a die of 2,533 x 2,540 um
for 53% starting utilization. ``make layout`` builds the GDS with seal
ring and fill, and ``make handoff`` writes the LEF, Liberty for each
corner, the netlist, SPEF for each corner and the SDC of each mode under
``build/handoff``. The first whole sign-off run met setup and hold in all
four modes at all three corners and passed LVS. Metal fill density, six
spacing markers and the static IR drop of both workloads are still open,
as the project's pending list gives them.
