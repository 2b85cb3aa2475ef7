Run 18: row-31 reports ahead of the row end, second form
========================================================

Run 17 reported every row-31 entry ahead of the row end and folded a merged entry's group into the
accumulate, which passed the bench but missed the clock after routing by about 2 ns on the path from
a record's entry through the head match, the pick, the fold and the gather into the sum of the heads.
This run brings the change back in a second form that keeps the decisions but shortens that path, and
adds three changes for the merged row-31 roots that still missed 8 cycles (review 10).

Timing, with the same function:

- the heads are summed in one step: the west end is that of the lowest chosen bank and the east end
  that of the highest, counts and charges are added at once and limited once (the same sums as the
  pairwise tree, since no term is negative); in the final revision the seeds of the eight heads are
  compared pairwise ahead of the gather, which then only selects
- a second group under a head is found from the records' own group comparisons, which need no match,
  instead of comparing each record with the selected group
- the heads' groups are compared pairwise, and the pick then selects among the comparisons, so the
  gather does not wait for the picked group
- a group that an accumulate marks to finish, and the clear of a union's or fold's marks, wait one
  cycle in registers of their own, and every reader of the marks sees them at once

Function:

- only the pick folds a second group, and a head that names merged entries is taken as the pick ahead
  of the others (after a head that places a new edge); run 17 let any head fold, which put the fold's
  choice in front of the gather
- a merged row-31 root closes once the scan has passed its own row-30 hull and those of its merged
  entries, instead of at the row end
- a group marked to finish leaves in the first cycle in which the far sides of its owners have closed
  and no linked head waits, instead of at the next row end's decision; this holds in row 31 too,
  except for owners placed in row 31, whose groups wait for the end of the scan
- an owner that a row-31 root names among its merged entries closes with the root

Commits: ``314a171`` holds the change (RTL, the final revision's patch regenerated on it, the
specification, the review table and the pending rows). ``45413cc`` changes the final revision's patch
only: there the gather also chooses the heads' north and south rows, ends and seed from comparisons made
ahead of it, and the counts and charges of neighbouring heads are added ahead of it, because the final
revision's first layout of ``314a171`` missed setup (see Layout). The base RTL is the same in both
commits.

Synthesis of the merger alone (scratch runs with the slow library, the project's synthesis settings
and a clock of 7.6 ns to rank the forms; not committed) gave the latest path 0.86 ns short for the
final revision's merger with the pairwise gather, 0.74 ns with the marks' fold and union clears still
in the accumulate cycle, and 0.56 ns with them held a cycle. The merger of run 16 met 7.6 ns in the
same runs, so the change still costs the merger about 0.6 ns of its margin.

Bench
-----

RTL simulation of all twelve bench runs in the quick build of the simulator, base and final revision
alike (every record of every run matches the reference model, also under back-pressure):

.. list-table::
   :header-rows: 1

   * - case
     - run 16
     - run 18
   * - group whose row-31 entry merged an entry with a boundary record (three forms, cycles)
     - 13, 13, 13
     - 8, 8, 8
   * - review 10: new owner beside an owner, two forms
     - 9, 12
     - 7, 7
   * - review 10: merge chain of three groups
     - 10
     - 4
   * - review 10: roots on both sides of a boundary
     - 12
     - 8
   * - review 10: merged root and one, two or three lone pixels of segment 7
     - 10, 11, 12
     - 7, 7, 7
   * - review 10: a root joining three and four entries with records
     - 10, 11
     - 8, 9 (not met)
   * - review 10: two merges in one bank's row 31
     - 10
     - 7
   * - boundary rate, four forms (cycles per trigger)
     - 262, 263, 262, 265
     - 263, 263, 262, 263
   * - worst row end stream
     - 262
     - 263
   * - lone pixel at bank column 127 behind two or three runs of segment 7 (early run)
     - 9, 10 (not met)
     - 7 or 8
   * - row-31 group with a boundary still open (latency run)
     - 8
     - 7
   * - workload, cycles per trigger and worst record
     - 262, 8
     - 262, 8

Eleven of the twelve runs pass. The merger run fails on one case: a row-31 root whose four merged
entries hold records of four groups leaves after 9 cycles, because the accumulate reads two groups and
the other two are united with the first one per cycle ahead of it. It stays in the bench as a listed
miss (specification, Deviations).

Layout
------

Both revisions were laid out from commit ``45413cc`` in a clean checkout with 6 flow threads. The base's
layout was made from ``314a171``, whose base sources, constraints and flow settings are those of
``45413cc`` byte for byte, so the digest-driven flow takes it as the layout of ``45413cc`` as well. The
final revision's layout of ``314a171`` was stopped in its ECO at -0.192 ns setup (550 endpoints, mostly
the merger's accumulate operand), after -0.051 ns at global route; ``45413cc`` was laid out instead.
An earlier form of the change without the held finish marks (a scratch commit, not on ``main``) gave the
base +0.096 ns and the final -0.203 ns after the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 16
     - base, run 18
     - final, run 16
     - final, run 18
   * - cells in synthesis (synthesis report)
     - 171,674
     - 179,501
     - 200,456
     - 211,097
   * - synthesis estimate of the clock before the tree
     - 0.43 ns short
     - 0.55 ns short
     - 0.55 ns short
     - 0.47 ns short
   * - utilization at placement (floorplan check)
     - 52.02%
     - 54.14%
     - 60.58%
     - 63.26%
   * - global-route overflow (tracks)
     - 14,829
     - 7,487
     - 29,346
     - 20,420
   * - setup at global route (flow)
     - not recorded
     - +0.269 ns
     - not recorded
     - +0.050 ns
   * - setup and hold WNS after the ECO (flow)
     - +0.087, +0.093 ns
     - +0.109, +0.079 ns
     - +0.102, +0.097 ns
     - +0.065, +0.101 ns
   * - table and accumulator loop, routed, slow (``make loops``)
     - +1.53, +2.96 ns
     - +1.53, +3.34 ns
     - +1.81, +3.24 ns
     - +1.53, +3.04 ns
   * - clock insertion of ``clk`` at slow (min, mean, max, skew)
     - 3.208, 3.326, 3.519, 0.311
     - 3.347, 3.465, 3.663, 0.317
     - 3.360, 3.468, 3.628, 0.268
     - 3.517, 3.636, 3.767, 0.250
   * - memory clock advance, slow and fast (least)
     - 0.867, 0.311 ns
     - 0.886, 0.330 ns
     - 0.946, 0.350 ns
     - 0.927, 0.341 ns

The change adds about 7,800 cells to the base and 10,600 to the final revision in synthesis, mostly the
pairwise comparisons of the heads, the merged-entry masks of the tables and, in the final revision, the
comparisons made ahead of the gather. The final revision's utilization rises by 2.7 points to 63.26%,
against 51 to 53% (listed). Detailed routing is clean in both. The loops keep their 1.25 ns.

Sign-off
--------

Base revision, ``make signoff-revision REVISION=base`` on the layout above (commit ``314a171``, whose base
is that of ``45413cc``), pinned to 6 cores; the final revision's layout ran beside it from its 13th to
its 38th minute, and the dry run of the landing checks during its last 20 minutes::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    OPEN  bench        15 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    figures: bench_cycles_per_trigger=262 bench_record_latency_cycles=8 synth_cells=1.7948e+05
      cell_area_um2=3.8157e+06 power_mw=138.11 setup_slack_ns=0.15688 hold_slack_ns=0.069555
    SIGNOFF OPEN hmm (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, rebuilt, levels, faults, record

The open checks are the rows of ``signoff/pending``: the merger run fails on one case (a row-31 root
whose merged entries hold records of four groups, 9 cycles) on the RTL and on both netlists, and
coverage and mutants do not start behind it. The boundary rate and early runs, open in run 16, pass. IR
drop is 0.33% on VDD and 0.24% on VSS at 138.1 mW. The run took 6,185 s (4,340 s in run 16, most of the
difference in the routing check) and its process tree peaked at 37.2 GB.

Worst path of each mode and corner (``tclsh scripts/worst_paths.tcl``, both modes give the same
hold paths)::

    func  slow  setup +0.157  u_merger.mark_second_group[5] -> u_merger.u_queue.g_entry[3].entry_q[36]
    func  fast  hold  +0.070  u_merger.u_groups.g_group[38].acc_q[10] -> g_group[35].acc_q[1]
    func  slow  hold  +0.242  gen_column[2].u_scanner.u_table.op_run -> u_table.op_east[5]
    func  typ   hold  +0.166  gen_column[5].u_scanner.u_queue.tail[0] -> g_record[2].row_q[1]
    shift slow  setup +1.181  rst_n -> gen_column[6].u_scanner.pending[1] (path group)

Own checks of the base, each with its fault case::

    XCHECK PASS 1200 cycles, no unknown control output
    XCHECK FAIL 1200 of 1200 cycles with an unknown control output          (register without reset)
    OPEN utilization: 1 faults, such as 54.14% (listed as base_utilization)
    FAIL scan: 3 faults, such as {chain 0 stops after 1197 flops} ...       (fault case)
    PASS signal-layers: 239337 routed nets on Metal5 and below
    FAIL signal-layers: 2 faults, such as {top_layer_fault on TopMetal1}    (fault case)
    SCAN SHIFT PASS: 8 chains, 26994 bits checked
    SCAN SHIFT FAIL: 1927 of 26994 bits wrong                               (two scan inputs swapped)

Final revision, ``make signoff-revision REVISION=final SIGNOFF_JOBS=3`` on the layout above (commit
``45413cc``), pinned to 3 cores with nothing else running for most of it (the dry run of the landing
checks beside it in its first 17 minutes). It was stopped after 8,290 s, before the landing, with the
routing, IR, macro, exception, clock and constraint checks still running, so it has no verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 1362 s
    PASS  equiv        6 of 6 items passed, 2554 s
    PASS  drc          3 of 3 items passed, 5190 s
    PASS  lvs          10 of 10 items passed, 5199 s
    OPEN  coverage     1 of 2 items passed, 5219 s
    PASS  antenna      1 of 1 items passed, 5565 s
    OPEN  bench        15 of 16 items passed, 5584 s
    OPEN  mutants      0 of 1 items passed, 5822 s
    PASS  slack        39 of 39 items passed, 7106 s
    OPEN  gatesim      22 of 24 items passed, 7964 s
    PASS  power        4 of 4 items passed, 8183 s

Also passed: design, size, structure, crossings, rtl, placement, electrical, parasitics, corners and grid.
The open items are the merger run's four-group case, as in the base. Worst paths of the finished slack
check (``tclsh scripts/worst_paths.tcl``)::

    func  slow  setup +0.043  u_merger.record_group[156] -> u_merger.op_operand[25]
    func  fast  hold  +0.069  u_merger.u_groups.g_group[36].acc_q[20] -> g_group[35].acc_q[23]
    func  slow  hold  +0.265  u_merger.u_groups.g_group[34].acc_q[4] -> g_group[37].acc_q[4]
    shift slow  setup +0.381  rst_n -> gen_column[7].u_scanner.u_queue.count[1] (path group)

Sign-off memory: the process tree peaked at 39.8 GB on 3 cores, through DRC and LVS, which leaves about
8 GB of the machine's 48 GB free; run 16's final revision reached 42.2 GB on 4 cores before its DRC. The
time of a whole run on 3 cores is not measured: it exceeds 8,290 s, against 6,185 s for the base on 6.
