.. ----------------------------------------------------------------------------
.. top_placement.rst  Top placement runs at 7.5 ns
.. ----------------------------------------------------------------------------

============================
Top placement at 7.5 ns
============================

1. First placement
==================

The first placement of ``swt_top`` with the lanes as hardened blocks (timing
views of the placed lane) was timed at the slow corner with ideal clocks
(``make top-place``):

.. code-block:: text

   setup WNS    -8.478 ns
   setup TNS   -35.837 ns
   hold WNS      0.287 ns
     -8.478  u_config/stage_lines[8]$_DFF_PN0_/Q   u_config/commit_ack$_DFF_PN0_/D
     -8.422  u_config/stage_lines[8]$_DFF_PN0_/Q   u_config/sticky[0]$_DFF_PN0_/D
     -0.469  axis_tready                            u_merge/fifo_level[4]$_DFF_PN0_/D

The commit's legality check formed ``N = D x L`` and its range checks in the
same cycle as the commit state machine's decision, about 15 ns of logic. The
``axis_tready`` input (3.75 ns of input delay) reached the FIFO level counter
through its increment logic.

2. Fix
======

The legality check was spread over registered steps inside the settle window
of the commit (the specification fixes only that the copy comes within four
cycles of the request and that a legal set applies at least 8 cycles after
the copy). The FIFO level, read pointer and output register now choose
between values precomputed from registered state, with ``axis_tready`` as the
last select. The top bench passes unchanged on the new RTL.

3. Results
==========

The last run (top RTL of this commit, lane views of the placed lane at
``CORDIC_ITER`` = 8) gave the following.

.. code-block:: text

   setup WNS    -0.460 ns
   setup TNS    -0.460 ns
   hold WNS      0.284 ns
     -0.460  scan_in[8]                         u_lane2/scan_in[0]
      0.021  u_config/settle[2]$_DFFE_PN0P_/Q   g_input[1].u_channel/frame_full$_DFF_PN0_/D
      0.150  scan_in[4]                         u_lane1/scan_in[0]

The only failing path is the scan input of ``u_lane2``, a route of about
3 mm from the west edge with the mode ``func`` budget of the flow's own SDC,
which leaves ``scan_en`` free so that shift paths get hold repair. In mode
``shift`` the port has 16 ns. Every functional path meets 7.5 ns.

The outline derived from the lane and the merge region is as follows
(``make top-outline``):

.. code-block:: text

   lane                         1466.88 x 997.92 um
   width                        100 + 3 x 1466.88 + 2 x 40 + 20 = 4600.64 um
   height                       170.10 + 2 x 997.92 + 40 + 20 = 2225.94 um
   keep-out                     x 1586.88 to 4600.64, y 1188.02 to 2225.94
   merge region density         0.587 placed (limit 0.60, DR-6)

The top holds 10,129 cells of its own (9,617 logic cells, 502 ABC buffers,
3,643 flip-flops, 65 clock gates). The floorplan, placed-design and early
sign-off checks pass (``make check-floorplan``, ``make check-placed``,
``make top-early``: lock, exceptions, constrained and sdc).

Not checked in these runs: a clock tree and the top's balance to the lanes'
insertion delay, routing, the fast corner, mode ``shift`` and flat timing
across the hierarchy.
