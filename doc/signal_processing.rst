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
is 0.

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
still pass if they are above the threshold and the fraction test.

After a core reset no candidate is held, every p is 0 and every peak age
is 255.

Refinement
----------

The refinement takes the oldest detection from the queue. If N - s > 980
at that moment, part of its burst may already be overwritten, so it is
dropped and counted as stale. Otherwise the correlator hands over the
channel and the refinement runs 127 chips. Its state is a position o
(signed, 16 fraction bits, in raw samples from s) and a rate r
(unsigned, 16 fraction bits, raw samples per resampled sample):

::

    o_0 = 0
    r_0 = round(65536 a_d), rounded half away from zero

The code's chips are b_n, +1 for bit 0 and -1 for bit 1. Accumulators E, L
and P (complex) start at 0, and ``|P|`` before chip 0 is 0.

For each chip n = 0 to 126:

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

2. Despread: e = b_n (y_0 + y_1), l = b_n (y_2 + y_3), p = e + l.

3. Accumulate, for each component::

       E = E - (E >>> 3) + e
       L = L - (L >>> 3) + l
       P = P - (P >>> 3) + p

4. Discriminator: g is the bit length of ``|P|`` as it was after the previous
   chip (0 for 0, else floor(log2) + 1), and::

       v = clamp(((|E| - |L|) << 10) >>> g, -2048, 2047)

5. Loop filter, with kp and ki from ``CONTROL``::

       o_n+1 = o_n + 4 r_n - ((v << 4) >>> kp)
       r_n+1 = clamp(r_n - (v >>> ki), 64880, 66192)

A positive v means that the early half of the chip is stronger than the
late half, so the positions are late and o moves back. The rate is held
within ±1% of nominal.

After chip 126 the arrival offset is A = o_127 - 508 r_127, the position
of chip 0 extrapolated back at the final rate. The report gives
s + (A >>> 16) as the whole arrival (modulo 2^32), A mod 2^16 as its
fraction, r_127 as the Doppler scale, and the detection's channel, code,
dilation and magnitude.

Loop timing
-----------

The loop from o_n to o_n+1 closes in at most 24 core cycles. The
refinement holds the channel's two banks alone, and prefetches raw samples
into a window of 16 recent samples ahead of need, since a chip moves the
position by at most 4 r + 0.5 samples. No SRAM read is therefore inside
the loop, which closes in 21 cycles: the four sample points, their window
reads for I and Q, the Farrow coefficients, three multiply-adds, the
despread and accumulation, the magnitudes, the discriminator and the loop
filter. The RTL asserts the bound on every chip.
