.. ----------------------------------------------------------------------------
.. top_defects.rst  Five defects of the top and its new layout run
.. ----------------------------------------------------------------------------

===================================
Defects of the top and its new run
===================================

1. Defects and fixes
====================

Five defects of the laid-out top were mended in its RTL, its sign-off
configuration and its hand-off, and the top was laid out again from its
synthesis. The lane was not touched. The top's RTL also takes the ``FRAMES``
register of revision 1.1, whose patches in eco/ had been applied to a copy
until then.

FIFO high-water mark. ``fifo_peak`` loaded ``fifo_level``, the occupancy
before the edge, so while the occupancy climbed the status copy took a mark
one below the occupancy of the same edge (``FIFO`` read 0x0F10). The mark now
follows the occupancy after the edge. It is never below the occupancy, so it
can only rise with it by one, and the new mark is selected from sums formed
ahead of the late push and pop decisions. A first form with an adder and a
comparator after those decisions was the top's worst path at placement
(+0.046 ns against +0.312 ns after the change) and was replaced before the
layout run.

Packet left open on disable. A frame start that applies ``ENABLE`` = 0 sent
nothing down the lanes, and the merge closed a packet only on a pixel-0 beat
or on pixel ``N - 1`` of a discarded frame, so the cut frame's packet stayed
open while tracking was off. Lane 0's sequencer channel now registers the
cut (``seq_cut``), and the merge counts 26 edges, the lanes' latency of 21
with the four transport stages and its own register, so that the closing
beat arrives where the cutting frame's pixel-0 beat would have. A closing
beat that finds the FIFO full now waits for room, unless an admitted pixel-0
beat takes the mark first. Such a frame start sets no ``SHORT_FRAME``.

Ring reset as data in the core. ``u_config.u_ring_reset_sync``, whose stages
the ring reset clears at any instant, fed ``apply_ready``, ``copy`` and
``drop`` directly, and through ``apply_ready`` the four sequencer channels.
Two plain stages (``u_ring_up_sync``) now follow it, and ``apply_ready`` is
one register that the core copy and all four channels read.

Core reset as data in the ring node. The same held for
``u_ring.u_core_reset_sync``, which fed ``commit_lost``, the refusal of a
``COMMIT`` write, the ``CTRL`` gate and the status copy's gate, while the
core's holding registers were cleared by the same reset. Two plain stages
(``u_core_up_sync``) now follow it. The holding registers have no reset and
load only inside the status handshake, the ring withdraws its status request
while it sees the core in reset, and after a core reset the core takes a new
snapshot only for a request that it has seen low. Neither synchronizer takes
the scan bypass any more, because its output is data (see Section 2).

Top abstract. ``write_abstract_lef`` gave the top the L's bounding box and
obstructed every layer over the memory controller's keep-out. The hand-off
now cuts every obstruction to the L and gives the L as two ``OVERLAP``
rectangles (``scripts/outline_lef.py``).

2. Tests and checks on the old design
=====================================

Each fix has a test or check that fails without it. The bench tests were run
on the RTL of 6d46ba6 (the old top with ``FRAMES``):

.. code-block:: text

   fifo_mark     BENCH FAIL (29 mismatches): FIFO read 0x0f10: high-water mark 15 below occupancy 16
   disable_cut   BENCH FAIL (73,897 mismatches): no closing beat after the frame start at clk 1259,
                 expected at 1289; 0 packets ended by a closing beat, 1 expected
   errors        BENCH FAIL (127 mismatches): the closing beat in place of pixel N - 1 is not retried

Sign-off's crossings check with the narrowed waiver (the reset scheme named
on the two synchronizers, four stages), run on the synthesized top:

.. code-block:: text

   6d46ba6  FAIL crossings 8 of 9: stage 2 of 4 (u_config.u_ring_reset_sync.release_n) must feed one
            flip-flop of its own clock and nothing else, and feeds g_input[0].u_channel.depth[0],
            g_input[0].u_channel.depth[1], g_input[0].u_channel.depth[2] and 169 more
            (and the same for u_ring.u_core_reset_sync.release_n: u_ring.commit_req, u_ring.dropped,
            u_ring.shadow_clear and 9 more)
   e4f3493  PASS crossings 9 of 9

The first mended RTL failed the bench's ``core_reset`` run: after a 3 ns
``rst_n`` pulse with ``scan_mode`` high, the bypassed synchronizer passed the
pulse between two ``ring_clk`` edges, the ring never saw the reset, and the
core waited for a status request that never fell, so the status copy was
never renewed. The two synchronizers now take no bypass, and every bench run
passes (16 of 16 items).

On stand-in blocks, ``make check-views`` fails on the abstract as
``write_abstract_lef`` writes it (``OVERLAP rectangles cover 0.0 um2 of the
L's 7286611.0144 um2, 7 of 85 shapes leave the L``) and passes on the cut one.

3. Layout run
=============

The mended top was laid out from its synthesis with the flow of release
1.0.1, in the checkout of the sign-off run below. Two flow fixes were needed
on the way, and each start that stopped is listed here.

============  ========  ==========================================================================
Start         Commit    Outcome
============  ========  ==========================================================================
1             207727d   stopped in the clock tree: ``[ERROR RSZ-0211] sg13g2_slgcp_1 is not a
                        buffer``. ``FRAMES``'s gate drives 16 counter flip-flops itself, and the
                        fanout split copied the driver's master. A gate is now split with
                        ``sg13g2_buf_8``.
2             c0e11a2   stopped after the tree: the high-water mark's first form was the top's
                        worst path at placement (+0.046 ns, ``read_index[0]`` to
                        ``fifo_peak[0]``), and its RTL was changed (Section 1)
3             27c730a   routed with no overflow and no routing violation; before the ECO
                        -0.4505 ns (``axis_tdata[39]``), after two ECO rounds sign-off read
                        -0.014727 ns on one endpoint, ``axis_tready`` to the output register's
                        clock gate, and the run was stopped in the top's sign-off
4             c5f95df   rebuilt from synthesis, since the lane's views were written anew, with
                        the same routed database (its parasitics' stage was up to date by
                        content); the ECO buffers that gate's enable, sign-off below
============  ========  ==========================================================================

Start 3's miss was in the enable of ``u_merge.u_output_gate``, which takes
the late ``axis_tready``:

.. code-block:: text

   3.7500    7.6459 v input external delay
   0.1341    7.8072 v input125/X (sg13g2_buf_16)
   0.2026    8.0099 v place9251/X (sg13g2_buf_16)
   0.3913    8.4011 v place9250/X (sg13g2_buf_16)
   0.2093    8.6105 ^ u_merge/_5783_/Y (sg13g2_o21ai_1)
   0.2270    8.8375 ^ u_merge/place6523/X (sg13g2_buf_8)
   0.6032    9.4407 v u_merge/_5859_/Y (sg13g2_nand2_2)      143.8 fF, slew 0.7154
   0.0504    9.4910 v u_merge/u_output_gate/u_cell/GATE (sg13g2_slgcp_1)
  -0.3871             library setup time
  -0.0147             slack (VIOLATED)

The NAND2 is the kit's largest, and the ECO's repair on a routed database
only sizes and swaps pins, so it could not mend the wire. The ECO now puts a
buffer beside the driver of a clock gate's enable that misses the margin
with a slew over 0.4 ns (``ECO_GATE_BUFFER``, ``ECO_GATE_SLEW``, set for the
top only). In start 4 it buffered that one enable in the first round:

.. code-block:: text

   eco: enable of u_merge/u_output_gate/u_cell/GATE buffered beside u_merge/_5859_/Y
   eco: 1 clock gate enables buffered

Figures of start 4's flow, each from its own log:

======================================  =====================================
Figure                                  Value
======================================  =====================================
top logic cells (synthesis)             8,869 (release 1.0.1: 8,546), 3,814 flip-flops, 67 clock gates
placement, setup WNS (flow's estimate)  +0.312 ns, hold +0.289 ns
global routing                          no overflow, 2,125,468 um
before the ECO (sign-off's SPEF)        setup -0.4505 ns, TNS -2.220 ns, hold +0.0550 ns (fast)
ECO round 1                             2 cells added, 25 resized, 62 nets rerouted
ECO round 2, before (sign-off's SPEF)   setup -0.0668 ns (``g_entry[26]`` gate), TNS -0.310 ns
ECO round 2                             0 added, 2 resized, 4 nets rerouted; its estimate +0.2025 ns
======================================  =====================================

Before its ECO the top leaves more to repair than release 1.0.1's top did
(-0.196 ns), all of it in the merge's read multiplexer and clock gate
enables, as before.

4. Sign-off
===========

``make signoff`` at c5f95df ended ``7 passed, 0 failed`` in 5,847 s. The
lane's stages up to its routed database had been built earlier in the same
build folder, which was empty at the start of the session. The lane's ECO
and views were built again in the run, with the lane's figures of releases
1.0 and 1.0.1 to the last digit.

.. code-block:: text

   SIGNOFF OPEN swt_lane (not signed off): 28 passed; open: drc
   SIGNOFF PASS swt_lane_macro: 29 passed
   setup/func/slow_1p08V_125C : 0.22486 ns, u_merge/read_index[3]$_DFF_PN0_/Q to u_merge/axis_tdata[57]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C  : 0.055637 ns, u_merge/g_entry[25].stored[25]$_DFF_PN0_/Q to u_merge/g_entry[6].stored[25]$_DFF_PN0_/SCD
   PASS  crossings    7 of 7 items passed
   PASS  mutants      all: 93.333 %, 28 of 30 caught; survivors 15 and 18
   PASS  coverage     lines 99.743 %, branches 99.401 %
   OPEN  drc          3 of 9 items passed (AFil.g2, M1Fil.h to M5Fil.h: 89 windows, 'tool:')
   SIGNOFF OPEN swt_top (not signed off): 29 passed; open: drc
   PASS  fourstate  4505 checks in 16 windows, no unknown control output
   PASS  scan_shift  swt_top: 20 chains, 18947 of 18947 flops chained, every chain shifts in its length

The top against release 1.0.1 (``make release`` at d4af39e) is as follows.

=============================  ==================  ==================
Figure                         Release 1.0.1       Revision 1.2
=============================  ==================  ==================
before the ECO, setup          -0.196 ns           -0.4505 ns
setup (slow, func)             +0.217202 ns        +0.224861 ns
hold (fast)                    +0.052133 ns        +0.055637 ns
port register skew (slow)      0.451 ns            0.364 ns
power with the lanes           388.12 mW           386.75 mW
IR drop VDD, VSS               1.01 %, 0.99 %      1.01 %, 0.98 %
logic cells of the top         8,546               8,869
flops in scan chains           18,883              18,947
line, branch coverage          99.7 %, 99.3 %      99.743 %, 99.401 %
mutants caught                 29 of 30            28 of 30
drc                            89 windows open     89 windows open
=============================  ==================  ==================

Survivor 18 sticks the first stage of ``u_config.u_ring_up_sync`` at 1, so
the core would not see a ring reset through its own stages. A ring reset
also clears the commit request, which reaches the core through
``u_commit_sync``, a synchronizer of the same depth, so the core drops a
waiting commit or takes no new one at the same edge either way, and no port
can show the difference. It is listed with survivor 15 in the README.

The hand-off after the run: ``make handoff`` and ``make check-views`` give
``20 passed, 0 failed``, the new outline check reading ``2 OVERLAP
rectangles tile the L of 6 corners, 300 shapes inside it``.
``tests/check_views/faults.sh`` passes 11 cases, among them the abstract as
``write_abstract_lef`` writes it (``OVERLAP rectangles cover 0.0 um2 of the
L's 7286611.0144 um2, 7 of 293 shapes leave the L``). CI (``.ci/run`` on a
fresh clone of c5f95df, empty HOME, ``CI=true``, at nice 19 beside the
sign-off run) gave ``11 passed, 0 failed`` in 864 s.

5. Not checked
==============

The two crossing defects are structural, and no zero-delay simulation shows
them. Sign-off's crossings check covers their structure and the bench's
reset tests their function, but no simulation with delays places a reset
inside a setup window. The abstract's ``OVERLAP`` outline was read by
OpenROAD alone. The timing effect of fill is not in sign-off's figures, as
in release 1.0.1. No release was made from this run.
