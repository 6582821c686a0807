Mauchline-RX design review
==========================

The architecture was reviewed before design work by reviewers who had only
the requirements and the plan. Each finding below comes with a failing case
that was worked through the plan, and the plan was corrected before any
RTL. A second review of the corrected plan found the cases S1 to S5, and
their fixes are part of the Mauchline-RX specification. Findings against
the design itself are numbered from D1.

The last column names the bench run, assertion or flow check that covers
each case. Results are in the run records: f01 is the first whole
sign-off run, g01 the project's gate-level scripts on the routed netlist
of f02, r08 and r09 layout runs, f04 the closing ``make signoff`` of
release 1.0 and f07 that of release 1.1, each of which ran every bench
run, the function checks and each of the project's own scripts again and
passed, and f09 that of the three releases from the tree, with release
1.2 as an ECO on 1.1. The cases
V1 to V6 were found later, by the testbench, its mutants and its random
start states, and V7 to V11 while release 1.1 was made. They are listed
under Verification findings.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With the correlator still reading the channel under refinement, the
       four new samples of a chip fall in banks A, A, B, B while the
       correlator holds one bank each cycle and a capture write takes the
       other. The last read issues up to 8 cycles late and the loop needs
       26 cycles. A five-sample chip at +0.6% needs 25 even without a write.
     - The correlator takes no hypothesis of the channel under refinement.
       Refinement reads beat capture writes, which wait in a one-word
       register per channel. The budget, restated for five reads, is 22 of
       24 cycles.
     - RTL assertion in the refinement unit that each chip closes within
       24 cycles, active in every bench run. Bench run ``bursts`` refines
       detections at every dilation, both extremes included, while the
       correlator searches.
   * - R2
     - serious
     - A burst 4 dB over the threshold puts every dilation lane of its code
       over it, each a local maximum over delay, so one channel fills the
       queue of four and the other three channels are lost.
     - Best lane per code for each hypothesis, then threshold and local
       maximum per channel and code, a queue of eight and a drop counter.
       S2 replaces the local maximum.
     - Bench run ``workload``: one burst on all four channels must give
       exactly four detections, one a channel, and reports equal to the
       model's. Bench run ``errors`` fills the queue of eight and checks the
       drop count.
   * - R3
     - serious
     - A sample spine registered every eight lanes delivers sample k to the
       near lanes three cycles before the far ones, while every lane gets
       replica row k in the same cycle, so 48 of 64 lanes correlate a
       shifted window.
     - Registered fan-out tree of equal depth, replica row read early by
       that depth, replica bits registered at each lane.
     - Bench run ``bursts`` observes a detection from each of the 4D lanes
       and compares every report with the model. Correlator assertions
       check that replica row k meets sample k at the lanes.
   * - R4
     - serious
     - Scanned reset synchronizer outputs and soft-reset bits carry random
       chain data in shift, so the first 0 on them clears a whole domain in
       the middle of the shift.
     - In shift and capture each domain reset comes from ``rst_n`` through
       a mux after its synchronizer, the soft-reset bits are masked, and
       the stagger sequencer is reset from the pad alone and not scanned.
     - ``make scan-shift``: shift of all eight chains on the routed
       netlist (g01). Bench run ``shift`` on the RTL checks that the chip
       works after a scan session.
   * - R5
     - serious
     - A core soft-reset bit written through the core half of the ring
       handshake either clears itself in a runt pulse and replays the write,
       or holds the core in reset with no way out.
     - Soft-reset bits in the ring half of ``control_unit``, cleared only by
       ``rst_n``. Core registers answer not ready while the core is in
       reset.
     - Bench run ``bursts`` checks not ready during both soft resets and an
       access on the first cycle after the release. Bench run
       ``reset_soft`` applies each soft reset in mid-traffic.
   * - R6
     - serious
     - A core reset alone with five reports read zeroes the write pointer
       but not the read pointer, and the ring sees eleven entries in a FIFO
       of eight. A sample reset alone flips the request toggle, the core
       takes a phantom set and every later arrival moves by 6.25 µs.
     - Every crossing is one reset unit. Both halves are cleared when either
       domain resets, the far half through its own synchronizer. A core
       reset empties the report FIFO and a sample reset drops the set in
       flight.
     - Bench run ``reset_soft``: core reset with reports queued, sample
       reset with sets arriving, both together. Bench run ``reset_sweep``:
       each soft reset swept over the cycles of a set hand-over, ``rst_n``
       over a ring access. Bench run ``reset_pin``: all resets at the
       minimum length.
   * - R7
     - serious
     - ``scan_en`` with a 13 ns input delay changes in the middle of a
       shift frame, so groups 2 and 3 load one bit short and unload one bit
       early, and no timing mode sees the change.
     - ``scan_en`` changes only while ``clk_core`` is stopped low after
       slot 3 and before the next slot 0, case analysis holds it in every
       mode, and the test-mode note gives the protocol.
     - ``make scan-shift``: routed-netlist shift simulation with one load,
       capture and unload pattern under that protocol (g01). Bench run
       ``shift`` drives the same protocol on the RTL and netlists.
   * - R8
     - serious
     - A 1.70 mm core needs a die of at least 2.373 mm once the 337 µm edge
       stack is counted, and a core sized on flops before the scan swap
       starts at 57 to 58% utilization rather than 53%.
     - Starting utilization defined after the scan flop swap. Core about
       1.73 mm and die about 2.40 mm at D = 16 (1.78 and 2.46 mm at
       D = 20), final figures in the floorplan document.
     - Floorplan check in CI (``make check-floorplan``) of starting
       utilization, keep-out, pad sides and macros; die and core outline
       in the whole sign-off run (f01).
   * - R9
     - serious
     - A lane takes about 7,200 µm², so a lane column of 24.5 by 400 µm is
       73% full before the spine and peak detector, over the placer's
       density.
     - Band height from the synthesized lane area at no more than 60% local
       density, about 500 to 530 µm. Lane pitch 22.48 µm.
     - Placement density and congestion at global route in the run
       records (r08, r09: no overflow beyond free tracks).
   * - R10
     - minor
     - With capture clocks staggered like shift, a hold path between the
       core tree and the muxed ring or sample tree is timed with 8.3 ns of
       margin, while in silicon both edges coincide.
     - Capture group clocks have coincident edges at core cycle 4n, period
       33.333 ns.
     - Sign-off hold in capture at the fast corner, +0.044 ns (f01).
   * - R11
     - minor
     - The core center falls inside a raw-buffer macro, and no vertical
       route can cross a macro, so a clock root there can't be reached.
     - Clock root and group gates just above the lane band at mid-width,
       fed up the channel between the replica macros.
     - ``make targets``: insertion delay 2.46 ns and skew 0.265 ns (f04),
       and the layout picture.
   * - R12
     - minor
     - A third replica macro mirrored like the south pair faces its pins
       away from its lanes.
     - The third macro is placed in R0 with its pins facing south.
     - Floorplan check of macro orientation. It exercises this case only at
       D above 16, and then still requires every replica macro in MX on the
       south edge, so it must learn the third macro's place first.
   * - R13
     - minor
     - MBIST ``done`` and ``fail`` leave through a single ``clk_ring`` flop,
       a one-stage synchronizer into a port, and scan outputs held low
       outside scan modes would hide them.
     - ``sync_2ff`` into ``clk_ring``, then the output register.
       ``scan_out`` is low only in func.
     - Bench run ``mbist`` checks ``done``, ``fail`` and the low bits of
       ``scan_out`` on the RTL. Sign-off crossing check (f01) and
       ``make mbist-netlist`` on the final netlist (g01).
   * - R14
     - minor
     - A 60 µm channel between facing raw-buffer macros leaves 20 µm of
       rows after halos for 64 output flops and the port logic beside 376
       pins.
     - Channel of about 100 µm.
     - Congestion at global route in the run records (r08, r09).
   * - R15
     - minor
     - A sustained run at the customer's sample rate measures 375 cycles per
       hypothesis rather than the correlator, and a run at the bus's
       maximum rate overruns the buffer within 0.5 ms.
     - The workload feeds one set per 64 sample clocks for a window far
       shorter than the buffer's slack, and the figure counts the
       hypotheses completed in that window.
     - Bench run ``workload`` prints ``FIGURE hypothesis_cycles`` from
       ``HYPOTHESES`` and ``HYP_TIME`` and fails above 256. The sign-off
       limits hold the same figure to at most 256.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - Real-valued replicas miss fast tags. A 40 kchip/s tag needs a carrier
       of at least about 40 kHz, so at 0.6% dilation a 240 Hz offset
       remains after mixing. The phase turns by 0.76 cycle over the
       3.175 ms burst, and a real replica sums to about 28% of the peak.
     - Replica values +1, +j, -1 and -j, so each dilation's replica carries
       the carrier's Doppler rotation. Each lane swaps and negates I and Q.
     - Bench runs ``bursts`` and ``workload`` send bursts on a 60 kHz
       carrier with the Doppler offset of their dilation, and compare
       code, dilation and report with the model.
   * - S2
     - serious
     - Sidelobes of a strong burst are over the threshold and local maxima
       over delay, so they fill the detection queue before the burst's main
       peak arrives.
     - The strongest candidate of each channel and code is held for 127
       hypotheses and queued only if its magnitude times 2^f is at least the
       channel's peak.
     - Bench run ``workload``: one strong burst on all four channels must
       give exactly one detection a channel.
   * - S3
     - serious
     - An asynchronous soft-reset assertion clears a crossing's toggle and
       seen flags at slightly different instants while the other domain
       runs, which leaves a phantom or lost transfer.
     - Soft resets are taken synchronously into every domain they clear,
       through that domain's reset synchronizer. Only ``rst_n`` asserts
       asynchronously.
     - Bench run ``reset_sweep``: each soft reset swept across a sample-set
       hand-over, the sample reset on every sample cycle, with the set
       counted once or not at all.
   * - S4
     - serious
     - The refinement can start on a channel while the correlator is still
       reading it, and the loop then misses its 24 cycles.
     - The refinement requests its channel, and the correlator grants it
       after the last read of any hypothesis in progress on that channel.
     - RTL assertions that the correlator and the refinement never read one
       channel in the same cycle and that each chip closes within 24
       cycles, active in bench runs ``workload`` and ``bursts``.
   * - S5
     - minor
     - A report that finds the report FIFO full has no defined outcome, so
       the refinement could wait on the host and hold its channel.
     - The report is dropped and counted in ``COUNTERS``, so the refinement
       never waits for the host.
     - Bench run ``errors``: sixteen detections at once with the host not
       reading. The report queue keeps eight of the nine refined and counts
       one dropped.

Design review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - At the reset gains the refinement reports a scale up to 0.34% off
       after 127 chips, about three dilation steps at D = 12, so a report
       can be further from the tag than the detection it started from. The
       phase gain is too small to pull in the start error of up to half a
       chip that the search leaves, so the rate takes up that error and
       does not settle within the burst. The testbench bound of 0.6% could
       not see it.
     - Gain schedule in four stages, with the rate held over the first 16
       chips and 8 more fraction bits in the rate register. Early and late
       take the first and last point of the chip, the accumulators leak by
       a half, the loop holds on the first chip, and the discriminator
       limit is tighter after the first stage. The accuracy is stated in
       the specification, section Refinement accuracy. The testbench scene
       averages each sample over its period, because point samples of
       rectangular chips cannot give the scale to better than 0.2%.
     - Bench run ``doppler``: eight bursts from -0.6% to +0.6%, each held
       to the accuracy limits. Worst errors 0.77 samples and 0.218% before
       the fix, 0.081 samples and 0.025% after it.
   * - D2
     - serious
     - The release 1.1 ECO rerouted 6,841 nets, and its short Metal5 wires
       over the report filter's cells broke up the 2 µm Metal5 fill
       squares. Coverage in 800 µm windows over the ECO fell under the
       kit's 25% (rule M5Fil.h), and run f05 failed DRC there.
     - Inside the ECO's region alone (the new cells' bounding box, 20 µm
       wider), the fill adds 1 µm Metal5 squares 0.45 µm apart in the
       gaps that the 2 µm pattern leaves. Fill elsewhere, the seal ring
       and the pad ring are unchanged.
     - Sign-off ``drc`` in run f06 (the rule passed; only its pending row
       failed) and in the closing run f07 (pass).
   * - D3
     - minor
     - The ECO stages' own stops (a cut pin on another net than the
       change list says, a 1.0 cell moved or removed) had never been seen
       to fire, so a stop that could not fire would not have been noticed.
     - Bad inputs for two of them in ``tests/cases``. The stages' other
       stops still have none (Mauchline-RX layout manual, section Release
       1.1 ECO).
     - ``make eco-stage-cases``, which continuous integration runs.
   * - D4
     - major
     - Release 1.1 was kept by changing ``rtl/``, ``tb/``, ``design.json``
       and the sign-off configuration in place, so the tree no longer built
       the frozen release 1.0, which could only be rebuilt from a worktree
       of commit 2465df2, and one configuration judged both the ECO and the
       frozen design's limits.
     - The tree holds release 1.0 again. Release 1.1's RTL and test change
       stands as patches in ``eco/``, which make applies to a copy under
       ``build/eco``, and the ECO has its own configuration with the ECO's
       targets as goals (Mauchline-RX layout manual, section Release 1.1
       ECO).
     - Run f08: one ``make signoff`` builds 1.0 from the tree with the
       final DEF of f04 and the ECO on it with the final DEF of f07, and
       signs off both configurations. ``make eco-source-case`` shows
       the copy stopping on a patch that no longer applies.
   * - D5
     - minor
     - Nineteen of the ECO's clock branch buffers (``sg13g2_buf_8``, such as
       ``clkbuf_eco_100``) drive nothing, since the clock stage hung all
       their leaves one level higher. They still load their parent clock
       nets and draw leakage.
     - None in release 1.1, which is frozen. Release 1.2's netlist stage
       removes them with every other cell that drives nothing (G1).
     - ``make RELEASE=1.1 rerouted-nets`` lists the 19 nets in 1.1 (run
       record f08). Release 1.2's final stage stops on any cell without a
       load, and passed in run f09.
   * - D6
     - serious
     - The search trades start against dilation, so it can hand the
       refinement a start three samples and a scale 0.66% from the burst.
       The early and late points see a position error only when it is
       under about a sample and only at chip edges, so a code whose first
       chips alternate and then run gives the first stage nothing, and the
       rate winds to its limit: the burst at 101.0 samples and scale 0.994
       was reported 2.33 samples and 0.80% off. D1's fix held only for the
       eight bursts of ``doppler``.
     - Release 1.4 adds an acquisition over nine lags, keeps release 1.3's
       loop as a first pass with its later stages at chips 48 and 96, and
       adds a second pass with an edge detector and a line fit
       (specification, section Refinement; run records e04 and v02).
     - Bench run ``refine_isolated`` (that burst, within 0.2 samples and
       0.04%); survey v02, where no isolated burst of 47,472 misses and
       release 1.3's arithmetic misses 89 of each set of 8,256 (v01).
   * - D7
     - serious
     - In the release 1.4 ECO, the new flops of group 2, whose start flops
       nearly all went, were first hung one level below the idle leaves
       of the old tree and from branch buffers higher up. By the placement
       estimate they arrived from 1.75 to 4.3 ns against 2.74 to 3.0 ns
       for the kept flops, and repair added 5,334 hold buffers.
     - Group 2's tree is built anew by the tree builder, first under every
       new gate and then from the group gate, so that it counts the gates'
       trees. The other groups' new gates hang where their flops meet the
       group's mean latency (Mauchline-RX layout manual, section Release
       1.4 ECO).
     - Run record e05: every core flop within 2.74 to 3.31 ns by the
       placement estimate, 13 hold buffers; the skew target of the
       closing run.
   * - D8
     - minor
     - The release 1.4 ECO's new registers and rebuilt tree buffers kept
       the names of the cells they replaced, at new places. Sign-off's
       goals counted 1,559 moved and 104 resized start cells in f12.
     - A new register or gate with a start cell's name and cell, in any
       drive strength, takes that cell's master, place and orientation
       (1,454 cells); rebuilt tree buffers get names of their own (run
       record e06).
     - The final stage's count of moved start cells (0) and sign-off's
       goals in the closing run f13 (0 moved, 0 resized).
   * - D9
     - medium
     - Release 1.4's new cells took the sites that fill cells held over
       the ECO's region, and Metal2 fill keeps 1 um from every
       transistor, so two 800 um windows there held 21.7% to 24.2% of
       Metal2 against the kit's floor of 25% (M2Fil.h) in f12.
     - Over the ECO's region the GDS fills Metal2 with the free area
       itself, cut into pieces of at most 5 um, where tiles of 1 um and
       more found no room: the worst window holds 35.5% by the project's
       own measure (run record e06).
     - Sign-off's DRC in the closing run f13 (M2Fil.h passes).
   * - D10
     - minor
     - A copied ``sg13g2_o21ai_1`` drove a raw-buffer macro's address pin
       over a long wire: sign-off's extraction read 0.627 ns of slew at
       the slow corner against the pin's 0.595 ns. A net of 35 clock-gate
       test enables, which case analysis holds constant, reached 2.915 ns
       against 2.507 ns, since repair gives a constant net no slew.
     - The post-route round buffers each SRAM input pin of a new net over
       0.45 ns by the router's extraction, and splits every new non-clock
       net over eight loads behind buffers (run record e06).
     - Sign-off's electrical check in the closing run f13 (37 of 37 items).
   * - D11
     - medium
     - Release 1.4 drew 55.61 mW at the functional peak in f12 against
       the ECO's goal of 55.0 mW, which estimated the new refinement at
       1 mW; the new units add about 800 flops, 657 of them on group 2's
       root. The core clock domain's skew was 0.618 ns against 0.6 ns.
     - A busy gate stops the refinement's pipelines and loop filter (423
       flops) while the unit is idle (twelfth patch); the kept registers
       shorten group 2's tree (run record e06).
     - Sign-off's goals and the project's skew check in the closing run f13 (53.51 mW against 55.0 mW; skew 0.439 ns).
   * - D12
     - serious
     - Release 1.4's acquisition moved to its largest lag only when that
       lag exceeded twice lag 0. For a code whose first 16 chips are
       mostly long runs, lag 0 keeps much of its correlation three samples
       from the burst: the burst of code 0x7D7960FE... at 105.05 samples
       and scale 0.994, detected at start 102 and dilation 6, gave lag 3 at
       1.50 times lag 0, stayed at lag 0, and was reported 0.120 samples
       and 0.047% off. The survey found 2 such misses in 245,100 bursts
       without noise and a scan around the burst 1,123 in 99,696.
     - The position moves to the largest lag when that lag exceeds 9/8 of
       lag 0 and reaches 3/8 of the detection's magnitude (signal
       processing, section Acquisition; run record v03). A rule on lag 0
       alone put bench reports of ``bursts`` at the rate's limit.
     - Bench run ``refine_isolated`` (its burst on channel 1, which fails
       with the old rule); survey v03 and its scan, without a miss.

Release 1.2 plan review
-----------------------

The plan for release 1.2, the report filter's places behind clock gates
as an ECO on the routed 1.1 layout, was reviewed by one reviewer with only
the requirements and the plan. The four minor cases below were fixed in
the plan before the ECO was built. The review recomputed the function in
functional and capture mode, the gates in shift, the chain lengths, the
power estimate and the skew margin, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - minor
     - With only the hold muxes, the 1.1 branch buffers whose loads are
       all place flops and the 19 dead buffers removed, the buffers of the
       ``store`` fan-out to the mux selects and the upper branch buffers
       whose loads all went are left driving nothing, and the clocked ones
       still toggle at 120 MHz.
     - Every cell that the removals leave without a load also goes, in
       rounds until none is left, and counts against the bound on cells
       removed (run record e02: 2,089 cells in 14 rounds).
     - The final stage's check that no cell is without a load, seen to
       stop on ``tests/cases/gate_unloaded_cell.txt`` (``make RELEASE=1.2
       gate-stage-cases``); sign-off's frozen check with the removed cells
       listed, in run f09.
   * - G2
     - minor
     - The gate's enable is taken at its latch, whose clock comes earlier
       than the flops' by the gate and the branch, and the enable comes
       through the priority chain of small gates, which the older Liberty
       copies read up to 0.32 ns optimistic.
     - The hazard is stated as the gate and branch delay, less the
       removed select fan-out and mux, and the gating check is made with
       the kit's Liberty.
     - Sign-off's slack check with the kit's Liberty, and the worst
       enable slack at the gates' GATE pins in run record f09.
   * - G3
     - minor
     - The plan's +0.866 and +0.662 ns read as gains from the library
       change, which can only lower a slack.
     - Restated as the worst slack with the kit's files (setup +0.866 and
       +0.662 ns, hold +0.049 and +0.050 ns in 1.0 and 1.1); a frozen
       release that fails with them stays listed with its figure.
     - Run record h02 (+0.869 and +0.663 ns setup, +0.048 and +0.050 ns
       hold by sign-off), and the sign-off of 1.0 and 1.1 on the kit's
       Liberty in run f09.
   * - G4
     - minor
     - Hold at the 736 place D pins falls by the lost mux delay on
       ``pack(in_data)`` even where the capture clock comes earlier, which
       the plan did not name.
     - Both causes are named, and the repair stage mends hold at the fast
       corner in functional, capture and shift mode, within the 8% limit.
     - Sign-off's hold slack at the fast corner in every mode and the
       project's hold-buffer check, in run f09.

The plan for release 1.3, the remaining enable-loaded core registers
behind clock gates as an ECO on the routed 1.2 layout, was reviewed by one
reviewer with only the requirements and the plan. Two serious findings and
one minor one were fixed in the plan before the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - A 1.0 leaf that loses gated flops drives its other flops earlier,
       and a tap that gains a gate clocks its other flops later, so skew
       can pass 0.40 ns on flops that the ECO never edits and hold at the
       fast corner (+0.044 ns in 1.2) can fail, scan-in pins included.
     - A balance stage on a routed trial at both corners compares every
       flop with its 1.2 latency and restores flops moved by more than
       20 ps; hold is repaired at the fast corner in every mode on every
       endpoint whose clock changed.
     - Open. Run record e03: skew 0.396 ns by the project's script; 16
       flops (fast corner) and 840 (slow) moved by more than 20 ps, the
       16 up to 35 ps earlier at the fast corner; moving flops to other
       leaves made it worse in trial runs, and clock buffers on their
       leaves (trials a7 to a7c) left nine 22 to 24 ps late. The moved
       flops' data nets are open to hold repair, and sign-off's hold at
       the fast corner in every mode is +0.037 ns in f10 (run record
       f10, same figures as s02).
   * - H2
     - serious
     - ``if (load) r <= v; else if (clear) r <= 0;`` folded as
       D = load ? v : (Q & ~clear); with the hold mux gone and D = v, a
       cycle with the clear alone loads v where the RTL gives 0.
     - D keeps the RTL's next value on every cycle with the enable true;
       the enable is its own net; the netlist is proved equal to the
       patched RTL before any layout stage.
     - Closed. Every next value is a net proved equal to synthesis's by
       the solver, or a copy of its cone (``scripts/register_gates.py``);
       ``make RELEASE=1.3 equiv-eco`` EQUIVALENT; the proof of the
       netlist with one accumulator's clear tied off
       (``tests/cases/bank_clear_dropped.txt``) fails on that cell (run
       record e03); the proof and that case again in f10 and f11, and
       the locked bench on the 1.3 netlists in sign-off's gatesim check
       (s02, f10 and f11, run records s01, f10 and f11).
   * - H3
     - minor
     - The rule "bits × (1 − duty) ≥ 8" took a gate as 2.7 flop pins,
       though the estimate's 0.5 mW for 30 gates is about 4.1; and the
       despreaders' saving was taken in full.
     - A gate costs about four flop pins, the threshold is 12 effective
       bits, and each set's saving is its pin power times (1 − duty).
     - Run record h03 (33 sets, every one at 16 effective bits or more,
       estimated 2.85 mW); sign-off's power of 1.3, 53.94 mW against
       57.43 mW for 1.2 (s02 and f10, run records s01 and f10).

Release 1.4 plan review
-----------------------

The plan for release 1.4 replaces the refinement loop with an acquisition
over the first 16 chips, a first pass whose stages follow the chip edges
seen, and a second pass over the whole burst with an edge detector and a
line fit (specification, section Refinement). It changes the architecture
of the refinement unit, so it was reviewed by one reviewer with only the
requirements and the plan, before the RTL changed. The review recomputed
the refinement's duration, the search rate, the stale rule, the report
filter's order and the queue, the line fit's formula, constants and
widths, and the lag sums' chip assignment, and ran the plan's arithmetic
over all 129 codes with start errors up to 3.6 samples and scale errors
up to 0.68% without a miss. The cases below were fixed in the plan. The
changes made afterwards (V14, V15, the first pass's later stages and the
new lane split of the shift groups) were reviewed in the same way once
they were written (section Release 1.4 change review).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - K1
     - serious
     - The plan did not give the width of the Farrow output y. Taking it
       as 13 bits with three fraction bits, 64 points reach 163,840 and a
       17-bit lag sum wraps: a full-scale burst on I three samples late
       picks lag +4 and reports 8.04 samples and 0.41% off.
     - The specification gives y as the doubled 8-bit interpolant, at
       most 320 in magnitude over every extreme input, so the lag sums
       stay under 21,120 and take 16 bits. The survey adds full-scale
       bursts.
     - Survey v01 at amplitude 100 to 127 and 17 dB (worst 0.070 samples
       and 0.0197%); the RTL's lag sums at the specified width, compared
       with the model in every bench run.
   * - K2
     - medium
     - In the second pass E is complete only with the fourth point, as L
       is, so with one magnitude unit ``|E|`` and ``|L|`` come two cycles later
       and the chip takes 23 cycles, not 21.
     - A second magnitude unit takes ``|E|`` beside ``|L|``.
     - RTL assertion that every chip closes within 24 cycles, in every
       bench run.
   * - K3
     - medium
     - Measured from one position update to the next, the chip after the
       acquisition's lag scan and window refill, and the second pass's
       first chip, take about 59 cycles, so the assertion as planned fails.
     - The bound runs from a chip's start, after any refill, to its
       position update. The lag scan and the refills lie outside the
       chips, and the specification says so.
     - The same assertion, which holds only while a chip runs.
   * - K4
     - medium
     - A 6-bit edge count wraps on the 8 to 12 codes with 64 edges or more
       after chip 16, and on 60 to 65 codes in the second pass, sending
       the last chips back to the first stage.
     - The count saturates at 63.
     - Bench runs with codes of more than 63 edges, compared with the
       model.
   * - K5
     - medium
     - The requirements ask for early, prompt and late despreaders that
       drive a joint delay-scale loop correcting phase and rate once per
       chip. The plan corrects nothing in the first 16 chips, changes the
       early and late despreaders of the second pass, and reports a line
       fit rather than the loop's state.
     - The loop corrects phase and rate once a chip in both passes, from
       the early, prompt and late sums, whose early and late despreaders
       take the prompt plus and minus the edge term in the second pass.
       The acquisition is a position search before the loop, and the fit
       reads the loop's positions. The README lists this reading of the
       requirement as open for the customer to confirm.
     - README, open items.
   * - K6
     - minor
     - A 60 kHz carrier at a scale of 1.006 leaves 360 Hz, which turns by
       0.144 cycle over the 16 acquisition chips, not the 0.1 stated. The
       coherent sums lose 0.3 dB, on every lag alike.
     - The plan's figure is corrected; nothing else depends on it.
     - Bench run ``doppler`` (60 kHz carrier, both scale extremes).
   * - K7
     - minor
     - The second pass starts at the first pass's arrival, which the plan
       did not bound: a first pass that winds the rate to its limit can
       end 11 samples early and read below s - 6.
     - The first pass's arrival offset is clamped to 8 samples either
       side of s, so the lowest sample read is s - 9, overwritten at
       N = s + 1015, and the second pass starts within 2,800 cycles of
       the take, before 28 sets arrive even at the bus's maximum rate.
     - The model's count of reads of samples that the bench never sent,
       0 in every run.
   * - K8
     - minor
     - Chip 0 needs b\_-1 = 0 for the lag sums, and the second pass's
       first chip would take b\_126 and y\_3 of chip 126 from the first
       pass as its previous chip.
     - The chip outside the code is 0, and the previous chip's bit, y\_3,
       E, L, P, the gain and the edge count are cleared at each pass.
     - Bench run ``refine_isolated``, whose code has b\_0 = -1 and
       b\_126 = +1, compared with the model.
   * - K9
     - minor
     - The plan did not give the cell count or what it does to
       utilization at the frozen outline.
     - Run record e04 gives both: 42,927 cells without buffers and a
       starting utilization of 57.27% at the frozen outline, against the
       requirement's 53%, so release 1.4 has to be an ECO on the 1.3
       layout.
     - Run record e04.
   * - K10
     - minor
     - The plan quoted the same failing burst with two results.
     - Each figure names its conditions (with or without noise).
     - Plan text.

Release 1.4 change review
-------------------------

The changes made to release 1.4 after its plan review (the filter's rule
for reports held while the search ran, the acquisition's lag rule, the
first pass's stages by chip number and the shift groups' new lane split)
were reviewed by one reviewer with only the requirements and the
specification, interface and signal-processing documents. The review
recomputed the refinement's schedule and host waits, the stale rule, the
filter's hold order and flop count, the ranges of the lag sums, the loop's
sums and the line fit, and ran the survey at 17 dB over further seeds
without a miss.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - From release 1.3's chain counts and the new lane split, the review
       estimated groups of 2,954, 2,949, 2,783 and 2,922 scan flops, so
       chains 6.2% apart, against the requirement's 5%.
     - None needed in the RTL: the release 1.4 layout's chain report gives
       the groups 2,954, 2,949, 2,952 and 2,922 flops and the eight chains
       1,461 to 1,477 flops, within 1.1%, because the refinement adds more
       flops to group 2 than the estimate took. The specification now
       gives these counts.
     - Run record e05 (chain report of the final stage); the project's
       chain check in the closing run.
   * - R2
     - medium, open
     - A weak burst of code 1 at amplitude 10, detected at 2,298 with
       magnitude 2,184, is held while the search passes its span. A strong
       burst of code 3 at amplitude 100 starting at 3,000 has a sidelobe of
       code 8 at start 2,736 and magnitude 4,561, released at hypothesis
       2,990, 438 samples after the weak burst and more than twice as
       strong, so it drops the weak burst's report. The strong burst's
       release then drops the sidelobe's. A genuine burst 512 to 1,020
       samples ahead of one about 8.3 times as strong can be lost so,
       beyond the limit stated for the span (V1).
     - None in release 1.4, which mends only the start the filter counts
       from. The limit is stated in the interface, section Reports, and
       the README lists it as open.
     - Not covered by a bench run (the review's model of the detection
       arithmetic).
   * - R3
     - medium
     - The interface said that a report arriving while a held report
       waits for FIFO room waits too and is never lost, where the RTL and
       the specification pass a report that finds every place taken
       straight to the FIFO, which drops it when full.
     - The interface states the RTL's rule.
     - Interface text. Bench run ``errors`` drops its ninth report at the
       full FIFO after the search clear; no run takes every place with the
       FIFO full.
   * - R4
     - medium
     - The interface stated the hold and the drop of sidelobes without
       their exceptions: a report that finds every place taken passes at
       once, a search clear makes held reports due at once, and with six
       or more refinements ahead or after an overrun restart the order is
       not assured.
     - The interface lists the exceptions.
     - Interface text; bench run ``bursts`` (search stopped with reports
       held).
   * - R5
     - minor
     - The outcome when one FIFO entry frees in the cycle that a report
       arrives with every place taken, while due reports wait, was not
       stated.
     - The interface states the RTL's priority.
     - Interface text.
   * - R6
     - minor
     - Due reports leave lowest place first, so two reports of one channel
       can leave in another order than their starts.
     - The interface states the order rule.
     - Interface text.
   * - R7
     - minor
     - The queue-wait figures left out the grant wait of up to 256 cycles
       while the search runs: eight queued refinements take 48,816 cycles,
       not 46,768, and the hold order's bound is 30,771 cycles, not 29,230
       (still under 32,768).
     - The figures are corrected.
     - Specification text.

Verification findings
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - minor
     - A correlation sidelobe 128 to 255 hypotheses ahead of a strong burst
       is released before the burst's peak arrives, so the fraction test
       keeps it and it is reported as a burst. Of 400 bursts at amplitude
       110 over noise 6 (8-bit units) with the threshold at 4,500, 75 gave
       such a report, 79 reports in all (19.8%), each of another code than
       the burst's. Their magnitudes are 0.168 to 0.240 of the burst's.
     - Release 1.1 adds the report filter (specification, section Report
       filter). A report is held until the search of its channel has passed
       its sidelobe span, and dropped if a detection of the same channel at
       least twice as strong is released 256 to 510 samples after its
       start, which leaves a margin of 2.09 times over the largest ratio.
       The survey now gives 0 of the 400 bursts (0.0%). A genuine burst of
       another code in that span at less than half the strong burst's
       magnitude is dropped too, which is a stated limit.
     - Bench run ``workload``: fails on any report of a sidelobe in the
       span (``FIGURE sidelobe_reports`` 0), requires the report of a
       genuine burst at 0.5303 of a strong burst 300 samples behind it and
       the drop of one at 0.4599. On the 1.0 RTL the run fails on the
       sidelobe report of channel 0. The rate comes from ``+test=
       sidelobe_survey +scenes=100`` on the model.
   * - V2
     - minor
     - A memory test that ran every element in ascending order passed
       fault-free memories exactly as March C- does, so no run could tell
       them apart.
     - The bench's SRAM models take a planted fault. A coupling fault in
       which a rising write to word 300 of a raw-buffer macro sets word 100
       is found only by the descending elements.
     - Bench run ``mbist``: ``fail`` must rise.
   * - V3
     - minor
     - Replica macros left out of the memory test went unnoticed, because
       every macro was fault-free.
     - A bit stuck at 1 in a replica macro.
     - Bench run ``mbist``: ``fail`` must rise.
   * - V4
     - minor
     - With dilations 0 and 1 disabled and every enabled lane of code 0 or
       1 at magnitude 0, a detector that marked a best lane at the disabled
       dilation 1 kept dilation 0 and reported it, and no run had a
       detection of magnitude 0.
     - Silent input at a threshold of 0 with dilations 0 and 1 disabled,
       so every detection has magnitude 0 and dilation 2.
     - Bench run ``silence``: every report equal to the model's.
   * - V5
     - minor
     - With the detector's steps in another order, codes 1 and 2 were left
       out of the channel peak and the codes were released in another
       order, and no run had a detection that either decides.
     - Sixteen detections released in one round, of which the refinement
       and the queue keep the first nine.
     - Bench run ``silence``: all four codes of two channels and code 0 of
       a third are reported, and seven detections are counted as dropped.
   * - V6
     - minor
     - From a random two-state start a domain reset can start high and,
       with ``rst_n`` low from the start, see no falling edge. RTL
       assertions then fired at time 0 or at the first clock edge: in the
       correlator and the replica bank from Verilator's random starts 3 and
       5, in the register bridge from the simulator's start 5. The MBIST
       ``scan_out`` check failed where the ring reset net started low.
     - Every RTL assertion is clocked and disabled by its domain's
       synchronized reset. The bench drives ``rst_n`` high at time 0 and
       low 0.1 ns later, so every asynchronous flop sees a falling edge, and
       judges ``scan_out`` after the first ring clock edge. The clearing of
       the MBIST results by ``rst_n`` alone is checked with every clock
       stopped instead.
     - ``make bench-random-start``: every bench run from random starts 3
       and 5 of the design. Bench run ``mbist`` for the results under
       ``rst_n``.
   * - V7
     - serious
     - With four places in the report filter, the four reports of a burst
       heard on all four channels filled every place for the whole hold,
       and the sidelobe report of a strong burst that followed passed
       unfiltered. The bench's workload scene, with its bursts where
       release 1.0 had them, failed this way.
     - Eight places, so that a second burst's reports find room. A report
       that still finds every place taken passes at once, unfiltered, and
       is never lost.
     - Bench run ``workload`` at the 1.0 burst positions: eight places in
       use and no sidelobe report (``FIGURE filter_places_max 8``).
   * - V8
     - minor, open
     - Sidelobes of other codes up to 127 hypotheses ahead of a strong
       burst are released after the burst's peak and pass the fraction
       test at f = 3 (one eighth of the peak), because their magnitudes
       reach 0.346 of the burst's. The survey counts 621 such reports for
       400 bursts (155%) at f = 3 and none at f = 1. The report filter
       does not cover this part of the span, since such a release can come
       before the report it would drop.
     - None in the design. The host sets ``CONTROL.fraction`` to 1, which
       the integration note gives. The reset value, 2, passes sidelobes
       above a quarter of the peak and was not surveyed.
     - ``+test=sidelobe_survey +scenes=100`` with ``+survey_fraction=3``
       and ``=1``. Bench run ``workload`` prints ``FIGURE
       near_sidelobe_reports`` and does not fail on it.
   * - V9
     - minor
     - Every bench run used the project's own SRAM models, and the test
       plan said that they behave as the kit's, but no run showed it.
     - ``make bench-kit-models`` runs every bench run twice in four states,
       with the bench's models and with the kit's functional models, and
       compares the outputs line by line. The planted-fault part of the
       ``mbist`` run is not judged with the kit's models, which cannot
       carry a fault. The ``silence`` run failed in four states with both
       sets, because it never loaded the replica memories, and release
       1.1's bench now loads them. Release 1.0's bench is frozen and still
       fails so (run f08), which stands in the pending list.
     - ``make bench-kit-models``, and ``make bench-kit-models-case`` with a
       kit model whose output bit 13 is stuck at 1.
   * - V10
     - minor
     - The test plan still counted nine runs after the tenth, ``silence``,
       was added.
     - The test plan lists the ten runs and their figures.
     - The test plan's runs table against ``design.json``.
   * - V11
     - minor
     - The rtl check of sign-off leaves compare points of the Farrow
       resampler to random cycles, and their number differs between runs:
       run record f04 gave 40 of 32,832, and a later clean run of the same
       layout gave 170 of 33,050. The project's equivalence target proves
       every output and macro pin with registers free, so it does not prove
       those register points one by one either.
     - Run records take this figure from each run's own report, and say
       that the points rest on random cycles.
     - The rtl check's note in each closing run.
   * - V12
     - serious
     - The report filter took a report's start from word 0, the refined
       arrival, which lies a few samples either side of the detection's
       start, so a report 254 samples ahead of a stronger detection was
       dropped, one 256 ahead was sent, and a hold could end a hypothesis
       early.
     - In release 1.4 the refinement unit passes the detection's start
       (16 bits) with the report, and each place stores it beside the
       report.
     - Bench run ``filter_span``: both placements across the span's edge
       and the end of the hold; release 1.3's RTL fails it (run record
       e04).
   * - V13
     - minor
     - The candidate's refinement takes about twice as long, so a
       detection that waited nearly 215 sets in the queue can report after
       a release 256 samples ahead of it when sets arrive between about
       780,000 and 975,000 a second, and its sidelobe then passes the
       filter.
     - None yet. At the customer's 160,000 sets a second every release in
       the span finds the report held.
     - Not covered by a run (a derivation from the candidate's 5,839
       cycles).
   * - V14
     - serious
     - With the candidate's longer refinement, reports were still in flight
       when the bench run ``bursts`` stopped the search, and the filter sent
       its eight held reports at once into a FIFO that held two unread
       ones: two were dropped. The same loss follows in release 1.3 if the
       host stops the search with reports unread.
     - In the candidate a report held while the search ran, or one that
       arrives while such a report waits, leaves only as the FIFO has room.
       Any other report that finds the FIFO full is dropped and counted.
     - Bench runs ``bursts`` (no report lost) and ``errors`` (the ninth
       report dropped with the host not reading) of the candidate.
   * - V15
     - serious
     - A first form of the candidate moved to the largest of the nine lag
       sums and ran a first pass staged by edges. With three bursts of
       other codes 32 samples apart on a channel (bench run ``bursts``),
       the 16-chip sums chose wrong lags and four reports lay 0.61% to
       0.72% and up to 3.3 samples from their bursts, outside the bench's
       sanity bounds, where release 1.3's loop stays inside them.
     - The candidate moves only to a lag over twice lag 0 and keeps release
       1.3's loop as its first pass; that costs isolated accuracy (D6 row).
     - Bench run ``bursts`` of the candidate; survey v01.
