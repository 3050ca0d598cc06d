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

Release 1.0 is signed off. `make signoff` at commit 875c261, in a checkout
cloned with an empty build folder, gave `SIGNOFF PASS swt_lane` (29 checks)
and `SIGNOFF PASS swt_top` (30 checks), and the project's own checks passed
(flat timing, IR sum and level figures, scan flush of every chain,
four-state reset simulation): `7 passed, 0 failed`. `signoff run --release`
on its databases then gave `SIGNOFF PASS` on both levels, and the hand-off
views of `make handoff` were read back by `make check-views` with 16 of 16
passing. The RTL and both outlines are frozen.

## Targets and measured results

Figures come from `make signoff` at commit 875c261 in a checkout cloned with
an empty build folder. Its first run there, at c85c963, built every stage
up to the routed top and was stopped during the top's sign-off, because the
top's port register skew had failed (run record "Top closure at the cause",
Section 5). The run at 875c261 rebuilt the ECO stages and ran both sign-offs
and the own checks in full, with every earlier stage up to date by content.
Both levels' figures are recorded in runs/signoff.csv. Timing is sign-off's:
extracted parasitics, 5 % OCV, slow corner 1.08 V 125 C for setup and every
corner for hold, modes `func` and `shift`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane | 7.5 ns, 225 ps setup uncertainty | setup slack +0.070 ns (slow, func), every mode and corner met | lane sign-off |
| Hold, lane | 50 ps uncertainty, slow and fast | +0.050 ns worst (fast corner) | lane sign-off |
| Core clock, top | as above | setup slack +0.217 ns (slow, func), every mode and corner met | top sign-off |
| Hold, top | as above | +0.052 ns worst (fast corner) | top sign-off |
| Flat timing across the hierarchy | as above | setup +0.070 ns flat and hierarchical (func, slow), +2.301 ns flat against +2.117 (func, fast); hold +0.050 ns flat and hierarchical (fast), +0.081 (slow); shift met with room | `make flat-timing` |
| Bank clock lead (DR-9) | 0.8 to 1.0 ns ahead of the registers | 0.999 ns (slow, after the tree) | run record "Lane clock tree, routing and first full sign-off" |
| Throughput | 4 pixels per cycle | 4.000 (`FIGURE pixels_per_cycle`, top bench workload run) | top bench |
| State write-back | within 28 cycles of its read | 21 cycles, checked by an assertion in every lane run | lane bench |
| Lane outline at start | 52 % utilization | 1,466.88 x 997.92 um, 52.1 % at the floorplan, 71.4 % routed (cells and macros) | lane sign-off |
| Top outline | L around the NE quarter | 4,600.64 x 2,263.74 um, keep-out x 1,586.88 to 4,600.64, y 1,225.82 to 2,263.74; 60.5 % routed (cells and macros) | top sign-off |
| Clock latency and skew | (none stated) | lane 2.14 ns latency, 0.33 ns skew; top 3.89 ns, 0.88 ns | sign-off `clocks` |
| Port register skew | 0.5 ns from the mean (with macros) | lane 0.196 ns; top 0.451 ns | sign-off `clocks` |
| Power (top workload, typical) | (none stated) | lane 91.1 mW; top with its four lanes 388.1 mW | sign-off `power` |
| Channels between partitions | 40 um at most | 40 um | floorplan and clocking plan, Section 2.1 |
| Static IR drop | 3 % per rail (1.0 % lane, 2.0 % top) | lane 0.20 % VDD, 0.23 % VSS; top 1.01 % VDD, 0.99 % VSS, fed only at the TopMetal2 strap ends; sum 1.21 % and 1.22 % | sign-off, `make level-figures` |
| DRC, LVS, antennas | clean | lane and top clean (the top's deck takes the lanes as black boxes, which the lane's run checks; density was not checked) | sign-off |
| Cells per lane | about 18,000 (estimate) | 35,157 logic cells (42,766 placed with scan, tree and repair) | lane sign-off |
| Top cells of its own | about 11,000 (estimate) | 8,546 logic cells (15,581 placed with the tree, repair and port buffers) | top sign-off |
| Line and branch coverage | 90 % | lane 100 % and 100 %; top 99.7 % and 99.3 % | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | lane passes with survivors 29, 90, 106, 109; top passes with survivor 15 | sign-off `mutants` |
| Scan chains | every chain shifts | lane 4 chains of 946 flops; top 20 chains, 18,883 of 18,883 flops chained, every chain shifts in its length | `make scan-shift` |
| Control outputs after each reset | never unknown | 4,505 checks in 16 windows, none unknown | `make fourstate` |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, whose message begins "Release
1.0". Its RTL, constraints, flow and sign-off configurations are those of
875c261, on whose databases the release runs ran; it adds the run records,
runs/signoff.csv and the documents. It holds the frozen RTL of
both levels, the reference model and both testbenches, the constraints by
mode, the flow scripts with their ECO stage, the kit set-up script, the
sign-off configurations with the locked limits, and the documents: the
specification, the interface specification, the floorplan and clocking
plan, the integration notes, the macro map and the design review table.
The hand-off views are built, not committed: `make handoff` after
`make signoff` writes GDS, LEF, Liberty per corner, netlists, SPEF per corner
and SDC per mode for both levels, and `make check-views` reads them back.

Verdicts of the release run (`make signoff` at 875c261, then
`signoff run --release` on its databases):

| Run | Verdict |
|---|---|
| `make signoff` | 7 passed, 0 failed in 80 minutes |
| `signoff run signoff/swt_lane.toml` (in `make signoff`) | SIGNOFF PASS swt_lane: 29 passed; setup +0.070 ns, hold +0.050 ns |
| `signoff run signoff/swt_top.toml` (in `make signoff`) | SIGNOFF PASS swt_top: 30 passed; setup +0.217 ns, hold +0.052 ns |
| `signoff run signoff/swt_lane.toml --release` | SIGNOFF PASS swt_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| `signoff run signoff/swt_top.toml --release` | SIGNOFF PASS swt_top: 31 passed; not applicable: frozen, rebuilt, faults |
| `make check-views` on `make handoff` | 16 passed, 0 failed |

No bar failed, and signoff/pending is empty. Both `--release` runs ran in
the checkout of `make signoff`, with --out folders of their own. The lane's
ran while the top's sign-off was still running, when runs/signoff.csv held
the lane's new figures and the top's earlier ones; its record check compares
the lane's figures, which this commit holds unchanged.

Known limitations: the cell counts are about twice the estimate, because the
products stage and the frequency correction need more logic than the plan
counted and every flip-flop carries a reset and a scan mux (nothing was
padded or cut); metal and active density were not checked and the GDS
carries no fill; the abstracts carry no antenna data; the open items below
stand.

## RTL freeze

The RTL is frozen. The last change was the merge's 33rd FIFO slot (design
review I-1, reason in its commit). The outlines are frozen with it and stand
as goals in both sign-off configurations: the lane die is 1,466.88 x
997.92 um (52.1 % utilization at the floorplan), the top L is 4,600.64 x
2,263.74 um with the memory controller's keep-out at x 1,586.88 to 4,600.64
and y 1,225.82 to 2,263.74, so the long arm is 4,600.64 x 1,225.82 um and the
short arm 1,586.88 x 1,037.92 um (floorplan and clocking plan, Section 2.5). From now
on an RTL change needs a reason from a report, a review finding or a failing
test, written in its commit. CI runs coverage on both levels.

## What is closed and what is open

Closed: the specification with both reviews (design review table, every
finding closed), the reference model and both self-checking benches, the
full-size RTL of both levels (frozen), constraints by mode, the kit set-up
script that removes the withdrawn 512x32 macro, both levels from RTL to GDS
with their clock trees (the lane's early bank branch of DR-9, the top's trunk
with balanced taps and leaves), routing, the scripted ECO stage (one round on
the lane, two on the top) and full sign-off, the project's own checks, and
the hand-off views with their read-back check.

Open and weak points:

- The top's flow still leaves its last setup misses to the ECO: before the
  ECO, sign-off read -0.196 ns on 7 endpoints of the merge's read
  multiplexer (target -0.10 ns), and a port register skew of 0.668 ns that
  the ECO's clock alignment closes. Three flow runs with different fixes
  missed the target; the best is kept (run record "Top closure at the
  cause").
- The ECO's clock alignment judges a move by one net's arrival and not the
  load it adds, so it took two rounds on the release database. It moves late
  leaves only; an early port register is not moved.
- No register is skewed by the ECO, since every register has a timed path
  from a reset port in `shift`.
- Cell counts are about twice the estimate (run record "Trial synthesis and
  CORDIC_ITER").
- Density and fill were not checked; the GDS carries no metal fill. The
  top's deck checks the lanes as black boxes. The abstracts carry no antenna
  data.
- The figures rest on the SRAM's Liberty views as the kit gives them.
- The top's Liberty views were written with ten nets of cloned clock gates
  unannotated: the nets keep hierarchy separators in their names
  (integration notes, Section 13).
- CI takes 16 to 22 minutes, depending on the machine's load; the top's
  coverage step is the longest.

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

It runs four chains side by side: the top's coverage, the top's other
function checks (lock, design, bench, mutants), the lane's function checks
with coverage, and the lane's flow through global placement with the kit and
floorplan checks, the early sign-off of both levels and the placed-design
checks. It ends with a line `N passed, N failed`.

`make signoff` builds both levels from the RTL to GDS, runs the ECO stage
(one round on the lane, two on the top), `signoff run --record` on both
levels (the lane's beside the top's build) and the project's own checks: flat
timing across the hierarchy (`scripts/flat_timing.sh`), the IR sum and level
figures (`scripts/level_figures.py`), the scan flush of every chain
(`scripts/scan_shift.py`) and the four-state reset simulation
(`scripts/fourstate.sh`). It takes about 2.5 hours on 15 cores. Each own
check has a planted-fault test (`make scan-shift-selftest`,
`make fourstate-selftest`, `make level-figures-selftest`, which covers flat
timing too, `tests/check_floorplan/selftest.sh` and
`tests/check_views/faults.sh`).

`make handoff` then writes the hand-off views of both levels to
build/handoff (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC
per mode), and `make check-views` reads each back in OpenROAD, OpenSTA or
KLayout and fails on any error or warning.

Stage targets: `lane-synth` to `lane-place`, `lane-cts`, `lane-grt`,
`lane-route`, `lane-final`, `lane-eco`, `lane-abstract`, and the same for
`top-`; `top-eco`, `check-kit`, `check-floorplan`, `check-placed`,
`pictures`, `layer-rc-fit`.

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
