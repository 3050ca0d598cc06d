# Lighter-SWT

Lighter-SWT is the shear-wave displacement estimator of an ultrasound
elastography SoC, implemented on IHP SG13G2 at 133.33 MHz. Four lanes each
track up to 512 pixels of beamformed 12-bit I/Q: they form lag-one complex
products in slow time and depth, sum them over an 8-sample axial window and
two frame pairs, take both phases by CORDIC, correct the slow-time phase by
the axial mean frequency and integrate the displacement per pixel. The pixel
state lives in four two-port 256x32 banks per lane, sixteen macros in all.
The lane (`swt_lane`) is a hardened partition placed four times in the
L-shaped top (`swt_top`), which holds the input distribution, the
tracking-region sequencer, the AXI4-Stream output merge and the register
ring.

![Placed top level](runs/img/swt_top_place.png)

The design is **not signed off**. Both levels are placed at 7.5 ns with scan
and clock gates in; clock trees, routing, GDS and the full sign-off run are
the next phase.

## Targets and measured results

The figures below come from commit 03b0e15 (RTL, benches and flow as placed), unless a row names another source.
Placed timing is at the slow corner (1.08 V, 125 C) with ideal clocks and
placement parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 7.5 ns (133.33 MHz) | lane WNS +0.236 ns; top WNS -0.460 ns on one scan input path, +0.021 ns on functional paths (placed, ideal clocks) | runs/lane_placement.rst, runs/top_placement.rst |
| Hold, slow and fast corner | 50 ps uncertainty | not measured: no clock tree yet; lane bank inputs at -0.66 ns before the tree (DR-9) | runs/lane_placement.rst |
| Throughput | 4 pixels per cycle | 4.000 (`FIGURE pixels_per_cycle`, top bench workload run) | top bench |
| State write-back | within 28 cycles of its read | 21 cycles, checked by an assertion in every lane run | lane bench |
| Lane utilization at start | 52 % | 52.1 % at the floorplan, 55.1 % placed | flow/swt_lane/outline.mk |
| Channels between partitions | 40 um at most | 40 um | flow/swt_top/outline.mk |
| Merge region density | 60 % at most (DR-6) | 58.7 % placed | runs/top_placement.rst |
| Cells per lane | about 18,000 (estimate) | 35,157 logic cells, 9,276 ABC buffers (`CORDIC_ITER` = 8) | runs/trial_synthesis.rst |
| Top cells of its own | about 11,000 (estimate) | 9,617 logic cells, 502 ABC buffers | runs/top_placement.rst |
| Static IR drop | 3 % per rail (1.0 % lane, 2.0 % top) | not run | open |
| Setup/hold in `shift`, fast corner, SI | sign-off timing | not run | open |
| DRC, LVS, antennas | clean | not run | open |
| Line and branch coverage | 90 % | lane 100 % lines, 100 % branches | lane bench |
| Mutants | 26 of 30, 14 of 20 control | lane 29 of 30 and 17 of 20; top 30 of 30 and 19 of 20 | signoff runs |

## What is closed and what is open

Closed in this phase: the specification with its review (doc/), the
reference model and both self-checking benches, the full-size RTL of both
levels, the constraints by mode, the kit set-up script that removes the
withdrawn 512x32 macro, and the flow through placement of both levels with a
designed floorplan, scan chains and clock gates.

Open: clock trees (DR-9 bank clock lead), routing, GDS, the full `signoff`
run of both levels in both modes, IR drop (DR-10), the project's own scripts
for flat timing, scan shift simulation, four-state simulation and the IR sum,
and RTL freeze. The cell counts are about twice the estimate, as recorded in
runs/trial_synthesis.rst. Weaknesses found so far are listed in
doc/design_review.rst and the run records.

## Running

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the sign-off command's function checks (lock, design, bench,
mutants) on both levels, the lane's flow through global placement with the
kit and floorplan checks, the early sign-off of both levels and the
placed-design checks, and ends with a line `N passed, N failed`.

Other targets: `make lane-place`, `make lane-abstract`, `make top-place`,
`make lane-early`, `make top-early`, `make check-kit`, `make check-floorplan`,
`make check-placed`, `make pictures`.

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with the slang front end, Verilator 5, Python 3 and the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. `build/` holds every generated file
and may be a link to a cache folder.

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification, interface, floorplan and clocking, integration notes, macro map, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model |
| tb/ | lane and top testbenches |
| constraints/ | SDC of both levels, by mode |
| flow/ | kit set-up, Tcl flow library and per-block setup, floorplan, power, scan and clock files |
| scripts/ | stage runner, outline derivations, file lists |
| signoff/ | sign-off configurations and locked limits |
| tests/ | checks of the kit set-up and the floorplan scripts, with planted faults |
| runs/ | run table, run records and layout pictures |
