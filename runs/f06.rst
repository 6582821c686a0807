====================================================================
f06: whole run of release 1.1 with the Metal5 refill, SIGNOFF FAIL
====================================================================

A clean clone of commit 1bfe255, with ``build/`` a link to an empty folder
under /var/cache, on a newly set up machine, ran one command::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

in 80 min 6 s (make exit 2). It is run f05 with the fill of run record
f05, Cause and fix: Metal5 squares of 1 µm, 0.45 µm apart, in the ECO's
region. The final DEF has the sha256 of f05 (bc350f36...), so every
figure before the GDS is f05's.

Verdict lines::

  SIGNOFF FAIL mauchline_rx-workload (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, faults, record
  SIGNOFF PARTIAL mauchline_rx-shift (not signed off): 2 passed; not applicable: record; not run: lock, ...

The one failure is the pending row itself::

  FAIL  drc          3 of 4 items passed, 3888 s
        fail pending/rule/M5Fil.h: nothing fails under the pending row mauchline_rx:drc:rule/M5Fil.h: remove the row
        note: not counted: 698 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The kit's Metal5 fill coverage rule, which failed in f05, found no
window under 25%, and the main deck found no marker on the new squares.
The row was removed from ``signoff/pending`` (commit bbdce10), and run
f07 repeated the whole run on that commit.

Figures
-------

Those of f05, from the same final DEF: setup +0.893 ns (func, slow), hold
+0.072 ns (fast), 62.25 mW and 53.65 mW, static drop 0.55% and 0.43%,
skew 0.560 ns, insertion 2.775 ns, hold buffers 3.18%, chains 1,355 to
1,384 (2.14%). The rtl check's note: 42 of 35,253 compare points rest on
20,000 random cycles. The bench's ten runs took 43 s, over the 40 s that
sign-off asks for (a note), while a CI run shared the machine.
