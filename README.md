# Hit-map merger (hmm)

The hit-map merger and re-clusterer of the tracker concentrator ASIC. One block serves one pixel module of
16 front-end chips: it takes their hit-map records on sixteen valid/ready links, stores each trigger's hit
map in eight banks of two-port SRAM, scans the previous trigger row by row to build clusters, joins clusters
across the seven chip-column boundaries and sends one 64-bit record per cluster, in row order, on an
AXI4-Stream output. It is built flat in IHP SG13G2 at 120.24 MHz (`clk`, 8.316 ns) with an APB3 slave on
`pclk` (20 MHz, asynchronous). The base revision is `hmm`. The final revision `hmm_final` adds the seed
pixel and per-chip thresholds in the same outline, pins, memory places and grid. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst).

![routed layout of the base revision](doc/layout.png)

## Status

Figures come from the runs named here. The records are under [runs/](runs/), with the run table in
[runs/runs.rst](runs/runs.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

**Base revision `hmm`.** **Signed off.** The release sign-off (`signoff run signoff/hmm.toml --release`, run 11a, from commit
`9cea0a6`) gave SIGNOFF PASS with 30 checks on the layout of run 11, built from commit `105fd31`. The
first full run of that layout had passed 29 checks and failed only the record check, on a stale pending
row for the `runs/signoff.csv` that the same run wrote. Slack in both modes at all three corners,
electrical, clocks, DRC (the kit's extra rules off), LVS, routing, antenna, grid, IR drop, power,
crossings, equivalence, the RTL comparison, gate simulation, bench (16 runs), coverage, mutants, size and
the goals pass. The own checks pass on run 11, each with its fault case: scan shift through all 8 chains
(25,299 bits), four-state reset, floorplan (49.70% in the fixed outline) and layout.

**Final revision `hmm_final`.** **Not signed off.** Its layout (run 12, from commit `6f566d1`) closes timing after the ECO (setup
+0.080 ns, hold +0.099 ns in the flow), routes without a violation, keeps both scanner loops above 1.25 ns
and keeps the base's pins, memory places and orientations, and supply straps, which the own check
compares with the base layout. Its bench passes all 16 runs with 263 cycles per trigger and a worst
record latency of 8 cycles. It misses its utilization target (59.52% against 51 to 53%), which stays
open in the pending list. Its full sign-off run (from commit `6f566d1`, run 12) had passed lock, design,
size, structure, bench, antenna, grid, equiv, macros, coverage, frozen (outline, pins and pin order
against the base layout), crossings, rtl, placement, LVS, DRC, electrical, parasitics, slack (39 of 39),
corners, power, gate simulation and IR drop, and had failed mutants, when this README was written; its
routing and constraint checks were still running, so no verdict stands for it. That commit's testbench
let two seed mutants survive (25 of 30 against 26); the seed cases added in commit `858405c` catch both, and the
final revision's lock, design, bench, coverage and mutants checks pass on it.

Open items, listed in [signoff/pending](signoff/pending) where they are sign-off or own-check misses:

- The final revision fills 59.52% of the fixed outline against a target near 52% (51 to 53% in the
  floorplan check). The seed logic is 21% more cells than the base, not the 8% the requirement estimated.
- Global routing still leaves tracks over the router's adjusted capacity: 29,988 on run 11 and 16,649 on
  the final revision (run 12), down to 8,312 on the frozen netlist in the changed floorplan (from 30,067 in run 06)
  but back up with the 17% larger netlist. Detailed routing ends with no violation on every run.
- Interior records behind a run carried to segment 7 or a segment of four runs take 13 and 9 cycles; the
  latency table in the specification lists these, and no bench run asserts them.


## Targets and results

| target | limit | base `hmm` (run 11) | final `hmm_final` (run 12) |
|---|---|---|---|
| core clock, setup | 8.316 ns at slow, 5% OCV, 0.25 ns uncertainty | +0.139 ns (func, slow) | slack check passes (39 of 39), +0.080 ns in the flow |
| hold | slow and fast, 0.05 ns uncertainty | +0.079 ns (fast) | +0.099 ns after the ECO (flow) |
| trigger rate | one trigger per 264 cycles | 262 cycles | 263 cycles |
| record latency | 8 cycles from the closing read | 8 (workload), every latency case within 8 | 8 (workload), every latency case within 8 |
| scanner loops | 1.25 ns margin, routed, slow | table +1.50 ns, accumulator +3.18 ns | table +1.49 ns, accumulator +3.05 ns |
| frozen floorplan | final's pins, memories and straps as the base's | | 1,436 pins, 16 memories, 53,104 strap shapes identical (own check) |
| size | 1.5 x planned (195,000 and 211,500 cells) | 142,290 (buffers and ties aside) | 177,108 in synthesis (size check passes) |
| outline | 2,802.72 x 3,114.72 um, keep-out 250 x 250 um | met | same outline, pins, memories, straps (own check) |
| utilization | 48% at freeze, final near 52% | 47.96% at freeze (run 06), 49.70% in run 11 | 59.52%, not met |
| static IR drop | 3% per rail | 0.26% VDD, 0.24% VSS at 124.8 mW | passes (sign-off of run 12) |
| DRC, LVS, routing | no marker | pass (extra rules off) | DRC and LVS pass, router 0 violations |
| bench, coverage | all runs, 90% lines and branches | 16 runs, 98.6% lines, 97.1% branches | 16 runs pass, coverage passes |
| mutants | 85% overall, 70% in control | 26 of 30, 16 of 20 | 25 of 30 at `6f566d1`; passes at `858405c` |


## Known weaknesses

- Three mutants in the scanner table cannot show at the ports: a falling-edge clock on one hull register
  group (its registers are never read in the half cycle), the row end's merge flag (the merger drops
  that bit) and a root bit that only differs when the east owner is invalid. They stay as survivors.
- The overflow figures change by up to a factor of two between runs of similar netlists, so the floorplan
  changes were kept only where a cause stood behind them (run 08 record).
- The IR figure rests on the workload's activity without cell delays, so glitch power is left out.
- The kit's extra DRC rules and the density rules were not run on this die.
- Hand-off timing views come from the flow's extraction scaled by 11% per corner, as sign-off does.


## Building and testing

The test command that the landing checks run is

    bash .ci/run

It runs the sign-off command on the lock, the design description, the testbench, coverage and mutants;
the flow through global placement at the real clock; the equivalence check of the placed netlist against
the RTL; the early sign-off of the constraints on the placed design; and the project's own checks of the
floorplan and of the reset state, each with its fault case. It then runs function, placement and early
sign-off of the final revision. It ends with a line `N passed, N failed`.

Every target builds the base revision. With `REVISION=final` it builds the final revision instead: make
applies `eco/hmm_final.patch` to a copy of `rtl/` and `tb/` under `build/final/src` and works under
`build/final/`, in the base's outline, pins, memory places and grid.

| target | what it does |
|---|---|
| `make synth` | synthesis of `hmm_top` with the slow library |
| `make place` | floorplan, pins, grid, scan swap and stitch, global placement under `build/flow/` |
| `make cts route final eco` | clock tree, routing, GDS, and the scripted ECO on the routed database |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and pin order in `build/handoff/` |
| `make equiv` | equivalence of a netlist (`EQUIV_NETLIST=...`) with the RTL |
| `make function` | sign-off of lock, design, bench, coverage and mutants |
| `make early` | constraints and taps on the placed design |
| `make checks` | four-state reset check and floorplan check, with their fault cases |
| `make signoff` | for each revision, the whole flow to the ECO's GDS, the hand-off views, the full sign-off run and the own checks (scan shift through every chain, four-state reset, floorplan, layout, and for the final revision the frozen pins, memories and straps), each with its fault case |
| `make loops` | slack of the scanner's two one-cycle loops on the routed layout |

`build/` holds every result and may be a link to a cache folder. Each stage depends on a digest of its
sources, so it is redone when their content changes.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD, KLayout, Verilator, ImageMagick (for the layout picture only) and the IHP SG13G2 PDK under
`$PDK_ROOT`. Synthesis, the router, the simulator and the equivalence check are named, with their versions
and the step each runs, in [tools/README.rst](tools/README.rst).

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | own checks and their test inputs (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings and our floorplan, grid, scan, clock, repair, ECO and hand-off scripts |
| `scripts/` | own checks on the layout and the power feed points |
| `eco/` | the final revision's RTL and testbench change, as a patch on the base |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | everything that names a particular tool |
## Releases

| tag | revision | commit | sign-off |
|---|---|---|---|
| `hmm-1.0` | base | `9cea0a6` | SIGNOFF PASS (release run 11a), own checks pass |
| `hmm_final-1.0` | final | `6f566d1` | not signed off: utilization 59.52% against 51 to 53% (pending); sign-off run not finished at tagging |
