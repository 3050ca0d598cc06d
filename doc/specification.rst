.. ----------------------------------------------------------------------------
.. specification.rst  Lighter-SWT functional and timing specification
.. ----------------------------------------------------------------------------

=====================================
Lighter-SWT specification
=====================================

1. Overview
===========

Lighter-SWT estimates shear-wave displacement from four streams of beamformed
12-bit I/Q samples. Each stream feeds one lane, and each lane tracks up to 512
pixels of a tracking region. For every pixel and frame the lane forms lag-one
complex products in slow time and in depth, sums them over an axial window and
over two frame pairs, takes both phases by CORDIC, corrects the slow-time phase
by the axial mean-frequency estimate and adds the result to the pixel's
cumulative displacement. The four lanes run in lockstep, and the output merge
sends one 64-bit AXI4-Stream beat per pixel that carries the four lanes'
displacements. A register ring on its own clock holds the configuration and
reads the status.

The design has two levels. ``swt_lane`` is a hardened partition placed four
times (``u_lane0`` to ``u_lane3``). ``swt_top`` holds the input distribution,
the tracking-region sequencer, the output merge, the register ring, the reset
synchronizers and the four lanes. Each lane keeps its pixel state in four
two-port 256x32 banks (``RM_IHPSG13_2P_256x32_c2_bm_bist``), sixteen macros in
all. Throughput is four pixels per ``clk`` cycle.

The ports, the register map and the ring protocol are given in the
"Lighter-SWT interface specification". This document fixes the arithmetic, the
timing of every result and the behaviour around errors and resets.

1.1 Notation
------------

All data are two's complement unless stated otherwise. The following
operators are used in the arithmetic below.

===================  =========================================================
Operator             Meaning
===================  =========================================================
``a >>> k``          arithmetic shift right, rounding toward minus infinity
``rnd(a, k)``        ``(a + 2^(k-1)) >>> k``, rounding half up
``sat_n(a)``         ``a`` clamped to the range -2^(n-1) to 2^(n-1) - 1
``clamp(a, l, h)``   ``a`` clamped to the range ``l`` to ``h``
``conj_mul(a, b)``   ``a`` times the conjugate of ``b``, computed exactly:
                     real ``a.i*b.i + a.q*b.q``, imaginary ``a.q*b.i - a.i*b.q``
===================  =========================================================

All intermediate results are computed at full precision before each rounding
or saturation, so the results below are exact and a model can reproduce every
bit.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

Two clocks are used, and they are asynchronous to each other.

=============  ===========  ============  ========================================
Clock          ``func``     ``shift``     Domain
=============  ===========  ============  ========================================
``clk``        7.5 ns       40 ns         lanes, sequencer, merge, configuration copy
``ring_clk``   40 ns        40 ns         ring node, shadow registers, status copy
=============  ===========  ============  ========================================

``clk`` is four times the 33.33 MHz ADC clock, but no phase relation to the ADC
clock is used inside the block.

2.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each is asserted
asynchronously and released through a two-stage synchronizer of its own
domain. If a reset input rises between clock edges ``j - 1`` and ``j`` of its
domain, the domain leaves reset after edge ``j + 1``, and edge ``j + 2`` is the
first edge at which the domain accepts a transfer.

A core reset alone (``rst_n``) does the following:

* clears the lanes, the sequencer and the output merge, so ``axis_tvalid`` is
  low and every ``iqK_valid`` is ignored until the reset ends;
* returns the core configuration copy to its defaults (``ENABLE`` = 1,
  ``D`` = 64, ``L`` = 8, ``RECIP`` = 0x1000, ``GAIN`` = 8), which form a legal
  configuration, so the first frame after the reset is tracked with them;
* clears the sticky status bits and the counters of the core domain;
* drops a pending commit, which sets ``COMMIT_DROPPED`` in the ring domain.

The first frame after a core reset is a tracking start. A ring reset alone
(``ring_rst_n``) returns the shadow registers to their defaults, clears
``PENDING`` and the ring domain's status copy, and stops the ring node, which
then neither takes nor forwards a frame. It leaves the core configuration copy
and the lanes as they are. A commit that is pending at a ring reset is dropped,
and the core domain sets ``COMMIT_DROPPED``. The bank contents are not cleared
by either reset.

2.3 Modes
---------

The block runs in the modes below.

=========  ============  ==============  =====================================
Mode       ``scan_en``   ``scan_mode``   Use
=========  ============  ==============  =====================================
``func``   0             0               normal operation
``shift``  1             1               every scan chain shifts at 25 MHz
=========  ============  ==============  =====================================

With ``scan_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` reach the flip-flops directly. The stages through which each
domain sees the other domain's reset (Section 8.2) are not bypassed. With ``scan_en`` at 1 every clock
gate is open and the banks are disabled (``MEN`` low).

3. Tracking region
==================

A tracking region has ``D`` depth samples per line and ``L`` lines per frame,
so each lane tracks ``N = D x L`` pixels. A configuration is legal when
``8 <= D <= 512``, ``L >= 1`` and ``28 <= N <= 512``. The pixel address of
sample ``d`` of line ``l`` is ``p = l x D + d``, so pixels are numbered in the
order in which they arrive.

The beamformer sends one sample per lane per cycle. ``iqK_sof`` marks the first
sample of a frame and ``iqK_sol`` the first sample of each line, so a frame's
first sample carries both. Valid is continuous inside a line. Gaps are allowed
between lines and between frames, and lines and frames can also follow each
other with no gap.

A tracking session starts with a frame whose history is 0 (a tracking start)
and continues with frames whose history is 1 and then 2. The history travels
with every sample (``seq_hist``).

================  ==================================================================
History           Meaning
================  ==================================================================
0                 first frame of a session: no previous frame, state is initialised
1                 second frame: previous I/Q present, no stored slow-time sum
2                 later frames: previous I/Q and stored slow-time sum present
================  ==================================================================

The next frame is a tracking start after any of the following:

* a core reset;
* a commit that is applied with ``RESTART`` set, or that changes ``D`` or ``L``,
  or that sets ``ENABLE`` from 0 to 1, in which case the frame that applies
  the commit is the tracking start;
* a short frame, in which case the frame that cuts it short is the tracking
  start;
* a marker error or a gap inside a line (Section 6.3).

4. Lane arithmetic
==================

4.1 Pixel state
---------------

Each pixel has one 64-bit state word, written once per frame and read at the
pixel's next visit.

=======  ======================================================  ========
Bits     Field                                                   Format
=======  ======================================================  ========
63:52    previous frame's I                                      s12
51:40    previous frame's Q                                      s12
39:28    previous slow-time window sum, real part, rounded       s12
27:16    previous slow-time window sum, imaginary part, rounded  s12
15:0     cumulative displacement                                 s16
=======  ======================================================  ========

4.2 Lag-one products
--------------------

Let ``x(d)`` be this frame's sample of pixel ``d`` of a line (I in bits 23:12,
Q in bits 11:0 of ``in_data``), and ``y(d)`` the previous frame's I/Q of the
same pixel, read from the state word. Inside a line, ``x(d - 1)`` and
``y(d - 1)`` belong to the line's previous pixel. The lane forms the slow-time
product and the sum of the two depth products:

.. code-block:: text

   S(d)  = conj_mul(x(d), y(d))                                  25-bit components
   A(d)  = conj_mul(x(d), x(d-1)) + conj_mul(y(d), y(d-1))       26-bit components
   A(d)  = 0 at the first pixel of a line (d = 0)
   pS(d) = sat_17(rnd(S(d), 7))                                  per component
   pA(d) = sat_17(rnd(A(d), 8))                                  per component

The saturation matters only at negative full scale (for example
``x = y = -2048 - 2048j`` gives ``S = 2^23``, which rounds to 65,536 and is
held at 65,535).

4.3 Axial window sums
---------------------

Both product streams are summed over the eight-sample axial window from
``d - 4`` to ``d + 3``. Products outside the line count as zero, so the window
of a pixel near a line's ends is shorter:

.. code-block:: text

   WS(d) = sum of pS(k) for k = max(0, d-4) .. min(D-1, d+3)      20-bit components
   WA(d) = sum of pA(k) for k = max(0, d-4) .. min(D-1, d+3)      20-bit components

The sums cannot overflow 20 bits. The window never reaches into a neighbouring
line, however the lines follow each other.

4.4 Frame pairs and phases
--------------------------

The slow-time sum of this frame pair is stored, rounded to 12 bits per
component, and added to the next frame's sum, so that both frame pairs count:

.. code-block:: text

   sigma(d) = sat_12(rnd(WS(d), 8))                                 stored, per component
   TS(d)    = WS(d) + (stored sigma << 8)   when the history is 2   21-bit components
   TS(d)    = WS(d)                         when the history is 1
   TA(d)    = WA(d)

The depth sum ``WA`` already holds the two frames ``n`` and ``n - 1``. The
phases are taken by CORDIC vectoring from the scaled sums:

.. code-block:: text

   phi_s = cordic(TS.re >>> 5, TS.im >>> 5)
   phi_a = cordic(TA.re >>> 4, TA.im >>> 4)

4.5 CORDIC
----------

``cordic(x, y)`` takes two signed 16-bit inputs and returns the angle of
``x + jy`` as a signed 16-bit value in which 2^15 stands for pi. ``X`` and
``Y`` are 20 bits wide and ``Z`` is 16 bits wide and wraps modulo 2^16.

.. code-block:: text

   X = x << 2,  Y = y << 2
   if X < 0:  X = -X,  Y = -Y,  Z = 0x8000
   else:      Z = 0
   for i = 0 .. CORDIC_ITER-1:
       if Y >= 0:  X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + alpha(i)
       else:       X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - alpha(i)
   result = Z

The three updates of one iteration use the values from before that iteration.
``CORDIC_ITER`` is a parameter of ``swt_lane`` between 8 and 12. The angle
table is ``alpha(i) = round(2^15 / pi x atan(2^-i))``:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
i      0      1      2      3      4      5      6      7      8      9      10     11
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
alpha  8192   4836   2555   1297   651    326    163    81     41     20     10     5
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

A zero input (``x = y = 0``) has no angle, and the result is then 0. The
iterations alone would give the sum of the table's entries, about 100 degrees,
which would add a false increment at every pixel of a silent region.

4.6 Frequency correction
------------------------

The slow-time phase is divided by the mean frequency, which is the
demodulation frequency plus the axial phase term. ``RECIP`` (unsigned 16 bits)
is 2^24 divided by the demodulation frequency in angle units per sample, and
``GAIN`` (0 to 15) is the number of fraction bits of the displacement. The
division uses the first-order expansion about the demodulation frequency:

.. code-block:: text

   u   = sat_17((phi_a * RECIP) >>> 8)
   m   = clamp(RECIP - ((RECIP * u) >>> 16), 0, 65535)
   v   = (phi_s * m) >>> (24 - GAIN)
   inc = sat_16(v)

``inc`` is the incremental displacement in axial samples, with ``GAIN``
fraction bits. Because ``phi_s`` is a principal value, so is ``inc``.

4.7 Integration and write-back
------------------------------

The cumulative displacement accumulates without wrapping and is held at the
ends of its range:

.. code-block:: text

   disp' = sat_16(disp + inc)
   sat   = (disp + inc) outside -32768 .. 32767

The state word written back and the result sent on depend on the history.

=========  =====================================================  ==============
History    State word written                                     ``out_disp``
=========  =====================================================  ==============
0          ``{x.i, x.q, 12'b0, 12'b0, 16'b0}``                    0
1, 2       ``{x.i, x.q, sigma.re, sigma.im, disp'}``              ``disp'``
=========  =====================================================  ==============

A frame with history 1 reads the zero displacement written by its tracking
start, so a second session starts again from zero. ``sts_sat`` is high with a
result whose sum was held, and only for histories 1 and 2.

5. Lane timing
==============

5.1 Schedule
------------

The lane is timed in cycles, so every result and every write-back leaves at a
fixed cycle after its input. Edges are counted from the edge at which the
banks take the read address (edge 0). A sample is taken by the lane's input
registers at edge -1. With ``S = ceil(CORDIC_ITER / 2)`` CORDIC stages the
schedule is as follows.

=============================  ======================================================
Edge                           Stage
=============================  ======================================================
-1                             input registers (``in_``, ``seq_``)
0                              read address into port B of both banks of the depth half
1                              read registers
2                              bank mux, state register
3 to 4                         lag-one products, two stages
5 to 7                         product delay (the window's entering products arrive)
8                              entering minus leaving product, side sum of a line's first three products
9                              window sums
10                             frame-pair add, scaling to the CORDIC width
11                             CORDIC quadrant fold
12 to 11 + S                   CORDIC iterations, two per stage
12 + S to 15 + S               frequency correction, four stages
16 + S                         integrator, output registers and local write registers beside each bank
17 + S                         write into port A
=============================  ======================================================

``CORDIC_ITER`` is 8 (``S`` = 4), the smallest legal value, chosen after
trial synthesis (Section 5.5). A sample taken at edge ``k`` then gives its
result on ``out_`` after edge ``k + 21`` and is written back at edge
``k + 22``, which is edge 21 of the bank count. The lane latency is
``17 + S`` cycles from ``in_`` to ``out_``. The write-back comes ``17 + S``
cycles after the read, at most 23 with ``CORDIC_ITER`` = 12, against the bound
of 28.

5.2 State read and write of one pixel
-------------------------------------

A pixel's read and its write-back are 21 cycles apart (``CORDIC_ITER`` = 8).
A legal region has at least 28 pixels, so the next read of a pixel comes at
least 28 cycles after its previous read and at least seven cycles after its
write-back. The banks therefore always hold the new state when it is read,
and no forwarding is needed. A read and a write of one bank address in the
same cycle cannot occur in a legal frame sequence. A frame shorter than ``N``
ends early, and the next frame is a tracking start, whose reads are not used.
The lane carries an assertion that every write-back comes within 28 cycles of
its read.

5.3 Window sums in the pipeline
-------------------------------

The kernel stages advance every cycle, bubbles included, so the last windows
of a line complete during a gap. The window of pixel ``d`` is formed by the
recurrence ``W(d) = W(d - 1) + p(d + 3) - p(d - 5)``, since the window of
``d - 1`` covers ``d - 5`` to ``d + 2``. The difference of the entering and the
leaving product is registered in the stage before the loop, so the loop itself
is one 20-bit two-input add per component. The entering product is zero for
the last three pixels of a line (``seq_tail``), and the leaving product is zero
for the first five, so the product delay holds eight products behind the
entering one. At a line's first pixel the loop does not use its own value: it
loads a side sum of the line's first three products plus the entering product
``p(3)``. The previous line's last windows
are still being completed when the new line's products enter, and this keeps
the two lines apart with no gap between them.

5.4 Configuration that follows the data
---------------------------------------

``RECIP`` and ``GAIN`` reach the lane on ``cfg_recip`` and ``cfg_gain``. The
lane's input registers take them with each frame-start sample (``in_valid``
and ``seq_sof`` high) and ignore them otherwise. Every later stage that uses a
field keeps its own copy, which it takes from the input copy when the
frame-start pixel reaches that stage. Every pixel of a frame is therefore
processed with one configuration, while pixels of the previous frame that are
still in the pipeline keep the previous one. This holds when the next frame
start comes at least ``16 + S`` cycles later, which every legal frame ensures
(``N >= 28``). In a shorter frame some pixels can be processed with the next
frame's configuration, and their results are not specified. The top changes
the ``cfg_`` ports at the edge at which the sequencer register takes the
frame-start sample that applies a commit, three cycles before the lane takes
that sample.

5.5 Size and ``CORDIC_ITER``
----------------------------

``CORDIC_ITER`` moves the lane's size most, and does not change throughput.
The trial synthesis of the lane at each end of its range and at the planned
value gave the following cell counts (run record "Trial synthesis and
``CORDIC_ITER``").

===============  ===========  ============  =========  ============
``CORDIC_ITER``  Logic cells  ABC buffers   Flops      Clock gates
===============  ===========  ============  =========  ============
8                35,157       9,276         3,784      34
10               37,932       10,024        3,971      35
12               40,743       40,151        4,158      36
===============  ===========  ============  =========  ============

All three are about twice the estimate of 18,000 cells per lane, mainly
because the twelve 12 x 12 multipliers of the products and the three
multiplies of the correction are larger than planned. ``CORDIC_ITER`` = 8
comes nearest the estimate, so it is used. The residual angle error of eight
iterations is below atan(2^-7), about 0.45 degrees.

6. Input distribution and sequencer
===================================

6.1 Input path
--------------

Each lane's samples are taken by input registers at the pins, then by the
sequencer register, and then by two transport stages. Every lane has the same
number of stages, so the four lanes stay in lockstep. A sample taken at the pins
at edge ``c`` reaches the lane's input registers at edge ``c + 4``.

6.2 Pixel position and flags
----------------------------

The sequencer has one channel per lane, and each channel follows the markers of
its own lane. With the configuration of the current frame, each accepted
sample gets the following.

=================  ===========================================================
Lane input         Value
=================  ===========================================================
``seq_addr``       pixel address ``p`` (0 at the frame's first sample, then +1)
``seq_sof``        ``p = 0``
``seq_sol``        ``d = 0``, where ``d = p mod D``
``seq_tail``       ``d >= D - 3``
``seq_last``       ``p = N - 1``
``seq_hist``       the frame's history (Section 3)
=================  ===========================================================

6.3 Marker and length checks
----------------------------

A sample with ``iqK_sof`` starts a frame. The sequencer checks each frame
against the configuration and acts as follows.

=========================================  ==========================================  =====================================
Case                                       Action                                      Status
=========================================  ==========================================  =====================================
frame start while the open frame has       the new frame is a tracking start           ``SHORT_FRAME``
fewer than ``N`` samples
sample after pixel ``N - 1``               dropped, not sent to the lane               ``LONG_FRAME``, ``DROPPED`` + 1
valid low inside a line (after a pixel     the next frame is a tracking start          ``LINE_GAP``, ``GAPS`` + 1 per gap
with ``d < D - 1`` and ``p < N - 1``)
``iqK_sol`` not equal to ``d = 0``         the next frame is a tracking start          ``MARKER``
valid sample with no frame open            ignored                                     none
any lane's valid, sof or sol differs       none                                        ``LOCKSTEP``
from lane 0's in the same cycle
=========================================  ==========================================  =====================================

Samples dropped after pixel ``N - 1`` are not checked for markers.

A gap counts once, however many cycles it lasts. ``SHORT_FRAME``,
``LONG_FRAME``, ``LINE_GAP`` and ``MARKER`` are set by the checks of every
lane's channel, while ``DROPPED`` and ``GAPS`` count the events of lane 0's
channel only, so a long frame on all four lanes adds one per dropped cycle. After a ``LOCKSTEP`` error the results of lanes 1 to 3
are not specified until the next tracking start. Samples of a frame with a
marker error or a gap inside a line are processed by their count, and their
results are sent, but their values are not specified. In a short frame the
windows of the last three samples reach past the frame's end, so their values
are not specified either. A frame start is a
sample with ``iqK_valid`` and ``iqK_sof`` high. With ``ENABLE`` at 0 every
sample is ignored and no check is made, ``LOCKSTEP`` included, and no frame is
open. The first frame after ``ENABLE`` is set again is a tracking start. Frame starts are still detected with ``ENABLE``
at 0, so a commit can be applied (Section 8.1). A frame start that applies
``ENABLE`` = 0 ends the open frame without ``SHORT_FRAME``.

7. Output merge
===============

7.1 Beat format
---------------

Each output beat carries pixel ``p`` of all four lanes.

============================  ====================================================
Field                         Content
============================  ====================================================
``axis_tdata[16k+15:16k]``    ``out_disp`` of lane ``k``
``axis_tuser``                pixel 0 of a frame, or a closing beat
``axis_tlast``                pixel ``N - 1`` of a frame, or a closing beat
============================  ====================================================

The lanes' results reach the merge through two transport stages, and the
merge register forms the beat from lane 0's ``out_valid``, ``out_sof`` and
``out_last``. If another lane's ``out_valid``, ``out_sof`` or ``out_last``
differs from lane 0's, ``LOCKSTEP`` is set. ``sts_sat`` from any lane sets
``DISP_SAT``.

7.2 FIFO and output register
----------------------------

The merge holds an output register and a FIFO of 32 beats. At every rising
edge of ``clk`` the following happens in this order:

1. If the output register holds a beat and ``axis_tready`` is high, the beat is
   transferred and the output register is empty.
2. If the output register is empty, it takes the FIFO's oldest beat, or, when
   the FIFO is empty, the beat that arrives at this edge. When that beat is
   marked for a closing beat (Section 7.4), the output register takes a closing
   beat instead, and the marked beat stays where it is without its mark.
3. An arriving beat that the output register did not take is written to the
   FIFO if the FIFO holds fewer than 32 beats and the packet rules of
   Section 7.4 admit it. A beat that is admitted but finds 32 beats in the FIFO
   is dropped, and ``FIFO_OVERFLOW`` is set.

``axis_tvalid`` is high while the output register holds a beat.
``axis_tdata``, ``axis_tuser`` and ``axis_tlast`` keep the last beat's values
while ``axis_tvalid`` is low, and are zero after a core reset.

7.3 Output latency
------------------

A beat arrives at the FIFO at edge ``c + 25 + S`` for samples taken at the
pins at edge ``c``, which is ``c + 29`` with ``CORDIC_ITER`` = 8. With an
empty FIFO and ``axis_tready`` high, it is transferred at the next edge,
``c + 26 + S`` (``c + 30``). In general beat ``b`` is transferred at the first edge ``e`` with
``axis_tready`` high such that ``e >= a(b) + 1`` and ``e > t(b - 1)``, where
``a(b)`` is its arrival edge and ``t(b - 1)`` the transfer edge of the beat
before it. With ``axis_tready`` held high from the arrival on, this is
``a(b) + 1 + m``, where ``m`` is the FIFO occupancy just before the arrival
edge plus the closing beats that are still to go out ahead of ``b``. The
occupancy counts the beats in the FIFO and not the one in the output
register.

Under continuous input the FIFO drains only during input gaps, because input
and output both run at one beat per cycle. Each cycle with ``axis_tready`` low
adds one beat of backlog, and the 33rd beat of backlog is dropped. The
occupancy and its high-water mark can be read over the ring. A closing beat
counts as a beat in these rules. One that goes ahead of a marked beat takes
an output cycle but no FIFO entry.

7.4 Packets
-----------

Each frame reaches the DMA as one packet, which starts with the beat of
pixel 0 (``axis_tuser``) and ends with the beat of pixel ``N - 1``
(``axis_tlast``). A packet that cannot be completed, because its frame was cut
short or lost a beat at the full FIFO, is ended by a closing beat instead. A
closing beat has ``axis_tuser`` and ``axis_tlast`` both high and
``axis_tdata`` at zero. No pixel beat has both, because ``N >= 28``.

A packet is open from the edge at which its first beat is admitted until its
last beat or a closing beat is admitted. A frame whose first beat is dropped is
discarded as a whole, and after a drop the rest of the frame is discarded. The
merge treats each arriving beat as follows.

============================================  ===================================================
Arriving beat                                 Action
============================================  ===================================================
pixel 0, while a packet is open               marked for a closing beat, then as in the next two
                                              rows
pixel 0, FIFO has room                        admitted, a packet opens
pixel 0, FIFO full                            dropped, ``FIFO_OVERFLOW``, the frame is discarded
other pixel of an admitted frame, FIFO has    admitted, pixel ``N - 1`` ends the packet
room
other pixel of an admitted frame, FIFO full   dropped, ``FIFO_OVERFLOW``, the rest of the frame
                                              is discarded and the packet stays open
pixel ``N - 1`` of a discarded frame, while   replaced by a closing beat, which is admitted when
a packet is open                              the FIFO has room and ends the packet
any other beat of a discarded frame, or a     discarded, no status
beat while no frame is admitted
============================================  ===================================================

The FIFO has room when the output register takes the beat or the FIFO holds
fewer than 32 beats. A marked beat at the head of the FIFO is not taken
while its closing beat goes out, so that edge leaves no room in a full FIFO.
A short frame is ended by the closing beat ahead of the first beat of the
frame that cut it short.

A frame start that applies ``ENABLE`` = 0 cuts the open frame and sends
nothing to the lanes. If the cut frame's packet is open, it is ended by a
closing beat that arrives at the FIFO at edge ``c + 25 + S`` (``c + 29``) for a
frame start taken at the pins at edge ``c``, which is the edge at which its
pixel-0 beat would have arrived, and it is transferred as in Section 7.3.

A closing beat that finds the FIFO full sets no status and is written at the
first later edge at which the FIFO has room and no other beat arrives. If a
pixel-0 beat is admitted first, the closing beat goes out ahead of it as its
mark instead.

8. Configuration and status
===========================

8.1 Shadow registers and commit
-------------------------------

The ring writes the shadow registers in the ``ring_clk`` domain. The core
domain uses its own copy, which changes only at a commit. A commit moves the
whole shadow set into a ``clk``-domain staging register in one handshake:

1. A write to ``COMMIT`` sets ``PENDING``. While ``PENDING`` is set, the shadow
   registers do not change, and a write to them or to ``COMMIT`` is refused
   with the frame's ``ERROR`` bit.
2. The core domain synchronizes the request and copies the shadow set into
   its staging register within four ``clk`` cycles. It checks the copy three
   edges later, and keeps it only if it does not see a ring reset at that
   point (Section 8.2). ``CLEAR`` acts at the check. An illegal set is
   rejected: ``COMMIT_REJECTED`` is set, the core copy is unchanged and
   ``PENDING`` clears.
3. A legal set is applied at the first frame start that comes at least 8
   cycles after the copy. A frame start is an ``iq0`` sample with
   ``iq0_valid`` and ``iq0_sof`` high, taken by the sequencer register, with
   ``ENABLE`` at 1 or 0. The frame that starts uses the new configuration
   throughout. The apply edge is the commit point.
4. The core domain acknowledges, and ``PENDING`` clears once the
   acknowledge has crossed back and fallen again. ``PENDING`` clears within
   6 ``ring_clk`` cycles of the apply edge or of the rejection.

``RESTART`` and ``CLEAR`` return to 0 in the shadow when a commit is applied,
rejected or dropped. A commit waits in step 3 for as long as no frame starts.

8.2 Resets and the commit
-------------------------

Each domain sees the other domain's reset through four stages of its own
clock. The other domain's reset clears the first two asynchronously, so a reset
of any width is caught. The last two change only at edges of the receiving
clock, so every register that depends on the other domain's reset takes it at
the same edge.

A ring reset asserted between ``clk`` edges ``e - 1`` and ``e`` is seen by the
core domain after edge ``e + 1``, until the fourth ``clk`` edge after the ring
domain leaves reset. The core domain registers its apply decision, so a commit
can still be applied at a frame start up to edge ``e + 2``, and a commit that
still waits is dropped at edge ``e + 3``. A core reset asserted between
``ring_clk`` edges ``r - 1`` and ``r`` is seen by the ring domain after edge
``r + 1``, until the fourth ``ring_clk`` edge after the core domain leaves
reset. A commit that is pending then is dropped at edge ``r + 2``, where
``COMMIT_DROPPED`` is set and ``PENDING`` clears, and a ``COMMIT`` write is
refused while the reset is seen.

A ring reset returns the shadow set to its defaults at once, and the core
domain sees it two edges later, so a copy can be taken from a set that the
reset has changed. The check therefore discards the copy when the core domain
sees a ring reset at the check, which holds for every ring reset asserted
before the ``clk`` edge after the copy. A discarded copy sets no status bit,
and its ``CLEAR`` does not act. After a core reset the core domain takes a
commit only for a request that it has seen low, so a request that was pending
across the reset is never copied. The ring domain drops it.

While the ring domain sees a core reset, it takes no status copy and withdraws
its status request. After a core reset the core domain takes a new snapshot
only for a request that it has seen low, and its holding register is not
reset, so the status copy keeps its last value through the reset and its next
value is a whole snapshot taken after it.

=====================================================  =====================================================
Case                                                   Outcome
=====================================================  =====================================================
ring reset asserted less than three ``clk`` cycles     the commit is lost, with no status bit, and its
after the ``COMMIT`` write takes effect                ``CLEAR`` does not act
ring reset asserted three to five ``clk`` cycles       one of the outcomes of the rows before and after
after the ``COMMIT`` write takes effect                this one
ring reset asserted more than five ``clk`` cycles      ``CLEAR`` has acted, the commit is dropped at edge
after the ``COMMIT`` write takes effect, between       ``e + 3``, ``COMMIT_DROPPED`` is set in the core
``clk`` edges ``e - 1`` and ``e``, with no apply edge  domain, and the core copy keeps its value
up to ``e + 2``
ring reset asserted between ``clk`` edges ``e - 1``    the commit stands, and the core copy keeps the new values
and ``e``, with the apply edge at ``e + 2`` or before
core reset seen by the ring domain while ``PENDING``   the commit is dropped, ``PENDING`` clears and the ring
is set                                                 domain sets ``COMMIT_DROPPED``; the core copy returns to
                                                       its defaults
``COMMIT`` write while the ring domain sees a core     refused with ``ERROR``
reset
resets of both domains that overlap while ``PENDING``  ``COMMIT_DROPPED`` may read 0 or 1 afterwards
is set
=====================================================  =====================================================

8.3 Status
----------

Sticky status bits and counters are kept in the ``clk`` domain, apart from
``COMMIT_DROPPED`` after a core reset, which the ring domain keeps. The ring
domain reads them through a status copy that is renewed continuously by a
handshake, and that is at most 16 ``ring_clk`` cycles old. The status copy
also holds the active configuration (the core copy), the FIFO occupancy and
its high-water mark. The high-water mark is the largest occupancy after any
``clk`` edge since the last clearing commit, the edge that the copy takes
included, so it is never below the occupancy of the same copy. During a core
reset the status copy keeps its last value.
After a ring reset the first copy arrives within 16 ``ring_clk`` cycles of the
reset's end, and until then the status registers read their reset values.

The counters are ``DROPPED``, ``GAPS`` and ``FRAMES``. ``FRAMES`` counts the
packets that leave on the AXI4-Stream. It adds one at every ``clk`` edge at
which ``axis_tvalid``, ``axis_tready`` and ``axis_tlast`` are all high, so a
packet ended by a closing beat counts too. It wraps from 0xFFFF to 0x0000,
unlike ``DROPPED`` and ``GAPS``, which saturate. The counters enter the status
copy at the same edge, so a read never returns a mix of two copies, and while a
copy is in flight it returns the previous one.

A commit with ``CLEAR`` set clears the sticky bits, the counters and the
high-water mark at the check in step 2. A status event or a count at the same
edge wins over the clear, and the high-water mark restarts from the occupancy
after that edge. A sequencer event is at edge ``c + 2`` for a sample taken at
the pins at edge ``c``, ``DISP_SAT`` and a result ``LOCKSTEP`` at the arrival
edge of their beat at the FIFO (Section 7.3), ``FIFO_OVERFLOW`` one edge after
it, and a ``FRAMES`` count at its transfer edge. ``FRAMES`` therefore holds 1 after a clearing edge with a transfer
that has ``axis_tlast`` high, and 0 after one without.

8.4 Requests that meet
----------------------

Where requests meet on one register or resource, the outcome is as follows.

=====================================================  =====================================================
Case                                                   Outcome
=====================================================  =====================================================
state read and write of one pixel in one cycle         cannot occur in a legal frame sequence (Section 5.2)
ring write to a shadow register while a commit is      refused with ``ERROR``; the register keeps its value
pending
two commits                                            the second is refused with ``ERROR`` until the first
                                                       completes
commit applied at a frame start                        the frame that starts uses the new configuration
FIFO full and a beat arrives while the output          the output register takes the oldest beat first, so
register transfers                                     the FIFO has room and the arriving beat is written;
                                                       if the oldest beat is marked, a closing beat goes out
                                                       instead and the arriving beat is dropped
FIFO full and a beat arrives with ``axis_tready`` low  the arriving beat is dropped, ``FIFO_OVERFLOW``,
                                                       and its packet is ended by a closing beat (Section 7.4)
pixel-0 beat arrives while a packet is open            a closing beat goes out ahead of it (Section 7.4)
core reset during a transfer on any port               the transfer is lost; ``axis_tvalid`` falls at once
ring reset during a ring frame                         the frame is lost; ``ring_out_frame`` falls at once
=====================================================  =====================================================

9. Memories
===========

Each lane has four banks, ``bank(d,w)``. The depth half ``d`` is address bit 8,
and the width half ``w`` selects state bits 31:0 (``w`` = 0) or 63:32
(``w`` = 1). Port A writes and port B reads, both on ``clk``. A read enables
both banks of the addressed depth half, and the bank mux selects the depth
half one cycle after the read registers. The ``swt_bank`` wrapper ties
``A_DLY`` and ``B_DLY`` to 1 and every BIST input to 0, and holds ``MEN`` low
while ``scan_en`` is 1. The map from the withdrawn two-port 512x32 macro to the
banks is given in the macro map, "Lighter-SWT macro map".

10. Test and clock gating
=========================

Every flip-flop is scanned. Each lane has four chains, the top core domain
three and the ring domain one, on ``scan_in[19:0]`` and ``scan_out[19:0]``
(lanes on 15:0 in lane order, top core domain on 18:16, ring domain on 19).
Chains never mix clock domains, so no lockup latch is needed, and no chain
ends on a synchronizer's first stage. Registers that load under an enable sit
behind ``sg13g2_slgcp_1`` clock gates, whose test enable is ``scan_en``. The
pipeline stages are gated by the valid that travels with the data, and each
FIFO entry by its write enable. The kernel stages and the valid bits
themselves are not gated.

11. Revisions
=============

The revisions of this document are listed below.

========  ==========================================================  ========
Revision  Change                                                      Sections
========  ==========================================================  ========
1.0       the frozen design, unchanged since RTL freeze
1.1       ``FRAMES`` status register at 0x10                          8.3
1.2       high-water mark after the edge, closing beat of a frame     6.3, 7.4,
          cut by ``ENABLE`` = 0, closing beats wait for room, resets  8.2, 8.3
          seen through synchronizing stages
1.3       a copy checked against a ring reset and ``CLEAR`` at the    8.1, 8.2,
          check, a request pending across a core reset not taken      8.3
========  ==========================================================  ========
