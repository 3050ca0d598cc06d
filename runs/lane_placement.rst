.. ----------------------------------------------------------------------------
.. lane_placement.rst  Lane placement runs at 7.5 ns
.. ----------------------------------------------------------------------------

=============================
Lane placement at 7.5 ns
=============================

1. First placement
==================

The first placement of the full lane (RTL of commit 9676108 with the product
stage already split, ``CORDIC_ITER`` = 10) was timed at the slow corner with
ideal clocks and placement parasitics (``make lane-place``,
``flow/lib/timing_report.tcl``):

.. code-block:: text

   setup WNS    -0.633 ns
   setup TNS   -37.409 ns
   hold WNS     -0.660 ns
     -0.633  u_correction.not_u[13]$_DFF_PN0_/Q   u_correction.m[8]$_DFF_PN0_/D
     -0.613  u_correction.not_u[13]$_DFF_PN0_/Q   u_correction.m[9]$_DFF_PN0_/D
     -0.609  u_correction.not_u[13]$_DFF_PN0_/Q   u_correction.m[0]$_DFF_PN0_/D

Every failing endpoint was in the correction's second stage, where the 16 x 17
multiply ``RECIP x u`` and the subtraction from ``RECIP`` were folded into one
carry-propagate sum. An unplaced estimate of every stage also put the CORDIC
pair stages at 8.2 ns of logic and setup, and the product sums at 7.5 ns.

2. Fix
======

The lane RTL was restructured without moving any stage (commit ded7492). Each
multiply hands an unresolved carry-save pair to the next stage, and the next
stage finishes the addition. The correction has four stages instead of three,
and the integrator sits in front of the output registers, so the latency
stays at 17 + S. The CORDIC pair stage forms its second iteration for both
signs of the first. The estimate of the worst stage fell from 8.23 ns to
7.14 ns of logic and setup. The logic grew from 30,883 to 37,396 cells.

3. Results
==========

The table below gives the placed figures of each run (slow corner, ideal
clocks, mode ``func``). Hold at the banks' inputs is the bank input hold of
DR-9, which the clock tree's early bank clocks and hold repair address in the
next phase.

======================  ========  ==========  ==========  =========  ===========
Run                     Commit    Setup WNS   Setup TNS   Hold WNS   Logic cells
======================  ========  ==========  ==========  =========  ===========
first placement         9676108   -0.633 ns   -37.409 ns  -0.660 ns  30,883
restructured stages     ded7492   +0.105 ns   0.000 ns    -0.653 ns  37,396
``CORDIC_ITER`` = 8     ca7c0e0   +0.175 ns   0.000 ns    -0.657 ns  35,157
======================  ========  ==========  ==========  =========  ===========

The worst paths of the last run are CORDIC pair stages:

.. code-block:: text

   setup WNS     0.175 ns
     0.175  u_cordic_a.g_stage[2].g_vector.vector[35]$_DFF_PN0_/Q   u_cordic_a.g_stage[3].g_vector.vector[15]$_DFF_PN0_/D
     0.181  u_cordic_a.g_stage[2].g_vector.vector[35]$_DFF_PN0_/Q   u_cordic_a.g_stage[3].g_vector.vector[14]$_DFF_PN0_/D

Not checked in these runs: timing with a clock tree, parasitics from routing,
the fast corner and mode ``shift``.
