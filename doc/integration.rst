.. ----------------------------------------------------------------------------
.. integration.rst  Notes for integrating Lighter-SWT in the SoC
.. ----------------------------------------------------------------------------

================================
Lighter-SWT integration notes
================================

1. Block
========

Lighter-SWT is a hard block of the SoC. It takes four lanes of beamformed I/Q
from the receive beamformer, one sample per lane per ``clk`` cycle, and sends
one 64-bit AXI4-Stream beat per pixel to the frame-buffer DMA. It is
configured and read over the SoC's register ring, on which it is one node.
The block is an L-shaped macro around the memory controller, with the I/Q
pins on its south edge and the stream and ring pins on its west edge. Its
outline is fixed at 4,600.64 x 2,263.74 um, with the memory controller's
keep-out from x = 1,586.88 um and y = 1,225.82 um to the north-east corner.
Each lane's scan pins stand beside that lane.

2. Clocks
=========

The block uses two clocks, which are asynchronous to each other.

=============  ====================  ==========  ============================================
Clock          ``func``              ``shift``   Relation
=============  ====================  ==========  ============================================
``clk``        133.33 MHz (7.5 ns)   25 MHz      four times the 33.33 MHz ADC clock
``ring_clk``   25 MHz (40 ns)        25 MHz      asynchronous to ``clk``
=============  ====================  ==========  ============================================

No phase relation between ``clk`` and the ADC clock is used inside the block.
The I/Q buses and the AXI4-Stream are timed on ``clk``, so the beamformer and
the DMA must launch and capture them on ``clk`` and not on the ADC clock. The
ring ports are timed on ``ring_clk``.

3. Resets
=========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously and released through a synchronizer of
their own domain, so the domain's clock must run for the release to take
effect. The two resets need no order, and either can be applied alone. The
first edge at which a domain accepts a transfer after its reset rises is given
in the Lighter-SWT specification, section 2.2. Each domain sees the other
domain's reset two edges of its own clock after the assertion, through
stages that catch a reset of any width and are not bypassed in scan mode
(specification, section 8.2).

The defaults of the core configuration are legal, so the block tracks the
first frame after a core reset without any ring access. A reset of one
domain alone has the following effect at the block's ports.

===============  =========================================================  ==========================================================
Reset            Ports of the reset domain                                  Other domain
===============  =========================================================  ==========================================================
``rst_n``        I/Q samples are ignored, ``axis_tvalid`` falls at once,    the ring keeps running, a pending commit is dropped with
                 and the FIFO's backlog is lost                             ``COMMIT_DROPPED``, and a write to ``COMMIT`` is refused
                                                                            with ``ERROR``
``ring_rst_n``   the node neither takes nor forwards a frame, and a frame   the core keeps tracking with its configuration, and a
                 in progress is lost                                        pending commit is dropped
===============  =========================================================  ==========================================================

While the block's ring domain is in reset, the daisy chain is broken at this
node, so frames for other nodes are lost too. After a ring reset the shadow
registers hold their defaults and not the configuration in use, which is
read from the ``ACT_`` registers. The bank contents survive both resets, and
the first frame after a core reset is a tracking start.

4. Streams
==========

4.1 I/Q input
-------------

The four I/Q buses have no back-pressure, and the block never stalls the
beamformer. The lanes must be sent in lockstep, with the same valid, frame and
line markers on every lane in each cycle. Valid must stay high inside a line.
A departure from these rules sets a status bit (interface specification,
section 4.2), and its handling is given in the Lighter-SWT specification,
section 6.3.

4.2 AXI4-Stream output
----------------------

The block is an AXI4-Stream master with ``axis_tdata`` (64 bits),
``axis_tvalid``, ``axis_tready``, ``axis_tuser`` and ``axis_tlast``. It has no
TKEEP, TSTRB, TID or TDEST, so every beat carries eight bytes. The beat format
and the latency are given in the Lighter-SWT specification, section 7.

Because the input cannot be stalled, a beat that cannot leave is held in a
FIFO of 32 beats. Every cycle in which ``axis_tready`` is low while beats
arrive adds one beat of backlog, and the backlog drains only in the cycles in
which no beat arrives. The 33rd beat of backlog is dropped and sets
``FIFO_OVERFLOW``. The DMA must therefore hold ``axis_tready`` low only for
as many cycles as the input's gaps can drain, so that the backlog never
exceeds 32 beats. Each beat of backlog delays every later beat by one cycle.
The occupancy and its high-water mark can be read in the ``FIFO`` register.

5. Register ring
================

The block holds one ring node. ``ring_in_data`` and ``ring_in_frame`` connect
to the previous node's outputs, and ``ring_out_data`` and ``ring_out_frame``
to the next node's inputs. A frame is addressed by its ``HOP`` field: each node
that passes a frame on decrements ``HOP``, and the node that receives it with
``HOP`` at 0 executes it and sets ``ACK``. Acknowledged frames pass every
further node unchanged back to the ring master. The block's node delays a
frame by 28 ``ring_clk`` cycles from its first bit in to its first bit out.
The frame format, the node's rules and the register map are given in the
interface specification, sections 3 and 4.

A configuration is written to the shadow registers and applied by a write to
``COMMIT``. The commit takes effect at a frame start (Lighter-SWT
specification, section 8.1), so it completes only while frames arrive, and
``PENDING`` stays set in the meantime.

6. Outline, pins and keep-out
=============================

The block is hardened in two levels, whose outlines are fixed, as follows.

============  ===================================  ==============================================
Level         Outline (um)                         Placed
============  ===================================  ==============================================
``swt_top``   L in a 4,600.64 x 2,263.74 box       in the SoC, origin at the south-west corner
``swt_lane``  1,466.88 x 997.92 rectangle          four times in ``swt_top``, at R0
============  ===================================  ==============================================

The memory controller's keep-out runs from x = 1,586.88 um and
y = 1,225.82 um to the north-east corner of the box. It is outside the block
and holds none of its cells, routes or power straps on any layer, so the
long arm is 4,600.64 x 1,225.82 um and the short arm 1,586.88 x 1,037.92 um.
The lanes sit at (100.00, 207.90), (1,606.88, 207.90), (3,113.76, 207.90)
and (100.00, 1,245.82) um. The channels between the lanes are 40 um wide and
carry only the top's routes and buffers. The top's own logic sits in the
207.90 um strip along the south edge and the 100 um column along the west
edge.

The pins are placed as follows (floorplan and clocking plan, Section 2.3).

======================================  ======  =======  ==========================================
Pins                                    Edge    Layer    Position
======================================  ======  =======  ==========================================
``iq3_*``                               south   Metal2   x 5 to 95 um, under the west column
``iq0_*``, ``iq1_*``, ``iq2_*``         south   Metal2   under the west end of each lane, 200 um
``clk``, ``rst_n``                      south   Metal2   between ``u_lane0`` and ``u_lane1``
scan pins of lanes 0 to 2               south   Metal2   east of that lane's I/Q pins
scan pins of lane 3                     west    Metal3   beside ``u_lane3``
``axis_*``, ``ring_*``, ``scan_en``,    west    Metal3   y 5 to 203 um, the south end of the edge
``scan_mode``, the top's scan pins
======================================  ======  =======  ==========================================

The I/Q pins face the beamformer, which abuts the south edge. Signals route
on Metal2 to Metal5 in both levels; the lanes' supply pins are TopMetal1
straps, and the top adds TopMetal2.

7. Power
========

The block has one supply, ``VDD``, and one ground, ``VSS``, at 1.2 V
nominal. It is fed at the ends of its horizontal TopMetal2 straps on the
outline, where the SoC grid must join it, and at no other point of the
straps. The static drop limit of 3 % per rail counts from these feeds, so
the SoC grid must hold its own drop up to them. The limit is shared between
the levels, whose drops add, as below; the measured drops come from the
sign-off of ``make signoff`` at c03f504 with the top workload's activity
at the typical corner.

==========  ========  =====================================  ==========================
Level       Share     Feed                                   Measured (VDD, VSS)
==========  ========  =====================================  ==========================
lane        1.0 %     over its whole TopMetal1 grid          0.20 %, 0.23 %
top         2.0 %     at the TopMetal2 strap ends            1.01 %, 0.98 %
sum         3.0 %                                            1.21 %, 1.21 %
==========  ========  =====================================  ==========================

The block draws 386.9 mW at the typical corner with the top workload (sign-off
``power``, four lanes included).

8. Clocks at the ports and timing views
=======================================

Port budgets (interface specification, Section 1) count from the mean clock
arrival at the port registers. The clock figures of the sign-off at
c03f504 are as follows. The lane's equal those of release 1.0.1. Insertion
is the mean arrival at the port registers at the slow corner, and skew is
sign-off's clock skew figure of the level.

==========  ===================  ==============  =====================
Level       Insertion, slow      Skew            Port register skew
==========  ===================  ==============  =====================
lane        2.14 ns              0.33 ns         0.196 ns
top         3.68 ns              0.94 ns         0.413 ns
==========  ===================  ==============  =====================

The top's tree is balanced to the lanes' insertion delay from their timing
views. The block's Liberty views model each level at each corner of the kit
(``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``). The kit
characterizes the banks' fast view at -55 °C, and that view stands in at the
fast corner. Every view is written in a session of its own, because a session
with several corners loaded gives every view the slow corner's
clock-to-output, and from constraints without input driving cells, which
would be counted into every arc. For flat timing across both levels, each
level's netlist and parasitics are read, the lane's under each lane instance.

9. Reset and test modes
=======================

Every flip-flop is on one of 20 scan chains, assigned as follows; the lengths
are those of the scan flush of the netlists of ``make signoff`` at c03f504.

=================================  ====================  ==============  ==============
``scan_in`` and ``scan_out`` bits  Chains                Clock           Length
=================================  ====================  ==============  ==============
``4K+3`` to ``4K``                 ``u_laneK``           ``clk``         946 each
18 to 16                           top core domain       ``clk``         1,192 each
19                                 ring domain           ``ring_clk``    236
=================================  ====================  ==============  ==============

The test ports are held as follows in each mode.

==============  ============  ============  ====================================================
Port            ``func``      ``shift``     Effect
==============  ============  ============  ====================================================
``scan_mode``   0             1             bypasses both domains' own reset synchronizers
``scan_en``     0             1             shifts the chains, opens every clock gate and
                                            holds the banks disabled
``rst_n``       as needed     1             reaches every core flip-flop directly in ``shift``
``ring_rst_n``  as needed     1             reaches every ring flip-flop directly in ``shift``
==============  ============  ============  ====================================================

In shift both clocks run at 25 MHz. Capture is with ``scan_en`` at 0 and
``scan_mode`` at 1; it was not timed as a mode of its own. The resets must not
change while the chains shift, because the bypass carries them straight to
the flip-flops.

10. Banks
=========

Each lane holds four RM_IHPSG13_2P_256x32_c2_bm_bist banks, sixteen in all.
Their pins that the design does not use are tied as below.

================================  ==========  ================================================
Pins                              Tied to     Reason
================================  ==========  ================================================
``A_DLY``, ``B_DLY``              1           as the bank's datasheet asks
``A_BM``                          all ones    every write writes the whole word
``A_REN``, ``B_WEN``              0           port A only writes and port B only reads
``B_DIN``, ``B_BM``               0           port B never writes
``A_BIST_*``, ``B_BIST_*``        0           no memory test access
``A_DOUT``                        open        port A never reads
================================  ==========  ================================================

The block offers no memory BIST or repair. The banks' timing rests on the
kit's Liberty views at each corner as given, so it is an estimate to the
degree that those views are.

11. Fill, density and antennas
==============================

The rows of both levels are filled with the kit's filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``) and carry no decap cells, since
those break rule M1.b of the kit's deck. Each level's GDS also carries
metal and active fill in its own top cell, drawn by ``flow/lib/fill.py``
with the kit's filler sizes, spaces and keep-outs, which it reads from the
kit's rule values. The kit's own filler script fills only inside a seal
ring, which a block does not have. The fill layers are listed below.

=============  ==============================================  ==========================================
Level          Fill layers                                     Kept free of fill
=============  ==============================================  ==========================================
``swt_lane``   Activ, GatPoly, Metal1 to Metal5, TopMetal1     the banks, TopMetal2 (the top's grid)
``swt_top``    Activ, GatPoly, Metal1 to Metal5, TopMetal1,    the lanes, which carry their own fill, and
               TopMetal2                                       the memory controller's keep-out
=============  ==============================================  ==========================================

Activ and GatPoly fill stays outside every cell. The lane's metal fill
stays inside the obstructions of its abstract, shrunk by the fill's space
to metal, so the 3.15 um bands that the abstract leaves open along the
lane's south and north edges are free for the parent's wires (the lane's
Metal1 to Metal5 fill starts 5.0 um inside its south edge). The top's GDS gives its
L-shaped outline on prBoundary (189/0), which the kit's density deck takes
as the block's area. The SoC must fill its own area around the block and in
the keep-out, and draw a prBoundary for its whole die, because the deck
would otherwise measure only the block's outline. The densities of the
release run are in the run record "Release 1.0.1 sign-off". The kit's
density deck marks two cases that the block cannot meet alone, and both
stand open in signoff/pending. The lane alone holds no TopMetal2, which the
top's straps give at 26 to 27 % over each lane. The deck also marks 800 um
windows across the keep-out's edges, whose share inside the outline it
reads itself above the minimum. Sign-off timing is read from the routed
databases, which hold no fill, so no reported slack includes the fill's
load. Extracted with its fill as a grounded net, which bounds the effect of
floating fill from above, the lane's signal nets gained 17.7 % capacitance
in total and its worst setup slack fell by 0.195 ns at nominal extraction,
while hold moved by 1 ps. The block's setup margin at sign-off (0.070 ns in
the lane) is smaller than that bound, so the SoC's timing with fill must be
judged with floating fill or with fill kept further from the nets.

Both abstracts give every signal pin, clock pins included, the antenna
figures of its net inside the level. The gate area is the sum over the input
pins that the net reaches, and the diffusion area the sum over its drivers
and ``sg13g2_antennanp`` diodes, both from the kit's LEF. Each figure is
stated on the pin's own layer (Metal3 on west edges, Metal2 on the top's
south edge), because the kit gives cell figures on the cell's pin layer.
In the top, every output port is driven by a buffer (``sg13g2_buf_1`` to
``sg13g2_buf_8``). Every input port drives one buffer or hold delay cell,
ten of them with an ``sg13g2_antennanp`` diode beside it, except
``scan_mode``, which drives eight gates. The SoC's router must check the
nets to the block's pins against the kit's antenna rules with these
figures. The largest figures per die edge of the release run's views are
listed below. The north and east edges of both levels carry no pins.

============  =====  ====  =============================  =====================================================
Level         Edge   Pins  Largest gate area (um2)        Largest diffusion area (um2)
============  =====  ====  =============================  =====================================================
``swt_lane``  west   91    3.0108 (``clk``)               2.0154 (``scan_in[0]``, ``scan_in[1]``)
``swt_top``   south  134   1.4508 (``clk``)               2.0154 (nine ``iq1_data`` inputs with a diode)
``swt_top``   west   92    3.848 (``scan_mode``)          2.8272 (seven outputs, ``axis_tdata[13]`` among them)
============  =====  ====  =============================  =====================================================

12. Hand-off views
==================

``make handoff`` builds the views below from the databases of ``make
signoff`` at c03f504: the lane after its ECO (flow variant ``eco``) and the top
after its second ECO round (``eco2``). Netlists and SPEF are sign-off's own,
timing views are written one level and corner a session, and SDC one mode a
session. A session that reads a SPEF stops on any reader warning. ``make
check-views`` reads each view back in the tool that takes it and fails on
any error or warning, on any warning in the logs of the sessions that wrote
the views, and on a signal pin of an abstract without antenna figures.

=========  ==========================  ===============================  =======================================
View       Level                       Corner or mode                   Source
=========  ==========================  ===============================  =======================================
GDS        ``swt_top``, ``swt_lane``   all                              routed database with fill, the top with its lanes
LEF        ``swt_top``, ``swt_lane``   all                              abstract with antenna figures, the top's cut to its L
Liberty    ``swt_top``, ``swt_lane``   slow, typ, fast                  routed database with sign-off's SPEF
netlist    ``swt_top``, ``swt_lane``   all                              sign-off's layout netlist
SPEF       ``swt_top``, ``swt_lane``   slow, typ, fast                  sign-off's extraction
SDC        ``swt_top``, ``swt_lane``   ``func``, ``shift``              project SDC as read in that mode
=========  ==========================  ===============================  =======================================

The top's abstract keeps the bounding box of the L as its ``SIZE`` and gives
the L itself as two rectangles on the ``OVERLAP`` layer, the long and the
short arm of Section 6. Its obstructions, written over the occupied layers
by OpenROAD's ``write_abstract_lef``, are cut to the L, so the keep-out holds
no obstruction or pin shape on any layer. ``make check-views`` takes the L
from the top's routed database and fails unless the ``OVERLAP`` rectangles
cover exactly that L and every other shape of the abstract lies inside it.
OpenROAD's detailed placement reads the ``OVERLAP`` rectangles and places
cells in the keep-out, but its ``check_placement`` then reports the block in
its padding check (DPL-0011). A tool that ignores the ``OVERLAP`` layer takes
the whole ``SIZE`` box as the block.

Every view of ``swt_top`` differs from release 1.0.1's and from those of
revision 1.2, since the top was laid out again with revision 1.3 of its RTL.
A chip that took either replaces all six views of ``swt_top``. The ports and
the abstract's outline are unchanged. The
views of ``swt_lane`` are built from the same RTL, flow and scripts as
release 1.0.1's, and the lane's sign-off figures are equal to the last digit.

13. What was not checked
========================

* The kit's density deck on each level alone, which stands open as
  described in Section 11.
* The fill's effect on timing with floating fill. Only a bound with the fill
  grounded was extracted, on the lane (Section 11).
* Antenna rules across the block's pins in the SoC, where the nets end.
* The capture mode of scan (``scan_en`` 0, ``scan_mode`` 1) as a timing mode.
* The top's DRC deck and LVS read the lanes as black boxes; the lane's own
  run without the density rules (``signoff/swt_lane_macro.toml``) checks
  the lane's layout, and the top's deck the spacing of its own shapes to
  the lane's.
* The kit's extra rule decks on the top, which its sign-off leaves out as a
  release run does above 10,000 cells.
* The banks' behaviour beyond their Liberty and simulation models.
