# Hit-map merger (hmm)

The hit-map merger and re-clusterer of the tracker concentrator ASIC. One block serves one pixel module of
16 front-end chips: it takes their hit-map records on sixteen valid/ready links, stores each trigger's hit
map in eight banks of two-port SRAM, scans the previous trigger row by row to build clusters, joins clusters
across the seven chip-column boundaries and sends one 64-bit record per cluster, in row order, on an
AXI4-Stream output. It is built flat in IHP SG13G2 at 120.24 MHz (`clk`, 8.316 ns) with an APB3 slave on
`pclk` (20 MHz, asynchronous). The base revision is `hmm`. The final revision `hmm_final` adds the seed
pixel and per-chip thresholds in the same outline, pins, memory places and grid. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst).

![routed layout of the base revision, run 19](doc/layout.png)

## Status

Figures come from the runs named here. The records are under [runs/](runs/), with the run table in
[runs/runs.rst](runs/runs.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).
The current figures of both revisions come from run 19. Both layouts belong to commit `12772df`, the head
of the RTL and of the final revision's patch; later commits add bench cases, the release target's fix,
recorded figures and documents only, so the layouts are those of the landed head as well.

The merger settles every boundary of a row end in one step, accumulates two groups per cycle, unites two
groups in one cycle, and a third read path into the group store lets the union ahead of a pick whose
records name three or more groups drop two groups at once. It sends a group as soon as no owner of the
next row can reach it, and takes every row-31 entry ahead of the row end, folding the group of a root's
merged record holders into the same accumulate (specification, Edge merger and Merger row end). The
testbench counts every record from the read of segment 7 of its closing row, as the requirement does.
All twelve bench runs pass in both revisions, among them the boundary rate run (262 to 263 cycles per
trigger in all four forms), the merger run (every case within 8 cycles) and the early run.

**Base revision `hmm`.** **Signed off and released as `hmm-1.3`.** The release run of run 19
(`make release-revision REVISION=base`, that is `signoff run signoff/hmm.toml --release`, at commit
`f95500e` on the layout of `12772df`) gives SIGNOFF PASS: slack in both modes at all three corners
(39 of 39; setup +0.054 ns at slow, from the merger's second finish mark to an input buffer's clock gate;
hold +0.059 ns at fast), electrical, clocks, DRC (the kit's extra rules off), LVS, routing, antenna,
grid, IR drop 0.26% on VDD and 0.23% on VSS at 139.1 mW, bench 16 of 16 on the RTL and 24 of 24 on both
netlists, coverage 99.16% of lines and 97.99% of branches, mutants 26 of 30 and 14 of 20, constraints,
equivalence, the RTL comparison, the goals and the record. It took 8,082 s on 6 cores and its process tree
peaked at 37.8 GB. The sign-off run of `12772df` before it (`make signoff-revision`) passed the same checks
but 13 of 20 control mutants; the bench case of `9b9f8b2` catches the survivor that mattered, and that
run recorded the figures the release compares with. The own checks of `make signoff` pass on the same
layout with their fault cases (scan shift through all 8 chains, 27,041 bits; four-state reset; layout),
and the floorplan check reports the listed utilization (55.02%).

**Final revision `hmm_final`.** **Not signed off: no sign-off run on the layout of run 19.** Run 19 laid
it out from `12772df` in the frozen floorplan: setup +0.083 ns and hold +0.098 ns in the flow after the
ECO, detailed routing clean, loops +1.54/+3.16 ns, utilization 63.78% (listed). The function part of
the sign-off (`make function REVISION=final`, in a scratch clone without the lock folder) passes on
`9b9f8b2`: bench 16 of 16, coverage, and mutants with 14 of 20 control mutants caught. Its last sign-off
run is that of run 18 on an earlier layout, stopped after 8,290 s on 3 cores without a verdict; a whole
run on 3 cores needs more than that, so it did not fit beside the base's sign-off and release runs in
one working session.

Open items, listed in [signoff/pending](signoff/pending):

- Utilization: the base is at 55.02% against its own 40 to 52%, the final at 63.78% against 51 to 53%
  (run 19). The merger at the row rate, the row-31 reports ahead of the row end and the third read
  path added about 23,000 cells to the base since run 15.

Also open, without a pending row:

- The final revision's sign-off and release runs on the layout of run 19.
- Global routing leaves tracks over the router's adjusted capacity: 8,218 (base) and 24,818 (final) in
  run 19. Detailed routing ends with no violation.
- A row end with more than about 11 unions would hold the scan (estimated, not simulated).


## Targets and results

| target | limit | base `hmm` (run 19) | final `hmm_final` (run 19) |
|---|---|---|---|
| core clock, setup | 8.316 ns at slow, 5% OCV, 0.25 ns uncertainty | +0.054 ns (func, slow; sign-off) | +0.083 ns (flow after the ECO; no sign-off run) |
| hold | slow and fast, 0.05 ns uncertainty | +0.059 ns (fast; sign-off) | +0.098 ns (flow after the ECO; no sign-off run) |
| trigger rate | one trigger per 264 cycles within the rate conditions | 262 on the workload; boundary rate 263, 263, 262 and 263; worst row end 263 | the same |
| record latency | 8 cycles from the closing row's read | 8 on the workload and in every directed case within the table bound | the same |
| scanner loops | 1.25 ns margin, routed, slow | table +1.53 ns, accumulator +3.37 ns | table +1.54 ns, accumulator +3.16 ns |
| frozen floorplan | final's pins, memories and straps as the base's | | floorplan check passes on pins and memories (run 19); frozen check of sign-off last run in run 18 |
| size | 1.5 x planned (195,000 and 211,500 cells) | 184,231 in synthesis (size check passes) | 215,024 in synthesis (flow) |
| outline | 2,802.72 x 3,114.72 um, keep-out 250 x 250 um | met | same outline, pins, memories, straps |
| utilization | 48% at freeze, final near 52% | 55.02% (own target 40 to 52%, not met) | 63.78%, not met |
| static IR drop | 3% per rail | 0.26% VDD, 0.23% VSS at 139.1 mW | no sign-off run |
| DRC, LVS, routing | no marker | pass (extra rules off), router 0 violations | router 0 violations; no sign-off run |
| bench | every run passes | 16 of 16 items, RTL and both netlists (24 of 24) | 16 of 16 items (function run) |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.16%, 97.99%; 26 of 30, 14 of 20 (release run) | 3 of 3; 27 of 30, 14 of 20 (function run) |


## Known weaknesses

- Survivors among the mutants of the whole design in run 19: a falling-edge clock on one hull register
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
- Survivors among the control mutants of run 19, none of them shown at the ports by a bench case yet:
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
  base's sign-off setup slack is +0.054 ns (run 19), on a path from the merger's second finish mark to
  a clock gate of an input buffer.
- The third read path serves the second accumulate path and the union ahead of a pick; a row end still
  unites one pair of groups per cycle.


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
| `hmm-1.3` | base | `f95500e` | SIGNOFF PASS, release run 19a on the layout of run 19 (commit `12772df`); own checks pass | run 19 in [doc/integration.rst](doc/integration.rst), record [runs/19_third_read_path.rst](runs/19_third_read_path.rst) |

Withdrawn, never signed off: `hmm-1.1` (base, `695cdc4`, figures of run 14) and `hmm-1.2` (base,
`9e9b98f`, figures of run 15) were named on commits whose sign-off was SIGNOFF OPEN. They are not
releases. The boundary-heavy rate miss and the latency forms measured since then apply to `hmm-1.0` as
well, whose testbench did not measure them.

The first final release will be `hmm_final-1.0`. It does not exist yet: the final revision has no
sign-off run on the layout of run 19 (see Status).

