==========================================
r07: twelve dilations, skew of the sample
==========================================

The RTL of ``d4bb2a8`` fixes the dilations at 12, so 48 lanes, and the
core shrank to 1,860 x 1,864 µm. The run went through every stage, the GDS
and the hand-off in 5 min 13 s on 8 threads, with the core ring moved
inward as in r05, and routed without a marker.

============== ======== ========== ======= =======
scene          setup    setup TNS  hold    hold TNS
============== ======== ========== ======= =======
func slow      0.641    0          0.240   0
func fast      4.988    0          0.083   0
shift slow     -15.750  -43.383    0.240   0
shift fast     -11.597  -31.034    0.089   0
capture slow   0.887    0          0.240   0
capture fast   6.018    0          0.083   0
============== ======== ========== ======= =======

=============================== ========= ========
target                          measured  limit
=============================== ========= ========
skew, worst domain or group     0.535 ns  0.6 ns
insertion from the clock pad    2.838 ns  3.5 ns
hold buffers                    3.47%     8%
chain lengths                   0.08%     5%
starting utilization            52.89%    53%
=============================== ========= ========

The skew of group 0 in shift and capture came closest to its limit::

  scene shift_slow clock clk_scan_g0
    1.730         network latency u_core.u_test_control.u_core_reset_sync.stage1$_DFF_PN0_/CLK
            2.227 network latency u_core.u_capture.held[104]$_DFF_P_/CLK
    3.330   3.865 latency
            0.535 skew

The sample tree behind its clock mux spreads 0.45 ns on its own in the
functional mode, between the flops behind the capture unit's clock gates
and the others, and group 0 adds the core flops to it. A tighter skew bound
(``CTS_MAX_SKEW=0.08``, in a scratch build) gave the same tree, because the
builder already ends at 94 ps by its own estimate and the spread comes from
the gated branches after legalizing and routing. It stays under the limit
and was left as it is.

The ECO round repaired 10 slew and load misses at SRAM inputs on the
extracted wires (0 after it), and a trial with the hand-off SPEF files
standing in for sign-off's read them into every scene and found nothing
to repair. The groups hold 1,804, 4,271, 2,301 and 1,769 flops, so chains
1, 4 and 6 still cross and the shift misses of r04 remain.

A density run of the kit's deck on the GDS of this RTL found Activ at
37.5%, GatPoly 16.1% and Metal1 35.1% over their minimums, and Metal2 at
23.8% under its 35%, with 23 windows of 800 µm under 25% on Metal2 and 10
on Metal3 and Metal4. The metal fill on Metal1 and Metal2 was made denser
after it.
