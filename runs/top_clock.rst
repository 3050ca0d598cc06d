.. ----------------------------------------------------------------------------
.. top_clock.rst  Top clock tree: stock tree against the trunk
.. ----------------------------------------------------------------------------

===============================================
Top clock tree: stock tree against the trunk
===============================================

1. Flow constraints of the test pins
====================================

The first tree run on the top ended at -9.344 ns of setup and -6.0 ns of
hold, with 1,687 hold buffers. Two causes were found in the paths:

* The lanes' timing views came from the placed lane, whose unbuilt clock net
  gave a ``max_clock_tree_path`` of 4.36 ns, and the tree builder balanced the
  top's registers to it. Views from the routed lane give 1.95 ns (slow).
* The flow's own mode timed ``scan_mode`` and ``scan_en`` as data with the
  3.75 ns port budget. Their paths to every reset bypass and scan enable,
  some of them into the ``ring_clk`` domain, exist in no mode:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring/copy_lines[8]$_DFF_PN0_ (clocked by ring_clk)
       10.651   data arrival time
        7.148   data required time (max_delay 7.5)
       -3.504   slack (VIOLATED)

Holding both pins at 0 in the flow cleared those paths, but left ``scan_en``
unbuffered, because repair buffers no net that is held: global routing then
met a net of 3,749 terminals and did not converge. The flow now holds only
``scan_mode`` and times ``scan_en`` from the clock's edge without hold.

2. Stock tree
=============

The stock tree builder makes an H-tree over the sinks' bounding box, which for
the L is the whole die. Its branch points fall inside the lanes, where the top
has no rows, and legalization moves them to the column or a channel. One
branch of the register tree ran from the strip at x = 1,205 um up the column
to y = 1,210 um and back down to the strip at x = 1,450 um:

.. code-block:: text

   clkbuf_3_6_1_clk_regs    1205.3   200.3
   clkbuf_4_13_0_clk_regs     87.4  1209.6    1.067 ns
   wire6596                 1569.1   672.8    0.839 ns
   clkbuf_leaf_40_clk_regs  1450.1   185.2

The registers of that leaf were clocked 2.2 ns after their neighbours, and a
hold miss of -1.256 ns at ``g_input[1].u_channel/frame_full`` stayed after
repair. Runs of the stock builder on the same placement:

=============================================  ==============  ===============  ==============
Tree                                           Setup (ns)      Hold after       Register
                                               after repair    repair (ns)      latency (ns)
=============================================  ==============  ===============  ==============
stock, buffers every 100 um                    -0.582          +0.041           4.17 to 5.76
stock, every 250 um                            -0.278          +0.050           3.91 to 5.27
stock, every 250 um, next placement            -0.209          -1.256           n/a
stock, obstruction aware, 100 um               -3.153          n/a              n/a
trunk, every 250 um below the taps             -0.207          +0.050           3.02 to 6.15
=============================================  ==============  ===============  ==============

3. Trunk
========

``flow/swt_top/clock_trunk.tcl`` draws the trunk through the rows: from a
root at the ``clk`` pin along the strip and up the column or a channel, with a
repeater every 400 um, to a tap in each region of top logic and one beside
each lane's clock pin. The tree builder then builds only below the taps and
the clock gates. ``flow/swt_top/clock.tcl`` puts delay cells ahead of the
early taps until every branch is within 0.15 ns of the latest, counting a
lane's branch as its pin arrival plus the 1.946 ns insertion of its view.

.. code-block:: text

   clock: step 0, strip_west 2.286, column 2.141, strip_middle 2.185, strip_east 1.818,
                  u_lane0 3.525, u_lane1 2.764, u_lane2 3.593, u_lane3 3.951
   clock: balanced, strip_west 4.118, column 4.226, strip_middle 4.032, strip_east 4.081,
                  u_lane0 4.062, u_lane1 4.138, u_lane2 4.100, u_lane3 3.949

Hold was repaired in full (1,047 buffers). The register latencies still
spread from 3.0 to 6.2 ns, because the tree builder does not balance a clock
gate's tree against the ungated registers of its tap. The FIFO entries' gates
drive 67 flip-flops each across the bit-sliced merge, so their trees are deep
and their registers late. Aligning those registers with the rest would move
each gate earlier by the depth of its tree, and the gate enables that follow
``axis_tready`` already miss by 0.207 ns, so the spread was kept and its hold
misses repaired with buffers.
