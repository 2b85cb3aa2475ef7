Run 01: trial synthesis of the first full RTL
=============================================

The first synthesis of the whole block at ``TABLE_DEPTH`` = 4, on the functional first version of the
scanner and merger, with the slow library at 8.316 ns and ideal clocks.

.. list-table::
   :header-rows: 1

   * - unit
     - cells per instance
     - instances
     - cells
     - cell area (um2)
   * - row scanner
     - 21,500 to 22,450
     - 8
     - 176,342
     - 2,272,000
   * - edge merger
     - 27,138
     - 1
     - 27,138
     - 466,381
   * - input stage
     - 215 to 219
     - 16
     - 3,470
     - 143,500
   * - bank writer
     - 391 to 457
     - 8
     - 3,230
     - 58,000
   * - bank wrapper (2 macros each)
     - 144 to 145
     - 8
     - 1,150
     - 31,000
   * - sequencer, APB, reset synchronizers, top
     - 
     - 
     - 2,280
     - 32,000
   * - total
     - 
     - 
     - 213,607
     - 3,002,925

Worst slack was -3.73 ns, in a merger group accumulator (``u_merger.g_group[0].acc_q``), reached
from the input count through a 48-way group write select.

The count is seven times the planned 30,500 cells and above the sign-off ceiling of 1.5 times the
locked 61,000. The causes are in the scanner and the merger. Each scanner carries an all-pairs table
loop of 8 entries by 4 runs with a multi-input adder per entry and three copies of the accumulators.
The merger carries 48 group accumulators with an adder each and wide input buffers. The table
control loop alone needs about 8.3 ns, so the plan's 15% spare on the loop is not met either.

Fix: both units are reworked. The table loop keeps only spans, valid bits and the merge map, the
accumulators add one precomputed group sum per entry, and the merger takes interior records on a
direct path with one shared group datapath. ``TABLE_DEPTH`` stays at 4, the lowest accepted value,
because a larger table only moves the count further from the plan.
