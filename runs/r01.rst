=====================================
r01: clock tree latency over 3.5 ns
=====================================

The first tree was built with a buffer distance of 200 µm at the root,
the lower end of what served on IHP elsewhere, and leaf clusters of 8
within 60 µm. The tree
builder reported::

  [INFO CTS-0018]     Created 4417 clock buffers.
  [INFO CTS-0017]     Max level of the clock tree: 34.

and its own summary gave a latency of 4.67 to 4.84 ns and a skew of
174 ps, with the group gates reached 3.5 ns before the last register.

The path to the latest register showed chains of single-fanout buffers
ahead of every group gate and of the functional gates below it. The builder
places a buffer at least every 200 µm and pads the branches to the slowest
gated one, and each of the 34 levels costs 0.12 to 0.15 ns at the slow
corner. Wire delay between buffers is small on Metal4 and Metal5 at these
lengths (under 10 ps for 400 µm), so fewer, longer hops cost nothing.

The buffer distance was raised and the leaf clusters widened, and the skew
bound was tightened to keep half the target for routing. Each variant took
about five seconds on the stitched database:

==================================== ============ ============ ========== =========
distance, diameter, skew bound       levels       latency ns   buffers    skew ps
==================================== ============ ============ ========== =========
200 µm, 60 µm, 0.30 ns               34           4.67 - 4.84  4417       174
800 µm, 60 µm, 0.30 ns               19           2.83 - 3.07  3753       244
1200 µm, 60 µm, 0.30 ns              16           2.31 - 2.56  3738       254
1200 µm, 100 µm, 0.30 ns             17           2.53 - 2.78  2495       254
1200 µm, 100 µm, 0.15 ns (kept)      19           2.75 - 2.85  2800       97
==================================== ============ ============ ========== =========

The latencies count from the clock port and include about 1 ns of the
board driver ahead of the pad once the wires are extracted. The kept
setting gave 2.59 ns from the pad to the registers and 0.31 ns of skew in
r04.
