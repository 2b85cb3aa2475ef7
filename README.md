# Hit-map merger (hmm)

The hit-map merger and re-clusterer of the tracker concentrator ASIC. One block serves one pixel module of
16 front-end chips: it takes their hit-map records on sixteen valid/ready links, stores each trigger's hit
map in eight banks of two-port SRAM, scans the previous trigger row by row to build clusters, joins clusters
across the seven chip-column boundaries and sends one 64-bit record per cluster, in row order, on an
AXI4-Stream output. It is built flat in IHP SG13G2 at 120.24 MHz (`clk`, 8.316 ns) with an APB3 slave on
`pclk` (20 MHz, asynchronous). The base revision is `hmm`. The final revision `hmm_final` adds the seed
pixel and per-chip thresholds in the same outline, pins, memory places and grid. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst).

![routed layout of the base revision, run 22](doc/layout.png)

## Status

Figures come from the runs named here. The records are under [runs/](runs/), with the run table in
[runs/runs.rst](runs/runs.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).
The current figures come from run 22: the layouts of both revisions at commit `7806453` (RTL and the
final revision's patch of `b814fd4`, clock tree of `7806453`), the whole sign-off run of the base on
its layout, and sign-off checks of the final revision on its layout with check lists of their own.
Later commits change documents and run records only.

Run 22 brings the boundary groups whose far side is known only after their accumulate within their
bound: such a group is sent with its accumulate, by an emit of its own without a finishing cycle, or by
one more read after its accumulate, and a group whose owner was placed in row 31 leaves once that
owner's far side is placed or closed. The bench holds every record to 8 cycles plus the interface's
allowance for earlier words at the output, and its test `far_side_latency` holds 55 such cases, all
within their bounds now (7 to 10 cycles, bounds 8 to 10). The merger's registers share one clock tap,
so that on-chip variation no longer counts the delay cells above the taps of two channels against its
paths, and the ECO repairs setup to a 0.2 ns margin. Five latency forms stay over 8 cycles (Open
items). Every bench run passes in both revisions except `repair_latency`, which holds them.

**Base revision `hmm`.** **Not signed off: SIGNOFF OPEN.** Run 22 laid it out from `7806453`: setup
+0.202 ns and hold +0.095 ns in the flow after the ECO, detailed routing clean, loops +1.61/+3.05 ns.
Its whole sign-off run on that layout (run 22 record) ends SIGNOFF OPEN: 24 checks pass, among them
DRC, LVS, routing, antenna, IR, slack (setup +0.115 ns at slow, hold +0.069 ns at fast), electrical,
clocks, sdc, constrained, exceptions, crossings, equivalence and goals, and only the items of the
pending list are open (the bench run `repair_latency`, its gate-level runs, coverage and mutants). The
own checks pass with their fault cases. The landing's dry run of `.ci/run` at `1d4e867` passes (11 of
11, 2,463 s), with the function step open on the listed latency run.

The last release is `hmm-1.3` (run 19, commit `f95500e`, SIGNOFF PASS). It has the data faults mended
in run 20, which its bench did not reach.

**Final revision `hmm_final`.** **Not signed off.** Run 22 laid it out from `7806453`: setup +0.195 ns
and hold +0.098 ns after the ECO, loops +1.60/+3.32 ns. Sign-off runs with check lists of their own
(run 22 record) pass every check that ended on that layout but the items of the pending list: DRC, LVS, IR (0.247%
and 0.205% at 128.1 mW), power, design, size, antenna, frozen, structure, grid, equivalence,
placement, macros, crossings, RTL comparison, slack, electrical, corners and parasitics, with bench,
gate-level runs, coverage and mutants open on the listed run. Setup in sign-off is +0.053
ns at slow and hold +0.050 ns at fast, worst slew 2.368 ns against 2.507 ns. The clock and constraint audit, routing and goals were still running
at this commit. It has had
no whole run, so no verdict of its own. The own checks pass with their fault cases.

Open items, listed in [signoff/pending](signoff/pending):

- Record latency: within the table bound some records leave more than 8 cycles after their closing read
  (bench run `repair_latency`): 9 cycles for a row-31 root whose run reaches bank column 127 and joins
  four groups; 9 and 10 (bounds 8 and 9) for two such roots in one row end that join four and three
  groups; 9 for a row-31 root that folds the group of its column-0 owner before a pixel of the bank to
  the west at column 127; 10 for a row-31 root taken after a chain whose east edge lies beyond its own;
  14 for a row-31 bar whose records name every boundary group. With that run failing, sign-off judges
  neither coverage nor mutants, and the gate-level runs of it fail too. No release can be made while
  it fails.
- Utilization: the base is at 55.44% against its own 40 to 52%, the final at 64.68% against 51 to 53%
  (run 22).

Also open, without a pending row:

- No whole sign-off run of the final revision on its layout of run 22. Such a run takes more than five
  hours here on 3 cores, which the machine's memory allows beside nothing else, so the layout was
  judged by sign-off runs with check lists of their own (those named above). No release of either revision.
- Port buffers: the placer leaves most input port buffers far from their pins (1,212 of the 1,310 inputs
  of the base more than 500 um away in run 21), so the port drives the whole wire. The sign-off's
  electrical check passes on the layouts judged since run 21 (run 22: the worst slew 2.368 ns against
  2.507 ns in the final revision).
- The ECO's own timing view has been up to 0.14 ns more optimistic than the sign-off's extraction
  (base of run 21: +0.102 ns in the ECO, -0.021 ns in sign-off; final of run 22: +0.195 and +0.053 ns),
  so the ECO repairs to a 0.2 ns setup margin. The comments in the flow settings and the ECO script
  still give 0.12 ns, since both files are inputs of the layout.
- Global routing leaves tracks over the router's adjusted capacity: 27,846 (base) and 29,784 (final)
  in run 22. Detailed routing ends with no violation.
- A row end with more than about 11 unions would hold the scan (estimated, not simulated).

## Targets and results

| target | limit | base `hmm` (run 22) | final `hmm_final` (run 22) |
|---|---|---|---|
| core clock, setup | 8.316 ns at slow, 5% OCV, 0.25 ns uncertainty | +0.115 ns in sign-off; +0.202 ns in the flow after the ECO | +0.053 ns in sign-off; +0.195 ns in the flow after the ECO |
| hold | slow and fast, 0.05 ns uncertainty | +0.069 ns in sign-off; +0.095 ns in the flow | +0.050 ns in sign-off; +0.098 ns in the flow |
| trigger rate | one trigger per 264 cycles within the rate conditions | 262 on the workload (sign-off goal) and at the third rate condition; boundary rate 263, 263, 262 and 263; worst row end 263 (simulator) | 262 on the workload (the landing's function run of the sign-off, at `1d4e867`); the rest the same |
| record latency | 8 cycles from the closing row's read, plus one for each earlier word at the output | 8 on the workload (sign-off goal; 8 in the final revision's function run); far-side forms 7 to 10 within their bounds; over the bound in the five listed forms of `repair_latency` (9 to 14) | the same |
| scanner loops | 1.25 ns margin, routed, slow | table +1.61 ns, accumulator +3.05 ns | table +1.60 ns, accumulator +3.32 ns |
| frozen floorplan | final's pins, memories and straps as the base's | | frozen check and frozen sign-off check pass |
| size | 1.5 x planned (195,000 and 211,500 cells) | 185,664 in synthesis; size check passes | 217,777 in synthesis (210,000 without buffers and ties); size check passes |
| outline | 2,802.72 x 3,114.72 um, keep-out 250 x 250 um | met, abstract open over the keep-out (abstract check) | same outline, pins, memories, straps |
| utilization | 48% at freeze, final near 52% | 55.44% (own target 40 to 52%, not met) | 64.68%, not met |
| static IR drop | 3% per rail | 0.394% VDD, 0.209% VSS at 137.1 mW (sign-off) | 0.247% VDD, 0.205% VSS at 128.1 mW (sign-off) |
| DRC, LVS, routing | no marker | DRC, LVS and routing pass in sign-off (extra rules off) | DRC and LVS pass in sign-off (extra rules off); router 0 violations, sign-off routing check not finished at this commit |
| antenna, slew | no violation | antenna and electrical pass in sign-off | antenna and electrical pass in sign-off (worst slew 2.368 ns) |
| bench | every run passes | every run but `repair_latency` (listed), in sign-off and in the simulator | the same in the simulator and in the landing's function run |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | not judged while `repair_latency` fails | the same |


## Known weaknesses

- Sign-off judges neither mutants nor coverage while the bench run `repair_latency` fails. A scratch
  function run of the sources of `5e56ee7` without that run (run 20, not a committed configuration)
  caught 24 of 30 and 14 of 20. Bench cases added since catch four more of that draw when planted by
  hand (the merged-entry lookup of bank 1, the last-close term of bank 5, the third group's west-owner
  rename, and of the control mutants the row-end wait count, the placed-owner reference and the merged
  entry 7 of bank 1). Left: the east owner write of a chain taken with the pick, which shows only in a
  form that misses the latency bound, bank 4's cover bit, which needs the decode two rows ahead of the
  table and so a held scan, and the hull gate's falling-edge clock, which cannot show at the ports. Of
  the control mutants, a direct row-31 take without a spare, the previous-row write of a joined root and
  the lowest member of bank 6 cannot show at the ports (reasons in run record 21). The RTL changed after
  that draw, so the count on the current sources is not known.
- The overflow figures change by up to a factor of four between runs of similar netlists (6,501 and
  14,829 on the base in runs 15 and 16), so the floorplan changes were kept only where a cause stood
  behind them (run 08 record).
- The IR figure rests on the workload's activity without cell delays, so glitch power is left out.
- The kit's extra DRC rules and the density rules were not run on this die.
- Hand-off timing views come from the flow's extraction with resistance and capacitance scaled by 11%
  per corner. The sign-off's own extraction scales capacitance alone by 12% and has timed the routed
  layouts up to 0.14 ns slower than the ECO.
- A group freed during an accumulate on the second accumulate path is sent by an emit one cycle later,
  not with that sum, and freed groups wait behind linked and direct heads, with the row end's decision
  sending them at the latest. No bench case misses its bound through either, and no case was built to
  find the worst of them.
- In synthesis the final revision has 210,000 cells without buffers and ties, 1,500 under the sign-off's
  ceiling of 211,500.
- The merger's clock gates stay on the gate taps of their channels, so paths from the merger's
  registers into them still count the unshared clock path above the taps.
- The specification review of the early interior report (review 7) left two texts undefined (how a
  root's check covers its merged entries, and "interior" for a root that merged a boundary entry); the
  directed cases give the model's records there.
- The latency cases beyond the table bound subtract the held cycles of the scan, which STALLS counts
  for bank 0 only, so a pass there would not be certain, while a miss is.
- The boundary rate figure is the mean trailer spacing over seven intervals. A form whose maps
  alternate from trigger to trigger can miss it on one late trailer while its scan is never held.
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

The first final release will be `hmm_final-1.0`. It does not exist yet. A release needs nothing open,
and in both revisions the bench run `repair_latency` holds the listed latency misses, so runs 20 to 22
made no release.

