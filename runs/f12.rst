==================================
f12: closing run of release 1.4
==================================

A clean clone of commit d68e2cd, with ``build/`` a link to an empty folder
under /var/cache, ran one command::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

It built release 1.0 from the tree and the ECOs of 1.1 to 1.4 each on the
one before, then ran release 1.4's own scripts and its whole sign-off. Release 1.4's final DEF equals byte for byte the
one that the ECO's attempts built in the working checkout (run record
e05). For its first hour the machine also ran the continuous-integration
sequence of commit d0ee59d from a clean clone, which passed (exit 0, 22
min 34 s).

Own scripts
-----------

The bench from random start states 3 and 5 (every run BENCH PASS), the
bench with the kit's SRAM models (every run's log equal to the project's
models', the two planted faults aside), the hand-off views with the
pinout and floorplan checks, and the pinout check's bad cases passed. The
target script failed on skew, and the checks after it in the list (the
target bad cases, the wiring-layer check, the four-state reset, the scan
shift, the netlist MBIST, the gate-level bad cases, the ECO netlist's
proof, the edit list's bad case and the removed-cell list) did not run::

  FIGURE clock_skew_func_slow_clk_core_ns 0.618
  FAIL skew: clk_core in func_slow spreads 0.618 ns, over 0.6 ns
  FAIL skew: clk_scan_g1 in shift_slow spreads 0.618 ns, over 0.6 ns
  FIGURE insertion_delay_ns 2.855
  FIGURE hold_buffer_area_pct 2.76
  FIGURE scan_chain_length_min 1461
  FIGURE scan_chain_length_max 1477

Sign-off
--------

::

  SIGNOFF FAIL mauchline_rx_r14-workload (not signed off): 27 passed; failed: drc, electrical, goals; not applicable: rebuilt, levels, faults, record
  fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 800.00) in mauchline_rx, (1600.00, 1200.00) in mauchline_rx
  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_raw_buffer.gen_macro[7].u_sram.u_macro/A_ADDR[0] 0.6269 ns (at most 0.5952)
  fail cells_moved: 1559 (at most 0)
  fail cells_resized: 104 (at most 0)
  fail power_mw: 55.606 (at most 55)

The 27 passed checks include slack (setup +0.033 ns at the slow corner,
hold +0.011 ns at the fast), frozen, equivalence, rtl, LVS, power and IR
(0.51%), gate-level simulation, bench, coverage and mutants. Its figures
equal those of the second sign-off of run record e05, on the layout less
the post-route round, except the macro pin's slew (0.6269 against 0.6265
ns). ``--record`` wrote release 1.4's 20 figures into runs/signoff.csv.
The post-route repair round did not reach the macro pin (design review
D10). The moved and resized cells are new cells with start cells' names
(design review D8), the Metal2 coverage is design review D9, and the power
D11.

Release 1.4 is therefore not signed off. The commit after d68e2cd that
renames group 2's rebuilt tree buffers removes the cells-resized count
and changes no place or wire; the one that refills Metal2 in the ECO's
region changes the GDS only, and does not clear M2Fil.h by the window
count of run record e05. Neither has been judged by sign-off. The shift workload's run
(``--only power,ir``) passed both checks at 59.57 mW, against 54.34 mW for
release 1.3 in f11, and the hand-off reports and the hashes followed.

Not run
-------

``make signoff-earlier`` (releases 1.0 to 1.3) and ``make release`` were
not run at this commit; f11 and rel6 are their last runs.
