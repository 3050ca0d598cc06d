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

«ANTENNA TABLE»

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
and once with its 218,834 metal fill boxes added as a grounded special net.
Grounded fill takes more capacitance than floating fill, so the figures
bound the effect from above:

.. code-block:: text

   nofill setup 0.2672 hold 0.1900        (slow Liberty, nominal extraction, no derate)
   fill   setup 0.0685 hold 0.1887
   signal net capacitance 246.5 pF -> 290.3 pF (+17.8 %), median net +12.5 %, 90th percentile +28.7 %

The bound, 0.199 ns of setup, exceeds the lane's setup margin at sign-off
(0.070 ns). Fill drawn to the density minimum, or kept further from nets
with little slack, would cut it; the SoC's timing with fill stays to be
judged with floating fill.

«DENSITY TABLE»

4. The release run
==================

«RUN»

5. Release 1.0 against release 1.0.1
====================================

«COMPARE»

6. Not checked
==============

«NOTCHECKED»
