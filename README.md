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

Both levels are signed off by `make signoff` in a clean checkout:
`SIGNOFF PASS swt_lane` (29 checks) and `SIGNOFF PASS swt_top` (30 checks),
with the project's own checks passing (flat timing, IR sum, level figures,
scan flush of every chain, four-state reset simulation). Its last run, at
commit 3b80e3a, ended `7 passed, 0 failed`; the run before it, at 72e7810,
gave the same verdicts and figures but lost the lane's exit status in one
step (runs/signoff_run.rst). The RTL and both outlines are frozen.

## Targets and measured results

Figures come from `make signoff` at commit 72e7810 and again at 3b80e3a,
which gave the same figures, run in a checkout that was cloned with an empty
build folder; its lane stages through routing were built there by `make` at
5a465ea, whose inputs to those stages are the same, and every later stage
was rebuilt at 72e7810. Both levels' figures are recorded in
runs/signoff.csv. Timing is sign-off's: extracted parasitics, 5 % OCV, slow
corner 1.08 V 125 C for setup and every corner for hold, modes `func` and
`shift`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane | 7.5 ns, 225 ps setup uncertainty | setup slack +0.069 ns (slow, func), every mode and corner met | lane sign-off, runs/lane_route.rst |
| Hold, lane | 50 ps uncertainty, slow and fast | +0.035 ns worst (fast corner) | lane sign-off |
| Core clock, top | as above | setup slack +0.054 ns (slow, func), every mode and corner met | top sign-off, runs/top_eco.rst |
| Hold, top | as above | +0.031 ns worst (fast corner) | top sign-off |
| Flat timing across the hierarchy | as above | setup +0.054 ns flat and hierarchical (func, slow), +2.282 ns flat against +2.081 (func, fast); hold +0.018 ns flat against +0.031 hierarchical (fast), +0.032 against +0.092 (slow); shift met with room | `make flat-timing` |
| Bank clock lead (DR-9) | 0.8 to 1.0 ns ahead of the registers | 0.999 ns (slow, after the tree) | runs/lane_route.rst |
| Throughput | 4 pixels per cycle | 4.000 (`FIGURE pixels_per_cycle`, top bench workload run) | top bench |
| State write-back | within 28 cycles of its read | 21 cycles, checked by an assertion in every lane run | lane bench |
| Lane outline at start | 52 % utilization | 1,466.88 x 997.92 um, 52.1 % at the floorplan, 71.2 % routed (cells and macros) | flow/swt_lane/outline.mk, lane sign-off |
| Top outline | L around the NE quarter | 4,600.64 x 2,263.74 um, keep-out x 1,586.88 to 4,600.64, y 1,225.82 to 2,263.74; 60.3 % routed (cells and macros) | flow/swt_top/outline.mk, top sign-off |
| Clock latency and skew | (none stated) | lane 2.14 ns latency, 0.32 ns skew; top 3.92 ns, 0.66 ns | `make level-figures`, sign-off `clocks` |
| Port register skew | 0.5 ns from the mean (with macros) | lane 0.195 ns; top 0.313 ns | sign-off `clocks` |
| Power (top workload, typical) | (none stated) | lane 91.0 mW; top with its four lanes 388.5 mW | sign-off `power` |
| Channels between partitions | 40 um at most | 40 um | flow/swt_top/outline.mk |
| Static IR drop | 3 % per rail (1.0 % lane, 2.0 % top) | lane 0.20 % VDD, 0.23 % VSS; top 1.01 % VDD, 0.98 % VSS, fed only at the TopMetal2 strap ends; sum 1.21 % on each rail | sign-off, `make level-figures` |
| DRC, LVS, antennas | clean | lane and top clean (the top's deck takes the lanes as black boxes, passed in the lane's run; density was not checked) | sign-off |
| Cells per lane | about 18,000 (estimate) | 35,157 logic cells (42,648 placed with scan, tree and repair) | lane sign-off |
| Top cells of its own | about 11,000 (estimate) | 8,546 logic cells (452 ABC buffers apart) | flow cell count |
| Line and branch coverage | 90 % | lane 100 % and 100 %; top 99.7 % and 99.3 % | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | lane passes with survivors 29, 90, 106, 109; top passes with survivor 15 | sign-off `mutants` |
| Scan chains | every chain shifts | lane 4 chains of 946 flops; top 20 chains, 18,883 of 18,883 flops chained, every chain shifts in its length | `make scan-shift` |
| Control outputs after each reset | never unknown | 4,505 checks in 16 windows, none unknown | `make fourstate` |

## RTL freeze

The RTL is frozen. The last change was the merge's 33rd FIFO slot (design
review I-1, reason in its commit). The outlines are frozen with it and stand
as goals in both sign-off configurations: the lane die is 1,466.88 x
997.92 um (52.1 % utilization at the floorplan), the top L is 4,600.64 x
2,263.74 um with the memory controller's keep-out at x 1,586.88 to 4,600.64
and y 1,225.82 to 2,263.74, so the long arm is 4,600.64 x 1,225.82 um and the
short arm 1,586.88 x 1,037.92 um (doc/floorplan.rst, Section 2.5). From now
on an RTL change needs a reason from a report, a review finding or a failing
test, written in its commit. CI runs coverage on both levels.

## What is closed and what is open

Closed: the specification with both reviews (doc/design_review.rst, every
finding closed), the reference model and both self-checking benches, the
full-size RTL of both levels (frozen), constraints by mode, the kit set-up
script that removes the withdrawn 512x32 macro, both levels from RTL to GDS
with their clock trees (the lane's early bank branch of DR-9, the top's trunk
with balanced taps and leaves), routing, the scripted ECO stage (one round on
the lane, two on the top) and full sign-off, and the project's own checks.

Open and weak points:

- CI takes about 30 minutes against the aim of 20, because the top's coverage
  run alone takes about 20 minutes.
- Cell counts are about twice the estimate (runs/trial_synthesis.rst).
- The top's flow leaves long nets between the column's input channel and the
  configuration logic with up to 3.57 ns of slew after routing; the ECO
  repairs them, but why the flow's own repair left them was not
  investigated (runs/top_eco.rst).
- The ECO's useful skew step names port registers by a path to their data
  pin. Paths that reach a port through a register's other pins are not
  asked.
- The figures rest on the SRAM's Liberty views as the kit gives them; the
  top's deck checks the lanes as black boxes and density was not checked.

Mutant survivors are left with reasons: lane 29 (a comparison bit that cannot
change the result), 90 and 109 (bank write enable stuck or without reset:
rewrites of the last written word, which a tracking start overwrites), 106
(GAIN reload in frames whose results are not specified); top 15 (a FIFO
entry's clock gate on the inverted clock writes the same word half a cycle
early into the slot under the write pointer, which is never read in that
cycle, so no port can show it).

## Running

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the sign-off command's function checks (lock, design, bench,
mutants and coverage) on both levels, the lane's flow through
global placement with the kit and floorplan checks, the early sign-off of
both levels and the placed-design checks, and ends with a line
`N passed, N failed`.

`make signoff` builds both levels from the RTL to GDS, runs the ECO stage
(one round on the lane, two on the top), `signoff run --record` on both
levels (the lane's beside the top's build) and the project's own checks: flat timing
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
