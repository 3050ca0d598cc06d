.. ----------------------------------------------------------------------------
.. lane_route.rst  Lane clock tree, routing and first full sign-off
.. ----------------------------------------------------------------------------

====================================================
Lane clock tree, routing and first full sign-off
====================================================

1. Clock tree with the bank lead
================================

The banks' eight clock pins are taken off the clock net before the tree
builder runs (``flow/swt_lane/clock_banks.tcl``) and get a branch of their own
afterwards (``flow/swt_lane/clock.tcl``): a ``sg13g2_buf_16`` at the middle of
the four banks, fed from the clock root, and a ``sg13g2_buf_4`` beside each
bank's pins. Delay cells ahead of that root are added until the lead falls in
the window of DR-9. The tree run printed the following.

.. code-block:: text

   clock: 3784 register clock pins, 8 bank clock pins
   clock: registers 2.464 ns, banks 1.183 ns, lead 1.281 ns
   clock: registers 2.417 ns, banks 1.421 ns, lead 0.996 ns
   clock: registers 2.418 ns, banks 1.419 ns, lead 0.999 ns   (after legalization)

Repair after the tree, with the SDC read again for the port budgets, left
setup at +0.046 ns (margin 0.05 ns) and inserted 460 hold buffers, mostly on
the bank inputs.

2. Global and detailed routing
==============================

Global routing had no overflow (Metal2 61 %, Metal3 60 %, Metal4 15 %,
Metal5 11 % of capacity). Repair there read setup at -0.189 ns on a CORDIC
stage, with global-route parasitics. Antenna repair inserted 64 diodes.
Detailed routing took 27 minutes on 6 threads and ended with 0 violations
after its fifth iteration. Fill cells only, no decap, then GDS.

3. First full sign-off
======================

``signoff run signoff/swt_lane.toml`` on that database passed 27 checks,
DRC and LVS among them (DRC took 23 minutes). It failed ``slack`` by one
path and ``record`` because no row was recorded yet.

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.013751 ns,
                 u_cordic_a.g_stage[2].g_vector.vector[35]$_DFF_PN0_/Q to
                 u_cordic_a.g_stage[3].g_vector.vector[14]$_DFF_PN0_/D; 1 of 7804 endpoints miss

The flow extracts with the kit's nominal OpenRCX rules, and sign-off scales
the capacitance by 1.12 at the slow corner, so the flow's own figure was
optimistic by about the miss. The fix is the scripted ECO stage on the routed
database with sign-off's parasitics (``flow/lib/eco.tcl``).

=======================================  ==========================
Figure (first full sign-off)             Value
=======================================  ==========================
setup, func, slow                        -0.014 ns
hold, func, fast (worst)                 +0.018 ns
setup and hold, shift                    +20.8 ns, +0.018 ns
placed cells (no fill)                   42,645
utilization (cells and macros)           71.2 %
clock latency, skew, port skew           2.14 ns, 0.32 ns, 0.20 ns
power (top workload)                     91.0 mW
static IR drop                           0.23 % (limit 1.0 %)
wire length                              1,642,641 um
DRC, LVS, antenna, routing               pass
=======================================  ==========================

Mutants drew the same four survivors as in the trial-netlist phase (29, 90,
106, 109), and the bars passed (``mutants`` 2 of 2). Coverage passed.

4. ECO stage
============

``make eco LEVEL=swt_lane`` reads sign-off's parasitics of the routed lane
(``signoff run ... -D variant=base --only parasitics``) and runs
``flow/lib/eco.tcl`` on it, which writes the flow variant ``eco``. The first
version sized four cells and swapped one pin. The flow read +0.044 ns after
it, but sign-off read -0.017 ns: an upsized NAND doubled the load on the gate
ahead of it, a parallel branch became the worst path, and a swapped pin left
its nets to estimates. Buffering on the routed database stopped at RSZ-0074.

The stage now first gives a capture flop that is short of the margin, and
whose own outputs and data-input hold have room, one buffer ahead of its
clock pin, while every slack is still read from extracted wires:

.. code-block:: text

   eco: u_cordic_a.g_stage[3].g_vector.vector[14]$_DFF_PN0_/CLK delayed by one sg13g2_buf_2,
        onward 5.708 ns, hold 0.308 ns
   eco: 1 clock pins skewed

Detailed routing of the changed nets ended at 0 violations. The full run of
``signoff run signoff/swt_lane.toml --record`` on the ECO variant then gave
``SIGNOFF PASS swt_lane: 29 passed`` (DRC 22 minutes).

=======================================  ==============  ==============
Figure                                   Before the ECO  After the ECO
=======================================  ==============  ==============
setup, func, slow                        -0.014 ns       +0.069 ns
hold, worst corner                       +0.018 ns       +0.035 ns
placed cells (no fill)                   42,645          42,648
utilization (cells and macros)           71.24 %         71.24 %
clock latency, skew                      2.14, 0.32 ns   2.14, 0.32 ns
static IR drop                           0.23 %          0.23 %
=======================================  ==============  ==============
