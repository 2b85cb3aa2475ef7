# Hit-map merger (hmm)

The hit-map merger and re-clusterer of the tracker concentrator ASIC. One block serves one pixel module of
16 front-end chips: it takes their hit-map records on sixteen valid/ready links, stores each trigger's hit
map in eight banks of two-port SRAM, scans the previous trigger row by row to build clusters, joins clusters
across the seven chip-column boundaries and sends one 64-bit record per cluster, in row order, on an
AXI4-Stream output. It is built flat in IHP SG13G2 at 120.24 MHz (`clk`, 8.316 ns) with an APB3 slave on
`pclk` (20 MHz, asynchronous). The base revision is `hmm`. The final revision `hmm_final` adds the seed
pixel and per-chip thresholds in the same outline, pins, memory places and grid. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst).

![routed layout of the base revision, run 18](doc/layout.png)

## Status

Figures come from the runs named here. The records are under [runs/](runs/), with the run table in
[runs/runs.rst](runs/runs.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).
The current figures of both revisions come from run 18: both layouts belong to commit `45413cc`, the head
of the RTL and of the final revision's patch (the base's layout was made from `314a171`, whose base
sources are the same byte for byte). The base was run through `make signoff-revision` at that commit; the
final revision's run was stopped before its end (see below). Neither revision is signed off: the base's
sign-off is SIGNOFF OPEN on one listed bench case, which the final revision shares.

The merger settles every boundary of a row end in one step, accumulates two groups per cycle, unites two
groups in one cycle, sends a group as soon as no owner of the next row can reach it, and takes every
row-31 entry ahead of the row end, folding the group of a root's merged record holders into the same
accumulate (specification, Edge merger and Merger row end). The testbench counts every record from the
read of segment 7 of its closing row, as the requirement does. Eleven of the twelve bench runs pass in both
revisions, among them the boundary rate run (262 to 263 cycles per trigger in all four forms) and the early
run.

**Base revision `hmm`.** **Not signed off: SIGNOFF OPEN.** The sign-off of run 18 passes 25 checks:
slack in both modes at all three corners (39 of 39), electrical, clocks, DRC (the kit's extra rules off),
LVS, routing, antenna, grid, IR drop, power, crossings, equivalence, the RTL comparison, constraints,
size and the goals. Open, and listed, are bench, coverage, mutants and gate simulation: the merger run
fails on one case (see below), and coverage and mutants do not start while a run fails. Setup is
+0.157 ns at slow (merger finish mark to the output queue), hold +0.070 ns at fast, IR drop 0.33% at
138.1 mW. The own checks pass with their fault cases (scan shift through all 8 chains, 26,994 bits,
four-state reset, layout), and the floorplan check reports the listed utilization miss (54.14%). The run
took 6,185 s on 6 cores and its process tree peaked at 37.2 GB.

**Final revision `hmm_final`.** **Not signed off: no complete sign-off run.** Its sign-off of run 18
(`make signoff-revision` on 3 cores) was stopped after 8,290 s, before the landing, with the routing, IR,
macro and constraint checks still running. By then it had passed lock, design, size, structure, the
frozen check of outline, pins and pin order, equivalence, DRC (extra rules off), LVS, antenna,
crossings, the RTL comparison, placement, electrical, parasitics, corners, grid, power and slack in both
modes at all three corners (39 of 39: setup +0.043 ns at slow, record group to accumulate operand; hold
+0.069 ns at fast); bench, coverage, mutants and gate simulation were open on the same merger case as
the base. Its process tree peaked at 39.8 GB, through DRC and LVS. The flow gives setup +0.065 ns and
hold +0.101 ns after the ECO, detailed routing is clean, and the floorplan check measures 63.26%
utilization (listed).

Open items, listed in [signoff/pending](signoff/pending):

- Record latency of a row-31 root whose four merged entries hold records of four groups: 9 cycles after
  its closing row's read (run `boundaries,merger`, one case). The accumulate reads two groups, so the
  other two are united with the first one per cycle ahead of it; with three groups the case meets 8.
- Coverage and mutants cannot start while that run fails, and gate simulation fails on it. The last
  figures are those of release 1.0 (base) and run 13 (final).
- Utilization: the base is at 54.14% against its own 40 to 52%, the final at 63.26% against 51 to 53%
  (run 18). The merger at the row rate and the row-31 reports ahead of the row end added about 18,300
  cells to the base since run 15.
- Global routing leaves tracks over the router's adjusted capacity: 7,487 (base) and 20,420 (final) in
  run 18. Detailed routing ends with no violation.
- Release runs (`make release`) were not run: the release bars fail on any open item.
- The final revision has no complete sign-off run: at 3 cores it needs more than the 8,290 s that run 18
  gave it, and its remaining checks (routing, IR, macros, constraints) were not reached.
- A row end with more than about 11 unions would hold the scan (estimated, not simulated).

The forms that missed in run 16 now meet their bounds: the end-of-scan group whose row-31 entry merged an
entry with a boundary record (13 -> 8 cycles, three forms), the lines united by bars (265 -> 263 cycles
per trigger), the lone column-127 pixel behind runs of segment 7 (9 and 10 -> 7 and 8) and six more
review-10 forms of merged row-31 roots (9 to 12 -> 4 to 8). The path that made run 17 miss the clock by
about 2 ns now closes: the heads are summed in one step, the gather selects among comparisons made ahead
of it, and a group's finish mark waits a cycle in a register of its own (run 18 record).


## Targets and results

| target | limit | base `hmm` (run 18) | final `hmm_final` (run 18) |
|---|---|---|---|
| core clock, setup | 8.316 ns at slow, 5% OCV, 0.25 ns uncertainty | +0.157 ns (func, slow) | +0.043 ns (func, slow; stopped sign-off run) |
| hold | slow and fast, 0.05 ns uncertainty | +0.070 ns (fast) | +0.069 ns (fast; stopped sign-off run) |
| trigger rate | one trigger per 264 cycles within the rate conditions | 262 on the workload; boundary rate 263, 263, 262 and 263; worst row end 263 | the same |
| record latency | 8 cycles from the closing row's read | 8 on the workload; one row-31 form at 9, not met | the same |
| scanner loops | 1.25 ns margin, routed, slow | table +1.53 ns, accumulator +3.34 ns | table +1.53 ns, accumulator +3.04 ns |
| frozen floorplan | final's pins, memories and straps as the base's | | frozen check passes (sign-off, stopped run); own check of memories and straps not reached |
| size | 1.5 x planned (195,000 and 211,500 cells) | 179,485 in synthesis (size check passes) | 211,097 in synthesis (size check passes) |
| outline | 2,802.72 x 3,114.72 um, keep-out 250 x 250 um | met | same outline, pins, memories, straps |
| utilization | 48% at freeze, final near 52% | 54.14% (own target 40 to 52%, not met) | 63.26%, not met |
| static IR drop | 3% per rail | 0.33% VDD, 0.24% VSS at 138.1 mW | not reached (stopped run) |
| DRC, LVS, routing | no marker | pass (extra rules off), router 0 violations | DRC and LVS pass (extra rules off), router 0 violations; routing check not reached |
| bench | every run passes | 15 of 16 items; the merger run fails on one case (listed) | 15 of 16 items, the same merger case open (listed) |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | cannot start (listed); 98.6%, 97.1%, 26 of 30, 16 of 20 at release 1.0 | cannot start (listed); 27 of 30, 15 of 20 in run 13 |


## Known weaknesses

- Three mutants in the scanner table cannot show at the ports: a falling-edge clock on one hull register
  group (its registers are never read in the half cycle), the row end's merge flag (the merger drops
  that bit) and a root bit that only differs when the east owner is invalid. They stay as survivors.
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
- The mutant survivors listed above were last measured at release 1.0; mutants cannot run on the
  current testbench while bench runs fail.
- A group of row 31 now leaves once the far sides of its row-30 owners have closed. That rests on an
  argument, not a proof: a run of row 31 beside a row-30 owner joins that owner's entry, so no new owner
  appears on a side whose row-30 owner has closed; owners placed in row 31 still wait for the end of the
  scan. The bench's row-31 cases and random workloads agree with the model, and no formal check covers
  it.
- The merger's finish marks, and the clears of a union or fold, take effect one cycle late, with every
  reader seeing them at once. That no take falls in a union or decision cycle was read from the RTL and
  is exercised by the bench, not proven.
- The merger has about 0.6 ns less margin in synthesis than in run 16 (scratch runs at 7.6 ns), and the
  final revision met setup after the ECO with +0.065 ns in the flow.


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

