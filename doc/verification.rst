Verification
============

The top-level testbench ``mauchline_rx_tb`` drives Mauchline-RX at its
pins only. A sample source feeds the 8-bit sample bus, a ring host sends
packets and reads responses, and a bit-exact reference model written from
the interface and signal-processing sections of the specification predicts
every register value, counter and report. Every value that is checked is
compared with the model exactly. Physical sanity (arrival within three
samples of the injected burst, Doppler scale within 0.6% of the injected
one, dilation within three steps) is checked as well, so that a fault
shared by the model and the RTL is not hidden. A report of a burst that
is alone on its channel, at 17 dB or more and with the reset loop gains,
is also held to the arrival and scale limits of the specification,
section Refinement accuracy.

Files
-----

============================ ====================================================
file                         content
============================ ====================================================
``tb/rx_model_pkg.sv``       reference model: sample conversion, lane sums, best
                             lane per code, detection steps 1 to 3, refinement
                             (acquisition, both passes and line fit), report
                             words, and the host's replica construction
``tb/scene_pkg.sv``          front-end signal: Gold codes, tag bursts with
                             Doppler scale and carrier rotation, Gaussian noise,
                             each sample the mean over its sample period
``tb/ring_host.sv``          ring host: packets, responses, response timing
``tb/sample_source.sv``      sample bus driver, good and malformed sets
``tb/mauchline_rx_tb.sv``    clocks, pins, output monitors and the runs
``tb/memory_fault_pkg.sv``   the fault that a run plants in one SRAM model
``tb/sram_model.sv``         SRAM array with the kit macro's behaviour and the
                             planted fault
``tb/RM_IHPSG13_1P_*.sv``    the two macros' models on that array, with the
                             kit's pins
============================ ====================================================

Every run uses the project's own SRAM models in place of the kit's, named
as the macros' models in the sign-off configuration. They write, read and
pass a write through as the kit's models do, and they hold the fault that
the ``mbist`` run plants. A fault is given by the depth of its macro and
the macro's number among those of that depth, in the order the models
start, so the same bench plants it in the RTL and in a netlist.

``make bench-kit-models`` shows that they behave as the kit's. It runs
every listed run twice in four states on the same RTL, once with the
bench's own SRAM models and once with the kit's functional models of the
two macros in their place, and compares the bench's output line by line.
The fault package stays in both builds because the bench refers to it. The
kit's models cannot hold a planted fault, so the two planted-fault results
of the ``mbist`` run are not judged with them, and the rest of that run,
the fault-free memory test of all ten macros included, is compared as
every other run is. The target fails when a run differs between the two
sets of models or fails with either. ``make bench-kit-models-case`` shows
the comparison failing on a kit model whose output bit 13 is stuck at 1.

At commit 21f1829 every run gave the same output with both sets of models,
figures included (4 min 26 s at two runs side by side):

============ ============================= =============================
run          bench's own models            kit's models
============ ============================= =============================
nine runs    ``BENCH PASS``                ``BENCH PASS``, same output
``mbist``    ``BENCH PASS``                same output, the two planted
                                           faults not judged
============ ============================= =============================

Before the ``silence`` run loaded the replica memories, it failed in four
states with both sets, because their unwritten words read as unknown. The
two-state runs of sign-off never showed it.

The model takes the dilation count D from the ``ID`` register, which the
bench reads as its first access after every power-on reset, and takes
nothing from the RTL. The scene uses its own random generator, seeded by
``+seed``, so every simulator sees the same samples.

Running
-------

Each run is chosen with ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. ``+period_ns`` sets the ``clk_core`` period (8.333 ns).
``+seed`` (1) seeds the scene and the clock phases, and ``+watchdog_us``
(30,000) bounds the simulated time. The sample clock runs at 50 ns. The ring
clock runs at 100 ns except while memories are loaded, where it runs at
``+fast_ring_ns`` (20 ns) to save time. The design is asynchronous between
its clocks, and the response latency limit is relaxed from 12 to 40 cycles
only while the ring runs fast. Inputs change on the falling edge of their
clock and outputs are sampled there.

The ten runs took 37.9 s together in the function checks of the sign-off
command, four at a time (``bursts`` 9.2 s, ``errors`` 7.3 s, ``workload``
5.3 s, ``doppler`` 4.9 s, ``reset_soft`` 3.2 s, ``silence`` 3.1 s,
``reset_sweep`` 2.3 s, ``reset_pin`` 1.8 s, ``mbist`` 0.4 s, ``shift``
0.4 s). The budget in ``design.json`` is 40 s. The times depend on the load
of the machine, and the bench before the silence run loaded its memories
took 43.6 s on a busier one. With the report filter the ten runs took
43 s in run f06 and 63 s in the closing run f07 of release 1.1, each
while a CI run shared the machine, and 49 s in the release run rel2 with
nothing else on it, so release 1.1's bench does not meet the budget (a
note of the sign-off's bench check, not a failure). In the closing run f08
neither configuration's bench check gave that note, and in the release
runs rel3, side by side, release 1.1's took 41 s.

Release 1.0's bench is frozen with the tree, and its ``silence`` run still
fails in four states with both sets of SRAM models in ``make
bench-kit-models`` (12 failures of the peak detector's ``ages_bounded``
assertion in run f08), because it does not load the replica memories. The
sign-off command runs the bench in two states, where the run passes.
Release 1.1's bench, built from the patched copy with ``make RELEASE=1.1
bench-kit-models``, passes every run with both sets.

Release 1.2 changes only the report filter's clocking, and its bench and
model are those of release 1.1 unchanged: ``tb/`` and the bench and model
patches are locked, and the sixth patch touches ``rtl/`` alone. Its bench
runs on the copy under ``build/eco2/src`` in the sign-off command's
function checks, in four states with both sets of SRAM models and from
random start states (``make RELEASE=1.2 bench-kit-models`` and
``bench-random-start``). The gates are exercised in shift only on the
netlists, since the chains have no length on the RTL, by ``make
RELEASE=1.2 scan-shift`` on the routed netlist.

Release 1.3 changes only the clocking of 33 register sets, and keeps the
same locked bench and model. The seventh patch touches ``rtl/`` alone, and
its bench runs on the copy under ``build/eco3/src`` in the same checks.
The bench passed every run on the patched copy in four states and from
random start states 3 and 5 before layout. Mutants and coverage run on the
1.3 configuration. Mutants of a new gate's enable that the bench does not
catch are listed in ``signoff/pending`` and not mended in the locked bench.

Release 1.4 changes the refinement unit and the report filter in the
eighth patch, and the ninth patch changes the model's refinement to match
and adds the runs ``filter_span`` and ``refine_isolated``, twelve in all,
the most that the sign-off command takes. The tenth patch changes the
refinement's choice of lag, the eleventh changes the model's to match and
adds a second burst to ``refine_isolated``, and the twelfth stops the
refinement's datapath clock while the unit is idle.
Its bench runs on the copy that ``make RELEASE=1.4 eco-source`` builds, in
the same checks. The twelve runs of the ninth patch took 107 s in the
sign-off command's function check (run record e04), beyond the 40 s budget
of ``design.json``.

Reports are compared as a set keyed by their contents. The order of
hypotheses across channels depends on timing, but the sequence of starts on
each channel does not, so the bench waits until the chip has completed
exactly as many hypotheses as the model before it compares. The model runs
the channels one hypothesis each in turn, which is the chip's order except
where a refinement holds a channel back.

The model applies the report filter as a rule on releases. A report takes
a place when its detection is released, or passes when all eight places
are taken. A held report is dropped by a later release of its channel
whose start lies 256 to 510 samples after its own and whose magnitude is
at least k times its own (k = 2). It falls due when the search of its
channel reaches its start plus 766, which adds 512 samples of search to
the report latency, or at once when the search stops. Because most runs
end before the search gets that far, they clear ``CONTROL.search`` before
they wait for the last reports. Reports held while the search ran leave
the filter only as the FIFO has room, so none of them is lost when they
fall due together faster than the host reads.

Every report read is compared with the model's prediction, so each
verdict of the filter (held and sent, dropped or passed) must match. While
fewer than eight places are in use the model's verdicts are exact. Once
all eight are taken, which report passes depends on the order of releases
across channels, which the model follows only approximately, and a
mismatch there would show as a report that is not predicted. Each run
prints the most places in use (``FIGURE filter_places_max``) and the
largest added latency (``FIGURE filter_latency_samples``).

=============== ========== =================== ==========
run             places max run                 places max
=============== ========== =================== ==========
``workload``    8          ``reset_pin``       0
``bursts``      8          ``reset_soft``      4
``doppler``     4          ``reset_sweep``     0
``errors``      8          ``shift``           0
``silence``     8          ``mbist``           0
``filter_span`` 6          ``refine_isolated`` 2
=============== ========== =================== ==========

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 34 40 14

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - rst_n low at start. One set per 64 sample clocks on all channels, with one tag burst on four hydrophones at s0 + 20, strong bursts on channels 3 and 0 at s0 + 400, and a burst of code 0 300 samples ahead of each, release fraction 3. The correlator is saturated and the refinement runs. Every clock has its true period in the measured window. After the window the search runs past the strong bursts' releases and then stops.
     - Exactly four detections of the four-channel burst, one a channel, with the right code and dilation. Its report on channel 3 lies 378 samples ahead of the strong burst there at 0.39 of its magnitude and is dropped, a limit of the filter. One sidelobe ahead of each strong burst, 149 and 152 hypotheses ahead, is held and dropped. The run fails on any report more than 127 hypotheses ahead of a strong burst that is not a burst's (``FIGURE sidelobe_reports``, 0), and prints the nearer ones (``FIGURE near_sidelobe_reports``, 2). The burst at 0.530 of its strong burst is reported, and the one at 0.460 is dropped. Release 1.0, without the filter, fails this run on the two sidelobe reports. Only the reports that the model predicts are read. Every report, ``COUNTERS``, ``SET_COUNT`` and ``HYPOTHESES``. ``HYP_TIME`` keeps the 256-cycle pace while the correlator is saturated (see below). Prints ``FIGURE hypothesis_cycles`` from ``HYPOTHESES`` and ``HYP_TIME`` and fails above 256.
     - R2, R15, second review case 2, throughput goal, power (func)
   * - ``bursts``
     - 4D bursts in four rounds (48 at D = 12), each round enabling the dilations d = 4k + r with ``DIL_MASK``, on a 60 kHz carrier. Both extreme dilations with the correlator busy. Both soft resets between the two halves of the replica load.
     - Every lane's magnitude and dilation through a report equal to the model's, all 4D lanes observed. Both extreme loop rates with the correlator busy. Memories kept through a core reset.
     - R1, R3, second review cases 1 and 4
   * - ``doppler``
     - Two rounds of four bursts at 17 dB, one a channel and alone on it, from -0.6% to +0.6% with both ends and six scales halfway between dilations, all four codes. The search is stopped between the rounds and the gap is loaded without hypotheses.
     - Eight reports equal to the model's, each within the arrival and scale limits of the specification. Prints the worst arrival and scale errors.
     - Refinement accuracy, D1
   * - ``errors``
     - Refused and malformed ring packets of every kind, packets while a response is pending or being sent, 256 short packets, four malformed sample sets, sixteen simultaneous bursts with the host not reading, sets at the bus's full rate.
     - Status and data of every response, the malformed count and its wrap, register widths, ``FRAME_ERRORS``, loads refused while searching, all detections but nine and 1 report dropped and counted, the kept reports intact, 4 overruns, 4 stale detections.
     - interface errors, queue limits, second review case 5
   * - ``reset_pin``
     - rst_n at its minimum length from the start state. rst_n with packets two and three ring cycles after it, and sets four and five sample cycles after it. rst_n in mid-traffic with the search running.
     - Reset values of every register. A packet two ring cycles after rst_n is ignored and one at three is answered. A set four sample cycles after rst_n is ignored and one at five is taken. Core registers answer three ring cycles after rst_n.
     - R5, R6, reset rules
   * - ``reset_soft``
     - Loop gains kp = 6 and ki = 11. Sample reset in mid-traffic, core reset with two reports queued, both soft resets together.
     - The set count survives the sample reset, the set in flight is dropped, ``FRAME_ERRORS`` is cleared and the search goes on with exact reports across the reset. The report queue empties, core registers answer not ready, the soft reset bits and ``IRQ_ENABLE`` survive, and an access in the first cycle after the release is answered.
     - R5, R6
   * - ``reset_sweep``
     - Sample and core soft resets swept in one-cycle steps over a sample-set handover. rst_n swept over every third cycle of a core-register read.
     - The set in flight is taken or dropped but never twice, the next set is taken, and no frame error is counted. Every access after rst_n answers normally.
     - R6
   * - ``shift``
     - Slot alignment, a load of 1,800 bits a chain, one capture frame and an unload at 30 MHz with random chain data, following the test-mode protocol.
     - Each ``scan_out`` bit repeats its own ``scan_in`` bit after a fixed delay (see below). The chip works after a functional reset.
     - R4, R7, power (shift)
   * - ``mbist``
     - MBIST mode from time 0 with ``rst_n`` low, func mode for a power-on reset, MBIST mode after a reset, then func mode. Two more memory tests, each with a planted fault: a write that raises bit 7 of word 300 of a raw-buffer macro also sets bit 7 of word 100, and bit 21 of word 77 of a replica macro is stuck at 1.
     - ``scan_out`` is 0 by the first ring clock edge. done rises, fail stays 0, bits 7:2 stay low, and the ring and its registers answer. With each fault done rises with fail set, and ``rst_n`` then clears both at once with every clock stopped. The coupling fault is found only by the descending elements of March C-.
     - R13, V2, V3
   * - ``silence``
     - Silent input, threshold 0, dilations 0 and 1 disabled, code and replica memories loaded, 128 hypotheses a channel, the host reading reports.
     - Sixteen detections of magnitude 0 at dilation 2, released in one round. The refinement and the queue keep the first nine in release order (all codes of the first two channels, code 0 of the third), seven are counted as dropped, and every report equals the model's.
     - V4, V5
   * - ``filter_span``
     - Weak bursts of code 0 near sample 45 on channels 0 to 2, each with a burst of code 1 more than three times as strong behind it, noise 2 (8-bit units), threshold 3,000, release fraction 2. The detections lie 254, 256 and 252 samples apart. The weak reports' arrivals (word 0) lie two samples before their detections' start on channels 0 and 2 and one sample after it on channel 1. The stream stops one set short of the hypothesis that ends the hold of the weak reports of channels 0 and 2, then takes that set.
     - The weak report of channel 0 (start 254 samples ahead, arrival 256) reaches the FIFO, and that of channel 1 (start 256 ahead, arrival 255) is dropped and not counted in ``COUNTERS``. The weak reports of channels 0 and 2 are not read before the search starts the hypothesis 766 samples past their start, and are read once it has. Every report, ``COUNTERS`` and ``SET_COUNT``.
     - Report filter span and hold
   * - ``refine_isolated``
     - Two bursts without noise, each alone on its channel, replicas without carrier, threshold 6,000, 515 sets before the search starts and 470 after. Channel 0 carries code 0 (words 0x08BB0055, 0xC6BECE4A, 0x64048DCB and 0x0C92CDE8, whose first chips alternate and then run) with chip 0 at sample 101.0, scale 0.994, amplitude 60 (8-bit units) and carrier phase 3.902 rad. Channel 1 carries code 1 (words 0x7D7960FE, 0xBAFE03C4, 0x1B727992 and 0x28355C40, whose first 16 chips are mostly long runs, 0111111100000110) with chip 0 at sample 105.05, scale 0.994, amplitude 68 and carrier phase 2.124 rad.
     - The threshold is about half channel 0's best magnitude, and channel 1's best magnitude is 16,196. The search hands over start 98 on channel 0 and start 102 on channel 1, both at dilation 6, three samples and 0.66% from their bursts. On channel 1 the acquisition moves to lag 3. Both reports equal the model's and lie within 0.2 samples and 0.04% of their bursts.
     - Refinement accuracy, acquisition and its lag rule, both passes

The rate of sidelobe reports in the Mauchline-RX design review (V1) comes from
``+test=sidelobe_survey``, which is not one of the listed runs and uses the
model alone. It places one strong burst on each channel of ``+scenes``
scenes, as strong as the workload's, with the scene's samples averaged over
their period, and runs every channel until the burst's own detection is
released. Every other detection ahead of the burst's is one that a chip
without the filter reports. Detections 256 to 510 samples ahead (128 to 255
hypotheses) lie in the filter's span, and the nearer ones are left to the
fraction test of the peak detector. ``+survey_fraction`` sets the release
fraction (3). ``+scenes=100`` gives these figures for 400 bursts:

=============================================== =================== ===================
figure                                          fraction 3          fraction 1
=============================================== =================== ===================
detections in the span, 256 to 510 samples      79 (19.8%)          79 (19.8%)
their offsets                                   262 to 316          262 to 316
largest ratio to the burst's magnitude          0.2397              0.2397
90th percentile, median, smallest ratio         0.218, 0.194, 0.168 0.218, 0.194, 0.168
in the span and reported with the filter, k = 2 0 (0.0%)            0 (0.0%)
detections up to 254 samples ahead              621 (155.2%)        0
largest ratio of those                          0.3456              none
most places in use                              8                   5
=============================================== =================== ===================

``FIGURE sidelobe_reports_percent`` gives the rate in the span with the
filter, ``sidelobe_reports_unfiltered_percent`` the rate in the span
without it and ``sidelobe_near_reports_percent`` the rate of the nearer
detections, all per burst. The survey fails if any detection in the span is
reported. k = 2 drops reports up to half the stronger magnitude, 2.09 times
the largest ratio in the span. The nearer detections are all of other
codes, with ratios from 1/8 to 0.35, so they pass the fraction test at
fraction 3, and at fraction 1, which releases only detections of at least
half the channel's peak, none is released. The filter does not cover them.

Every run also checks, at each ring clock, that ``scan_out`` is 0 in func
mode, that no ring output or ``irq`` is unknown, that ``irq`` stays low
while ``IRQ_ENABLE`` is 0 and that no response appears that was not asked
for.

Search rate
-----------

While the correlator is saturated, hypothesis n completes at t0 + 256n
core cycles for a fixed t0. The ``workload`` run samples about every
100 us in its measured window, reading ``HYPOTHESES``, ``HYP_TIME`` and
``HYPOTHESES`` again. The two counts bracket the hypothesis that
``HYP_TIME`` shows, so each sample bounds t0. Every sample must give the
same t0 modulo 256, the bounds of all samples must overlap, and
consecutive samples must be more than 8,192 cycles apart so that the high
bits of ``HYP_TIME`` move. Three ring reads take longer than a hypothesis,
so the bounds are about four hypotheses wide and an error of 2,048 cycles
or more is always seen.

Scan chains
-----------

For each chain i the ``shift`` run records the bit driven on
``scan_in[i]`` and the level of ``scan_out[i]`` one nanosecond later, once
a frame. It looks for the smallest delay L, up to the number of frames
less 128, such that every output bit from frame L on equals the input bit
L frames earlier, in the load and in the unload separately. L is 0 on the
RTL, where the chains are empty, and the chain length on a stitched
netlist, so the same run serves both. The run fails when a chain has no
such delay, which catches a stuck, swapped or broken chain. Chains longer
than 1,672 flops need a larger ``+frames``.

Choices where the specification is silent
-----------------------------------------

The bench takes these readings of the interface, and fails where the chip
differs:

* A refused, malformed or not-ready read returns data 0.
* A malformed read has no side effect, so a long read of ``REPORT3`` removes
  no report.
* A packet that is ignored because its first bit was sampled on the third
  ``clk_ring`` edge after ``rst_n`` rises, or earlier, is not counted as
  malformed.
* The response latency is counted from the ring edge after which
  ``ring_rx_frame`` falls to the edge after which ``ring_tx_frame`` rises,
  and must be at most 12 cycles.
* The sample domain is released two sample clocks after ``rst_n`` rises,
  through its two-stage synchronizer, so a set whose frame comes four
  sample clocks after ``rst_n`` is ignored and one at five is taken. After a
  soft reset is cleared, the sample bus takes a set whose frame comes on the
  first sample clock after the end of the response.
* ``HYP_TIME`` reads 0 after a core reset.
* In MBIST mode the core registers answer as well as the ring registers.
* In MBIST mode ``scan_out`` is 0 while ``rst_n`` is low, at once when
  ``rst_n`` falls, and from any start state by the first ring clock edge.

Resets in simulation
--------------------

``rst_n`` is high at time 0 and falls 0.1 ns later, so that every
asynchronous flop sees a falling edge from any start state, four-state or
two-state. A second ``rst_n`` pulse at the minimum length (four ring
cycles) follows, because a domain reset net that starts low sees no
falling edge, and flops on gated clocks would then keep their start values.
No output is judged before that pulse has ended, except ``scan_out`` in the
``mbist`` run, after the first ring clock edge.

Every RTL assertion holds only once its domain is out of reset. The
concurrent ones are clocked by their unit's clock and disabled by its
domain reset, and the immediate ones sit in the branch of their register
process that runs out of reset. ``make bench-random-start`` runs every
listed run on the simulator with the design, and only the design, in a
random two-state start state (starts 3 and 5 by default,
``BENCH_RANDOM_SEEDS``). Each run must end in ``BENCH PASS`` with no failed
assertion. The bench that sign-off builds passes every run in the same way
from Verilator's random start (``+verilator+rand+reset+2
+verilator+seed+N``, N = 3 and 5).

Limits of the checks
--------------------

The start pair of the throughput figure is read while hypotheses complete.
The count is corrected by the hypotheses that completed between the two
reads, estimated from the time between them, so the figure is exact to
within one hypothesis in about 800. Refinement that starts
while the correlator reads the same channel happens in the ``bursts`` run
many times, but the bench cannot see when it happens. MBIST is seen to
fail on two planted faults, one of each kind, and the SRAM models have no
other kind. The capture frame's response is shifted out but not compared
with an expected value. Only the ``doppler`` and ``refine_isolated`` runs
have bursts that fall under the accuracy limits.
The bursts of the other runs overlap on their channel, are weaker than
17 dB or use other loop gains, and are held to the sanity bounds alone. No run drives the loop
rate to its limits of ±1% of nominal.

Mutants and coverage
--------------------

The function checks of the sign-off command draw 30 mutants over all
modules and 20 more in control logic, and run every listed run against
each. Four survived until the planted MBIST faults and the ``silence`` run
were added:

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - mutant
     - caught by
   * - MBIST address order, ``descending`` stuck at 0 in the MBIST
       controller, so every element ascends
     - ``mbist``, coupling fault
   * - replica macros left out of MBIST, ``bist_addr[8]`` stuck at 1 in the
       replica bank's BIST select
     - ``mbist``, stuck bit in a replica macro
   * - ``best_a_found`` stuck at 1 where a disabled dilation above 0 holds
       it, in the peak detector
     - ``silence``
   * - bit 1 of the peak detector's step count inverted, so codes 1 and 2
       are left out of the channel peak and the codes are released in
       another order
     - ``silence``

The lost reset of the MBIST fail result in the test control, which the
check of ``scan_out`` before the first clock edge used to catch, is now
caught by the check with ``rst_n`` low and every clock stopped.

============================= ================== ==================
figure                        before             after
============================= ================== ==================
mutants caught, all modules   28 of 30 (93.3%)   30 of 30 (100%)
mutants caught, control logic 18 of 20 (90%)     20 of 20 (100%)
lines covered                 98.7%              98.9%
branches covered              97.2%              97.6%
============================= ================== ==================

One more mutant, the lost reset of ``lag_high`` in the correlator, is
proved to change no output. The figures after the change come from the
function checks of the sign-off command on the bench with the report
filter of release 1.1 and its eight places, which catch every mutant.
