.. ----------------------------------------------------------------------------
.. trial_synthesis.rst  Trial synthesis and CORDIC_ITER
.. ----------------------------------------------------------------------------

================================
Trial synthesis and CORDIC_ITER
================================

The lane was synthesized with the flow's own settings (ORFS Yosys with the
slang front end, ``ABC_AREA`` = 1, flat) at ``CORDIC_ITER`` = 8, 10 and 12,
on the lane RTL of commit ded7492. Each run set the parameter through
``VERILOG_TOP_PARAMS`` in a work folder of its own, and the counts come from
``flow/lib/cell_count.tcl`` on each ``1_synth.odb``.

=================  ======  ===========  ===========  ==========  =====  ===========
``CORDIC_ITER``    Cells   Logic cells  ABC buffers  Tie cells   Flops  Clock gates
=================  ======  ===========  ===========  ==========  =====  ===========
8                  44,439  35,157       9,276        2           3,784  34
10                 47,962  37,932       10,024       2           3,971  35
12                 80,900  40,743       40,151       2           4,158  36
=================  ======  ===========  ===========  ==========  =====  ===========

The tie cells serve 1,026 loads. Most of them are the banks' tied ``DLY`` and
BIST pins, and no flip-flop is without a reset, so DR-11's tie cells for
reset-less flip-flops do not arise.

Every setting is about twice the plan's estimate of 18,000 cells per lane.
The products stage alone (twelve 12 x 12 multipliers with their carry-save
sums) takes about 8,300 cells, against 6,000 planned, and the correction's
three multiplies and the restructuring that met the period add about 4,000.
The setting at 12 also crosses the area at which ABC's wire-load model changes
from "50k" to "100k", and ABC then buffers almost every net (40,151 buffers).

``CORDIC_ITER`` = 8 comes nearest the estimate and is used from commit
ca7c0e0. With the top's own 10,194 logic cells the block holds about 150,800
logic cells against the estimate of 83,000. Throughput does not depend on the
setting, and nothing was padded or cut to move the count.
