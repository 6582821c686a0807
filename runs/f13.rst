==================================
f13: closing run of release 1.4
==================================

A clean clone of commit 59b79cf, with ``build/`` a link to an empty folder
under /var/cache, ran one command::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

It built release 1.0 from the tree and the ECOs of 1.1 to 1.4 each on the
one before, then ran release 1.4's own scripts, its whole sign-off for
both workloads, the hand-off reports and the hashes. Release 1.4 is the
tree with the twelve patches of ``eco/`` (run records v03 and e06).
Release 1.4's final DEF (sha256 fac48e0f...) equals byte for byte the one
that the working checkout built for run record e06. A first start of the
same command from a clean clone of the same commit was stopped by hand
during release 1.4's own scripts, by a command meant for another run, and
its results were not used.

Own scripts
-----------

The bench from random start states 3 and 5 (every run BENCH PASS), the
bench with the kit's SRAM models (every run's log equal to the project's
models', the two planted faults aside, and the stuck kit model's bad case
failing as it should), the hand-off views with the pinout and floorplan
checks, the target script and its bad cases, the wiring-layer check and
its bad case, the four-state reset on the RTL and the netlist, the scan
shift through all chains, the netlist MBIST, the gate-level bad cases, the
ECO netlist's proof, the edit list's bad case and the removed-cell list
passed::

  FIGURE clock_skew_ns 0.439
  FIGURE insertion_delay_ns 2.653
  FIGURE hold_buffer_area_pct 2.92
  FIGURE scan_chain_length_spread_pct 1.10
  FIGURE signal_routes_above_metal5 0
  FIGURE reset_xcheck PASS, rst_n low for 4 ring cycles, 0 faults
  FIGURE scan_shift PASS, 3155 frames at 30 MHz, 0 faults, first slot 0
  FIGURE mbist_netlist PASS, 0 faults
  PASS frozen_except: signoff/mauchline_rx_r14.removed.toml lists the 9377 removed cells

The scan shift loads, captures and unloads 11,777 flops in eight chains
of 1,461 to 1,477 flops, and the proof of the ECO netlist against the
patched RTL, with ``scan_en`` held at 0, gave EQUIVALENT.

Sign-off
--------

::

  SIGNOFF PASS mauchline_rx_r14-workload: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  pass power_mw: 53.512 (at most 55)
  pass cells_moved: 0 (at most 0)
  pass cells_resized: 0 (at most 0)
  pass drop/VDD: 0.47208 % (at most 1.6), 5.67 mV
  pass total: 59.33 mW on the run test=shift +fast_ring_ns=100, mode shift, corner typ_1p20V_25C

The 29 passed checks include slack (setup +0.187 ns in func at the slow
corner, hold +0.015 ns at the fast), electrical (37 of 37 items), DRC (863
rules of the kit's deck, Metal2 coverage among them), LVS, frozen (0
changes, with 18,620 cells added, 13,400 removed and 38,854 nets
rerouted by its count), goals, equivalence, rtl, gate-level simulation,
power, IR (0.49%), the bench (twelve runs, 98 s), coverage and mutants
(29 of 30 and 17 of 20 caught; survivors 8, 98, 103 and 108, the last a
stuck store enable of one filter place). Sign-off's clock check read a
skew of 0.347 ns. ``--record`` wrote release 1.4's figures into
runs/signoff.csv. The shift workload's run (``--only power,ir``) passed
both checks at 59.33 mW with at most 0.50% of drop, and the hand-off
reports (excerpts in runs/f13_timing.txt and runs/f13_ir.txt) and the
hashes followed; make ended with exit 0 after 2 h 29 min.

Release 1.4 is therefore signed off. The final DEFs of releases 1.1 to
1.3 equal those of f11 (bc350f36..., a0b51a4a..., 49dcc39a...), and the
release 1.4 GDS hashes to 0dcc7fd5... with its dates zeroed.

Not run
-------

``make signoff-earlier`` (releases 1.0 to 1.3) and ``make release`` were
not run at this commit; f11 and rel6 are their last runs.
