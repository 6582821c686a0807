=============================================
r02: shift paths from the core to the sample
=============================================

The first repair after the tree read all six scenes and left the
functional mode failing at the slow corner::

  func_slow      setup   -2.704 tns   -154.978 hold    0.178 tns      0.000

  Startpoint: u_core.u_correlator.gen_lane[10].u_lane.result_i[16]$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_core.u_capture.assembly[26]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_sample)
  [WARNING STA-1010] clocks clk_core and clk_sample have no common period in reach.

Every failing end was the scan input (SCD) of a capture-unit flop. The
chains of group 0 went from core flops into sample flops in the order of
their placement, and in the functional mode such a step is a path from
``clk_core`` to ``clk_sample``. The functional constraints bound the
crossings from sample to core, core to ring and ring to both, but not from
core to sample, which has no functional path, so these steps were timed
as synchronous paths between clocks of no common period.

The stitcher now traces each flop's functional clock through the function
inputs of the clock muxes and puts the flops of the sample clock first in
their chain, and into the last chain of their group, so no shift path
enters a sample flop from another domain.

=============================== ========== =========
func, slow corner               before     after
=============================== ========== =========
setup WNS before repair (ns)    -3.090     0.739
setup WNS after repair (ns)     -2.704     0.772
setup TNS after repair (ns)     -154.978   0.000
=============================== ========== =========

The constraints could also bound core to sample, but no functional path
needs it, and the ordering keeps the chains free of that crossing in any
case.
