.. ----------------------------------------------------------------------------
.. top_defects_1_3.rst  Defects of top revision 1.2 and the new run
.. ----------------------------------------------------------------------------

===========================================
Defects of top revision 1.2 and the new run
===========================================

1. Defects and fixes
====================

Three defects of the laid-out top at revision 1.2 were mended in its RTL
(revision 1.3), and the top was laid out again from its synthesis. The first
two came from the stages through which each domain sees the other domain's
reset since revision 1.2, while the commit request and the shadow set still
changed at once. The lane was not touched.

Short core reset. The ring node keeps ``commit_req`` high until it sees the
core reset through ``u_core_up_sync``, at ``ring_clk`` edge ``r + 2``. The
core left reset long before that, synchronized the request that was still
high, copied the shadow set and applied it at the next frame start, while
the ring reported the commit dropped. A core reset of 1 ns with a frame
start 12 ``clk`` edges after ``rst_n`` rose gave a 128-beat packet of
``D`` = 32, ``L`` = 4 and ``ACT_DEPTH`` 32, with ``COMMIT_DROPPED`` set and
``PENDING`` at 0. After a core reset the core now takes a commit request
only once it has seen it low (``commit_armed``), as it already did for the
status request.

Ring reset at the copy. A ring reset clears ``commit_req`` and the shadow
registers at once, but ``commit_seen`` and ``ring_up`` show it two ``clk``
edges later. The staging register therefore copied a shadow set that the
reset had already returned to its defaults, and the core dropped it with
``COMMIT_DROPPED`` although its ``CLEAR`` never acted (``STATUS`` 0x000A in
place of 0x0008). The core now checks the copy three edges after it
(``confirmed``, state ``CHECK``) and keeps it only if ``ring_up`` is still
high there. ``CLEAR``, the rejection and the commit act only on a kept copy,
and a discarded copy sets no status bit. Every ring reset asserted before
the ``clk`` edge after the copy reaches ``ring_up`` by the check, so a copy
taken while the reset changed the shadow set, a mixed one included, is never
acted on. ``CLEAR`` now acts at the sixth ``clk`` edge after the ``COMMIT``
write takes effect instead of the fourth (specification, Sections 8.1 to
8.3). The copy was not gated with the asynchronously cleared release stage,
since that puts the ring reset back into a clock gate's enable.

LINE_GAP with ENABLE at 0. ``line_gap`` was the one sequencer check not
gated by ``enable``. A frame start that applied ``ENABLE`` = 0 in a cycle in
which ``iq1_valid`` was low found lane 1's channel still inside a line of
the cut frame and set ``LINE_GAP``. The check is now gated like the others.

2. Tests on the old design
==========================

Each defect has a directed test in the top bench, run with the test next to
it in one bench run (sign-off takes at most twelve runs): ``core_reset_commit``
with ``core_reset``, ``ring_reset_copy`` with ``ring_reset`` and
``enable_gap`` with ``packets`` and ``disable_cut``. On the RTL of cd1e6db
(revision 1.2) each fails, and the older tests of the same runs pass:

.. code-block:: text

   core_reset_commit  MISMATCH clk 31527 ring 5911 (236452500): packet of 128 beats ends with tlast,
                      no frame has that size
                      (frame starts at j + 11 to j + 17 after a 1 ns reset, j + 11 to j + 13 after 30 ns)
   ring_reset_copy    MISMATCH clk 13559 ring 2542 (101693300): ring reset 0.17 clk cycles after the
                      COMMIT write: STATUS 0x000a DROPPED 3, expected 0x0008 and 3
                      (66 of 111 sweep points, 0x000A, and 0x0002 below three cycles)
   enable_gap         MISMATCH clk 45180 ring 8471 (338853300): register 0x08 is 0x0010, the run
                      expects 0x0000 under mask 0xffff

``core_reset_commit`` pulses ``rst_n`` for 1 ns and for 30 ns, 0.6 ns after
a ``ring_clk`` edge, while a commit of ``D`` = 32, ``L`` = 4 waits, and starts
a 64 x 8 frame at each ``clk`` edge ``j + 6`` to ``j + 20`` after the release.
``ring_reset_copy`` asserts ``ring_rst_n`` 0.25 to 36.25 ns after a ``COMMIT``
write with ``CLEAR`` takes effect, in 1 ns steps, for each of the three
phases of that ``ring_clk`` edge against ``clk`` (111 points). On revision
1.3 every run passes. There the commit is lost for a reset up to 22.5 ns
after the first ``clk`` edge that follows the write, and ``CLEAR`` acts
after that, which lies inside the table's three to five cycles. The sweep
does not reach the row of a reset more than five cycles after the write.

The bench's ring reset model had followed revision 1.2, where ``CLEAR`` acted
before the check. It now counts cycles from the edge at which the ``COMMIT``
write takes effect, as the table of specification Section 8.2 does, and lets
the next ``STATUS`` read decide between the two outcomes allowed from three to
five cycles.

3. Layout run
=============

The top was laid out from its synthesis with the flow of revision 1.2,
unchanged, in a build folder that was empty at the start of the session, the
lane with it. The flow ran at c03f504's tree (the RTL of c4dfbbf). The lane's
stages and figures equal those of revision 1.2. An earlier start of the same
flow at c4dfbbf, in a build folder that was later lost, gave the same
figures.

======================================  ===========================================================
Figure                                  Value
======================================  ===========================================================
placement, setup WNS (flow's estimate)  +0.413 ns (``axis_tready`` to ``u_merge/fifo_peak[3]``), hold +0.291 ns
global routing                          no overflow, 2,132,683 um, 22 antenna diodes
detailed routing                        938 s, no violation
before the ECO (sign-off's SPEF)        setup -0.079 ns (``u_merge/axis_tdata[14]``), TNS -0.1 ns, 2 endpoints; hold -0.037 ns as the ECO's repair reads it
ECO round 1                             29 hold buffers added, 8 cells resized, 88 nets rerouted
ECO round 2                             nothing to repair; port register clock arrival 3.573 to 4.302 ns, mean 4.039 ns
======================================  ===========================================================

Before its ECO the top leaves far less to repair than revision 1.2's did
(-0.4505 ns, TNS -2.220 ns), although the merge did not change. Only the
commit check and one sequencer gate changed in the RTL, and the cause of the
difference was not traced.

4. Sign-off
===========

``make signoff`` at c03f504 ended ``7 passed, 0 failed`` in 4,438 s, after
the flow of both levels had been built in the same build folder from empty
(58 minutes). The lane's figures equal those of revision 1.2 and of releases
1.0 and 1.0.1 to the last digit.

.. code-block:: text

   SIGNOFF OPEN swt_lane (not signed off): 28 passed; open: drc
   SIGNOFF PASS swt_lane_macro: 29 passed
   setup/func/slow_1p08V_125C : 0.22657 ns, u_merge/read_index[0]$_DFF_PN0_/Q to u_merge/axis_tdata[58]$_DFF_PN0_/D
   PASS  crossings    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      all 96.667 % (at least 85), 29 of 30 caught; survivor 15
   OPEN  drc          3 of 9 items passed (AFil.g2, M1Fil.h to M5Fil.h: 89 windows, 'tool:')
   SIGNOFF OPEN swt_top (not signed off): 29 passed; open: drc
   PASS  scan_shift  swt_top: 20 chains, 18948 of 18948 flops chained, every chain shifts in its length
   PASS  fourstate  4505 checks in 16 windows, no unknown control output

Mutant 18, the first stage of ``u_config.u_ring_up_sync`` stuck at 1,
survived revision 1.2's bench. It is now caught by the run that holds
``ring_reset_copy``, because a copy taken during a ring reset is then kept.
The density deck's windows across the keep-out and the lane's global
TopMetal2 density were run again with sign-off 1.6d and give the same
markers, so both stay open with their 'tool:' reasons.

The top against revision 1.2 is as follows.

=============================  ==================  ==================
Figure                         Revision 1.2        Revision 1.3
=============================  ==================  ==================
before the ECO, setup          -0.4505 ns          -0.079 ns
setup (slow, func)             +0.224861 ns        +0.226569 ns
hold (fast)                    +0.055637 ns        +0.050536 ns
port register skew (slow)      0.364 ns            0.413 ns
power with the lanes           386.75 mW           386.92 mW
IR drop VDD, VSS               1.01 %, 0.98 %      1.01 %, 0.98 %
logic cells of the top         8,869               8,867
flip-flops in scan chains      18,947              18,948
=============================  ==================  ==================

The worst hold path, at the fast corner in both modes, runs from
``g_input[2].u_channel/depth[6]`` to the scan input of
``u_config/cfg_tail_first[3]``, 5 ps closer to the limit than revision
1.2's worst.

Not run here: the release bars (``signoff run --release``), which failed
for release 1.0.1 on the same density windows.
