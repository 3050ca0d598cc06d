.. ----------------------------------------------------------------------------
.. top_eco.rst  Top after the RTL freeze: clock balance and ECO rounds
.. ----------------------------------------------------------------------------

======================================================
Top after the RTL freeze: clock balance and ECO rounds
======================================================

1. Merge change
===============

The first full sign-off of the top (flow of de14d82) missed setup by
2.432 ns at the 32 FIFO entries' clock gates and showed 3.91 ns of slew on
their enables, which followed ``axis_tready``:

.. code-block:: text

   setup/func/slow_1p08V_125C: -2.432 ns, u_merge/g_entry[21].u_gate/u_cell/GATE; 101 of 7680 endpoints miss
   slew/func/slow_1p08V_125C: 58 pins over; worst u_merge/g_entry[21].u_gate/u_cell/GATE 3.91 ns

The merge now has 33 physical slots for its capacity of 32 (design review
I-1). The slot under the write pointer is always free, so every arriving
beat is written there and only the pointer's step waits for the push
decision. The entry enables now come from registers alone. The top bench
passed 16 of 16 runs. Sign-off's mutants then left a new survivor, a full
flag raised at 31 beats without a push, and the ``stalls`` run now holds the
FIFO at exactly 31 beats through a gap with ``axis_tready`` low, which kills
it. After this change the RTL was frozen.

2. Clock balance at the leaves
==============================

The same run missed the port register skew (0.821 ns against 0.5 ns) and
the clock slew at the typical corner (256 ps against 150 ps on three pins),
and two tree roots drove 16 loads. The port registers' arrivals read from
the routed database spread over 1.6 ns:

.. code-block:: text

   g_input[0..3].u_input   3.03 to 4.47 ns   (g_input[2] on the east tap, 4.45)
   u_merge                 2.89 to 3.84 ns   (free flops early, gated output register late)

The taps were balanced on their mean register arrival, which mixes gated and
free branches. clock.tcl now adds three steps after the tap balance
(doc/floorplan.rst, Section 3.2): nets over 8 loads are split, a register
over 300 um from its leaf buffer gets a buffer beside it (the far register of
``g_result[2].u_result_far`` sat 1.2 mm from its leaf buffer), and leaf nets
more than 0.2 ns ahead of the latest lane get delay cells. From the clock
tree step of this run:

.. code-block:: text

   clock: clknet_0_u_config\/clk_hold had 16 loads, split into 2
   clock: balanced, strip_middle 3.820, strip_west 3.878, strip_east 3.797, column 3.740, u_lane0 3.855, ...
   clock: leaf step 0, 868 leaves from 3.054 to 4.559 ns, 139 early of target 3.939
   clock: leaves balanced, 868 leaves from 3.818 to 4.641 ns

A first version also buffered distant loads of the trunk's own nets, which
put 171 buffers on the trunk and moved the latest lane from 3.92 to 4.64 ns.
It was stopped at the clock tree step, and the step now looks at register
clock pins only. On the routed database before any ECO, sign-off's
``clocks`` check passed at every corner.

3. Routed top before the ECO
============================

Global routing ended with no overflow and detailed routing with no
violation. The merge and the configuration logic now placed in the middle of
the strip, and sign-off read long nets from the channel logic of
``g_input[3]`` in the column to ``u_config``:

.. code-block:: text

   setup/func/slow_1p08V_125C: -1.547 ns, u_config/u_ring_reset_sync/release_n to u_config/reported[1]; 96 of 7823 endpoints miss
   slew/func/slow_1p08V_125C: 58 pins over; worst _24_/B 3.571 ns, g_input[3].u_channel/_318_/Y 3.569 ns
   capacitance/func/slow_1p08V_125C: 2 pins over; worst g_input[0].u_channel/_331_/Y 317.3 fF

   g_input[3].u_channel/_318_/Y (sg13g2_nor3_1)   0.186 pF   3.569 ns slew   2.792 ns delay

The flow's own repair had reported no setup violation at global routing. Why
its earlier slew repair left these nets was not investigated. The shift-mode
miss of the first run (-0.865 ns, ``ring_rst_n`` through the reset bypass)
is gone, because the reset ports' bound is now the core period of each mode,
40 ns in ``shift``.

4. ECO rounds
=============

The ECO stage now repairs slew and load before timing where a level asks for
it (the top), and the top takes a second round on the first round's
sign-off parasitics. Attempts, each judged by sign-off on ``--only`` timing,
clocks and electrical:

=====  ==========================================  =======================================================
Try    Change                                      Sign-off result
=====  ==========================================  =======================================================
1      repair_design, setup margin 0.03 ns         setup -0.113 ns (``read_index`` to ``axis_tdata[62]``,
                                                   4 endpoints), one load of 336.1 fF on a repair buffer,
                                                   clocks pass
2      setup margin 0.2 ns, load margin 20 %,      setup -0.217 ns (``u_reset_core`` to ``u_beat_gate``),
       no useful skew at clock gates               slew 2.60 ns on two clock gates' ``SCE``, 341.2 fF
3      second round on try 2's parasitics          electrical passes, but the repair split the reset trees
                                                   with ``sg13g2_buf_1`` fanout buffers: recovery -0.127 ns,
                                                   setup -0.777 ns; port skew 0.504 ns after a second skew
                                                   buffer at ``axis_tdata[62]``
4      nets over the fanout limit only by their    round 1 +0.034 ns (the second round's reading on
       diodes left untouched, no useful skew at    sign-off's parasitics); round 2: setup +0.079 ns,
       port registers, both rounds                 hold +0.031 ns, clocks, electrical, sdc,
                                                   constrained and exceptions pass
5      port registers told by their data pin only  setup +0.054 ns, hold +0.031 ns, the same checks pass
                                                   (lane ECO again as signed off, +0.069 ns)
=====  ==========================================  =======================================================

The repair counts antenna diodes as fanout and sign-off does not, which is
why the reset nets were split in try 3. Try 4 told port registers by any
path from an input, and ``scan_en`` and the reset reach every flop, so it
allowed no useful skew anywhere. On the lane that left the one setup miss
that the skew buffer had closed (-0.017 ns in the sign-off of ``make
signoff`` at 5a465ea). Try 5 asks only the data pin. The first round's repair judges its
changed nets on estimates, which read 0.16 ns better than sign-off on the
head multiplexer of the merge, and the second round starts from sign-off's
own parasitics (its reading before repair was -0.2173 ns, the same as
sign-off's).

The figures before and after, from sign-off on this run's databases (ECO of
try 5):

==========================  ===================  =================  =================
Figure                      First routed top     This run, no ECO   After both rounds
==========================  ===================  =================  =================
Setup, slow (ns)            -2.432               -1.547             +0.054
Hold, worst corner (ns)     -0.098               +0.017             +0.031
Shift setup, slow (ns)      -0.865               met                met
Port register skew (ns)     0.821                within 0.5         within 0.5
Clock slew, typical (ps)    256                  within 150         within 150
Slew misses                 58 pins              58 pins            none
Load misses                 1 (304.5 fF)         2 (317.3 fF)       none
Fanout misses               4 (16 loads)         none               none
==========================  ===================  =================  =================

DRC, LVS, IR drop and the function checks of this database were not run
here. They run in ``make signoff``, whose result is in the README.
