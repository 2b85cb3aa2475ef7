# Hit-map merger (hmm)

The hit-map merger and re-clusterer of the tracker concentrator ASIC. One block serves one pixel module of
16 front-end chips: it takes their hit-map records on sixteen valid/ready links, stores each trigger's hit
map in eight banks of two-port SRAM, scans the previous trigger row by row to build clusters, joins clusters
across the seven chip-column boundaries and sends one 64-bit record per cluster, in row order, on an
AXI4-Stream output. It is built flat in IHP SG13G2 at 120.24 MHz (`clk`, 8.316 ns) with an APB3 slave on
`pclk` (20 MHz, asynchronous). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst).

![routed layout](doc/layout.png)

## Status

The base revision is **not signed off**. RTL freeze is declared at commit `a631f93`; later commits change
only the bench, the constraints of the scan ports, the flow scripts and the documents. The last full
sign-off run judged the layout of run 06 (flow at commit `c42d9fa`, RTL at `a631f93`) and gave
SIGNOFF FAIL with 25 checks passing, among them slack in both modes at every corner, electrical, DRC, LVS,
routing, antenna, grid, IR drop, power, crossings, equivalence, the RTL comparison, gate simulation,
coverage and mutants. The items left open stand in [signoff/pending](signoff/pending) with their figures:

- The netlist is 126,421 cells (buffers and ties aside) against 61,000 planned and a ceiling of 91,500.
  The scanners (about 11,500 cells each) and the merger (about 22,300) are larger than the plan assumed,
  and 25,983 scan flops make half of the standard-cell area. The outline follows the real size at 48%.
- The worst record latency is 16 cycles against 8, for a group of boundary partials that close together
  at the end of the scan. Interior records leave within 7 and boundary groups at a row end within 8.
- The record check has no recorded figures yet (runs/signoff.csv is written by the next full run).
- That run also reported sdc and exceptions findings on the scan ports, because the constraints were
  changed while it ran (false paths replaced by port delays). Run 07 rebuilt the layout from the
  committed files: slack (39 of 39), electrical and structure pass there, the scan shift simulation
  passes through all 8 chains (25,991 bits) and the layout check passes, each with its fault case
  failing as it should. The early sign-off of the committed constraints passes sdc, constrained and
  exceptions; the full run of those checks on run 07 had not finished at this commit.

Beyond the requirement's bound (four runs in a bank row) the scan does not stall: extra runs are folded
and counted as overflow runs, so charge and pixel count are kept but a cluster can be joined wrongly.
The final revision with the seed pixel is not built.

## Targets and results

Figures come from the run named in each row; the records are under [runs/](runs/) and the sign-off summary of run 06 is in its record.

| target | limit | measured | where | status |
|---|---|---|---|---|
| core clock | 8.316 ns, setup at slow with 5% OCV and 0.25 ns uncertainty | worst setup slack +0.100 ns (func, slow) | sign-off of run 06 | met |
| hold | slow and fast, 0.05 ns uncertainty | worst hold slack +0.072 ns (fast) | sign-off of run 06 | met |
| trigger rate | one trigger per 264 cycles | 263 cycles per trigger | bench `+test=workload`, sign-off of run 06 | met |
| record latency | 8 cycles from the closing read | 16 cycles | bench `+test=workload`, sign-off of run 06 | not met |
| size | 91,500 cells in synthesis (1.5 x 61,000) | 126,421 cells, buffers and ties aside | sign-off of run 06 | not met |
| utilization at freeze | 48% | 47.96% at placement (standard cells over the core less macros and keep-out) | run 06 | met |
| outline | rectangle, 250 x 250 um keep-out at the southwest corner | 2,802.72 x 3,114.72 um die (8.73 mm2) | run 06 | met |
| static IR drop | 3% per rail | 0.20% (2.4 mV) at the workload's 122.7 mW | sign-off of run 06 | met |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as built | `make check-layout` | met |
| DRC, LVS | no marker | DRC and LVS pass (the kit's extra rules and density not run) | sign-off of run 06 | met |
| testbench, coverage | all runs pass, 90% of lines and branches | 12 runs pass, 98.8% of lines, 96.6% of branches | sign-off of run 06 | met |
| mutants | 26 of 30 and 14 of 20 in control logic | 26 of 30 and 15 of 20 caught, 4 survivors listed below | sign-off of run 06 | met |

## Known weaknesses

- Four mutants in the scanner's table still survive the bench (26 of 30 are caught, the bar is 26): a
  falling-edge clock at one hull register group, entries closing by scan position, folds into an entry
  whose merge is pending, and the row end's flag for a merge of two boundary entries. Each needs a table
  state that the maps within the bound reach rarely, and no test reaches them yet.
- The equivalence with the RTL rests on random cycles for 3,062 of 83,057 compare points (the decode's
  carried charge); sign-off's rtl check ran 20,000 cycles on them.
- The IR figure rests on the workload's activity without cell delays, so glitch power is left out.
- The kit's extra DRC rules and the density rules were not run on this die.

## Building and testing

The test command that the landing checks run is

    bash .ci/run

It runs the sign-off command on the lock, the design description, the testbench, coverage and mutants;
the flow through global placement at the real clock; the equivalence check of the placed netlist against
the RTL; the early sign-off of the constraints on the placed design; and the project's own checks of the
floorplan and of the reset state, each with its fault case. It ends with a line `N passed, N failed`.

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
| `make signoff` | the whole flow to the ECO's GDS, the full sign-off run, and the own checks (scan shift through every chain, layout check), each with its fault case |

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | everything that names a particular tool |
