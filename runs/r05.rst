=========================================
r05: core ring moved inward, clean route
=========================================

To test the diagnosis of r03, the RTL and settings of r04 were routed again
in a scratch build with the core ring 1 µm further inside
(``PDN_RING_OFFSET=3.5`` on make's command line, in place of 4.5 µm). The
ring's outer edge then lies 1.46 µm inside the pads.

=========================== ======= =======
figure                      r04     r05
=========================== ======= =======
router markers at the end   370     0
global-route overflow       0       0
func slow setup at GRT (ns) 0.846   0.806
=========================== ======= =======

The offset is a floorplan setting, and the floorplan document derives the
16.5 µm of core ring space. Raising that space by about 1.5 µm, or lowering
the offset as here, keeps the grid's vias clear of the pads at every core
size.
