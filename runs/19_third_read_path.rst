Run 19: third read path into the group store
============================================

Run 18 left one bench case over its bound: a row-31 root whose four merged entries hold records of four
groups left after 9 cycles from its closing row's read. The merger took such a pick in three steps: a
union of the first group with the last one that differs from it, a second union with the next, and the
accumulate that folds the fourth. Each union read its two groups through the store's two read paths, so
four groups needed two union cycles ahead of the accumulate.

This run adds a third read path into the group store. It serves only the union ahead of a pick whose
records name three or more groups: that union now keeps the first group and drops two into it, the
last group that differs from the first on the drop path and the lowest that differs from both on the
third path, and renames the records and previous-owner registers of both dropped groups in the same
cycle. The third group's value takes the place of the accumulate's operand, which a union leaves empty,
so the adder tree keeps its depth. A fourth group is then folded by the accumulate as before. A pick
with three groups needs no fold after its union; one with four needs one union cycle instead of two.
In the final revision the threshold drop of a record sent with its last accumulate judges the operand
path's seed, which carries the third group in such a union.

Commit ``12772df`` holds the change (RTL, the final revision's patch regenerated on it, the
specification, review 10.5 and the pending rows). Commits ``bbd3f25`` and ``9b9f8b2`` add two bench cases
for a control mutant that survived the sign-off of ``12772df`` (see Sign-off); they change no RTL, so
the layouts of ``12772df`` are those of ``9b9f8b2`` as well.

Synthesis of the merger alone (scratch run with the slow library, the project's synthesis settings and
a clock of 7.6 ns, as in run 18; not committed): the latest path is 0.58 ns short against 0.63 ns for
the merger of run 18 in the same run, and the merger grows from 47,234 to 50,561 cells, mostly the
third read path's 40-way selection of 49 bits and the renames of the third group.

Bench
-----

RTL simulation of all twelve bench runs of each revision in the quick build of the simulator: all pass,
and every record of every run matches the reference model.

.. list-table::
   :header-rows: 1

   * - case
     - run 18
     - run 19
   * - review 10: a root joining three and four entries with records (cycles)
     - 8, 9 (not met)
     - 8, 8
   * - boundary rate, four forms (cycles per trigger)
     - 263, 263, 262, 263
     - 263, 263, 262, 263
   * - worst row end stream
     - 263
     - 263
   * - every other case of the merger run
     - within 8
     - unchanged
   * - two row-31 roots whose records name two groups in crossed order, pick in bank 3 (new case)
     - not run
     - 8
   * - the same with the pick in bank 1 placing a new edge and the second root in bank 0 (new case)
     - not run
     - 8

Layout
------

Both revisions were laid out from commit ``12772df`` in a clean checkout with 6 flow threads each, side
by side.

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 18
     - base, run 19
     - final, run 18
     - final, run 19
   * - cells in synthesis (synthesis report)
     - 179,501
     - 184,247
     - 211,097
     - 215,024
   * - synthesis estimate of the clock before the tree
     - 0.55 ns short
     - 0.41 ns short
     - 0.47 ns short
     - 0.77 ns short
   * - utilization at placement (floorplan check)
     - 54.14%
     - 55.02%
     - 63.26%
     - 63.78%
   * - global-route overflow (tracks)
     - 7,487
     - 8,218
     - 20,420
     - 24,818
   * - setup at global route (flow)
     - +0.269 ns
     - +0.197 ns
     - +0.050 ns
     - +0.221 ns
   * - setup and hold WNS after the ECO (flow)
     - +0.109, +0.079 ns
     - +0.101, +0.088 ns
     - +0.065, +0.101 ns
     - +0.083, +0.098 ns
   * - detailed routing violations
     - 0
     - 0
     - 0
     - 0
   * - table and accumulator loop, routed, slow (``make loops``)
     - +1.53, +3.34 ns
     - +1.53, +3.37 ns
     - +1.53, +3.04 ns
     - +1.54, +3.16 ns
   * - clock insertion of ``clk`` at slow (min, mean, max, skew)
     - 3.347, 3.465, 3.663, 0.317
     - 3.635, 3.840, 3.991, 0.356
     - 3.517, 3.636, 3.767, 0.250
     - 3.607, 3.737, 3.894, 0.286
   * - memory clock advance, slow and fast (least)
     - 0.886, 0.330 ns
     - 0.949, 0.324 ns
     - 0.927, 0.341 ns
     - 0.956, 0.335 ns

The third read path adds about 4,700 cells to the base and 3,900 to the final revision in synthesis.
Detailed routing is clean in both, and the loops keep their 1.25 ns.

Sign-off
--------

Base revision, ``make signoff-revision REVISION=base`` on the layout above (commit ``12772df``), pinned to
6 cores; the scratch simulations of the next paragraph and a function run of the final revision ran beside
it::

    PASS  bench        16 of 16 items passed, 416 s
    PASS  coverage     3 of 3 items passed, 743 s
    PASS  lvs          10 of 10 items passed, 2794 s
    PASS  drc          3 of 3 items passed, 3009 s
    PASS  slack        39 of 39 items passed, 3139 s
    PASS  gatesim      24 of 24 items passed, 3620 s
    PASS  ir           2 of 2 items passed, 4518 s
    FAIL  mutants      1 of 2 items passed, 4652 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    PASS  routing      6 of 6 items passed, 7470 s
    SIGNOFF FAIL hmm (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt,
      levels, faults, record

Every bench run passes on the RTL and on both netlists (gate simulation 24 of 24), coverage is 99.16% of
lines and 97.99% of branches, and 26 of 30 mutants of the whole design are caught. Of the 20 control
mutants, 13 are caught against at least 14. IR drop is 0.26% on VDD and 0.23% on VSS at 139.1 mW. The run
took 7,470 s and its process tree peaked at 41.0 GB, while two scratch builds of the simulator ran beside
it for part of the DRC and LVS phase. Worst paths (``tclsh scripts/worst_paths.tcl``)::

    func  slow  setup +0.054  u_merger.mark_second_group[5] -> u_merger.g_input[2].u_input.u_first_gate
    func  fast  hold  +0.059  gen_column[2].u_writer.wr_data[59] -> gen_column[1].u_scanner.u_table.report_row[4]
    func  slow  hold  +0.232  gen_column[5].u_scanner.u_table.root[22] -> gen_column[5].u_scanner.report_data[50]
    shift slow  setup +0.608  rst_n -> gen_column[7].u_scanner.rd_addr[5] (path group)

Own checks of the base on the same layout, each with its fault case::

    XCHECK PASS 1200 cycles, no unknown control output
    XCHECK FAIL 1200 of 1200 cycles with an unknown control output          (register without reset)
    OPEN utilization: 1 faults, such as 55.02% (listed as base_utilization)
    PASS signal-layers: 249700 routed nets on Metal5 and below
    FAIL signal-layers: 2 faults, such as {top_layer_fault on TopMetal1}    (fault case)
    SCAN SHIFT PASS: 8 chains, 27041 bits checked
    SCAN SHIFT FAIL: 1931 of 27041 bits wrong                               (two scan inputs swapped)

The control mutants' survivors were: bit 1 of a scanner's blocked count in the merger's back-pressure,
a direct row-31 take without a spare, the row-31 reference of an owner not placed in row 31, the gather
of a second head whose records name the pick's two groups in crossed order for picks in banks 0 to 2,
and three scanner-table terms (a merged entry 7 of bank 1 in a row-31 root's list, the previous-row
write of a joined root, the lowest member of bank 6). The gather was taken first, because it can show at
the ports as one cycle of latency:

- ``bbd3f25`` adds two row-31 roots in banks 3 and 4 whose records name the same two groups in crossed
  order. With the gather of the second root forced off in a scratch copy of the RTL the record leaves
  after 9 cycles, against 8, but the drawn mutant touches only picks in banks 0 to 2, and the sign-off's
  function run of the final revision on ``bbd3f25`` still counted it as a survivor.
- ``9b9f8b2`` adds the form for those picks: only a head that places a new edge is taken as the pick
  ahead of a lower root, so the pick is bank 1's row-31 root, which places a new east edge, and the root
  of bank 0 lists the two groups in the other order. It leaves after 8 cycles, 9 with the gather
  forced off for picks in banks 0 to 2. The function run of the final revision on ``9b9f8b2``
  (``make function REVISION=final`` in a scratch clone without the lock folder, so the lock was not
  compared) catches it: bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (control 14 of 20).

The figures of this run were recorded in ``runs/signoff.csv`` (commit ``0242c37``).

Release run (run 19a): ``make release-revision REVISION=base`` at commit ``f95500e`` (the bench of
``9b9f8b2``, the release target of ``f95500e``, the figures recorded by the run above) on the same
layout, pinned to 6 cores; the landing's dry run of ``.ci/run`` ran beside it from its 59th minute::

    PASS  bench        16 of 16 items passed, 532 s
    PASS  coverage     3 of 3 items passed, 777 s
    PASS  lvs          10 of 10 items passed, 2977 s
    PASS  drc          3 of 3 items passed, 3179 s
    PASS  slack        39 of 39 items passed, 3938 s
    PASS  gatesim      24 of 24 items passed, 3958 s
    PASS  ir           2 of 2 items passed, 4995 s
    PASS  mutants      2 of 2 items passed, 5105 s
    PASS  sdc          23 of 23 items passed, 7180 s
    PASS  routing      6 of 6 items passed, 8082 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hmm: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 8,082 s and its process tree peaked at 37.8 GB. The figures are those of the run above: setup
+0.054 ns, hold +0.059 ns, 139.1 mW, 184,231 cells in synthesis. The own checks of the run above stand for
this layout, which is the same. The base is tagged ``hmm-1.3`` on ``f95500e``.
