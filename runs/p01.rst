=====================================
p01: full-size die placed at 120 MHz
=====================================

The whole die at 12 dilations, from synthesis through global placement,
detailed placement and design repair, with ideal clocks, at the slow
corner (1.08 V, 125 C) with 5% derates on cells and nets, 0.25 ns of setup
uncertainty and scan flops in place. Run from a clean clone of commit
b85cd5a with ``make flow-ci`` (4 threads, under two minutes for the flow).

============================== ==================
figure                         value
============================== ==================
cells, without buffers         37,030
core, die                      1,860 x 1,864 um, 2,533 x 2,540 um
starting utilization           52.97%
setup WNS, TNS (func, slow)    +1.02 ns, 0
worst path                     raw-buffer SRAM read data to its output register
============================== ==================

The worst path is the one the plan expected, the SRAM's clock to output
into the register beside each macro, with nothing else in it::

  0.000    0.000 ^ u_core.u_raw_buffer.gen_macro[0].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
  6.730    6.730 ^ u_core.u_raw_buffer.gen_macro[0].u_sram.u_macro/A_DOUT[30] (RM_IHPSG13_1P_512x32_c2_bm_bist)
  0.001    6.731 ^ u_core.u_raw_buffer.gen_macro[0].data[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          -0.250    8.083   clock uncertainty
          -0.336    7.747   library setup time
                    1.016   slack (MET)

The next group is the core reset into the refinement and correlator at
+2.9 ns. No logic path is within 1 ns of the period, so the target of
this stage (no worse than -0.42 ns) is met with margin and no RTL path
needed shortening.
