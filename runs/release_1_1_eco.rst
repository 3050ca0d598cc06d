.. ----------------------------------------------------------------------------
.. release_1_1_eco.rst  FRAMES register as an ECO, trial runs
.. ----------------------------------------------------------------------------

===========================================
Release 1.1: FRAMES register as an ECO
===========================================

1. The change
=============

Release 1.1 adds a read-only status register ``FRAMES`` at ring address
0x10, which counts the AXI4-Stream transfers with ``axis_tlast`` high
(specification, Section 8.3, and interface specification, Section 4.1,
revision 1.1). It is made as an ECO on release 1.0.1's routed top: rtl/,
model/, tb/ and the frozen flow stay as they are, so that make still builds
release 1.0.1's databases, and the change is applied to a copy and to the
routed database.

``eco/frames_rtl.patch`` changes three files by 33 lines and one line
changed: a 16-bit counter ``frames_total`` behind its own clock gate
``u_frames_gate`` in ``swt_config``, whose gate opens only on a transfer
with ``axis_tlast`` or a clear, a hold register ``hold_frames`` in the
status copy, a copy register ``copy_frames`` in the ring node, the decode
of 0x10 as a status address, and the read multiplexer's new case. It adds
48 flops and one clock gate. ``eco/frames_bench.patch`` adds the bench's
reference of ``FRAMES``, the test ``frames``, a closing ``FRAMES`` read in
every test, and runs of two tests as two fresh starts (both domains reset
and the bench's reference state renewed between them), since the tool takes
at most 12 runs: ``+test=errors,frames`` replaces ``+test=errors``.
``make eco-src`` applies both patches to a copy in build/eco/src.

2. Tests
========

The test ``frames`` checks three complete frames, refused writes to 0x10
and reads of 0x11 and 0x1F, closing beats of frames cut after 300 samples
and after pixel 0, a clear with the output idle, the clear-and-count cycle
(the last beat held with ``axis_tready`` low, which rises one edge before,
at and one edge after the clearing edge, reading 0, 1 and 1), a core reset
in mid-frame with reads during it and in the first ring cycle after it, a
ring reset idle and in mid-traffic, a ring reset inside a core reset
(0x0000), three scenarios at a full FIFO, and the wrap from 0xFFFF to 0
after 65,536 frames cut after pixel 0. The results below come from
``signoff run signoff/swt_top_eco.toml --only ...`` on the patched sources.

=============================================  ==================================================
Check                                          Result
=============================================  ==================================================
lock, design, bench (12 runs)                  pass; ``errors,frames`` 18.3 s, all runs 33.5 s
bench on the frozen RTL with the bench patch   fails: 43 mismatches in ``errors,frames``, 2 in
                                               every other run (4 in ``workload``), all on
                                               ``FRAMES`` reads
mutants                                        29 of 30 and 20 of 20 control, survivor 15 as in
                                               release 1.0.1 (none drawn in the new logic)
coverage (bench before the fresh-start runs)   99.738 % lines (762 of 764), 99.349 % branches
                                               (305 of 307), the frozen top's two points
=============================================  ==================================================

No mutant of the tool's draw fell in the new logic. 23 mutants of it, made
by hand in a scratch copy, were run: 21 were killed. Two are not seen at the
ports: ``hold_frames`` without reset (the ring copies only after the
acknowledge crosses back, by which time the register has reloaded), and the
gate enable without ``!rst_n`` (seen only from a start that misses the
reset edge). A run of ``stalls`` after ``errors``, which no sign-off run
makes, read ``FIFO`` as 0x090A (high-water mark 9 under an occupancy of 10):
the frozen RTL copies ``fifo_peak`` one edge behind ``fifo_level``, and the
specification does not say that the copy holds both from one edge.

3. How the ECO is made
======================

``make eco-fill`` runs these stages, each redone when its inputs' content
changes:

1. ``eco-synth`` synthesizes the patched top with the top's own synthesis
   settings as flow variant ``frames``.
2. ``eco-patch`` (``scripts/eco_patch.py``) compares the frozen and the
   patched synthesis and the routed top by random simulation, with register,
   macro and port outputs as cut points shared by name: two independent
   draws of 65,536 patterns each, a quarter of the bits of each at a one
   density of 1/2, 1/8, 7/8 and 1/32. Changed endpoints are register, gate
   and macro pins whose value differs or whose cone reads a new register.
   Each is rewired to its patched cone, built from old nets of equal value
   where they exist with room for two more loads, and from copies of the
   patched gates where not. A net that reads a new register never counts as
   equal to an old one, and the ways from the chains' last flops to their
   ports are not reused. The old cones' gates that drive nothing else are
   removed. New flops take their scan twins, their reset and scan enable
   from the nearest equal net with room, and their clock from a leaf of
   their own gate's tree. A new gate takes a leaf of the free clock tree,
   and is cloned above 8 registers, each clone driving its group through a
   clock buffer. The new flops join a chain of their domain between the
   two neighbouring chain flops nearest to them, those of one gate in a
   row. Patch loads that would take a net over 8 go to buffers. The result
   is a Tcl file of odb edits.
3. ``eco-route`` (``flow/swt_top/frames_eco.tcl``) reads the frozen top
   with sign-off's own parasitics, applies the edits between the two halves
   of an incremental global route, legalizes the new cells with every start
   cell locked, repairs slew, load and hold on the patch's nets only (every
   other net held), moves the new gate's clock pin up its leaf's buffer
   chain when its port register is late, routes, repairs antennas and
   fills, and stops if a start cell moved.
4. ``eco-fill`` draws metal and active fill as ``top-fill`` does.

The lanes are not touched: the ECO reads their views and filled GDS as the
release built them.

4. Trial runs
=============

The stages were run on release 1.0.1's top as built by ``make release`` at
fa3ec0c (its routed top is the release's: the later changes touch only the
lane's fill and the sign-off configurations). Each trial was judged by
``signoff run signoff/swt_top_eco.toml`` on the layout groups, without
drc, bench, gatesim, coverage, mutants, power and ir.

The trials below are listed in order, each with the cause of its misses
and the change that followed. Figures are sign-off's, slow corner for setup
and the worst corner for hold, in ns.

==========================================  ===============================================================
Trial                                       Sign-off of the layout groups
==========================================  ===============================================================
1: first patch, new flops at a chain's      equiv fails at ``u_ring.transmit_shift[12]``; fanout 33 and 23
end, gate through two buffers               on two old nets; ``axis_tready`` meets logic without its buffer;
                                            output setup -0.098 (new chain end to ``scan_out[16]``); hold
                                            -0.468 on 10 scan hops; port skew 0.623; 1,048 nets rerouted
2: two draws, scan paths and port nets      equiv, frozen, electrical and placement pass; hold -0.376 on 7
kept out of reuse, flops inside a chain,    scan hops from ``hold_frames`` to ``frames_total``; port skew
fanout buffers, hold margin 0.07            0.532 (``frames_total[0]`` at 4.435 against a mean of 3.904)
3: gate cloned, each clone driving its      hold -0.039 on one scan hop; clock slew 384 ps at 16 counter
8 registers, flops of a gate in a row       flops (limit 150); slew 2.9 ns and setup -2.05 at the clones'
                                            enable; 401 cells added (target 400)
4: a clock buffer after each clone, slew    stopped in the ECO: a start cell that the slew repair resized
and load repair on the patch's nets         overlapped its locked neighbours (DPL-0033)
5: start cells held during the repairs      stopped in the ECO: the hold repair cannot buffer ahead of a
                                            held start cell's scan pin (RSZ-3009 at
                                            ``u_config/stage_lines[9]``, the chain's old successor)
==========================================  ===============================================================

The causes, in order: a buffer on chain 19's way to its port also drove
the read multiplexer, and the patch reused its net, which the stitching
then gave to the new flops (bit 12 read the chain); the cone builder hung
new loads on full nets; a net of a port counted as an equal net; the new
chain end sat far from its port; in trial 2, the new gate (``sg13g2_slgcp_1``)
drove two clock buffers 212 fF away (slew 1.34 ns, 1.07 ns of delay), so
its registers were clocked late and the scan hops into them missed hold;
in trial 3 each clone drove its registers with no buffer, and the enable
net to the clones, which the ECO did not repair, was too slow for
``axis_tready``'s budget. The ECO's own estimates missed every one of the
clock misses: it read the port registers of trial 2 at 3.34 ns, where
sign-off read 4.44 ns, so its clock alignment and hold repair judged the
wrong figures.

Trials 2 and 3 kept every start cell in place (``frozen`` passes) and
proved the patched netlist against the patched synthesis (``equiv``
passes). Trial 1 rerouted 1,048 nets by sign-off's count, where the ECO
counted 677 nets whose pins changed: the router rips up their neighbours
too. Trial 3 added 401 cells and removed 238.

5. Not done
===========

* No trial closed the new gate's branch. The next step is the one that the
  trials point to: judge and repair the branch on sign-off's own parasitics
  of the patched layout (a second round, as the frozen top's timing ECO
  does), hold the start cells' masters by a check of their own instead of
  by held instances, and repair the clones' enable net.
* The ECO is not signed off, and no clean ``make signoff`` has built it:
  ``make signoff`` does not yet run the ECO after the frozen build, and
  neither ``make handoff`` nor ``make check-views`` writes the changed
  top's views.
* drc, lvs, gatesim, power and ir of the changed top were not run, and
  coverage ran before the bench's fresh-start runs.
* The README's release 1.1 section, the integration notes' list of changed
  views and the tag ``v1.1`` wait for the sign-off.
