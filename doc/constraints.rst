Mauchline-RX timing constraints
===============================

Mauchline-RX is timed flat, pads included, in four modes. Each mode has its
own constraint file in ``constraints/``, which sets the mode pins by case
analysis, creates the mode's clocks and then reads the parts that the modes
share. The synthesis and layout flow reads the functional file.

============ ================== =================================================
mode         file               also reads
============ ================== =================================================
func         ``func.sdc``       ``functional_clocks.sdc``, ``common.sdc``,
                                ``functional_ports.sdc``
mbist        ``mbist.sdc``      the same three
shift        ``shift.sdc``      ``common.sdc``, ``scan_ports.sdc``
capture      ``capture.sdc``    ``common.sdc``, ``scan_ports.sdc``
============ ================== =================================================

Modes
-----

``test_mode`` and ``scan_en`` change only while ``clk_core`` is stopped low
(Mauchline-RX test-mode note, section Changing scan_en and test_mode), so
every mode holds them constant by case analysis on the ports. ``rst_n`` is
never held, so the reset paths are timed in every mode.

======== =============== ============= ==========================================
mode     ``test_mode``   ``scan_en``   effect of the case analysis
======== =============== ============= ==========================================
func     00              0             pad clocks on the sample and ring trees,
                                       group gates open, ``scan_out`` low
shift    01              1             group clocks on every tree, scan flops
                                       shift, functional clock gates open
capture  01              0             group clocks on every tree, scan flops
                                       take functional data
mbist    10              0             as func, with ``scan_out[1:0]`` carrying
                                       the memory test result
======== =============== ============= ==========================================

The value 11 of ``test_mode`` is also functional and decodes like 00, so it
has no mode of its own.

Clocks
------

In func and mbist the three pad clocks are asynchronous to each other.

============== ============ ============== =======================================
clock          source       period (ns)    registers
============== ============ ============== =======================================
``clk_core``   port         8.333          all but the two below, through the
                                           four group gates
``clk_sample`` port         50             capture unit, sample half
``clk_ring``   port         100            control unit, ring half, and the MBIST
                                           result
============== ============ ============== =======================================

In shift and capture ``clk_core`` is the only pad clock. The four group
gates (``u_core.u_test_control.u_group_gate0`` to ``3``) at the root of the
core tree each get a generated clock on their ``GCLK`` pin, with
``clk_core`` as master and a period of four core cycles. The sample and ring
clock muxes select groups 0 and 1, so those clocks reach the sample and ring
trees too. ``clk_sample`` and ``clk_ring`` are not defined in these modes.
``clk_core`` itself clocks only the stagger sequencer and the gates' enables.

=============== ============== =================== ===================
clock           period (ns)    shift: rise, fall    capture: rise, fall
=============== ============== =================== ===================
``clk_scan_g0`` 33.332         0, 4.167             0, 4.167
``clk_scan_g1`` 33.332         8.333, 12.500        0, 4.167
``clk_scan_g2`` 33.332         16.666, 20.833       0, 4.167
``clk_scan_g3`` 33.332         24.999, 29.166       0, 4.167
=============== ============== =================== ===================

With these edges a path from group g to group g + 1 has one core period of
setup, and a chain link from group g into group g - 1 has 25 ns of setup and
8.3 ns of hold. A chain link into a later group would shift two stages in one
frame with correct static timing, so the shift simulation on the routed
netlist is its only check.

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty. Cell and
net delays are derated by 5% early and late in every mode.

Ports
-----

Inputs are driven by sg13g2_buf_8 and every output carries 10 pF (given as
10.0, since the kit's Liberty counts capacitance in pF). Port delays count
from the clock's edge at its own source, which is the port for the pad
clocks and the gate output for the group clocks.

In func and mbist the ports are timed against the pad clock that the
interface names for them.

================================================ ============== =========== ===========
ports                                            clock          input (ns)  output (ns)
================================================ ============== =========== ===========
``smp_frame``, ``smp_data``                      ``clk_sample`` 2 to 22
``ring_rx_frame``, ``ring_rx_data``              ``clk_ring``   0 to 40
``ring_tx_frame``, ``ring_tx_data``, ``irq``     ``clk_ring``               0 to 45
``scan_out[1:0]``, mbist only                    ``clk_ring``               0 to 45
================================================ ============== =========== ===========

In shift and capture the tester applies every input from 0 to 13 ns and
strobes every output 15 ns ahead of the next edge of its group, counted from
the ``clk_core`` edge at the pad (Mauchline-RX test-mode note, section
Shift).

=============== ================================================= ==================================================
clock           inputs                                            outputs
=============== ================================================= ==================================================
``clk_scan_g0`` ``scan_in[1:0]``, ``smp_frame``, ``smp_data``     ``scan_out[1:0]``
``clk_scan_g1`` ``scan_in[3:2]``, ``ring_rx_frame``,              ``scan_out[3:2]``, ``ring_tx_frame``,
                ``ring_rx_data``                                  ``ring_tx_data``, ``irq``
``clk_scan_g2`` ``scan_in[5:4]``                                  ``scan_out[5:4]``
``clk_scan_g3`` ``scan_in[7:6]``                                  ``scan_out[7:6]``
=============== ================================================= ==================================================

In scan modes each port is timed against the group of the registers that it
meets. Bits 2g and 2g + 1 of ``scan_in`` and ``scan_out`` belong to the two
chains of group g (Mauchline-RX specification, section Test modes). The
sample bus meets the sample tree, which carries group 0, and the ring ports
and ``irq`` meet the ring tree, which carries group 1.

Ports that a mode holds constant have no delay in that mode: ``scan_in`` is
gated off outside scan mode, ``scan_out`` is low in func, and
``scan_out[7:2]`` is low in mbist.

A generated clock's edge is taken at its gate output, which lies later than
the ``clk_core`` edge at the pad by the pad and the tree up to the gate. That
latency was 1.1 ns at the slow corner after the first clock tree. Against
the pad edge, the inputs would lose it on hold and the outputs on setup, so
the constraints allow 1.5 ns for it on those two sides.

======================= =========================== ==========================
budget                  at the pad                  in the constraints
======================= =========================== ==========================
input, max              13 ns                       13 ns
input, min              0 ns                        -1.5 ns
output, max             15 ns                       16.5 ns
output, min             0 ns                        0 ns
======================= =========================== ==========================

The pad-to-gate latency must therefore stay below 1.5 ns at every corner,
which the insertion delay report of the layout shows.

The output pads' own Liberty limit (2.1 pF on ``pad``) lies below the board
load, while their delay tables reach 15 pF. Their outside pins are listed in
the sign-off configuration, so that they are held to the tables' range
instead.

Exceptions
----------

There is no multicycle path and no false path inside one clock. Besides the
case analysis on the mode pins, the exceptions are bounds on asynchronous
paths. Each is a ``set_max_delay 8.333 -ignore_clock_latency``, the
specification's limit of one core period, with a ``set_false_path -hold``
on the same paths. Neither removes the bound, so every such path stays
timed.

========================== ====================================== ===============================
exception                  reason                                 proof
========================== ====================================== ===============================
mode pins (every mode)     static in each mode                    test-mode protocol, and the
                                                                  shift simulation on the routed
                                                                  netlist
crossings (func, mbist)    every functional path between the      crossing check of sign-off, per
                           pad clocks ends in a synchronizer or   mode, for each entry below
                           in qualified data, and scan chain
                           links carry nothing while ``scan_en``
                           is low
``rst_n`` (every mode)     asserted asynchronously, released      reset entries of the crossing
                           through the reset synchronizers        check, and the testbench's
                                                                  reset runs
========================== ====================================== ===============================

Every ordered pair of pad clocks is bounded. Functional paths run from
clk_sample to clk_core, between clk_core and clk_ring both ways, and from
clk_ring to clk_sample (the soft reset). The other pairs are met only by
scan chain links, which join flops of one group across the functional
domains and carry no data in these modes.

Crossings
---------

Each crossing is listed in the sign-off configuration with its scheme. The
crossing check finds every path between unrelated clocks in the final
netlist, mode by mode, and checks the listed structure. Gray coding and the
stability of held data are left to the testbench.

============================================================ ============== =====================================
from                                                         scheme         into
============================================================ ============== =====================================
``rst_n`` (func, mbist)                                      reset          the six reset synchronizers
``rst_n`` (shift, capture)                                   other          every domain reset, through the
                                                                            scan-mode bypass
``rst_n`` to ``stagger_slot``                                other          stagger sequencer, which matters only
                                                                            in scan modes
capture request toggle, ring request and acknowledge toggles synchroniser   ``sync_2ff`` of the far half
malformed-set count and report FIFO pointers, Gray coded     synchroniser   one ``sync_2ff`` a bit
soft-reset bits, core reset into the ring half               synchroniser   first stage of a reset synchronizer
MBIST ``done`` and ``fail``                                  synchroniser   ``u_mbist_done_sync``,
                                                                            ``u_mbist_fail_sync``
held sample set                                              qualified      ``set_data``, clocked by the gate
                                                                            that the request enables
ring command fields                                          qualified      command registers of the bridge
core answer, report FIFO words                               qualified      ring registers, read after the
                                                                            synchronized acknowledge or pointer
============================================================ ============== =====================================

In shift and capture every register is clocked from ``clk_core``, so
``rst_n`` is the only crossing there. Shift is searched only until the
chains are stitched, since the crossing check then takes it as a mode that
only shifts.
