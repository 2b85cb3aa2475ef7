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

Base revision, run 20 (layout of commit ``5e56ee7``), not released (its sign-off is open, see the
README):

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 300,492,366
     - ``7683087f5e59ac84f78a7f628103e782816144a9``
   * - ``hmm_top.lef``
     - 920,089
     - ``cb66e6ec0d306a8b767108ff3abb3431aeb41f31``
   * - ``hmm_top.v``
     - 33,975,167
     - ``25c03d93ee59629d5b041bfe758cb7df1a72c533``
   * - ``hmm_top_fast.lib``
     - 5,224,041
     - ``3e8fb5db8e3199c05d0ec79e119ed9bfcd46bddd``
   * - ``hmm_top_fast.spef``
     - 403,457,062
     - ``90a8a2581dc4af2f081d2dae0512ddcf3ae5c86e``
   * - ``hmm_top_func.sdc``
     - 694,454
     - ``1bc4c10d8dd0a163e70edb7d60d8a75845579f18``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 695,293
     - ``40481aca0b9a126c6ca541db0e79d6174b2fb8ca``
   * - ``hmm_top_slow.lib``
     - 5,212,424
     - ``c9db022362d9bca14cc0f67e7ebc93d469494d23``
   * - ``hmm_top_slow.spef``
     - 403,310,894
     - ``54d90b0910e6f31bb4b24d4bcb428717b69cb091``
   * - ``hmm_top_typ.lib``
     - 5,224,097
     - ``901f9acf6a8cdbd8a1f3eb2c9c9cb3936577f14b``
   * - ``hmm_top_typ.spef``
     - 403,289,817
     - ``14631a2a34f9262ebcbddde4f2b7802dd5ebed69``

Final revision, run 20 (layout of commit ``5e56ee7``), not released:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 349,523,106
     - ``6bd3932bbfe19f44e3c152fc1378dcd43023a843``
   * - ``hmm_top.lef``
     - 923,434
     - ``3b258e07ab2ca24a05040dcb47e9b26b65e112cd``
   * - ``hmm_top.v``
     - 39,814,576
     - ``15a0fdcedbd16a6317a07ab29b3b0c6a06181ed1``
   * - ``hmm_top_fast.lib``
     - 5,263,066
     - ``b8e2ddaf600519cc081fff35a8a3c49acfc5b6a1``
   * - ``hmm_top_fast.spef``
     - 486,975,987
     - ``f7e7e7d9910b4e150e9218ece64f51811254d420``
   * - ``hmm_top_func.sdc``
     - 721,188
     - ``6d5172b5010b60e7934de1c0c7ba613be0df5892``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 722,045
     - ``bf71ae16b02834817a89703d6bbc95755a1bc42e``
   * - ``hmm_top_slow.lib``
     - 5,248,843
     - ``40c91d7e986eae2add2338d81e71d74e9314c326``
   * - ``hmm_top_slow.spef``
     - 486,801,826
     - ``646d373c8fa57ebd19348f12855c05518dc59cb4``
   * - ``hmm_top_typ.lib``
     - 5,255,356
     - ``4ab22b751811ba9a5ffd4c5c60c844fa5a834c7b``
   * - ``hmm_top_typ.spef``
     - 486,777,812
     - ``33a4f072dca6b5132ff069ddd8283ec0dbd77467``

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
pin to the registers is given below for the layouts of run 20, from the
report on the delivered layout (``make layout-report``). The Liberty views
carry it, and a chip tree must allow for it. The released base ``hmm-1.3``
(run 19) has 3.635 to 3.991 ns at slow, with a skew of 0.356 ns; its fast
figures were not recorded.

=========== ============== ============== =========================
revision    slow (ns)      fast (ns)      skew at slow, fast (ns)
=========== ============== ============== =========================
base        3.250 to 3.547 1.314 to 1.460 0.297, 0.146
final       3.536 to 3.913 1.429 to 1.626 0.377, 0.198
=========== ============== ============== =========================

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
and ``test_mode`` high. ``scan_in`` changes 0 to 16 ns after the rising edge
of its chain's clock, and ``scan_out`` has the same 16 ns budget.
``test_mode`` bypasses the reset synchronizers, so the resets reach the
flops directly. The tester holds ``scan_en``, ``rst_n`` and ``presetn`` high
in this mode and changes them only with both clocks stopped, so the
``shift`` constraints hold ``scan_en`` by case analysis and bound the resets
without a hold check. The SRAM ports are disabled while ``scan_en`` is
high.

========= ========================================= ==========================
chain     content                                   length (run 20)
========= ========================================= ==========================
0 to 6    ``clk`` flops, by location west to east   base 3,855 or 3,856,
                                                    final 4,493 or 4,494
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
