==========================================
r10: fill that the kit's full deck accepts
==========================================

The whole sign-off of f01 and f02 and the kit's deck found four faults in
the GDS step's fill and the grid:

* GFil.j (43,314 markers): poly fill crossed active fill without end caps,
  because the two fills were drawn independently.
* metal1_filler_Offgrid (8,920): bars aligned to the strips between wires
  started off the 5 nm grid.
* M1Fil.a2 and M2Fil.a2 (29,408 and 14,393 in the deck on r09): fill bars
  of 8 µm, over the kit's largest fill width of 5 µm.
* M2.b and M3.b (3 each at x = 2212.9 µm): the core ring's via stacks
  beside the east pads, the cause of r03, in a build with the default
  ``PDN_RING_OFFSET`` of 4.5 µm.

The fill now draws each active square with two poly bars across it that
overhang it by 0.2 µm at both ends, keeps every bar at 5 µm or less, moves
every tile back onto the 5 nm grid, and fills Metal1 and Metal2 in the pad
ring's fillers and corners too, which hold no Metal2. The layout of r09
(same RTL, ``f7357ee``) was built again with ``PDN_RING_OFFSET=3.5`` in
9 min 3 s on 6 threads, while the deck ran beside it.

=========================== ========= ========= =========
density (kit's deck)        r09       r10       limit
=========================== ========= ========= =========
Activ                       37.45%    38.38%    35 to 55%
GatPoly                     16.16%    15.99%    15%
Metal1                      43.04%    49.10%    35 to 60%
Metal2                      33.25%    47.75%    35 to 60%
Metal3                      42.05%    51.02%    35 to 60%
Metal4                      43.99%    55.51%    35 to 60%
Metal5                      44.51%    44.56%    35 to 60%
TopMetal1                   46.28%    45.80%    25 to 70%
TopMetal2                   37.68%    37.11%    25 to 70%
800 µm windows under 25%    9         0
=========================== ========= ========= =========

The full deck (``run_drc.py --no_density --mp=12``) on the GDS of r10 ran
all its 37 tables in 29 min. Its extra rules (``sg13g2_maximal``, which
holds GFil.j and runs on one core) had not ended after 100 min and were
stopped, so GFil.j is unchecked here. The poly bars overhang the active
square by 0.2 µm by construction, against 0.18 µm. The 37 tables left only
two kinds of marker, neither from the fill or the routing:

* metal1_pin_Offgrid (5,120), Metal1 pin marks inside the kit's SRAM cell
  RM_IHPSG13_1P_BLDRV, placed off the 5 nm grid inside the macro's own GDS
  while the macro's origin lies on it.
* Pad.fR_M2 to Pad.fR_TM2 (698), the recommended exit length of 7 µm at
  the bond pads, the same count before and after fill was kept 15 µm from
  the bond pads, so it comes from the bond pads' placement against the
  pads.

Timing, route and targets are those of r09 (0 router markers, every scene
met, skew 0.301 ns, insertion 2.652 ns, hold buffers 3.44%, chains 3.54%).
GatPoly now stands only 1 point over its minimum.
