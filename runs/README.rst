====
Runs
====

Each layout run that decided something, with the figures of the last
stage it reached. Setup and hold are the worst slack over the scenes named,
in ns, from estimated wires up to the tree and from extracted wires after
routing. Overflow is the global router's, DRC the detailed router's
markers, and area the standard-cell area of the final DEF without fill.

====== ========== ======== ============ ==================== ========== ============ ======== ====== ===========
run    date       commit   stage        setup WNS            setup TNS  hold WNS     overflow DRC    area (um2)
====== ========== ======== ============ ==================== ========== ============ ======== ====== ===========
r01    2026-12-22 ce0d63d  clock tree   n/a (latency 4.8 ns) n/a        n/a          n/a      n/a    n/a
r02    2026-12-22 ce0d63d  repair       -2.704 func slow     -154.978   0.040        n/a      n/a    n/a
r03    2026-12-22 36b6d9b  GDS          0.686 func slow,     -43.258    0.055        0        1108   n/a
                                        -15.792 shift slow   shift slow
r04    2026-12-22 ae443fa  GDS          0.893 func slow,     -43.498    0.044        0        370    1,190,321
                                        -15.920 shift slow   shift slow
r05    2026-12-22 ae443fa  route        n/a                  n/a        n/a          0        0      n/a
r06    2026-12-22 2682331  hand-off     0.764 func slow,     -43.573    0.042        0        0      1,187,864
                                        -15.821 shift slow   shift slow
r07    2026-12-23 d4bb2a8  hand-off     0.641 func slow,     -43.383    0.083        0        0      1,067,754
                                        -15.750 shift slow   shift slow
r08    2026-12-23 058ccad  hand-off     0.835 func slow      0          0.066        0        0      1,053,738
r09    2026-12-23 6d76471  hand-off     0.902 func slow      0          0.051        0        0      1,058,407
r10    2026-12-23 f7357ee  hand-off     0.902 func slow      0          0.051        0        0      1,058,407
f01    2026-12-23 f31b6bc  sign-off     0.891 func slow      0          0.044 fast   0        0      1,057,768
f02    2026-12-23 568532c  sign-off     0.901 func slow      0          0.042 fast   0        0      1,057,860
f03    2026-12-23 e71ee37  sign-off     0.906 func slow      0          0.043 fast   5        0      1,058,445
f04    2026-12-23 2465df2  sign-off     0.893 func slow      0          0.071 fast   12       0      1,053,237
e01    2026-12-23 e9c6376  ECO, GDS     0.705 func slow      0          0.065 fast   0        0      n/a
f05    2026-12-23 21f1829  sign-off     0.893 func slow      0          0.072 fast   0        0      1,152,244
f06    2026-12-23 1bfe255  sign-off     0.893 func slow      0          0.072 fast   0        0      1,152,244
f07    2026-12-23 bbdce10  sign-off     0.893 func slow      0          0.072 fast   0        0      1,152,244
f08    2026-12-24 f1b1e38  sign-off,    0.893 func slow      0          0.071 fast   12       0      1,053,237
                           release 1.0
f08    2026-12-24 f1b1e38  sign-off,    0.893 func slow      0          0.072 fast   0        0      1,152,244
                           release 1.1
e05    2026-12-25 d0ee59d  ECO, final   0.685 func slow      0          0.014 fast   21       0      n/a
f12    2026-12-25 d68e2cd  sign-off     0.033 func slow      0          0.011 fast   n/a      n/a    n/a
e06    2026-12-26 59b79cf  ECO, final   0.568 func slow      0          0.017 fast   n/a      n/a    n/a
f13    2026-12-26 59b79cf  sign-off     0.187 func slow      0          0.015 fast   n/a      n/a    n/a
====== ========== ======== ============ ==================== ========== ============ ======== ====== ===========

The commits of r01 to f02 are those of the checkout, with RTL edits of the
units then in progress in the working tree, so those runs reproduce only
approximately from their commit. f01 and f02 are whole sign-off runs
(run records f01 and f02), with extracted parasitics at every corner.
f03 and f04 are ``make signoff`` from clean clones of their commits, so
each rebuilds exactly from it (run records f03 and f04). f04 is the
closing run, and the release run rel1 judged its layout (run record rel1).
For f03 and f04 the overflow column counts the gcells in the global
router's congestion report (``build/layout/congestion.rpt``), each one
track over its adjusted capacity; the detailed router cleared them with no
marker.

======= ========== ======== ========================================================
run     date       commit   verdict
======= ========== ======== ========================================================
f02     2026-12-23 568532c  SIGNOFF FAIL, 24 passed; gatesim, drc and record failed
f03     2026-12-23 e71ee37  SIGNOFF PASS, 29 passed
f04     2026-12-23 2465df2  SIGNOFF PASS, 29 passed
rel1    2026-12-23 2465df2  SIGNOFF PASS, 30 passed, --release
f05     2026-12-23 21f1829  SIGNOFF FAIL, 29 passed; drc failed (M5Fil.h)
f06     2026-12-23 1bfe255  SIGNOFF FAIL, 29 passed; drc failed only on its pending row
f07     2026-12-23 bbdce10  SIGNOFF PASS, 30 passed
rel2    2026-12-24 bbdce10  SIGNOFF PASS, 31 passed, --release
f08     2026-12-24 f1b1e38  release 1.0: SIGNOFF PASS, 29 passed; release 1.1 (ECO
                            configuration): SIGNOFF PASS, 30 passed
rel3    2026-12-24 f1b1e38  release 1.0: SIGNOFF PASS, 30 passed; release 1.1:
                            SIGNOFF PASS, 31 passed; both --release
h02     2026-12-24 c67b8a4  release 1.0: SIGNOFF PARTIAL, 8 passed; release 1.1:
                            SIGNOFF PARTIAL, 8 passed; both --only timing
f09     2026-12-24 82fe5e4  release 1.0: SIGNOFF PASS, 29 passed; 1.1: SIGNOFF
                            PASS, 30 passed; 1.2: SIGNOFF PASS, 30 passed
rel4    2026-12-24 82fe5e4  1.0: SIGNOFF PASS, 30; 1.1: SIGNOFF PASS, 31; 1.2:
                            SIGNOFF PASS, 31; all --release
s01     2026-12-24 582a1da  release 1.3 alone: SIGNOFF FAIL, 29 passed; goals
                            (nets rerouted) and record failed
s02     2026-12-24 f501c82  release 1.3 alone: SIGNOFF PASS, 30 passed; shift
                            power and ir passed
f10     2026-12-24 66c29fe  1.0: SIGNOFF PASS, 29 passed; 1.1: SIGNOFF PASS, 30;
                            1.2: stopped by the kernel (memory); 1.3: SIGNOFF
                            PASS, 30
f10b    2026-12-25 66c29fe  1.2 again in f10's clone: SIGNOFF PASS, 30 passed
rel5    2026-12-25 f1d1e25  1.0: SIGNOFF PASS, 30; 1.1: SIGNOFF PASS, 31 (run
                            again alone); 1.2: SIGNOFF PASS, 31; 1.3: SIGNOFF
                            PASS, 31; all --release
f11     2026-12-25 359fc00  1.0: SIGNOFF PASS, 29 passed; 1.1: SIGNOFF PASS, 30;
                            1.2: SIGNOFF PASS, 30; 1.3: SIGNOFF PASS, 30
rel6    2026-12-25 037985c  1.1: SIGNOFF PASS, 31; 1.3: SIGNOFF PASS, 31; both
                            --release, on f11's layouts
e04     2026-12-25 e4e2a28  fresh layout of release 1.3's RTL (the seven patches
                            applied to the tree), 1.0 configuration: SIGNOFF FAIL,
                            25 passed; lock, slack, clocks, electrical and record
                            failed; after the ECO round on its parasitics, slack
                            and electrical passed (--only)
e05     2026-12-25 d68e2cd  release 1.4 ECO, second attempt's layout judged alone:
                            SIGNOFF FAIL, 27 passed; drc, electrical, goals and
                            record failed
f12     2026-12-25 d68e2cd  release 1.4: SIGNOFF FAIL, 27 passed; drc, electrical
                            and goals failed; own checks stopped at the skew target
e06     2026-12-26 67087a4  release 1.4 ECO's first rebuild, --only power, timing,
                            electrical, frozen, goals, clocks: SIGNOFF FAIL, 9
                            passed; electrical and goals failed
f13     2026-12-26 59b79cf  release 1.4: SIGNOFF PASS, 29 passed; shift power and
                            ir passed; every own script passed
======= ========== ======== ========================================================

e01 is the ECO of release 1.1 on the release 1.0 layout, in attempts a1 to
a6 with the router's own timing (run record e01). f05 is release 1.1's
first whole ``make signoff`` from a clean clone (run record f05), which
failed on one Metal5 fill density rule over the ECO's cells. f06 is the
same run with the Metal5 refill of the ECO's region: the rule passed, and
the only failure was the pending row kept for it, which sign-off asked to
remove (run record f06). f07, from a clean clone after its removal, is
release 1.1's closing run (run record f07), and the release run rel2
judged its layout (run record rel2). f05, f06 and f07 have the same final
DEF, so their figures before the GDS agree.

f08 is the closing run of both releases from the tree, after release 1.1
became patches in ``eco/`` on a tree that holds release 1.0 (run record
f08). Its 1.0 layout has the final DEF of f04 and its 1.1 layout that of
f05 to f07, so their rows repeat those runs' figures. The release runs
rel3 judged both of its layouts (run record rel3). h01 traced the gaps
between the hand-off and sign-off on f07's layout (run record h01). h02
timed f08's layouts again with the kit's standard-cell Liberty at every
corner, in place of the platform's copies. The worst setup slack became
+0.869 ns in release 1.0 and +0.663 ns in release 1.1, and the worst hold
slack +0.048 and +0.050 ns (run record h02). e02 is the
ECO of release 1.2 on the 1.1 layout (run record e02), and f09 the closing
run of the three releases on the kit's Liberty (run record f09). h03 chose release 1.3's register sets on the 1.2 layout (run record
h03), e03 is the ECO of release 1.3 on the 1.2 layout in attempts a1 to a6
(run record e03), and s01 and s02 judged attempt a6 with release 1.3's own
configuration alone (run record s01). f10 is the closing run of the four
releases, in which the kernel stopped release 1.2's sign-off for want of
memory, and f10b that sign-off again in the same clone (run record f10).
rel5 applied the release bars to f10's layouts (run record rel5). f11 is
the closing run of the four releases with two sign-offs at a time, which
signed off all four in one command and rebuilt f10's layouts byte for
byte (run record f11). rel6 applied the release bars to f11's layouts of
releases 1.3 and 1.1 (run record rel6). e04 holds the release 1.4 candidate's bench
forms, its synthesis and the trial layout of release 1.3's RTL at the
frozen outline, and v01 the refinement survey (run records e04 and v01).
v02 is the survey after the first pass's later stages moved to chips 48
and 96, e05 the ECO of release 1.4 on the 1.3 layout in its attempts, the
first sign-off of its layout among them, and f12 release 1.4's closing
run (run records v02, e05 and f12). For e05 the overflow column counts
the gcells in the ECO's global-route congestion report, and the area is
left out, since the final stage counts only the cells it added (385,997
um2). v03 is the survey and scan after the acquisition's lag rule
changed (run record v03), e06 the ECO rebuilt for f12's misses, with a
quick sign-off of its first rebuild (run record e06), and f13 release
1.4's closing run, whose layout is e06's last rebuild (run record f13).
