.. ----------------------------------------------------------------------------
.. top_route.rst  Top global routing: from no convergence to none overflow
.. ----------------------------------------------------------------------------

=======================================
Top global routing and first sign-off
=======================================

1. Global routing that did not converge
=======================================

The first global routes of the top ran round after round of extra
iterations without removing overflow. The congestion reports were read by
region (0.25 mm bins) and by net:

.. code-block:: text

   violations 6,127, of them 4,888 on edges of capacity 0 (over a lane)
   (0, 250, V) 1315   (100, 250, V) 1004   (200, 250, V) 720   (0, 500, V) 439
   nets: u_merge/net6716, g_input[3].u_channel/net5768, iq0_data[17], ...

Four causes were found, each fixed at its root:

* ``scan_en`` was held at 0 in the flow's timing, and repair buffers no
  held net, so it reached 3,749 pins as one net. The flow now times it from
  the clock's edge, without hold (constraints/swt_top.sdc).
* The configuration bus reaches all four lanes, whose pins stand level with
  each other in the column and the channels. Its Steiner trees crossed the
  lanes, and repair put their buffers in the column, for example
  ``place7755`` at (75, 544) driving ``u_lane1/cfg_recip[7]`` and
  ``u_lane2/cfg_recip[7]``. Each lane pin of such a net now has a fixed
  buffer of its own at the foot of its column or channel
  (flow/swt_top/broadcast.tcl, 92 buffers).
* The placer spilled 1,132 of the merge's cells up the west column, and 420
  nets then crossed from the strip into a column of about 250 upward tracks.
  The column now holds a soft limit of 30 % placement density; a hard one
  took its sites away from the legalizer (DPL-0036 on 103 cells).
* Double spacing on every clock net took the channels' and the column's last
  tracks. The trees are now built without a non-default rule.

A global route alone on the same placement, without the clock rules and with
track reserves of 0.35, 0.35, 0.10 and 0.10 on Metal2 to Metal5 (0.65, 0.50,
0.15 and 0.15 before), ended with no overflow after 5 extra iterations:

.. code-block:: text

   Metal2    237936    56773   23.86 %   0 / 0 / 0
   Metal3    299688    86527   28.87 %   0 / 0 / 0
   Metal4    338446    28342    8.37 %   0 / 0 / 0
   Metal5    406781    69188   17.01 %   0 / 0 / 0
   Total    1282851   240830   18.77 %   0 / 0 / 0

2. Routing
==========

With those fixes, global routing of the top ended with no overflow after 4
extra iterations (Metal2 24 %, Metal3 28 %, Metal4 8 %, Metal5 16 % of its
reduced capacity). The repair there left 32 setup misses, all at the FIFO
entries' clock gates (worst -0.469 ns at ``u_merge/g_entry[21].u_gate``), and
inserted 98 hold buffers. The 362 diodes at the lanes' pins and loads were
placed before the route, and antenna repair added 12 more; the check found no
violation after it. Detailed routing went from 8,044 violations after its
first pass to 0 after its sixth; the detailed-route step took 11.7 minutes on 8 threads.

The FIFO entries' clock gates miss because their enables follow
``axis_tready``, which comes 3.75 ns into the cycle, while each gate drives 67
flip-flops spread across the bit-sliced merge and so sees the clock about
1.3 ns before its registers. No repair on the routed database can recover
that: sizing has nothing left on the enable path, and a later gate clock
would take the same time from the read path behind the entries. The fix is in
the merge RTL: one more physical entry than the 32 of capacity, so that the
slot under the write pointer is always free, an arriving beat is written
there whatever ``axis_tready`` does, and only the pointer's step waits for
it. The FIFO's behaviour at the ports stays as specified.
