===================================================
f03: first make signoff, frozen outline, clean fill
===================================================

A clean clone of commit e71ee37, with ``build/`` a link to an empty folder
under /var/cache, ran ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` in
82 min 54 s: synthesis and layout to GDS, the hand-off views, the project's
own target and gate-level scripts, the whole sign-off with the functional
workload, the shift workload's power and IR, and the hand-off timing and IR
reports. The RTL is that of f02. The run is kept as the step between f02 and
the closing run f04, because it shows the layout changes alone.

Verdict lines::

  SIGNOFF PASS mauchline_rx-workload: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PARTIAL mauchline_rx-shift (not signed off): 2 passed; ...

The shift run checks power and IR alone, so PARTIAL is its expected verdict.
``record`` is not applicable because the run wrote runs/signoff.csv.

Changes since f02, each at its cause:

* The fill of layout run r10 (bars on the 5 nm grid, poly end caps over
  active fill) cleared metal1_filler_Offgrid and GFil.j. The DRC check was
  first run alone on that GDS (``--only drc``, 52 min on 8 threads), which
  found nothing under any of the four pending DRC rows.
* ``PDN_RING_OFFSET`` moved from 4.5 to 3.5 µm, which cleared M2.b and M3.b
  beside the east pads.
* The locked limits dropped the routing check's top-layer item, which
  ``make check-signal-layers`` measures (0 signal routes above Metal5, 37
  ports on bond pads), and added a die-area goal, which the frozen outline
  meets.

The drc check took 4,169 s of the run, with the other checks beside it.

================================= ============= ============= ==========
figure                            f02           f03           limit
================================= ============= ============= ==========
checks passed                     24            29            all
DRC markers                       52,240        0             0
setup, worst (func, slow)         +0.901 ns     +0.906 ns     >= 0
hold, worst (fast)                +0.042 ns     +0.043 ns     >= 0
IR drop, functional peak          0.57%         0.50%         1.6%
IR drop, shift                    0.43%         0.38%         1.6%
power, functional / shift         55.2 / 50.1   55.2 / 50.1   --
die area                          6,435,343     6,435,343     6,440,000
================================= ============= ============= ==========

The IR drop is the worse of VDD and VSS. It fell with the ring offset
change at the same power; the cause was not analysed further.
