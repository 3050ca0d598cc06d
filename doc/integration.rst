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
in the Lighter-SWT specification, section 2.2.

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

The outline, the regions and the pin positions are given in the floorplan and
clocking plan, section 2. The I/Q pins lie on the south edge in the order
``iq3``, ``iq0``, ``iq1``, ``iq2`` from west to east, facing the beamformer,
which abuts the block. ``clk`` and ``rst_n`` enter on the south edge between
``u_lane0`` and ``u_lane1``. The AXI4-Stream and ring pins, ``scan_en``,
``scan_mode`` and the top's own scan chains (bits 19 to 16) lie at the south
end of the west edge. Each lane's four chains (bits 4K + 3 to 4K) come out
beside that lane: on the south edge east of ``iqK_*`` for lanes 0 to 2, and on
the west edge beside ``u_lane3`` for lane 3.

The memory controller's area in the northeast of the bounding box is outside
the block and holds none of its cells, routes or power straps on any layer.

7. Power
========

The block has one supply, ``VDD``, and one ground, ``VSS``. It is fed at the
ends of its horizontal TopMetal2 straps on the outline, where the SoC grid
must join it, and not at other points of the straps. The block's static drop
of 3 % per rail counts from these feeds, so the SoC grid must hold its own
drop up to them. The split of the drop between the lane and the top is given
in the floorplan and clocking plan, section 4.3.

8. Timing views
===============

The block's Liberty views model ``swt_top`` at each corner of the kit
(``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``). The kit
characterizes the banks' fast view at -55 °C, and that view stands in at the
fast corner. The lane's own views, by which the top is timed, are written one
corner per session, because a session with several corners loaded gives every
view the slow corner's clock-to-output. They are written from a
constraint set without a driving cell on the clock port, so that the cell is
not counted into every arc.

The port budgets of the interface specification, section 1, count from the
mean clock arrival at the port registers. The top's clock tree is balanced to
the lanes' insertion delay. For flat timing across both levels, each level's
netlist and parasitics are read, the lane's under each lane instance.

9. Scan
=======

Every flip-flop is on one of 20 scan chains, assigned as follows.

=================================  ====================  ==============
``scan_in`` and ``scan_out`` bits  Chains                Clock
=================================  ====================  ==============
``4K+3`` to ``4K``                 ``u_laneK``           ``clk``
18 to 16                           top core domain       ``clk``
19                                 ring domain           ``ring_clk``
=================================  ====================  ==============

In shift, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 25 MHz.
``scan_mode`` bypasses the reset synchronizers, so ``rst_n`` and
``ring_rst_n`` reach the flip-flops directly and must be held high while the
chains shift. ``scan_en`` opens every clock gate and holds the banks
disabled. The banks' BIST ports are tied off, so the block offers no memory
test access. In ``func`` both ``scan_en`` and ``scan_mode`` must be 0.

10. Hand-off views
==================

The views below are built by ``make handoff`` from the signed-off levels and
their sign-off runs: the lane after its ECO and the top after its second ECO
round (``TOP_VARIANT=eco2``). The timing views are written one corner per
session from sign-off's parasitics.

===========  ==========================  ==========================================
View         Level                       Content
===========  ==========================  ==========================================
GDS          ``swt_top``, ``swt_lane``   layout, the top with its four lanes
LEF          ``swt_top``                 abstract for SoC placement and routing
Liberty      ``swt_top``                 timing model, one per corner
netlist      ``swt_top``, ``swt_lane``   Verilog of the routed design
SPEF         ``swt_top``, ``swt_lane``   extracted parasitics, one per corner
SDC          ``swt_top``                 constraints, one set per mode
===========  ==========================  ==========================================
