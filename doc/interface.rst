Mauchline-RX interface
======================

Mauchline-RX takes baseband samples of four hydrophone channels on an
8-bit sample bus and answers a host over a one-bit serial ring. The host
loads tag codes and their replicas, starts the search and reads one report
for each refined burst. This document gives everything that is seen at
the ports and registers. The signal processing behind the reports is in
the Mauchline-RX specification, section Signal processing.

Ports
-----

All signal ports are 3.3 V CMOS through the kit's I/O cells (IOVDD). Inputs are
sampled on the rising edge of the clock named in the table.

================== ===== ========== ==========================================
port               dir   clock      function
================== ===== ========== ==========================================
``clk_core``       in    --         core clock, 120 MHz (8.333 ns)
``rst_n``          in    async      chip reset, active low
``clk_sample``     in    --         sample clock, 20 MHz (50 ns)
``smp_frame``      in    clk_sample high with the first byte of a sample set
``smp_data[7:0]``  in    clk_sample sample bytes
``clk_ring``       in    --         ring clock, 10 MHz (100 ns)
``ring_rx_frame``  in    clk_ring   high for every bit of a host packet
``ring_rx_data``   in    clk_ring   host packet bits, most significant first
``ring_tx_frame``  out   clk_ring   high for every bit of a response
``ring_tx_data``   out   clk_ring   response bits, most significant first
``irq``            out   clk_ring   report waiting and interrupt enabled
``scan_in[7:0]``   in    group      scan chain inputs (test modes only)
``scan_en``        in    static     shift when high, in scan mode
``test_mode[1:0]`` in    static     00 or 11 functional, 01 scan, 10 MBIST
``scan_out[7:0]``  out   see below  scan chain outputs, MBIST result
================== ===== ========== ==========================================

The three clocks are asynchronous to each other. Outputs on ``clk_ring``
change after its rising edge, so the host samples them on the next rising
edge.

Sample bus
----------

A sample set carries one complex sample of each channel in 16 bytes, on 16
consecutive ``clk_sample`` cycles. ``smp_frame`` is high with byte 0 and low
with bytes 1 to 15. Each 16-bit value is two's complement, high byte first.

====== ===============================
bytes  content
====== ===============================
0, 1   channel 0 I
2, 3   channel 0 Q
4, 5   channel 1 I
...    ...
14, 15 channel 3 Q
====== ===============================

A new set may start on the cycle after byte 15, so the bus can carry one
set every 16 sample clocks. The customer's front end sends one set every
125 sample clocks (160 kS/s).

A set is malformed when ``smp_frame`` rises again before byte 15, or when
``smp_frame`` is high on byte 1 to 15 of a set. A malformed set is dropped
whole, the frame error counter (``FRAME_ERRORS``) counts it, and a frame
seen in that cycle starts a new set. Bytes that arrive with no set open are
ignored.

Each accepted set is given the next sample-set number, which counts from 0
after a core reset. The set number is the time base of every report: one
set is 6.25 us at the customer's rate.

Ring
----

The ring carries one packet at a time from the host and one response back.
``ring_rx_frame`` is high for every bit of a packet and low for at least one
``clk_ring`` cycle between packets. Bits are sent most significant first.

Packets
~~~~~~~

Every packet starts with a 16-bit header.

========= =====================================================
bits      field
========= =====================================================
15:14     operation: 00 read, 01 write, 10 and 11 malformed
13:0      word address
========= =====================================================

A read packet is the header alone (16 bits). A write packet is the header
followed by one or more 32-bit data words, written to the address and the
addresses after it, one word each. A write therefore takes 16 + 32n bits.

Responses
~~~~~~~~~

The chip answers every packet with a 34-bit response on ``ring_tx_frame``
and ``ring_tx_data``. The response starts within 12 ``clk_ring`` cycles after
``ring_rx_frame`` falls.

======= ============================================================
bits    field
======= ============================================================
33:32   status: 00 ok, 01 not ready, 10 refused, 11 malformed
31:0    read data, or for a write the number of words written
======= ============================================================

The host must wait for the end of a response before it raises
``ring_rx_frame`` again. A packet that starts while a response is still
pending or being sent is ignored without a response, and counted as
malformed in ``RING_STATUS``.

Status
~~~~~~

=========== ===================================================================
status      meaning
=========== ===================================================================
ok          read or write done, or a write header without data words, which
            writes nothing and returns a count of 0 at any address, even
            while the core domain is in reset
not ready   the packet addressed 0x0010 or above, a known address or not,
            while the core domain was in reset; nothing was written
refused     read of a write-only or unknown address, write of a read-only or
            unknown address, a memory load while the search runs, or a report
            read with no report waiting; nothing was read or written
malformed   operation 10 or 11, fewer than 16 bits, a read longer than
            16 bits, or a write whose data bits are not a multiple of 32
=========== ===================================================================

A write is carried out word by word as the words arrive. If a write is
refused at a word, that word and the rest of the packet are not written,
and the response counts the words written before it. A malformed write
still writes its complete words, and the response gives their number.
Every malformed packet increments the malformed packet count in
``RING_STATUS``. A write that is both refused and malformed is answered
malformed, with the number of words written before the refusal, and is
counted as malformed.

Registers
---------

Addresses are 32-bit word addresses. Registers at 0x0000 to 0x000F are in
the ring domain and answer whenever ``rst_n`` is high. Registers from
0x0010 are in the core domain. Reset values apply after the domain's reset.

=========== ================ ==== ===========================================
address     name             type function
=========== ================ ==== ===========================================
0x0000      ``ID``           R    0x4D52 in 31:16, DILATIONS in 15:8, version 1 in 7:0
0x0001      ``RESET``        RW   bit 0 core soft reset, bit 1 sample soft reset; 0 after ``rst_n``
0x0002      ``IRQ_ENABLE``   RW   bit 0 enables ``irq``; 0 after ``rst_n``
0x0003      ``RING_STATUS``  R    7:0 malformed packets (wraps), 11:8 reports waiting (0 to 8), 12 core in reset
0x0004-7    ``REPORT0-3``    R    words 0 to 3 of the oldest report; reading ``REPORT3`` removes it
0x0010      ``CONTROL``      RW   see below
0x0011      ``THRESHOLD``    RW   17:0 detection threshold; 0x3FFFF after reset
0x0012      ``DIL_MASK``     RW   bit d enables dilation d in the search; all ones after reset
0x0013      ``SET_COUNT``    R    sample sets accepted since the core reset
0x0014      ``COUNTERS``     R    7:0 overruns, 15:8 detections dropped, 23:16 reports dropped, 31:24 stale detections
0x0015      ``FRAME_ERRORS`` R    7:0 malformed sample sets, 8 lost capture write
0x0016      ``HYPOTHESES``   R    hypotheses completed since the core reset (wraps)
0x0017      ``HYP_TIME``     R    core cycle count when the last hypothesis completed
0x0800-     ``CODE``         W    code c, word w at 0x0800 + 4c + w
0x1000-     ``REPLICA``      W    replica row k, word w at 0x1000 + 8k + w
=========== ================ ==== ===========================================

``HYP_TIME`` samples a free-running 32-bit count of core cycles, which
starts at 0 when the core reset ends, so the host can measure the search
rate from two reads of ``HYPOTHESES`` and ``HYP_TIME``. A hypothesis is
completed when its lane results are copied, which is also when it is
counted.

Counters in ``COUNTERS`` and ``FRAME_ERRORS`` wrap at 256 and clear on a
core reset. The malformed-set count in ``FRAME_ERRORS`` clears on a sample
or core reset. Bit 8 of ``FRAME_ERRORS`` is sticky and is set if a sample
set arrived while the previous set of a channel still waited for its bank;
the design never sets it at the bus's maximum rate.

``CONTROL`` fields, all 0 after reset except where stated:

====== =============== =======================================================
bits   field           function
====== =============== =======================================================
0      ``search``      1 runs the search; memory loads are refused while 1
3:1    ``shift``       sample shift s: the 8-bit sample is bits 15-s to 8-s,
                       saturated
6:4    ``fraction``    release fraction f: a held detection is queued only if
                       its magnitude times 2^f is at least the channel's peak
                       (2 after reset)
11:8   ``kp``          loop phase gain shift of the first 16 chips of the
                       first pass, which later stages and the second pass
                       raise (2 after reset)
15:12  ``ki``          loop rate gain shift from chip 16 of the first pass,
                       which later stages and the second pass raise (6 after
                       reset)
====== =============== =======================================================

A new ``THRESHOLD`` applies from the next code's candidate step, since the
peak detector compares each code in turn, so the codes of one hypothesis
may be compared against old and new values. A new fraction applies from the
next release step. A new ``DIL_MASK`` or shift takes effect in the search
as soon as it is written, so one hypothesis of a channel may use old and
new values. A refinement takes the shift, ``kp`` and ``ki`` when it takes
its detection from the queue and keeps them until it reports.

Memories
--------

Code memory
~~~~~~~~~~~

Code c (0 to 3) is 127 chips in four words. Bit j of word w is chip
32w + j, with 0 for +1 and 1 for -1. Bit 31 of word 3 is not used.

Replica memory
~~~~~~~~~~~~~~

Row k (0 to 255) holds sample k of all 4D replicas, two bits per lane.
Lane i = D c + d serves code c at dilation d. Word w of row k holds lanes
16w to 16w + 15, lane 16w + j in bits 2j + 1 to 2j. A row has ceil(D/4)
words (four at D = 16). The two bits give the replica value:

==== =====
bits value
==== =====
00   +1
01   +j
10   -1
11   -j
==== =====

The host computes each replica from its code, the dilation and the
carrier's Doppler rotation, as the specification's section Replicas shows.
Words may be written in any order. The memories keep their contents
through every reset and hold unknown values after power-up.

Loads during the search
~~~~~~~~~~~~~~~~~~~~~~~

A write to the code or replica memory while ``CONTROL.search`` is 1 is
refused, so a hypothesis never mixes two loads. Clearing ``search`` stops
new hypotheses at once. A hypothesis in progress ends without a result, a
refinement in progress completes and reports, and detections in the queue
are kept and refined.

A refinement reads each chip from the code memory as the memory stands
when that chip is despread, once in the acquisition and once in each of
its two passes. A code load made while refinements remain gives reports
of old detections despread with the new chips under the old code's
number. The host therefore waits 450 us after the response to the write
that clears ``search`` before it loads the code memory. The wait covers
the refinement in progress and the eight that the detection queue can
hold. With the search stopped a refinement takes at most 5,846 core
cycles: 270 chips of 21 cycles (16 in the acquisition and 127 in each
pass), three fills of its sample window, the choice of lag, the line fit
and the report (Mauchline-RX specification, section Refinement loop).
Nine take at most 52,614 cycles, which is 438.5 us at 120 MHz.
Candidates that the peak detector holds when ``search`` is cleared stay
held (specification, section Detection) and are refined with the code
memory as it stands when they are released after ``search`` is set again.
A core reset clears them. A held candidate's start is at least 511 sets
behind the set count at the clear, so a host that waits 470 sets (2.9 ms
at 160 kS/s) before it sets ``search`` again has every such candidate
dropped as stale when it is released.

Reports
-------

A report is four 32-bit words, read as ``REPORT0`` to ``REPORT3``.

====== ======== ================================================================
word   bits     content
====== ======== ================================================================
0      31:0     arrival, whole sample sets (set number of chip 0's start)
1      31:16    arrival, fraction of a set (unsigned, 2^-16)
1      15:0     0
2      31:0     Doppler scale: slope of the line fit, raw samples per
                resampled sample, unsigned, 16 fraction bits
3      31:30    channel
3      29:28    code
3      27:23    dilation of the detection
3      22:18    0
3      17:0     peak magnitude of the detection
====== ======== ================================================================

Reports wait in a queue of eight. ``irq`` is high while at least one report
waits and ``IRQ_ENABLE`` bit 0 is 1. Reading ``REPORT3`` removes the oldest
report. Reading any report word while none waits is refused.

A report reaches the queue only after the search of its channel has
passed 766 raw samples beyond its detection's start, about 3.2 ms at the
customer's rate. The detection's start, not the arrival in word 0, which
can differ from it by a few samples, is the reference for this rule and
the next. A report whose detection has a released detection of the same
channel at least twice as strong 256 to 510 samples (128 to 255
hypotheses) after its start is taken for a correlation sidelobe and never
reaches the queue, and it is not counted. Up to eight reports are held
for these two rules.

The hold and the sidelobe drop have three exceptions:

* A report that arrives while eight reports are held goes to the queue at
  once, unfiltered, ahead of every held report.
* When ``CONTROL.search`` is cleared, every held report falls due at once
  and can no longer be dropped. The peak detector releases the stronger
  detection only after ``search`` is set again, so a sidelobe held at the
  clear is reported.
* The drop is assured only while at most five refinements are ahead of
  the detection. With six or more ahead it holds only while the search of
  the channel keeps pace with the sets, and after an overrun restart the
  search jumps ahead, so a sidelobe can then be reported.

Due reports go to the queue one a core cycle, the lowest of the eight
places first. A report takes the lowest free place, so a place says
nothing of a report's age. While the search runs and the queue has room,
the reports of one channel fall due at different hypotheses and reach the
queue in the order of their starts. When several are due together, as
after the search is cleared, after an overrun restart or while they wait
for room, they leave by place. Their order is then free within a channel
as well as between channels.

A report stored while the search runs waits in its place until the queue
has room, and so does one stored while such a report waits, because the
held reports fall due together when the search stops. Any other report
that finds the queue full is dropped and counted in ``COUNTERS`` 23:16.
This covers a report that arrives while eight are held, and one stored
with the search stopped and no report waiting. In a cycle in which a
report arrives while eight are held, no held report is sent, so when a
queue entry frees in that cycle the arriving report takes it and the due
reports wait. The receiver never waits for the host. The limits of these
rules are in the Mauchline-RX specification, section Report filter.

Contention
----------

================================ =============================================
case                             outcome
================================ =============================================
capture write and a read on      the read goes first; the write waits in a
the same raw-buffer bank         one-word register and is done in the next free
                                 cycle of that bank
correlator and refinement on one the correlator finishes the hypothesis it is
channel                          reading, then hands the channel over; it takes
                                 no new hypothesis of that channel until the
                                 refinement ends
memory load while searching      refused (above)
report queue full                a report stored while the search ran,
                                 or while such a report waits, waits
                                 for room. Any other is dropped and
                                 counted
report arriving with eight held  goes to the queue at once, unfiltered,
                                 and is dropped and counted if the
                                 queue is full
queue entry frees as a report    the arriving report takes the entry and
arrives with eight held and due  the due reports wait
reports wait
several held reports due         one a cycle, lowest place first
``search`` cleared with reports  every held report falls due at once and
held                             can no longer be dropped as a sidelobe
detection queue full             detection dropped and counted
report read while none waits     refused, data 0
two reads of ``REPORT3``         each removes one report, oldest first
register access while the core   core registers answer not ready; ring registers
is in reset                      answer normally
packet during a response         ignored, counted as malformed
================================ =============================================

Resets
------

There are three domain resets, each released through its own synchronizer.
The minimum length of ``rst_n`` and of each soft reset is four ``clk_ring``
cycles (400 ns) with all three clocks running.

=============== ================================= ===================================================
reset           asserted by                       clears
=============== ================================= ===================================================
ring            ``rst_n``                         ring interface, ``RESET``, ``IRQ_ENABLE``, the
                                                  malformed packet count
core            ``rst_n``, ``RESET`` bit 0        every core register and counter, the search, the
                                                  detection and report queues, the refinement, the
                                                  set number, and the ring half of every core-ring
                                                  crossing
sample          ``rst_n``, ``RESET`` bit 1        the set being received and the core half of the
                                                  sample crossing (the set in flight is dropped)
=============== ================================= ===================================================

``rst_n`` asserts all three at once, asynchronously. A soft reset is taken
into each domain that it clears through that domain's synchronizer, and
asserts and releases there on that domain's clock, so no logic of the
other domains sees a partial reset. A core reset also clears the sample
half of the sample crossing, and a sample reset the core half, so both
halves of every crossing start together. The set number and the raw
buffer's write position are core state and survive a sample reset.

While a domain is in reset its ports accept nothing:

* Ring: rising edges of ``clk_ring`` are counted from the first one after
  ``rst_n`` rises, which is edge 1. A packet whose first bit is sampled on
  edge 3 or earlier is ignored whole, without a response, and one whose
  first bit is sampled on edge 5 or later is answered. On edge 4 it may be
  either, because ``rst_n`` is asynchronous to ``clk_ring``. The host
  therefore waits for edge 4 and raises ``ring_rx_frame`` after it.
* Core registers: a packet answered while the core is in reset returns not
  ready. The core is ready for any packet that starts after the response to
  the write that clears ``RESET`` bit 0, and in every case 8 ``clk_ring``
  cycles after ``rst_n`` rises.
* Sample bus: a set whose ``smp_frame`` comes while the sample domain is in
  reset, or fewer than three ``clk_sample`` cycles after its release, is
  ignored whole. A set in progress when a sample or core reset asserts is
  dropped. At a sample soft reset, a set whose byte 15 is sampled before
  ``RESET`` bit 1 is set (on the ``clk_ring`` edge after the one that
  samples the last bit of the write) is kept, and one whose byte 15 is
  sampled more than one ``clk_ring`` cycle (two ``clk_sample`` cycles)
  later is dropped. A set in between may be kept or dropped, and the host
  can tell which only from ``SET_COUNT``. Sets that are dropped or ignored
  get no set number, so after a sample reset the set numbers, the time
  base of every report, lag real time by the sets lost.

After a core reset the search is stopped, the threshold is at its maximum
and the report queue is empty. The replica and code memories keep their
contents.

Test modes
----------

``test_mode`` and ``scan_en`` are static in each mode. They change only
while ``clk_core`` is stopped low.

======== =========== ========= ====================================================
mode     test_mode   scan_en   scan_out
======== =========== ========= ====================================================
func     00 or 11    0         all 0
shift    01          1         chain outputs
capture  01          0         chain outputs
mbist    10          0         bit 0 done, bit 1 fail, bits 7:2 low
======== =========== ========= ====================================================

In scan mode, the chip's flip-flops form eight chains in four groups, two
chains a group. Group g is clocked on core cycle 4n + g in shift and all
groups on cycle 4n in capture, so one scan bit moves every four core
cycles (30 MHz at 120 MHz). ``scan_in`` is forced low outside scan mode.
``rst_n`` is held high in both scan modes, and every domain reset then
follows ``rst_n`` directly. The test-mode note gives the tester's protocol.

In MBIST mode the memory test starts when the core reset ends and runs a
March C- over every macro through its test port. ``done`` rises when it
ends and ``fail`` is high if any read differed. Both pass through a
two-stage synchronizer into ``clk_ring`` and a register. The ring and its
registers work in MBIST mode. The memories' contents are lost.
