====================================================
v02: refinement survey, first-pass stages of form c
====================================================

The release 1.4 candidate (form c, run record e04) missed the accuracy
limits on 3 of the 18,576 bursts of run record v01, all in scale. Four more
runs of the same script (seeds 4 to 7) added three misses. In all six the
acquisition kept lag 0, with the detection 1.8 to 2.8 samples and 0.4% to
0.6% from the burst, and the first pass, release 1.3's loop, handed the
second pass an arrival 0.33 to 0.99 samples off and a rate 0.10% to 0.28%
off::

  miss: burst 3344, code 52, start 104.228, scale 0.99909, detection 106 at dilation 0, errors +0.190 samples, -0.0770%
  miss: burst 43, code 2, start 100.757, scale 0.99498, detection 98 at dilation 6, errors -0.136 samples, +0.0480%

The second pass's positions z_n are corrected by the discriminator only at
chip edges. Between edges they follow the loop's own position, so a start
error that the loop takes 30 chips or more to remove enters the line fit
and tilts its slope. Four of the six misses are code 2 of the survey, whose
first twelve chips carry no edge, so that the second pass keeps a start
error of 0.3 to 0.4 samples for twelve chips before it can act. The misses
therefore come from the first pass's hand-off, not from noise.

Fix
---

The first pass's stages 2 and 3 now begin at chips 48 and 96 instead of 32
and 64, so the rate gain of stage 1 (si = ki) acts for 32 chips and the rate
has settled before the gains fall. Stage 0 and the shifts and limits of each
stage are unchanged. In the refinement unit, the change is the decode of the
chip count into the stage. The six bursts now leave the first pass within
0.21 samples and 0.085%, and their reports lie within 0.05 samples and
0.016%. Over the 17 dB survey of seed 2, the first pass's worst hand-off
fell from 0.99 samples and 0.28% to 0.59 samples and 0.13%.

The candidates were compared in the survey's arithmetic on the seven runs
below and on the samples and detections that the testbench's ``bursts``,
``doppler``, ``errors``, ``filter_span`` and ``workload`` runs produce,
which that arithmetic reproduces report for report. Changes to the second
pass alone were tried first. A rate shift of ki + 1 for the first 32 edges,
or a limit of 512 with that shift, still missed 1 to 2 bursts in the first
four runs, and the limit of 512 put a ``bursts`` report at 1.04% in scale.
Stages that began at chips 48 and 80, or 48 and 112, missed 4 and 10
bursts in the seven runs. Stages at chips 64 and 96 missed none but left
the worst ``bursts`` report at 0.587%, against 0.555% for the chosen form
and the bench's bound of 0.6%.

Results
-------

Errors in samples and in percent of the scale, from
``scripts/refinement_survey.py --show-misses --jobs 4`` with the patches
of the commit that adds this record (after) and of its parent (before). The release 1.3 rows of the script are
unchanged.

==== ======== ======= ========== ====== ============= =============== ======
seed bursts   noise   amplitude  form   arrival       scale           misses
     a code                             rms / max     rms / max
==== ======== ======= ========== ====== ============= =============== ======
1    64       none    20 to 100  before 0.009 / 0.109 0.0029 / 0.0394 0
\                                after  0.007 / 0.051 0.0024 / 0.0186 0
2    64       17 dB   20 to 100  before 0.019 / 0.190 0.0064 / 0.0770 2
\                                after  0.018 / 0.097 0.0064 / 0.0293 0
3    16       17 dB   100 to 127 before 0.019 / 0.136 0.0062 / 0.0480 1
\                                after  0.018 / 0.067 0.0060 / 0.0186 0
4    64       17 dB   20 to 100  before 0.019 / 0.120 0.0064 / 0.0426 1
\                                after  0.019 / 0.087 0.0064 / 0.0280 0
5    64       17 dB   20 to 100  before 0.019 / 0.151 0.0065 / 0.0514 1
\                                after  0.019 / 0.079 0.0064 / 0.0287 0
6    64       none    20 to 100  before 0.008 / 0.094 0.0028 / 0.0355 0
\                                after  0.007 / 0.048 0.0023 / 0.0163 0
7    32       17 dB   100 to 127 before 0.019 / 0.148 0.0064 / 0.0432 1
\                                after  0.018 / 0.080 0.0062 / 0.0264 0
==== ======== ======= ========== ====== ============= =============== ======

The twelve bench runs pass in the simulator on the patched copy of that
commit, with the RTL equal to the reference model in every report. The
``refine_isolated`` report moves from 101+724/65536 at
scale 65141 to 101+230/65536 at scale 65142 (errors +0.004 samples and
-0.0012%), and ``--bench-case`` gives the same report. Other figures of
the bench after the change::

  physical sanity: 48 reports from bursts, worst arrival error 2.64 samples, worst scale error 0.00555
  doppler: 8 reports, worst arrival error 0.038 samples, worst scale error 0.0152%
  filter_span: 6 reports read, 6 predicted, 6 matched
  queue limits: 8 reports read, 15 predicted, 8 matched

Before the change, ``bursts`` gave 2.51 samples and 0.00581. Its worst
report in scale comes from the same burst in both forms (channel 1, code 1,
at 644.3 samples).

Not covered
-----------

As in run record v01, the survey leaves out a residual carrier, dilation
masks, gains other than the reset values and overlapping bursts. The
layout of release 1.4 is built with this change (run record e05).
