Mauchline-RX test-mode note
===========================

Mauchline-RX has full scan in eight chains, clocked in four staggered
groups from ``clk_core``, and a memory test (MBIST) of every SRAM macro.
This note gives the tester's view of both. The structure behind it is in
the Mauchline-RX specification, section Test modes.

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
They must be low whenever ``test_mode`` changes, because the switch between
a pad clock and a group clock is then free of glitches.

Chains
------

=========== ============== =============== ======= ==================================
chain       input          output          group   length
=========== ============== =============== ======= ==================================
0           ``scan_in[0]`` ``scan_out[0]`` 0       given by the layout's scan report
1           ``scan_in[1]`` ``scan_out[1]`` 0       given by the layout's scan report
2           ``scan_in[2]`` ``scan_out[2]`` 1       given by the layout's scan report
3           ``scan_in[3]`` ``scan_out[3]`` 1       given by the layout's scan report
4           ``scan_in[4]`` ``scan_out[4]`` 2       given by the layout's scan report
5           ``scan_in[5]`` ``scan_out[5]`` 2       given by the layout's scan report
6           ``scan_in[6]`` ``scan_out[6]`` 3       given by the layout's scan report
7           ``scan_in[7]`` ``scan_out[7]`` 3       given by the layout's scan report
=========== ============== =============== ======= ==================================

The chains are within 5% of each other in length. All eight shift in the
same frames, so a pattern takes as many shift frames as the longest chain
has flops, and the shorter chains are loaded with leading filler bits.

Slots and frames
----------------

The chip counts ``clk_core`` rising edges in slots 0, 1, 2, 3, 0 and so on.
Four slots make one frame of 33.333 ns at 120 MHz.

* In shift, group g is clocked on slot g, so each group receives one edge a
  frame and the chains shift at 30 MHz.
* In capture, all four groups are clocked on slot 0 and no group on slots
  1 to 3.

``clk_core`` may run slower than 120 MHz in every test mode. Every figure
below that is tied to a slot edge is measured from the rising edge of
``clk_core`` at its pad.

Aligning to slot 0
------------------

The stagger sequencer that counts the slots is reset from ``rst_n`` alone
and keeps its count while ``clk_core`` is stopped. Before a scan session
the tester aligns to it as follows.

1. Set ``test_mode`` to 00 and ``scan_en`` to 0, with ``clk_core``
   running.
2. Drive ``rst_n`` low for at least 400 ns.
3. Stop ``clk_core`` low and raise ``rst_n``.
4. Restart ``clk_core``. The first rising edge after the restart is slot 0,
   and every fourth edge after it is slot 0 again.

From then on ``rst_n`` stays high for the whole session. A new ``rst_n``
pulse is needed only after power is lost or after the tester loses count
of the edges.

Changing scan_en and test_mode
------------------------------

``scan_en`` and ``test_mode`` change only while ``clk_core`` is stopped
low after a slot 3 edge and before the next slot 0 edge. The change is made
at least 20 ns after that slot 3 edge, and ``clk_core`` stays low for at
least 50 ns after the change before the slot 0 edge, which is the settle
time of ``scan_en`` and of the mode decode across the die. A frame is never
split between shift and capture.

Shift
-----

In shift the tester applies a new bit on ``scan_in[c]`` within 13 ns after
each slot g edge of the chain's group g, and holds it until the next slot g
edge, which clocks it in. ``scan_out[c]`` shows the last flop of chain c.
It changes after each slot g edge and is valid from 18.4 ns after it until
the next slot g edge, so the tester strobes it in that window.

The first bit of an unload is on ``scan_out`` before the first shift edge
and is strobed while ``clk_core`` is stopped after the capture frame.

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

MBIST
-----

1. With ``clk_core`` stopped low, set ``test_mode`` to 10 and ``scan_en``
   to 0.
2. Run ``clk_core`` and ``clk_ring``. ``clk_sample`` may run or stay low.
3. Drive ``rst_n`` low for at least 400 ns and raise it. The test starts
   when the core reset ends.
4. Wait for ``scan_out[0]`` (``done``) to rise. The March C- takes about
   5,200 core cycles (43 µs at 120 MHz), so the tester allows 100 µs
   before it fails the part.
5. Read ``scan_out[1]`` (``fail``): 0 passes, 1 fails.

``done`` and ``fail`` are registered on ``clk_ring`` and are valid from
55 ns after a rising edge of ``clk_ring`` until the next one.
``scan_out[7:2]`` are low. ``fail`` is sticky until the next core reset.
The ring works in MBIST mode, so the host can also read the chip's
registers. The test destroys the contents of every macro, so the replica
memory must be loaded again before the search runs.
