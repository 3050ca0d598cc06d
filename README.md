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

![Routed top level: three lanes in the long arm, one in the short arm, the memory controller's keep-out to the north-east](runs/img/swt_top_route.png)

The routed lane is in runs/img/swt_lane_route.png.

The design is **not signed off**. The lane partition is: its full run gave
`SIGNOFF PASS swt_lane` (29 checks passed, DRC and LVS among them). The top
is routed to GDS and its first full run passes LVS, IR drop, the bench on
RTL and netlists, equivalence and mutants, but misses timing, electrical and
clock checks; each miss stands in `signoff/pending` with its figure.

## Targets and measured results

Lane figures come from `signoff run signoff/swt_lane.toml --record` on the
routed lane after the ECO stage (flow of commit 4fe3657, recorded in
runs/signoff.csv). Top figures come from `signoff run signoff/swt_top.toml
-D variant=base` on the routed top before any ECO (flow of commit de14d82).
Timing is sign-off's: extracted parasitics, 5 % OCV, slow corner 1.08 V
125 C for setup and every corner for hold.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane | 7.5 ns, 225 ps setup uncertainty | setup slack +0.069 ns (slow, func), every mode and corner met | lane sign-off, runs/lane_route.rst |
| Hold, lane | 50 ps uncertainty, slow and fast | +0.035 ns worst (fast corner) | lane sign-off |
| Core clock and hold, top | as above | setup -2.432 ns at the FIFO entry clock gates (101 endpoints, I-1); hold -0.098 ns on 6 `iq2` input registers; shift setup -0.865 ns on a reset-bypass path | top sign-off, runs/top_route.rst |
| Flat timing across the hierarchy | as above | slow: setup -2.432 ns (func), -0.865 ns (shift), hold -0.126 ns (hierarchical -2.432, -0.865, -0.098); fast corner met flat and hierarchical | `make flat-timing` |
| Bank clock lead (DR-9) | 0.8 to 1.0 ns ahead of the registers | 0.999 ns (slow, after the tree) | runs/lane_route.rst |
| Throughput | 4 pixels per cycle | 4.000 (`FIGURE pixels_per_cycle`, top bench workload run) | top bench |
| State write-back | within 28 cycles of its read | 21 cycles, checked by an assertion in every lane run | lane bench |
| Lane outline at start | 52 % utilization | 1,466.88 x 997.92 um, 52.1 % at the floorplan, 71.2 % routed (cells and macros) | flow/swt_lane/outline.mk, lane sign-off |
| Top outline | L around the NE quarter | 4,600.64 x 2,263.74 um, keep-out x 1,586.88 to 4,600.64, y 1,225.82 to 2,263.74; 60.3 % routed (cells and macros) | flow/swt_top/outline.mk, top sign-off |
| Clock latency and skew | (none stated) | lane 2.14 ns, 0.32 ns; top 3.59 ns, 1.49 ns (port registers 0.82 ns from the mean, limit 0.5 ns) | `make level-figures`, sign-off `clocks` |
| Power (top workload, typical) | (none stated) | lane 91.0 mW; top with its four lanes 387.7 mW | sign-off `power` |
| Channels between partitions | 40 um at most | 40 um | flow/swt_top/outline.mk |
| Static IR drop | 3 % per rail (1.0 % lane, 2.0 % top) | lane 0.20 % VDD, 0.23 % VSS; top 1.01 % VDD, 0.98 % VSS, fed only at the TopMetal2 strap ends; sum 1.21 % on each rail | sign-off, `make level-figures` |
| DRC, LVS, antennas | clean | lane and top clean (the top's deck takes the lanes as black boxes, passed in the lane's run; density was not checked) | sign-off |
| Cells per lane | about 18,000 (estimate) | 35,157 logic cells (42,648 placed with scan, tree and repair) | lane sign-off |
| Top cells of its own | about 11,000 (estimate) | 9,743 logic cells | flow cell count |
| Line and branch coverage | 90 % | lane and top pass | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | lane passes with survivors 29, 90, 106, 109; top passes (30 of 30 and 20 of 20 in the bench runs) | sign-off `mutants` |
| Scan chains | every chain shifts | lane 4 chains of 946 flops; top 20 chains, 18,814 of 18,814 flops chained, every chain shifts in its length | `make scan-shift` |
| Control outputs after each reset | never unknown | 4,505 checks in 16 windows, none unknown | `make fourstate` |

## What is closed and what is open

Closed: the specification with both reviews (doc/design_review.rst), the
reference model and both self-checking benches, the full-size RTL of both
levels, constraints by mode, the kit set-up script that removes the withdrawn
512x32 macro, the lane from RTL to GDS through clock tree (with the early
bank branch of DR-9), routing, the scripted ECO stage and its full sign-off,
the top from RTL to GDS with DRC, LVS and IR drop passing, and the project's
own checks (scan flush, four-state reset simulation, IR sum, flat timing).

Open (all listed in `signoff/pending` with their figures):

- Top timing. The FIFO entries' clock gates miss setup by up to 2.43 ns
  (I-1 in doc/design_review.rst): their enables follow `axis_tready`, and
  each gate drives 67 flip-flops spread across the bit-sliced merge, so it
  sees the clock early. The planned fix is in the merge RTL, one physical
  entry more than the 32 of capacity, so that the arriving beat is written
  whatever `axis_tready` does. Six `iq2` input registers miss hold by up to
  0.098 ns, and one reset-bypass path misses shift-mode setup by 0.865 ns.
- Top electrical and clock checks: slew on the same gate enables (up to
  3.91 ns), one 304.5 fF load, two clock roots with a fanout of 16, port
  register skew of 0.82 ns (limit 0.5 ns) and clock-pin slew of 256 ps on
  three pins at the typical corner.
- The top's ECO stage exists (`make top-eco`) but was not run on this
  database: its fixes of hold and electrical misses wait for the merge
  change, which rebuilds the top.
- RTL freeze. Both outlines are fixed and stand as goals in the sign-off
  configurations, but the RTL is not frozen while the merge change is
  pending.
- `make signoff` (every level from a clean checkout to GDS, with the
  project's own checks) has not yet been run end to end; the figures above
  come from the stage targets and direct flow calls of this phase, whose
  scripts are all committed.
- Cell counts are about twice the estimate (runs/trial_synthesis.rst).

Mutant survivors are left with reasons: lane 29 (a comparison bit that cannot
change the result), 90 and 109 (bank write enable stuck or without reset:
rewrites of the last written word, which a tracking start overwrites), 106
(GAIN reload in frames whose results are not specified).

## Running

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the sign-off command's function checks (lock, design, bench,
mutants, and coverage on the lane) on both levels, the lane's flow through
global placement with the kit and floorplan checks, the early sign-off of
both levels and the placed-design checks, and ends with a line
`N passed, N failed`.

`make signoff` builds both levels from the RTL to GDS, runs the ECO stage,
`signoff run` on both levels and the project's own checks: flat timing
across the hierarchy (`scripts/flat_timing.sh`), the IR sum and level figures
(`scripts/level_figures.py`), the scan flush of every chain
(`scripts/scan_shift.py`) and the four-state reset simulation
(`scripts/fourstate.sh`). It takes several hours. Each own check has a
planted-fault test (`make scan-shift-selftest`, `make fourstate-selftest`,
`make level-figures-selftest`, which covers flat timing too, and
`tests/check_floorplan/selftest.sh`).

Stage targets: `lane-synth` to `lane-place`, `lane-cts`, `lane-grt`,
`lane-route`, `lane-final`, `lane-eco`, `lane-abstract`, and the same for
`top-`; `check-kit`, `check-floorplan`, `check-placed`, `pictures`.

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with the slang front end, Verilator 5, Icarus Verilog
13, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.
`build/` holds every generated file and may be a link to a cache folder.

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification, interface, floorplan and clocking, integration notes, macro map, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model |
| tb/ | lane and top testbenches |
| constraints/ | SDC of both levels, by mode |
| flow/ | kit set-up, Tcl flow library and per-block setup, floorplan, power, scan, clock and ECO files |
| scripts/ | stage runner, outline derivations, own checks |
| signoff/ | sign-off configurations, locked limits and pending items |
| tests/ | fault tests of the own checks, test inputs in tests/cases/ |
| runs/ | run table, run records and layout pictures |
