Run 17: row-31 reports ahead of the row end, tried and taken out
=================================================================

Three bench runs still failed after run 16: a group whose row-31 entry merged an entry with a boundary
record waited for the row end of row 31 (13 cycles), the bar in row 31 of the union form delayed every
other trailer (265 cycles per trigger), and a lone column-127 pixel closing with two or three other
records of its bank left third (9 and 10 cycles). Commit ``56867ec`` tried one change for all three:

- every row-31 entry is reported ahead of the row end, and a root names its merged entries that hold
  a boundary record, kept per root from the row end of row 31 on
- the merger matches those records as well, and when a head's records name two groups it folds the
  second one into the accumulate through the drop read path and renames it in the same cycle
- a head that places a new edge is taken as the pick, so the other heads of its group are summed with
  it
- the table reports boundary entries first among the entries that close together

All twelve bench runs passed in both revisions in the quick build of the simulator, and the sign-off's
bench and coverage checks passed on the base (16 of 16 and 3 of 3; the mutant check was stopped):

.. list-table::
   :header-rows: 1

   * - case
     - run 16
     - run 17
   * - row-31 entry that merged an entry with a boundary record (cycles)
     - 13
     - 8
   * - lines united by a bar every four rows (cycles per trigger)
     - 265
     - 263
   * - lone column-127 pixel behind two or three runs of segment 7
     - 9, 10
     - 8

Both revisions were laid out from commits ``56867ec`` and ``3b9afc5``. Synthesis estimated the clock
missed by 3.23 ns (base) and 3.94 ns (final), on paths from a record's entry through the head match,
the pick, the fold and the gather into the masked sum of the heads and the accumulate operand
(``u_merger.record_entry`` to ``u_merger.op_operand``). After routing and the ECO the flow left setup at
-1.963 ns (base, 3,692 endpoints) and -2.254 ns (final, 4,525 endpoints), hold +0.037 and +0.017 ns,
with detailed routing clean in both. The change was taken out again (commit ``358dd65``), so the design
is that of run 16.

The gather decides which of the eight heads enter a sum of three levels of the group combine, and the
fold and the pick now sit in front of that decision. Registering the match and the fold a cycle ahead
of the pick, or summing the heads in the cycle after the pick, is the way forward.

A fresh review of the change (review 10 in *hmm design review*) gave seven findings. They were written
as bench cases but not run before the change was taken out.
