=================
hmm design review
=================

The plan was reviewed twice against the requirements, by working concrete
cases through it. Each finding below is a case that failed on the plan as it
then stood. The fixes are part of the specification, and each
finding names the testbench run (``+test=NAME``, with ``+seed=N`` where it
is not the default) or the layout run record that covers it. Every
testbench run also checks each record and trailer against the reference
model, the closing-row order and the stream handshake. The status gives the
result where the figures show it.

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
       ``+test=beyond`` (320 clusters) beyond them. Met, 263 cycles per
       trigger on the workload run.
   * - 2
     - Six pixels per bank in each of rows 22 to 30 (even) close 48 clusters
       in each of five rows, and the scan stalls to about 420 cycles.
     - high
     - Output queue of ``OUTPUT_DEPTH`` (16) records and the windowed
       condition of at most 8k + 16 closing in k rows.
     - ``+test=workload`` bunched within the window, ``+test=beyond``
       beyond it, ``+test=backpressure``.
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
       hang.
   * - 4
     - Six pixels in row 9 at bank columns 100 to 115 and one in row 10 at
       column 4 need a seventh entry at row 10 segment 0.
     - high
     - The bound counts runs per bank row, and the table holds
       2 x ``TABLE_DEPTH`` entries (see case 2.1).
     - ``+test=workload`` and ``+test=boundaries`` at the bound (four
       runs at the east end, four at the west end of the next row),
       overflow count 0.
   * - 5
     - Pixels at row 4 column 15 and row 5 column 16 are 8-connected, but
       the first entry closed before the second was read.
     - high
     - An entry closes only after the scan has passed its east end plus
       one column.
     - ``+test=boundaries`` and ``+test=boundaries +seed=3``, diagonal
       pairs over all seven segment boundaries of all eight banks, both
       directions.
   * - 6
     - Six entries and seven runs merging in one cycle take 7.4 to 7.9 ns at
       slow with the charge sum in the loop.
     - high
     - The table takes one run per cycle against the registered hulls,
       and the accumulator applies one shared update per cycle outside
       the loop.
     - Placed timing run on the reworked netlist. Open, not yet measured.
   * - 7
     - Eight runs against a full table decide the stall last in the loop,
       and it must reach eight scanners over about 1.9 mm.
     - high
     - Overflow never stalls. Extra runs are folded into a tail run per
       row and counted. The only stall is the merger's registered hold
       behind a skid buffer.
     - ``+test=beyond`` with random ``m_axis_tready`` (60%), checks an
       overflow count of 16 in the trailer and ERRORS[23:16] and the
       sums kept.
   * - 8
     - A core reset while chip A has sent ``last`` for N + 1 and chip B is
       halfway through it joins A's N + 2 with B's N + 1 for good.
     - high
     - Records are assigned by tag, and each link drops its records up to
       its first ``last`` after a core reset (see case 2.4).
     - ``+test=resets`` (core reset in mid-traffic, link 5 slow, link 0
       fast), ``+test=triggers`` with lost and repeated ``last``.
       Records held in an input stage are lost with the reset, listed as
       a deviation.
   * - 9
     - Two writes during a core reset leave the toggle unchanged, and the
       core runs on values that APB does not read back.
     - medium
     - The core requests the whole configuration after its reset, the APB
       side resends after its own, and the holding registers have no
       asynchronous reset.
     - ``+test=resets``, ``+test=config_resets`` (``rst_n`` at each of
       24 ``clk`` cycles of a CTRL write, ``presetn`` at each of 10 half
       ``pclk`` cycles), ``+test=apb``.
   * - 10
     - A track from column 120 to 260 with its seed at 258 reported an
       offset saturated at 31, inside another chip.
     - medium
     - 6-bit column offset, exact up to 64 columns, and the drop uses the
       seed's true chip. The limit is in the specification.
     - Final revision, not built.
   * - 11
     - All 64 record bits were assigned, leaving no room for a split flag.
     - low
     - No record carries the flag. The trailer counts overflow runs.
     - ``+test=beyond``, trailer overflow count.
   * - 12
     - 0.85 mm2 of cells in 2.9 x 1.5 mm is 45.3%, and the strip row leaves
       21 um for the merger.
     - medium
     - Width from the strip row and sized west and east regions, height
       solved for 48%, unit estimates raised.
     - Run records *Run 01: trial synthesis of the first full RTL* and
       *Run 02: trial placement of the first netlist*. Open, the block is
       about 122,000 cells against the ceiling of 91,500.
   * - 13
     - ``A_DIN`` hold of 1.02 ns against 0.29 ns of early clock-to-output
       needs two delay cells on about 700 nets.
     - medium
     - Memory clocks lead their interface registers by at least 1.0 ns
       (slow) and 0.5 ns (fast), from a buffer per bank one trunk level
       above the column buffers.
     - Clock tree run record, hold at slow and fast with the count of
       hold buffers. Open, the trial after routing gave 0.99 ns (slow)
       and 0.36 ns (fast).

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
     - Fixed within the bound by 2 x ``TABLE_DEPTH`` entries. Beyond it,
       runs are folded and counted and the scan does not stall.
     - ``+test=workload`` and ``+test=boundaries`` at the bound,
       ``+test=beyond`` beyond it. Open beyond the bound (listed in the
       specification).
   * - 2.2
     - A pixel at column 0 of bank 1 in row r and one at column 127 of bank
       0 in row r + 1 leave as two records, because the entry closed and was
       reused before segment 7.
     - high
     - Boundary joins are made at the end of each row, and groups carry
       numbers independent of table entries.
     - ``+test=boundaries`` (contacts on all seven boundaries, rows 1/2,
       5/6 and 15/16), ``+test=workload`` latency triggers.
   * - 2.3
     - 19 clusters closing in row 6, finished in banks 5 to 7 by segment 5
       but ordered behind bank 0's segment 7, fill the queue and hang the
       scan.
     - high
     - The west-to-east order inside a row is dropped and listed as a
       deviation.
     - Every run checks the closing-row order, with
       ``+test=backpressure``, ``+test=backpressure +seed=9`` and
       ``+test=beyond`` filling the queue.
   * - 2.4
     - After a core reset link 0 offers N + 2 while the others fill N + 1,
       and N + 1 never completes. A lost ``last`` does the same.
     - high
     - A newer tag ends the link's part of the trigger being filled, which
       is sent with the tag-mismatch flag.
     - ``+test=triggers`` (link 12 skips two triggers, every link skips
       one), ``+test=resets``, mismatch flags and ERRORS[7:0].
   * - 2.5
     - Five entries of one cluster in bank 1, joined only through bank 0,
       close together at the end of row 31. Read one per cycle, the record
       leaves 12 cycles after its closing read.
     - high
     - The merger accumulates the partials of one group one per cycle
       and sends the record 3 cycles after the last one.
     - ``+test=boundaries`` (four partials closing at the end of the
       scan on boundaries 2 and 5), ``+test=workload`` latency trigger
       4. Open, 16 cycles against 8.
   * - 2.6
     - Two pixels of ToT 9 at module columns 127 and 128 with thresholds 5
       and 12 are sent or dropped depending on the tie.
     - medium
     - Tie rule in the specification (lowest module row, then lowest
       column) for the final revision, not built yet.
     - Final revision, not built.
