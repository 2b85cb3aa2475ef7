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
LEF           abstract with pins, Metal1 to Metal5 obstructions outside
              the keep-out and the TopMetal1 supply straps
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
before the views are read. The manifests below are those of the released
base and of the latest layout of each revision.

Base revision, run 19 (layout of commit ``12772df``), released as ``hmm-1.3``:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 306,716,838
     - ``267d39b787045732f911491c273c30aaf2659add``
   * - ``hmm_top.lef``
     - 920,361
     - ``fb2c0738f0f2b2848aa16b1b51b0938d9e3a3363``
   * - ``hmm_top.v``
     - 34,174,396
     - ``6444041210336831eb2593fc3252350278c15951``
   * - ``hmm_top_fast.lib``
     - 5,228,604
     - ``fa7d1f40ed9451134bc588d96e8f0dee9cc2eece``
   * - ``hmm_top_fast.spef``
     - 399,115,860
     - ``435c18f6546f81fea264ee17b25e9135a4864ebd``
   * - ``hmm_top_func.sdc``
     - 726,734
     - ``e3fa33498b758866ddd2702545c506762f55f4ac``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 726,751
     - ``606d4c73ba2a7eb40c770fe931b0c0f538b89168``
   * - ``hmm_top_slow.lib``
     - 5,221,730
     - ``e81c282eb2285aab8da6e1e4f2e6d61e9004e43d``
   * - ``hmm_top_slow.spef``
     - 398,964,864
     - ``2e4c0f8adb368c1851a313e7102079fbbb3841e9``
   * - ``hmm_top_typ.lib``
     - 5,230,858
     - ``13916125ba66049e26ea6f4b29c401cc6355683f``
   * - ``hmm_top_typ.spef``
     - 398,964,153
     - ``f036f29cba052c5e0bf81c29ddf1ffffc7badaca``

Base revision, run 21 (layout of commit ``66fef5e``), not released:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 304,024,436
     - ``76f5e5fa81b6308aa4b7ac8800560be9fda4b889``
   * - ``hmm_top.lef``
     - 918,086
     - ``46ae6c44cd4e85fd9626b3b069b07b0db0bd12f9``
   * - ``hmm_top.v``
     - 33,855,710
     - ``2385799396efeac304f0395e7f66282d5dfb7613``
   * - ``hmm_top_fast.lib``
     - 5,230,152
     - ``4dd7e89da137f32975a38078163244682c27bd9c``
   * - ``hmm_top_fast.spef``
     - 397,848,570
     - ``3288d843ce4b71ec9fb47efefc87ca3f14cf1b84``
   * - ``hmm_top_func.sdc``
     - 726,734
     - ``c9c5eb272cf9385ce27d6e1ac92ffb52292d13fd``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 5,142,590
     - ``5d00c978fe8c8ab1097b4d0d2a75bfb96ebc2253``
   * - ``hmm_top_slow.lib``
     - 5,223,450
     - ``8dcfa2fb96fa35d23b64aa1410dcd00c7ceea9aa``
   * - ``hmm_top_slow.spef``
     - 397,695,275
     - ``2244fee50a7de5b14d79d7987636f5f2d10066a7``
   * - ``hmm_top_typ.lib``
     - 5,230,119
     - ``9d4db9a12b50cd15b4a208d1db237fb4618e24e4``
   * - ``hmm_top_typ.spef``
     - 397,695,784
     - ``e80dfdaf0e4e17032e5d97517594aceab84fb2ba``

Final revision, run 21 (layout of commit ``66fef5e``), not released:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 353,713,650
     - ``6e7f71f3f5a046bd7609e688e6507e71c9a36566``
   * - ``hmm_top.lef``
     - 924,505
     - ``03edf98990e5112d4f3d5fefdeebde1349dc2eec``
   * - ``hmm_top.v``
     - 39,657,554
     - ``3c61cd647898f7f033448911174d872bb8bd57f4``
   * - ``hmm_top_fast.lib``
     - 5,265,707
     - ``522ac84800c73125de20e3546f5eb556a505d692``
   * - ``hmm_top_fast.spef``
     - 479,819,341
     - ``323c3a7d2b4d8e909674f6d8359c694b1f631df5``
   * - ``hmm_top_func.sdc``
     - 726,734
     - ``e7e4be1b23156d3e67d1725762badbbb985e5115``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 5,909,132
     - ``77e0f9d9544eb4e04e96ec017ab79135a38dc4d1``
   * - ``hmm_top_slow.lib``
     - 5,249,339
     - ``cfcdfb201c2da78b7527ad6960c6005765a76adf``
   * - ``hmm_top_slow.spef``
     - 479,642,439
     - ``58ae48e6027e649be1830203acde8500c41f82fa``
   * - ``hmm_top_typ.lib``
     - 5,260,777
     - ``3cc3b201af35138e90a1bb59b0d38536e2f13a16``
   * - ``hmm_top_typ.spef``
     - 479,640,451
     - ``4aea88d40eb06b35b88f4a0131a89bbd611274a4``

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
monitor's own wires may enter it from the west and south edges, and the
LEF has no obstruction there. ``make check-lef`` checks the abstract's
obstruction layers and the open keep-out.

Clocks and resets
=================

========== ========= ==========
clock      func      shift
========== ========= ==========
``clk``    8.316 ns  40 ns
``pclk``   50 ns     40 ns
========== ========= ==========

The two clocks are asynchronous in ``func`` and run in phase in ``shift``.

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
pin to the registers is given below for the layouts of run 21, from the
report on each (``make layout-report``).
The Liberty views carry it, and a chip tree must allow for it. The released
base ``hmm-1.3`` (run 19) has 3.635 to 3.991 ns at slow, with a skew of
0.356 ns. Its fast figures were not recorded.

=========== ============== ============== =========================
revision    slow (ns)      fast (ns)      skew at slow, fast (ns)
=========== ============== ============== =========================
base        3.223 to 3.564 1.307 to 1.444 0.341, 0.137
final       3.340 to 3.615 1.355 to 1.483 0.275, 0.128
=========== ============== ============== =========================

Estimates
=========

These figures rest on estimates and are marked so in the run records:

- The slow and fast SPEF are the flow's nominal extraction with resistance
  and capacitance scaled by 1.11 and 0.89. The sign-off timing scales
  capacitance alone by 1.12 and 0.88 and has timed the routed layouts 0.04
  to 0.07 ns slower. The typical SPEF is the nominal extraction itself. The
  timing views follow.
- Power and IR drop come from the workload run's activity without cell
  delays, so glitch power is left out.
- The IR drop assumes the chip's TopMetal2 feeds described under Power.

Scan
====

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``. In ``shift`` both clocks run at 25 MHz in phase with
``test_mode`` high, and ``scan_en`` is high while the chains shift. ``scan_in`` changes 0 to 16 ns after the rising edge
of its chain's clock, and ``scan_out`` has the same 16 ns budget.
``test_mode`` bypasses the reset synchronizers, so the resets reach the
flops directly. The tester rule for ``shift`` is given in *hmm interface*,
section Clocks, resets and test, and the ``shift`` constraints follow it.
``scan_en`` is timed against ``clk`` with its 16 ns budget at every flop,
clock gate and SRAM port disable that it reaches, the ``pclk`` flops
included. The resets are bounded without a hold check. The SRAM ports are
disabled while ``scan_en`` is high.

========= ========================================= ==========================
chain     content                                   length
========= ========================================= ==========================
0 to 6    ``clk`` flops, by location west to east   base 3,855 or 3,856,
                                                    final 4,493 or 4,494
7         exactly the ``pclk`` flops                base 52, final 180
========= ========================================= ==========================

The lengths are those of the layouts of run 21.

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
