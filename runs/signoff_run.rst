.. ----------------------------------------------------------------------------
.. signoff_run.rst  make signoff in a clean checkout
.. ----------------------------------------------------------------------------

================================
make signoff in a clean checkout
================================

1. Checkout
===========

The checkout was cloned with an empty build folder at 5a465ea, where
``make signoff`` built the lane from RTL to routing. That first run was
stopped when the lane's sign-off missed setup by 0.017 ns (the ECO had
stopped skewing any register, see "Top after the RTL freeze: clock balance
and ECO rounds", try 4). The checkout was then moved to 72e7810 and
``make signoff`` run again. The lane's stages through routing were up to date
by content, and every stage from the lane's ECO on was rebuilt.

2. Result at 72e7810
====================

The steps and their times, as the run printed them (8 threads for each
sign-off, 6 for the top's flow, 8 for each ECO round):

.. code-block:: text

   PASS  lane-abstract                425 s
   FAIL  lane-signoff-beside-top     3001 s  log build/signoff/logs/lane-signoff-beside-top.log
   PASS  top-signoff                 2240 s
   PASS  flat-timing                  337 s
   PASS  level-figures                  0 s
   PASS  scan-shift                   574 s
   PASS  fourstate                    103 s
   6 passed, 1 failed

The failed step's log ends as follows:

.. code-block:: text

   /bin/bash: line 3: wait: pid 0 is not a child of this shell
   SIGNOFF PASS swt_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   lane sign-off exit 127, top build exit 0

The recipe stored the lane job's process number in the variable that it then
set to 0 ahead of ``wait``, so the lane's exit status was lost although its
sign-off had passed. The job's number now has a variable of its own
(3b80e3a), and the recipe's shell lines were seen to pass on a passing job
and to fail on a failing one. The top's sign-off read:

.. code-block:: text

   SIGNOFF PASS swt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... setup_slack_ns=0.054055 hold_slack_ns=0.031411 ...
   PASS  flat_timing  no negative flat slack in any mode or corner
   PASS  ir_sum_VDD  lane 0.20 % + top 1.01 % = 1.21 %, limit 3.0 %
   PASS  scan_shift  swt_top: 20 chains ..., 18883 of 18883 flops chained, every chain shifts in its length

Both sign-offs wrote their figures to runs/signoff.csv. The hand-off views
were then built in the same checkout by ``make handoff``.

3. Repeat at 3b80e3a
====================

The checkout was moved to 3b80e3a, which mends the step, and ``make signoff``
was run again. Every build stage was up to date by content, and both
sign-offs and the own checks ran in full:

.. code-block:: text

   PASS  lane-abstract                  2 s
   PASS  lane-signoff-beside-top     1424 s
   PASS  top-signoff                 2029 s
   PASS  flat-timing                  316 s
   PASS  level-figures                  0 s
   PASS  scan-shift                   537 s
   PASS  fourstate                     83 s
   7 passed, 0 failed

The verdicts and every recorded figure were the same as at 72e7810, and
runs/signoff.csv did not change.
