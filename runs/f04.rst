===============================
f04: closing run, SIGNOFF PASS
===============================

A clean clone of commit 2465df2, with ``build/`` a link to an empty folder
under /var/cache, ran one command::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

in 62 min 53 s (make exit 0). It synthesized the RTL, built the layout to
GDS with seal ring and fill, wrote the hand-off views and the pinout file,
ran the project's own scripts, the whole sign-off with the functional
workload, the shift workload's power and IR, and the hand-off timing and
IR reports. The RTL is frozen at this commit. Against f03 it carries the
refinement loop's gain schedule, the bench's planted SRAM faults and
silence run, and the assertions held out of reset.

Verdict lines::

  SIGNOFF PASS mauchline_rx-workload: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PARTIAL mauchline_rx-shift (not signed off): 2 passed; not applicable: record; not run: lock, ...

The shift run judges power and IR alone, so PARTIAL is its verdict by
design. ``record`` is not applicable in both, since they wrote
runs/signoff.csv. The release run on the same layout is rel1 (run record rel1, release run of release 1.0).

Report lines that matter::

  PASS  bench        15 of 15 items passed, 108 s
  PASS  coverage     3 of 3 items passed, 440 s
  PASS  slack        78 of 78 items passed, 172 s
  PASS  lvs          25 of 25 items passed, 1856 s
  PASS  ir           2 of 2 items passed, 2073 s
  PASS  gatesim      20 of 20 items passed, 2188 s
  PASS  mutants      2 of 2 items passed, 2235 s
  PASS  drc          3 of 3 items passed, 3024 s
  PASS  goals        2 of 2 items passed, 0 s

Sign-off timing with extracted parasitics, worst slack in ns:

======== ============= ============= ============= ============= ============= =============
mode     setup slow    hold slow     setup typ     hold typ      setup fast    hold fast
======== ============= ============= ============= ============= ============= =============
func     +0.893        +0.326        +3.797        +0.172        +5.271        +0.071
shift    +1.764        +0.326        +4.151        +0.172        +5.503        +0.071
capture  +3.436        +0.326        +5.338        +0.172        +6.403        +0.071
mbist    +0.893        +0.326        +3.797        +0.172        +5.271        +0.071
======== ============= ============= ============= ============= ============= =============

The hand-off reports (runs/f04_timing.txt) read the same layout with the
kit's Liberty files and the sign-off run's parasitics, and give +0.866 ns
setup and +0.049 ns hold at the worst. The sign-off figures above are the
verdict.

The project's own scripts in the same command:

==================================== ======================== ==============
script                               f04                      limit
==================================== ======================== ==============
clock skew                           0.265 ns                 0.6 ns
insertion delay                      2.460 ns                 3.5 ns
hold-buffer share                    3.27%                    under 8%
chain lengths                        1,242 to 1,295, 4.27%    within 5%
starting utilization                 53.03%                   53 +- 1%
signal layers above Metal5           0 routes                 0
pinout against the pad plan          pass                     pass
scan shift, all eight chains         pass, 10,161 flops,      pass
                                     2,791 frames
MBIST, final netlist                 pass, 5,162 cycles       pass
four-state reset                     pass, RTL and netlist    pass
==================================== ======================== ==============

Each of these scripts also failed on its bad case in the same command.
``make bench-random-start`` ran every bench run from random starts 3 and 5
on the same commit (20 runs, all BENCH PASS, 10 min 52 s on 4 threads).

================================= ============= ============= ==========
figure                            f02           f04           limit
================================= ============= ============= ==========
checks passed                     24            29            all
verdict                           FAIL          PASS          PASS
DRC markers                       52,240        0             0
setup, worst (func, slow)         +0.901 ns     +0.893 ns     >= 0
hold, worst (fast)                +0.042 ns     +0.071 ns     >= 0
IR drop, functional peak          0.57%         0.50%         1.6%
IR drop, shift                    0.43%         0.40%         1.6%
power, functional / shift (mW)    55.2 / 50.1   55.9 / 50.5   --
mutants, all / control            28/30, 18/20  30/30, 20/20  85%, 70%
lines / branches covered          98.7 / 97.2%  98.9 / 97.5%  90%
synthesized cells                 38,713        38,817        --
standard-cell area (um2)          1,057,860     1,053,237     --
die area (um2)                    6,435,343     6,435,343     6,440,000
================================= ============= ============= ==========

What the checks leave out, from their notes: the insides of the kit's
macros, pads and fillers (698 markers where a bond pad meets its I/O cell
are not counted), glitch power, the pads' own current, and 40 of 32,832
compare points of the RTL check that rest on 20,000 random cycles (in the
Farrow resampler). The bench's ten runs took 36.9 s together in this run, near
the 40 s that the sign-off command asks for.
