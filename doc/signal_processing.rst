Signal processing
=================

This section defines every value that the receiver computes, to the bit.
The reference model and the RTL both follow it, and the testbench compares
them exactly. Arithmetic is on signed integers of unlimited width unless a
width is given. ``a >>> k`` is an arithmetic shift right (floor division by
2^k), ``a << k`` a shift left. the magnitude estimate ``|z|`` of a complex value z = (re, im) is

::

    |z| = max(abs(re), abs(im)) + (min(abs(re), abs(im)) >>> 1)

Samples
-------

The raw buffer holds the last 1,024 sample sets of each channel, at index
n mod 1024 for set number n. Both the search and the refinement use the
8-bit sample of a 16-bit value v, for the shift s of ``CONTROL``:

::

    x = clamp(v >>> (8 - s), -128, 127)

applied to I and Q alike.

Replicas
--------

Lane i = D c + d correlates code c at dilation d (0 to D - 1). Its scale is

::

    a_d = 1 + (d - (D - 1) / 2) * 0.012 / (D - 1)

so the dilations span ±0.6% in steps of 1.2% / (D - 1). A chip of code c
at dilation d lasts 4 a_d raw samples. The host loads replica row k
(0 to 255), which is taken against raw sample s + 2k of a hypothesis that
starts at s, with the conjugate of the expected sample: chip
floor(k / (2 a_d)) of the code, rotated by the carrier's Doppler phase at
that sample and rounded to the nearest of +1, +j, -1, -j. Rows past the end
of the code may hold any value. The chip does not compute replicas, so
their construction is the host's choice, and the testbench uses this one.

Search
------

A hypothesis is a channel ch and an even start s. For k = 0 to 255 every
lane takes x_k, the 8-bit complex sample of raw sample s + 2k, and its
replica value r_k from row k, and forms the product:

======== ===============
r_k      r_k x_k
======== ===============
+1       (I, Q)
+j       (-Q, I)
-1       (-I, -Q)
-j       (Q, -I)
======== ===============

The lane's result is the sum of the 256 products, (S_I, S_Q), each a 17-bit
signed value. Its magnitude is m_i = ``|(S_I, S_Q)|``, 18 bits.

Hypotheses are scheduled as follows. Set numbers and their differences are
taken modulo 2^32, and a difference is read as signed.

* When ``CONTROL.search`` changes from 0 to 1, each channel's next start is
  set to (N - 511) rounded down to even, or 0 if N < 511, where N is the
  number of sets accepted.
* A channel is ready when N - s >= 511, so that sets s to s + 510 are in
  the buffer, and it is not handed to the refinement.
* The correlator takes ready channels in turn, round robin after the last
  channel served.
* When a hypothesis of channel ch starts and N - s > 1008, the search has
  fallen behind. The overrun counter counts it and s becomes
  (N - 511) rounded down to even, the newest complete window.
* After a hypothesis starts, the channel's next start is s + 2.

Each channel's hypotheses therefore step through the buffer at half-chip
steps, in order, whatever the other channels do.

Detection
---------

For each hypothesis of channel ch at start s, for each code c, the best
lane is the enabled dilation (``DIL_MASK``) with the largest magnitude, the
lowest d winning a tie. It gives (m_c, d_c). With no dilation enabled, m_c
is 0 and d_c is 0.

Each channel and code holds at most one candidate (magnitude, dilation,
start, age). Each channel has a peak p and a peak age. For every hypothesis
of channel ch, in this order:

1. For each code c: if m_c >= T (``THRESHOLD``) and either no candidate is
   held or m_c is greater than its magnitude, the candidate becomes
   (m_c, d_c, s, 0). Otherwise a held candidate's age increases by one.
2. Let M be the largest m_c of the codes whose candidate was set in step 1.
   If there is one and M >= p or the peak age is at least 254, then p = M
   and the peak age is 0. Otherwise the peak age increases by one, up to 255.
3. For each code c in turn, a candidate of age 127 is released. It is
   queued if its magnitude times 2^f (f = ``CONTROL.fraction``) is at
   least p, and otherwise discarded.

A queued detection is (ch, c, d, s, magnitude). The detection queue holds
eight, and a detection that finds it full is dropped and counted. A burst
well over the threshold therefore gives one detection per channel, at the
start with the largest magnitude within 127 hypotheses after it.
Correlation sidelobes more than 127 hypotheses ahead of the main peak can
still pass if they are above the threshold and the fraction test. The raw
buffer sets this limit (section Peak detector).

After a core reset no candidate is held, every p is 0 and every peak age
is 255. Clearing ``CONTROL.search`` keeps each channel's held candidates,
peak and peak age, and the search goes on from them when ``search`` is set
again.

Refinement
----------

The refinement takes the oldest detection from the queue. If N - s > 980
at that moment, part of its burst may already be overwritten, so it is
dropped and counted as stale. Otherwise the correlator hands over the
channel and the refinement runs 127 chips. Its state is a position o
(signed, 16 fraction bits, in raw samples from s) and a rate R (unsigned,
24 fraction bits, raw samples per resampled sample). The positions and the
report use the rate r = R >>> 8, with 16 fraction bits:

::

    o_0 = 0
    R_0 = 256 round(65536 a_d), rounded half away from zero

The code's chips are b_n, +1 for bit 0 and -1 for bit 1. Accumulators E, L
and P (complex) start at 0, and ``|P|`` before chip 0 is 0.

For each chip n = 0 to 126, with r_n = R_n >>> 8:

1. For m = 0 to 3, the position is q = o_n + m r_n + (r_n >>> 1), with
   integer part i = q >>> 16 and fraction u = (q >>> 8) mod 256. The four
   8-bit samples x_j of raw sample s + i + j, j = -1 to 2, give for I and Q
   separately::

       a3 = 3 (x_0 - x_1) + x_2 - x_-1
       a2 = 2 x_-1 - 5 x_0 + 4 x_1 - x_2
       a1 = x_1 - x_-1
       a0 = 2 x_0
       t3 = (a3 u) >>> 8
       t2 = ((t3 + a2) u) >>> 8
       t1 = ((t2 + a1) u) >>> 8
       y_m = t1 + a0

   This is the cubic Catmull-Rom (Farrow) interpolant at fraction u / 256,
   scaled by two.

2. Despread: e = b_n y_0, l = b_n y_3, p = b_n (y_0 + y_1 + y_2 + y_3).
   Early and late take the first and the last point of the chip, half a
   sample inside its edges, and prompt takes all four.

3. Accumulate, for each component::

       E = E - (E >>> 1) + e
       L = L - (L >>> 1) + l
       P = P - (P >>> 1) + p

4. Discriminator: g is the bit length of ``|P|`` as it was after the previous
   chip (0 for 0, else floor(log2) + 1). The limit V is 512 in stage 0 of
   the table below and 128 after it::

       v = 0                                              if g = 0
       v = clamp(((|E| - |L|) << 10) >>> g, -V, V - 1)    otherwise

5. Loop filter, with kp and ki from ``CONTROL`` and the shifts sp and si of
   the chip's stage::

       o_n+1 = o_n + 4 r_n - ((v << 8) >>> sp)
       R_n+1 = R_n                                                    in stage 0
       R_n+1 = clamp(R_n - ((v << 12) >>> si), 16609280, 16945152)    otherwise

===== ========== ================= ================
stage chips      phase shift sp    rate shift si
===== ========== ================= ================
0     0 to 15    kp                rate held
1     16 to 31   kp + 1            ki
2     32 to 63   kp + 2            ki + 1
3     64 to 126  kp + 2            ki + 2
===== ========== ================= ================

A positive v means that the start of the chip is stronger than its end, so
the positions are late and o moves back. The rate limits are 256 times
64880 and 66192, which hold r within ±1% of nominal.

Stage 0 pulls the position in from the half-chip grid of the search while
the rate stays at the detected dilation. From chip 16 the rate follows as
well, and the gains fall as the burst goes on, so the last chips refine
both estimates with little noise. The tighter limit after stage 0 keeps a
single noisy chip, or a burst of another code on the same channel, from
pushing the rate away.

After chip 126 the arrival offset is A = o_127 - 508 r_127, the position
of chip 0 extrapolated back at the final rate. The report gives
s + (A >>> 16) as the whole arrival (modulo 2^32), A mod 2^16 as its
fraction, r_127 as the Doppler scale, and the detection's channel, code,
dilation and magnitude.

Refinement accuracy
-------------------

The accuracy below holds for a burst alone on its channel, anywhere in the
±0.6% scale range, with ``kp`` and ``ki`` at their reset values, and at a
signal-to-noise ratio of at least 17 dB. The ratio is A^2 / 2σ^2 at the
8-bit sample, for a burst of amplitude A and noise of standard deviation σ
in each of I and Q, so 17 dB is an amplitude of ten times σ.

======================== ============================== =====================
quantity                 limit                          rms in the model
======================== ============================== =====================
arrival                  0.2 samples (1.25 µs)          0.04 samples
Doppler scale            0.04% (0.37 dilation steps at  0.011%
                         D = 12)
======================== ============================== =====================

The rms figures come from the reference model over random bursts, with
start, scale, code and carrier phase drawn at random. At 13.5 dB the rms
scale error is 0.014%.

The figures assume a front end whose anti-alias filter spreads each chip
edge over about one sample, so that the samples of an edge carry its
position within the sample. With ideal point samples of rectangular chips,
an edge can move by up to a sample without changing any sample, and in the
worst case no estimate can resolve the scale of a burst to better than
about 1 / 508 (0.2%). Bursts of other codes that overlap on the same
channel are not covered by the figures.

Loop timing
-----------

The loop from o_n to o_n+1 closes in at most 24 core cycles. The
refinement holds the channel's two banks alone, and prefetches raw samples
into a window of 16 recent samples ahead of need, since a chip moves the
position by at most 4 r + 2 samples (a step of 2 samples at kp = 0 in
stage 0) and by at least 4 r - 2. No SRAM read is therefore inside
the loop, which closes in 21 cycles: the four sample points, their window
reads for I and Q, the Farrow coefficients, three multiply-adds, the
despread and accumulation, the magnitudes, the discriminator and the loop
filter. The RTL asserts the bound on every chip.
