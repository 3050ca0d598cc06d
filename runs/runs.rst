.. ----------------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

==========
Runs
==========

Each row is one run of the flow. Placement rows give the flow's own timing of
mode ``func`` at the slow corner (1.08 V, 125 C) with ideal clocks and
placement parasitics; clock-tree rows the flow's timing after the tree's
repair (hold at the fast corner); sign-off rows sign-off's worst setup at the
slow corner and worst hold over all corners, with extracted parasitics.
Overflow is global routing's, DRC the count of routing and deck violations.
Area is the standard cells' area (sign-off rows) or ORFS's design area, with
its utilization of the core.

==================  ========  ============  =========  =========  ========  ========  =====  ======================
Run                 Commit    Stage         WNS (ns)   TNS (ns)   Hold WNS  Overflow  DRC    Area (um2)
==================  ========  ============  =========  =========  ========  ========  =====  ======================
lane placement 1    9676108   detail place  -0.633     -37.409    -0.660    n/a       n/a    not kept
lane placement 2    ded7492   detail place  +0.105     0.000      -0.653    n/a       n/a    not kept
lane placement 3    ca7c0e0   detail place  +0.175     0.000      -0.657    n/a       n/a    953,895 (66 %)
top placement 1     34cfe71   detail place  -8.478     -35.837    +0.287    n/a       n/a    not kept
top placement 2     03b0e15   detail place  -0.460     -0.460     +0.284    n/a       n/a    6,167,028 (61 %)
lane route 1        ccbebb6   sign-off      -0.014     -0.014     +0.018    0         0      649,152 (71 %)
lane ECO 1          4fe3657   sign-off      -0.017     -0.017     +0.035    0         0      not kept
lane ECO 2          4fe3657   sign-off      +0.069     0.000      +0.035    0         0      649,194 (71 %)
top clock 1         ccbebb6   clock tree    -9.344     n/a        -6.015    n/a       n/a    not kept
top clock 2         ccbebb6   clock tree    -0.209     -0.4       -1.256    n/a       n/a    not kept
top clock 3         cf04c07   clock tree    -0.207     -0.2       +0.050    n/a       n/a    not kept
top route 1         4fe3657   global route  n/a        n/a        n/a       825       n/a    not kept
top route 2         de14d82   sign-off      -2.432     -84.6      -0.098    0         DRC    see record
top route 3         5a465ea   sign-off      -1.547     -37.26     +0.017    0         0      not kept
top ECO 1           5a465ea   ECO reading   +0.034     0.000      +0.031    0         0      not kept
top ECO 2           5a465ea   sign-off      +0.079     0.000      +0.031    0         0      not kept
top ECO 2, try 5    72e7810   sign-off      +0.054     0.000      +0.031    0         0      396,420 (60 %)
top closure 1       40e751f   sign-off      -0.677     -3.498     -0.018    0         n/a    not kept
top closure 2       40e751f   sign-off      -0.409     -2.865     +0.035    0         n/a    not kept
top closure 3       21f2d89   global route  +0.025     0.000      +0.100    0         n/a    not kept
top closure 3       21f2d89   sign-off      -0.301     -0.581     -0.031    0         n/a    not kept
top closure 3 ECO   c85c963   sign-off      +0.115     0.000      +0.053    0         n/a    not kept
lane closure 1      21f2d89   sign-off      +0.032     0.000      +0.013    0         n/a    not kept
lane closure 1 ECO  21f2d89   sign-off      +0.070     0.000      +0.050    0         n/a    not kept
top release, base   c85c963   sign-off      -0.196     -0.490     +0.020    0         n/a    not kept
lane release        875c261   sign-off      +0.070     0.000      +0.050    0         0      650,925 (71 %)
top release         875c261   sign-off      +0.217     0.000      +0.052    0         0      410,570 (60 %)
lane release 1.0.1  fa3ec0c   sign-off      +0.070     0.000      +0.050    0         1      650,925 (71 %)
top release 1.0.1   fa3ec0c   sign-off      +0.217     0.000      +0.052    0         170    410,570 (60 %)
lane release 1.0.1  d4af39e   sign-off      +0.070     0.000      +0.050    0         1      650,925 (71 %)
lane macro 1.0.1    d4af39e   sign-off      +0.070     0.000      +0.050    0         0      650,925 (71 %)
top release 1.0.1   d4af39e   sign-off      +0.217     0.000      +0.052    0         89     410,570 (60 %)
top rev 1.2 1       c0e11a2   detail place  +0.046     0.000      +0.290    n/a       n/a    not kept
top rev 1.2 2       27c730a   detail place  +0.312     0.000      +0.289    n/a       n/a    6,147,882 (59 %)
top rev 1.2 2, base 27c730a   sign-off      -0.451     -2.220     +0.055    0         n/a    not kept
top rev 1.2 2       27c730a   sign-off      -0.015     -0.015     n/a       0         n/a    not kept
lane rev 1.2        c5f95df   sign-off      +0.070     0.000      +0.050    0         1      650,925 (71 %)
lane macro rev 1.2  c5f95df   sign-off      +0.070     0.000      +0.050    0         0      650,925 (71 %)
top rev 1.2         c5f95df   sign-off      +0.225     0.000      +0.056    0         89     429,427 (61 %)
top rev 1.3         c03f504   detail place  +0.413     0.000      +0.291    n/a       n/a    6,174,679 (60 %)
top rev 1.3         c03f504   ECO reading   -0.079     -0.1       -0.037    0         n/a    not kept
lane rev 1.3        c03f504   sign-off      +0.070     0.000      +0.050    0         1      650,925 (71 %)
lane macro rev 1.3  c03f504   sign-off      +0.070     0.000      +0.050    0         0      650,925 (71 %)
top rev 1.3         c03f504   sign-off      +0.227     0.000      +0.051    0         89     425,584 (61 %)
==================  ========  ============  =========  =========  ========  ========  =====  ======================

Records of the runs that decided something:

* "Trial synthesis and CORDIC_ITER": cell counts at ``CORDIC_ITER`` 8, 10
  and 12, and the choice of 8.
* "Lane placement at 7.5 ns": the correction stage that missed by 0.633 ns
  and the restructured stages that met.
* "Top placement at 7.5 ns": the commit check and the TREADY path, and the
  scan input that still misses in the flow's timing.
* "Lane clock tree, routing and first full sign-off": the early bank branch,
  the first routed lane, its one setup miss and the ECO stage that closed it.
* "Top clock tree: stock tree against the trunk": the detours of the stock
  tree in the L and the trunk that replaced it.
* "Top global routing and first sign-off": the four causes of the routes that
  did not converge.
* "Top after the RTL freeze: clock balance and ECO rounds": the merge change,
  the leaf balance of the top's tree and the two ECO rounds that closed the
  top's timing, electrical and clock checks.
* "make signoff in a clean checkout": the steps and results of the run that
  signed off both levels, and its one failed step.
* "Top closure at the cause": why the top's flow left slew and setup misses
  to its ECO, the three runs that fixed the flow's estimates and repairs, the
  ECO without useful skew at port registers and with its clock alignment,
  and the clean ``make signoff`` runs.
* "Release 1.0 sign-off": the release runs, their verdicts and the hand-off
  views read back.
* "Release 1.0.1 sign-off": the cloned clock nets that the SPEF readers did
  not find, antenna figures in the abstracts, fill and the density deck's
  misses, the first release run and its fixes (the lane's fill keep-out,
  the lane macro run), and the release run from one clean checkout.
* "Release 1.1: FRAMES register as an ECO": the patches, the tests, how the
  ECO is made, and five trial runs of it on release 1.0.1's top.
* "Defects of the top and its new run": the five defects of the laid-out
  top, the tests and checks that fail on the old design, the top laid out
  again and its ``make signoff``.
* "Defects of top revision 1.2 and the new run": the three defects of the
  laid-out top at revision 1.2, the tests that fail on it, the top laid out
  again at revision 1.3 and its ``make signoff``.

The top ECO 1 row is the second ECO round's own reading of the first
round's database, on sign-off's parasitics and with the flow's constraints.
The top rev 1.3 ECO reading row is the first ECO round's reading of the
routed database in the same way, its hold figure as the ECO's hold repair
reports it.
The closure rows ran from the working tree on the named commit, as their
record says; the lane closure rows are the lane with the setup margin of
0.15 ns, built beside them, and the top closure 3 ECO row is that run's two
ECO rounds with the hold margin of c85c963. Their sign-off rows are
``--only parasitics,corners,slack,clocks,electrical``, so DRC was not run
on them.

The release 1.0.1 rows count the kit's deck markers under DRC. The lane's
one is its global TopMetal2 density, which the lane macro row (the same
GDS without the density rules) does not run. At fa3ec0c the top's 170 were
82 fill spacing markers and 88 density windows, counted while its deck was
still running; at d4af39e its 89 are density windows alone.

Lane hold at the banks' inputs is the bank input hold of DR-9, which the clock
tree's early bank clocks address. The top's hold rows have ideal clocks and
say nothing of the final hold.
