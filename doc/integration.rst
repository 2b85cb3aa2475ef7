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

Base revision, run 22 (layout of commit ``7806453``), not released:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 301,044,748
     - ``120af24dd8a1c7a006d2869df36418a19f360d8d``
   * - ``hmm_top.lef``
     - 916,190
     - ``6f3d179bf89417edad2734855938c1b0a844323b``
   * - ``hmm_top.v``
     - 33,907,438
     - ``4127bdaa5a2fad7ab210e4d7b3a2b51433135147``
   * - ``hmm_top_fast.lib``
     - 5,223,944
     - ``58ac2e6befddbe49588fcc088fd0642685ac05e6``
   * - ``hmm_top_fast.spef``
     - 401,790,622
     - ``dcf9374a56a249c45f3aaa0b36e6731c2fd128a8``
   * - ``hmm_top_func.sdc``
     - 678,314
     - ``a2601508cb22858b9521dde81b0da9319f255831``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 5,094,134
     - ``e55205ec9d89b7eb4e343a1043402fc4d3313b54``
   * - ``hmm_top_slow.lib``
     - 5,218,071
     - ``27260694d74f421397f40f52c9f69ae772e6f1da``
   * - ``hmm_top_slow.spef``
     - 401,644,004
     - ``82c85411ad27b0ad0dc22a889582890bf00e2225``
   * - ``hmm_top_typ.lib``
     - 5,224,348
     - ``6b600df5978435a8f9ca7bba86ef71688b8638ee``
   * - ``hmm_top_typ.spef``
     - 401,620,711
     - ``a972b8ddf4ea2ab1204795f3dc3a6e88dd46b94b``

Final revision, run 22 (layout of commit ``7806453``), not released:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 362,266,828
     - ``2e037fd36ad12c7adbbbe9cc1e073f2810e3e0b3``
   * - ``hmm_top.lef``
     - 929,576
     - ``5a98d9dd2981485e7b813f7971cc5e7a76e9878f``
   * - ``hmm_top.v``
     - 40,220,035
     - ``1d7b4c9ea66975ce7cc05b62d986cb94d001df10``
   * - ``hmm_top_fast.lib``
     - 5,260,309
     - ``849069ddf4528ef1905fee97577dd19bc9d6e16a``
   * - ``hmm_top_fast.spef``
     - 492,002,697
     - ``732aa149d575ec9267976e6794680edec31b1417``
   * - ``hmm_top_func.sdc``
     - 730,420
     - ``66abc3461a6ba42295cea419d5ab1c86711406b9``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 5,912,820
     - ``b44b591ae6150df62921d83f82a6ce0ceb30b323``
   * - ``hmm_top_slow.lib``
     - 5,249,297
     - ``f87d6a2752ec36e9133dd521048a8c17ff54ebc0``
   * - ``hmm_top_slow.spef``
     - 491,825,439
     - ``4e136f45ed1b5d53135bc565c9711e48fea23297``
   * - ``hmm_top_typ.lib``
     - 5,261,334
     - ``399a960056dfea7069b60fb9ef44c8696a3aafb7``
   * - ``hmm_top_typ.spef``
     - 491,832,828
     - ``5ff99c341a424288c49a4ba8e58b192d1dc4e0e6``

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
pin to the registers is given below for the layouts of run 22, from the
report on each (``make layout-report``).
The Liberty views carry it, and a chip tree must allow for it. The released
base ``hmm-1.3`` (run 19) has 3.635 to 3.991 ns at slow, with a skew of
0.356 ns. Its fast figures were not recorded.

=========== ============== ============== =========================
revision    slow (ns)      fast (ns)      skew at slow, fast (ns)
=========== ============== ============== =========================
base        3.354 to 3.661 1.356 to 1.484 0.307, 0.128
final       3.373 to 3.833 1.394 to 1.548 0.461, 0.154
=========== ============== ============== =========================

Estimates
=========

These figures rest on estimates and are marked so in the run records:

- The slow and fast SPEF are the flow's nominal extraction with resistance
  and capacitance scaled by 1.11 and 0.89. The sign-off timing scales
  capacitance alone by 1.12 and 0.88 and has timed the routed layouts up to
  0.14 ns slower. The typical SPEF is the nominal extraction itself. The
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

The lengths are those of the layouts of run 22.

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
