============================================
v03: refinement survey, acquisition lag rule
============================================

Release 1.4 reported an isolated burst without noise 0.047% off in scale,
beyond the specification's limit of 0.04%. The burst is of the code with
words 0x7D7960FE, 0xBAFE03C4, 0x1B727992 and 0x28355C40 (code 43 of the
survey, the sum of the pair with the second sequence shifted by 41 chips),
with chip 0 at sample 105.05, scale 0.994, amplitude 68 and carrier phase
2.124 rad. The search hands it over at start 102 and dilation 6, three
samples and 0.66% from the burst. The survey script's check of that burst
gave, with the acquisition as it stood::

  detection: start 102, dilation 6, magnitude 16196
  release 1.4 lags -4 to 4: 2294 2905 3464 4379 5787 7000 8314 8687 7650, lag 0 taken
  release 1.4: arrival 105+11115/65536 scale 65112, errors +0.120 samples, -0.0473%

The code's first 16 chips are 0111111100000110, mostly long runs, so a
despread of chips 0 to 15 three samples early still agrees with most of
the burst, and lag 0 keeps 5,787 of the 8,687 that lag 3 gives. The
acquisition moved to the largest lag only when it was over twice lag 0, so
it kept lag 0, and the first pass started three samples and 0.66% off. The
first pass then hands the second a start error that the line fit turns
into slope, as in run record v02. The misses of the larger surveys below
under that rule, two without noise and one at 17 dB, are all bursts of
this code detected at dilation 6 about three samples early.

Fix
---

The position now moves to the largest lag j only when 8 ``|C_j|`` >
9 ``|C_0|`` and 8 ``|C_j|`` >= 3 M, where M is the detection's magnitude.
Sixteen chips at the burst's own lag give about M / 2, so the second test
asks for three quarters of that, and the first for a lag clear of lag 0.
The tenth patch in ``eco/`` gives the lag correlator the detection's
magnitude and both tests, and the eleventh changes the reference model to
match and puts the burst above on channel 1 of the bench run
``refine_isolated``, beside that run's burst on channel 0, since the
sign-off command takes twelve runs at most. The
survey script takes the same rule, keeps the detection's magnitude with
each burst, and gains ``--long-runs-case`` (that burst alone) and
``--scan``.

A rule on lag 0 alone was tried first. Taking the largest lag whatever lag
0 gives removes the survey's misses (worst 0.0222% without noise and
0.0371% at 17 dB on the bursts of seeds 21 and 22, none of the scan's
bursts outside the limits), but the bench's ``bursts`` run, whose channels
carry bursts of other codes 32 samples apart, then puts reports outside
its bounds of 3 samples and 0.6%. So does a rule of 9/8, 5/4 or 3/2 of lag
0. On channel 3 the detection of code 3 at start 434, dilation 9 and
magnitude 8,141 has these lags (-4 to 4)::

  1337 1637 1819 1279 952 1401 1289 762 449

Lag -2 is 1.9 times lag 0, the position moves to it, and the report ends
at the rate limit 66192, 3.26 samples from the burst. The plain largest lag
also moves the detection of code 1 on channel 1 (start 644, dilation 2),
whose largest lag is 1.06 times lag 0, and its report ends at the limit
64880. Both lags are small against the detection's magnitude (1,819
against 8,141 in the first), which the second test of the new rule
rejects.

Results
-------

Errors in samples and in percent of the scale, release 1.4's rows. After
is the script of the commit that adds this record, before the same script
with the test of its parent (the largest lag over twice lag 0). The
bursts, detections and release 1.3 rows are the same in both. The
commands, run on eight processes::

  $ python3 scripts/refinement_survey.py --long-runs-case
  $ python3 scripts/refinement_survey.py --scan --jobs 8 --show-misses
  $ python3 scripts/refinement_survey.py --per-code 1900 --seed 21 --jobs 8 --show-misses
  $ python3 scripts/refinement_survey.py --per-code 1900 --seed 22 --snr-db 17 --jobs 8 --show-misses
  $ python3 scripts/refinement_survey.py --per-code 400 --seed 23 --snr-db 17 --amplitude 100 127 --jobs 8 --show-misses

======= ======= ======= ========== ====== ============= =============== ======
run     bursts  noise   amplitude  form   arrival       scale           misses
                                          rms / max     rms / max
======= ======= ======= ========== ====== ============= =============== ======
case    1       none    68         before +0.120        -0.0473         1
\                                  after  +0.025        -0.0119         0
scan    99,696  none    30 to 90   before 0.029 / 0.143 0.0102 / 0.0507 1,123
\                                  after  0.010 / 0.049 0.0036 / 0.0183 0
seed 21 245,100 none    20 to 100  before 0.007 / 0.118 0.0024 / 0.0437 2
\                                  after  0.007 / 0.071 0.0023 / 0.0276 0
seed 22 245,100 17 dB   20 to 100  before 0.019 / 0.137 0.0064 / 0.0414 1
\                                  after  0.019 / 0.120 0.0064 / 0.0391 0
seed 23 51,600  17 dB   100 to 127 before 0.018 / 0.098 0.0061 / 0.0344 0
\                                  after  0.018 / 0.102 0.0061 / 0.0359 0
======= ======= ======= ========== ====== ============= =============== ======

The scan's bursts are of code 43, made with the bench's own sample
formula, with chip 0 from 104.00 to 106.00 samples in steps of 0.01, scale
from 0.9935 to 0.9950 in steps of 0.00005, amplitudes 30, 50, 68 and 90 and
carrier phases 0.5, 2.124, 3.5 and 5.0 rad. The scan runs in 25 s and each
random survey of 245,100 bursts in about a minute. Two of the outputs after
the change::

  99696 bench bursts of the long-run code, no noise, chip 0 at 104 to 106, scale 0.9935 to 0.995, amplitude 30 50 68 90, phase 0.5 2.124 3.5 5
  hand-off: start error up to 3.25 samples, scale error up to 0.709%
  loop          arr rms  arr max scale rms scale max arr out  sc out  misses
  release 1.3     0.141    1.210    0.0806    0.6112    5087   12766   12766
  release 1.4     0.010    0.049    0.0036    0.0183       0       0       0

  245100 bursts, 129 codes, 17 dB, amplitude 20 to 100, seed 22
  hand-off: start error up to 3.16 samples, scale error up to 0.801%
  loop          arr rms  arr max scale rms scale max arr out  sc out  misses
  release 1.3     0.053    4.945    0.0156    0.7928     866    3088    3089
  release 1.4     0.019    0.120    0.0064    0.0391       0       0       0
  worst scale: burst 5148, code 2, start 107.468, scale 0.99847, detection 106 at dilation 6, errors +0.120 samples, -0.0391%

The worst burst at 17 dB keeps lag 0 under both rules (its largest lag, 1,
is 1.07 times lag 0) and gives the same report under both. The full-scale
run's worst is one burst of code 12 in both forms, detected 1.4 samples
early. It now moves to lag 1 (1.16 times lag 0), and its scale error grows
from 0.0344% to 0.0359%.

In the simulator, on the copy with the eleven patches, ``refine_isolated``
gives the script's report on channel 1. On patches 1 to 9 with the eleventh
added, whose RTL keeps the old rule, it fails on that report, against the
model and against the limits, while channel 0's report is unchanged::

  refine_isolated: ch 0 code 0 dil 6 mag 13113 arrival 101+230/65536 scale 65142, arrival error 0.004 samples, scale error -0.0012%
  ERROR 2990810000: refine_isolated: report ch 1 code 1 dil 6 mag 16196 arrival 105+11115/65536 scale 65112, model ch 1 code 1 dil 6 mag 16196 arrival 105+4945/65536 scale 65135
  ERROR 2990810000: refinement outside its accuracy (arrival 0.120 samples, scale 0.0470%): ch 1 code 1 dil 6 mag 16196 arrival 105+11115/65536 scale 65112

Every bench run passes on the patched copy with the RTL equal to the model
in every report, and ``--bench-case`` still gives the ``refine_isolated``
report 101+230/65536 at scale 65142. The ``bursts`` run stays inside its
bounds::

  physical sanity: 48 reports from bursts, worst arrival error 1.90 samples, worst scale error 0.00555

Not covered
-----------

The surveys and the scan hold each burst alone on its channel. Bursts that
overlap bursts of other codes are covered only by the bench's ``bursts``
run, against its sanity bounds, and the second test of the rule rests on
that run's few detections. A residual carrier, dilation masks and gains
other than the reset values are left out, as in run record v01. At 17 dB
the worst scale error is 0.0391% of the 0.04% limit, a margin that this
rule does not set. The layouts of release 1.4 in run records e05 and f12
were built before the tenth patch, and synthesis and layout with it are not
part of this record.
