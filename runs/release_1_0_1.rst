.. ----------------------------------------------------------------------------
.. release_1_0_1.rst  Release 1.0.1 hand-off corrections and release run
.. ----------------------------------------------------------------------------

==========================
Release 1.0.1 sign-off
==========================

1. Cloned clock nets without parasitics
=======================================

The sessions that wrote the top's Liberty views of release 1.0, the final
report of every top flow variant and both ECO rounds warned of SPEF nets
that they did not find in the database:

.. code-block:: text

   6_0_eco.log (eco2)   [WARNING STA-1650] .../swt_top.eco/parasitics/slow_1p08V_125C.spef line 47568,
                        net clonenet_1_g_input\[0\].u_channel/clk_accept not found.
   swt_top_slow.log     [WARNING STA-1650] .../swt_top/parasitics/slow_1p08V_125C.spef line 129615,
                        net clonenet_1_g_result\[2\].u_result_far/clk_data not found.

Four nets were named: the output nets of the clock gates that the tree
builder cloned in ``g_input[0]``, ``g_input[3]``, ``g_result[2].u_result_far``
and ``g_result[2].u_result_near``. The tree builder names a clone's net
``clonenet_1_`` followed by the original net's full name, hierarchy
separators included. The database holds it as one flat name, while a SPEF
reader splits it at the separator and looks for a hierarchical net. The
gates themselves had been renamed flat in release 1.0, their nets had not.
Those clock nets were therefore timed without wire load in the views, in the
final reports and in both ECO rounds, which repaired on them. Sign-off's own
extraction matched them, so its figures were not affected.

The fix is in ``flow/swt_top/clock.tcl``, where the names are made: the
cloned nets are renamed like the gates (``/`` to ``_``) before the tree is
balanced, so the database, the SPEF of every corner and the netlist agree.
Every session that reads sign-off's SPEF now stops on any reader warning
(``read_spef_checked`` in ``flow/lib/spef.tcl``: the ECO, the hand-off
sessions and the lane's view sessions), the final report and ECO logs of
every flow variant are held to the same by ``scripts/parasitics_log.sh``,
and flat timing fails on any warning of its ``sta`` sessions. The top was
rebuilt from its tree with the fix before the release run. Its figures were
those of release 1.0 to the last digit (before the ECO -0.1963 ns setup,
+0.0198 ns hold; sign-off after both rounds +0.2172 ns setup, +0.052133 ns
hold) and no log held a reader warning.

``make check-views`` now also reads the logs of the sessions that wrote the
views and fails on any warning or error there, and on a signal pin of an
abstract without antenna figures. On the release 1.0 views it fails:

.. code-block:: text

   FAIL  logs              35 warnings or errors (WARNING ORD-2056 x5, WARNING STA-1650 x30)
   FAIL  antenna_swt_lane  91 of 91 signal pins lack figures: cfg_gain[0] (no gate area) ...
   FAIL  antenna_swt_top   226 of 226 signal pins lack figures: axis_tdata[0] (no diffusion area) ...
   16 passed, 3 failed

ORD-2056 came from the bank's Liberty view, read in the top's sessions,
whose database holds no bank. The hand-off sessions now read only the
Liberty files whose cells the level instantiates.

2. Antenna figures in the abstracts
===================================

``scripts/antenna_lef.py`` writes ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` into every signal pin of both abstracts, summed over the
pins that the pin's net reaches inside the level, from the kit's cell LEF
through the database. The figures are stated on the pin's own layer. The
read-back check fails on a signal input without a gate area and on an
output without a diffusion area, and its planted fault (the antenna lines
of ``scan_in[0]`` cut from the lane's abstract) fails it. The largest
figures of the release run's views:

Of 91 lane pins, 67 carry a gate area and 26 a diffusion area; of 226 top
pins, 137 and 99. The north and east edges carry no pins.

============  =====  ====  =============================  =====================================================
Level         Edge   Pins  Largest gate area (um2)        Largest diffusion area (um2)
============  =====  ====  =============================  =====================================================
``swt_lane``  west   91    3.0108 (``clk``)               2.0154 (``scan_in[0]``, ``scan_in[1]``)
``swt_top``   south  134   1.4508 (``clk``)               2.0154 (nine ``iq1_data`` inputs with a diode)
``swt_top``   west   92    3.848 (``scan_mode``)          2.8272 (seven outputs, ``axis_tdata[13]`` among them)
============  =====  ====  =============================  =====================================================

3. Fill and density
===================

The kit's filler script (the three ``sg13g2_filler_*`` macros that it runs)
fills only the holes of a seal ring on ``EdgeSeal`` and keeps out of no
macro or cell. Run on the lane, which has no seal ring, it wrote a GDS of
exactly the input's size, with no fill. ``flow/lib/fill.py`` therefore
applies the same patterns, sizes, spaces and keep-outs, read from the kit's
rule values, to each level's outline: Activ and GatPoly outside every cell,
Metal1 to Metal5 and TopMetal1 on both levels and TopMetal2 on the top only,
with no fill over the banks in the lane or over the lanes in the top. The
top's copy of ``swt_lane`` takes the lane's own fill, and the top's L
outline is drawn on prBoundary. Each level's fill takes about a minute.

The kit's density deck then gave two kinds of marker on the release 1.0
databases, both of which stand in signoff/pending with a ``tool:`` reason:

* The lane alone reads 0 % TopMetal2 against the global minimum of 25 %
  (``rule/TM2.c``). The lane leaves TopMetal2 to the top's grid, as the
  specification's layer rules require. Over each lane's footprint in the
  top's GDS the top's straps give 26.05 to 27.04 %.
* The top reads 88 windows of 800 um below the window minimum (``AFil.g2``,
  ``M1Fil.h`` to ``M5Fil.h``), all of them across the keep-out's edges. The
  deck's own marker text reads each of them above the limit inside the
  prBoundary, for example:

  .. code-block:: text

     window_bbox_um    : (3600.000,1200.000) - (4400.000,2000.000)
     window_area_um2   : 20656.000
     ratio_percent     : 29.190
     limit_percent     : 25.000 (min)
     gap_percent       : 0.000 (below limit)

``scripts/density_check.py`` stands in: global density over the prBoundary
and every 800 um window on a 400 um grid clipped to it, with the limits
read from the kit's rule values, and the lane's TopMetal2 measured over its
footprints in the top. On the unfilled lane it fails (Metal1 31.51 %,
Metal2 17.67 % against 35 %). Sign-off's timing is read from the routed
databases, which hold no fill, so no slack includes the fill's load. To
bound it, the lane of release 1.0 (the same database as this release's
lane) was extracted in OpenROAD with the platform's rules, once as routed
and once with its 216,915 metal fill boxes (``make lane-fill`` of the
first release run, Section 4) added as a grounded special net.
Grounded fill takes more capacitance than floating fill, so the figures
bound the effect from above:

.. code-block:: text

   nofill setup 0.2672 hold 0.1900        (slow Liberty, nominal extraction, no derate)
   fill   setup 0.0727 hold 0.1887
   signal net capacitance 246.5 pF -> 290.2 pF (+17.7 %), median net +12.4 %, 90th percentile +28.6 %

The bound, 0.195 ns of setup, exceeds the lane's setup margin at sign-off
(0.070 ns). Fill drawn to the density minimum, or kept further from nets
with little slack, would cut it; the SoC's timing with fill stays to be
judged with floating fill.

The own check of the release run at d4af39e (``make density-check``, beside
the top's sign-off) read the filled GDS as follows, in percent of the outline, with
the lowest 800 um window clipped to it. Every figure lies within the kit's
limits (Activ 35 to 55 %, GatPoly at least 15 %, Metal1 to Metal5 35 to
60 %, TopMetal1 and TopMetal2 25 to 70 %, windows at least 25 %).

===========  ==============  ==================  ==============  ==================
Layer        Lane global     Lane lowest window  Top global      Top lowest window
===========  ==============  ==================  ==============  ==================
Activ        37.51           37.33               36.58           29.12
GatPoly      20.88                               21.59
Metal1       42.89           43.41               44.40           41.09
Metal2       38.50           37.66               39.43           36.91
Metal3       39.27           37.92               40.01           36.75
Metal4       49.28           49.20               49.38           42.41
Metal5       43.68           45.22               44.09           41.74
TopMetal1    27.06                               27.47
TopMetal2    in the top      26.05 to 27.04      28.46
===========  ==============  ==================  ==============  ==================

4. The first release run
========================

``make release`` ran first in a checkout of fa3ec0c cloned with an empty
build folder, starting at 07:33. It runs ``make signoff``, then
``signoff run --release`` on the lane and on the top, one after the other,
then ``make handoff`` and ``make check-views``. Two earlier starts were
stopped: at cf55807 once the top's window markers showed that pending rows
and an own density check were needed, and at 2ebce1e when the lane's
sign-off failed the fill's own width and space rules (Section 3).

The lane stood open on its TopMetal2 density alone, with release 1.0's
figures. The top passed every check but drc and lvs with release 1.0's
figures, and its deck on the filled top was still running after more than
two hours when the session that started it ended, so the run gave no top
verdict and the release steps did not run.

.. code-block:: text

   SIGNOFF OPEN swt_lane (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
     OPEN  drc   3 of 4 items passed, 1359 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]

   swt_top (in make signoff)
     ERROR lvs   10 of 11 items passed, 566 s
           error inside/swt_lane: nothing shows that this macro is clean: give its SPICE as netlist,
           or give its gds and sign that off first
     drc   (deck still running at 11:17) back deck 82 markers: M2Fil.c 5, M3Fil.c 5, M4Fil.c 3, M5Fil.c 69
           density deck 88 markers (AFil.g2, M1Fil.h to M5Fil.h, open), wells and four extra decks 0

The run found two faults of this release's own making.

* The 82 MnFil.c markers (fill to metal space, 0.42 um) all lie at the
  lanes' south edges, on y = 208.84 to 208.885 um against lane fill from
  y = 208.9 um, and at the south-west corner of ``u_lane0``. The lane's
  abstract leaves a band of 3.15 um along its south and north edges free of
  obstructions, and the top's router uses it: a Metal5 wire runs along the
  south edge of ``u_lane0`` from x 1,245 to 1,565 um, 0.94 um inside the
  lane. The lane's metal fill kept only 1.0 um from its outline.
* The top's LVS takes a lane as clean only from a lane run in which drc and
  lvs passed on the same GDS, and the lane's own sign-off stands open on its
  density.

5. Fixes after the first run
============================

The lane's metal fill now stays inside the abstract's obstructions of its
layer, shrunk by the fill's space to metal (``fill.py --abstract``, which
reads the LEF that the top routes against and stops on any statement it
does not read). The lane's Metal1 to Metal5 fill starts 5.0 um above its
south edge instead of 1.0 um. On the first run's databases the top's deck
then gave no MnFil.c marker (``--only drc,lvs``, 2,325 s).

The top names a lane run for its lane macro: ``signoff/swt_lane_macro.toml``
holds every setting of the lane's own configuration (shared through
``signoff/swt_lane_common.toml``) but the density rules, on the same filled
GDS. A first form ran only drc and lvs. The top's LVS accepted it, but its
``levels`` check requires that report to say PASS, and a partial run says
PARTIAL. The release run started at 05d8248 therefore gave
``SIGNOFF FAIL swt_top: 28 passed; failed: levels; open: drc`` and was
stopped before its release steps. The full lane run that replaced it
failed its own ``record`` check in a test on the first run's databases,
since it had no row in runs/signoff.csv, so a start at ab1cce6 was stopped
in the lane's ECO, and the run now records its figures like the lane's and
the top's own runs (d4af39e). On the first run's databases it then gave
``SIGNOFF PASS swt_lane_macro: 29 passed``, and the top's ``levels`` and
``lvs`` passed with it.

The lane's own configuration keeps the density rules, as this release
requires, and stays open on TopMetal2. The top's deck runs without the
kit's extra rule decks, which a release run leaves out above 10,000 cells
anyway. On the filled top they took over three hours beside the main,
density and well decks; four of the six had ended with no marker when the
first run stopped. The top's sign-off runs on 14 cores, since it runs alone
but for the density check.

6. The release run
==================

``make release`` ran once in a checkout of d4af39e cloned with an empty
build folder, from 15:15 to 18:40 (12,342 s). The stages took: lane to its views 42
min, top to its filled GDS 50 min with the lane's own and macro sign-offs
beside it (44 min together), the top's sign-off 40 min with the density
check beside it, the own checks 16 min (``make signoff`` 8,921 s in all),
the lane's ``--release`` run 11 min, the top's 43 min, the views and their
read-back 3 min.

.. code-block:: text

   SIGNOFF OPEN swt_lane (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
     OPEN  drc   3 of 4 items passed, 1267 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (733.44, 498.96) in swt_lane [open: tool: ...]
   SIGNOFF PASS swt_lane_macro: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     PASS  drc   3 of 3 items passed, 1327 s
     PASS  lvs   10 of 10 items passed, 498 s
   SIGNOFF OPEN swt_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
     PASS  lvs   10 of 10 items passed, 632 s
           note: black boxes, not checked inside: swt_lane (passed in build/signoff/swt_lane.macro/report.json)
     OPEN  drc   3 of 9 items passed, 2422 s
           fail rule/AFil.g2: 16 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.' ...
           fail rule/M1Fil.h to rule/M5Fil.h: 16, 16, 16, 9 and 16 windows [open: tool: ...]
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
     PASS  levels   1 of 1 items passed

   PASS  func   slow  setup    0.070 flat    0.070 hierarchical   hold    0.081 flat    0.081 hierarchical
   PASS  func   fast  setup    2.301 flat    2.117 hierarchical   hold    0.050 flat    0.050 hierarchical
   PASS  ir_sum_VDD  lane 0.20 % + top 1.01 % = 1.21 %, limit 3.0 %
   PASS  ir_sum_VSS  lane 0.23 % + top 0.99 % = 1.22 %, limit 3.0 %
   PASS  scan_shift  swt_top: 20 chains of ... 1176 1176 1177 218 flops, 18883 of 18883 flops chained, every chain shifts in its length (450 s)
   PASS  fourstate  4505 checks in 16 windows, no unknown control output (999 clocked processes, 106 s)
   7 passed, 0 failed    (make signoff, wall time 8921 s)
   make density-check: 0 misses on each level

The top's deck gave no marker but the 89 density windows, all of which
cross the keep-out's edges and read 29.1 % or more inside the outline by
the deck's own text (16 windows for Activ and Metal1 to Metal5 each, 9 for
Metal4, against 88 at fa3ec0c, since the lane's fill lost its edge bands).
No MnFil.c marker remains.

Both ``--release`` runs then failed on exactly the items that
``make signoff`` left open, since a release run takes no item as open, and
passed every other check with the same figures:

.. code-block:: text

   SIGNOFF FAIL swt_lane (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults
     FAIL  drc   3 of 4 items passed, 651 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   SIGNOFF FAIL swt_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults
     FAIL  drc   3 of 9 items passed, 2572 s
           fail rule/AFil.g2, rule/M1Fil.h to rule/M5Fil.h: the 89 windows above

``make handoff`` and ``make check-views`` then wrote the views of the
run's databases and read them back:

.. code-block:: text

   PASS  files                        0 missing or empty
   PASS  logs                         10 logs without warnings
   PASS  antenna_swt_lane             91 signal pins with antenna figures
   PASS  antenna_swt_top              226 signal pins with antenna figures
   19 passed, 0 failed

   PASS  signoff                     8921 s
   FAIL  lane-release                 657 s
   FAIL  top-release                 2576 s
   PASS  handoff                      103 s
   PASS  check-views                   85 s
   wall time 12342 s
   3 passed, 2 failed

The release is therefore not signed off. What stands open is the density
deck's two 'tool:' cases, for which the own density check passes on both
levels.

7. Release 1.0 against release 1.0.1
====================================

The slack of the release run at d4af39e equals release 1.0's at every mode
and corner, to the last digit of sign-off's reports (``timing/MODE/CORNER/sta.tsv``, worst
setup and hold in ns). The renamed nets changed no repair of the ECO, whose
before and after lines are those of release 1.0.

=========  =====  ======  ==================  ==================  ==================  ==================
Level      Mode   Corner  Setup 1.0           Setup 1.0.1         Hold 1.0            Hold 1.0.1
=========  =====  ======  ==================  ==================  ==================  ==================
swt_lane   func   slow    +0.069600           +0.069600           +0.192656           +0.192656
swt_lane   func   typ     +1.526091           +1.526091           +0.101494           +0.101494
swt_lane   func   fast    +2.117311           +2.117311           +0.049891           +0.049891
swt_lane   shift  slow    +20.976179          +20.976179          +0.192688           +0.192688
swt_lane   shift  typ     +22.026091          +22.026091          +0.101454           +0.101454
swt_lane   shift  fast    +22.617309          +22.617309          +0.049914           +0.049914
swt_top    func   slow    +0.217202           +0.217202           +0.081427           +0.081427
swt_top    func   typ     +1.572440           +1.572440           +0.078980           +0.078980
swt_top    func   fast    +2.267698           +2.267698           +0.052152           +0.052152
swt_top    shift  slow    +6.226973           +6.226973           +0.081607           +0.081607
swt_top    shift  typ     +6.761995           +6.761995           +0.078963           +0.078963
swt_top    shift  fast    +7.050336           +7.050336           +0.052133           +0.052133
=========  =====  ======  ==================  ==================  ==================  ==================

The other differences between the releases are listed below.

========================================  ====================================  ========================================
Item                                      Release 1.0                           Release 1.0.1
========================================  ====================================  ========================================
SPEF reader warnings in flow and views    10 a session at the top (STA-1650)    none, any warning stops a session
Antenna figures in the abstracts          none                                  every signal pin
Metal and active fill                     none                                  both levels
Density rules in sign-off                 not run                               run, open items in signoff/pending
Lane verdict in ``make signoff``          SIGNOFF PASS (29 passed)              SIGNOFF OPEN (28 passed, drc open)
Lane without density rules                (no such run)                         SIGNOFF PASS (29 passed)
Top verdict in ``make signoff``           SIGNOFF PASS (30 passed)              SIGNOFF OPEN (29 passed, drc open)
Top extra rule decks                      run, no marker                        left out
``make signoff`` time                     12,275 s (fb7f9ef, clean)             8,921 s
========================================  ====================================  ========================================


8. Not checked
==============

* The lane's TopMetal2 density and the top's windows across the keep-out
  are judged by the own check only.
* The kit's extra rule decks on the top at d4af39e (left out by its
  configuration, as a release run leaves them out).
* The fill's effect on timing with floating fill, and on the top at all.
* The top's LVS and DRC inside the lanes, which rest on the lane macro run.
* ``tests/check_views/faults.sh`` was run for its two new cases and its
  control only, not for its six older cases.
