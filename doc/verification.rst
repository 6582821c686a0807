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
                             loop, report words, and the host's replica
                             construction
``tb/scene_pkg.sv``          front-end signal: Gold codes, tag bursts with
                             Doppler scale and carrier rotation, Gaussian noise,
                             each sample the mean over its sample period
``tb/ring_host.sv``          ring host: packets, responses, response timing
``tb/sample_source.sv``      sample bus driver, good and malformed sets
``tb/mauchline_rx_tb.sv``    clocks, pins, output monitors and the runs
============================ ====================================================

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

Reports are compared as a set keyed by their contents. The order of
hypotheses across channels depends on timing, but the sequence of starts on
each channel does not, so the model runs each channel on its own and the
bench waits until the chip has completed exactly as many hypotheses as the
model before it compares.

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
     - rst_n low at start. One set per 64 sample clocks on all channels, with one tag burst on four hydrophones and a strong burst on one channel, release fraction 3. The correlator is saturated and the refinement runs. Every clock has its true period in the measured window.
     - Exactly four reports of the four-channel burst, one a channel, with the right code and dilation. Sidelobes of the strong burst pass the threshold ahead of its peak, and only the detections that the model predicts are reported. Every report, ``COUNTERS``, ``SET_COUNT`` and ``HYPOTHESES``. ``HYP_TIME`` keeps the 256-cycle pace while the correlator is saturated (see below). Prints ``FIGURE hypothesis_cycles`` from ``HYPOTHESES`` and ``HYP_TIME`` and fails above 256.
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
     - MBIST mode from time 0 with ``rst_n`` low, func mode for a power-on reset, MBIST mode after a reset, then func mode.
     - ``scan_out`` is 0 before the first clock edge. done rises, fail stays 0, bits 7:2 stay low, and the ring and its registers answer.
     - R13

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
* A packet that is ignored because it started fewer than three ring cycles
  after ``rst_n`` is not counted as malformed.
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
* In MBIST mode ``scan_out`` is 0 while ``rst_n`` is low, from any start
  state.

Resets in simulation
--------------------

``rst_n`` is low from time 0, falling from unknown, so that a four-state
simulator resets every flop at once. A second ``rst_n`` pulse at the minimum
length (four ring cycles) follows, because a simulator that starts every
flop at 0 sees no falling edge on a domain reset that starts low, and flops
on gated clocks would then keep their start values. No output is judged
before that pulse has ended.

Limits of the checks
--------------------

The start pair of the throughput figure is read while hypotheses complete.
The count is corrected by the hypotheses that completed between the two
reads, estimated from the time between them, so the figure is exact to
within one hypothesis in about 800. Refinement that starts
while the correlator reads the same channel happens in the ``bursts`` run
many times, but the bench cannot see when it happens. MBIST can only be
seen to pass on fault-free memories. The capture frame's response is
shifted out but not compared with an expected value. Only the ``doppler``
run has bursts that fall under the accuracy limits. The bursts of the other
runs overlap on their channel, are weaker than 17 dB or use other loop
gains, and are held to the sanity bounds alone. No run drives the loop
rate to its limits of ±1% of nominal.

Known survivors
---------------

These mutants of the RTL are not caught by any run:

* The MBIST address order (``descending`` in the MBIST controller stuck at
  0). With fault-free memories, an ascending-only March test gives the same
  result at every port.
* The replica macros left out of MBIST (``bist_addr[8]`` in the replica
  bank). Their contents can only be seen through a detection, which needs
  a window of sets and 127 further hypotheses a channel, about 1.5 ms of
  simulated time, and that does not fit the time budget of the runs.
* The best dilation of chain A when dilation 0 is disabled and the first
  enabled one has magnitude 0 (``best_a_found`` in the peak detector). Only
  a detection from zero samples with a zero threshold shows it.
* Bit 1 of the peak detector's step count inverted. The take steps then run
  in another order, and the hits of codes 1 and 2 are left out of the
  channel peak. It would show as a weak detection that the release
  fraction drops after a strong burst of code 1 or 2 on the same channel,
  which no run has.
