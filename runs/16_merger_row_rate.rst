Run 16: merger at the row rate, both layouts again
==================================================

The merger of run 15 settled a boundary that needed a new record, group or union alone, one per
cycle, and took one group accumulate per cycle. Streams of boundary-heavy triggers within the three
rate conditions therefore ran at 453, 449, 266 and 316 cycles per trigger. Commits ``a104b98`` to
``1eb4e46`` rework the merger (specification, Edge merger and Merger row end):

- every pending boundary of a row end is settled in one step, from a spare group per boundary, and
  only a boundary that meets two groups or shares an owner without a record with the next one is
  settled alone
- a second accumulate path with its own read and write path takes the lowest linked head of
  another group in the same cycle
- a union of two groups takes one cycle, through both read paths, with every name of the dropped
  group moved in the same cycle
- a group is sent with its last accumulate once the far sides of its previous-row owners have
  closed, or their banks have reached their row end without an owner of the column
- the pixel check also reports boundary entries below row 31 ahead of their close
- chains of row 31 take any spare, and the spares stay alive over the end of the scan
- the hold follows 8 blocked cycles for a scanner waiting at its row end and 16 for one waiting
  behind a partial, instead of 4 for both

The bench now counts every record from the read of segment 7 of its closing row, as the
requirement does (specification, Latency), and it gained the merger cases of review 9 and bounds on
every early case within the table bound.

Bench
-----

RTL simulation of the bench runs (quick build of the simulator), base and final revision alike:

.. list-table::
   :header-rows: 1

   * - case
     - run 15
     - run 16
   * - boundary rate, pairs on all boundaries every other row (cycles per trigger)
     - 453
     - 262
   * - boundary rate, pairs on alternate boundaries every row
     - 449
     - 263
   * - boundary rate, lines on all boundaries
     - 266
     - 262
   * - boundary rate, lines united by a bar every four rows
     - 316
     - 265 (not met), trailer spacings 277 and 247 in turn
   * - worst row end stream (new pairs on all boundaries, four partials closing per bank)
     - not simulated
     - 262, scan never held
   * - boundary group behind four or three runs of segment 7 in its closing row (cycles)
     - 10, 9
     - 7, 7
   * - five or six more boundary pairs in the row of an active boundary
     - 12, scan held 7 cycles
     - 7, no held cycle
   * - group whose row-31 entry merged an entry with a boundary record
     - not simulated
     - 13 (not met)
   * - lone pixel at bank column 127 behind two or three runs of segment 7 (early run)
     - 9, 10 without a bound
     - 9, 10 (not met)
   * - workload, cycles per trigger and worst record
     - 262, 8
     - 262, 8

Every record of every run matched the reference model, also under back-pressure. The lines form
misses only on its measurement window: every other trigger has its bar in row 31, whose six unions
and end of the scan put its trailer 15 cycles late, and the seven measured intervals start and end
on such a trailer. Two consecutive triggers take 524 cycles, and the scan is never held.

Without the report ahead of the close (a scratch build with the table's ``complete`` term at 0,
never committed) the boundary groups behind three or four runs of segment 7 take 9 and 10 cycles,
so the pixel check stays in both revisions. The interior cases within the table bound meet 8
cycles without it.

Layout
------

Both revisions were laid out again from commit ``4df5b36`` in a clean checkout with 6 flow threads
(about 20 minutes for the two side by side).

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 15
     - base, run 16
     - final, run 15
     - final, run 16
   * - cells in synthesis (synthesis report)
     - 161,167
     - 171,674
     - 187,642
     - 200,456
   * - utilization at placement (floorplan check)
     - 50.06%
     - 52.02%
     - 58.41%
     - 60.58%
   * - global-route overflow (tracks)
     - 6,501
     - 14,829
     - 8,818
     - 29,346
   * - setup and hold WNS after the ECO (flow)
     - +0.083, +0.098 ns
     - +0.087, +0.093 ns
     - +0.102, +0.095 ns
     - +0.102, +0.097 ns
   * - table and accumulator loop, routed, slow (``make loops``)
     - +1.50, +2.96 ns
     - +1.53, +2.96 ns
     - +1.52, +2.98 ns
     - +1.81, +3.24 ns
   * - clock insertion of ``clk`` at slow (min, mean, max, skew)
     - 3.542, 3.609, 3.699, 0.157
     - 3.208, 3.326, 3.519, 0.311
     - 3.392, 3.453, 3.526, 0.134
     - 3.360, 3.468, 3.628, 0.268
   * - memory clock advance, slow and fast (least)
     - 0.935, 0.456 ns
     - 0.867, 0.311 ns
     - 0.940, 0.444 ns
     - 0.946, 0.350 ns

The merger grew by about 10,500 cells in each revision, mostly in the per-boundary step, the second
accumulate path with its write bus into the 40 groups, and the finishing rule. Synthesis estimates
the base 0.43 ns and the final 0.55 ns short of the clock before the tree, and the flow's repair
closes both. Detailed routing is clean in both. The global-route overflow rose again, mostly on
Metal2 (22,474 of the base's first global route in this run); the overflow is listed and no new
attempt was made. With the least memory clock advance of 0.867 ns the SRAM read keeps 1.55 ns of its
slow budget (specification, SRAM read).

Sign-off
--------

Base revision, ``make signoff-revision REVISION=base`` at commit ``4df5b36`` on the layout above,
pinned to 6 cores::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    OPEN  bench        14 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      20 of 24 items passed
    figures: bench_cycles_per_trigger=262 bench_record_latency_cycles=8 synth_cells=1.7166e+05
      cell_area_um2=3.631e+06 power_mw=133.76 setup_slack_ns=0.063619 hold_slack_ns=0.073435
    SIGNOFF OPEN hmm (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, rebuilt, levels, faults, record

The open checks are the rows of ``signoff/pending``: the boundary rate run (265 cycles per trigger in
one form) and the merger run (the end-of-scan group at 13 cycles) fail on the RTL and on both
netlists, and coverage and mutants do not start behind them. IR drop is 0.28% on VDD and 0.20% on
VSS at 133.8 mW. The run took 4,340 s and its process tree peaked at 35.2 GB.

Worst path of each mode and corner (``tclsh scripts/worst_paths.tcl``, both modes give the same
hold paths)::

    func  slow  setup +0.064  u_merger.g_input[7].u_input.count[0] -> u_merger.candidate[21]
    func  fast  hold  +0.073  gen_column[0].u_scanner.g_skid[1].word_q[0] -> g_skid[0].word_q[41]
    func  slow  hold  +0.248  u_merger.finishing[25] -> gen_column[0].u_scanner.u_accumulator sums_q[4]
    func  typ   hold  +0.154  gen_column[3].u_scanner.g_skid[1].word_q[48] -> g_skid[2].word_q[48]
    shift slow  setup +0.600  rst_n -> gen_column[6].u_input_top.advance_q (path group)

The worst setup path is new: an input buffer's count decides which head is a row end, and the
finishing rule reads it to judge whether a far side has closed.

Own checks of the base, each with its fault case::

    XCHECK PASS 1200 cycles, no unknown control output
    XCHECK FAIL 1200 of 1200 cycles with an unknown control output          (register without reset)
    FAIL utilization: 1 faults, such as 52.02%
    FAIL scan: 3 faults, such as {chain 0 stops after 1199 flops} ...       (fault case)
    PASS signal-layers: 224552 routed nets on Metal5 and below
    FAIL signal-layers: 2 faults, such as {top_layer_fault on TopMetal1}    (fault case)
    SCAN SHIFT PASS: 8 chains, 26286 bits checked
    SCAN SHIFT FAIL: 1871 of 26286 bits wrong                               (two scan inputs swapped)

The utilization of 52.02% is over the base's own target of 40 to 52%. It is listed as
``base_utilization``, and from commit ``623b56a`` on the floorplan check reports a listed group as
OPEN; with an empty list it still reports ``FAIL utilization: 1 faults, such as 52.02%``.

Final revision, ``make signoff-revision REVISION=final`` at commit ``9f47b1c`` on the layout above,
pinned to 4 cores, stopped after 47 minutes::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  coverage     1 of 2 items passed
    PASS  crossings    7 of 7 items passed
    PASS  frozen       3 of 3 items passed
    FAIL  bench        14 of 17 items passed
      fail pending/run/test=tables,beyond,early: nothing fails under the pending row
        hmm_final:bench:run/test=tables,beyond,early: remove the row

The final revision's copy of the sources follows a digest of ``rtl/*.sv`` and ``tb/*.sv`` only, so the
bounds that commit ``4a3270c`` had added to the early cases in ``tb/hmm_early_cases.svh`` did not reach
it, and the early run passed on the older testbench. Commit ``9ca5cd7`` adds ``tb/*.svh`` to that
digest. The run was then stopped to free the machine for the trial of run 17; DRC, LVS, timing, IR,
power, gate simulation and the own checks of the final revision did not run. Its process tree had
reached 42.2 GB on 4 cores by then, so the final revision's sign-off is pinned to 3 cores, which has
not been measured yet.

Not run and open
----------------

- A complete sign-off of the final revision.
- Release runs, since open items fail their bars.
- Coverage and mutants, which do not start behind the failing bench runs.
