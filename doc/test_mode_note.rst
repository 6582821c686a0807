Mauchline-RX test-mode note
===========================

Mauchline-RX has full scan in eight chains, clocked in four staggered
groups from ``clk_core``, and a memory test (MBIST) of every SRAM macro.
This note gives the tester's view of both. The structure behind it is in
the Mauchline-RX specification, section Test modes. Figures name the run
that they come from. Run f08 is the closing run of both releases, a clean
build and whole sign-off of commit f1b1e38 (run record f08, closing run):
release 1.0 from the tree and release 1.1 as an ECO on it, with the
gate-level simulations run on each release's routed and final netlists.
Its hand-off timing reports of release 1.1 give the port figures, and
their excerpt is kept with the run records. The layouts of f08 are those
of release 1.0's first closing run f04 and of release 1.1's f07, byte for
byte, so figures of those runs hold too. A tester of release 1.0 runs the
targets below as they are, and one of release 1.1 adds ``RELEASE=1.1``
(``make RELEASE=1.1 scan-shift``).

Modes and pins
--------------

======== ============= =========== ===========================================
mode     ``test_mode`` ``scan_en`` use
======== ============= =========== ===========================================
func     00 or 11      0           normal operation
shift    01            1           chains shift, 30 MHz, groups staggered
capture  01            0           one capture pulse on all groups together
mbist    10            0           memory test, result on ``scan_out[1:0]``
======== ============= =========== ===========================================

``test_mode`` is written as ``test_mode[1]``, ``test_mode[0]``, so scan
mode is ``test_mode[0]`` high alone. In shift, ``scan_en`` high is also
what opens every functional clock gate.

================== ===== ====== ================================================
pin                dir   side   use in test
================== ===== ====== ================================================
``clk_core``       in    south  test clock in every mode, 120 MHz at most
``rst_n``          in    south  aligns the stagger sequencer, starts MBIST,
                                held high in shift and capture
``test_mode[1:0]`` in    north  mode, changed only while ``clk_core`` is
                                stopped low
``scan_en``        in    north  shift or capture, changed only while
                                ``clk_core`` is stopped low
``scan_in[7:0]``   in    north  chain inputs, one a chain
``scan_out[7:0]``  out   south  chain outputs in shift and capture, MBIST
                                ``done`` and ``fail`` on bits 0 and 1
``clk_sample``     in    west   held low in shift and capture, and while
                                ``test_mode`` changes
``clk_ring``       in    east   held low in shift and capture, and while
                                ``test_mode`` changes, runs in MBIST
other inputs       in           pattern values in capture
other outputs      out          compared in capture
================== ===== ====== ================================================

In shift and capture the sample and ring clock trees are fed from group
clocks inside the chip, so ``clk_sample`` and ``clk_ring`` are not used.
They must be low whenever ``test_mode`` changes, because the switch
between a pad clock and a group clock is then free of glitches.
``scan_in`` is forced low inside the chip outside scan mode.

Chains
------

Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` and belongs to group
floor(c / 2). No chain crosses into another group. The lengths are those
of the routed netlist of f08, as ``scripts/check_scan_chains.py`` traces
them, and they agree with the layout's scan report. Release 1.1 added the
807 flops of the report filter to the chains of release 1.0: 282 of group
0, 188 of group 1, 149 of group 2 and 188 of group 3, spliced into each
of the group's two chains as one segment next to where they sit.

=========== ============== =============== ======= ============
chain       input          output          group   flops (f08)
=========== ============== =============== ======= ============
0           ``scan_in[0]`` ``scan_out[0]`` 0       1,384
1           ``scan_in[1]`` ``scan_out[1]`` 0       1,383
2           ``scan_in[2]`` ``scan_out[2]`` 1       1,356
3           ``scan_in[3]`` ``scan_out[3]`` 1       1,355
4           ``scan_in[4]`` ``scan_out[4]`` 2       1,369
5           ``scan_in[5]`` ``scan_out[5]`` 2       1,369
6           ``scan_in[6]`` ``scan_out[6]`` 3       1,376
7           ``scan_in[7]`` ``scan_out[7]`` 3       1,376
=========== ============== =============== ======= ============

The 10,968 scan flops lie in chains within 2.14% of each other in length.
All eight chains shift in the same frames, so a pattern takes as many
shift frames as the longest chain has flops (1,384), and the shorter
chains are loaded with leading filler bits. The chain lengths change with
every layout, so a test program takes them from the final run's routed
netlist.

Release 1.2 puts the data flops of each of the filter's eight places
behind a clock gate of its own (``sg13g2_slgcp_1``), whose test enable is
``scan_en``. The gates are not scan elements, and the chains, their order
and their lengths are those of release 1.1. In shift, ``scan_en`` holds
each gate open, so the place's 92 flops shift on their group's slot like
every other flop of the group. In capture the gate follows its enable,
which is high only where a report arrives (``rpt_valid`` of the
refinement) while that place is the lowest free one (its ``holding`` flag
low, those of every lower place high), as the other gated banks follow
theirs. A place's data flops therefore capture only in patterns that set
those flops so, and an ATPG tool must model the gate as the kit's
integrated clock gate with its scan enable.

Release 1.3 adds 33 gates of the same cell for enable-loaded registers of
the capture unit, the core registers, the correlator, the peak detector
and the refinement unit (709 flops, listed in the Mauchline-RX
specification, section Clock gating of registers). Their test enable is
``scan_en`` too, and the chains, their order and their lengths are those
of release 1.2. In shift the gates are open, so these flops shift on their
group's slot. In capture each gate follows its register's load enable, so
such a flop captures only in patterns that make its enable true, and an
ATPG tool must model each gate as above.

Release 1.4 adds twelve gates of the same cell in the refinement unit, for
its stage, lag sums, edge term and line fit (listed in the same section),
with ``scan_en`` on their test enable. It also moves correlator lanes
between the groups (lanes 0 to 9, 10 to 29, 30 to 38 and 39 to 47 in
groups 0 to 3), so its chains differ from those of release 1.3 in content
and length, and a test program takes them from release 1.4's routed
netlist.

Slots and frames
----------------

The chip counts ``clk_core`` rising edges in slots 0, 1, 2, 3, 0 and so on.
Four slots make one frame of 33.333 ns at 120 MHz.

* In shift, group g is clocked on slot g, that is on core cycle 4n + g,
  so each group receives one edge a frame and the chains shift at 30 MHz.
* In capture, all four groups are clocked on slot 0 and no group on slots
  1 to 3.

``clk_core`` may run slower than 120 MHz in every test mode. Every figure
below that is tied to a slot edge is measured from the rising edge of
``clk_core`` at its pin.

Aligning to slot 0
------------------

The stagger sequencer that counts the slots is reset from ``rst_n`` alone,
is not scanned and keeps its count while ``clk_core`` is stopped. Before a
scan session the tester aligns to it as follows.

1. Set ``test_mode`` to 00 and ``scan_en`` to 0, with ``clk_core``
   running.
2. Drive ``rst_n`` low for at least 400 ns.
3. Stop ``clk_core`` low and raise ``rst_n``. Then set ``test_mode`` to 01
   and ``scan_en`` to 1, with the timing of the section below.
4. Restart ``clk_core``. The first rising edge after the restart is slot 0,
   and every fourth edge after it is slot 0 again.

From then on ``rst_n`` stays high for the whole session. A new ``rst_n``
pulse is needed only after power is lost or after the tester loses count
of the edges.

Reset in scan
-------------

In shift and capture every domain reset of the chip follows ``rst_n``
directly, past the reset synchronizers, and the soft reset bits have no
effect. A low ``rst_n`` in a scan mode therefore clears every flop of
every chain at once and puts the stagger sequencer back to the state
before slot 0. The tester holds ``rst_n`` high in shift and capture, and
uses it only to align, as above.

Changing scan_en and test_mode
------------------------------

``scan_en`` and ``test_mode`` change only while ``clk_core`` is stopped
low after a slot 3 edge and before the next slot 0 edge. The change is
made at least 20 ns after that slot 3 edge, so that the edge has reached
every register (at most 2.775 ns after the clock pad in f08, 2.460 ns in
f04).
``clk_core`` then stays low for at least 50 ns after the change before
the slot 0 edge, which covers the settle time of ``scan_en`` and of the
mode decode across the die. A frame is never split between shift and capture.

================== ============================================ ===========
pin                last load reached at the slow corner         run
================== ============================================ ===========
``scan_en``        11.29 ns after the pin, at the test enable   f08
                   of a functional clock gate (9.24 ns in f04)
``test_mode[0]``   10.91 ns after the pin, at a scan flop's     f08
                   scan input (10.75 ns in f04)
``test_mode[1]``   12.05 ns after the pin, at ``scan_out[7]``   f08
                   (11.69 ns in f04)
================== ============================================ ===========

Shift
-----

In shift the tester applies a new bit on ``scan_in[c]`` from 0 to 13 ns
after each slot g edge of the chain's group g, and holds it until the next
slot g edge, which clocks it in. ``scan_out[c]`` shows the last flop of
chain c. It changes after each slot g edge and is valid from 18.4 ns after
it until the next slot g edge, so the tester strobes it in that window.
These are the specification's budgets of 13 ns and 15 ns of the 33.333 ns
frame.

======================================= ========================== =====
figure                                  value                      run
======================================= ========================== =====
``scan_in`` setup beyond the 13 ns      13.16 ns at least, slow    f08
budget
``scan_in`` hold beyond the change at   1.73 ns at least, fast     f08
the edge
``scan_out`` settled after its slot     10.23 ns at most, slow     f08
edge
``scan_out`` unchanged after the next   2.84 ns at least, fast     f08
slot edge
======================================= ========================== =====

The constraints time the scan inputs' hold from 1.5 ns before the edge,
and on f08 that still left 0.225 ns, so a bit that changes at the edge
itself has 1.73 ns in hand. The first bit of an unload is on ``scan_out``
before the first shift edge and is strobed while ``clk_core`` is stopped
after the capture frame.

The shift simulation on the routed netlist of this layout (f08) flushed
random bits through all eight chains, loaded every scan flop, captured
once and unloaded every bit without error, in 2,969 frames with slot 0 on
the first edge after ``rst_n`` rose. It ran without delays, so the windows
above rest on static timing.

Capture
-------

One pattern runs as follows.

1. Load the chains in shift, as many frames as the longest chain.
2. Stop ``clk_core`` low after slot 3, set ``scan_en`` to 0 and apply the
   pattern's values on the other inputs. Strobe the other outputs before
   the restart.
3. Restart ``clk_core`` for one frame. Slot 0 clocks every group at once.
4. Stop ``clk_core`` low after slot 3, set ``scan_en`` to 1, strobe the
   first bit of each ``scan_out`` and restart. The unload of this pattern
   shifts in the load of the next.

The other inputs are timed like ``scan_in`` in capture, and the other
outputs like ``scan_out``. The sample bus belongs to group 0 and the ring
and ``irq`` to group 1, as the Mauchline-RX timing constraints, section
Ports, assign them.

MBIST
-----

1. With ``clk_core`` stopped low, set ``test_mode`` to 10 and ``scan_en``
   to 0.
2. Run ``clk_core`` and ``clk_ring``. ``clk_sample`` may run or stay low.
3. Drive ``rst_n`` low for at least 400 ns and raise it. The test starts
   when the core reset ends, two ``clk_core`` cycles after ``rst_n``
   rises.
4. Wait for ``scan_out[0]`` (``done``) to rise. The March C- makes ten
   operations on each of 512 addresses, one a core cycle, on all ten
   macros at once, so it takes 5,120 core cycles. ``done`` then passes a
   two-stage synchronizer and a register on ``clk_ring``. On the final
   netlist of this layout it was high 5,162 core cycles after ``rst_n``
   rose (43.0 µs at 120 MHz, f08, as in f04), and the tester allows 100 µs before it
   fails the part.
5. Read ``scan_out[1]`` (``fail``): 0 passes, 1 fails.

``done`` and ``fail`` are registered on ``clk_ring``. They are valid from
55 ns after a rising edge of ``clk_ring`` until the next one, which is the
specification's output budget of 45 ns in the 100 ns ring period. On f08
they settled at most 8.44 ns after the edge at the slow corner and held
at least 2.59 ns after the next edge at the fast corner. ``scan_out[7:2]``
are low. ``done`` and ``fail`` hold until the next core reset, and the test
runs once after each core reset. A core soft reset (``RESET`` bit 0 set
and then cleared over the ring) therefore restarts the test as ``rst_n``
does. ``done`` and ``fail`` fall within three ``clk_ring`` cycles after
bit 0 is set, the test starts again when the core reset ends, and
``done`` stays low until it ends. The test stops if ``test_mode`` leaves
10. The ring works in MBIST mode, so the host can also read the chip's
registers. The test destroys the contents of every macro, so the replica
memory must be loaded again before the search runs.
