.. ----------------------------------------------------------------------------
.. top_closure.rst  Top closure at the cause, and the ECO on the last misses
.. ----------------------------------------------------------------------------

========================
Top closure at the cause
========================

1. The top before its ECO
=========================

Sign-off of the routed top of 3b80e3a before its ECO missed setup by
1.547 ns and read 58 slew misses up to 3.57 ns and two loads over 300 fF,
while the flow's own repair at global routing had reported no violation.
The nets were read in the routed database with sign-off's parasitics, at
global routing with the flow's estimates, and after the clock tree with
placement estimates:

.. code-block:: text

   long_frame[3]: g_input[3].u_channel/_318_/Y (nor3_1) at (1240, 161) to _24_/B at (1861, 138)
     routed        Metal5 622 um, Metal4 101 um
     global route  wire 0.070 pF
     extracted     wire 0.183 pF, slew 3.569 ns, delay 2.792 ns

   u_merge/_0023_: u_merge/_5570_/Y to u_merge/g_entry[19].u_gate/u_cell/GATE
     placed        gate at (1707, 9) beside its driver, wire 0.002 pF
     after tree    gate at (979, 127), wire 0.146 pF

   g_input[0].u_channel/_003_: _331_/Y at (1808, 119) to u_gate at (1838, 44)
     after tree    and to clone_1_g_input[0].u_channel/u_gate/u_cell at (120, 74)

No net carried a dont-touch mark, the broadcast buffers were on none of
them, and the flow and sign-off both take the slew limit from Liberty
(2.507 ns at the slow corner; the SDC set none). Two causes were found.

The flow's estimates were too light. The platform's layer table gives
Metal5 0.086 fF/um, and the top's long nets run mostly on Metal5. A fit of
extracted capacitance against routed length per layer over 9,886 nets of the
routed top (``make layer-rc-fit LEVEL=swt_top``) gives 0.192 fF/um on Metal5
at the typical corner, while Metal2 to Metal4 agree with the platform within
6 %. Sign-off also extracts the slow corner at 1.12 times the nominal
capacitance and the fast corner at 0.88 times, and the flow estimated both
corners at nominal. At global routing the repair therefore saw
``long_frame[3]`` at 38 % of its extracted load:

.. code-block:: text

   5_1_grt.log   repair_design -verbose
                 [INFO RSZ-0035] Found 3 fanout violations.
                 [INFO RSZ-0036] Found 2 capacitance violations.
                 repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
                 [INFO RSZ-0098] No setup violations found

The tree builder moves each clock gate to the middle of its registers and
clones a gate whose registers lie far apart:

.. code-block:: text

   4_1_cts.log   [INFO CTS-0010]  Clock net "clonenet_1_g_input\[0\].u_channel/clk_accept" has 47 sinks.

A gate's enable net then runs from its driver, placed beside the gate's old
position, to the new one. The flow repairs slew and load after placement
and at global routing, but not after the tree, and at global routing the
light estimates hid them.

The setup miss was the released ring reset used as data: ``release_n`` of
the ring reset synchronizer gates the commit handshake into the sequencer
channels, whose status comes back to ``u_config/reported``. The path is a
true single-cycle path; 2.8 ns of it was the one net ``long_frame[3]``.

2. Fixes
========

Each fix is in the flow, on the database where the fault arises:

* flow/lib/parasitics.tcl gives the top's estimates the platform's layer
  table at sign-off's corner scale (1.12 slow, 0.88 fast), with Metal5 at its
  fitted capacitance (Lighter-SWT floorplan and clocking plan, Section 5.1).
* The top's clock step repairs slew and load right after the tree, before
  timing, and renames cloned gates without hierarchy separators, since a
  SPEF reader on the database could not find them (STA-1648 on nine pins).
* The flow's own constraint mode holds every slew to 1.5 ns, a fifth of the
  period, and the repairs keep 15 % of slew and load in hand. The last
  gate enable left at 2.66 ns in run 2 had read 2.05 ns at global routing.
* The top repairs setup to 0.15 ns and hold to 0.10 ns. A port path's hold
  read 0.07 ns above sign-off's, since the mean clock arrival that port
  budgets count from moves with the last repairs.

The placement was left to the data flow (floorplan document, Section 2.2).
The configuration meets the sequencer channels over 109 nets every cycle and
the ring pins over five nets of the 40 ns ring clock, so it stays with the
channels; the merge already lies beside the AXI4-Stream pins.

3. Runs
=======

Each run rebuilt the top from its synthesis with the lane views of 3b80e3a
and was read by sign-off on the routed database before any ECO
(``signoff run -D variant=base --only parasitics,corners,slack,clocks,electrical``).
Runs 1 and 2 ran from the working tree on 40e751f, whose flow changes are
described here; run 3's flow is that of 21f2d89.

========  =================================================  ==========================================================
Run       Change                                             Sign-off before the ECO
========  =================================================  ==========================================================
3b80e3a   as signed off before                               setup -1.547 ns (96 endpoints), hold +0.017 ns,
                                                             58 slew misses up to 3.571 ns, 2 loads over the limit
1         Metal5 at its fitted capacitance, slew and load    setup -0.677 ns (18 endpoints, 3.50 ns in all),
          repair after the tree, 15 % margins, setup         hold -0.018 ns (one input port path), 4 slew misses up
          margin 0.15 ns                                     to 2.659 ns on clock gate enables, no load miss
2         slew limit of 1.5 ns in the flow's constraint      setup -0.409 ns (22 endpoints, 2.87 ns in all),
          mode, hold margin 0.10 ns                          hold +0.035 ns, no slew, load or fanout miss
3         estimates at sign-off's corner scale (1.12 slow,   setup -0.301 ns (4 endpoints, 0.58 ns in all),
          0.88 fast), cloned clock gates renamed             hold -0.031 ns (one scan path), no slew, load or
                                                             fanout miss
========  =================================================  ==========================================================

Run 1 left four enables of the merge's entry clock gates between 2.5 and
2.7 ns, which the flow had read at 2.05 ns. In run 2 every slew met, and
the remaining misses were long select paths of the merge's read
multiplexer, where the flow read +0.224 ns at global routing and sign-off
-0.409 ns: every stage read about 10 % slower at sign-off, the slow corner's
extraction scale. With the scale in the estimates (run 3), the flow read the
same path at -0.222 ns and repaired it. Run 3's worst path is the merge's
empty flag, read at -0.102 ns on the saved global route and -0.301 ns at
sign-off; its hold miss is one scan path that the flow read at +0.114 ns.
Part of both differences is the clock network, whose extracted arrival at
the capture register was 0.14 ns earlier than estimated.

The target of setup no worse than -0.10 ns with hold met was missed in all
three runs. Run 3's flow is kept: it has the fewest and smallest setup
misses, no electrical miss, and it leaves the ECO one hold endpoint.

4. ECO rounds on run 3
======================

The ECO now takes the port registers from the constraints: a register with
a timed path from an input or to an output in either sign-off mode, through
any pin, is never skewed (flow/lib/port_registers.tcl). The tool's lines:

.. code-block:: text

   port registers func: 206 of 3751 registers
   port registers func:    123 input paths end on pin D
   port registers func:      4 input paths end on pin RESET_B
   port registers shift: 3751 of 3751 registers
   port registers shift:   3746 input paths end on pin RESET_B
   port registers shift:    295 input paths end on pin D

In ``shift`` the reset bypass carries ``rst_n`` to every register's reset
pin, so every register of the top is a port register and the ECO skews none.
The lane's reset port reaches every lane register in both modes (3,784 of
3,788; the other four are the banks). The two ECO rounds on run 3, read by
the second round on sign-off's parasitics and then by sign-off:

.. code-block:: text

   eco before setup slow   -0.3009 ns  u_merge/fifo_empty$_DFF_PN1_/D
   eco before hold  fast   -0.0314 ns  u_merge/g_entry[24].stored[21]$_DFF_PN0_/SCD
   eco: 0 clock pins skewed, 15 short port registers left as they are
   eco before setup slow    0.1535 ns  u_merge/axis_tdata[47]$_DFF_PN0_/D     (round 2, on round 1)
   figures: period_ns=7.5 setup_slack_ns=0.11509 hold_slack_ns=0.052923    (sign-off after round 2)

Sign-off's timing, clocks and electrical checks passed on that database.

5. make signoff in a clean checkout
===================================

``make signoff`` was started at c85c963 in a checkout cloned with an empty
build folder. The lane reproduced its closure run to the last digit (ECO
reading +0.0316 ns before and +0.1032 ns after) and passed sign-off:

.. code-block:: text

   SIGNOFF PASS swt_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=91.096 period_ns=7.5 setup_slack_ns=0.0696 hold_slack_ns=0.049891 ...

The top, rebuilt on the new lane views, read as follows before its ECO
(``--only parasitics,corners,slack,clocks,electrical`` on the base variant):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.19626 ns, u_merge/read_index[1] to u_merge/axis_tdata[36]; 7 of 7824 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk: 0.668 ns (at most 0.5), g_input[2].u_input/pin_data[20]$_DFF_PN0_/CLK at 4.562, mean 3.894; 22 of 186 port registers over
   figures: period_ns=7.5 setup_slack_ns=-0.19626 hold_slack_ns=0.019786

Setup and hold met the closure target in this run (-0.196 ns against
-0.10 ns missed it by 0.10 ns), and no slew, load or fanout missed, but
the clock check failed. Lane 2's 22 input pin registers had their clock
0.85 ns after the mean: the east tap's trunk carries twelve delay cells to
reach the lanes' insertion delay, and the leaf balance had added a delay cell
and a buffer above these registers on estimates. In the three closure runs
the same check had passed. The ECO skews no clock, so the top's sign-off in
this run would have failed; the run was stopped during the top's sign-off.

The ECO now aligns late port registers before its repairs. It reads the
clock arrival of every port register of mode ``func`` (188 clock pins on
this database, the ring domain apart) on sign-off's parasitics, and a leaf
whose registers are more than 0.35 ns after the mean is moved to the net of
the buffer and delay chain above it that brings it nearest the mean. On the
same base database:

.. code-block:: text

   eco: 188 port register clock pins, mean arrival 3.989 ns, from 3.610 to 4.790 ns
   eco: port register leaf g_input\[2\].u_input/clkdly_leaf_0_34_buffer_net9238 moved from
        g_input\[2\].u_input/clkdly_leaf_0_34_net9237 to clk_delay_strip_east_10, 4.790 to about 3.877 ns
   (three more leaves of the same registers alike)
   PASS  clocks       16 of 16 items passed
   fail setup/func/slow_1p08V_125C: -0.063792 ns ... 1 of 7824 endpoints miss     (after round 1)

A leaf earlier than the mean by more than the margin is not moved; none was
on this database (the earliest was 0.38 ns ahead). ``make signoff`` was then
run again at 875c261 in the same checkout, where every stage up to the
routed top was up to date by content and the ECO stages, both sign-offs and
the own checks ran again.

The first round's estimate of the moved leaves was short: their new net is
driven by a delay cell, which the four leaves and their wires slowed, and
the second round read them at 4.37 ns against a mean of 3.99 ns and moved
them one net further up the chain:

.. code-block:: text

   eco: port register leaf g_input\[2\].u_input/clkdly_leaf_0_34_buffer_net9238 moved from
        clk_delay_strip_east_10 to clk_delay_strip_east_9, 4.375 to about 3.788 ns

After both rounds sign-off read, on ``--only parasitics,corners,slack,clocks,electrical``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=7.5 setup_slack_ns=0.2172 hold_slack_ns=0.052133

The step judges a move by one net's arrival and does not model the added
load, so it can take a second round, as here. A better step would buffer
the moved leaves from the chosen net.

6. Release run at 875c261
=========================

``make signoff`` at 875c261, in the same checkout, ended as follows (step
times from the run's summary are in the run's log):

.. code-block:: text

   SIGNOFF PASS swt_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS swt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  flat_timing  no negative flat slack in any mode or corner
   PASS  ir_sum_VDD  lane 0.20 % + top 1.01 % = 1.21 %, limit 3.0 %
   PASS  ir_sum_VSS  lane 0.23 % + top 0.99 % = 1.22 %, limit 3.0 %
   PASS  scan_shift  swt_top: 20 chains of 946 (16 times) 1176 1176 1177 218 flops, 18883 of 18883 flops chained, every chain shifts in its length
   PASS  fourstate  4505 checks in 16 windows, no unknown control output
   7 passed, 0 failed            wall time 4804 s

The top's figures before and after its ECO, against the top that was signed
off at 3b80e3a, all from sign-off on the databases named:

==========================  ===================  ===================  ===================  ===================
Figure                      3b80e3a, before ECO  3b80e3a, after ECO   875c261, before ECO  875c261, after ECO
==========================  ===================  ===================  ===================  ===================
Setup, slow (ns)            -1.547 (96 ends)     +0.054               -0.196 (7 ends)      +0.217
Hold, worst corner (ns)     +0.017               +0.031               +0.020               +0.052
Slew misses                 58 (up to 3.571 ns)  none                 none                 none
Load misses                 2 (up to 317.3 fF)   none                 none                 none
Fanout misses               none                 none                 none                 none
Port register skew (ns)     within 0.5           0.313                0.668                0.451
==========================  ===================  ===================  ===================  ===================

The lane's sign-off gave +0.070 ns of setup and +0.050 ns of hold, against
+0.069 ns and +0.035 ns at 3b80e3a, and it read +0.032 ns and +0.013 ns
before its ECO. No margin was given away at either level: setup and hold of
every mode and corner are at or above the figures of 3b80e3a.

7. CI
=====

CI now runs four chains side by side. ``bash .ci/run`` on fresh clones with
an empty HOME and ``CI=true`` gave:

.. code-block:: text

   ce39704   11 passed, 0 failed, wall time 978 s, real 16m17s    (beside one top route)
   875c261   11 passed, 0 failed, wall time 1299 s, real 21m39s   (beside the release run's ECO and sign-off)
   fb7f9ef   11 passed, 0 failed, wall time 977 s, real 16m16s    (machine otherwise idle)
   PASS  top-coverage  1299 s  (875c261; 860 s at ce39704)

The top's coverage, which runs alone in its chain, sets the time; it took
860 s on a lightly loaded machine and 1,299 s beside the release run. The
first try, at 338dfc2, counted every step as failed although each
passed, because the step summary read an empty field through a tab; the
summary now splits on '|' and was seen to pass and to fail on test steps.
