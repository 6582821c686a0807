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
channel and the refinement reads the burst in three phases: an acquisition
over chips 0 to 15, a first pass over chips 0 to 126 with the early-late
loop, and a second pass over chips 0 to 126 with an edge detector. A
least-squares line through the second pass's positions gives the report.

The state is a position o (signed, 28 bits with 16 fraction bits, in raw
samples from s) and a rate R (unsigned, 25 bits with 24 fraction bits, raw
samples per resampled sample). The sample points use the rate
r = R >>> 8, 17 bits with 16 fraction bits. At the start

::

    o = 0
    R = 256 round(65536 a_d), rounded half away from zero

The code's chips are b_n, +1 for bit 0 and -1 for bit 1, and b_n is 0 for
n outside 0 to 126.

Sample points
~~~~~~~~~~~~~

In every phase, chip n is read at four points m = 0 to 3, with
r_n = R_n >>> 8. The position of point m is q = o_n + m r_n + (r_n >>> 1),
with integer part i = q >>> 16 and fraction u = (q >>> 8) mod 256. The
four 8-bit samples x_j of raw sample s + i + j, j = -1 to 2, give for I and
Q separately

::

    a3 = 3 (x_0 - x_1) + x_2 - x_-1
    a2 = 2 x_-1 - 5 x_0 + 4 x_1 - x_2
    a1 = x_1 - x_-1
    a0 = 2 x_0
    t3 = (a3 u) >>> 8
    t2 = ((t3 + a2) u) >>> 8
    t1 = ((t2 + a1) u) >>> 8
    y_m = t1 + a0

This is the cubic Catmull-Rom (Farrow) interpolant at fraction u / 256,
scaled by two, held in 13 bits. Points 0 and 3 lie half a sample inside
the chip's edges.

Acquisition
~~~~~~~~~~~

Chips 0 to 15 are read at the detected rate, with o_n+1 = o_n + 4 r_n and R
unchanged. Nine lag sums C_j, j = -4 to 4 (complex, 16 bits signed in each
component, 0 at the start), take every point despread with the chip that
would cover it if the burst started j raw samples later than o says:

::

    C_j = C_j + b_k y_m,    k = n + floor((2m + 1 - 2j) / 8),    m = 0 to 3

After chip 15 the lags are judged in the order 0, -1, 1, -2, 2, -3, 3,
-4, 4, and a later lag replaces the largest so far only when its
``|C_j|`` is strictly larger. The position moves to the largest lag j only
when

::

    8 |C_j| > 9 |C_0|    and    8 |C_j| >= 3 M

for the detection's magnitude M, and otherwise stays at lag 0. The first
pass then starts again at chip 0 with o = j 2^16 and R as at the start.
Sixteen chips at the burst's own lag give about M / 2, so the second test
asks for three quarters of that, and the first for a lag clear of lag 0.
A burst of another code on the same channel then rarely pulls the start
away from the detection, while a code whose first chips are long runs, and
whose lag 0 keeps much of its correlation a few samples from the burst,
still moves to its lag.

First pass
~~~~~~~~~~

Accumulators E, L (17 bits) and P (18 bits), complex, start at 0, and
``|P|`` before chip 0 is 0. For each chip n = 0 to 126:

1. Despread: e = b_n y_0, l = b_n y_3, p = b_n (y_0 + y_1 + y_2 + y_3).
   Early and late take the first and the last point of the chip, and
   prompt takes all four.

2. Accumulate, for each component::

       E = E - (E >>> 1) + e
       L = L - (L >>> 1) + l
       P = P - (P >>> 1) + p

3. Discriminator: g is the bit length of ``|P|`` as it was after the
   previous chip of the pass (0 for 0, else floor(log2) + 1), and V is
   the limit of the chip's stage. The output v has 10 bits::

       v = 0                                              if g = 0
       v = clamp(((|E| - |L|) << 10) >>> g, -V, V - 1)    otherwise

4. Loop filter, with kp and ki from ``CONTROL`` and the shifts sp and si of
   the stage::

       o_n+1 = o_n + 4 r_n - ((v << 8) >>> sp)
       R_n+1 = R_n                                                    in stage 0
       R_n+1 = clamp(R_n - ((v << 12) >>> si), 16609280, 16945152)    otherwise

===== ========== ============== ============= =====
stage chips      phase shift sp rate shift si V
===== ========== ============== ============= =====
0     0 to 15    kp             rate held     512
1     16 to 47   kp + 1         ki            128
2     48 to 95   kp + 2         ki + 1        128
3     96 to 126  kp + 2         ki + 2        128
===== ========== ============== ============= =====

A positive v means that the start of the chip is stronger than its end, so
the positions are late and o moves back. The rate limits are 256 times
64880 and 66192, which hold r within ±1% of nominal. Stage 0 pulls the
position in while the rate stays at the detected dilation. Stage 1 lets the
rate follow at its highest gain for 32 chips, so that the rate has settled
before the gains fall. The tighter limit after stage 0 keeps a single noisy
chip from pushing the rate away.

After chip 126 the first pass's arrival offset, chip 0 extrapolated back
at the final rate, is clamped to ±8 samples::

    A_1 = clamp(o_127 - 508 r_127, -8 x 2^16, 8 x 2^16)

Second pass
~~~~~~~~~~~

The second pass runs chips 0 to 126 again from o_0 = A_1, with R as the
first pass left it. E, L, P, ``|P|`` and the line sums T and U start at 0.
Let t_n be 1 when n >= 1 and b_n differs from b_n-1, and 0 otherwise, and
let k_n be the number of edges t_1 to t_n. For each component the
despreaders take

::

    p = b_n (y_0 + y_1 + y_2 + y_3)
    d = t_n b_n (y_0 + y'_3)
    E = E - (E >>> 1) + p + d
    L = L - (L >>> 1) + p - d
    P = P - (P >>> 1) + p

where y'_3 is point 3 of chip n - 1 as interpolated, before despreading.
Point 0 of a chip and point 3 of the chip before lie half a sample either
side of the edge between them. At an edge, d is therefore zero when the
position is right and grows with its error, so ``|E| - |L|`` measures the
edge's position without a multiplier. The discriminator and loop filter are
those of the first pass, with V = 256, sp = kp + 3, and si = ki + 2 while
k_n < 32 and ki + 3 from then on. The rate is never held.

Before the loop filter moves o, each chip adds its position, corrected by
its discriminator output, to the line sums::

    z_n = o_n - (v << 7)
    T = T + z_n        33 bits
    U = U + T          38 bits

After chip 126, T is the sum of z_n and U the sum of (127 - n) z_n. The
least-squares line through the z_n gives the rate and the arrival offset:

::

    Q = 64 T - U
    r_fit = clamp((Q K_r + 2^63) >>> 64, 64880, 66192)
    A = ((8001 U - 341376 T) K_a + 2^63) >>> 64

with K_r = floor(2^64 / 682,752) = 27,018,220,486,662 and
K_a = floor(2^64 / 21,677,376) = 850,967,574,383. Q is the sum of
(n - 63) z_n, and the sum of (n - 63)^2 over the 127 chips is 170,688, so
Q / 682,752 is the line's slope per resampled sample (four a chip) and
A = T / 127 - 63 Q / 170,688 is the line at chip 0. Both results are
rounded half up. A is kept in 28 bits.

The products are formed in one sequential shift-add multiplier. It takes
one bit of U and of T each cycle, least significant first, adds the
constant products 8001 K_a and -341,376 K_a (or -K_r and 64 K_r for the
rate) and halves. The sign bits weigh negative. After 38 cycles it holds
floor(P / 2^38) in 60 bits for the product P, and the result is
floor(P / 2^64) plus bit 63 of P.

The report gives s + (A >>> 16) as the whole arrival (modulo 2^32), A mod
2^16 as its fraction, r_fit as the Doppler scale, and the detection's
channel, code, dilation and magnitude.

Refinement accuracy
-------------------

The limits below apply to a burst alone on its channel, anywhere in the
±0.6% scale range, with ``kp`` and ``ki`` at their reset values and every
dilation enabled. Without noise they hold for every such burst of the
survey and scan below. With noise a bound holds only for the bursts
surveyed: at a signal-to-noise ratio of 17 dB the table gives the
survey's rms and worst errors. The ratio is A^2 / 2σ^2 at the 8-bit
sample, for a burst of amplitude A and noise of standard deviation σ in
each of I and Q, so 17 dB is an amplitude of ten times σ.

============= ======================= ================= =================
quantity      limit                   17 dB, rms and    no noise, rms and
                                      worst             worst
============= ======================= ================= =================
arrival       0.2 samples (1.25 µs)   0.019 and 0.120   0.007 and 0.071
                                      samples           samples
Doppler scale 0.04% (0.37 dilation    0.0064% and       0.0023% and
              steps at D = 12)        0.0391%           0.0276%
============= ======================= ================= =================

The figures come from a survey of the arithmetic above (run record v03)
over the 129 Gold codes of the preferred pair x^7 + x^3 + 1 and
x^7 + x^3 + x^2 + x + 1, with 1,900 bursts of each code without noise and
1,900 at 17 dB at amplitudes of 20 to 100 (8-bit units), and 400 at 17 dB
at full scale (amplitude 100 to 127), 541,800 bursts in all. Each burst
has chip 0 anywhere over eight samples, scale, carrier phase and amplitude
drawn at random and each chip edge spread over one sample, and is detected
by the search and peak detector arithmetic with replicas without carrier.
The table gives the runs at amplitudes of 20 to 100. No burst without noise
misses either limit, and all 296,700 bursts at 17 dB lie within both. At
full scale and 17 dB the worst errors are 0.102 samples and 0.0359%.

A scan of 99,696 bursts without noise, of one code whose first chips are
long runs and with the testbench's sample formula, places chip 0 at 104.00
to 106.00 samples in steps of 0.01 and the scale at 0.9935 to 0.9950 in
steps of 0.00005, each at four amplitudes and four carrier phases. No burst
of the scan misses either limit (worst 0.049 samples and 0.0183%).

The figures assume a front end whose anti-alias filter spreads each chip
edge over about one sample, so that the samples of an edge carry its
position within the sample. With ideal point samples of rectangular chips,
an edge can move by up to a sample without changing any sample, and in the
worst case no estimate can resolve the scale of a burst to better than
about 1 / 508 (0.2%). Bursts of other codes that overlap on the same
channel, a residual carrier, dilation masks and other loop gains are not
covered by the figures.

Loop timing
-----------

The loop from o_n to o_n+1 closes in at most 24 core cycles. The
refinement holds the channel's two banks alone, and prefetches raw samples
into a window of 16 recent samples ahead of need, since a chip moves the
position by at most 4 r + 2 samples (a step of 2 samples at kp = 0 in
stage 0) and by at least 4 r - 2. At the start of each phase the window is
filled again from the phase's first position, so the move to the lag and
the move back to A_1 need no read inside the loop either. No SRAM read is
therefore inside the loop, which closes in 21 cycles in every phase: the
four sample points, their window reads for I and Q, the Farrow
coefficients, three multiply-adds, the despread and accumulation, the
magnitudes, the discriminator and the loop filter. The RTL asserts the
bound on every chip.
