Run 13: area of the final revision
==================================

The final revision of run 12 synthesizes to 177,108 cells, 30,930 (21%) more than the base, and fills
59.52% of the fixed outline at placement against a target of 51 to 53%. The requirement estimated the
seed pixel at about 8% more logic. This record finds where the added cells go and gives two attempts to
reduce them without cutting the seed function. A third attempt, on tie cells, is recorded below.

Cause
-----

Synthesis by unit (``make synth-units`` and ``make synth-units REVISION=final``) puts the growth in the
scanners (23,146 cells, 3,360 of them registers), the merger (6,214, of which 1,439 registers) and the
APB slave (659, of which 192 registers). To find the structures inside a scanner we also synthesized
``hmm_row_scanner`` alone (``COLUMN`` = 3) with the same register settings and every unit kept apart:

============================ ============ ===============================================
unit of one scanner          added cells  content
============================ ============ ===============================================
seed decode                  1,203        prefix over pixel pairs, a label compare per pair
                                          and slot to find each run's end
accumulator                  1,247        128 registers, the 16-bit comparison of the
                                          update, and 509 cells for the seed comparisons
                                          of the report tree
run queue                    516          264 registers (11 bits for each of 24 runs)
decode, table, report        181          carry and operand registers
============================ ============ ===============================================

Cell counts hide the larger cost. At placement every register becomes a 63.5 um2 scan flop, and most
of them also take a tie cell on the reset pin (the placed final revision has 4,773 more tie-high cells
than the base, for 4,991 more registers). The registers and their ties are about 60% of the added
placed area. The seed storage of the final revision before these attempts is:

- per scanner, the run queue (264 bits), the table accumulators (8 entries of 16 bits), the decode
  carry (11) and the table operand (11)
- in the merger, 40 groups of 19 bits, 16 output entries of 15 bits, 32 more bits in each of the eight
  input buffers, and two copies of the sixteen thresholds (128)
- in the APB slave, the sixteen thresholds, the configuration holding register and the core copy
  (64 bits each)

Every one of these carries a seed or threshold that the function needs, except the segment bits noted
under attempt B.

Attempt A: combinational growth
-------------------------------

We looked for logic that the seed adds twice or without need. The wide selections were already built
the cheap way: the merger reads its 40 groups through one-hot selects held in registers, and the
per-head drop of an interior partial needs only a 2-to-1 threshold select, because the bank of its seed
is fixed. The threshold copies are those that the interface asks for, one per trigger in flight beside
the configuration. What we changed (commit ``6d31f86``):

- **Seed decode.** Each slot's seed is read from the prefix at the pair of the run's last pixel, which
  the decode already finds for the run's east column, instead of comparing labels for every pair and
  slot. The prefix joins each block's upper half to the last pair of its lower half, which takes 12
  comparisons instead of 17 at the same depth. A candidate carries its ToT, its pixel and a flag for the carried seed,
  and the bank column is formed once at each output.
- **Unmasked positions.** A seed ToT of 0 never precedes a pixel of a cluster, so the entries outside
  the report mask of the accumulator tree and the heads outside a gather in the merger only force the
  ToT to 0 and leave the seed row and column as they are.

The scanners lost 4,706 cells by unit, and the flat netlist 3,567 cells. Utilization went from 59.52%
to 59.07%.

Drop of a record sent with a union
----------------------------------

While reading the merger we found that a record sent in the cycle of its last accumulate was judged by
the seed that precedes among the group read and the operand only. When that accumulate also unites a
second group (a row-31 bar between two placed groups), the second group's seed was not looked at. A new
seed case (bank 2's row-31 bar between single pixels of row 30 at columns 255 and 384, with the seed in
the east one and thresholds of 15 on links 9 and 10) failed on the patch of attempt A::

    fail run/test=seed_order,seed_thresholds: BENCH FAIL 2 checks failed, first: trigger 3: record
    c07e11bfc3ff1fe3 missing (seed ToT 12, threshold 0 of link 11)

We first let the drop share the seed comparison of the sum, once through the comparison inside the sum
and once by judging the finished seed. Both put the threshold select behind the seed comparison on the
path into the output queue, and synthesis then gave the merger 700 and 1,300 more cells by unit. The
drop is now chosen between all three operands beside the sum, with one more comparison and one more
threshold select (commit ``22d67de``). It costs about 260 merger cells by unit and 0.09 points of
utilization.

Attempt B: seed fields
----------------------

Each field was checked against what it must hold:

- ToT (4 bits) is 1 to 15, and the row (5 bits) spans the 32 rows that a cluster can cover.
- The column is 7 bits in a bank and 10 bits in the merger. It breaks ties between seeds in one row, so
  it cannot be cut to the saturated 6-bit offset of the record, nor stored relative to a west edge that
  moves as entries and groups merge.
- A compact key that is turned back into the full seed at the report would need the word of the seed,
  which is gone once the decode has passed it.

One field was redundant. Only slot 0 of a run queue record can hold a run that began in an earlier
word, so the seeds in slots 1 to 3 lie in the record's own segment. The queue now keeps ToT and pixel
for every slot and the segment for slot 0 only (commit ``fc6ab48``): 54 fewer registers per scanner,
432 in all. Utilization went from 59.16% to 58.36%.

Results
-------

Cells and registers by unit from ``make synth-units [REVISION=final]``, cells of the flat netlist from
``make synth [REVISION=final]``, and utilization from ``make check-floorplan [REVISION=final]
NUM_CORES=4 FLOW_CORES=4``, which places the design. The placed cell area is the utilization times the
6,190,566 um2 that the check counts as free. The attempts were measured in order, and the last column
holds A, the drop fix and B.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final before
     - after A
     - A and drop fix
     - after A and B
   * - scanners, 8 (cells / registers)
     - 104,662 / 16,241
     - 127,808 / 19,601
     - 123,102 / 19,601
     - 123,532 / 19,601
     - 123,591 / 19,169
   * - merger
     - 31,516 / 4,818
     - 37,730 / 6,257
     - 37,347 / 6,257
     - 37,605 / 6,257
     - 38,362 / 6,257
   * - APB slave
     - 513 / 187
     - 1,172 / 379
     - 1,170 / 379
     - 1,175 / 379
     - 1,183 / 379
   * - other units
     - 9,618 / 4,045
     - 9,557 / 4,045
     - 9,553 / 4,045
     - 9,590 / 4,045
     - 9,573 / 4,045
   * - total by unit
     - 146,309 / 25,291
     - 176,267 / 30,282
     - 171,172 / 30,282
     - 171,902 / 30,282
     - 172,709 / 29,850
   * - cells of the flat netlist
     - 146,178
     - 177,108
     - 173,541
     - 173,529
     - 172,056
   * - utilization at placement
     - 49.70%
     - 59.52%
     - 59.07%
     - 59.16%
     - 58.36%
   * - placed cell area, over the base
     - 3.077 mm2
     - 3.685 mm2, +19.8%
     - 3.657 mm2, +18.9%
     - 3.662 mm2, +19.0%
     - 3.613 mm2, +17.4%
   * - table loop slack, synthesized
     - 3.14 ns
     - 3.16 ns
     - 3.29 ns
     - 3.22 ns
     - 3.13 ns
   * - accumulator loop slack, synthesized
     - 4.11 ns
     - 4.02 ns
     - 4.15 ns
     - 4.08 ns
     - 4.17 ns

Counts by unit move by several hundred cells between runs whose RTL differs elsewhere, because synthesis
sizes every unit against the worst path of the whole design. The merger's RTL is the same in the last
two columns, yet its count differs by 757. The flat netlist and the placed area are the figures to
compare.

The loop slacks come from the static timer on each flat netlist with ``constraints/hmm_func.sdc``, ideal
clocks and no wires, between the registers of every ``u_table`` and between those of every
``u_accumulator``. They are far above the routed figures and serve only to compare the netlists. The
table's logic is unchanged by the patch, and its slack in the last column is within 0.01 ns of the
base's.

Every change passes the final revision's bench (``signoff run signoff/hmm_final.toml --only bench -j 4``,
16 of 16 items after each commit, 263 cycles per trigger, record latency 8 cycles). With slot 0 made to
take the record's segment like the other slots, the bench failed all 12 runs (``seed column offset
beyond the box``), so it exercises the queue's narrower seeds. On commit ``fc6ab48`` the mutants check
passes (27 of 30 caught, and 15 of 20 in control logic, none of the survivors in the seed logic), as do
lock, design and coverage, and the four-state reset check (``make xcheck REVISION=final``).

The utilization still misses its target. The added registers with their tie cells take about 5.2 points
on their own, so the seed storage alone would place the final revision near 54.9% with no seed logic at
all, and the 53% limit leaves 0.20 mm2 over the base for everything the seed adds.

Tie cells
---------

The floorplan gives each constant load its own tie cell, so the base placed 25,672 tie cells and the
final revision 30,037, about 7.3 um2 each. The flow now merges nearby ties after global placement
(``flow/scripts/tie_share.tcl``): ties of one kind whose loads lie in one square of 40 um keep one tie
for at most 8 loads, the kit's default fanout limit, moved to the centre of its loads. Ties that drive a
port or are fixed keep their own net. A tie only holds a constant, so the bounds serve the fanout check
and keep each net short (some 50 fF with its pins, against the default limit of 300 fF).

============================================= ============= ================ ====================
netlist and tie rule                          tie cells     utilization      command
============================================= ============= ================ ====================
base of run 11, one tie per load              25,672        49.70%           run 11
base of run 11, 8 loads within 20 um          9,757         47.83%           ``make check-floorplan``
base of run 11, 8 loads within 40 um          4,785         47.25%           ``make check-floorplan``
final, ``fc6ab48``, one tie per load          30,037        58.36%           above
final of run 14, 8 loads within 40 um         5,414         58.37%           ``make check-floorplan REVISION=final``
============================================= ============= ================ ====================

The 40 um square saves 2.45 points on the base. On the final revision the saving is taken up again by
the early interior report of the scanner (run 14), which adds 13,643 cells to the base and 14,315 to the final revision in synthesis, so
the final revision of run 14 places at 58.37%. Without the shared ties (24,623 more cells of 7.26 um2) it would be near 61.3%.

Not checked
-----------

- No routed layout was built from these commits, so the routed loop slack (1.25 ns at slow) and timing
  closure at this density are not measured. The table's logic is unchanged, and the accumulator's
  update gained no logic.
- The equivalence check and the rest of the sign-off were not run on these commits.
