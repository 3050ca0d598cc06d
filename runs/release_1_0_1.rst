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
and once with its 216,915 metal fill boxes (``make lane-fill`` of this
release) added as a grounded special net.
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

The own check of the release run (``make density-check``, beside the top's
sign-off) read the filled GDS as follows, in percent of the outline, with
the lowest 800 um window clipped to it. Every figure lies within the kit's
limits (Activ 35 to 55 %, GatPoly at least 15 %, Metal1 to Metal5 35 to
60 %, TopMetal1 and TopMetal2 25 to 70 %, windows at least 25 %).

===========  ==============  ==================  ==============  ==================
Layer        Lane global     Lane lowest window  Top global      Top lowest window
===========  ==============  ==================  ==============  ==================
Activ        37.51           37.33               36.58           29.12
GatPoly      20.88                               21.59
Metal1       43.20           43.61               44.66           42.68
Metal2       38.82           37.87               39.69           37.12
Metal3       39.59           38.13               40.27           36.96
Metal4       49.60           49.40               49.63           48.44
Metal5       44.00           45.41               44.34           41.95
TopMetal1    27.06                               27.47
TopMetal2    in the top      26.05 to 27.04      28.46
===========  ==============  ==================  ==============  ==================

4. The release run
==================

``make release`` ran once in a checkout of fa3ec0c cloned with an empty
build folder, starting at 07:33. It runs ``make signoff``, then
``signoff run --release`` on the lane and on the top, one after the other,
then ``make handoff`` and ``make check-views``. Two earlier starts of the
same run were stopped: at cf55807 once the top's window markers showed that
pending rows and an own density check were needed, and at 2ebce1e when the
lane's sign-off failed the fill's own width and space rules (Section 3).
The second start's lane sign-off and top ECO gave the same figures as the
kept run.

The stages' times in the kept run were: lane to its views 40 min, top to
its filled GDS 52 min (the lane's sign-off beside it, 35 min), the top's
sign-off with the density check beside it over two hours, most of it in
the kit's deck on the filled top (started at 09:03, its DRC still running
at 11:17).

.. code-block:: text

   SIGNOFF OPEN swt_lane (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
     OPEN  drc   3 of 4 items passed, 1359 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
     figures: ... power_mw=91.096 period_ns=7.5 setup_slack_ns=0.0696 hold_slack_ns=0.049891 timed_endpoints=23016

   swt_top (in make signoff)
     PASS  slack  39 of 39, electrical 19 of 19, clocks 16 of 16, power 4 of 4, ir 2 of 2, bench 16 of 16,
           coverage 3 of 3, mutants 2 of 2, equiv 6 of 6, crossings 7 of 7, gatesim 24 of 24, routing 6 of 6
     ERROR lvs   10 of 11 items passed, 566 s
           error inside/swt_lane: nothing shows that this macro is clean: give its SPICE as netlist,
           or give its gds and sign that off first
     drc   (deck still running at 11:17) back deck 82 markers: M2Fil.c 5, M3Fil.c 5, M4Fil.c 3, M5Fil.c 69
           density deck 88 markers (AFil.g2, M1Fil.h to M5Fil.h, open), wells and four extra decks 0

   make density-check (beside the top's sign-off): 0 misses on each level

The lane is open only on its TopMetal2 density. The top's LVS takes a lane
as clean only from a lane sign-off that passed, and the lane's stands open,
so the top's LVS stops at the lane. That item is now in signoff/pending
as well, with the two ways out: a lane run of the
same GDS with every rule but the chip-level density ones, named as the
macro's report, or the lane's SPICE netlist. Neither was built in this
release, since the run that found it could not be repeated within it.

The views were written from the run's databases by ``make handoff`` into a
folder of their own while the top's sign-off was still running, and read
back:

.. code-block:: text

   PASS  logs             10 logs without warnings
   PASS  antenna_swt_lane 91 signal pins with antenna figures
   PASS  antenna_swt_top  226 signal pins with antenna figures
   19 passed, 0 failed

The top's back deck found a fault of the fill itself. The lane's metal
fill keeps 1.0 um from the lane's outline, while the top's Metal2 to
Metal5 wires run inside the lane's footprint along its south and west
edges, up to 13 um in (a Metal3 wire of the top from x 93.0 to 113.4 um at
y 209.1 um, with a lane starting at x 100 um). Where the lane's fill lies
there, fill and wire stand under the 0.42 um of rule MnFil.c. The lane's
own run cannot see it, and the top's fill keeps out of the lanes. The fix
belongs to the fill: the lane's fill must keep out of the band in which the
top may route, or the top's copies must take no lane fill there. The
markers stand in signoff/pending.

When this record was written, the top's DRC had not ended, so the own
checks that follow it in ``make signoff`` (flat timing and the level
figures, which read the top's report), both ``--release`` runs and the
release steps' ``make handoff`` had not run. The scan flush and the
four-state simulation were run by hand on the run's netlists while the
top's DRC ran:

.. code-block:: text

   PASS  scan_shift  swt_lane: 4 chains of 946 946 946 946 flops, 3784 of 3784 flops chained, every chain shifts in its length (63 s)
   PASS  scan_shift  swt_top: 20 chains of ... 1176 1176 1177 218 flops, 18883 of 18883 flops chained, every chain shifts in its length (459 s)
   PASS  fourstate  4505 checks in 16 windows, no unknown control output (999 clocked processes, 116 s)


5. Release 1.0 against release 1.0.1
====================================

The release run's slack equals release 1.0's at every mode and corner, to
the last digit of sign-off's reports (``timing/MODE/CORNER/sta.tsv``, worst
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
Top verdict in ``make signoff``           SIGNOFF PASS (30 passed)              not reached (LVS stops at the lane)
========================================  ====================================  ========================================


6. Not checked
==============

* The release run did not end within the session: the top's verdict, flat
  timing, the level figures and both ``--release`` runs are missing.
* The lane's TopMetal2 density and the top's straddling windows are judged
  by the own check only.
* The fill's effect on timing with floating fill, and on the top at all.
* The top's LVS and DRC inside the lanes, which the tool did not take from
  the lane's open sign-off.
* ``tests/check_views/faults.sh`` was run for its two new cases and its
  control only, not for its six older cases.
