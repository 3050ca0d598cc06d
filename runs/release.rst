.. ----------------------------------------------------------------------------
.. release.rst  Release 1.0 sign-off
.. ----------------------------------------------------------------------------

=======================
Release 1.0 sign-off
=======================

1. Runs
=======

The release sign-off ran in one checkout, cloned with an empty build folder
(run record "Top closure at the cause", Sections 5 and 6):

1. ``make signoff`` at 875c261, after a first run at c85c963 in the same
   checkout had built every stage up to the routed top.
2. ``signoff run signoff/swt_lane.toml --release`` and
   ``signoff run signoff/swt_top.toml --release`` on its databases, each with
   an --out folder of its own, so that the figures of ``make signoff`` stay.
3. ``make handoff`` and ``make check-views``.

The release commit adds documents, run records, runs/signoff.csv and the
layout pictures to 875c261; none of them is an input of a build stage.

2. Results
==========

The runs ended as follows.

.. code-block:: text

   make signoff                 7 passed, 0 failed      wall time 4804 s
   swt_lane --release           SIGNOFF PASS swt_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults     (11 min 54 s)
   swt_top --release            SIGNOFF PASS swt_top: 31 passed; not applicable: frozen, rebuilt, faults             (14 min 21 s)
   check-views                  16 passed, 0 failed

   swt_lane figures: ... power_mw=91.096 period_ns=7.5 setup_slack_ns=0.0696 hold_slack_ns=0.049891 timed_endpoints=23016 exceptions=2
   swt_top figures:  bench_pixels_per_cycle=4 ... power_mw=388.12 period_ns=7.5 setup_slack_ns=0.2172 hold_slack_ns=0.052133
                     timed_endpoints=23320 exceptions=8 excepted_endpoints=8584 max_delays_ns=47.5

Beyond the run of ``make signoff``, the release bars added the ``record``
check on both levels (14 of 14 and 16 of 16 figures within 2 % of
runs/signoff.csv). No bar failed, so signoff/pending stays empty. No
project fault is configured (``faults`` not applicable), no view is
committed (``rebuilt``), and no frozen-database ECO configuration exists
(``frozen``).

3. Hand-off views
=================

``make handoff`` wrote 22 views in 115 s: GDS, LEF and netlist of each level,
Liberty and SPEF at the slow, typical and fast corners, and SDC of modes
``func`` and ``shift``. ``make check-views`` read them back in 65 s:

.. code-block:: text

   PASS  files       0 missing or empty
   PASS  lef_lib     views read            (both LEFs, six Liberty views, pins matched by name)
   PASS  sta_*       netlist read          (12 sessions: level x corner x mode, no unannotated loaded net)
   PASS  gds_*       gds read              (top cell alone, no ghost cell, lanes and banks present)

The sessions that wrote the top's Liberty views warned of ten nets in each
corner's SPEF that they did not find (STA-1650), the clock nets of the
cloned clock gates, whose names keep hierarchy separators. Those views'
arcs through the cloned gates miss their wire delay; the integration notes
list it. The check reads the built views, not the sessions that wrote them,
and so did not see it.
