=========================================
hmm: hit-map merger and re-clusterer
=========================================

The block collects the hit maps of one pixel module for each trigger, finds
the clusters of hit pixels and sends one 64-bit record per cluster on an
AXI4-Stream output. It is built flat in IHP SG13G2 as the level ``hmm``
(top module ``hmm_top``) with a core clock of 120.24 MHz. The final revision
adds a seed pixel to every record and is a second configuration of the same
top (``hmm_final``), built in the same outline with the same pins, macro
placement and grid.

The ports, registers, record formats and the outcome of conflicts at the
ports are specified in *hmm interface*.

Function
========

Module geometry
---------------

A module is 1024 columns by 32 rows, read by 16 front-end chips of 128
columns by 16 rows. Chip column c (0 to 7, west to east) holds a top chip
(module rows 0 to 15) and a bottom chip (rows 16 to 31). The bottom chips
are mounted rotated by 180 degrees. A record carries one segment of 16
pixels with a 4-bit ToT each, and its input stage maps it to module
coordinates:

============== ================ ================================
chip           module row       module column
============== ================ ================================
top chip c     r                128c + 16s + p
bottom chip c  31 - r           128c + 16(7 - s) + (15 - p)
============== ================ ================================

Here r is the chip row, s the segment (0 to 7) and p the pixel within the
segment (0 to 15). The top chip of column c is link c and the bottom chip is
link 8 + c.

Banks
-----

Bank c holds chip column c, that is module columns 128c to 128c + 127. We
call the module column less 128c the bank column. A bank is two
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros side by side in data: ``u_ram_lo``
holds pixels 0 to 7 of a segment and ``u_ram_hi`` pixels 8 to 15, so one
segment is exactly one 64-bit word. The word address is {half, module
row[4:0], segment[2:0]}. Each half holds one trigger of 256 words, and the
two halves take triggers in turn.

Port B reads for the scanner. Port A serves, in this priority, the
scanner's clears and then the top and bottom links of the column in
round-robin order. It writes only the half being filled, or clears words of
the other half that port B has already read, so the two ports never address
the same word in one cycle. The testbench asserts this. The bit masks are
tied high, ``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs inactive, and
``hmm_sram_bank`` disables both ports while ``scan_en`` is high.

The SRAM contents are unknown after power-up. After every core reset each
writer clears its whole bank (512 writes) before any link is made ready.

Triggers
--------

Records are assigned to triggers by their 5-bit tag, never by counting
``last``. The sequencer fills one trigger at a time and compares each
record's tag with it, as given in *hmm interface*, section Trigger
assignment. When every link is done with the trigger, the fill moves to the
other half as soon as that half is free. A half is free once its scan has
ended and every clear of that scan has been written, so a write of trigger
N + 2 can never land on an unread word of trigger N.

Clustering
----------

Each scanner works on its own bank, rows 0 to 31 in order. A run is a
maximal sequence of nonzero pixels in one row of one bank. A run may cross
segment boundaries inside the bank but never the bank edge. Every open
cluster keeps two hulls, the smallest interval of bank columns that holds
all of its runs in the previous row and the same for the current row. The
span rule is exactly this:

- A run [a, b] joins every open cluster whose previous-row hull [p, q]
  satisfies a <= q + 1 and b >= p - 1.
- All clusters that one run joins become one cluster. Their hulls combine
  to the smallest interval that holds both, and their sums add.
- A run that joins no cluster starts a new one.
- At the end of a row, each cluster's current-row hull becomes its
  previous-row hull. A cluster with no run in the row just read is closed.
- At the end of row 31 every open cluster closes.

This joins every run that is 8-connected to the previous row. Note that it
also joins a run that lies under a gap of a cluster's previous-row hull
(previous row at columns 10 and 14, current row at column 12). The reference
model follows the rule as stated, not 8-connectivity.

Inside the scanner an entry closes as soon as the scan has passed the east
end of its previous-row hull plus one column without a join. An entry whose
hull ends on pixel 15 of segment s therefore closes after segment s + 1. An
entry that ends on bank column 127 closes at segment 7. This early close
only frees the entry sooner and does not change which pixels form a
cluster.

Table bound
-----------

The scanner's open-cluster table has 2 x ``TABLE_DEPTH`` entries. We read
the requirement's table limit as at most ``TABLE_DEPTH`` runs in every bank
row. Within that bound the table never overflows, for this reason. At any
scan position in row R the open entries are the clusters that had a run in
row R - 1 and have not closed, plus the clusters started by runs of row R.
Clusters are disjoint, so each of the two sets has at most one cluster per
run of its row, which is at most ``TABLE_DEPTH``. A run that joins several
entries merges them into the lowest one and frees the others, which never
adds an entry.

Beyond the bound a run that finds no free entry does not stall the scan. It
is added into an open entry (the choice is given in the Sizing section), its
pixels and charge are kept, and it is counted as an overflow run in the
trailer and in the ERRORS register. This is listed under Deviations.

Joining across chip columns
---------------------------

A cluster of bank c and a cluster of bank c + 1 join when a pixel of one at
bank column 127 of bank c in row r and a pixel of the other at bank column 0
of bank c + 1 in row r' satisfy \|r - r'\| <= 1. Joining is transitive
across all seven boundaries. The module edges (bank column 0 of bank 0 and
bank column 127 of bank 7) join nothing.

Records and trailer
-------------------

Each finished cluster leaves as one 64-bit record with its tag, bounding
box, pixel count and charge sum, and every trigger ends with exactly one
trailer. The bit tables are in *hmm interface*, section Cluster output.

Output order
------------

The closing row of a record is min(south row + 1, 31). Records leave in
non-decreasing closing row. Within one closing row the order is free. All
records of a trigger leave before its trailer, and the trailer before any
record of the next trigger.

Units and pipeline
==================

========================= ===== ==================================================
unit                      count function
========================= ===== ==================================================
``hmm_input_stage``       16    pin register, mapping, two-entry skid buffer so
                                that ``*_ready`` comes from a register
``hmm_bank_writer``       8     port A arbiter, clears after reset
``hmm_row_scanner``       8     port B reads, run decode, open-cluster table,
                                clears, closed partials and edge reports
``hmm_edge_merger``       1     boundary joins, group sums, output queue,
                                trailer, ``m_axis_*``, back-pressure to the scan
``hmm_trigger_sequencer`` 1     tag classification, ``last`` per link, half
                                state, scan start
``hmm_apb_regs``          1     APB3 slave in the ``pclk`` domain and the
                                crossings to ``clk``
wrappers                        ``hmm_sram_bank``, ``hmm_clock_gate``,
                                ``hmm_sync``, ``hmm_reset_sync``
========================= ===== ==================================================

Row scanner
-----------

The eight scanners run in lockstep, one segment per cycle from row 0
segment 0 to row 31 segment 7. A scan takes 256 cycles and the sequencer
adds at most 8 cycles between scans. Any stall holds all eight scanners.

The only stall is back-pressure from the merger. It is registered and
applied one cycle later behind a two-segment skid buffer after decode, so no
stall is decided inside the table loop and none is broadcast from it. The
stage table below counts from the edge t at which port B samples the address
of the last segment of a row.

===== ========================================================================
edge  scanner stage
===== ========================================================================
t     address into port B
t+1   ``B_DOUT`` captured in 64 registers at the macro pins, with no logic
      ahead of them
t+2   decode: nonzero mask, runs (continuing from the previous segment), pixel
      count, charge and seed per run, clear request
t+3   table control, a one-cycle loop: span compares, valid bits, merge and
      allocation map
t+4   accumulators apply the registered map to box, count, charge and seed, and
      a closed entry is read out
===== ========================================================================

Everything that does not depend on the table is done at t+2. The
accumulators are a second one-cycle recurrence (select, add, saturate)
outside the control loop. The final revision's seed logic lands on both
recurrences, so the base revision keeps at least 15% of the period spare on
each at placement.

Edge merger
-----------

Once per row every scanner reports the entries that own bank columns 0 and
127, the merges made in its table, and each closed entry with its partial
record. Boundary contacts are joined at the end of each row, after the
reports of both neighbours for that row are in. Groups carry their own
numbers, independent of table entries, so an entry that closes and is reused
within a row can never be mistaken for its earlier cluster. A closed partial
that owned an edge column in the previous row is held until the current
row's reports of the neighbour have been joined.

A group closes in the row in which its last member closes. Its record then
enters an output queue of ``OUTPUT_DEPTH`` records (16), which ``m_axis``
drains at one record per cycle.

===== ========================================================================
edge  merger stage
===== ========================================================================
t+5   merger input register
t+6   join and accumulate
t+7   select into the output queue
t+8   output register, ``m_axis_tvalid`` high
===== ========================================================================

A record therefore leaves 8 cycles after its closing read when the output is
free, which is the requirement's limit with the SRAM read and the registered
ports included. The closing read of each record and the bound as the
testbench measures it are given in *hmm interface*, section Output timing.

Rate and margins
================

Trigger budget
--------------

A scan reads 32 rows of 8 segments, 256 cycles, and the sequencer may add up
to 8 cycles between scans. This gives the trigger period of 264 cycles.

Port A of each bank is shared between the clears of the scanned half and the
writes of the filled half. A clear is needed only for a nonzero word, and an
all-zero record takes no port A cycle.

====================================================== =======
port A use in one trigger period, per bank              cycles
====================================================== =======
clears of the scanned half, at most                     120
writes of the filled half from both links, at most      120
spare                                                   24
total                                                   264
====================================================== =======

A segment that is sent twice in one trigger is written twice and counts
twice against the 120. The clears take priority, so during a scan each
link of a column gets at least half of the cycles that the clears leave.

Sustained rate
--------------

The block accepts one trigger every 264 cycles, in steady state, while every
trigger meets all of these conditions:

#. Each bank receives at most 120 nonzero segments.
#. Every bank row holds at most ``TABLE_DEPTH`` runs.
#. At most 263 clusters are sent, and at most 8k + ``OUTPUT_DEPTH``
   clusters close in any k consecutive rows.

The third condition is the output's capacity. The output carries one record
per cycle, and 264 cycles hold at most 263 records and the trailer. Beyond
any condition the scan stalls without losing a record, apart from the
overflow rule above. The testbench reports the measured rate as
``FIGURE cycles_per_trigger``.

SRAM read
---------

The ``B_DOUT`` clock-to-output of the macro is 6.6 to 6.8 ns at the slow
corner, so the read goes straight into a capture register placed beside the
pins. The budget at slow, with the macro clock advance of the Clocking
section:

=============================================== ==========
item                                            ns
=============================================== ==========
clock period                                    8.316
macro clock advance                             +0.80
setup uncertainty                               -0.25
clock-to-output at ``B_DOUT``                   -6.80
OCV, 5% of the clock-to-output                  -0.34
wire from pin to capture register (estimate)    -0.05
register setup (estimate)                       -0.20
slack                                           +1.48
=============================================== ==========

Without the advance the slack is 0.68 ns, which still leaves no room for
logic ahead of the register.

Deviations
==========

We list these where the block differs from the requirement's wording.

- **Output capacity.** The requirement's two conditions allow far more
  clusters than one output can send. Each bank can hold 120 isolated single
  pixels over rows 0 to 29, within both conditions, which gives 960
  clusters and 961 output cycles against 264. We add the third rate
  condition above instead of widening the output.
- **Order inside a row.** Records are sent in row order, but not west to
  east within one closing row. A fixed west-to-east order deadlocks the
  16-record queue. With six single pixels in row 5 of each of banks 5, 6
  and 7 (segments 0 to 5) and one in segment 7 of bank 0, and row 6 empty,
  19 clusters close in row 6, within 8 + 16. Eighteen of them are finished
  by segment 5 but must wait behind bank 0's record, the queue fills, the
  scan is held, and segment 7 is never read.
- **Overflow beyond the table bound.** The requirement says that the scan
  stalls beyond the table. The scan does not stall. A run that finds no
  free entry is added into an open entry and counted. A stall there would
  be decided at the end of the one-cycle loop and broadcast to eight
  scanners across about 1.9 mm. This point stays open.

Resets, clocks and modes
========================

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, asserted asynchronously and released through
``hmm_reset_sync`` (two flops). In ``shift`` mode ``test_mode`` bypasses the
synchronizers. A reset of one domain alone leaves the other running. No port
accepts a transfer while the logic behind it is in reset.

=========== ==================================================== ===========
reset       minimum low time                                     at func
=========== ==================================================== ===========
``rst_n``   16 ``clk`` cycles and 3 ``pclk`` cycles              150 ns
``presetn`` 3 ``pclk`` cycles and 4 ``clk`` cycles               150 ns
=========== ==================================================== ===========

Each length lets the synchronizers of both domains see the reset, so that a
crossing in flight is ended on both sides before either side resumes. The ``pclk`` figures bind at the functional clocks.

A core reset alone drops the links' ready, drops ``m_axis_tvalid`` and
clears all core state, so the trigger being filled and the one being sent
are lost. After release each writer clears its bank (512 cycles), the core
requests the whole configuration from the APB side and waits for it, and
only then are the links made ready. Each link then discards its records up
to and including its first ``last``. The APB side keeps running, and a read
of a core status register in this time ends with ``pslverr``.

An APB reset alone returns the APB registers to their reset values and sends
them once to the core, so the core always runs on values that APB reads
back. The core keeps running. The configuration holding registers have no
asynchronous reset, so they never change under a transfer that the core is
sampling.

Clocks and modes
----------------

========= ========== ========================= =========================
clock     ``func``   domain                    ``shift``
========= ========== ========================= =========================
``clk``   8.316 ns   everything but APB        40 ns
``pclk``  50 ns      APB slave, its crossings  40 ns
========= ========== ========================= =========================

The ``clk`` period is 120.24 MHz rounded down to a whole picosecond, and the
two clocks are asynchronous. In ``shift`` mode ``scan_en`` and ``test_mode``
are 1. Configuration is quasi-static and crosses to ``clk`` with a toggle
handshake, and status crosses back with a snapshot handshake.

Floorplan
=========

Strips and channels
-------------------

The banks stand as vertical strips in chip-column order, so that each link
runs straight from its edge to its own bank. Each macro (685.49 x 219.77 um)
is rotated so that its 685 um pin edge is vertical. A bank is its two macros
stacked, 219.77 um wide and 1370.98 um tall.

The strips are paired around four channels. Bank 2k faces east and bank
2k + 1 faces west across channel k. The backs of banks 1 and 2, 3 and 4, and
5 and 6 abut with a power gap of 10 um. From west to east the row reads:
west region, bank 0, channel 0, bank 1, gap, bank 2, channel 1, bank 3, gap,
bank 4, channel 2, bank 5, gap, bank 6, channel 3, bank 7, east region.

- Channel k holds the writers and scanners of banks 2k and 2k + 1. The
  ``B_DOUT`` capture registers (``rd_data_q``) are placed by script beside
  their pins, and the scanner core sits at mid-height where the two macros
  meet. Boundary 2k/2k+1 falls inside channel k.
- Boundaries 1/2, 3/4 and 5/6 cross a pair of strips on Metal5.
- A north band holds the top input stages under their pins and a south band
  the bottom input stages.
- The west region holds the APB slave, the crossings, the reset
  synchronizers and the clock entry. The merger and the output registers
  sit in the east region. The sequencer is placed centrally and reaches the
  units through registers.

A channel holds two scanners and two writers, about 5,200 cells. At the
estimated 28.7 um2 per cell and 55% local density over the strip height
this needs 198 um, so we take 200 um. The local density is set above 48%
because the west region, whose width is fixed by the keep-out, is sparse.
The vertical link buses of four links (about 320 wires) use well under half
of one vertical layer's 416 tracks in that width.

Outline
-------

Utilization is the area of all placed standard cells (fill and decap
excluded) over the core area less the macros and the keep-out. At RTL
freeze the outline follows from 48%:

.. code-block:: text

   A_core = A_cells / 0.48 + 16 x 685.49 x 219.77 + 250 x 250
   W      = W_west + 8 x 219.77 + 4 x W_channel + 3 x W_gap + W_east
   H      = A_core / W
   H_band = (H - 2 x 685.49) / 2

With the estimate of about 34,900 cells and 1.0 mm2 of placed cells:

=================================== ===============================
quantity                            estimate
=================================== ===============================
A_cells                             1.00 mm2
16 macros                           2.41 mm2
keep-out                            0.0625 mm2
A_core                              4.556 mm2
W_west (keep-out 250 um, 10 um)     260 um
W_channel, W_gap                    200 um, 10 um
W_east (merger, 55% local density)  270 um
W                                   3118 um
H                                   1461 um
H_band                              45 um
=================================== ===============================

The bands then hold the input stages at about 63% and the west region is
near 14%. The final revision adds about 8% of logic and lands near 52% in
the same outline. These figures are estimates. The outline is fixed from
the trial synthesis count in the Sizing section.

Keep-out and pins
-----------------

The 250 x 250 um keep-out at the southwest corner is a blockage for cells,
signal routing and the grid. Bank 0 starts east of it, and the bottom link
pins of column 0 start east of it.

=============================== ====== ==================================
pins                            edge   position
=============================== ====== ==================================
top links                       north  link c over bank c and its channel
bottom links                    south  the same, all east of the keep-out
cluster output                  east   mid-height
APB, clocks, resets and scan    west   above the keep-out
=============================== ====== ==================================

Within a link's group the pins follow the bus slices in bit order.
Signals route on Metal1 to Metal5. The strips block Metal1 to Metal4, so
signals cross them on Metal5 only.

Clocking
========

The clock enters at the west edge and runs along a trunk at mid-height, with
one branch for each channel and each band. The east region takes its own
branch at the end of the trunk.

The macros' ``A_CLK`` and ``B_CLK`` are taken off the tree ahead of the leaf
level, so that they arrive about 0.8 ns (slow) and 0.35 ns (fast) before
their interface registers. The reason is the macros' input hold, which is
1.02 ns on ``A_DIN`` and 0.89 ns on ``A_ADDR`` at slow against about 0.29 ns
of early clock-to-output from a register. Without the advance each of about
86 input nets per bank, some 700 in all, would need two delay cells. The
advance also adds 0.8 ns to the ``B_DOUT`` read. It costs the input paths of
the macros 0.8 ns, but their setup is negative on address and data and at
most 0.85 ns on the enables, and every one of them starts at a register.

Clock gates (``hmm_clock_gate`` on ``sg13g2_slgcp_1``, test enable from
``scan_en``) sit at each unit's pipeline enables and at the table entries.

Power grid
==========

The grid uses Metal5 horizontal straps and TopMetal1 vertical straps. The
TopMetal1 straps run over the strips and drop through Metal5 to the macros'
Metal4 supply pins. The block's supply pins are its TopMetal1 straps, and
TopMetal2 is left to the chip. The keep-out has no grid. Static IR drop is
held within 3% per rail.

Scan
====

Full scan uses 8 chains stitched by location. Chain 0 holds the ``pclk``
domain alone, and chains 1 to 7 take the ``clk`` domain in bands from west
to east. No chain ends on the first stage of a synchronizer. Chain lengths
are listed in *hmm integration notes*, section Scan.

Seed pixel (final revision)
===========================

In the final revision every record carries the position and ToT of its
seed, the pixel with the highest ToT. Among pixels of equal ToT the seed is
the one with the lowest module row, and among those the lowest module
column. The same comparison is used in segment decode, in the table merge,
in the edge merge and in the reference model.

A cluster whose seed ToT is below the threshold register of the chip that
holds the seed pixel is dropped and not counted in the trailer. The chip is
always the seed's true chip, found from its module row and column, even when
the recorded offset has saturated. A threshold of 0 drops nothing.

The limits of the seed fields are these:

- The column offset from the west column is 6 bits, so it is exact for
  clusters up to 64 columns wide. A seed 64 or more columns east of the
  west column reports offset 63.
- The row offset is exact for every cluster.
- The base revision sends all seed bits as zero.

Sizing
======

The first estimate at 6 table entries was: scanners 8 x 2,300, input
stages 16 x 320, writers 8 x 300, merger 7,500 (of which 2,900 for group
accumulators and 1,100 for the output queue), sequencer, APB and crossings
1,500, about 34,900 in all. It is above the planned 30,500.
``TABLE_DEPTH`` is chosen within 4 to 8 to come nearest 30,500 cells, with
4 as the default. If the count is still off at the chosen depth, the planned
size is corrected, and nothing is padded or cut.

The table below is completed from the trial synthesis and the merger RTL.
Until then every size in this document is an estimate.

============================================== ==================
item                                           value
============================================== ==================
``TABLE_DEPTH`` (entries 2 x ``TABLE_DEPTH``)  pending
cells per scanner                              pending
cells per input stage                          pending
cells per writer                               pending
cells in the merger                            pending
group accumulators in the merger               pending
cells in sequencer, APB and crossings          pending
total cells, placed cell area                  pending
outline W x H from the formula                 pending
entry that takes an overflow run               pending
latency, five partials closing in one group    pending
============================================== ==================
