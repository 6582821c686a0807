==================================================
r03: first run to GDS, router markers at the pads
==================================================

The first run through every stage (``make layout``, 8 threads) took
9 min 29 s, of which about 7 min were the GDS merge and fill. Functional
timing was met at both corners, and so was capture. Shift missed setup
only at scan ports of chains that cross groups (see r04).

The detailed router ended with markers that no later iteration removed::

  [INFO DRT-0199]   Number of violations = 1108.
  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3
  Cut Short            0    184      0    184      0
  Cut Spacing          0    183      0    183      0
  Short              185      0    186      0      1

and ``route_drc.rpt`` placed them on the supply nets of the east pads::

  violation type: Cut Short
  	srcs: net:VDD inst:u_pad_vdd_east.u_cell
  	bbox = (2267.0000, 479.9650) - (2267.0700, 480.1550) on Layer Via1

All lay on the supply nets at the inner edge of the east pads
(x = 2267.0 µm). ``detailed_route -check_only`` on the globally routed
database, before any signal wire, reported the same 1,108 markers, so they
come from the floorplan and grid alone. The core ring's outer edge lies
16.5 µm outside the core (offset 4.5 µm, two 5 µm rings 2 µm apart), the
space that the floorplan leaves to the pads is 16.5 µm plus the rounding of
the core to the site grid, and the rails' via stacks at the ring's outer
edge then come within one cut space of the pads' own supply vias, at some
core sizes and not at others. The run before it, with a core 0.48 µm
narrower, routed without a marker.

Run r05 checked the diagnosis with the ring moved 1 µm inward.
