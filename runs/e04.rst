==========================================================
e04: release 1.4 candidate, report filter and refinement
==========================================================

Release 1.3 has two defects (design review V12 and D6). Its report filter
takes a report's start from word 0, the refined arrival, instead of the
detection's start, and its refinement can end several samples and up to
0.8% off on an isolated burst whose detection the search hands over a few
samples and several dilation steps away. The candidate of release 1.4
mends both in two new patches of ``eco/``: ``8_refinement_and_filter``
(RTL) and ``9_bench_and_model`` (the reference model's refinement and two
directed bench runs). ``make RELEASE=1.4 eco-source`` builds the patched
copy under ``build/r14``. The candidate is not laid out, and release 1.3
stays the delivered release.

Report filter
-------------

The refinement unit passes the low 16 bits of the detection's start with
each report (``rpt_start``), and each place stores them beside its report,
so both the span and the end of the hold count from the start. The bench
run ``filter_span`` puts a weak burst and one three times as strong behind
it on three channels, 254, 256 and 252 samples apart, with each weak
report's arrival on the other side of the span's edge from its start. On
release 1.3's RTL with the new bench it fails on all three counts::

  ERROR 4354310000: filter_span: the weak report of channel 2 is read with 1322 sets accepted, before the search starts the hypothesis at 812: ...
  ERROR 4612910000: filter_span: the weak report of channel 0, 254 samples ahead of a stronger detection, is dropped
  ERROR 4612910000: filter_span: the weak report of channel 1, 256 samples ahead of a stronger detection, reaches the FIFO

and it passes with the mend (6 reports matched, 1 dropped by the filter).
With the candidate's refinement, whose arrivals lie nearer the bursts,
channel 0's weak burst moved from 44.9 to 44.75 samples, so that its
arrival still lies two samples before its detection's start.

Refinement
----------

The refinement's plan (an acquisition over nine lags, two passes and a
line fit) was reviewed before the RTL changed (design review, section
Release 1.4 plan review, K1 to K10), and the review's fixes went into the
plan. The RTL adds a lag correlator and a line-fit unit with one
sequential shift-add multiplier, keeps 21 cycles a chip in every phase
(the assertion of 24 holds on every chip of every bench run), and takes
5,839 cycles from the grant to the report on the ``refine_isolated``
burst, against about 2,700 for release 1.3.

Three forms were built and run on the bench, each with the RTL equal to
the model in every report:

====== ========================================== ======================================
form   loop                                       bench
====== ========================================== ======================================
a      acquisition moves to the largest lag;      ``bursts`` fails: 4 reports outside
       first pass from chip 16, stages by edges   the sanity bounds (0.61% to 0.72%,
                                                  up to 3.3 samples), 2 reports lost
                                                  in the FIFO when the search stops
b      as a, a lag must beat the one before by    ``bursts`` fails the same way
       a quarter
c      acquisition moves only to a lag over       every run passes once the filter
       twice lag 0; first pass is release 1.3's   keeps reports held while the search
       loop from chip 0 at that lag               ran until the FIFO has room
====== ========================================== ======================================

In ``bursts`` each channel carries three bursts of other codes 32 samples
apart. Form a's 16-chip acquisition is misled by them, and its first pass,
with stages that follow the edges seen and lower final gains, does not
recover, where release 1.3's loop stays within the bounds on the same
detections (worst 0.46% and 2.1 samples). Form c keeps that loop for its
first pass.

The longer refinement also leaves reports of the last detections in
flight when ``bursts`` stops the search. The filter then sent its eight
held reports at once into a FIFO that held two unread ones, and two were
dropped. In the candidate, a report that the filter held while the search
ran, or one that arrives while such a report waits, leaves only as the
FIFO has room; any other report that finds the FIFO full is dropped and
counted as before, as the ``errors`` run requires (its ninth report, with
the host not reading, is dropped). A first form that held every due
report back failed ``errors``.

A trial in the survey script (not in the candidate) held the first pass's
rate for 20 chips instead of 16, with the later stages moved on by four
chips. It missed none of the survey's 18,576 bursts (worst 0.026% without
noise and 0.0387% at 17 dB) and kept the four reports of ``bursts`` that
form a put outside the bench's bounds inside them (worst 2.86 samples,
0.26%). Built into the model and RTL, it failed ``bursts`` on two other
reports (0.78% in scale each), so it was not kept. 24 and 32 chips
gave more accuracy and put the first of the four reports outside again
(3.13 and 3.82 samples).

Form c passes the twelve bench runs in the simulator and sign-off's
function check (``make RELEASE=1.4 function`` at commit 4fbd330: lock,
design, bench with 17 of 17 items, coverage, and mutants with 2 of 2
items; the twelve runs took 107 s). Five sampled mutants survived, two of
them in the candidate's new logic, which the bench has still to catch::

  survivor 20 (all): lag_correlator.sv:59: u_core.u_refinement.previous_negative inverted in 'use_previous ? previous_negative : current_negative', in the logic of u_core.u_refinement.u_lags.g_lag[5]...
  survivor 108 (control): report_filter.sv:158: u_core.u_report_filter.store[5] stuck at 1 as the condition of 'end else if (store[place]) begin', in the logic of ...gen_place[5].searching

and three in release 1.3's logic (the correlator's ``lag_high`` reset and
``search_rise``, a peak gate's enable). Its survey (run record v01)
misses 3 of 18,576 isolated bursts in scale, worst 0.077% at 17 dB, and
its worst scale error without noise is 0.0394%. Form a missed none. So the
candidate does not yet meet the specification's accuracy for every
isolated burst, and the refinement is open.

Layout
------

Synthesis of form a gave 42,927 cells without buffers, 4,020 more than
release 1.3's RTL, and placed setup +1.016 ns at the slow corner. At the
frozen outline its starting utilization is 57.27%, against the
requirement's 53 ± 1% that the project's floorplan check holds (55.05%
already for release 1.3's RTL in a fresh layout). A fresh layout of the
candidate at the frozen outline therefore misses the requirement, and
release 1.4 has to be an ECO on the routed 1.3 layout, as 1.1 to 1.3 were,
which keeps 1.0's floorplan at 53.03%. That ECO is not written.

To learn what a fresh layout at this outline gives, release 1.3's RTL was
laid out with the stages of release 1.0 (``make layout THREADS=8`` on the
tree with the seven patches applied) and judged by sign-off with the 1.0
configuration::

  SIGNOFF FAIL mauchline_rx-workload (not signed off): 25 passed; failed: lock, slack, clocks, electrical, record
  fail hold/func/fast_1p32V_m40C: -0.008158 ns (at least 0), u_core.u_mbist.bist_addr[5]$_DFF_PN0_/Q to u_core.u_raw_buffer.gen_macro[3].u_sram.u_macro/A_BIST_ADDR[5]
  fail slew/func/slow_1p08V_125C: 2 pins over; worst _38425_/C 2.526 ns (at most 2.507)
  fail slew/func/typ_1p20V_25C: 158.41 ps (at most 150), u_core.u_capture.assembly[5]$_DFF_P_/CLK; 3 of 10972 pins over

Lock failed because that tree's bench files were patched in place, and
record because the configuration's rows are release 1.0's. The layout
drew 51.46 mW at the functional peak (release 1.3's ECO 53.94 mW), with
setup +0.833 ns, skew 0.339 ns and 56.09% utilization after routing. The
flow's own extraction had left hold at +0.006 ns and the slews just under
their limits. The ECO round run again on sign-off's parasitics
(``make eco SIGNOFF_SPEF_DIR=...``, now ``make parasitics-eco``) cleared
slack and electrical (setup +0.847 ns, hold +0.120 ns, 37 of 37 electrical
items). The clock pins stayed: a ``sg13g2_buf_1`` leaf of the sample
clock drives them, which the flow's limit check passes and sign-off's
clock slew bar does not; leaving ``buf_1`` out of the tree builder's list
is the fix that a fresh layout would need. None of this changes the
delivered layouts.

Not done
--------

The candidate's accuracy misses, the ECO of release 1.4 on the 1.3 layout,
its layout, sign-off and release run, and the documents' description of
release 1.4. The specification, interface and integration notes describe
release 1.3.
