.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings and their fixes
.. ----------------------------------------------------------------------------

==============================
Lighter-SWT design review
==============================

1. Review of the architecture plan
==================================

The architecture plan was reviewed against the customer's statement of work
before any design work. Each finding was shown with a concrete failing case,
and the plan was fixed before the specification was written. The fixes are
now part of the Lighter-SWT specification, the interface specification and
the floorplan and clocking plan, and each finding is covered by a testbench
run or a flow run.

Six findings are serious and five are minor. In the tables below, a reference
such as "Spec. 5.3" is a section of the Lighter-SWT specification, "Intf." a
section of the interface specification and "Floorplan" a section of the
floorplan and clocking plan. Lane runs are those of the lane testbench, top
runs those of the top testbench.

1.1 Findings
------------

The findings of the plan's review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - DR-1
     - serious
     - ``D`` = 16 with two lines back to back. At pixel 0 of line 1 the
       window register still holds line 0's last window and adds one product
       of line 1, so three pixels are wrong at every line and frame edge, and
       every window is wrong in short lines. A loop stepped only on valid also
       holds a line's last windows through a gap, beyond the 28-cycle bound.
     - Products outside the line count as zero, the loop loads a side sum of
       the new line's first three products at its first pixel, and the kernel
       stages advance every cycle. ``D`` is at least 8 (Spec. 3, 4.3, 5.3).
     - lane ``lines8``, ``lines64``, ``region28``; top ``region28``
     - closed: the listed lane and top runs pass
   * - DR-2
     - serious
     - Back-to-back 512-pixel frames with ``axis_tready`` low for one cycle
       per frame. Input and output both run at one beat per cycle, so every
       stall adds a beat that is never drained. Later beats are late by the
       number of stalls, and the 33rd stall drops beats.
     - A beat's latency is the fixed figure plus the FIFO occupancy at its
       arrival. The FIFO holds 32 beats of backlog and drains in input gaps,
       and the occupancy and its high-water mark can be read (Spec. 7.2, 7.3,
       Intf. 4.1).
     - top ``stalls``
     - closed: top stalls passes
   * - DR-3
     - serious
     - Back-to-back 512-pixel frames and a commit that changes ``RECIP`` at
       frame ``n + 1``. Pixels 495 to 511 of frame ``n`` reach the correction
       after the change and keep the error in their displacement.
     - Every stage that uses a ``cfg_`` field keeps its own copy and takes the
       new value with the frame-start flag that travels with the data
       (Spec. 5.4, 8.1).
     - lane ``config``; top ``commit``
     - closed: lane config and top commit pass
   * - DR-4
     - serious
     - A change from ``D`` = 28, ``L`` = 1 to ``D`` = 14, ``L`` = 2 by two
       ring writes. A core reset that ends between the writes loads
       ``D`` = 14, ``L`` = 1 (``N`` = 14). A ring reset while a commit waits
       hands the core the shadow defaults or a mix of old and new fields.
     - The core copy resets to legal defaults and changes only at a commit,
       which moves the whole shadow set through a ``clk``-domain staging
       register in one handshake. A reset of either domain before the
       handshake completes drops the commit and sets ``COMMIT_DROPPED``
       (Spec. 2.2, 8.1).
     - top ``resets``
     - closed: top resets passes
   * - DR-5
     - serious
     - Frame 0 after a tracking start stored only I/Q, so frame 1 added its
       increment to whatever bits 15:0 held (random after power-up, the old
       value in a second session).
     - A frame with history 0 writes the whole state word with the sum and
       displacement fields at zero (Spec. 4.7).
     - lane ``sessions``; top ``sessions``; the four-state simulation from
       uninitialised banks
     - bench runs pass; the four-state simulation is not written yet
   * - DR-6
     - serious
     - The merge needs about 184,000 um² (FIFO and output bits as scan flops,
       their ties and the read mux). With the ring and the ``iq0``, ``iq3``
       and sequencer logic, a 1,566 x 160 um strip under ``u_lane0`` is about
       95 % full.
     - Merge and ring take the south strip to about x = 2,400 um, ``iq1`` and
       sequencer channel 1 form a region of their own, and the strip height
       is set from trial synthesis for 60 % or less in the merge region
       (Floorplan 2.2, 2.4).
     - top placement run in runs/, merge-region density from the floorplan
       check
     - closed: 0.587 placed, limit 0.60 (top placement record)
   * - DR-7
     - minor
     - ``D`` = 28, ``L`` = 1 and a frame of 22 samples. A next frame that
       starts at pixel 0 reads pixel 0 at the edge at which the short frame
       writes it back, and the banks resolve no such conflict.
     - A short frame makes the next frame a tracking start, samples beyond
       ``N`` are dropped and counted, and a commit with ``D`` below 8 or
       ``N`` outside 28 to 512 is rejected (Spec. 3, 5.2, 6.3, 8.1).
     - lane ``region28``; top ``region28``, ``errors``
     - closed: the listed runs pass
   * - DR-8
     - minor
     - A static reflector at I = Q = -2048 in two frames. The slow-time real
       part 2^23 rounds to 65,536 and wraps to -65,536 in 17 bits, a phase of
       pi instead of 0. Eight such products also wrap the stored 12-bit sum.
     - The products saturate to 17 bits and the stored sum to 12 bits
       (Spec. 4.2, 4.4).
     - lane ``fullscale``; top ``fullscale``
     - closed: lane and top fullscale pass
   * - DR-9
     - minor
     - Bank ``DIN`` and ``BM`` hold is 1.04 ns at the slow corner plus 50 ps
       of uncertainty, against about 0.36 ns of register clock-to-output
       with early derate. A bank clock lead of 0.5 ns leaves -0.26 ns at the
       slow corner and, shrunk to about 0.45 of itself, -0.07 ns at the fast
       corner.
     - The lane's eight bank clock pins lead its registers by 0.8 to 1.0 ns at
       the slow corner. Hold at the fast corner is checked and repaired with
       buffers on write data and address (Floorplan 3.1).
     - lane clock-tree run, bank hold slack at both corners in sign-off
       timing
     - closed: bank lead 0.999 ns at the slow corner after the tree, and
       sign-off hold passes at every corner (lane clock tree record)
   * - DR-10
     - minor
     - The platform's TopMetal2 straps (2.2 um wide, 75.6 um pitch) fed only
       at their ends. A 4,598 um strap of the long arm (about 30 ohm)
       carries 4.6 mA from the banks and clock pins alone and drops 1.45 %
       at mid-span, about 1.9 % with all logic, against an even split of
       1.5 % per level.
     - The split is 1.0 % in the lane and 2.0 % in the top, and the top's
       TopMetal2 straps are several times wider than the platform's
       (Floorplan 4.3).
     - sign-off IR drop of both levels and the script that adds them
     - closed: lane 0.20 % (VDD) and 0.23 % (VSS), top 1.01 % and 0.98 % fed
       only at the strap ends, sum 1.21 % on each rail (top global routing
       record)
   * - DR-11
     - minor
     - The kit has no flip-flop without a reset pin. About 3,600 reset-less
       datapath flip-flops per lane and 624 tied bank pins take a tie cell
       each, about 30,700 um², so the lane starts above 52 % utilization.
     - Those flip-flops take the lane reset or share tie cells at a fanout of
       8 at most, and every cell counts in the size and in the 52 % outline
       (Floorplan 1.3).
     - trial synthesis cell count and the lane outline derived from it (lane
       placement run in runs/)
     - closed: ties and scan flops counted in the lane outline (trial synthesis record)

1.2 Items found sound
---------------------

The review found no fault in the following: the bank read path with balanced
clocks, the write-back before a pixel's next read in a 28-pixel region, the
port slack of the I/Q, AXI4-Stream and ring ports with registers at the pins,
the bank figures against the kit's datasheet and Liberty, the bank
orientation, the 40 um channels and the 756 um band, the pin counts of the
west and south edges against the track pitches, the routing demand of the
channels and the west column, and the 20 scan chains.

2. Review of the written specification
======================================

The written specification was reviewed in the same way before the testbenches
and the RTL were finished. The findings below were fixed in the specification,
and the RTL and the benches follow the fixed text. Five findings are serious
and ten are minor.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - S-1
     - serious
     - ``D`` = 16, every product 1. The recurrence with ``p(d - 4)`` leaving
       gives windows 4, 5, 6, 7, 7, ... instead of 4, 5, 6, 7, 8, ..., one
       product short from ``d`` = 4 on.
     - ``p(d - 5)`` leaves, zero for a line's first five pixels, and the
       product delay holds eight products (Spec. 5.3).
     - lane ``lines8``, ``lines64``, ``region28`` against a model that sums
       each window directly
     - closed: the covering runs pass
   * - S-2
     - serious
     - ``D`` = 28, ``L`` = 1 frames back to back. Frame starts are 28 cycles
       apart, so a rule of 32 cycles between frame starts holds every commit
       pending.
     - The lane takes ``cfg_`` with the frame-start sample at its input, and
       the 32-cycle rule is removed (Spec. 5.4, 8.1).
     - top ``region28`` (commit during 28-pixel frames); lane ``config``
     - closed: the covering runs pass
   * - S-3
     - serious
     - A commit applied at a frame start, then a ring reset 15 ns later,
       before the acknowledge crosses. Whether the new values stand was not
       stated.
     - The apply edge is the commit point, and a ring reset after it leaves
       the commit standing (Spec. 8.1, 8.2).
     - top ``resets``
     - closed: the covering runs pass
   * - S-4
     - serious
     - A 5 ns ``rst_n`` pulse between ring edges while ``PENDING`` is set.
       The ring domain never sees it and ``PENDING`` sticks.
     - Each domain sees the other's reset through a synchronizer that the
       reset clears asynchronously, so a pulse of any width is seen (Spec.
       8.2).
     - top ``resets``
     - closed: the covering runs pass
   * - S-5
     - serious
     - Continuous beats, ``axis_tready`` low at one edge. The stated latency
       ``a + 1 + m`` with ``m`` counted after the arrival edge is one cycle
       early for every later beat.
     - ``m`` is the FIFO occupancy before the arrival edge, and the general
       transfer rule is stated (Spec. 7.3).
     - top ``stalls``
     - closed: the covering runs pass
   * - S-6
     - minor
     - Samples of amplitude 3 give products that round to zero, and
       ``cordic(0, 0)`` returned about 100 degrees, which adds a false
       increment every frame.
     - A zero CORDIC input gives 0 (Spec. 4.5).
     - lane and top runs with silent input
     - closed: the covering runs pass
   * - S-7
     - minor
     - A commit that sets ``ENABLE`` while it is 0 waits for a frame start
       that is never detected.
     - Frame starts are detected with ``ENABLE`` at 0 (Spec. 6.3, 8.1).
     - top ``errors``
     - closed: the covering runs pass
   * - S-8
     - minor
     - Which frame is the tracking start after a commit with ``RESTART`` or a
       change of ``D``.
     - The frame that applies the commit (Spec. 3).
     - top ``sessions``, ``region28``
     - closed: the covering runs pass
   * - S-9
     - minor
     - A rejected commit carrying ``CLEAR`` left ``CLEAR`` set, so the next
       legal commit cleared the status again.
     - ``RESTART`` and ``CLEAR`` return to 0 when a commit is applied,
       rejected or dropped (Spec. 8.1).
     - top ``errors``
     - closed: the covering runs pass
   * - S-10
     - minor
     - ``CLEAR`` and a status event at one edge, the high-water mark after
       ``CLEAR``, and overlapping resets of both domains had no outcome.
     - The event wins, the mark restarts from the occupancy, and
       ``COMMIT_DROPPED`` may read either value after overlapping resets
       (Spec. 8.2, 8.3).
     - top ``errors``, ``stalls``
     - closed: the covering runs pass
   * - S-11
     - minor
     - What the status registers read during a core reset and right after a
       ring reset was not stated.
     - The copy keeps its last value in a core reset and arrives within 16
       ring cycles after a ring reset (Spec. 8.3).
     - top ``core_reset``, ``ring_reset``
     - closed: the covering runs pass
   * - S-12
     - minor
     - The data of a refused read was not stated.
     - A refused read returns 0 (Intf. 3.2).
     - top ``errors``
     - closed: the covering runs pass
   * - S-13
     - minor
     - A ring reset within a few ``clk`` cycles of a ``COMMIT`` write clears
       the request before the core copies it, so no domain can set
       ``COMMIT_DROPPED``.
     - Such a commit is lost with no status bit (Spec. 8.2).
     - top ``resets``
     - closed: the covering runs pass
   * - S-14
     - minor
     - ``cfg_`` was read only with ``in_valid`` high by the interface, but
       each stage took the port's value later.
     - The lane's input registers take ``cfg_`` with the frame-start sample
       (Spec. 5.4, Intf. 2).
     - lane ``config``
     - closed: the covering runs pass
   * - S-15
     - minor
     - A long frame on all four lanes counted three or twelve drops, and a
       lane with a skewed frame start had no stated result.
     - The counters follow lane 0's channel, and lanes 1 to 3 are not
       specified after ``LOCKSTEP`` until the next tracking start (Spec.
       6.3).
     - top ``errors``
     - closed: the covering runs pass


3. Second review of the plan
============================

A second review of the architecture plan against the statement of work found
the two cases below. Each was worked through the design as it stood, with a
directed test that would show it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R-1
     - serious
     - The plan starts a tracking session only after a short frame. A commit
       from ``D`` = 64, ``L`` = 8 to ``D`` = 128, ``L`` = 4 keeps ``N`` = 512,
       so address 64 (line 1, depth 0) becomes line 0, depth 64, and the
       first new frame would multiply by another pixel's I/Q, add its sum and
       continue its displacement, with no status bit. The first frame after
       a core reset would read old or unknown bank contents.
     - Already in the specification (Spec. 3): a core reset, and a commit
       that changes ``D`` or ``L``, make the next frame a tracking start. The
       reference model and the RTL follow it.
     - top ``commit`` (a continuous 64 x 8 stream committed to 128 x 4,
       every beat against the model); top ``core_reset``
     - already handled: the covering runs pass
   * - R-2
     - serious
     - ``axis_tlast`` marked only pixel ``N - 1``. A frame cut short after
       300 samples never closed its packet, and the DMA received one packet
       of 812 beats with a frame start inside. Under continuous input, 40
       cycles of ``axis_tready`` low dropped beats: losing pixel 511 merged
       two frames, and losing a mid-frame beat moved every later pixel of the
       frame. ``FIFO_OVERFLOW`` did not say which frame was damaged.
     - Each packet holds one frame or ends with a closing beat that has
       ``axis_tuser`` and ``axis_tlast`` high. After a drop the rest of the
       frame is discarded (Spec. 7.4, 8.4; Intf. 1).
     - top ``packets`` (seven cases at ``N`` = 512), ``errors``,
       ``stalls``; a packet checker on every run
     - fixed: the covering runs pass

4. Findings of the implementation runs
======================================

The layout runs of both levels found the faults below in the plan as
implemented. Each is recorded in the run record named.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - I-1
     - serious
     - The FIFO entries' clock gates take enables that follow
       ``axis_tready`` (3.75 ns into the cycle), and each gate drives 67
       flip-flops across the bit-sliced merge, so it sees the clock about
       1.3 ns early. Sign-off setup at the gates is -2.43 ns.
     - Fixed in the merge RTL: 33 physical slots for a capacity of 32, so the
       slot under the write pointer is always free and every arriving beat is
       written there whatever ``axis_tready`` does. Only the pointer's step
       waits for the push decision.
     - top sign-off ``slack`` and ``electrical``; top bench ``stalls`` run
       (a FIFO held at 31 beats)
     - closed (top ECO record)
   * - I-2
     - serious
     - The configuration bus reaches all four lanes, whose pins stand level
       in the column and the channels, so its Steiner trees crossed the
       lanes, where the top has no routing. Global routing did not converge.
     - A fixed buffer for each lane at the foot of its column or channel.
     - top global route
     - closed: no overflow
   * - I-3
     - serious
     - 1,132 merge cells spilled into the west column, so 420 nets crossed
       from the strip into a column of about 250 upward tracks.
     - The column holds a soft limit of 30 % placement density.
     - top global route
     - closed: no overflow
   * - I-4
     - minor
     - A clock tree built over the L's bounding box put branch points inside
       the lanes, and legalization drew millimetre detours (2.2 ns of skew,
       an unmendable -1.256 ns hold miss).
     - A trunk through the rows with balanced taps (Floorplan 3.2).
     - top clock-tree runs
     - closed: branches within 0.4 ns

5. Defects of the laid-out top
==============================

The defects below were found in the top level after its layout, against the
specification, the interface specification, the integration notes and the
statement of work. The top was laid out again with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - T-1
     - minor
     - The occupancy rises by one at every edge while ``axis_tready`` is
       low, and ``FIFO`` reads 0x0F10 (high-water mark 15 below an
       occupancy of 16), because the mark loads the occupancy before the
       edge.
     - The mark loads the occupancy after the edge, and a clear restarts it
       from there (Spec. 8.3).
     - top run ``fifo_mark``
     - closed: passes, fails at 6d46ba6
   * - T-2
     - serious
     - A frame start that applies ``ENABLE`` = 0 cuts a frame after 300
       samples, and no beat with ``axis_tlast`` follows for as long as
       ``ENABLE`` stays 0, so the DMA never completes the frame.
     - The sequencer passes the cut to the merge, which sends a closing beat
       where the next frame's pixel-0 beat would arrive. A closing beat that
       finds the FIFO full waits for room (Spec. 7.4).
     - top run ``disable_cut``
     - closed: passes, fails at 6d46ba6
   * - T-3
     - serious
     - A ring reset that falls just before the ``clk`` edge of a frame start
       reaches the core copy's clock gate, ``COMMIT_DROPPED`` and the four
       sequencer channels over different paths, so one lane can take the
       new region while the others keep the old one.
     - Two synchronizing stages after the core's ring reset synchronizer,
       and one registered apply decision for the core copy and all channels
       (Spec. 8.2).
     - sign-off crossings check, with the waiver limited to the four stages
     - closed: 7 of 7, fails at 6d46ba6
   * - T-4
     - serious
     - A core reset inside the setup window of a ``ring_clk`` edge clears
       ``PENDING`` without ``COMMIT_DROPPED``, or the status copy takes
       holding registers that the reset is clearing.
     - Two synchronizing stages after the ring's core reset synchronizer.
       The holding registers are not reset, and after a core reset the core
       takes a snapshot only for a request that it has seen low (Spec. 8.2).
     - sign-off crossings check, as for T-3
     - closed: as T-3
   * - T-5
     - serious
     - The top's LEF abstract has the bounding box as its outline and
       obstructs every layer over the memory controller's keep-out, so the
       SoC can neither place the controller nor route to it.
     - The hand-off cuts the abstract to the L and gives the L as OVERLAP
       rectangles (Integration notes, Section 12).
     - ``make check-views``, fault case ``bbox_abstract``
     - closed: passes, fault case fails

6. Defects of top revision 1.2
==============================

The defects below were found in revision 1.2 of the top after its layout.
The first two come from the stages through which each domain sees the other
domain's reset, since the commit request and the shadow set still change at
once. The top was laid out again with their fixes (revision 1.3).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - T-6
     - serious
     - A core reset of 1 ns while a commit of ``D`` = 32, ``L`` = 4 waits,
       and a frame start 12 ``clk`` edges after ``rst_n`` rises: the frame
       is tracked with the new set, while the ring reports the commit
       dropped with ``COMMIT_DROPPED`` and ``PENDING`` at 0. The core
       synchronized the request, still high until the ring saw the reset,
       and applied it.
     - After a core reset the core takes a commit only for a request that
       it has seen low (Spec. 8.2).
     - top run ``core_reset_commit``
     - closed: passes, fails at cd1e6db
   * - T-7
     - serious
     - A ring reset asserted within two ``clk`` cycles after a ``COMMIT``
       write with ``CLEAR``: the core copies the shadow set that the reset
       has returned to its defaults, then drops it with ``COMMIT_DROPPED``
       although its ``CLEAR`` never acted. A reset inside the copy's setup
       window can leave a mix of both sets, and an illegal mix sets
       ``COMMIT_REJECTED`` for a legal commit.
     - The check, three edges after the copy, keeps the copy only if the
       core does not see a ring reset there. ``CLEAR``, the rejection and
       the commit act only on a kept copy (Spec. 8.1, 8.2).
     - top run ``ring_reset_copy``
     - closed: passes, fails at cd1e6db
   * - T-8
     - minor
     - A frame start that applies ``ENABLE`` = 0 in a cycle in which
       ``iq1_valid`` is low, just after a frame whose last sample lay
       inside a line, sets ``LINE_GAP``.
     - The line-gap check is made only with ``ENABLE`` at 1, like every
       other check (Spec. 6.3).
     - top run ``enable_gap``
     - closed: passes, fails at cd1e6db
