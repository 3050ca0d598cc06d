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

3. First full sign-off of the top
=================================

``signoff run signoff/swt_top.toml -D variant=base`` read the routed top
before any ECO, with the lanes' views from the routed lane after its ECO.

.. code-block:: text

   FAIL  crossings    5 of 6   u_reset_core.release_n (clk) to u_ring.u_core_reset_sync (ring_clk),
                               u_reset_ring.release_n (ring_clk) to u_config.u_ring_reset_sync (clk): unlisted
   FAIL  electrical   9 of 19  slew 58 pins, worst u_merge/g_entry[21].u_gate/u_cell/GATE 3.91 ns (at most 2.507);
                               capacitance place7666/X 304.5 fF (at most 300);
                               fanout clkbuf_0_ring_clk_regs/X 16 (at most 8), clkbuf_0_u_config/clk_apply/X 16
   FAIL  slack        33 of 39 setup/func/slow -2.4317 ns, u_merge/read_index[2]$_DFF_PN0_/Q to
                               u_merge/g_entry[21].u_gate/u_cell/GATE; 101 of 7680 endpoints miss
                               hold/func/slow -0.097854 ns, iq2_data[16] to g_input[2].u_input/pin_data[16]; 6 endpoints
                               setup/shift/slow -0.8647 ns, ring_rst_n to g_input[1].u_channel/frame_full
   FAIL  clocks       12 of 16 port_skew/func/slow 0.82123 ns (at most 0.5), u_merge/fifo_empty at 2.765, mean 3.587;
                               slew/typ 255.86 ps (at most 150) on 3 clock pins
   PASS  lvs, ir, power, bench, gatesim, equiv, rtl, coverage, mutants, routing, antenna, grid,
         placement, structure, macros, parasitics, corners, sdc, constrained, exceptions, size, design, lock

The crossings are the reset synchronizers between the two domains, now listed
with their reason; ``--only crossings`` then passed. The slack, electrical and
clock misses come mostly from the FIFO entries' clock gates (design review
I-1): their enables run late after ``axis_tready``, with weak drivers that
repair could not size past the slew limit, and the merge's output registers
sit early on the trunk. The hold misses at the ``iq2`` input registers, the
two clock roots of fanout 16 built with ``-clk_nets`` and the reset-bypass
path in shift mode are left to the ECO stage and the tree after the merge
change. IR drop, fed only at the TopMetal2 strap ends, read 1.01 % on VDD and
0.98 % on VSS; with the lane's 0.20 % and 0.23 % the sum is 1.21 % on each
rail, against 3 %.

Flat timing in one session with both levels' sign-off netlists and
parasitics (``scripts/flat_timing.sh``), against the worse of the two
levels' own runs:

.. code-block:: text

   FAIL  func   slow  setup   -2.432 flat   -2.432 hierarchical   hold   -0.126 flat   -0.098 hierarchical
   PASS  func   fast  setup    1.379 flat    1.412 hierarchical   hold    0.001 flat    0.001 hierarchical
   FAIL  shift  slow  setup   -0.865 flat   -0.865 hierarchical   hold   -0.126 flat   -0.098 hierarchical
   PASS  shift  fast  setup    4.494 flat    4.494 hierarchical   hold    0.001 flat    0.001 hierarchical

The misses are the top's own. The worst hold path is the same ``iq2`` input
register in both; it reads 28 ps worse flat, because the port budget counts
from the mean clock arrival, which flat timing takes over the lanes'
registers too.
