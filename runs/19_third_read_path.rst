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
specification, review 10.5 and the pending rows).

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
     - BASE_UTIL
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
     - FINAL_GRT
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
