.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and ring protocol of Lighter-SWT
.. ----------------------------------------------------------------------------

====================================
Lighter-SWT interface specification
====================================

1. Top-level ports
==================

``swt_top`` has the following ports. Budgets are for mode ``func`` and count
from the mean clock arrival at the port registers. In mode ``shift`` every port
has 16 ns each way of the 40 ns period. Every input is driven by an
``sg13g2_buf_4`` and every port carries 20 fF.

==========================  ====  =====  ==========================================  ==========================
Port                        Dir   Width  Function                                    Budget in ``func``
==========================  ====  =====  ==========================================  ==========================
``clk``                     in    1      core clock                                  7.5 ns period
``rst_n``                   in    1      core reset, active low, asynchronous
``ring_clk``                in    1      register ring clock                         40 ns period
``ring_rst_n``              in    1      ring reset, active low, asynchronous
``iqK_data``                in    24     lane K sample, I in 23:12, Q in 11:0        input 3.0 ns on ``clk``
``iqK_valid``               in    1      lane K sample valid                         input 3.0 ns on ``clk``
``iqK_sof``                 in    1      first sample of a frame                     input 3.0 ns on ``clk``
``iqK_sol``                 in    1      first sample of a line                      input 3.0 ns on ``clk``
``axis_tdata``              out   64     lane K displacement in bits 16K+15:16K      output 3.75 ns on ``clk``
``axis_tvalid``             out   1      beat valid                                  output 3.75 ns on ``clk``
``axis_tuser``              out   1      beat of pixel 0, or closing beat            output 3.75 ns on ``clk``
``axis_tlast``              out   1      beat of pixel ``N - 1``, or closing beat    output 3.75 ns on ``clk``
``axis_tready``             in    1      sink ready                                  input 3.75 ns on ``clk``
``ring_in_data``            in    1      ring frame bit                              input 18 ns on ``ring_clk``
``ring_in_frame``           in    1      ring frame marker                           input 18 ns on ``ring_clk``
``ring_out_data``           out   1      ring frame bit                              output 18 ns on ``ring_clk``
``ring_out_frame``          out   1      ring frame marker                           output 18 ns on ``ring_clk``
``scan_en``                 in    1      scan shift enable                           0 in ``func``
``scan_mode``               in    1      scan mode, bypasses reset synchronizers     0 in ``func``
``scan_in``                 in    20     chain inputs                                no path in ``func``
``scan_out``                out   20     chain outputs                               output 3.75 ns
==========================  ====  =====  ==========================================  ==========================

K is 0 to 3. The four I/Q buses have no back-pressure. Scan chains sit on
``scan_in`` and ``scan_out`` as follows: lane K on bits 4K+3 to 4K, the top
core domain on bits 18 to 16 and the ring domain on bit 19.

Each frame leaves on the AXI4-Stream as one packet of ``N`` beats, from the
beat with ``axis_tuser`` to the beat with ``axis_tlast``. A packet whose frame
was cut short or lost a beat at the full output FIFO ends instead with a
closing beat, which has ``axis_tuser`` and ``axis_tlast`` both high and
``axis_tdata`` at zero. The rules are given in Section 7.4 of the
specification.

2. Lane ports
=============

``swt_lane`` has the following ports. Every input is taken by a lane register,
and every output comes from a lane register.

================  ====  =====  =======================================================
Port              Dir   Width  Function
================  ====  =====  =======================================================
``clk``           in    1      core clock
``rst_n``         in    1      core reset from the top's synchronizer
``in_valid``      in    1      sample valid
``in_data``       in    24     sample, I in 23:12, Q in 11:0
``seq_addr``      in    9      pixel address ``p``
``seq_sof``       in    1      pixel 0 of a frame
``seq_sol``       in    1      first pixel of a line
``seq_tail``      in    1      one of the last three pixels of a line
``seq_last``      in    1      pixel ``N - 1`` of a frame
``seq_hist``      in    2      history of the frame (0, 1 or 2)
``cfg_recip``     in    16     ``RECIP`` of the frame
``cfg_gain``      in    4      ``GAIN`` of the frame
``out_valid``     out   1      result valid
``out_disp``      out   16     cumulative displacement of the pixel
``out_sof``       out   1      result of pixel 0
``out_last``      out   1      result of pixel ``N - 1``
``sts_sat``       out   1      the integrator held this result at a range end
``scan_en``       in    1      scan shift enable
``scan_in``       in    4      chain inputs
``scan_out``      out   4      chain outputs
================  ====  =====  =======================================================

``seq_`` is read only with ``in_valid`` high, and ``cfg_`` only with
``in_valid`` and ``seq_sof`` high. ``out_disp``,
``out_sof``, ``out_last`` and ``sts_sat`` keep their last values while
``out_valid`` is low, and are zero after a reset. A sample taken at edge ``k``
gives its result after edge ``k + 17 + S``, with ``S = ceil(CORDIC_ITER / 2)``.

3. Register ring
================

3.1 Frames
----------

The ring carries frames of 28 bits, most significant bit first, one bit per
``ring_clk`` cycle. ``ring_in_frame`` is high for the 28 bits of a frame and
low for at least one cycle between frames.

=======  ==========  ============================================================
Bits     Field       Meaning
=======  ==========  ============================================================
27:24    ``HOP``     number of nodes still to pass before the target
23       ``WRITE``   1 for a write, 0 for a read
22       ``ACK``     set by the node that executed the frame
21       ``ERROR``   set with ``ACK`` when the access was refused
20:16    ``ADDR``    register address
15:0     ``DATA``    write data, or read data on the way back
=======  ==========  ============================================================

3.2 Node behaviour
------------------

The node takes a frame when ``ring_in_frame`` is high and was low at the
previous edge, and collects its 28 bits. A frame whose marker falls before
its 28th bit is discarded, and bits beyond the 28th are ignored until the
marker falls. If a frame's last bit is taken at edge ``k``, the node sends the
frame on ``ring_out_data`` and ``ring_out_frame`` after edges ``k + 1`` to
``k + 28``. ``ring_out_data`` is 0 while ``ring_out_frame`` is low.

=============================  =================================================
Frame received                 Frame sent
=============================  =================================================
``ACK`` = 1                    unchanged
``ACK`` = 0, ``HOP`` > 0       ``HOP`` - 1, otherwise unchanged
``ACK`` = 0, ``HOP`` = 0       executed: ``ACK`` = 1, ``ERROR`` as below, and
                               ``DATA`` = register value for a read, or the
                               write data for a write; a refused read
                               returns ``DATA`` = 0
=============================  =================================================

An access is taken or refused by the state after edge ``k``. A write takes
effect at edge ``k + 1``, and a read returns the value after edge ``k``. An
access sets ``ERROR`` when its address is not in the map, when it writes a
read-only register, when it writes a shadow register or ``COMMIT`` while
``PENDING`` is set, and when it writes ``COMMIT`` while the ring domain sees a
core reset after edge ``k`` (Section 8.2 of the specification). A refused write
changes nothing. During a ring reset the node
takes no frame, and ``ring_out_frame`` and ``ring_out_data`` are low. The
first frame that can be taken starts at edge ``j + 2`` after ``ring_rst_n``
rises between edges ``j - 1`` and ``j``.

4. Registers
============

4.1 Register map
----------------

The registers below are 16 bits wide. Unused bits read as 0 and are ignored
on a write. Shadow registers are read and written in the ``ring_clk`` domain.
Status registers are read from the status copy (Section 8.3 of the
specification).

=======  ==================  ======  ========  ===========================================
Addr     Name                Access  Reset     Fields
=======  ==================  ======  ========  ===========================================
0x00     ``CTRL``            RW      0x0001    [0] ``ENABLE``, [1] ``RESTART``, [2] ``CLEAR``
0x01     ``DEPTH``           RW      0x0040    [9:0] ``D``
0x02     ``LINES``           RW      0x0008    [9:0] ``L``
0x03     ``RECIP``           RW      0x1000    [15:0] ``RECIP``
0x04     ``GAIN``            RW      0x0008    [3:0] ``GAIN``
0x05     ``COMMIT``          RW      0x0000    write: start a commit; read: [0] ``PENDING``
0x08     ``STATUS``          R       0x0000    sticky bits, Section 4.2
0x09     ``DROPPED``         R       0x0000    samples dropped beyond ``N``, saturating
0x0A     ``GAPS``            R       0x0000    gaps inside lines, saturating
0x0B     ``FIFO``            R       0x0000    [5:0] occupancy, [13:8] high-water mark
0x0C     ``ACT_DEPTH``       R       0x0040    [9:0] ``D`` of the core copy
0x0D     ``ACT_LINES``       R       0x0008    [9:0] ``L`` of the core copy
0x0E     ``ACT_RECIP``       R       0x1000    ``RECIP`` of the core copy
0x0F     ``ACT_GAIN``        R       0x0018    [3:0] ``GAIN``, [4] ``ENABLE`` of the core copy
0x10     ``FRAMES``          R       0x0000    transfers with ``axis_tlast`` high, wrapping
=======  ==================  ======  ========  ===========================================

``RESTART`` and ``CLEAR`` are carried by the next commit and return to 0 when
it is applied, rejected or dropped. The reset values of the status registers are those
read before the first status copy arrives.

``FRAMES`` is incremented at every ``clk`` edge at which ``axis_tvalid``,
``axis_tready`` and ``axis_tlast`` are all high, which includes closing beats.
It wraps from 0xFFFF to 0x0000. Like ``DROPPED`` and ``GAPS``, it is cleared by
a core reset and by a commit with ``CLEAR``. A transfer at the clearing edge is
counted after the clear, so ``FRAMES`` holds 1 after that edge, or 0 when no
transfer with ``axis_tlast`` falls on it. A read returns the latest status
copy, which is at most 16 ``ring_clk`` cycles old, and while a new copy is in
flight it returns the previous one. During a core reset a read returns the
last copy. After a ring reset it reads 0x0000 until the first copy
arrives, within 16 ``ring_clk`` cycles of the reset's end.

4.2 Status bits
---------------

Each status bit is set by the event below; the text after the table says what clears it.

=====  =====================  ============================================================
Bit    Name                   Set when
=====  =====================  ============================================================
0      ``COMMIT_REJECTED``    a commit held an illegal configuration
1      ``COMMIT_DROPPED``     a commit was dropped by a reset of either domain
2      ``SHORT_FRAME``        a frame started before the open frame had ``N`` samples
3      ``LONG_FRAME``         a sample came after pixel ``N - 1``
4      ``LINE_GAP``           valid was low inside a line
5      ``MARKER``             ``iqK_sol`` disagreed with the line position
6      ``LOCKSTEP``           a lane's markers or results disagreed with lane 0's
7      ``FIFO_OVERFLOW``      a beat was dropped at a full FIFO
8      ``DISP_SAT``           a cumulative displacement was held at a range end
=====  =====================  ============================================================

Every bit stays set until a commit with ``CLEAR`` or a core reset.
``COMMIT_DROPPED`` set by a core reset is cleared only by a commit with
``CLEAR`` or a ring reset.

5. Revisions
============

The revisions of this document are listed below.

========  ==========================================================  ========
Revision  Change                                                      Sections
========  ==========================================================  ========
1.0       the frozen design, unchanged since RTL freeze
1.1       ``FRAMES`` status register at 0x10                          4.1
1.2       refusal of a ``COMMIT`` write for a core reset by the       3.2
          state after edge ``k``
========  ==========================================================  ========
