==========================
Mauchline-RX specification
==========================

Mauchline-RX is a receiver for acoustic telemetry tags on high-speed fish
and towed instruments. An external front end with four hydrophones delivers
complex baseband samples of each channel at 160 kS/s. The receiver searches
each channel for four 127-chip tag codes at 40 kchip/s over time dilations
of ±0.6%, refines each detection in delay and Doppler scale, and queues a
report of code, arrival time and scale that a host reads over a one-bit
serial ring.

The design is a padded IHP SG13G2 die with ten SRAM macros, clocked at
120 MHz. It was estimated at about 32,000 cells and came out at 36,910
with 12 dilations in release 1.0 (closing run f04) and at 41,854 with the
report filter in release 1.1 (closing run f07), counted without buffers
(section Sizing parameter). It is built and signed off
flat as one level, ``mauchline_rx``. The top module holds the pad ring
and one instance ``u_core`` of ``rx_core``, which contains the logic and
all SRAM macros.

What is seen at the ports and registers is given in the Mauchline-RX
interface. The values that the receiver computes are defined to the bit in
the section Signal processing below. This specification gives the
structure that produces them.

Sizing parameter
================

``DILATIONS`` (D) is the number of time dilations searched for each code.
It is set in the package ``rx_pkg``. The units and loops take it from the
package, and the floorplan scripts take D and the macro count from the
design rather than as typed constants. Lanes are 4D, one for each code and
dilation, and the replica memory needs ceil(D/8) macros of 256x64.

== ===== ============== ====== ======== ============== ===============
D  lanes replica macros SRAMs  row bits ring words/row dilation step
== ===== ============== ====== ======== ============== ===============
12 48    2              10     96       3              0.109%
16 64    2              10     128      4              0.080%
20 80    3              11     160      5              0.063%
== ===== ============== ====== ======== ============== ===============

D may be 12 to 20 and was planned at 16. It was set once, after the first
full synthesis, to the value whose cell count came nearest the estimate of
about 32,000 cells, and is frozen from then on. That synthesis gave 37,030
cells at D = 12, 39,423 at 14 and 41,994 at 16, counted without buffers,
pads and macros (run record d01, dilations per code from the cell count).
No allowed value reaches the estimate, so D is 12, and the die holds 16%
more cells than first estimated. The estimate was not a target, and no
function was cut or added to move the count. The frozen RTL of commit
2465df2 synthesizes to 36,910 cells without buffers (760,639 µm²) and
1,870 buffers, and the sign-off command counts 36,908 logic cells in it
(closing run f04). The refinement changes after the first freeze added
75 logic cells to the 36,833 of run f02. Release 1.1 adds the report
filter: the patched RTL of release 1.1 synthesizes to 41,854 cells
without buffers, and the sign-off command counts 41,852 logic cells and
10,974 registers in the final netlist (closing runs f07 and f08). The filter itself,
synthesized alone for the ECO, is 5,238 cells with 807 flops. The search rate
does not depend on D, only the dilation step does. At D = 16 a tag whose
scale falls halfway between two dilations drifts by 0.05 chip against the
nearer replica over the 127 chips of a burst, which is small beside the
half-chip step of the delay search.

Units and data flow
===================

====================== ============ ==========================================
unit                   clock        function
====================== ============ ==========================================
``capture_unit``       sample, core assembles sample sets from the sample bus,
                                    hands them to the core domain, numbers them
``raw_buffer``         core         eight 512x32 macros, two banks a channel,
                                    arbitration, one output register a macro
``replica_bank``       core         two 256x64 macros (three above D = 16),
                                    row k holds sample k of every replica
``correlator``         core         sequencer, sample fan-out tree and 4D
                                    lanes
``peak_detector``      core         lane magnitudes, best dilation per code,
                                    held candidates, detection queue of eight
``refinement_unit``    core         code store, Farrow resampler, lag
                                    correlator, early, prompt and late
                                    despreaders, delay and scale loop, line
                                    fit, report assembly
``report_filter``      core         holds each report until its sidelobe
                                    span has been searched, drops sidelobe
                                    reports (release 1.1)
``control_unit``       ring, core   ring interface, registers, report FIFO,
                                    interrupt, soft resets
``mbist_controller``   core         March C- of the macros through their
                                    BIST ports
``test_control``       core         mode decode, stagger sequencer, group clock
                                    gates, test clock muxes, reset
                                    synchronizers
====================== ============ ==========================================

Each kit cell that the RTL names sits behind a wrapper:
``sram_512x32``, ``sram_256x64``, ``clock_gate`` (sg13g2_slgcp_1),
``clock_mux``, ``reset_mux``, ``sync_2ff``, ``reset_sync`` and the pad
cells.

At the customer's rate a sample set arrives every 125 sample clocks and is
written into the raw buffer of each channel. The correlator runs one
hypothesis (a channel and a start sample) in 256 core cycles against all
4D replicas at once. The peak detector reduces the 4D lane results to one
candidate per code and queues a detection when a candidate has stayed the
strongest for 127 hypotheses. The refinement unit takes the oldest
detection, reads the burst again from the raw buffer of its channel at four
samples per chip, finds its start over nine lags, tracks delay and scale
chip by chip in two passes, fits a line to the second pass's positions
and writes a report,
which the report filter holds until the search has passed the burst's
sidelobe span, into the report FIFO, where the host reads it over the ring.

In the pipeline tables below, a request presented in cycle t gives data in
cycle t plus the latency that ``rx_pkg`` states, and each stage ends in a
register.

Capture unit
------------

The sample half runs on ``clk_sample``. It registers ``smp_frame`` and
``smp_data``, counts bytes from the frame, checks the framing rules of the
Mauchline-RX interface (section Sample bus) and assembles the 16 bytes into
a 128-bit set. When byte 15 of a good set arrives, the set is copied into a
held register and the request toggle changes.

The core half synchronizes the toggle in two stages and compares it with its
seen flag. On a change it presents the held set for one cycle
(``set_valid``, ``set_data``), with its set number, and then increments the
set count. The next set can change the held register no sooner than 16
sample clocks (96 core cycles) later, so no acknowledge returns to the
sample half.

===== ================ ===============================================
stage clock            work
===== ================ ===============================================
1     ``clk_sample``   input registers
2     ``clk_sample``   byte count, frame check, byte into the set
3     ``clk_sample``   held set and request toggle
4, 5  ``clk_core``     two-stage synchronizer of the toggle
6     ``clk_core``     ``set_valid`` and ``set_data``, set number
===== ================ ===============================================

Raw buffer
----------

Each channel has 1,024 samples of 32 bits (I in bits 31:16, Q in 15:0) in
two 512x32 macros. Bank A holds the sample indices with bit 1 clear and
bank B those with bit 1 set, at word address {index[9:2], index[0]}. The
index of set number n is n mod 1024.

The correlator reads every second sample, so its reads alternate between
the two banks of a channel and leave one bank free in each cycle. A capture
write goes to the bank that its index selects. When a read takes that bank
in the same cycle, the word waits in a one-word holding register of its
channel and is written in the next free cycle of the bank. The next set is
at least 96 core cycles away, so the holding register is always empty when
it arrives (``FRAME_ERRORS`` bit 8 records the contrary). While a burst is
refined the correlator takes no hypothesis of that channel, so the
refinement unit has both banks of its channel on each cycle and does not
wait.

Read data (6.4 ns after the clock at the slow corner) is registered in an
output register beside each macro before any mux.

===== =====================================================================
cycle work
===== =====================================================================
t     request, bank arbitration (refinement, then correlator, then the
      write), address and enables at the macro pins
t+1   macro read, data into the output register beside the macro
t+2   channel and bank mux to the reader's port, registered
t+3   ``cor_rd_data`` or ``ref_rd_data`` valid (``RAW_READ_LATENCY`` = 3)
===== =====================================================================

Replica bank
------------

Row k (0 to 255) of the replica memory holds sample k of all 4D replicas,
two bits a lane. Macro m holds lanes 32m to 32m + 31 in the same row, so one
row address reads sample k of all replicas in one cycle. The host writes
the memory one 32-bit word at a time through the ring, and the bit mask
of the 64-bit macro keeps the other half of the row. Writes are refused
while the search runs, so reads and writes do not meet.

Read data (5.2 ns after the clock at the slow corner) is registered beside
the macro pins. Each lane's two replica bits are registered directly over
the two output pins that carry them, so the row is not fanned out.

===== ===================================================================
cycle work
===== ===================================================================
t     row address at the replica macros
t+1   macro read, each lane's two bits into its register over the pins
t+2   replica bits valid at the lanes (``REPLICA_READ_LATENCY`` = 2)
===== ===================================================================

Correlator
----------

A hypothesis is one channel and one even start sample s, and the
hypotheses of a channel step through its buffer at half-chip steps. The
sequencer picks the channel and start as the section Signal processing
gives. For k = 0 to 255 it reads raw sample s + 2k and replica row k. The
sample is reduced to 8 bits of I and Q by the programmable shift and
broadcast through a registered fan-out tree in which all lanes are the same
number of stages from the root. Row k is requested early by the tree's
depth, so that row k and sample k reach all lanes in the same cycle.

Each lane multiplies the sample by its replica value and adds the product
into 17-bit I and Q accumulators. Replica values are +1, +j, -1 and -j
(codes 00, 01, 10 and 11), so the product is a swap and negation of I and Q
and needs no multiplier. The replicas are complex because each dilation
also carries the carrier's Doppler rotation. A tag at 40 kchip/s needs an
acoustic carrier of at least about 40 kHz. At 0.6% dilation a 240 Hz offset
remains after mixing, and over the 3.175 ms burst the phase turns by 0.76
cycle. A real replica would then sum to about 28% of the peak, while the
four-phase replica that follows the rotation keeps about 90%.

After the product of row 255 each lane copies its sums into a result
register and starts the next hypothesis on the following cycle, so
hypotheses run back to back at 256 cycles. Results leave through two shift
chains, one for lanes 0 to 2D - 1 and one for lanes 2D to 4D - 1, in 2D
cycles (32 at D = 16), well within the next hypothesis. The chains end at
the peak detector, which sits at the top center of the lane band, above the
channel between the replica macros.

================================ ========================================
stage                            work
================================ ========================================
sequencer                        channel choice, start, raw and replica
                                 read addresses, one row a cycle
raw read                         3 cycles (Raw buffer)
input                            raw word registered
shift                            shift and saturate to 8 bits, registered
fan-out tree                     registered levels of equal depth, four
                                 copies a level, three levels at D = 16
                                 and four above
lane                             rotate by the replica value and
                                 accumulate, one cycle
result                           copy after row 255, then two shift chains
                                 of 2D stages
================================ ========================================

When clearing ``CONTROL.search`` stops the search, a hypothesis in progress
ends without a result.

Peak detector
-------------

The peak detector takes one result from each chain in each cycle. It forms
the magnitude of each, keeps the largest enabled magnitude of each code and
its dilation, and when all lanes are in, updates the held candidate of each
code on the hypothesis's channel and releases candidates into the
detection queue by the rules of the section Signal processing, subsection
Detection.

The detector holds the strongest candidate of each channel and code for 127
hypotheses and queues it only if its magnitude times 2^f is at least the
channel's peak. Near a strong burst the correlation has sidelobes above the
threshold, and many of them are local maxima over delay. Holding the
strongest candidate and comparing it with the channel's peak gives one
detection for each channel and burst, so these sidelobes do not fill the
queue of eight before the main peak arrives. A detection that finds the
queue full is dropped and counted.

========== ==============================================================
stage      work
========== ==============================================================
1          absolute values of I and Q of both results
2          magnitude, max plus half of min
3          compare with the best of the code, ``DIL_MASK`` applied
candidate  after the last lane, candidate, peak and release steps for
           each code in turn
queue      eight entries, read by the refinement unit
========== ==============================================================

A hypothesis spans 511 raw samples and a burst 508, so a burst correlates
with the hypotheses from 255 ahead of its start to 253 after it. The hold
of 127 hypotheses covers only the nearer part of the span ahead. A sidelobe
128 to 255 hypotheses ahead of a strong burst is released before the
burst's own hypotheses arrive, while the channel's peak is still low, so
the fraction test keeps it and a report is made. Such a sidelobe is most
often one of another code. The report filter (section Report filter) drops
these reports, and the Mauchline-RX design review, section Verification
findings, gives the rates before and after it (V1).

The hold is not lengthened to the whole span, because the raw buffer can't
keep the burst that long. A candidate at start s with a hold of H
hypotheses is released by the hypothesis at start s + 2H, which needs
N >= s + 2H + 511 sets, and the refinement drops a detection as stale when
N - s > 980 as it takes it. A detection behind a full queue waits for eight
refinements of at most 5,846 cycles each, and while the search runs each
grant can wait up to 256 cycles more (section Refinement loop). The wait
is 8 x (5,846 + 256) = 48,816 cycles, 406.8 µs, which is 509 sets at the
bus's maximum rate and 66 at the customer's.

=================================== =========== ===========
quantity                            H = 127     H = 255
=================================== =========== ===========
N - s at release                    765         1,021
sets left before the stale limit    215         none
=================================== =========== ===========

With H = 255 every detection would be stale on release. The hold
therefore stays at 127, which leaves 215 sets for the wait in the queue:
about three refinements at the bus's maximum rate and the whole queue at
the customer's rate.

The stale limit also covers the second pass of the refinement, which reads
the start of the burst again. Its lowest sample is s - 9, at A_1 = -8
samples, and it is overwritten when N reaches s + 1016. The second pass
issues its first read 3,070 cycles after the grant (section Refinement
loop), and the grant comes at most about 260 cycles after the detection is
taken, when a hypothesis of the channel is being read. At the bus's
maximum rate of one set per 96 core cycles at most 35 more sets arrive in
those 3,330 cycles, so N - s is at most 1,015 when that sample is read.

Refinement unit
---------------

The refinement unit takes the oldest detection from the queue, drops it as
stale if the burst may already be overwritten, and otherwise requests the
detection's channel from the correlator (``ref_req``, ``ref_channel``). The
correlator grants it (``ref_grant``) after the last read of any hypothesis
in progress on that channel, and takes no new hypothesis of that channel
until the refinement ends. From the grant on, both banks of the channel
belong to the refinement unit.

The unit then reads the burst three times, with the same chip schedule
each time: an acquisition over chips 0 to 15, a first pass over the 127
chips with the early-late loop, and a second pass over the 127 chips with
an edge detector. In every phase it reads the raw samples of the burst
ahead into a window, which it fills again at the start of each phase,
interpolates four samples per chip with the cubic Farrow resampler, and
despreads them. The lag correlator (``lag_correlator``) keeps the nine
lag sums of the acquisition and picks the lag. Early, prompt and late
sums drive the discriminator and loop filter in both passes, and the
second pass adds each position to the sums of the line fit
(``line_fit``). The line fit forms the reported arrival and scale with one
sequential shift-add multiplier, whose four addends are constants. The
code store holds the 4 x 127 chips that the host loads, and gives each
chip with its neighbours. The arithmetic is given in the section Signal
processing, subsection Refinement, and the cycle count under Refinement
loop.

The finished report passes through the report filter into the report FIFO,
with the low 16 bits of the detection's start beside it (``rpt_start``).
The refinement never waits for the host. A report that finds the FIFO full
is dropped and counted, unless the report filter holds it (section Report
filter).

Report filter
-------------

The report filter removes reports of correlation sidelobes that lie 128 to
255 hypotheses ahead of a strong burst, which the hold of the peak detector
cannot reach (section Peak detector). It was added in release 1.1 as its
own module, ``report_filter``, between the refinement unit and the report
FIFO. It watches the release step of the peak detector and the first result
of each hypothesis, and changes nothing upstream.

A report of channel ch, detection start s and magnitude m is held in one
of eight places, so that a burst heard on all four channels leaves room
for the reports of a second one. The place stores s as the 16 bits of
``rpt_start`` beside the report. Word 0 of the report holds the refined
arrival, which can lie a few samples either side of s, so the span and the
end of the hold are never counted from it. While the report is held, a
released detection of the same channel whose start lies 256 to 510 raw
samples after s (128 to 255 hypotheses) and whose
magnitude is at least k times m drops the report. A released detection is
one that passed the fraction test, whether or not the detection queue then
had room for it. The report falls due once the search of its
channel starts the hypothesis at s + 766 or later, because every candidate
with a start up to s + 510 has been released at the hypothesis s + 764. The
nearer part of the span, up to 127 hypotheses ahead, is left to the
fraction test of the peak detector. Starts are compared modulo 2^16.

======================== ===================================================
quantity                 value
======================== ===================================================
ratio k                  2: the largest sidelobe-to-peak ratio in the
                         span is 0.240 over the survey's 400 bursts, and
                         1/k = 0.5 leaves a margin of 2.09 times
places                   8 reports of 92 stored bits and a 16-bit start,
                         888 flip-flops with the three flags of each place,
                         and 55 flip-flops that register the release step
                         and the search progress
full                     a report that finds every place taken goes to the
                         FIFO at once, unfiltered, and no place sends in
                         that cycle. When a FIFO entry frees in that cycle,
                         the passing report takes it and the due reports
                         wait
added report latency     256 hypotheses of the channel, less the time in the
                         detection queue and refinement, which is 3.2 ms at
                         the customer's set rate and 2.2 ms where the search
                         runs at its own limit
order                    due reports leave one a cycle, lowest place first.
                         A report takes the lowest free place, so reports
                         that are due together leave in no set order,
                         within a channel as well as between channels
search stopped           with ``CONTROL.search`` clear every held report is
                         due on the next cycle and can no longer be dropped
FIFO full                a report that was stored while the search ran, or
                         while such a report waits, stays in
                         its place until the FIFO has room (its ``full``
                         output low). Any other report that finds the FIFO
                         full is dropped and counted
======================== ===================================================

The reports held while the search runs leave only as the FIFO has room,
so that the reports that fall due together when the search stops are not
lost while the host reads. Reports stored with the search stopped and
nothing waiting, and reports that pass with every place taken, keep the
FIFO's rule, so the drop count still shows a host that does not read.
A report that arrives with all eight places held while the FIFO is full
is therefore dropped and counted.

While the search runs and the FIFO has room, reports of one channel fall
due at different hypotheses of the channel, at least 256 cycles apart,
and each leaves a few cycles after it falls due, so they leave in the
order of their starts. Several reports are due together after the search
is cleared, after an overrun restart and while they wait for FIFO room.
They then leave by place, and the place does not follow their age.

A held report falls due on the cycle after ``CONTROL.search`` is cleared.
The peak detector keeps its held candidates through the clear and
releases them only after the search is set again, so a sidelobe report
held at the clear leaves before its stronger detection can be released,
and passes.

A release drops only a report that is already held. A detection at start
s is released at the hypothesis s + 254. Its report is held when the
refinements ahead of it and its own have ended, and its own refinement
holds the channel's search. A release of the same channel with a start of
s + 256 or more comes at least 128 hypotheses of that channel later, at
least 32,768 cycles. With at most five refinements ahead of the detection,
each with its grant wait, and the take and grant of its own
(5 x 6,102 + 261 = 30,771 cycles), every release in the span therefore
finds the report held. With six or more ahead, the order holds only while
the search of the channel keeps pace with the sets. At the customer's rate
128 hypotheses of a channel take 1.6 ms (192,000 cycles), against 48,816
cycles for eight refinements with their grant waits. After an overrun
restart the search jumps ahead, and this order is not assured, so a
sidelobe can then pass.

A genuine burst of another code that lies in the span ahead of a strong
burst on the same channel is reported only if its detection magnitude is
more than 1/k of the strong burst's. A weaker one is dropped. This is a
limit of the design, listed in the Mauchline-RX design review (V1). Bursts
after a strong burst, and bursts on other channels, are never dropped.

From release 1.2 the data register of each place has a clock gate of its
own on the group clock of the place, enabled in the cycle in which the
place stores a report and its start. The gate takes ``scan_en`` on its
test enable, so the data flops shift with their group, and in capture the
gate follows the enable as other gated banks do. The ``holding``,
``ended`` and ``searching`` flags stay on the ungated group clock, because
sending, dropping and the end of the hold also change them. Release 1.1 reloads each data register through
a hold multiplexer on every edge instead, and the filter behaves the same
in both releases cycle for cycle.

Control unit
------------

The ring half runs on ``clk_ring``. It receives host packets, holds the ring
registers (``ID``, ``RESET``, ``IRQ_ENABLE``, ``RING_STATUS`` and the report
words), sends the responses and drives ``irq``. A core register access
crosses to the core half with a toggle and held address and data, and the
answer returns with a toggle and held data. The core half holds the core
registers and counters and writes the code and replica memories.

``HYPOTHESES`` counts completed hypotheses and ``HYP_TIME`` samples a
free-running core cycle count when each completes. The host measures the
search rate from two reads of both registers, as cycles per hypothesis
(the difference of ``HYP_TIME`` over the difference of ``HYPOTHESES``).

Reports cross from the core to the ring through an asynchronous FIFO of
eight entries of 128 bits with Gray-coded pointers.

MBIST controller
----------------

In MBIST mode the controller runs a March C- on all macros at once through
the macros' BIST ports, with solid data backgrounds. The port logic of
each macro compares the read data in its output register with the expected
value and reports a mismatch. ``done`` rises at the end of the test, and
``fail`` is sticky. Both leave through ``sync_2ff`` into ``clk_ring`` and a
register there.

Test control
------------

The test control decodes ``test_mode``, runs the stagger sequencer, drives
the four group clock gates at the root of the core clock tree, switches the
sample and ring trees to a group clock in scan mode, and holds the reset
synchronizer of each domain. It is described under Test modes.

Memories
========

=============== ================================ ========== ==========================
wrapper         kit cell                         count      use
=============== ================================ ========== ==========================
``sram_512x32`` RM_IHPSG13_1P_512x32_c2_bm_bist  8          raw buffer, banks A and B
                                                            of four channels
``sram_256x64`` RM_IHPSG13_1P_256x64_c2_bm_bist  ceil(D/8)  replicas
=============== ================================ ========== ==========================

Both are single-port macros with a bit mask and a BIST port. The macros
keep their contents through all resets and hold unknown values after
power-up. MBIST destroys the contents.

The raw buffer's banking on sample index bit 1 and word address
{index[9:2], index[0]} are given under Raw buffer, and the replica layout
under Replica bank. The host's view of the replica and code memories is in
the Mauchline-RX interface, section Memories. The code store of 4 x 127
chips is held in flops of the refinement unit.

Search rate
===========

The search must keep pace with all four channels at half-chip steps.

==================================== =============================
quantity                             value
==================================== =============================
samples per chip                     160 kS/s / 40 kchip/s = 4
hypothesis step                      half a chip, 2 samples
hypotheses per channel               80,000/s
hypotheses needed                    4 x 80,000/s = 320,000/s
core cycles available per hypothesis 120 MHz / 320,000/s = 375
core cycles used per hypothesis      256
in hand                              (375 - 256) / 375 = 32%
==================================== =============================

The margin also covers the hypotheses of a channel that wait while its
burst is refined. A refinement takes at most 5,846 cycles (section
Refinement loop), about four hypotheses of that channel at full load,
which the channel catches up on afterwards. When a channel falls behind by more than
its buffer holds, the search moves to the newest complete window and counts
an overrun.

The workload of the testbench feeds sets faster than the correlator can
serve them, for a window far shorter than the buffer's slack, so that the
correlator runs saturated and the measured cycles per hypothesis must be
256.

Refinement loop
===============

The loop from the position register back to the position register must
close within 24 cycles, because the next chip's sample positions depend on
it. The Farrow multiplies sit inside the loop and can't be pipelined away.

The budget below holds when the new raw samples of a chip are read inside
the loop, and is counted for the last of them. A chip needs four new raw
samples, or five at the extreme dilation.

====================================================== ========
step                                                   cycles
====================================================== ========
position to sample address and fraction                1
new samples issued one a cycle, loop closes on the     3 to 4
last
macro read and output register, then the port mux      2
Farrow window and coefficient adds                     1
three Horner multiply-adds, at most one register       6
inside each
despread into early, prompt and late                   1
discriminator (early minus late power, normalized by   4
a gain from the previous chip)
loop filter, position and rate                         2
position register update                               1
total                                                  21 to 22
====================================================== ========

The cycle in which the last sample is issued and the two that follow make
up ``RAW_READ_LATENCY`` (3). The loop has 2 to 3 cycles in hand.

The refinement unit goes further and takes the read out of the loop. It
reads the raw samples of the burst in order, one a cycle, into a window of
16 samples ahead of the oldest sample in use. The position moves by about
four samples a chip, so the four neighbours of every point are in the
window before the loop needs them, and a chip takes 21 cycles from one
position update to the next. The RTL asserts the bound of 24 on each chip,
and that every point's samples are in the window when it is used.

The chip schedule is fixed. A step count restarts at every position
update and the update comes at step 20, so every chip of every phase
takes exactly 21 cycles, and the refinement's length does not depend on
the burst. Before each phase the unit sets the window's start to the
phase's first position and reads 16 samples, which takes 24 cycles from
the position's load to the first chip. A refinement with the search
stopped takes these cycles from the detection's take to its report:

================================================================ ========
part                                                             cycles
================================================================ ========
take, stale check, channel request and grant                     5
window fills before the three phases, 3 x 24                     72
acquisition, 16 chips of 21 cycles                               336
nine lag magnitudes, the choice and the move to the lag          13
first pass, 127 chips of 21 cycles                               2,667
move back by 508 r and the clamp of A_1                          3
second pass, 127 chips of 21 cycles                              2,667
line fit, two products of 38 cycles and 4 cycles of control      80
arrival words and report                                         2
total                                                            5,845
================================================================ ========

The next detection can be taken in the cycle in which the report leaves.
A window fill waits until the reads in flight have landed. Reads issued
on the last chip of the first pass land up to five cycles later, one
cycle after the second fill would start, so the worst case is 5,846
cycles, 48.7 µs at 120 MHz. With the search running, the grant can wait up to 256 more cycles for the last read of a
hypothesis on the channel.

.. include:: signal_processing.rst

Clocks and crossings
====================

============== ==================== ========= ============================
clock          source               period    domain
============== ==================== ========= ============================
``clk_core``   pad, south           8.333 ns  all units but the two below
``clk_sample`` pad, west, forwarded 50 ns     sample half of
               with the sample bus            ``capture_unit``
``clk_ring``   pad, east            100 ns    ring half of
                                              ``control_unit``
============== ==================== ========= ============================

The three clocks are mutually asynchronous. Setup uncertainty is 0.25 ns
and hold uncertainty 0.05 ns in all modes.

================================ ===================== ==============================
crossing                         direction             method
================================ ===================== ==============================
sample set                       sample to core        request toggle and seen flag,
                                                       set held until the next set
malformed-set count              sample to core        Gray-coded count, one
                                                       ``sync_2ff`` a bit
register command                 ring to core          toggle, address and data held
register answer                  core to ring          toggle, data held
reports                          core to ring          FIFO of eight, Gray-coded
                                                       pointers
core in reset, MBIST done and    core to ring          ``sync_2ff``
fail
soft resets, ``rst_n`` release   ring or pad to each   ``reset_sync`` of the domain
                                 domain
================================ ===================== ==============================

Toggles, seen flags and pointers are synchronized in two stages. The
delay of each crossing path, held data included, is bounded to one core
period (8.333 ns). Held data is then stable at least one cycle of the
receiving clock before the receiver uses it, and the bits of a Gray
pointer arrive in the order they changed.

Resets
======

Three domain resets serve the core, sample and ring domains. ``rst_n``
asserts all of them asynchronously, and each is released through the
``reset_sync`` of its domain. The ring domain is reset by ``rst_n``
alone.

The two soft-reset bits (``RESET`` bit 0 for the core, bit 1 for the
sample domain) are ring registers, cleared only by ``rst_n``. A soft reset
is taken synchronously into each domain that it clears, through that
domain's synchronizer, and asserts and releases there on that domain's
clock. Only ``rst_n`` asserts asynchronously. An asynchronous soft-reset
assertion would clear the toggle and seen flags of a crossing at slightly
different instants while the other domain runs, and leave the crossing
with a phantom or lost transfer.

Every crossing is one reset unit. When either of its domains is reset, both
halves of the crossing are cleared, the far half through the far domain's
synchronizer, so that toggles, seen flags and pointers agree when the
reset ends.

=================== ============== =============================== ==============================
reset signal        clock          asserted by                     clears
=================== ============== =============================== ==============================
``rst_ring_n``      ``clk_ring``   ``rst_n``                       ring domain
``rst_core_n``      ``clk_core``   ``rst_n``, ``RESET`` bit 0      core domain
``rst_smp_n``       ``clk_sample`` ``rst_n``, ``RESET`` bit 1      sample domain
``rst_core_smp_n``  ``clk_core``   ``rst_n``, ``RESET`` bit 0 or 1 core half of the sample
                                                                   crossing
``rst_smp_core_n``  ``clk_sample`` ``rst_n``, ``RESET`` bit 0 or 1 sample half of the sample
                                                                   crossing
``rst_ring_core_n`` ``clk_ring``   ``rst_n``, ``RESET`` bit 0      ring half of the core-ring
                                                                   crossings, the report FIFO's
                                                                   read side
=================== ============== =============================== ==============================

The ring half of the core-ring crossings is released only after the core
domain itself has left reset, so the ring does not issue a core access into
a core still in reset. Both halves of the sample crossing are reset by
either soft-reset bit. The two bits are joined in one ring-domain flop
before the synchronizers, so that a write that changes both bits can't
glitch their join.

The effect of each reset, its minimum length and the first access after it
are given in the Mauchline-RX interface, section Resets. The minimum
length of four ``clk_ring`` cycles with all clocks running covers the
two-stage synchronizer of the slowest clock and leaves all domains that a
reset clears in reset together for at least two ``clk_ring`` cycles.

In shift and capture each domain reset is taken straight from ``rst_n``
through a ``reset_mux`` after its ``reset_sync``, which also masks the
soft-reset bits, so no scanned flop can reset a domain while the chains
move. The stagger sequencer is reset from the pad alone and is not scanned.

Clock gating of registers
=========================

Banks of flops that load on an enable have a clock gate of their own
(``clock_gate``, ``sg13g2_slgcp_1``) on their group clock, with the bank's
load enable on the gate and ``scan_en`` on its test enable. A bank's
flops then take their next value on every gated edge, with no hold
multiplexer. From release 1.3 the rule is: registers on the core clock with
one load enable in one shift group form a set, where the load enable is
the condition under which the register can take a new value, every
synchronous clear included, and a set is gated when its bits times
(1 − duty) is at least 12, the duty being the fraction of core cycles on
which its enable is true in the functional workload. A gate with its clock
pin, latch and wire costs about as much as four flops' clock pins, so a
gated set saves at least three times its gate's cost. Each gated register
keeps its asynchronous reset, and each unit behaves as in release 1.2
cycle for cycle in every mode.

Release 1.3 gates these sets:

.. list-table::
   :header-rows: 1
   :widths: 30 28 6 6 30

   * - gate
     - registers
     - bits
     - group
     - load enable
   * - ``u_capture.u_set_count_gate``
     - ``set_count``
     - 32
     - 0
     - ``set_valid``
   * - ``u_control.u_core_registers.u_cycle_count_high_gate``
     - ``u_core_registers.cycle_count[31:16]``
     - 16
     - 1
     - ``cycle_low_full``
   * - ``u_control.u_core_registers.u_hypothesis_count_high_gate``
     - ``u_core_registers.hypothesis_count[31:16]``
     - 16
     - 1
     - ``hypothesis_counted && hypothesis_low_full``
   * - ``u_control.u_core_registers.u_hypothesis_count_low_gate``
     - ``u_core_registers.hypothesis_count[15:0], u_core_registers.hypothesis_low_full``
     - 17
     - 1
     - ``hypothesis_counted``
   * - ``u_correlator.gen_next_start[0].u_next_start_high_gate``
     - ``next_start[0][31:16]``
     - 16
     - 0
     - ``search_rise || (!advance && advance_high && raw_rd_channel == 2'd0)``
   * - ``u_correlator.gen_next_start[0].u_next_start_low_gate``
     - ``next_start[0][15:0]``
     - 16
     - 0
     - ``search_rise || (advance && raw_rd_channel == 2'd0)``
   * - ``u_correlator.gen_next_start[1].u_next_start_high_gate``
     - ``next_start[1][31:16]``
     - 16
     - 0
     - ``search_rise || (!advance && advance_high && raw_rd_channel == 2'd1)``
   * - ``u_correlator.gen_next_start[1].u_next_start_low_gate``
     - ``next_start[1][15:0]``
     - 16
     - 0
     - ``search_rise || (advance && raw_rd_channel == 2'd1)``
   * - ``u_correlator.gen_next_start[2].u_next_start_high_gate``
     - ``next_start[2][31:16]``
     - 16
     - 0
     - ``search_rise || (!advance && advance_high && raw_rd_channel == 2'd2)``
   * - ``u_correlator.gen_next_start[2].u_next_start_low_gate``
     - ``next_start[2][15:0]``
     - 16
     - 0
     - ``search_rise || (advance && raw_rd_channel == 2'd2)``
   * - ``u_correlator.gen_next_start[3].u_next_start_high_gate``
     - ``next_start[3][31:16]``
     - 16
     - 0
     - ``search_rise || (!advance && advance_high && raw_rd_channel == 2'd3)``
   * - ``u_correlator.gen_next_start[3].u_next_start_low_gate``
     - ``next_start[3][15:0]``
     - 16
     - 0
     - ``search_rise || (advance && raw_rd_channel == 2'd3)``
   * - ``u_correlator.u_current_start_gate``
     - ``current_start, raw_rd_channel, last_served``
     - 36
     - 0
     - ``search_en && start``
   * - ``u_correlator.u_res_start_gate``
     - ``res_start, res_channel``
     - 34
     - 0
     - ``issue_last``
   * - ``u_peak_detector.gen_code[0].u_code_magnitude_gate``
     - ``code_magnitude[0], code_magnitude[2], code_dilation[0], code_dilation[2]``
     - 46
     - 3
     - ``best_done && !best_upper``
   * - ``u_peak_detector.gen_code[1].u_code_magnitude_gate``
     - ``code_magnitude[1], code_magnitude[3], code_dilation[1], code_dilation[3]``
     - 46
     - 3
     - ``best_done && best_upper``
   * - ``u_peak_detector.gen_peak[0].u_peak_gate``
     - ``peak[0]``
     - 18
     - 3
     - ``step == STEP_PEAK && any_taken && (taken_peak >= channel_peak || channel_peak_age >= PEAK_AGE_STALE) && hypothesis_channel == 2'd0``
   * - ``u_peak_detector.gen_peak[1].u_peak_gate``
     - ``peak[1]``
     - 18
     - 3
     - ``step == STEP_PEAK && any_taken && (taken_peak >= channel_peak || channel_peak_age >= PEAK_AGE_STALE) && hypothesis_channel == 2'd1``
   * - ``u_peak_detector.gen_peak[2].u_peak_gate``
     - ``peak[2]``
     - 18
     - 3
     - ``step == STEP_PEAK && any_taken && (taken_peak >= channel_peak || channel_peak_age >= PEAK_AGE_STALE) && hypothesis_channel == 2'd2``
   * - ``u_peak_detector.gen_peak[3].u_peak_gate``
     - ``peak[3]``
     - 18
     - 3
     - ``step == STEP_PEAK && any_taken && (taken_peak >= channel_peak || channel_peak_age >= PEAK_AGE_STALE) && hypothesis_channel == 2'd3``
   * - ``u_peak_detector.u_best_a_magnitude_gate``
     - ``best_a_magnitude, best_a_dilation, best_a_found``
     - 24
     - 3
     - ``magnitude_valid && (dilation == '0 || (lane_enabled && (!best_a_found || magnitude_a > best_a_magnitude)))``
   * - ``u_peak_detector.u_best_b_magnitude_gate``
     - ``best_b_magnitude, best_b_dilation, best_b_found``
     - 24
     - 3
     - ``magnitude_valid && (dilation == '0 || (lane_enabled && (!best_b_found || magnitude_b > best_b_magnitude)))``
   * - ``u_peak_detector.u_hypothesis_start_gate``
     - ``hypothesis_start, hypothesis_channel``
     - 34
     - 3
     - ``res_valid && res_first``
   * - ``u_peak_detector.u_limit_gate``
     - ``limit``
     - 18
     - 3
     - ``step == STEP_LIMIT``
   * - ``u_peak_detector.u_taken_peak_gate``
     - ``taken_peak``
     - 18
     - 3
     - ``step == STEP_TAKE_FIRST || (take_active && take_hit && take_magnitude > taken_peak)``
   * - ``u_refinement.u_despreader.u_early_i_gate``
     - ``u_despreader.early_i``
     - 17
     - 2
     - ``clear || (early_load && !quadrature)``
   * - ``u_refinement.u_despreader.u_early_q_gate``
     - ``u_despreader.early_q``
     - 17
     - 2
     - ``clear || (early_load && quadrature)``
   * - ``u_refinement.u_despreader.u_late_i_gate``
     - ``u_despreader.late_i``
     - 17
     - 2
     - ``clear || (late_load && !quadrature)``
   * - ``u_refinement.u_despreader.u_late_q_gate``
     - ``u_despreader.late_q``
     - 17
     - 2
     - ``clear || (late_load && quadrature)``
   * - ``u_refinement.u_despreader.u_prompt_i_gate``
     - ``u_despreader.prompt_i``
     - 18
     - 2
     - ``clear || (prompt_load && !quadrature)``
   * - ``u_refinement.u_despreader.u_prompt_q_gate``
     - ``u_despreader.prompt_q``
     - 18
     - 2
     - ``clear || (prompt_load && quadrature)``
   * - ``u_refinement.u_discriminator.u_difference_gate``
     - ``u_discriminator.difference``
     - 18
     - 2
     - ``difference_load``
   * - ``u_refinement.u_point_gate``
     - ``point``
     - 28
     - 2
     - ``point_load || (running && step < 5'd8 && quadrature)``

The refinement unit's acquisition, edge detector and line fit have gates
of their own in group 2, with ``scan_en`` on their test enable like the
others:

.. list-table::
   :header-rows: 1
   :widths: 30 28 6 6 30

   * - gate
     - registers
     - bits
     - group
     - load enable
   * - ``u_refinement.u_stage_gate``
     - ``phase_shift, rate_shift, hold_rate, limit``
     - 13
     - 2
     - ``running && step == 5'(STAGE_STEP)``
   * - ``u_refinement.u_despreader.u_last_i_gate``
     - ``u_despreader.last_i``
     - 13
     - 2
     - ``clear || (last_load && !quadrature)``
   * - ``u_refinement.u_despreader.u_last_q_gate``
     - ``u_despreader.last_q``
     - 13
     - 2
     - ``clear || (last_load && quadrature)``
   * - ``u_refinement.u_lags.u_sum_i_gate``
     - ``u_lags.sum_i``
     - 144
     - 2
     - ``clear || (add && !quadrature)``
   * - ``u_refinement.u_lags.u_sum_q_gate``
     - ``u_lags.sum_q``
     - 144
     - 2
     - ``clear || (add && quadrature)``
   * - ``u_refinement.u_lags.u_best_gate``
     - ``u_lags.best_magnitude, u_lags.largest_lag, u_lags.zero_magnitude``
     - 40
     - 2
     - ``best_load``
   * - ``u_refinement.u_line_fit.u_position_sum_gate``
     - ``u_line_fit.position_sum``
     - 33
     - 2
     - ``clear || point_add``
   * - ``u_refinement.u_line_fit.u_low_gate``
     - ``u_line_fit.weighted_low, u_line_fit.low_carry``
     - 20
     - 2
     - ``clear || line_add``
   * - ``u_refinement.u_line_fit.u_high_gate``
     - ``u_line_fit.weighted_high``
     - 19
     - 2
     - ``clear || high_add``
   * - ``u_refinement.u_line_fit.u_product_gate``
     - ``u_line_fit.product``
     - 60
     - 2
     - ``begin_product || busy || store``
   * - ``u_refinement.u_line_fit.u_arrival_gate``
     - ``u_line_fit.arrival``
     - 28
     - 2
     - ``store && !rate_product``
   * - ``u_refinement.u_line_fit.u_scale_gate``
     - ``u_line_fit.scale``
     - 17
     - 2
     - ``store && rate_product``
   * - ``u_refinement.u_busy_gate``
     - ``taps, fraction``, every register of ``u_farrow``, ``u_magnitude``, ``u_late_magnitude`` and ``u_loop_filter``
     - 423
     - 2
     - ``state != IDLE``

The busy gate stops the datapath's pipelines and the loop filter while
the unit is idle. The pipelines are at most six stages deep to ``y`` and
refill in the seven or more cycles from leaving ``IDLE`` to the first chip
(an assertion in the refinement unit holds this), and the loop filter
holds its values while idle, so the unit's outputs are those of the
ungated pipelines. The loop filter's ``position`` and ``rate_fine`` pass
the load-enable rule but have no load-enable gate, because their next
values exist in the netlist only inside the hold logic on the loop
filter's critical path, and the ECO's copies of them missed setup. The other core-clock registers with an enable stay
ungated because no set reaches 12 bits: the correlator's address and row
counters (``raw_rd_index``, ``issue_row``, ``rep_rd_row``, which also load
on most cycles while searching) and ``result_count``, the memory test's
registers, the report FIFO's write pointers, the peak detector's
``age[*]`` (sixteen 7-bit registers with a slot enable each),
``peak_age[*]``, ``held``, ``any_taken`` and its queue and sequence
registers, and the refinement unit's ``low``, ``fetched``, ``chip``,
``step``, ``state``, ``gain``, ``magnitude_prompt``, ``stale_hit``,
``ref_req``, ``pass`` and ``edges``. Registers on the ring and sample clocks are left out.

Test modes
==========

======== ============= =========== ===========================================
mode     ``test_mode`` ``scan_en`` clocking
======== ============= =========== ===========================================
func     00 or 11      0           functional
shift    01            1           group g pulses on core cycle 4n + g
capture  01            0           all groups pulse together on core cycle 4n
mbist    10            0           functional, macros on their BIST ports
======== ============= =========== ===========================================

All flops except those of the stagger sequencer are scanned. Four group clock
gates at the root of the core clock tree form groups 0 to 3. In scan modes
the sample tree takes the clock of group 0 and the ring tree that of group
1 through ``clock_mux``, so each scan flop belongs to one group.
Functional clock gates take ``scan_en`` on their test enable.

Groups and chains
-----------------

There are eight chains, two in each group. Chain c is loaded from
``scan_in[c]`` and unloaded on ``scan_out[c]``, and belongs to group
floor(c / 2). The chains are within 5% of each other in length, and the
groups are balanced by moving lanes between them with the lane splits in
``rx_pkg``.

===== ======== ============ ===============================================
group chains   scan flops   contents
===== ======== ============ ===============================================
0     0, 1     1,477 and    ``test_control``, ``capture_unit`` (with the
               1,477        sample domain), ``raw_buffer``,
                            ``mbist_controller``, correlator sequencer,
                            ``replica_bank``, lanes 0 to 9
1     2, 3     1,475 and    ``control_unit`` (with the ring domain), lanes
               1,474        10 to 29
2     4, 5     1,476 and    ``refinement_unit``, lanes 30 to 38
               1,476
3     6, 7     1,461 and    ``peak_detector``, lanes 39 to 47
               1,461
===== ======== ============ ===============================================

The lane ranges are those of 12 dilations (splits at 5 x 4D / 24,
5 x 4D / 8 and 13 x 4D / 16). They were set from the scan flops of each
group in a trial placement. The chain report of the release 1.4 layout
gives the groups 2,954, 2,949, 2,952 and 2,922 scan flops and the chain
lengths in the table above, so groups and chains are each within 1.1%
(run record e05). A lane holds 68 flops.

Staggered shift
---------------

In shift the stagger sequencer enables group g on core cycle 4n + g, so
each group receives one core pulse in four and the chains shift at 30 MHz
(33.333 ns), while only a quarter of the flops switch in any core cycle.
The timing constraints name the group clocks ``clk_scan_g0`` to
``clk_scan_g3``, generated on the gate outputs with edges one core period
apart.

A chain may cross only from group g into group g - 1, the group that pulses
one slot earlier in the frame. Such a crossing has 25 ns of setup and
8.3 ns of hold. A crossing into a later group would shift two stages in one
frame, because the later group captures in the same frame what the earlier
one has just launched. Static timing can't see that, so the shift
simulation on the routed netlist is its check.

``scan_en`` and ``test_mode`` change only while ``clk_core`` is stopped low,
after slot 3 and before the next slot 0. Each timing mode then holds them
constant by case analysis, and no frame is ever split between shift and
capture. The protocol and its settle time are in the Mauchline-RX
test-mode note.

Capture
-------

In capture all four groups pulse together on core cycle 4n, and the group
clocks have coincident edges with a period of 33.333 ns. Each path between
clock domains then becomes a path between the core tree and the muxed
sample or ring tree on the same edge. These hold paths exist in no
functional mode, so hold repair is run with the shift and capture
constraints as well as the functional ones.

Scan inputs and outputs
-----------------------

``scan_in`` is forced low outside scan mode. ``scan_out`` is low in func,
carries the chains in shift and capture, and in mbist carries ``done`` on
bit 0 and ``fail`` on bit 1, timed on ``clk_ring``. ``rst_n`` is held high
in both scan modes.

MBIST
-----

In mbist the design runs on its functional clocks, and the macros are
connected to their BIST ports. The test starts when the core reset ends, runs
a March C- over all macros and ends with ``done`` high and ``fail``
showing whether any read differed. The ring and its registers work in
mbist, and the memories' contents are lost.

Power grid
==========

The grid has Metal1 rails, vertical straps on TopMetal1 and horizontal
straps on TopMetal2, and a core ring on both top metals joined to all ten core
supply pads. Each macro gets Metal5 straps over its Metal4 supply pins,
joined up to TopMetal1. Signals route on Metal1 to Metal5 only, so the grid
above them crosses the whole core, the clear corner included.

The static IR drop limit is 2% of 1.2 V at 1.25 times the power of each
workload. Static drop is linear in current, so the limit at the workload's
own power is

    2% / 1.25 = 1.6%, or 19.2 mV of 1.2 V, on each rail.

The design is signed off flat, so the whole 1.6% belongs to this one level.
It is checked for two workloads, with the activity of the testbench:

============== =================================================================
workload       activity
============== =================================================================
functional     all channels streaming, correlator continuously busy, refinement
peak           running
shift          random chain data at 30 MHz in the staggered groups
============== =================================================================

Main sizes and margins
======================

Starting utilization is the standard-cell area after the scan flop swap
plus the macro area, over the core area less the clear corner, measured at
the floorplan before placement, clock tree and repair. It is 53%. The
figures below are for D = 16 and are planned. The floorplan document,
section Core and die, derives the figures of each run from its synthesis.

================================================ =================
quantity                                         value
================================================ =================
standard cells after the scan flop swap          about 0.68 mm²
8 raw-buffer macros, 416.64 x 191.34 µm          0.638 mm²
2 replica macros, 784.48 x 118.78 µm             0.186 mm²
cells and macros                                 1.50 mm²
at 53% utilization                               2.83 mm²
clear corner, 400 x 400 µm                       0.16 mm²
core area                                        2.99 mm²
core side                                        about 1.73 mm
================================================ =================

The core width also holds the two replica macros side by side on the south
edge with a channel of about 160 µm between them (2 x 784.48 µm + 160 µm =
1,729 µm). At D = 20 the third macro and the extra lanes bring the core to
about 1.78 mm.

Each side adds 337 µm from the core to the die edge:

======================== =========
layer of the edge        width
======================== =========
core ring                16.5 µm
pad cell                 180 µm
bond pad                 70 µm
seal-ring offset         70 µm
total                    336.5 µm
======================== =========

The die is therefore about 1.73 + 2 x 0.337 = 2.40 mm a side at D = 16, and
2.46 mm at D = 20. It is core-limited. Between the 180 µm corner cells each
side has about 1,760 µm for pads of 80 µm, room for 22, and the fullest
side, the south, carries 16.

The first synthesis at D = 16 had about half as much cell area again as
planned. With D = 12 the frozen outline is a core of 1,859.52 x 1,859.76
µm in a die of 2,533.44 x 2,540.16 µm, larger than the figures here, as
the floorplan document, section Core and die, derives.

================================ ==============================================
margin                           figure
================================ ==============================================
search rate                      119 of 375 cycles a hypothesis (32%)
refinement loop                  2 to 3 of 24 cycles a chip
static IR drop                   limit of 19.2 mV a rail, hand estimate of
                                 about 3 mV in the floorplan document
pad ring                         22 pad sites a side, 16 used on the south
================================ ==============================================

The height of the core must hold the replica macros, the lane band and two
raw-buffer pairs stacked in each column. The floorplan document, section
Macros, shows that the stack fits at the synthesized lane area, so no pair
moves.
