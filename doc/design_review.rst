=================
hmm design review
=================

The plan was reviewed twice against the requirements, by working concrete
cases through it. Each later change of the architecture (the scan stall and
the end-of-scan latency, the direct row-31 partials, the seed pixel of
the final revision, and the early interior report) was reviewed the same way, from the requirements and the
changed specification only. Each finding below is a case that failed on the plan as it
then stood. The fixes are part of the specification, and each
finding names the testbench run (``+test=NAME``, with ``+seed=N`` where it
is not the default) or the layout run record that covers it. Every
testbench run also checks each record and trailer against the reference
model, the closing-row order and the stream handshake.

The last column also gives the outcome and the run that gave it. The
testbench runs of the base passed in the sign-off bench of the release run
11a (16 of 16 items, commit ``9cea0a6``). Those of the final revision, the
seed runs among them, passed in the sign-off bench of run 12 (16 of 16
items, commit ``6f566d1``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - 120 isolated pixels per bank over rows 0 to 29 meet both of the
       requirement's conditions and give 960 clusters, 961 output cycles
       against 264.
     - high
     - Output stays one record per cycle. Its capacity becomes a third rate
       condition, listed as a deviation.
     - ``+test=workload`` and ``+test=workload +seed=9`` (263
       clusters) within all three conditions,
       ``+test=beyond`` (320 clusters) beyond them. Met, 262 cycles per
       trigger on the workload run (run 11a).
   * - 2
     - Six pixels per bank in each of rows 22 to 30 (even) close 48 clusters
       in each of five rows, and the scan stalls to about 420 cycles.
     - high
     - Output queue of ``OUTPUT_DEPTH`` (16) records and the windowed
       condition of at most 8k + 16 closing in k rows.
     - ``+test=workload`` bunched within the window, ``+test=beyond``
       beyond it, ``+test=backpressure``. Passed in run 11a.
   * - 3
     - Six lines per boundary touch it in rows 0 to 10 and run to row 31.
       24 groups wait, a bounded pool fills and the scan never drains.
     - high
     - Groups are numbered apart from table entries, in 40 group
       registers. A partial that finds no free register leaves as a
       record of its own and is counted as overflow, so the scan never
       waits for a group.
     - ``+test=workload`` and ``+test=boundaries`` with 28 boundary
       groups open from row 6 to rows 20 to 31, exact records and no
       hang. Passed in run 11a.
   * - 4
     - Six pixels in row 9 at bank columns 100 to 115 and one in row 10 at
       column 4 need a seventh entry at row 10 segment 0.
     - high
     - The bound counts runs per bank row, and the table holds
       2 x ``TABLE_DEPTH`` entries (see case 2.1).
     - ``+test=workload`` and ``+test=boundaries`` at the bound (four
       runs at the east end, four at the west end of the next row),
       overflow count 0. Passed in run 11a.
   * - 5
     - Pixels at row 4 column 15 and row 5 column 16 are 8-connected, but
       the first entry closed before the second was read.
     - high
     - An entry closes only after the scan has passed its east end plus
       one column.
     - ``+test=boundaries`` and ``+test=boundaries +seed=3``, diagonal
       pairs over all seven segment boundaries of all eight banks, both
       directions. Passed in run 11a.
   * - 6
     - Six entries and seven runs merging in one cycle take 7.4 to 7.9 ns at
       slow with the charge sum in the loop.
     - high
     - The table takes one run per cycle against the registered hulls,
       and the accumulator applies one shared update per cycle outside
       the loop.
     - Routed slack of the table loop at slow (``make loops``). Met,
       +1.49 ns in run 06, +1.50 ns in run 11 and +1.49 ns in run 12,
       against the 1.25 ns kept spare.
   * - 7
     - Eight runs against a full table decide the stall last in the loop,
       and it must reach eight scanners over about 1.9 mm.
     - high
     - Overflow never stalls. Extra runs are folded into a tail run per
       row and counted. The only stall is the merger's registered hold
       behind a skid buffer.
     - ``+test=beyond`` with random ``m_axis_tready`` (60%), checks an
       overflow count of 16 in the trailer and ERRORS[23:16] and the
       sums kept. Passed in run 11a.
   * - 8
     - A core reset while chip A has sent ``last`` for N + 1 and chip B is
       halfway through it joins A's N + 2 with B's N + 1 for good.
     - high
     - Records are assigned by tag, and each link drops its records up to
       its first ``last`` after a core reset (see case 2.4).
     - ``+test=resets`` (core reset in mid-traffic, link 5 slow, link 0
       fast), ``+test=triggers`` with lost and repeated ``last``.
       Records held in an input stage are lost with the reset, listed as
       a deviation. Passed in run 11a.
   * - 9
     - Two writes during a core reset leave the toggle unchanged, and the
       core runs on values that APB does not read back.
     - medium
     - The core requests the whole configuration after its reset, the APB
       side resends after its own, and the holding registers have no
       asynchronous reset.
     - ``+test=resets``, ``+test=config_resets`` (``rst_n`` at each of
       24 ``clk`` cycles of a CTRL write, ``presetn`` at each of 10 half
       ``pclk`` cycles), ``+test=apb``. Passed in run 11a.
   * - 10
     - A track from column 120 to 260 with its seed at 258 reported an
       offset saturated at 31, inside another chip.
     - medium
     - 6-bit column offset, exact up to 64 columns, and the drop uses the
       seed's true chip. The limit is in the specification.
     - ``+test=seed_order,seed_thresholds`` (offsets 63, 64 and 141,
       drop by the seed's true chip). Passed in run 12.
   * - 11
     - All 64 record bits were assigned, leaving no room for a split flag.
     - low
     - No record carries the flag. The trailer counts overflow runs.
     - ``+test=beyond``, trailer overflow count. Passed in run 11a.
   * - 12
     - 0.85 mm2 of cells in 2.9 x 1.5 mm is 45.3%, and the strip row leaves
       21 um for the merger.
     - medium
     - Width from the strip row and sized west and east regions, height
       solved for 48%, unit estimates raised.
     - Run records *Run 01: trial synthesis of the first full RTL* and
       *Run 02: trial placement of the first netlist*. The outline was
       fixed at RTL freeze (47.96% in run 06), and the base fills 49.70%
       of it (run 11). The planned size was corrected to 130,000 cells
       (base) and 141,000 (final revision), and the size check passed
       with 142,289 cells against the ceiling of 195,000 (run 11a) and
       on the final revision (177,108 cells in synthesis) against 211,500
       (run 12). The final revision fills 59.52% of the outline against
       51 to 53% (run 12) and 58.37% after the attempts of run 13 and the
       layout of run 14, which stands as a pending miss. The base fills
       49.83% in run 14.
   * - 13
     - ``A_DIN`` hold of 1.02 ns against 0.29 ns of early clock-to-output
       needs two delay cells on about 700 nets.
     - medium
     - Memory clocks lead their interface registers by at least 1.0 ns
       (slow) and 0.5 ns (fast), from a buffer per bank one trunk level
       above the column buffers.
     - Clock tree figures of the run records and the sign-off slack
       check. The least advance is 0.929 ns (slow) and 0.427 ns (fast)
       in run 11, and 0.925 ns and 0.416 ns in run 12, short of the
       bound. Hold repair covered the short inputs (159 at slow and 195
       at fast of 4,960 before repair, run 11), and hold passed at every
       corner in run 11a (worst +0.079 ns) and run 12. The hold buffers
       on the memory inputs were not counted.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 2.1
     - With six entries, six pixels in row 4 at columns 100 to 120 hold the
       table at row 5 segment 0, so a pixel at column 10 in rows 5 and 6
       leaves as two records.
     - high
     - Fixed within the bound by 2 x ``TABLE_DEPTH`` entries. Beyond it the
       scan now stalls where waiting frees an entry, and folds only where
       none can be freed.
     - ``+test=workload``, ``+test=boundaries``, ``+test=stalls`` and
       ``+test=tables,beyond``. Passed in run 11a.
   * - 2.2
     - A pixel at column 0 of bank 1 in row r and one at column 127 of bank
       0 in row r + 1 leave as two records, because the entry closed and was
       reused before segment 7.
     - high
     - Boundary joins are made at the end of each row, and groups carry
       numbers independent of table entries.
     - ``+test=boundaries`` (contacts on all seven boundaries, rows 1/2,
       5/6 and 15/16), ``+test=workload`` latency triggers. Passed in
       run 11a.
   * - 2.3
     - 19 clusters closing in row 6, finished in banks 5 to 7 by segment 5
       but ordered behind bank 0's segment 7, fill the queue and hang the
       scan.
     - high
     - The west-to-east order inside a row is dropped and listed as a
       deviation.
     - Every run checks the closing-row order, with
       ``+test=backpressure``, ``+test=backpressure +seed=9`` and
       ``+test=beyond`` filling the queue. Passed in run 11a.
   * - 2.4
     - After a core reset link 0 offers N + 2 while the others fill N + 1,
       and N + 1 never completes. A lost ``last`` does the same.
     - high
     - A newer tag ends the link's part of the trigger being filled, which
       is sent with the tag-mismatch flag.
     - ``+test=triggers`` (link 12 skips two triggers, every link skips
       one), ``+test=resets``, mismatch flags and ERRORS[7:0]. Passed in
       run 11a.
   * - 2.5
     - Five entries of one cluster in bank 1, joined only through bank 0,
       close together at the end of row 31. Read one per cycle, the record
       leaves 12 cycles after its closing read.
     - high
     - The merger accumulates the partials of one group one per cycle
       and sends the record 3 cycles after the last one.
     - ``+test=latency``: the four partials leave after 8 cycles. Met in
       run 11, where no case of the latency run is above 8 cycles (rows
       4.1 to 4.3 were fixed), and the workload's worst record took 8
       cycles in run 11a.
   * - 2.6
     - Two pixels of ToT 9 at module columns 127 and 128 with thresholds 5
       and 12 are sent or dropped depending on the tie.
     - medium
     - Tie rule in the specification (lowest module row, then lowest
       column), built in the final revision.
     - ``+test=seed_order,seed_thresholds`` (final revision). Passed in
       run 12.

Review of the scan stall and end-of-scan change
===============================================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 3.1
     - In row 31 a root entry closes on its own hull while an entry merged into
       it can still take a later run of the row, so pixels are lost or leave
       as a second record.
     - high
     - An entry that merged another in row 31 closes at the row end.
     - ``+test=latency`` (bar cases), ``+test=stalls``. Passed in run 11a.
   * - 3.2
     - The 43-cycle end-of-scan group holds the next trigger's scan through the
       output queue, so 264 cycles per trigger is missed inside the three rate
       conditions.
     - high
     - End-of-scan groups now leave within 8 cycles (direct row-31 partials,
       several partials per accumulate), so the queue no longer backs up.
     - ``+test=latency``, ``+test=workload``. Met, 262 cycles per trigger
       in run 11a.
   * - 3.3
     - An interior record waits 9 cycles behind a segment of four runs and 13
       behind a run carried to segment 7.
     - medium
     - Not fixed: the close position moves by whole segments. Listed under
       Deviations with both figures.
     - Open, listed under Deviations. No bench run asserts it, and the
       workload's worst record took 8 cycles in run 11a.
   * - 3.4
     - A boundary entry that finds no free record splits one cluster into more
       than two records, and the count rule was open.
     - medium
     - The specification states that such an entry is placed again at a later
       row end and counted once.
     - ``+test=tables,beyond`` (totals and overflow count). Passed in run
       11a.
   * - 3.5
     - A store that keeps every cluster whole needs 64 entries per bank, not
       128.
     - low
     - Corrected with its derivation.
     - Specification, section Beyond the bound. A corrected derivation,
       which no run measures.
   * - 3.6
     - The hull of a folded run was not specified, and one reading puts two
       clusters in one record.
     - low
     - A folded run widens its target's hull; listed as a deviation beyond the
       bound.
     - ``+test=stalls`` (rows beyond the table). Passed in run 11a.

Review of the direct row-31 partials
====================================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 4.1
     - A chain's group is sent while another boundary of the same group is
       still open (a row-30 owner on another boundary), so one cluster leaves
       as two records inside the table bound.
     - high
     - The merger already held the group until every boundary next to its
       owners, row-30 owners included, was settled. The send rule of the
       specification was restated per group. The entry that first owns the
       facing column in row 31 now closes as the scan passes it and the
       merger unites and places its edge before the row end, so the cluster
       leaves as one record within 8 cycles (14 before).
     - ``+test=latency`` (case of the split group). Passed in run 11a.
   * - 4.2
     - A row-31 chain that meets two different groups waits for their union and
       takes 9 to 10 cycles.
     - medium
     - Fixed: the group store has a second read path, and the chain's
       accumulate adds both groups and its own sum in one step, 8 cycles
       (10 before). The merger grew by about 3,000 cells.
     - ``+test=latency`` (chain between two placed groups). Passed in run
       11a.
   * - 4.3
     - An entry with a record that merges an entry without one in row 31 waits
       for the row end.
     - low
     - Fixed: such an entry is placed through its own record and closes at
       the row end ahead of the row end report, 7 cycles. The table loop moved
       by up to 0.12 ns in synthesis, within the spread of unchanged logic.
     - ``+test=latency`` (entry with a record merging one without).
       Passed in run 11a, and the table loop kept +1.50 ns after routing
       (run 11).
   * - 4.4
     - A lone pixel on a boundary column in row 31 waits for the end of the
       scan, 9 or more cycles.
     - low
     - Fixed: the group finishes when row end 31 is decided, 7 cycles at bank
       2 column 0 and 8 at bank 5 column 127.
     - ``+test=latency`` (pixel on bank 2 column 0). Passed in run 11a.

Review of the seed pixel (final revision)
=========================================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 5.1
     - ``presetn`` while a trigger is scanned: one rule said the core drops
       nothing from then on, the copy rule said the trigger keeps its copy.
     - medium
     - A trigger whose scan started before the reset keeps its copy. Later
       triggers see the reset values.
     - ``+test=seed_resets`` (final revision). Passed in run 12.
   * - 5.2
     - A write in progress when ``presetn`` falls had two outcomes.
     - medium
     - Both endings are defined: an abandoned access has no effect, an access
       held through the reset completes after it.
     - ``+test=seed_resets``. Passed in run 12.
   * - 5.3
     - ``presetn`` during the core's configuration load after ``rst_n`` let the
       first trigger use values that reads no longer return.
     - medium
     - The specification gives this overlap its own row: the first trigger may
       use the older values.
     - ``+test=seed_resets`` (sweep across the load). Passed in run 12.
   * - 5.4
     - Two writes either side of the scan start had two answers.
     - low
     - A write after the scan start does not change the trigger's copy.
     - ``+test=seed_order,seed_thresholds``. Passed in run 12.
   * - 5.5
     - The write timing rested on the scan start, which the ports do not
       show.
     - low
     - Stated from what the ports show (E + 8 and the first word of the
       trigger).
     - ``+test=seed_order,seed_thresholds``. Passed in run 12.
   * - 5.6
     - Beyond the bound a partial that leaves as its own record is judged on
       its own seed and can be dropped while the cluster's seed passes.
     - low
     - Listed under Limits of the seed.
     - ``+test=seed_order,seed_thresholds`` (trigger beyond the bound).
       Passed in run 12.
   * - 5.7
     - The saturated column offset loses the seed position for clusters 64 or
       more columns wide.
     - low
     - Listed under Limits of the seed; the drop still uses the true column.
     - ``+test=seed_order,seed_thresholds`` (offsets 63, 64 and 141).
       Passed in run 12.

Review of the early interior report
===================================

The scanner reports an interior entry once every word under its widened
hull has been checked and found clear (specification, Row scanner). The
review worked cases through the changed specification only. Findings 7.1
to 7.3 and 7.7 to 7.8 were reproduced as directed testbench cases
(``+test=early``, 62 isolated triggers, each record against the reference
model), and the RTL gave the model's records in every one of them. Several
families also run with a hold in the closing row, because without one the
scan position closes the entry about as early as the check does. Mutating
the check to ignore hits makes 12 of these cases fail with split records.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 7.1
     - A root that merged an entry in row 5 is checked against the row-6
       words with its own hull only, so a row-6 pixel under the merged
       entry's hull would be lost.
     - high
     - Not reproduced: the RTL gives the model's record in the case and its
       variants. The specification does not yet say how the check of a root
       covers the entries merged into it.
     - ``+test=tables,beyond,early`` (merge family, with and without a
       carried run in row 6). Passes on commit ``98f39cd``.
   * - 7.2
     - A word of row L + 1 checked in the cycle in which row end L is taken
       is compared with the row L - 1 hulls.
     - high
     - Not reproduced. The table registers whether each word belongs to its
       row or the next one when the word is taken, and checks the next
       row's words against the current-row hulls.
     - ``+test=tables,beyond,early`` (row-end family in banks 0 and 3 and
       in all banks, and the U variant). Passes on commit ``98f39cd``.
   * - 7.3
     - A U-shaped entry cleared against its narrow current-row hull is
       joined by queued runs of its row through its wide previous-row hull.
     - high
     - Not reproduced. A queued run that writes the entry after its check
       flags it as hit, so it is not reported early.
     - ``+test=tables,beyond,early`` (U joined by queued runs). Passes on
       commit ``98f39cd``.
   * - 7.4
     - The release of closing row L + 1 waits for the row end of L in every
       scanner, so runs in segment 7 of row L in any bank delay an interior
       record of row L by about one cycle each (7 + n - s cycles for n runs
       and closing segment s).
     - medium
     - The row end bypass (review 8) took the two cases within the bound
       from 10 to 8 cycles. The cross-bank form is now simulated: four runs
       in another bank give 9 cycles, three give 8. Listed under Deviations.
     - ``+test=latency,interior``, which fails on the listed cases (9 in
       another bank, 13 beyond the bound) on commit ``ec0d736``.
   * - 7.5
     - The latency figures cannot be rederived from the stage table, which
       does not say at which edge the table takes a run.
     - low
     - Not changed. The figures in the Latency table are simulated, not
       derived.
     - ``+test=latency,interior`` reports each case's cycles.
   * - 7.6
     - Beyond the table bound, eight runs in segment 7 of another bank
       delay a record by up to 15 cycles, against the text's 8.
     - medium
     - Open. Within the bound the cross-bank form gives 9 cycles (bench).
       Beyond the bound it is worked from the specification only.
     - ``+test=latency,interior`` (another bank within the bound).
   * - 7.7
     - A run that finds the table full after an entry was reported early
       takes that entry's slot and may inherit its previous-row hull.
     - high
     - Not reproduced. The beyond-the-bound case keeps every pixel and the
       charge of the map, and folded runs are counted.
     - ``+test=tables,beyond,early`` (table full and a fifth run).
       Passes on commit ``98f39cd``.
   * - 7.8
     - "Interior" is not defined for a root that merged an entry with a
       boundary record.
     - high
     - Not reproduced: the RTL sends the cluster as one record in all three
       forms. The specification does not yet define the term for this case.
     - ``+test=tables,beyond,early`` (boundary entry merged into an
       interior root, three forms). Passes on commit ``98f39cd``.
   * - 7.9
     - Which scanner's read is the closing read of a cluster across banks
       once scanners are out of step.
     - low
     - Not changed. The testbench measures latency only on isolated
       triggers, where all scanners read in step.
     - Not covered.

Review of the row end bypass
============================

Three steps shorten the path of an interior record that closes in segment 0
(specification, Latency): a row end that closes nothing goes straight to the
report register, the pixel check's coverage is formed from the current-row
hulls at the row end, and a merger decision that finishes no group releases
the row at once. The review worked cases through the changed specification
only. Each finding was then written as a bench case, in ``+test=row_end``
or ``+test=interior``, and run on the RTL of commit ``ec0d736``. Every
record of these cases matched the reference model, so the findings that
could give a wrong record or order were not reproduced. The latency forms
were.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 8.1
     - A run merges two entries of row L - 1, and a pixel of row L + 1
       under the merged entry's hull is checked against the root's own
       hull only, so the record could be split or lose the pixel.
     - high
     - Not reproduced. The root's current-row hull takes the lowest
       current-row low of its group, and a queued run that writes an entry
       after its check flags it as hit.
     - ``+test=row_end`` (merge family, 36 triggers in three banks).
   * - 8.2
     - A row end that finishes a group under back-pressure, then a row end
       that finishes none: the next row's records could overtake the
       group.
     - high
     - Not reproduced. The merger takes no decision while a group of an
       earlier one is still to be issued, which the specification now
       states.
     - ``+test=row_end`` (two row ends, ``m_axis_tready`` low for 20 to 40
       cycles from three places, order checked).
   * - 8.3
     - Row end 31 releases at once, so the trailer could leave ahead of
       a group that waits for the end of the scan.
     - high
     - Not reproduced. The trailer still waits for every scanner's end of
       scan and for the issue of every group.
     - ``+test=row_end`` (row 31 family), ``+test=latency`` (end-of-scan
       groups).
   * - 8.4
     - The bypass could overtake a marker register that still holds a merge
       of the last run.
     - medium
     - Not a fault. The table takes a row end only with the marker register
       empty, and the bypassed body is read from the registers that the last
       run has already written.
     - ``+test=row_end``, ``+test=tables,beyond,early``.
   * - 8.5
     - The specification's cycle count for the own-bank case gives 9, not 8.
     - low
     - The text no longer derives the count. The figure is the bench's.
     - ``+test=interior`` (8 cycles).
   * - 8.6
     - An active boundary in the south row delays every segment-0 record of
       the next row while the merger settles it.
     - medium
     - Open, listed under Deviations: 10 cycles for one line across a
       boundary, 11 with five more new pairs, where the scan is also held 7
       cycles within the table bound.
     - ``+test=row_end`` (line on boundary 3), fails.
   * - 8.7
     - Four runs in segment 7 of another bank.
     - medium
     - Open, listed: 9 cycles (three runs give 8).
     - ``+test=interior`` (eight bank pairs), fails.
   * - 8.8
     - A row end that closes an entry cannot bypass the marker register.
     - medium
     - Not reproduced as a miss: the subject still takes 8 cycles with
       three runs in segment 7 and a closing entry.
     - ``+test=row_end`` (entry closed at the row end, 8 triggers).
   * - 8.9
     - A boundary group behind four runs in segment 7 of its closing row,
       and a merged row-31 entry behind three runs.
     - medium
     - The first is open and listed (10 cycles, 9 with three runs). The
       row-31 records leave one per cycle behind the first of their word,
       which takes 8, so the output is not free for them.
     - ``+test=row_end`` and ``+test=interior`` (boundary group), fail.
       ``+test=row_end`` (row 31 family) passes.
   * - 8.10
     - The Deviations contradicted the Latency table, and "eight runs in one
       segment" did not name the segment.
     - low
     - Both texts rewritten with the bench figures.
     - Not applicable.

Review of the merger at the row rate
====================================

The merger settles every boundary of a row end in one step, accumulates
two groups per cycle, unites two groups in one cycle, and sends a group
with its last accumulate once no owner of the next row can reach it
(specification, Edge merger and Merger row end). Boundary entries below
row 31 are reported by the pixel check too. The review worked cases
through the changed specification only, before the RTL was written. The
findings were then run as bench cases in ``+test=merger`` (run
``boundaries,merger`` with seed 3) and ``+test=boundary_rate``, on the
RTL of commit ``a104b98`` and its successor with the far bank's row end.
Every record of these cases matched the reference model, also under
back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 9.1
     - A lone column-127 pixel of row 9 and a column-0 pixel of the next
       bank in row 10: the group could be sent when the first closes,
       since the far side had no previous-row owner to close.
     - high
     - The specification now says that a side without a previous-row owner
       is known only at its bank's row end. The group waits for that row
       end and stays alive until then.
     - ``+test=merger`` (diagonal owners in both directions): one record
       each, 6 and 7 cycles.
   * - 9.2
     - Two records of one bank map onto one entry, and a new owner in that
       bank finds no free record and is left out as overflow.
     - high
     - Not a fault of the design. The map step frees the higher of the two
       records, which the specification now states.
     - ``+test=merger`` (pairs on two boundaries with four records of one
       bank in use): 4 records, 7 cycles. The exact form of the finding
       was not written as a case.
   * - 9.3
     - Unions are not bounded by 24 but by the open groups less one (31),
       and a row end with many unions holds the scan, which the next rows
       cannot repay.
     - high
     - The bound and the hold are corrected in the specification, and the
       hold now follows 8 blocked cycles at a row end and 16 behind a
       partial, not 4. A row end of more than about 11 unions still holds
       the scan. Listed under Deviations.
     - ``+test=boundary_rate``: lines united by a bar every four rows give
       263 cycles per trigger with the row-31 reports ahead of the row end
       (265 before), scan never held. The form of 27 unions is an
       estimate, not simulated.
   * - 9.4
     - The end of the scan had a worked figure but no bound, and a group
       that waits for it can miss 8 cycles.
     - high
     - The specification gives the bound (98 cycles) and keeps the
       deviation open.
     - ``+test=merger`` (a row-31 entry that merged an entry with a
       boundary record, three forms): 8 cycles in each with the row-31
       reports ahead of the row end (13 before).
   * - 9.5
     - The Sustained rate section and the Deviations still described the
       old merger.
     - medium
     - Both rewritten with the boundary rate run's figures.
     - Not applicable.
   * - 9.6
     - Two sends and two interior records in one cycle need four queue
       places.
     - medium
     - The queue takes two records per cycle, the sends of both paths
       first. A send reserves its place when the accumulate is issued and
       is sent later by its own read without one.
     - ``+test=merger`` (worst row ends under back-pressure): every record
       correct and in row order.
   * - 9.7
     - A boundary can find its spare not yet refilled after back-to-back
       row ends.
     - medium
     - The boundary waits for its spare, as now specified. The spares are
       kept alive over the end of the scan, so the first row end of a
       trigger finds all seven.
     - ``+test=merger`` (32 live groups, then pairs on all boundaries): 53
       records, 7 cycles, scan not held.
   * - 9.8
     - An entry reported ahead of its close and then reused beyond the
       table bound could lose the new cluster's charge.
     - medium
     - Not a fault. The reused entry holds only the new cluster and reports
       it when it closes, which the specification now states.
     - ``+test=early`` (run ``tables,beyond,early``), whose records and
       charge sums match the model.

Review of the row-31 reports ahead of the row end
=================================================

A change that reported every row-31 entry ahead of the row end, with the
merged entries that hold a record named in the report and their group
folded into the accumulate, was reviewed from the changed specification
only. Its first form passed every bench run then written, but missed the
clock after routing and was taken out again (run 17). Each finding was
written as a case in ``+test=merger``. The second form (run 18) folds only
into the accumulate of the pick and takes heads that name merged entries
first, compares the heads' groups pairwise ahead of the pick, closes a
merged row-31 root once the scan has passed its merged entries, and sends
a marked group as soon as the far sides of its owners have closed, in row
31 too. Every record of these cases matches the reference model on the
design before the change, on the first form and on the second, so no
finding that could give a wrong record was reproduced. The figures below
are those of the design before the change, the first form of run 17 and
the second form; one case still misses 8 cycles on the second form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 10.1
     - A row-31 root without a record that merged a record holder could
       leave its new edge unplaced.
     - high
     - The new-owner flag is set per entry whether or not it holds a
       record. To be stated per cluster in the specification.
     - ``+test=merger`` (run [0,11] of bank 4, two forms): one and two records as the model, 9 and 12 cycles before the change, 8 on the first form, 7 on the second.
   * - 10.2
     - A merge chain inside row 31 (a root merged into another root) might
       not name every record holder.
     - high
     - A run redirects the root of every entry of the groups it joins, so
       the kept list follows the chain. To be stated.
     - ``+test=merger`` (runs [9,13] and [29,33]): one record, 10 cycles before the change, 8 on the first form, 4 on the second.
   * - 10.3
     - The second accumulate path could take a head whose group the first
       path folds in the same cycle.
     - high
     - The second path excludes heads of the folded group and heads whose
       records name two groups.
     - ``+test=merger`` (roots in banks 3 and 4): one record, 12 cycles before the change, 8 on both forms.
   * - 10.4
     - A merged row-31 root behind runs of segment 7 closes only at the
       row end, about 10 cycles.
     - medium
     - A merged row-31 root now closes once the scan has passed the hulls
       of its merged entries, and its group leaves once the far sides of
       its owners have closed, without waiting for the row end of row 31.
     - ``+test=merger`` (run [0,5] and one to three pixels of segment 7): 10 to 12 cycles before the change and on the first form, 7 on the second.
   * - 10.5
     - A row-31 root that joins three or four groups needs a union cycle
       per extra group, about 10 cycles.
     - medium
     - A third read path into the group store lets the union ahead of the
       pick drop two groups in one cycle; a fourth group is folded by the
       accumulate, so four groups take one union cycle, as three.
     - ``+test=merger`` (run [22,105] joining three and four entries): 10 and 11 cycles before the change, 8 and 9 on the first two forms, 8 and 8 with the third read path.
   * - 10.6
     - A merged entry with its fold still pending could be released
       before its root's report read.
     - medium
     - Not a fault: a merged entry is released only once its fold is done
       or its root's report has been read.
     - ``+test=merger`` (runs [0,4] and [111,115]): two records as the model, 10 cycles before the change and on the first form, 7 on the second.
   * - 10.7
     - Stale text on a row-31 boundary step, and an owner without a record
       beyond the table bound that is never placed.
     - low
     - Text rewritten with the second form; the owner beyond the bound
       leaves as its own record counted as overflow.
     - Not applicable.

Closure of the base revision
============================

These items came from the full sign-off of run 06 and from reading its
figures against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 6.1
     - A group of four boundary partials closed by the end-of-scan flush left
       16 cycles after its closing read, against 8.
     - high
     - Row-31 entries close as the scan passes them, row-31 boundary clusters
       are handed to the merger before the row end, and the merger sums a
       group's partials in one accumulate through a second read path. Every
       case of the latency table now leaves within 8 cycles.
     - ``+test=latency`` (every row of the latency table),
       ``+test=workload``. Met in run 11, passed in run 11a with the
       worst record at 8 cycles.
   * - 6.2
     - Beyond the table bound every run after the fourth was folded, even with
       free entries.
     - high
     - The scan stalls where waiting frees a decode slot or a run queue place,
       and folds only where no entry can be freed.
     - ``+test=stalls``, ``+test=tables,beyond``. Passed in run 11a.
   * - 6.3
     - The floorplan script solved the die from each netlist, so the outline
       moved with the RTL.
     - medium
     - Die and core are fixed at their freeze values, and the floorplan
       check measures the utilization that results.
     - ``make check-floorplan``. Passed in runs 11 and 14 (49.70% and
       49.83%, 40 to 52% allowed). The final revision fails it at 59.52%
       (run 12) and 58.37% (run 14).
   * - 6.4
     - Run 06 went to detailed routing with 30,067 tracks over the global
       router's adjusted capacity.
     - medium
     - Bank 0 moved to the west edge, channels widened from 150 to 206 um and
       the output pins moved to the north band (8,312 tracks on the frozen
       netlist). The larger netlists after the latency changes came back to
       13,443 to 29,988 tracks, and detailed routing ends with no violation.
     - Run records 08, 11 and 12. The overflow stays open (29,988 tracks
       in run 11, 16,649 in run 12, 15,912 and 12,528 in run 14), but the
       routing, drc and lvs checks passed in runs 11a and 14.
   * - 6.5
     - The outline counted 0.19 mm2 of tie cells without saying what they
       drive.
     - low
     - Counted by load in the specification, section Sizing.
     - Counted on the placed netlist of run 08 (26,083 tie cells). From run
       14 on, nearby loads share a tie (at most 8 within 40 um): 4,841 ties
       on the base and 5,414 on the final revision.
   * - 6.6
     - Four table mutants survived.
     - medium
     - Tests added for the ones that can show. The falling-edge hull clock
       and the unread row-end flag cannot be seen at the ports.
     - Mutants check. Passed in run 11a, 26 of 30 and 16 of 20 control
       mutants. The final revision caught 25 of 30 in run 12 and failed.
       The seed cases of commit ``858405c`` catch its two seed survivors,
       and the function checks pass on that commit.
   * - 6.7
     - The sdc and exceptions findings of run 06 and the missing
       ``runs/signoff.csv``.
     - low
     - Rerun on the committed constraints (pass), and the figures recorded
       with the full run.
     - Sign-off of runs 08 and 11. Passed in run 11 (sdc 23 of 23,
       exceptions 3 of 3), which wrote the figures. The record check
       passed in run 11a.
   * - 6.8
     - The hand-off SDC read the sign-off command's helper file.
     - low
     - The hand-off views write each mode's constraints resolved, with every
       port delay and its reference pin, and ``make handoff`` fails on a
       ``source`` line.
     - ``make handoff``. Passed on the layout of run 11, whose two SDC
       files hold no ``source`` line.
   * - 6.9
     - Run records did not name the worst paths or the clock figures.
     - low
     - Records from run 08 on list the worst setup and hold path of each mode
       and corner, the insertion delay, skew and memory clock advance.
     - Run records 08, 11 and 12. Done from run 08 on.
