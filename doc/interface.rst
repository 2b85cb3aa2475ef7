=============
hmm interface
=============

The block has sixteen link inputs from the front-end chips, one cluster
output, an APB3 slave and the clock, reset and scan ports. Everything except
the APB slave runs on ``clk``. Budgets count from the mean clock arrival at
the registers, with 0.25 ns setup and 0.05 ns hold uncertainty. The budget
columns below give the delay outside the block, as input or output delay.
Inputs are driven by ``sg13g2_buf_4`` and outputs see 10 fF.

Ports
=====

Link ports
----------

The top links are on the north edge and the bottom links on the south edge.
Both have the same fields, shown here for ``top``.

================ ===== === ===== ================================= ==========
port             width dir clock meaning                           budget
================ ===== === ===== ================================= ==========
``top_valid``    8     in  clk   record valid, chip c in bit c     3.3 ns in
``top_last``     8     in  clk   last record of the chip's trigger 3.3 ns in
``top_tag``      40    in  clk   trigger tag, 5 bits per chip      3.3 ns in
``top_row``      32    in  clk   chip row 0 to 15, 4 bits per chip 3.3 ns in
``top_segment``  24    in  clk   segment 0 to 7, 3 bits per chip   3.3 ns in
``top_tot``      512   in  clk   16 ToT of 4 bits per chip         3.3 ns in
``top_ready``    8     out clk   record taken when valid is high   3.3 ns out
================ ===== === ===== ================================= ==========

The slices for chip c are these:

================ ==================== ===================================
field            slice                content
================ ==================== ===================================
valid            ``[c]``
last             ``[c]``
tag              ``[5c+4:5c]``        modulo 32
row              ``[4c+3:4c]``        chip row
segment          ``[3c+2:3c]``        16-pixel segment of the chip row
tot              ``[64c+63:64c]``     pixel p at ``[64c+4p+3:64c+4p]``
ready            ``[c]``              from a register
================ ==================== ===================================

The top chip of column c is link c and the bottom chip link 8 + c. The
mapping of chip row, segment and pixel to module coordinates is given in
the specification, section Module geometry.

Output ports
------------

================== ===== === ===== ================================ ==========
port               width dir clock meaning                          budget
================== ===== === ===== ================================ ==========
``m_axis_tvalid``  1     out clk   record or trailer valid          3.7 ns out
``m_axis_tready``  1     in  clk   receiver takes the word          3.7 ns in
``m_axis_tdata``   64    out clk   cluster record or trailer        3.7 ns out
``m_axis_tlast``   1     out clk   high on the trailer only         3.7 ns out
================== ===== === ===== ================================ ==========

APB ports
---------

================== ===== === ====== ================================ ==========
port               width dir clock  meaning                          budget
================== ===== === ====== ================================ ==========
``apb_psel``       1     in  pclk   select                           22 ns in
``apb_penable``    1     in  pclk   access phase                     22 ns in
``apb_pwrite``     1     in  pclk   write                            22 ns in
``apb_paddr``      12    in  pclk   byte address                     22 ns in
``apb_pwdata``     32    in  pclk   write data                       22 ns in
``apb_prdata``     32    out pclk   read data                        22 ns out
``apb_pready``     1     out pclk   end of access                    22 ns out
``apb_pslverr``    1     out pclk   error, valid with pready         22 ns out
================== ===== === ====== ================================ ==========

Clocks, resets and test
-----------------------

================ ===== === ====== ============================== ==============
port             width dir clock  meaning                        budget
================ ===== === ====== ============================== ==============
``clk``          1     in         core clock, 8.316 ns
``rst_n``        1     in  async  core reset, active low
``pclk``         1     in         APB clock, 50 ns
``presetn``      1     in  async  APB reset, active low
``scan_en``      1     in  shift  shift enable, 0 in func        16 ns in shift
``test_mode``    1     in  static 1 in shift, bypasses reset
                                  synchronizers
``scan_in``      8     in  shift  chain inputs                   16 ns in shift
``scan_out``     8     out shift  chain outputs                  16 ns in shift
================ ===== === ====== ============================== ==============

In ``shift`` the tester drives ``clk`` and ``pclk`` at 25 MHz in phase.
``scan_en`` changes within its budget after the rising edge of ``clk``, and
``scan_in`` within its budget after the rising edge of its chain's clock.
``test_mode``, ``rst_n`` and ``presetn`` stay high in ``shift`` and change
only with both clocks stopped, so they need no budget there.

The reset lengths and what each reset does are given in the specification,
section Resets.

Links
=====

Link handshake
--------------

- A record is transferred at a rising edge of ``clk`` at which valid and
  ready of its link are both high.
- Ready comes from a register and may be high while valid is low. The block
  does not rely on the sender holding a record until it is taken.
- Ready is low while ``rst_n`` is low, and after its release until the
  banks are cleared and the configuration is loaded. With the APB side out
  of reset this takes at most 600 ``clk`` cycles from the release of
  ``rst_n``.
- Ready is low while no half is free, while ``CTRL.links_enable`` holds the
  links at a trigger boundary, and while the link waits for the next
  trigger (see Trigger assignment).
- Every field other than valid is ignored while valid is low.

Trigger assignment
------------------

The sequencer fills one trigger at a time, with tag F. Each link's records
are taken from its input stage in order, and each is classified by its own
tag t against the F of that moment:

=========== ===================== ================================================
class       condition             outcome
=========== ===================== ================================================
equal       t = F                 written into F, unless all-zero. With ``last``
                                  set, the link is done for F.
older       (F - t) mod 32 in     dropped. F's trailer gets the discarded flag.
            1 to 16
newer       (t - F) mod 32 in     the link is done for F and F's trailer gets the
            1 to 15               tag-mismatch flag. The record is held in the
                                  input stage and classified again when F has
                                  advanced.
=========== ===================== ================================================

- Once a link is done for F, its following records are held (ready low once
  the input stage's two entries are full) until F advances, and are then
  classified against the new F. A record with tag F that follows the link's
  ``last`` for F is therefore dropped as older, with the discarded flag on
  the next trigger's trailer.
- When all 16 links are done for F, F advances by exactly one. A trigger is
  never skipped, so every tag value between two trailers gets a trailer of
  its own, even when every link was done by a newer tag.
- After a core reset each link drops its records up to and including its
  first ``last``, with no flag. F is then taken from the tag of the first
  record after that on any link (the lowest link number when several arrive
  in one cycle).

A lost ``last`` therefore costs at most one trigger and never shifts the
links against each other.

A core reset clears the input stages. Records that a stage had already
taken into its two skid entries are dropped, and the sender will not offer
them again. When those entries held the ``last`` of one or two later
triggers, the link loses those triggers as well, so a reset in mid-traffic
can cost a link more than one trigger. The links are still never shifted
against each other, because every record is assigned by its tag.

Cluster output
==============

Output handshake
----------------

``m_axis`` follows AXI4-Stream. Once ``m_axis_tvalid`` is high it stays high,
with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until a rising edge at
which ``m_axis_tready`` is high. The only exception is a core reset, which
drops ``m_axis_tvalid`` at once. ``m_axis_tready`` may stay low for any time.
The output queue then fills and the scan is held, and no record is lost or
reordered. Each held cycle of the scan is counted in ``STALLS``.

Cluster record
--------------

======== ===============================================================
bits     field
======== ===============================================================
[4:0]    trigger tag
[14:5]   west column, the lowest module column (0 to 1023)
[19:15]  north row, the lowest module row (0 to 31)
[24:20]  width minus one, saturating at 31
[29:25]  height minus one
[36:30]  pixel count, saturating at 127, never zero
[48:37]  charge sum (sum of ToT), saturating at 4095
[54:49]  seed column offset from the west column, saturating at 63
[59:55]  seed row offset from the north row
[63:60]  seed ToT
======== ===============================================================

The seed bits are zero in the base revision. In the final revision they
give the record's seed pixel, and a record whose seed lies below its chip's
threshold is not sent. The seed order, the fields and the drop rule are
given in the specification, section Seed pixel.

Overflow runs are defined in the specification, section Beyond the bound. A
run folded for want of a table entry is part of the record of the cluster
that took it, in its box, count and charge. A boundary partial without a
record or group register leaves as a record of its own, so one cluster can
then leave as several records. In every case the pixel count and charge
summed over the trigger's records equal those of the hit map.

Trailer
-------

======== ===============================================================
bits     field
======== ===============================================================
[4:0]    trigger tag F
[14:5]   cluster records sent for F, saturating at 1023
[19:15]  overflow runs in F, saturating at 31 (see below)
[20]     tag mismatch: a link was done for F by a newer tag
[21]     discarded: a record with an older tag was dropped while F was filled
[22]     overflow: at least one overflow run in F
[29:23]  zero
[36:30]  zero, which marks the trailer (no record has a zero pixel count)
[63:37]  zero
======== ===============================================================

Every trigger sends exactly one trailer, after all of its records and with
``m_axis_tlast`` high. The overflow count [19:15] adds up, over the eight
scanners and the merger:

- the runs that were folded because every table entry was open and none
  was being released
- the boundary partials that had no record or group register when they
  closed, each counted once

It is zero for every trigger whose bank rows each hold at most
``TABLE_DEPTH`` runs. ERRORS[23:16] counts the same events.

In the final revision a record dropped by its seed threshold is not counted
in [14:5]. The drop changes no other trailer field and no status register.

Output timing
-------------

Let E be the edge that transfers the record completing trigger F. When the
other half is already free at E and no other record of F is still queued in
an input stage or writer, port B samples the address of row 0 segment 0 at
edge S = E + 8. Otherwise the scan starts later. Without stalls, row R
segment s is read at edge S + 8R + s. Consecutive scans start at least 256
and at most 264 cycles apart at full rate.

The closing read of a record with south row L is the read of row
min(L + 1, 31), segment 7, the last of the eight reads of its closing row
(edge S + 8 min(L + 1, 31) + 7 without stalls). It is the same for every
record, inside one bank, on a boundary column or in row 31.

When the output is free (``m_axis_tready`` high and no earlier word
waiting), ``m_axis_tvalid`` for a record should rise at most 8 cycles after
its closing read. Each cycle after the closing read at whose edge
``m_axis_tvalid`` is high for an earlier word adds one cycle to the bound. The testbench measures this only on triggers that start at
S = E + 8, and reports the worst case as ``FIGURE record_latency_cycles``.
The cases are listed in the specification, section Latency.

The trailer has no latency bound at the ports. It leaves after the
trigger's last record, once the merger has decided the end of the scan.

APB registers
=============

The slave is APB3 on ``pclk``. Addresses are byte addresses of 32-bit
registers. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 12 54

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x484D4D01
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - [0] links_enable
   * - 0x008
     - TRIGGERS
     - RO
     - 0
     - [15:0] trailers sent, wrapping
   * - 0x00C
     - ERRORS
     - RO
     - 0
     - [7:0] trailers with the tag-mismatch flag, [15:8] trailers with the
       discarded flag, [23:16] overflow runs, each saturating at 255
   * - 0x010
     - STALLS
     - RO
     - 0
     - [23:0] ``clk`` cycles in which scanner 0 was held, by the merger or
       by its own run queue, saturating
   * - 0x040 to 0x07C
     - THRESHOLD0 to 15
     - RW
     - 0
     - [3:0] seed threshold of link n at 0x040 + 4n (final revision, see
       Seed thresholds)
   * - other
     -
     -
     -
     - ``pslverr``, no effect

- When ``links_enable`` is 0, the links are held (ready low) from the next
  trigger boundary, when all 16 links are done for F. Ready is low from at
  most 8 ``clk`` cycles after E of Output timing, or after the edge at which
  a bank writer takes the last record of F where such records still wait
  at E (behind the scanner's clears, for example). Triggers already
  complete are scanned and sent. Setting it back to 1 releases the links.
  A core reset is not a trigger boundary: after it the links are made ready
  and the first trigger is filled whatever ``links_enable`` is.
- TRIGGERS, ERRORS and STALLS live in the core and are cleared by ``rst_n``
  only. A read does not clear them.
- In the base revision THRESHOLD0 to 15 read 0 and ignore writes, with no
  error. In the final revision they are read-write as in Seed thresholds.
- A write to a read-only register has no effect and no error.
- An address with ``apb_paddr[1:0]`` other than zero is unmapped.

Seed thresholds (final revision)
--------------------------------

THRESHOLD0 to 15 are held on the APB side and carried to the core by the
configuration handshake, in one transfer together with CTRL. The drop rule
that uses them is given in the specification, section Seed pixel.

- A read returns bits [3:0] as last written and zero in [31:4], with no
  wait state. It never waits for the core, also during ``rst_n`` and the
  configuration load. Writes to [31:4] are ignored.
- The core uses a written value at most 8 ``pclk`` cycles after the write's
  access ends (the edge at which ``apb_pready`` is sampled high), when the
  core is out of reset and has loaded its configuration.
- The core copies all sixteen thresholds at the start of each trigger's
  scan, the edge S of Output timing at which port B samples the address of
  row 0 segment 0. Every record of that trigger is judged against this copy,
  also a record that leaves after the next trigger's scan has started.

S is not seen at the ports, but it is never earlier than E + 8 (E as in
Output timing), and it has passed when ``m_axis_tvalid`` rises for the
trigger's first word, record or trailer. For trigger F a write therefore
acts as follows:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - write
     - thresholds of F
   * - access ends 8 ``pclk`` cycles or more before E + 8
     - include the written value
   * - access begins after ``m_axis_tvalid`` has risen for the first word
       of F
     - are not changed by the write
   * - any other write
     - may or may not include the written value

Each reset acts on the thresholds as follows:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - thresholds
   * - ``rst_n`` alone
     - The core's copies are cleared with the rest of the core, and the
       triggers that used them are lost. After the release the core loads
       the whole configuration before any link is made ready, so with
       ``presetn`` high the first trigger after the reset uses the values
       that THRESHOLD reads return at that time. A write whose transfer to
       the core is in flight when ``rst_n`` falls is kept on the APB side
       and loaded after the reset. A write during ``rst_n`` completes at
       once and is loaded after the reset.
   * - ``presetn`` alone
     - THRESHOLD0 to 15 return to 0 and the reset values are sent to the
       core once after the release. They reach the core at most 10 ``pclk``
       cycles after ``presetn`` ends. A trigger whose scan starts after that
       drops nothing, and a trigger whose scan started earlier keeps the
       copy that it took, also for records that leave after the reset.
       A transfer to the core that is in flight when ``presetn`` falls is
       either loaded or not, and in both cases the reset values follow it.
   * - ``presetn`` during the core's configuration load
     - When ``presetn`` falls after ``rst_n`` has ended and before the links
       are made ready, the core may finish its load with the values from
       before ``presetn``. The reset values then follow as for ``presetn``
       alone, and a trigger whose scan starts before they arrive uses the
       older values.
   * - both, ending together
     - The core loads the reset values before any link is made ready, so
       nothing is dropped until a threshold is written.

A write whose access is in progress when ``presetn`` falls ends in one of
two ways:

- A master that is reset with the APB side drops ``apb_psel``. The write
  then has no lasting effect. THRESHOLD reads 0 after the reset, and the
  core may hold the written value only until the reset values arrive.
- A master that holds the access through the reset gets ``apb_pready`` after
  the release, as for an access that begins during ``presetn``. The value is
  then stored and is sent to the core after the reset values.

Wait states and errors
----------------------

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - access
     - wait states
     - outcome
   * - ID, CTRL or THRESHOLD read
     - 0
     - register value
   * - CTRL or THRESHOLD write
     - 0 to 6
     - stored at once, or after the earlier transfer to the core is
       acknowledged
   * - TRIGGERS, ERRORS or STALLS read
     - 1 to 4
     - snapshot of the register in ``clk``
   * - ID, TRIGGERS, ERRORS or STALLS write
     - 0
     - no effect
   * - core register read during the core reset or the configuration load
     - 0 to 4
     - ``pslverr`` = 1, ``apb_prdata`` = 0
   * - unmapped address
     - 0
     - ``pslverr`` = 1, no effect
   * - any access while ``presetn`` is low or being released
     - held
     - ``apb_pready`` stays low until the APB side is out of reset, then as
       above, for an access that the master holds through the reset

A core register read raises a snapshot request to ``clk``, the core captures
the addressed register and acknowledges, and the value is returned. Two
registers read one after the other do not come from the same ``clk`` cycle.
If the core enters reset while a snapshot is pending, the read ends with
``pslverr``. The APB side learns of the end of the configuration load through a
two-flop synchronizer in ``pclk``. A core register read that begins 3
``pclk`` cycles or more after the links are made ready ends without
``pslverr``.

A write to CTRL (or a threshold) crosses to the core with the configuration
handshake. A second write while the first is still unacknowledged waits with
``apb_pready`` low until the acknowledge, so the core takes every value in
order. The core uses a written CTRL value at most 8 ``pclk`` cycles after
the write's access ends, as for THRESHOLD. While the APB side sees the core
in reset or in its configuration load (through the synchronizer above), a
write does not wait, and the core loads the last value written. After
``presetn`` the APB side sends its reset values to the core once, and a
write in that window waits for the acknowledge in the same way.

Conflicts
=========

Where requests meet on one address or resource, the outcome is this:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - scanner clear and link records on one port A
     - the clear is written first, then the two links alternate when both
       wait (bottom link first after a core reset)
   * - top and bottom link of one column
     - never the same word, because they fill different module rows
   * - the same segment twice in one trigger
     - the later nonzero record replaces the earlier one
   * - all-zero record
     - accepted, takes no port A cycle and never changes the hit map, even
       after a nonzero record of the same segment
   * - record after the link's ``last``
     - held until F advances, then classified again
   * - records with older, equal and newer tags
     - as in Trigger assignment
   * - several links start the first trigger after a core reset
     - F from the lowest link number
   * - APB access during ``rst_n``
     - ID and CTRL as usual, core registers end with ``pslverr``
   * - APB access during ``presetn``
     - not completed until the reset ends
   * - back-pressure on ``m_axis``
     - data held, queue fills, scan held, nothing lost
   * - records closing in one row
     - the order among them is free
   * - records of two triggers
     - all of the first, its trailer, then the second
   * - pixels of equal ToT in one cluster (final revision)
     - the seed order of the specification, section Seed pixel, picks the
       seed
   * - THRESHOLD write while a trigger is scanned (final revision)
     - the trigger keeps the copy taken at the start of its scan, as in
       Seed thresholds
   * - THRESHOLD write and a reset of either domain (final revision)
     - as in Seed thresholds
