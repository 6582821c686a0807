===================================================
r04: second run to GDS, targets met, shift ports
===================================================

The RTL of the test controller and the constraints changed after r03. Hold
repair after the tree then stopped with ``RSZ-0060`` (buffer count), because
the repair was capped at 8% of the instances, so the cap was removed and
the hold-buffer share is held to its limit by its own check instead.

Before repair, capture and shift missed hold by up to 3 ns, at inputs
whose registers the tree clocks 2.5 to 3 ns after the clock edge at the
gate output::

  Startpoint: smp_data[4] (input port clocked by clk_scan_g0)
  Endpoint: u_core.u_capture.held[100]$_DFF_P_
  -2.976   slack (VIOLATED)

Repair added 4,558 hold cells, of which 4,514 reached the final DEF, 3.26%
of the standard-cell area. Final figures on extracted wires:

============== ======== ========== ======= =======
scene          setup    setup TNS  hold    hold TNS
============== ======== ========== ======= =======
func slow      0.893    0          0.078   0
func fast      5.067    0          0.044   0
shift slow     -15.920  -43.498    0.078   0
shift fast     -11.719  -31.118    0.044   0
capture slow   3.164    0          0.078   0
capture fast   6.094    0          0.044   0
============== ======== ========== ======= =======

The shift misses are three ports: ``scan_out[4]``, ``scan_out[6]`` and
``scan_in[1]``. The groups hold 2,078, 4,547, 2,573 and 2,129 flops, so
chains within 5% must cross groups, and chains 1, 4 and 6 do. A crossing
chain starts in a later group than its ``scan_in`` port is timed against,
or ends in an earlier one than its ``scan_out`` port, and the tester's
13 ns and 15 ns then do not fit into the 8.3 ns between the two groups'
edges. Balancing the groups in the RTL removes the crossings and these
misses.

Targets (``make targets``):

=============================== ========= ========
target                          measured  limit
=============================== ========= ========
skew, worst domain or group     0.308 ns  0.6 ns
insertion from the clock pad    2.591 ns  3.5 ns
hold buffers                    3.26%     8%
chain lengths                   0.07%     5%
starting utilization            52.96%    53%
=============================== ========= ========

The router again left markers at the east pads (370, all cut and metal
spacing on Via1, Via2, Metal2 and Metal3 at x = 2272.4 µm), for the reason
found in r03. The ECO round ran on the shift misses and on the output
pads' slew and load over their Liberty limits, rerouted 16 nets and changed
no figure. It now leaves the pads' limits out, as sign-off does. The GDS has the seal ring and
fill. KLayout's DRC, LVS and the density check were not run here.
