.. ----------------------------------------------------------------------------
.. floorplan.rst  Floorplan, clock trees and power grid
.. ----------------------------------------------------------------------------

========================================
Lighter-SWT floorplan and clocking plan
========================================

1. Lane
=======

The lane is a rectangle with its four banks in two rows, one along the north
edge and one along the south edge, and a datapath band between them. Banks of
the same width half stand one above the other and face each other across the
band, so each state bit's two read registers and its bank mux lie on one
vertical line. Sizes marked (est.) are the architecture plan's estimates.
They are replaced by the figures of trial synthesis, and the outlines are
now fixed (Section 2.5).

1.1 Banks
---------

The banks are placed as follows. Each bank stands in a corner of the lane,
flush with its two edges.

=============  ===========================  ======  ===========  ======  ==============
Bank           Instance                     Row     Orientation  Column  Pins face
=============  ===========================  ======  ===========  ======  ==============
bank(0,0)      ``u_state/u_bank_d0_w0``     north   R0           west    south
bank(0,1)      ``u_state/u_bank_d0_w1``     north   R0           east    south
bank(1,0)      ``u_state/u_bank_d1_w0``     south   MX           west    north
bank(1,1)      ``u_state/u_bank_d1_w1``     south   MX           east    north
=============  ===========================  ======  ===========  ======  ==============

A bank is 702.83 x 136.97 um. Its signal pins lie on one long edge over its
full width, and it blocks Metal1 to Metal4. ``B_DOUT[i]`` has the same x in R0
and in MX, so the two banks of a column present each data bit at one x.

1.2 Datapath band
-----------------

The band holds the lane's logic. Read registers are placed within 50 um of
their ``B_DOUT`` pin, and the local write, address and enable registers within
100 um of their bank's pins.

The bank mux of each bit lies between its two read registers. The 64-bit write
bus runs from the band's centre to the local write registers of all four
banks. Every lane pin lies on the west edge of the band, between the two bank
rows.

1.3 Size
--------

The width is set by the two bank columns and the height by the two bank rows
and the band, which is made high enough for the cells to fill the free area
at 52 %:

.. code-block:: text

   W          = 2 x w_bank + c_col, rounded up to the site grid
   A_blocked  = 4 x (w_bank + k) x (h_bank + k)
   H          = (A_cells / 0.52 + A_blocked) / W, rounded up to whole rows
   h_band     = H - 2 x h_bank

``A_cells`` is the area of every standard cell of the synthesized netlist
after scan replacement, clock gates and tie cells included. The kit has no
flip-flop without a reset pin, so a datapath flip-flop either takes the lane
reset or shares a tie cell, at a fanout of 8 at most, and those cells count
(DR-11). The figures are as follows.

=============  ==============  ==================================================
Quantity       Value           Source
=============  ==============  ==================================================
``w_bank``     702.83 um       kit LEF
``h_bank``     136.97 um       kit LEF
``c_col``      60 um           channel between the bank columns
``k``          10 um           keep-out around each bank on the core side
site, row      0.48, 3.78 um   platform
``W``          1,465.92 um     2 x 702.83 + 60 = 1,465.66, on the site grid
``A_blocked``  419,059 um²     4 x 712.83 x 146.97
``A_cells``    538,104 um²     trial synthesis at ``CORDIC_ITER`` = 8
``H``          990.36 um       (538,104 / 0.52 + 419,059) / 1,465.92, 262 rows
``h_band``     716.42 um       990.36 - 2 x 136.97 - 2 x 10 keep-out
=============  ==============  ==================================================

The flow's lane-outline step (``make lane-outline``) prints this derivation
from the cell area of each synthesis run.

The plan's lane estimate is 18,000 cells, divided as follows.

===================================  =============
Unit                                 Cells (est.)
===================================  =============
lag-one products                     6,000
two CORDICs                          6,000
axial kernel                         1,300
frequency correction                 1,500
state path and delay lines           2,500
integrator and control               700
===================================  =============

Trial synthesis set ``CORDIC_ITER`` to 8, which comes nearest to 18,000 cells
per lane, although every setting gives about twice the estimate (run record
"Trial synthesis and ``CORDIC_ITER``"). The core derived from it is
1,465.92 x 990.36 um at a utilization of 52.1 %, and the die, with the row
inset, is 1,466.88 x 997.92 um. The plan's 1,030 um height was an estimate
and is replaced by this figure.

2. Top level
============

The top outline is an L around the SoC's memory controller, which takes the
northeast part of the bounding box. Three lanes stand in a row in the long arm
above the south strip, and ``u_lane3`` stands alone in the short arm above
``u_lane0``. The top's own logic lies in the south strip and the west column,
and the 40 um channels between lanes hold only routes and buffers.

2.1 Outline
-----------

The regions of the top are given below in um, with the origin at the
southwest corner. Every figure follows from the lane outline (est.).

==================================  ==============  ==============
Region                              x (um)          y (um)
==================================  ==============  ==============
south strip                         0 to 4,598      0 to 200
west column                         0 to 100        200 to 2,320
``u_lane0``                         100 to 1,566    200 to 1,230
``u_lane1``                         1,606 to 3,072  200 to 1,230
``u_lane2``                         3,112 to 4,578  200 to 1,230
channel ``u_lane0`` to ``u_lane3``  100 to 1,566    1,230 to 1,270
``u_lane3``                         100 to 1,566    1,270 to 2,300
memory-controller keep-out          1,586 to 4,598  1,250 to 2,320
==================================  ==============  ==============

The keep-out is empty on every layer.

2.2 Placement of the top logic
------------------------------

The top's logic is placed by the timing-driven placer in the south strip
and the west column, with no region of its own, and lands as the data flow
pulls it. The placed top of the closure runs (run record "Top closure at the
cause", Section 1) has the following layout, given as the middle 80 % of
each unit's cells.

=================================  ===================  ==================================
Unit                               x (um)               Pulled by
=================================  ===================  ==================================
``u_merge``                        357 to 1,629         AXI4-Stream pins at x = 0, results
``u_config``                       1,960 to 2,354       sequencer channels, ring node
``u_ring``                         2,149 to 2,313       ``u_config`` (170 nets)
sequencer channels 0 to 2          1,812 to 2,365       ``u_config``, lockstep to lane 0
sequencer channel 3                41 to 1,870          ``iq3`` pins, ``u_config``
=================================  ===================  ==================================

The configuration stays with the sequencer channels rather than beside the
ring pins. It meets them in every cycle over 109 nets (the commit handshake
and the status flags), while the ring pins carry five nets of a 40 ns clock
with an 18 ns budget each way, which had 18 ns of slack with the ring node
2.2 mm from the pins. Moved to the west edge, the configuration would put
about 3 mm between it and sequencer channel 2. The merge already lies beside
the AXI4-Stream pins. The column above the west pins is held to 30 % of
placement density, because it carries ``u_lane0``'s and ``u_lane3``'s nets
and has no tracks to spare for the merge.

A net that reaches several lanes, the configuration bus, gets a buffer of its
own for each lane at the foot of that lane's column or channel, so that its
routes run along the strip and never across a lane.

``u_lane3``'s samples and results travel about 1.3 mm through the west
column. One transport stage in each direction stands at the middle of the
column, and the other lanes have the same number of stages, so the four lanes
stay in lockstep.

2.3 Pins
--------

The top's ports lie on two edges, as follows. The I/Q pins are listed from
west to east.

=====  ==========================================  ==================================================
Edge   Ports                                       Position
=====  ==========================================  ==================================================
south  ``iq3_*``                                   foot of the west column
south  ``iq0_*``                                   under the west end of ``u_lane0``
south  ``clk``, ``rst_n``                          at the channel between ``u_lane0`` and ``u_lane1``
south  ``iq1_*``                                   under the west end of ``u_lane1``
south  ``iq2_*``                                   under the west end of ``u_lane2``
south  ``scan_in[11:0]``, ``scan_out[11:0]``       under the west end of lane K, east of ``iqK_*``
west   ``scan_in[15:12]``, ``scan_out[15:12]``     beside the west end of ``u_lane3``
west   ``axis_*``, ``ring_*``                      south end, beside the output merge
west   ``scan_en``, ``scan_mode``                  south end, beside the output merge
west   ``scan_in[19:16]``, ``scan_out[19:16]``     south end, beside the output merge
=====  ==========================================  ==================================================

Scan ports of lane K carry bits 4K to 4K + 3 and sit beside the lane's own
pins, so that no chain input crosses an arm of the L.

2.4 Size
--------

The top's coordinates follow from the lane outline (``W`` = 1,466 um and
``H`` = 1,030 um, est.), the column width
``w_col`` = 100 um, the channel width ``c`` = 40 um, a margin ``m`` = 20 um at
the east and north edges and towards the keep-out, and the strip height
``h_strip``:

.. code-block:: text

   X          = w_col + 3 x W + 2 x c + m       = 100 + 4,398 + 80 + 20   = 4,598 um
   Y          = h_strip + 2 x H + c + m         = 200 + 2,060 + 40 + 20   = 2,320 um
   x(u_laneK) = w_col + K x (W + c), K = 0..2   = 100, 1,606, 3,112 um
   y(u_lane3) = h_strip + H + c                 = 1,270 um
   keep-out   from x = w_col + W + m = 1,586 um and y = h_strip + H + m = 1,250 um

The strip height is set from synthesis so that the merge region starts at
50 % or less, which leaves room for the clock tree, the hold buffers and the
repairs under the 60 % of DR-6:

.. code-block:: text

   h_strip >= A_region / (0.50 x 2,400 um)

The figures derived from synthesis replace the estimates above. They were
derived before the RTL freeze and are now fixed (Section 2.5). The merge, ring, configuration and reset logic take
236,128 um², which gives a strip of 53 rows plus one clear row and a margin,
207.90 um. With the lane die of 1,466.88 x 997.92 um the top is as follows.

.. code-block:: text

   X          = 100 + 3 x 1,466.88 + 2 x 40 + 20 = 4,600.64 um
   Y          = 207.90 + 2 x 997.92 + 40 + 20    = 2,263.74 um
   keep-out   x 1,586.88 to 4,600.64, y 1,225.82 to 2,263.74 um
   long arm   4,600.64 x 1,225.82 um (strip, three lanes, margin)
   short arm  1,586.88 x 1,037.92 um (column, u_lane3, channel)
   merge region density 0.491 at synthesis (limit 0.60)

2.5 Fixed outline
-----------------

The RTL is frozen, and with it both outlines. Sign-off holds each level's
die to them as goals. The last change before the freeze, the merge's 33rd
FIFO slot of design review I-1, shrank the merge region, so the derivation
of Section 2.4 would now give a strip of 200.34 um. The strip stays at
207.90 um. ``make lane-outline`` and ``make top-outline`` derive both
outlines again from synthesis and report any difference, and the floorplans
read only the committed outline files.

==========  =====================================  ==================================
Level       Die (um)                               Core (um)
==========  =====================================  ==================================
swt_lane    1,466.88 x 997.92                      1,465.92 x 990.36, 52.1 % at start
swt_top     4,600.64 x 2,263.74, L with the        4,599.68 x 2,256.18
            keep-out above
==========  =====================================  ==================================

3. Clock trees
==============

3.1 Lane
--------

The lane's tree hangs the banks' eight clock pins (``A_CLK`` and ``B_CLK`` of
four banks) 0.8 to 1.0 ns ahead of the lane's registers at the slow corner
(DR-9). The clock lead covers the banks' input hold, which is 1.04 ns on
``A_DIN`` and ``A_BM``:

.. code-block:: text

   t_lead >= t_hold + u_hold - t_cq
          =  1.04   + 0.05   - 0.36   (slow corner, ns)
          =  0.73 ns

``t_cq`` is the launching register's clock-to-output with early derate. At
the fast corner the clock lead shrinks to about 0.45 of its slow-corner value, so
hold there is checked and repaired with buffers on the write data and address
pins. The clock lead also shortens the setup window of the bank inputs, and the
local write registers beside each bank keep those paths short. On the read
path it adds to the slack (Section 6). The kit's fanout limit of 8 binds the
clusters and the root.

3.2 Top
-------

``clk`` enters on the south edge between ``u_lane0`` and ``u_lane1``. The top
has rows only in the strip, the column and the channels, so its clock runs
as a trunk through them. From a root at the ``clk`` pin, one branch runs
along the strip, and up the column or a channel where needed, to a tap in
each region of top logic (the west, middle and east strip and the column),
and one to a tap beside each lane's clock pin. The branches have a repeater
every 400 um. The tree builder makes the trees below the taps and the clock
gates only. Delay cells ahead of the early taps then balance each region's
mean register arrival against each lane's pin arrival plus the lane's own
insertion delay from its timing view, to within 0.25 ns at the slow corner.

Three steps follow on the built tree, because the tree builder balances
neither gated against free branches nor the leaves below one tap, and on the
first routed top the port registers' arrivals spread over 1.6 ns:

1. A clock net with more than 8 loads (the tree builder gives some roots 16)
   is split by position behind buffers of its driver's type.
2. A register more than 300 um from its leaf buffer gets a buffer beside it,
   which keeps the clock slew at the typical corner under 150 ps.
3. Every leaf net whose registers are on average more than 0.2 ns ahead of
   the latest lane gets a delay cell ahead of its driver, step by step.

The ``ring_clk`` tree reaches only the ring domain's registers in the south
strip.

4. Power grid
=============

4.1 Lane
--------

The lane's grid uses the layers below.

===========  ===========  ========================================================
Layer        Direction    Use
===========  ===========  ========================================================
Metal1       horizontal   rails along the cell rows
Metal5       horizontal   straps over the banks, joined to their vertical
                          Metal4 supply pins and to TopMetal1
TopMetal1    vertical     straps over the whole lane, which are its supply pins
===========  ===========  ========================================================

The banks' ``VDD`` and ``VDDARRAY`` pins are joined to the lane's ``VDD``,
and ``VSS`` to its ``VSS``.

4.2 Top
-------

The top adds its own grid as follows.

===========  ===========  ========================================================
Layer        Direction    Use
===========  ===========  ========================================================
Metal1       horizontal   rails along the cell rows of the top's regions
TopMetal1    vertical     straps over the top's own regions
TopMetal2    horizontal   straps across the whole L, joined to the lanes'
                          TopMetal1, fed at their ends on the outline
===========  ===========  ========================================================

The top is fed only where the SoC grid meets the TopMetal2 strap ends on the
outline. The long arm's straps are several times wider than the platform's
2.2 um, because they carry three lanes' current over 4,598 um.

4.3 IR drop
-----------

The static drop of 3 % per rail is divided between the levels, whose drops add.

==========  ========  ==================================================
Level       Share     Feed
==========  ========  ==================================================
lane        1.0 %     over its whole TopMetal1 grid
top         2.0 %     at the TopMetal2 strap ends
sum         3.0 %
==========  ========  ==================================================

A strap fed at both ends and loaded evenly drops most at mid-span:

.. code-block:: text

   dV = I x R / 8,   R = R_sheet x L / w

A long-arm strap of the platform's width (L = 4,598 um, about 30 ohm)
carrying 4.6 mA from the banks and clock pins gives 17 mV, or 1.45 % of
1.2 V, and about 1.9 % with all logic (DR-10). A strap ``k`` times wider drops
``k`` times less. The plan's estimate of the lane's own drop is about 0.1 %.
The two levels' worst drops are added for the check against 3 %.

5. Routing layers
=================

Both levels route signals on Metal1 to Metal5, as listed below.

=========  ===================  ==================================
Level      Signals              Power
=========  ===================  ==================================
lane       Metal1 to Metal5     Metal1, Metal5, TopMetal1
top        Metal1 to Metal5     Metal1, TopMetal1, TopMetal2
=========  ===================  ==================================

Because the banks block Metal1 to Metal4, lane signals cross a bank only on
Metal5, between its straps. A lane uses every signal layer over its outline,
so the top's signals run in the strip, the west column and the channels.

5.1 Layer parasitics of the flow
--------------------------------

The flow's repairs at global routing read each net's wire capacitance from
its layers. The platform gives Metal5 0.086 fF/um, and the top's long nets
run mostly on Metal5, so the repair saw them at about a third of the load
that sign-off extracted and left slews of up to 3.57 ns. A least-squares fit
of extracted capacitance against routed length per layer, over 9,886 nets of
the routed top (``make layer-rc-fit LEVEL=swt_top``, on the top of 3b80e3a
before its ECO and sign-off's typical-corner extraction of it), gives the
following values.

=======  ==================  ==================  ================
Layer    Platform (fF/um)    Fitted (fF/um)      Flow uses
=======  ==================  ==================  ================
Metal2   0.169               0.160               platform
Metal3   0.183               0.188               platform
Metal4   0.166               0.162               platform
Metal5   0.086               0.192               0.192
=======  ==================  ==================  ================

The top's flow takes Metal5 at the fitted value (flow/lib/parasitics.tcl) and
keeps 15 % of slew and load in hand, because the slow corner's extraction
reads 12 % above the typical one. The same fit on the lane gives 0.138 fF/um
on Metal5 and 0.118 fF/um on Metal4, closer to the platform on balance, and
the lane keeps the platform's values.

6. Timing budgets
=================

Every budget below is at the slow corner against the 7.5 ns ``clk`` period
or the 40 ns ``ring_clk`` period, less 225 ps of setup uncertainty. Port
budgets count from the mean clock arrival at the port registers.

=====================================  ========================================  ====================================
Path                                   Budget (ns)                               Plan
=====================================  ========================================  ====================================
bank clock pin to read register        7.5 - 0.225 = 7.275                       5.32 clock-to-output + 0.27 derate
                                                                                 + 0.1 wire + 0.15 setup = 5.84
I/Q pins to the input registers        7.5 - 3.0 - 0.225 = 4.275                 registers at the south edge
``axis_*``, ``scan_out``,              7.5 - 3.75 - 0.225 = 3.525                registers at the west edge
``axis_tready`` to output register
ring ports                             40 - 18 - 0.225 = 21.775                  registers at the pins
axial kernel loop                      7.275                                     one 20-bit two-input add
CORDIC stage                           7.275                                     two iterations, about 5 (est.)
=====================================  ========================================  ====================================

The read path leaves about 1.4 ns with balanced clocks and about 2.2 ns with
the bank clock lead of Section 3.1. The bank mux follows in the next cycle.

6.1 Lane port budgets
---------------------

Every lane port is register to port or port to register, and the register at
the other end is a transport register of the top. A port path therefore
shares one cycle between the two levels, 7.5 - 0.225 = 7.275 ns. The lane's
SDC gives the top 4.0 ns of it on every input and output in ``func``, which
covers the top register's clock-to-output and a buffered route of up to
about 2 mm, and leaves the lane 3.275 ns from the port to its first register
or from its last register to the port. In ``shift`` the lane's budget is
16 ns each way of the 40 ns period. The top's timing views of the lane carry
the lane's share, so the top's own paths to and from a lane are timed with
it.
