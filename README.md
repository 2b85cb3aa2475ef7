# Hit-map merger (hmm)

The hit-map merger and re-clusterer of the tracker concentrator ASIC. One block serves one pixel module of
16 front-end chips: it takes their hit-map records on sixteen valid/ready links, stores each trigger's hit
map in eight banks of two-port SRAM, scans the previous trigger row by row to build clusters, joins clusters
across the seven chip-column boundaries and sends one 64-bit record per cluster, in row order, on an
AXI4-Stream output. It is built flat in IHP SG13G2 at 120.24 MHz (`clk`, 8.316 ns) with an APB3 slave on
`pclk` (20 MHz, asynchronous). The base revision is `hmm`. The final revision `hmm_final` adds the seed
pixel and per-chip thresholds in the same outline, pins, memory places and grid. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst).

![routed layout of the base revision, run 20](doc/layout.png)

## Status

Figures come from the runs named here. The records are under [runs/](runs/), with the run table in
[runs/runs.rst](runs/runs.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).
The current figures come from run 20, the layouts of both revisions at commit `5e56ee7` (the head of the
RTL and of the final revision's patch), and from run 20b, the base rebuilt from the same sources with the
shift constraints of `115c0f6`. Later commits change the pending list, bench cases (`89b4b1a`,
`d51b77b`, `460a8b4`) and documents only.

Run 20 mends data faults found beyond and within the table bound: a scanner that fell behind stopped
under the merger's hold and deadlocked the block, a run folded into an entry whose report was taken in
the same cycle was lost, a row-31 run placed in the entry of a reported root inherited its merged
entries, and the second accumulate path and a fold read one group port in one cycle. It holds the links
at the trigger's completion when `links_enable` is cleared, lets a configuration write wait for the
acknowledge of the one before, and raises the scan hold only with a full output queue while the output
is free, which brings the stream at the third rate condition to 262 cycles per trigger. Two of the
latency forms over 8 cycles are mended (a row-31 chain taken with the pick, a third group folded in the
pick's accumulate). The abstract no longer obstructs TopMetal2 or the keep-out. Every bench run passes in both revisions
except `repair_latency`, which holds the latency forms still over 8 cycles (Open items).

**Base revision `hmm`.** **Not signed off.** The sign-off run of run 20 (`make signoff-revision
REVISION=base` on the layout of `5e56ee7`) was stopped unfinished after 10,400 s, with the exceptions,
routing, goal and record checks still running, so it has no verdict. DRC (the kit's extra rules off), LVS,
slack in both modes at all three corners (39 of 39), IR drop, equivalence, the RTL comparison and the
structure check (with `apb_pwdata[31:1]` listed by bit) pass, and the gate-level runs pass but the listed
`repair_latency` ones, and the clock check passes. Bench, coverage, crossings and the constraint check
failed on the run's own configuration: the bench's pending row missed the item name, the coverage row came
late, and that layout's ECO and its shift constraints came from a trial that left `scan_en` free in
`shift` (see Also open). The corrected rows and constraints are on `main`. Run 20b rebuilt the base with
them: structure, crossings, electrical, corners and slack pass (39 of 39), and its clock and constraint
checks were still running when it was stopped. DRC, LVS, IR and the gate-level runs were not run on run
20b's layout. The landing's dry run of `.ci/run` at `743de7b` passes (11 of 11), with the function step
open on the listed latency run.

The last release is `hmm-1.3` (run 19, commit `f95500e`, SIGNOFF PASS). It has the data faults above,
which its bench did not reach.

**Final revision `hmm_final`.** **Not signed off: no sign-off run on its layouts of run 20 or 20b.**
Run 20b laid it out from `5e56ee7` with the constraints of `115c0f6` in the frozen floorplan: setup
+0.053 ns and hold +0.076 ns in the flow after the ECO, detailed routing clean, loops +1.51/+3.22 ns,
utilization 64.28% (listed). The frozen check passes (pins, memories and straps as the base's), and so
does the abstract check. Its bench is the base's with
the seed runs, and all its runs pass in the simulator but `repair_latency`, as in the base.

Open items, listed in [signoff/pending](signoff/pending):

- Record latency: within the table bound some records leave more than 8 cycles after their closing read
  (bench run `repair_latency`): 9 cycles for a row-31 root whose run reaches bank column 127 and joins
  four groups, for two such roots in one row end that join four and three groups, and for a row-31 root
  that folds the group of its column-0 owner before a pixel of the bank to the west at column 127; 10
  for a row-31 root taken after a chain whose east edge lies beyond its own; 14 for a row-31 bar whose
  records name every boundary group. With that run failing, sign-off judges neither coverage nor mutants, and the
  gate-level runs of it fail too.
- Utilization: the base is at 55.62% against its own 40 to 52%, the final at 64.28% against 51 to 53%
  (run 20).

Also open, without a pending row:

- The final revision's sign-off and release runs on the layout of run 20.
- Global routing leaves tracks over the router's adjusted capacity: 26,650 and 26,909 (base, runs 20 and
  20b) and 52,667 and 52,127 (final). Detailed routing ends with no violation.
- A row end with more than about 11 unions would hold the scan (estimated, not simulated).


## Targets and results

| target | limit | base `hmm` (run 20) | final `hmm_final` (run 20) |
|---|---|---|---|
| core clock, setup | 8.316 ns at slow, 5% OCV, 0.25 ns uncertainty | +0.051 ns (func, slow; sign-off of run 20), +0.046 ns (run 20b) | +0.053 ns (flow after the ECO, run 20b; no sign-off run) |
| hold | slow and fast, 0.05 ns uncertainty | +0.068 ns (fast; sign-off of run 20), +0.069 ns (run 20b) | +0.076 ns (flow after the ECO, run 20b; no sign-off run) |
| trigger rate | one trigger per 264 cycles within the rate conditions | 262 on the workload and at the third rate condition; boundary rate 263, 263, 262 and 263; worst row end 263 | the same |
| record latency | 8 cycles from the closing row's read | 8 on the workload; over 8 in the listed forms of `repair_latency` (9 to 14) | the same |
| scanner loops | 1.25 ns margin, routed, slow | table +1.55 ns, accumulator +3.28 ns (run 20); +1.52, +3.19 ns (run 20b) | table +1.51 ns, accumulator +3.22 ns (run 20b) |
| frozen floorplan | final's pins, memories and straps as the base's | | frozen check passes (run 20b) |
| size | 1.5 x planned (195,000 and 211,500 cells) | 186,652 in synthesis (size check passes, run 20) | 214,682 in synthesis (flow) |
| outline | 2,802.72 x 3,114.72 um, keep-out 250 x 250 um | met; abstract open over the keep-out | same outline, pins, memories, straps |
| utilization | 48% at freeze, final near 52% | 55.62% (own target 40 to 52%, not met) | 64.28%, not met |
| static IR drop | 3% per rail | 0.29% VDD, 0.23% VSS at 138 mW (run 20) | no sign-off run |
| DRC, LVS, routing | no marker | DRC and LVS pass (extra rules off, run 20); router 0 violations (runs 20 and 20b) | router 0 violations; no sign-off run |
| bench | every run passes | every run but `repair_latency` (listed), RTL and both netlists (run 20) | the same in the simulator; no sign-off run |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | not judged while `repair_latency` fails; without that run 98.99%, 98.03%; 24 of 30, 14 of 20 (scratch function run) | not run |


## Known weaknesses

- In run 20 sign-off judges neither mutants nor coverage while the bench run `repair_latency` fails. A
  scratch function run of the sources of `5e56ee7` without that run (not a committed configuration)
  caught 24 of 30 and 14 of 20. Its survivors of the whole design: the four of run 19 below (the
  merged-entry lookup, the hull gate's clock, bank 4's cover bit, bank 5's last-close term) and two in the new
  merger logic, the east previous-owner write of a chain taken with the pick (bit 2 of the pick's group)
  and the rename of a third group's west owner. A bench case of `d51b77b` catches the second (the first
  could only be shown by cases that already miss the latency bound). Its control survivors are the six
  of run 19 below. Survivors among the mutants of the whole design in run 19: a falling-edge clock on one hull register
  group (its registers are never read in the half cycle, so it cannot show at the ports), bit 1 of the
  entry of bank 1's fourth record in the merger's merged-entry lookup, one bit of bank 4's early-report
  cover and, in the base only, the last-close term of one entry of bank 5. The last three were not
  analysed.
- The overflow figures change by up to a factor of four between runs of similar netlists (6,501 and
  14,829 on the base in runs 15 and 16), so the floorplan changes were kept only where a cause stood
  behind them (run 08 record).
- The IR figure rests on the workload's activity without cell delays, so glitch power is left out.
- The kit's extra DRC rules and the density rules were not run on this die.
- Hand-off timing views come from the flow's extraction scaled by 11% per corner, as sign-off does.
- The specification review of the early interior report (review 7) left two texts undefined (how a
  root's check covers its merged entries, and "interior" for a root that merged a boundary entry); the
  directed cases give the model's records there.
- The latency cases beyond the table bound subtract the held cycles of the scan, which STALLS counts
  for bank 0 only, so a pass there would not be certain, while a miss is.
- The boundary rate figure is the mean trailer spacing over seven intervals. A form whose maps
  alternate from trigger to trigger can miss it on one late trailer while its scan is never held.
- Survivors among the control mutants of run 19 (not judged since), none of them shown at the ports by
  a bench case yet:
  bit 1 of a scanner's blocked count in the merger's back-pressure (the hold would come two cycles
  early), a direct row-31 take without a spare, the row-31 reference of an owner not placed in row 31,
  and three scanner-table terms (a merged entry 7 of bank 1 in a row-31 root's list, the previous-row
  write of a joined root, the lowest member of bank 6). They were not analysed further in run 19.
- A group of row 31 now leaves once the far sides of its row-30 owners have closed. That rests on an
  argument, not a proof: a run of row 31 beside a row-30 owner joins that owner's entry, so no new owner
  appears on a side whose row-30 owner has closed; owners placed in row 31 still wait for the end of the
  scan. The bench's row-31 cases and random workloads agree with the model, and no formal check covers
  it.
- The merger's finish marks, and the clears of a union or fold, take effect one cycle late, with every
  reader seeing them at once. That no take falls in a union or decision cycle was read from the RTL and
  is exercised by the bench, not proven.
- The merger has about 0.6 ns less margin in synthesis than in run 16 (scratch runs at 7.6 ns). The
  base's sign-off setup slack was +0.054 ns in run 19, on a path from the merger's second finish mark to
  a clock gate of an input buffer.
- The third read path serves the second accumulate path, the union ahead of a pick and a pick's third
  group; a row end still unites one pair of groups per cycle.
- A row-31 chain taken with the pick leaves with the decision of row end 31, not as soon as its far
  sides are known. No bench case is slower for it, but one could be.
- With `links_enable` cleared, ready falls at most 8 cycles after the trigger's completing edge, or
  after the edge at which a bank writer takes the trigger's last record where records still wait for
  it. The bench measures the bound in the two forms of its directed cases only.
- A configuration write while the APB side sees the core in reset or in its configuration load does not
  wait, and the core then loads the last value written. Writes in the two `pclk` cycles after `rst_n`
  falls, before the APB side sees the reset, were not simulated. The wait states of a configuration write, at
  most 6, were measured at the nominal clock periods only.
- A scanner past its last read decodes on under the hold. No case was found that needs this, and the
  deadlock cases were not run with random back-pressure or skewed banks beyond the bench's beyond run.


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
| `make release` | for each revision, the sign-off run with the release bars, its figures compared with those that `make signoff` recorded |
| `make signoff` | for each revision, the whole flow to the ECO's GDS, the hand-off views, the full sign-off run and the own checks (scan shift through every chain, four-state reset, floorplan, layout, the abstract's obstructions, and for the final revision the frozen pins, memories and straps), each with its fault case |
| `make loops` | slack of the scanner's two one-cycle loops on the routed layout |
| `make check-lef` | obstruction layers of the hand-off abstract and the open keep-out, with `check-lef-fails` as its fault case |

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
| `hmm-1.3` | base | `f95500e` | SIGNOFF PASS, release run 19a on the layout of run 19 (commit `12772df`); own checks pass | run 19 in [doc/integration.rst](doc/integration.rst), record [runs/19_third_read_path.rst](runs/19_third_read_path.rst) |

Withdrawn, never signed off: `hmm-1.1` (base, `695cdc4`, figures of run 14) and `hmm-1.2` (base,
`9e9b98f`, figures of run 15) were named on commits whose sign-off was SIGNOFF OPEN. They are not
releases. The boundary-heavy rate miss and the latency forms measured since then apply to `hmm-1.0` as
well, whose testbench did not measure them.

The first final release will be `hmm_final-1.0`. It does not exist yet: the final revision has no
sign-off run on the layout of run 20 (see Status). Run 20 made no release: its bench holds the listed
latency misses.

