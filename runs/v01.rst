=====================================================
v01: refinement survey, release 1.3 and the 1.4 loop
=====================================================

The survey measures the refinement's arrival and scale errors over
isolated bursts of every Gold code of the preferred pair x^7 + x^3 + 1 and
x^7 + x^3 + x^2 + x + 1 (both m-sequences and their 127 sums, 129 codes).
``scripts/refinement_survey.py`` draws each burst's chip 0 anywhere over
eight samples, its scale over ±0.6%, its carrier phase and its amplitude
at random, spreads each chip edge over one sample, detects it with the
search and peak detector arithmetic (all twelve dilations, replicas
without carrier) and refines the detection with the arithmetic of release
1.3 and with that of the release 1.4 candidate in ``eco/`` (patches 8 and
9, run record e04). The bursts and detections are the same for both.

The candidate's refinement runs three phases. An acquisition over chips 0
to 15 at the detected rate sums the points despread as if the burst
started j = -4 to 4 samples later (coherent lag sums), and moves the start
to the largest lag when that is over twice lag 0. A first pass runs
release 1.3's loop over the 127 chips from there. A second pass runs the
127 chips again from the first pass's arrival and rate, with early and
late taking the prompt plus and minus an edge term (the points half a
sample either side of each chip edge), and a least-squares line through
its positions gives the reported arrival and scale. The arithmetic is that
of the reference model in patch 9 and of the script.

The script's arithmetic was checked against the reference model on the
testbench's ``refine_isolated`` burst: both give detection start 98 at
dilation 6, release 1.3's report 98+43924/65536 at scale 65663 (the report
that release 1.3's RTL gives in that run) and the candidate's
101+724/65536 at scale 65141 (the report that its RTL gives).

Results
-------

Run at the commit that adds this record, three processes::

  $ python3 scripts/refinement_survey.py --per-code 64 --seed 1
  8256 bursts, 129 codes, no noise, amplitude 20 to 100, seed 1
  hand-off: start error up to 3.07 samples, scale error up to 0.658%
  loop          arr rms  arr max scale rms scale max arr out  sc out  misses
  release 1.3     0.042    0.358    0.0121    0.1275      41      89      89
  release 1.4     0.009    0.109    0.0029    0.0394       0       0       0
  $ python3 scripts/refinement_survey.py --per-code 64 --seed 2 --snr-db 17
  8256 bursts, 129 codes, 17 dB, amplitude 20 to 100, seed 2
  hand-off: start error up to 3.07 samples, scale error up to 0.744%
  loop          arr rms  arr max scale rms scale max arr out  sc out  misses
  release 1.3     0.052    0.993    0.0150    0.2832      31      89      89
  release 1.4     0.019    0.190    0.0064    0.0770       0       2       2
  $ python3 scripts/refinement_survey.py --per-code 16 --seed 3 --snr-db 17 --amplitude 100 127
  2064 bursts, 129 codes, 17 dB, amplitude 100 to 127, seed 3
  hand-off: start error up to 2.89 samples, scale error up to 0.707%
  loop          arr rms  arr max scale rms scale max arr out  sc out  misses
  release 1.3     0.060    0.513    0.0161    0.1537      10      29      29
  release 1.4     0.019    0.136    0.0062    0.0480       0       1       1

Errors are in samples and in percent of the scale; "out" counts bursts
beyond 0.2 samples or 0.04%. Release 1.3 misses 89 of each set of 8,256.
The candidate misses 3 of the 18,576 bursts, all in scale, worst 0.077%,
and its worst scale error without noise, 0.0394%, is at the limit. It does
not yet meet the specification's accuracy for every isolated burst.

An earlier form of the candidate, whose first pass continued from chip 16
after the acquisition with stages that follow the chip edges seen, and
which moved to the largest lag whatever lag 0 gave, missed none of the
same bursts (worst 0.054 samples and 0.0181% without noise, 0.101 samples
and 0.0323% at 17 dB, rms 0.007 and 0.019 samples, 0.0024% and 0.0064%).
The bench's ``bursts`` run, whose channels carry three bursts of other
codes 32 samples apart, failed with it: four reports lay 0.61% to 0.72%
and up to 3.3 samples from their bursts, outside the bench's sanity
bounds of 0.6% and 3 samples, where release 1.3's loop gave at most
0.46% and 2.1 samples for the same detections. An acquisition window of 16
chips is misled by the other codes there, and the edge-staged first pass
does not recover, which is why the candidate keeps release 1.3's loop for
its first pass and moves only on a clear lag (run record e04).

Not covered
-----------

The survey leaves out a residual carrier (the bench's ``doppler`` run has
one, at 60 kHz), dilation masks with dilations disabled, gains other than
the reset values, and bursts that overlap on a channel. Its sample
generator averages sixteen points across each sample period, where the
bench integrates the chip edges exactly; the check above on the bench's
burst uses the bench's generator.
