=========================
hmm integration notes
=========================

The block ``hmm`` (top module ``hmm_top``) is a flat hard macro in IHP SG13G2
with 16 SRAM macros inside. It runs on a 120.24 MHz core clock and a 20 MHz
APB clock. The final revision (``hmm_final``) uses the same outline, pins,
macro placement and power grid as the base revision, so it drops into the
same place on the chip.

Hand-off views
==============

Every view is built by the Makefile from a clean checkout of the base or the
final revision.

============= =============================================================
view          content
============= =============================================================
GDS           full layout, standard cells and SRAM macros merged
LEF           abstract with pins, Metal1 to Metal5 obstructions and the
              TopMetal1 supply straps
Liberty       one model per corner, slow (1.08 V, 125 C), typical
              (1.20 V, 25 C) and fast (1.32 V, -40 C)
netlist       routed Verilog netlist
SPEF          parasitics per corner
SDC           one file per mode, ``func`` and ``shift``
pin order     every signal pin with its edge, layer and position
manifest      size and SHA-1 of every view above
============= =============================================================

The SDC of each mode holds the clocks, the port budgets below and the
crossing and reset exceptions with their reasons.

Each timing model is written in a session that loads only its own corner's
cell and SRAM libraries, because a model written with several corners loaded
takes its delays from the wrong corner.

Manifest
--------

``make handoff`` writes the manifest ``hmm_top.manifest`` beside the views.
It has one line per view file, sorted by file name, with the name, the size
in bytes and the SHA-1 digest. The target fails and writes no manifest when
a view is missing or empty. The chip team can compare a delivery against it
before the views are read. Each revision's manifest is copied below from the
hand-off of its latest layout.

Base revision, run 16 (layout from commit ``4df5b36``), not released:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 279,249,334
     - ``5012ed2a2d8ec37bd635752b2a1b103edcd34126``
   * - ``hmm_top.lef``
     - 922,389
     - ``016d5f9d2aea76401ca8ad554c8c86ed45035edf``
   * - ``hmm_top.v``
     - 31,457,476
     - ``6a96708b328e437995b4f428e2ad735d6cb15aba``
   * - ``hmm_top_fast.lib``
     - 5,231,783
     - ``b71e63ff525ba7d7c4fb7f2940d16edbc0346478``
   * - ``hmm_top_fast.spef``
     - 362,359,788
     - ``4eb63b8d320f7ea5d51c3bd5141bc78b7eac72d0``
   * - ``hmm_top_func.sdc``
     - 681,004
     - ``196be56922646fa764a7ccc7772a6b3a61e11a4c``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 681,021
     - ``890b84c8be9551606c5e58391636904f75c14a69``
   * - ``hmm_top_slow.lib``
     - 5,222,357
     - ``e99905de7b5d5fd91430c941bbf11d7575170d17``
   * - ``hmm_top_slow.spef``
     - 362,225,227
     - ``20db1a7d9cc003c44ab3d6584443b1cc8365c9a5``
   * - ``hmm_top_typ.lib``
     - 5,229,413
     - ``581633f24aa8f5f49e0f6ea54333c2eeacb99659``
   * - ``hmm_top_typ.spef``
     - 362,199,307
     - ``01064de506fc4e188716e620417f201dff4f1819``

Final revision, run 16 (layout from commit ``4df5b36``), not released:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 325,554,926
     - ``5223733978006b1e743d3373895161e2dd8e8ead``
   * - ``hmm_top.lef``
     - 926,675
     - ``a609d228f9621b708e5e5630479af80facd6f570``
   * - ``hmm_top.v``
     - 37,166,709
     - ``0f9c1996046a57722f7715e36b92414d7d205058``
   * - ``hmm_top_fast.lib``
     - 5,268,112
     - ``67db9b691d07e3716fb12455b7fc891e745dfa87``
   * - ``hmm_top_fast.spef``
     - 443,496,372
     - ``cff1df64fa47b8a0ff005c94c50852cea8460700``
   * - ``hmm_top_func.sdc``
     - 681,502
     - ``8e97d4aa64edad3040e280d43284070feba3e9de``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 681,519
     - ``293a2838c7eec48429e25d93e92bae4df8183d4a``
   * - ``hmm_top_slow.lib``
     - 5,252,600
     - ``a0cb45d44eadbb5519eecda78274d5b4d7da5f22``
   * - ``hmm_top_slow.spef``
     - 443,338,297
     - ``a944efb76745a8ee179a0d3aa78074e18496376d``
   * - ``hmm_top_typ.lib``
     - 5,266,376
     - ``72ad1ba441e230237fa1ef2fc1fa0467ac3945e3``
   * - ``hmm_top_typ.spef``
     - 443,312,282
     - ``b1fe4816f687c4e8a0901c2a983c95f9e35bd0eb``

The manifests of the withdrawn names 1.1 and 1.2 were removed with them. Release 1.0 of the base
was handed off from the layout of run 11.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - pins
     - edge
     - order
   * - ``top_*``
     - north
     - chip column 0 to 7 from west to east
   * - ``bottom_*``
     - south
     - chip column 0 to 7 from west to east
   * - ``m_axis_*``
     - east
     - in the middle of the north band, bit order from south to north
   * - ``clk``
     - west
     - at mid-height, where the clock trunk starts
   * - ``apb_*``, ``pclk``
     - west
     - in the north band, just above the memory strips
   * - ``rst_n``, ``presetn``, ``scan_*``, ``test_mode``
     - west
     - in the south band, above the keep-out

The pins of link c are grouped over bank c and its channel, with every bus
slice of that chip in bit order. The bottom pins of link 0 start east of the
keep-out. The LEF is the reference for exact positions and layers, and the
pin order list is handed over with the views. Both revisions have the same
pin positions, checked by script against the base placement.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, which
run vertically over the whole height. The block uses no TopMetal2. The chip
connects its own TopMetal2 straps across them through TopVia2.

- Where the chip's TopMetal2 lines are wider than 5 um and run side by side
  for more than 50 um, they must be at least 5 um apart (rule TM2.bR). This
  applies to straps and rings as well.
- The block holds its static IR drop within 3% per rail, measured from its
  TopMetal1 pins. The chip's own drop adds to this, so the chip's budget
  must leave the block its 3%.
- The drop was computed with feed points where TopMetal2 straps of the
  chip, running east to west with each net every 200 um (VDD at
  y = 50 + 200k um, VSS at y = 150 + 200k um from the block's southwest
  corner), cross the block's TopMetal1 straps of the same net. A chip grid
  with sparser feeds must be checked again. The figures are given in
  *hmm: hit-map merger and re-clusterer*, section Power grid.

Keep-out
========

The southwest corner of the block holds a keep-out of 250 x 250 um for the
die's process and temperature monitor. It contains no cells, no signal
wires and no grid of the block on any layer from Metal1 to TopMetal1. The
monitor's own wires may enter it from the west and south edges.

Clocks and resets
=================

========== ========= ========== =================================
clock      func      shift      relation
========== ========= ========== =================================
``clk``    8.316 ns  40 ns      asynchronous to ``pclk``
``pclk``   50 ns     40 ns      asynchronous to ``clk``
========== ========= ========== =================================

The port budgets count from the mean clock arrival at the block's registers,
so the chip must balance ``clk`` at the block's pin with the registers of
the link receivers and the link formatter.

``rst_n`` and ``presetn`` are active low and may be asserted at any time, in
any order, alone or together. Their minimum lengths are given in the
specification, section Resets. Both clocks must run while a reset is low
and for the whole minimum length, because the release and the crossings
are synchronized. ``clk`` must also run whenever APB reads a core register,
or the read waits.

After ``rst_n`` is released the links stay not ready for up to 600 ``clk``
cycles while the banks are cleared and the configuration is loaded. A core
reset drops ``m_axis_tvalid`` at once and the trigger in progress is lost
without a trailer, so the link formatter must discard a trigger that has no
trailer when the block is reset. Records already taken into an input stage
are dropped with the reset, so a link can lose one or two triggers more
than the one in progress.

The clock enters at ``clk`` on the west edge at mid-height and reaches the
registers through an own trunk and the tree. The insertion delay from the
pin to the registers is given below for the layouts of run 14, from the
flow's report after the tree.
The Liberty views carry it, and a chip tree must allow for it.

=========== ============= ============= =========================
revision    slow (ns)     fast (ns)     skew at slow, fast (ns)
=========== ============= ============= =========================
base        3.48 to 3.60  1.56 to 1.74  0.12, 0.17
final       3.60 to 3.73  1.61 to 1.79  0.13, 0.19
=========== ============= ============= =========================

Estimates
=========

These figures rest on estimates and are marked so in the run records:

- The slow and fast SPEF are the flow's nominal extraction scaled by 1.11
  and 0.89, as the sign-off timing scales it. The typical SPEF is the
  nominal extraction itself. The timing views follow.
- Power and IR drop come from the workload run's activity without cell
  delays, so glitch power is left out.
- The IR drop assumes the chip's TopMetal2 feeds described under Power.

Scan
====

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``. In ``shift`` both clocks run at 25 MHz with ``scan_en``
and ``test_mode`` high. ``test_mode`` bypasses the reset synchronizers, so
the tester drives the resets directly. The SRAM ports are disabled while
``scan_en`` is high.

========= ========================================= ==========================
chain     content                                   length
========= ========================================= ==========================
0 to 6    ``clk`` flops, by location west to east   base 3,705 each,
                                                    final 4,338 each
7         exactly the ``pclk`` flops                base 52, final 180
========= ========================================= ==========================

The ``shift`` SDC times ``scan_in[7]`` and ``scan_out[7]`` against
``pclk``.

Neighbours
==========

The budgets below are what the block assumes outside its pins. Inputs are
taken as driven by ``sg13g2_buf_4`` and outputs as loaded by 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 32

   * - neighbour
     - ports
     - budget
     - expectation
   * - link receivers, abutting the north and south edges
     - ``top_*``, ``bottom_*``
     - 3.3 ns in, 3.3 ns on ``*_ready``
     - launch from a register and a short wire, ready taken into a register
   * - link formatter, east
     - ``m_axis_*``
     - 3.7 ns in and out
     - AXI4-Stream receiver, ``m_axis_tready`` from a register
   * - APB master, west
     - ``apb_*``
     - 22 ns in and out
     - APB3 at 20 MHz, waits on ``apb_pready``
