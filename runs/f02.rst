==============================================
f02: second whole sign-off run, both workloads
==============================================

A clean clone of commit 568532c in the project's folder was built with
``make layout THREADS=8`` (5 min 36 s) and signed off with
``signoff run signoff/mauchline_rx.toml -j 12 --record`` (47 min 52 s),
which wrote runs/signoff.csv. Power and IR of both workloads were then run
alone (``--only power,ir``) on the same layout, the functional one with
the ring kept at 100 ns, as the configuration now says, and the shift one
with ``-D variant=shift -D power_mode=shift``.

Of the whole run's checks, 24 passed, lock among them. Against f01 the
gate-level runs now pass (the bench's packet header was mended), and the
new fill clears the density and coverage rules on Metal2 to Metal4.

======== ================== ================== ==================
mode     setup slow (ns)    setup fast (ns)    hold fast (ns)
======== ================== ================== ==================
every    +0.901 (func)      --                 +0.042 (shift)
======== ================== ================== ==================

================== ========= ========= =============== =======
workload           power mW  clock mW  IR drop         limit
================== ========= ========= =============== =======
functional peak    55.16     12.46     0.57% (6.8 mV)  1.6%
shift              50.08     8.43      0.43% (5.2 mV)  1.6%
================== ========= ========= =============== =======

The drop is read with the supplies fed at the ten core supply pads' pins
on TopMetal2, as the command does for a padded die. The SRAMs' power
comes from their typical Liberty, and activity from a run without cell
delays, so glitch power is left out.

Open, in the pending list: the routing check's top-layer item (the 37
ports on bond pads), and four DRC rules::

  fail rule/metal1_filler_Offgrid: 8920 of '3.1 metal1_filler_Offgrid: metal1_filler
       layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2312.82, 2362.53) ...
  fail rule/GFil.j: 43314 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
  fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2212.92, 820.17) ...
  fail rule/M3.b: 3 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.' at (2212.94, 820.17) ...

The off-grid markers come from the new strip-aligned Metal1 fill, whose
bars follow wire edges that are not on the 5 nm grid; the fill step must
snap each bar's origin. GFil.j comes from the poly fill, which needs its
end caps over the active fill. The six spacing markers stand in one
column east of the core and were not diagnosed yet. Neither fix was
made before run f03, and the DRC deck (48 minutes of the run) was not
rerun.
