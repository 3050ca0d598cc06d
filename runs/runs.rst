.. ----------------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

==========
Runs
==========

Each row is one run of the flow. Timing is at the slow corner (1.08 V,
125 C) in the flow's own timing of mode ``func``, with ideal clocks and
placement parasitics. Overflow, DRC count and routed area are given once
routing runs. Area is ORFS's design area (standard cells and macros) and its
utilization of the core.

==================  ========  ============  =========  =========  ========  ========  =====  ======================
Run                 Commit    Stage         WNS (ns)   TNS (ns)   Hold WNS  Overflow  DRC    Area (um2)
==================  ========  ============  =========  =========  ========  ========  =====  ======================
lane placement 1    9676108   detail place  -0.633     -37.409    -0.660    n/a       n/a    not kept
lane placement 2    ded7492   detail place  +0.105     0.000      -0.653    n/a       n/a    not kept
lane placement 3    ca7c0e0   detail place  +0.175     0.000      -0.657    n/a       n/a    953,895 (66 %)
top placement 1     34cfe71   detail place  -8.478     -35.837    +0.287    n/a       n/a    not kept
top placement 2     this      detail place  -0.460     -0.460     +0.284    n/a       n/a    6,167,028 (61 %)
==================  ========  ============  =========  =========  ========  ========  =====  ======================

Records of the runs that decided something:

* "Trial synthesis and CORDIC_ITER": cell counts at ``CORDIC_ITER`` 8, 10
  and 12, and the choice of 8.
* "Lane placement at 7.5 ns": the correction stage that missed by 0.633 ns
  and the restructured stages that met.
* "Top placement at 7.5 ns": the commit check and the TREADY path, and the
  scan input that still misses in the flow's timing.

Lane hold at the banks' inputs is the bank input hold of DR-9, which the clock
tree's early bank clocks address. The top's hold rows have ideal clocks and
say nothing of the final hold.
