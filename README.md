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

The design is not signed off. The top's RTL is at revision 1.3: it holds the
`FRAMES` register and the fixes of eight defects of the laid-out top, five
in revision 1.2 and three in revision 1.3, and the top was laid out again
(section "Top revisions 1.2 and 1.3"). One `make signoff` at commit c03f504
met every timing, electrical, clock, power, IR, LVS, crossing and function
check of both levels, and every rule of the kit's deck but its density
rules. Those stand open in two cases that the block cannot meet alone, both
listed in signoff/pending with a 'tool:' reason: the lane alone holds no
TopMetal2, which it leaves to the top's grid, and the top's 800 um windows
across the memory controller's keep-out are marked although the deck's own
figures read them above the minimum inside the outline. The project's
density check stands in and passes. The lane's configuration without the
density rules, which the top takes for its lane macro, gives SIGNOFF PASS.
Release 1.0 (tag `v1.0`, run record "Release 1.0 sign-off") stays the last
signed-off release, and release 1.0.1 (tag `v1.0.1`) the last release. The
lane's RTL and both outlines are frozen.

## Targets and measured results

Figures come from `make signoff` at commit c03f504 (run record "Defects of
top revision 1.2 and the new run"), in a checkout whose build folder was
empty at the start of the session and in which every stage was built from
this tree's commits. The lane's figures equal those of releases 1.0 and
1.0.1 to the last digit, and the levels' figures are recorded in
runs/signoff.csv. Timing is sign-off's: extracted parasitics, 5 % OCV, slow
corner 1.08 V 125 C for setup and every corner for hold, modes `func` and
`shift`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane | 7.5 ns, 225 ps setup uncertainty | setup slack +0.070 ns (slow, func), every mode and corner met | lane sign-off |
| Hold, lane | 50 ps uncertainty, slow and fast | +0.050 ns worst (fast corner) | lane sign-off |
| Core clock, top | as above | setup slack +0.227 ns (slow, func), every mode and corner met | top sign-off |
| Hold, top | as above | +0.051 ns worst (fast corner) | top sign-off |
| Flat timing across the hierarchy | as above | setup +0.070 ns flat and hierarchical (func, slow), +2.181 ns flat against +2.117 (func, fast); hold +0.050 ns flat and hierarchical (fast), +0.149 (slow); shift met with room | `make flat-timing` |
| Bank clock lead (DR-9) | 0.8 to 1.0 ns ahead of the registers | 0.999 ns (slow, after the tree) | run record "Lane clock tree, routing and first full sign-off" |
| Throughput | 4 pixels per cycle | 4.000 (`FIGURE pixels_per_cycle`, top bench workload run) | top bench |
| State write-back | within 28 cycles of its read | 21 cycles, checked by an assertion in every lane run | lane bench |
| Lane outline at start | 52 % utilization | 1,466.88 x 997.92 um, 52.1 % at the floorplan, 71.4 % routed (cells and macros) | lane sign-off |
| Top outline | L around the NE quarter | 4,600.64 x 2,263.74 um, keep-out x 1,586.88 to 4,600.64, y 1,225.82 to 2,263.74; 60.6 % routed (cells and macros); the LEF abstract gives the L as `OVERLAP` rectangles | top sign-off, `make check-views` |
| Clock latency and skew | (none stated) | lane 2.14 ns latency, 0.33 ns skew; top 3.68 ns latency, 0.94 ns skew (slow, mean arrival at the port registers and sign-off's skew figure) | sign-off `clocks`, integration notes Section 8 |
| Port register skew | 0.5 ns from the mean (with macros) | lane 0.196 ns; top 0.413 ns | sign-off `clocks` |
| Power (top workload, typical) | (none stated) | lane 91.1 mW; top with its four lanes 386.9 mW | sign-off `power` |
| Channels between partitions | 40 um at most | 40 um | floorplan and clocking plan, Section 2.1 |
| Static IR drop | 3 % per rail (1.0 % lane, 2.0 % top) | lane 0.20 % VDD, 0.23 % VSS; top 1.01 % VDD, 0.98 % VSS, fed only at the TopMetal2 strap ends; sum 1.21 % and 1.21 % | sign-off, `make level-figures` |
| DRC, LVS, antennas | clean | lane: LVS and antennas clean, DRC clean but for the kit's global TopMetal2 density (0 % in the lane, 26 to 27 % over each lane in the top), open, and clean without the density rules; top: LVS and antennas clean, DRC clean but for 89 density windows across the keep-out's edges, open | sign-off, `make density-check` |
| Cells per lane | about 18,000 (estimate) | 35,157 logic cells (42,766 placed with scan, tree and repair) | lane sign-off |
| Top cells of its own | about 11,000 (estimate) | 8,867 logic cells (9,344 with the synthesis buffers and ties) | top sign-off |
| Line and branch coverage | 90 % | lane 100 % and 100 %; top 99.7 % and 99.4 % | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | lane passes with survivors 29, 90, 106, 109; top passes with survivor 15 (29 of 30, 20 of 20 control) | sign-off `mutants` |
| Scan chains | every chain shifts | lane 4 chains of 946 flops; top 20 chains, 18,948 of 18,948 flops chained, every chain shifts in its length | `make scan-shift` |
| Control outputs after each reset | never unknown | 4,505 checks in 16 windows, none unknown | `make fourstate` |

## Release 1.0.1

Release 1.0.1 corrects the hand-off of release 1.0 on the frozen RTL and
targets. Its release run is `make release` at d4af39e, once, in a clean
checkout with an empty build folder. It is released with its open items
below and is not signed off. What changed from release 1.0:

- The cloned clock gates' nets are renamed flat where the tree builder makes
  them, so every SPEF of the top matches its database. Release 1.0's top
  Liberty views, final reports and ECO rounds had read four clock nets
  without wire load (STA-1650). Every session that reads a SPEF now stops on
  a reader warning, and `make check-views` reads the logs of the sessions
  that wrote the views.
- Both LEF abstracts carry `ANTENNAGATEAREA` and `ANTENNADIFFAREA` on every
  signal pin, from the kit's cell LEF (integration notes, Section 11).
- Both GDS carry metal and active fill (`make lane-fill`, `make top-fill`).
  The lane's metal fill stays inside its abstract's obstructions, clear of
  the bands along its edges in which the top routes. Both sign-off
  configurations run the kit's density rules.
- The top takes its lane macro from `signoff/swt_lane_macro.toml`, the
  lane's checks on the same filled GDS without the chip-level density rules
  (SIGNOFF PASS), since its LVS and levels checks need a passing lane run.
- The top's deck runs without the kit's extra rule decks, as a release run
  does above 10,000 cells (over three hours on the filled top).
- `make release` runs `make signoff`, both `--release` runs one after the
  other, `make handoff` and `make check-views`.

Verdicts of the release run:

| Run | Verdict |
|---|---|
| `signoff run signoff/swt_lane.toml` (in `make signoff`) | SIGNOFF OPEN swt_lane: 28 passed, drc open (rule TM2.c); setup +0.0696 ns, hold +0.049891 ns, 91.1 mW |
| `signoff run signoff/swt_lane_macro.toml` (in `make signoff`) | SIGNOFF PASS swt_lane_macro: 29 passed |
| `signoff run signoff/swt_top.toml` (in `make signoff`) | SIGNOFF OPEN swt_top: 29 passed, drc open (89 density windows, rules AFil.g2 and M1Fil.h to M5Fil.h); setup +0.217202 ns, hold +0.052133 ns, 388.1 mW |
| own checks (in `make signoff`) | `7 passed, 0 failed` (8,921 s for `make signoff`): flat timing, IR sum 1.21 % and 1.22 %, scan flush of 20 chains (18,883 of 18,883 flops), four-state reset (4,505 checks, none unknown), density check 0 misses on both levels |
| `signoff run signoff/swt_lane.toml --release` | SIGNOFF FAIL swt_lane: 29 passed, drc failed on rule TM2.c, which a release run does not take as open; figures as above |
| `signoff run signoff/swt_top.toml --release` | SIGNOFF FAIL swt_top: 30 passed, drc failed on the 89 density windows, as above; figures as above |
| `make handoff`, `make check-views` | 19 passed, 0 failed (views of every level, corner and mode read back, 10 writer logs without warnings, antenna figures on 91 lane and 226 top pins); `make release` ends `3 passed, 2 failed` in 12,342 s, the two failures being the `--release` runs |

Known limitations: the density deck's two 'tool:' cases above
(signoff/pending), for which `make density-check` stands in; the fill's
effect on timing is not in sign-off's figures, and grounded fill bounds it
at 0.195 ns of the lane's setup (run record "Release 1.0.1 sign-off",
Section 3); the cell counts are about twice the estimate, because the
products stage and the frequency correction need more logic than the plan
counted and every flip-flop carries a reset and a scan mux (nothing was
padded or cut); the open items below stand.

## Top revisions 1.2 and 1.3

The top's RTL holds the `FRAMES` status register of revision 1.1 and the
fixes of eight defects found in the laid-out top (design review, Sections 5
and 6), and the top was laid out again from its synthesis after each
revision. The lane is unchanged. Revision 1.2:

- The FIFO register's high-water mark follows the occupancy after each edge,
  so a copy never reads a mark below its occupancy (test `fifo_mark`).
- A frame start that applies `ENABLE` = 0 ends the cut frame's packet with a
  closing beat where its pixel-0 beat would have arrived, and a closing beat
  that finds the FIFO full waits for room (test `disable_cut`).
- Each domain sees the other domain's reset only through two more stages of
  its own clock, with no scan bypass, and one registered apply decision
  drives the core copy and the four sequencer channels. The status holding
  registers are not reset, and the handshake restarts after a core reset.
  The top's crossing waiver names the two synchronizers and asks for four
  stages, so sign-off's crossings check fails on logic that the other
  domain's reset reaches.
- The top's LEF abstract is cut to the L, which it gives as two `OVERLAP`
  rectangles, and `make check-views` compares it with the L of the database.
- The timing ECO buffers a clock gate's enable that arrives late with a slow
  edge (`ECO_GATE_BUFFER`, set for the top only).

Revision 1.3:

- After a core reset the core takes a commit request only once it has seen
  it low, so a commit that the ring drops across a short core reset is never
  applied (test `core_reset_commit`).
- The core checks a commit's copy three edges after taking it and keeps it
  only if it still sees the ring out of reset, so a copy of a shadow set
  that a ring reset has changed is never checked, applied or reported.
  `CLEAR` and the rejection act at that check (test `ring_reset_copy`).
- The line-gap check is made only with `ENABLE` at 1, like every other check
  (test `enable_gap`).

Verdicts of `make signoff` at c03f504 (7 passed, 0 failed, 4,438 s) and of the
hand-off after it:

| Run | Verdict |
|---|---|
| `signoff run signoff/swt_lane.toml` | SIGNOFF OPEN swt_lane: 28 passed, drc open (rule TM2.c, 'tool:'); setup +0.0696 ns, hold +0.049891 ns, 91.1 mW |
| `signoff run signoff/swt_lane_macro.toml` | SIGNOFF PASS swt_lane_macro: 29 passed |
| `signoff run signoff/swt_top.toml` | SIGNOFF OPEN swt_top: 29 passed, drc open (89 density windows, rules AFil.g2 and M1Fil.h to M5Fil.h, 'tool:'); setup +0.226569 ns, hold +0.050536 ns, 386.9 mW, crossings 7 of 7 |
| own checks | flat timing, IR sum 1.21 % and 1.21 %, scan flush of 20 chains (18,948 of 18,948 flops), four-state reset (4,505 checks, none unknown), density check 0 misses on both levels |
| `make handoff`, `make check-views` | 20 passed, 0 failed, the top's abstract among them (2 `OVERLAP` rectangles tile the L, 300 shapes inside it) |
| `tests/check_views/faults.sh` | 11 passed: each broken view fails, the abstract as `write_abstract_lef` writes it in the outline check |

The run record "Defects of top revision 1.2 and the new run" gives the
failing cases on the old design and the run's figures, and the run record
"Defects of the top and its new run" those of revision 1.2. The release 1.1
ECO (patches in eco/, `scripts/eco_patch.py`, `flow/swt_top/frames_eco.tcl`
and `signoff/swt_top_eco.toml`) patched `FRAMES` into release 1.0.1's routed
top. The new layout does not need it, so it is no longer built or run in CI.
Its Makefile targets (`make eco-fill` and the steps before it) run at commit
c1c481d (run record "Release 1.1: FRAMES register as an ECO").

## RTL freeze

The lane's RTL is frozen since the merge's 33rd FIFO slot (design review
I-1, reason in its commit). The top's RTL changed after that only for the
`FRAMES` register and the defects of design review Sections 5 and 6, each
with its reason in its commit. The outlines are frozen and stand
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
full-size RTL of both levels (the lane frozen, the top at revision 1.3), constraints by mode, the kit set-up
script that removes the withdrawn 512x32 macro, both levels from RTL to GDS
with their clock trees (the lane's early bank branch of DR-9, the top's trunk
with balanced taps and leaves), routing, the scripted ECO stage (one round on
the lane, two on the top) and full sign-off, the project's own checks, and
the hand-off views with their read-back check.

Open and weak points:

- The top's flow still leaves its last setup misses to the ECO: before the
  ECO, sign-off's parasitics read -0.079 ns (two endpoints in the merge's
  output register) at c03f504, inside the flow's target of -0.10 ns, but
  -0.4505 ns at revision 1.2 and -0.196 ns for release 1.0.1's top. Why the
  result moves that far with small RTL changes outside the merge was not
  traced. Three flow runs with different fixes had missed the target before
  release 1.0 (run record "Top closure at the cause").
- The ECO's clock alignment judges a move by one net's arrival and not the
  load it adds, so it took two rounds on the release database. It moves late
  leaves only; an early port register is not moved.
- No register is skewed by the ECO, since every register has a timed path
  from a reset port in `shift`.
- Cell counts are about twice the estimate (run record "Trial synthesis and
  CORDIC_ITER").
- The kit's density deck marks two cases that the block cannot meet alone,
  listed in signoff/pending with a `tool:` reason. The lane holds no
  TopMetal2, which the specification leaves to the top's grid (26 to 27 %
  over each lane in the top), and the top's 800 um windows across the
  keep-out's edges are marked although the deck's own figures read them
  above the minimum inside the outline. `make density-check` stands in for
  both.
- Sign-off's timing does not see the fill. Extracted as a grounded net, the
  lane's fill took 0.195 ns of setup at nominal extraction, more than the
  lane's 0.070 ns margin. Floating fill takes less, and fill drawn only to
  the density minimum or kept away from critical nets would take less
  again; neither was measured.
- The kit's filler script fills only inside a seal ring, so the fill is
  drawn by `flow/lib/fill.py` with the kit's sizes and rules.
- The top's deck and LVS take the lanes as black boxes, checked by the
  lane's own runs.
- The top's deck runs without the kit's extra rule decks (a release run
  leaves them out above 10,000 cells). Four of the six ran on the filled top
  at fa3ec0c with no marker; two did not end there.
- The top bench keeps status events away from a clearing commit's edge
  instead of checking the order that specification Section 8.3 gives for
  them.
- The tests of revision 1.3 have known limits. `ring_reset_copy` sweeps
  the ring reset up to 36.25 ns after the `COMMIT` write, so it does not
  reach the row of a reset more than five cycles after the write.
  `enable_gap` places the copy within one to seven cycles of frame A's
  start, not at one edge. `core_reset_commit` judges the frames after the
  reset by packet length, `tlast` and the register reads, since their
  results are all zero at a tracking start. Both timed resets are driven in
  a zero-delay simulation, 0.15 ns or more from a clock edge.
- The top abstract's `OVERLAP` outline was read back by OpenROAD alone. A
  tool that ignores that layer takes the bounding box as the block's area.
- The figures rest on the SRAM's Liberty views as the kit gives them.
- CI takes about 11 minutes (650 s alone on a fresh clone of dee8960 with
  an empty HOME; 697 s at c03f504 at nice 19 beside the sign-off run); the
  top's coverage step is the longest.

Mutant survivors are left with reasons: lane 29 (a comparison bit that cannot
change the result), 90 and 109 (bank write enable stuck or without reset:
rewrites of the last written word, which a tracking start overwrites), 106
(GAIN reload in frames whose results are not specified); top 15 (a FIFO
entry's clock gate on the inverted clock writes the same word half a cycle
early into the slot under the write pointer, which is never read in that
cycle, so no port can show it). The top's former survivor 18 (the first
stage of `u_config.u_ring_up_sync` stuck at 1) is caught by the test
`ring_reset_copy` since revision 1.3.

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
levels and on the lane's macro configuration (the lane's beside the top's
build) and the project's own checks: flat timing across the hierarchy
(`scripts/flat_timing.sh`), the IR sum and level figures
(`scripts/level_figures.py`), the scan flush of every chain
(`scripts/scan_shift.py`) and the four-state reset simulation
(`scripts/fourstate.sh`), and the density of both filled levels inside
their outlines (`scripts/density_check.py`, beside the top's sign-off). It
took 4,438 s on 15 cores at c03f504, with both levels built to their
filled GDS earlier in the same build folder (the lane's two sign-offs 32
minutes, the top's sign-off 30 minutes, most of it the kit's density deck,
the own checks 12 minutes). From an empty build folder the flow of both
levels adds about an hour (58 minutes at c03f504, `make top-fill`). Each own check has a planted-fault test (`make
scan-shift-selftest`, `make fourstate-selftest`, `make
level-figures-selftest`, which covers flat timing too, `make
density-check-selftest`, `tests/check_floorplan/selftest.sh` and
`tests/check_views/faults.sh`).

`make release` runs `make signoff`, then `signoff run --release` on the lane
and on the top, one after the other, each with its own output folder, and
then `make handoff` and `make check-views`.

`make handoff` then writes the hand-off views of both levels to
build/handoff (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC
per mode), and `make check-views` reads each back in OpenROAD, OpenSTA or
KLayout. It fails on any error or warning there or in the logs of the
sessions that wrote the views, on a signal pin of an abstract without
antenna figures, and on a top abstract whose outline is not the L of its
database or that holds a shape in the keep-out.

Stage targets: `lane-synth` to `lane-place`, `lane-cts`, `lane-grt`,
`lane-route`, `lane-final`, `lane-eco`, `lane-fill`, `lane-abstract`, and
the same for `top-`; `top-eco`, `density-check`, `check-kit`, `check-floorplan`, `check-placed`,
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
