# Hit-map merger (hmm)

The hit-map merger and re-clusterer of the tracker concentrator ASIC. One block serves one pixel module of
16 front-end chips: it takes their hit-map records on sixteen valid/ready links, stores each trigger's hit
map in eight banks of two-port SRAM, scans the previous trigger row by row to build clusters, joins clusters
across the seven chip-column boundaries and sends one 64-bit record per cluster, in row order, on an
AXI4-Stream output. It is built flat in IHP SG13G2 at 120.24 MHz (`clk`, 8.316 ns) with an APB3 slave on
`pclk` (20 MHz, asynchronous). The base revision is `hmm`. The final revision `hmm_final` adds the seed
pixel and per-chip thresholds in the same outline, pins, memory places and grid. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst).

![routed layout of the base revision, run 15](doc/layout.png)

## Status

Figures come from the runs named here. The records are under [runs/](runs/), with the run table in
[runs/runs.rst](runs/runs.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).
The current figures of both revisions come from run 15: the layouts were built from commit `665c4e8`
with 6 flow threads and signed off by `make signoff` in a clean checkout of commit `8f20bf7`, which
differs from `665c4e8` only in the testbench, the bench run list, the pending rows, the CI script and documents. The
boundary rate run was added after that sign-off (commit `cff97c6`) and fails on the same RTL.

**Base revision `hmm`.** **Not signed off: SIGNOFF OPEN.** `make signoff` (run 15) passes 25 checks: slack in both
modes at all three corners (39 of 39), electrical, clocks, DRC (the kit's extra rules off), LVS, routing,
antenna, grid, IR drop, power, crossings, equivalence, the RTL comparison, constraints, size and the goals.
Open, and listed, are bench, coverage, mutants and gate simulation: the interior and row end runs fail
(see below), and coverage and mutants do not start while a run fails. Setup is +0.113 ns at slow, hold
+0.078 ns at fast, IR drop 0.48% at 130.0 mW. The own checks pass, each with its fault case: scan shift
through all 8 chains (25,995 bits), four-state reset, floorplan (50.06%) and layout.

**Final revision `hmm_final`.** **Not signed off: SIGNOFF OPEN.** `make signoff` (run 15) passes 26 checks, the base's 25
and the frozen check of outline, pins and pin order against the base layout. Setup is +0.114 ns at slow,
hold +0.059 ns at fast, IR drop 0.30% at 126.1 mW, and DRC, LVS and routing are clean. Bench, coverage,
mutants and gate simulation are open for the same latency runs as the base. The own checks pass, each
with its fault case: scan shift (30,554 bits), four-state reset, layout, and the frozen pins, memories
and straps (1,436 pins, 16 memories, 53,104 strap shapes identical to the base). The floorplan check fails
on utilization alone (58.41% against 51 to 53%), the listed miss, so `make signoff` exits with an error.

Since release 1.1 a row end that closes nothing goes straight to the scanner's report register, the
pixel check's coverage is formed at the row end from the current-row hulls, and a merger decision that
finishes no group releases its row at once. This took the two interior cases that missed within the
table bound from 10 to 8 cycles and most interior records from 7 to 6. New directed bench runs then
measured the forms that still miss, and a rate case that misses the trigger rate.

Open items, listed in [signoff/pending](signoff/pending) where they are sign-off or own-check misses:

- Trigger rate with many boundary groups. Streams of triggers that meet all three rate conditions but
  carry new boundary pairs on all seven boundaries in every other row run at 453 cycles per trigger
  against 264 (449, 266 and 316 in the other forms of the boundary rate run). The merger settles such
  boundaries and accumulates their groups one per cycle and holds the scan. The workload meets the rate
  (262 and 263 cycles). This misses the requirement's rate and is the first item to fix.
- Record latency. The bench counts every record from the read of segment 7 of its closing row, as the
  requirement does, so the segment-0 interior records that wait for other banks' row ends meet 8 cycles
  (6 at most). Within the table bound a boundary group behind four or three runs of segment 7 in its
  closing row takes 10 and 9 cycles, and five more new boundary pairs in the row of an active boundary
  12, where the scan is also held 7 cycles. A closing row waits for every scanner's row end, which each
  table takes one run per cycle after the last segment's runs, and for the merger's boundary steps. The
  bench runs that measure these cases fail, so coverage and mutants cannot start and gate simulation
  fails in both revisions. The last coverage and mutant figures are those of release 1.0 (base) and run 13
  (final, 27 of 30 and 15 of 20 mutants).
- Final utilization: 58.41% (run 15) of the fixed outline at placement against 51 to 53%, after three
  attempts at its cause (run 13): the combinational seed logic, the seed fields and shared tie cells.
  The seed registers and their ties alone take about 5.2 points.
- Global routing leaves tracks over the router's adjusted capacity: 6,501 (base) and 8,818 (final) in
  run 15. Detailed routing ends with no violation.
- Release runs (`make release`) were not run: the release bars fail on any open item.


## Targets and results

| target | limit | base `hmm` (run 15) | final `hmm_final` (run 15) |
|---|---|---|---|
| core clock, setup | 8.316 ns at slow, 5% OCV, 0.25 ns uncertainty | +0.113 ns (func, slow), also the smallest setup-type figure | +0.114 ns (func, slow), also the smallest setup-type figure |
| hold | slow and fast, 0.05 ns uncertainty | +0.078 ns (fast) | +0.059 ns (fast) |
| trigger rate | one trigger per 264 cycles within the rate conditions | 262 cycles on the workload; 453, 449, 266 and 316 on the boundary rate run (not met) | 263 on the workload; the same boundary rate figures (not met) |
| record latency | 8 cycles from the closing row's read | 8 on the workload; directed cases up to 10 (boundary group behind a dense closing row) and 12 (new boundary pairs), not met | the same |
| scanner loops | 1.25 ns margin, routed, slow | table +1.50 ns, accumulator +2.96 ns | table +1.52 ns, accumulator +2.98 ns |
| frozen floorplan | final's pins, memories and straps as the base's | | 1,436 pins, 16 memories, 53,104 strap shapes identical (own check); frozen check passes |
| size | 1.5 x planned (195,000 and 211,500 cells) | 161,167 in synthesis (size check passes) | 187,642 in synthesis (size check passes) |
| outline | 2,802.72 x 3,114.72 um, keep-out 250 x 250 um | met | same outline, pins, memories, straps |
| utilization | 48% at freeze, final near 52% | 50.06% | 58.41%, not met |
| static IR drop | 3% per rail | 0.48% VDD, 0.32% VSS at 130.0 mW | 0.30% VDD, 0.29% VSS at 126.1 mW |
| DRC, LVS, routing | no marker | pass (extra rules off), router 0 violations | pass (extra rules off), router 0 violations |
| bench | every run passes | 14 of 16 items; the interior and row end runs fail (listed); the boundary rate run, added after the sign-off, fails (listed) | the same as the base |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | cannot start (listed); 98.6%, 97.1%, 26 of 30, 16 of 20 at release 1.0 | cannot start (listed); 27 of 30, 15 of 20 in run 13 |


## Known weaknesses

- Three mutants in the scanner table cannot show at the ports: a falling-edge clock on one hull register
  group (its registers are never read in the half cycle), the row end's merge flag (the merger drops
  that bit) and a root bit that only differs when the east owner is invalid. They stay as survivors.
- The overflow figures change by up to a factor of two between runs of similar netlists, so the floorplan
  changes were kept only where a cause stood behind them (run 08 record).
- The IR figure rests on the workload's activity without cell delays, so glitch power is left out.
- The kit's extra DRC rules and the density rules were not run on this die.
- Hand-off timing views come from the flow's extraction scaled by 11% per corner, as sign-off does.
- The specification review of the early interior report (review 7) left two texts undefined (how a
  root's check covers its merged entries, and "interior" for a root that merged a boundary entry); the
  directed cases give the model's records there.
- A boundary group at the end of the scan whose entry merged an entry with a boundary record in row 31
  exceeds 8 cycles by the specification's own count. No bench case measures it.
- The interior latency cases beyond the table bound subtract every held cycle of the trigger, so a
  pass there would not be certain, while a miss is.
- The sign-off's peak memory on the final revision at 6 cores is 45.3 GB of 48 GB (run 15).
- The mutant survivors listed above were last measured at release 1.0; mutants cannot run on the
  current testbench while the latency runs fail.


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
| `make handoff` | GDS, LEF, Liberty and SPEF at slow, typical and fast, netlist, SDC per mode, pin order and a manifest of sizes and SHA-1 in `build/handoff/` |
| `make equiv` | equivalence of a netlist (`EQUIV_NETLIST=...`) with the RTL |
| `make function` | sign-off of lock, design, bench, coverage and mutants |
| `make early` | constraints and taps on the placed design |
| `make checks` | four-state reset check and floorplan check, with their fault cases |
| `make release` | for each revision, the sign-off run with the release bars, its figures recorded |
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

The table lists only commits whose sign-off passed. Tags are made on these commits but have not reached
the landed repository, which holds branch `main` only, so the commit identifies each release.

| release | revision | commit | sign-off run | hand-off manifest |
|---|---|---|---|---|
| `hmm-1.0` | base | `9cea0a6` | SIGNOFF PASS, release run 11a on the layout of run 11; own checks pass | run 11 record, [runs/11_base_signoff.rst](runs/11_base_signoff.rst) |

Withdrawn, never signed off: `hmm-1.1` (base, `695cdc4`, figures of run 14) and `hmm-1.2` (base,
`9e9b98f`, figures of run 15) were named on commits whose sign-off was SIGNOFF OPEN. They are not
releases. The boundary-heavy rate miss and the latency forms measured since then apply to `hmm-1.0` as
well, whose testbench did not measure them.

The next signed-off base release will be `hmm-1.3` and the first final release `hmm_final-1.0`. Neither
exists yet: the sign-off of both revisions is still open (see Status).

