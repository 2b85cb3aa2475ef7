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
hand-off of its released commit.

Base revision, release 1.2 (run 15, layout from commit ``665c4e8``):

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 267,681,692
     - ``177788b90f71faa61047750f9e34af1b6e3838ad``
   * - ``hmm_top.lef``
     - 919,126
     - ``f2debefb5b97e7c6b68adde2f60733bff3fa4161``
   * - ``hmm_top.v``
     - 30,039,363
     - ``c50192d04f86919e95a2d5c2ab292e317795919a``
   * - ``hmm_top_fast.lib``
     - 5,227,897
     - ``3b3efc68a9f144888a044500c81f9ff32186c2cb``
   * - ``hmm_top_fast.spef``
     - 338,604,572
     - ``53c5ba7222eb903726450e14ada8ab40d2f297c4``
   * - ``hmm_top_func.sdc``
     - 726,568
     - ``5c2946ac43bddb58ad4f7677365ece9ff85f3c06``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 726,585
     - ``06bf6c87bbda4a58326f73f79495fb141884b0db``
   * - ``hmm_top_slow.lib``
     - 5,223,677
     - ``41604b02e677b02d47610a0367c6a9f3433f7b77``
   * - ``hmm_top_slow.spef``
     - 338,473,456
     - ``bc204418e707e4c9c79b74c3e95522f0d90ffe57``
   * - ``hmm_top_typ.lib``
     - 5,224,794
     - ``ef8f2dbc73d25eced3bc4136c7c86a47e27152af``
   * - ``hmm_top_typ.spef``
     - 338,473,547
     - ``3dc227fc0b474915fb100e091dade92de316aee9``

Base revision, release 1.1 (run 14, layout from commit ``4e7fea0``):

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 268,450,118
     - ``0a1de0721db7b2de450d0aa50372e26615b9932c``
   * - ``hmm_top.lef``
     - 916,109
     - ``089db48d7a7bb17571091c952582dd19608cb58a``
   * - ``hmm_top.v``
     - 30,257,348
     - ``33f011fca1f06f4a4367e766094ee29021a35ad4``
   * - ``hmm_top_fast.lib``
     - 5,231,569
     - ``d18064f00a3c8f62cd58b08b89407078f9afbd51``
   * - ``hmm_top_fast.spef``
     - 344,074,294
     - ``f98e35183407f985aae5422bc9316b67a041a595``
   * - ``hmm_top_func.sdc``
     - 678,314
     - ``ccbbed13d9ec2153cb34375cb17f7f6758b82b23``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 678,331
     - ``710344a7dd9320935e6cad6c2b1740a968dc481c``
   * - ``hmm_top_slow.lib``
     - 5,229,643
     - ``04f5b7334aac62cd60654363314a3629560a6a5c``
   * - ``hmm_top_slow.spef``
     - 343,949,588
     - ``25371ca48021867c219b8c19b5aa17b55b36a737``
   * - ``hmm_top_typ.lib``
     - 5,233,299
     - ``d8b437d9a811b3218229121078abe2002403a30d``
   * - ``hmm_top_typ.spef``
     - 343,924,454
     - ``7b1e07180cb69e227973620d961b844547d7b978``

Final revision, not released (run 15, layout from commit ``665c4e8``):

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 313,378,892
     - ``858f8a40a7af6f3a4ddb2e2755d273bee3f8b2dc``
   * - ``hmm_top.lef``
     - 927,338
     - ``e609196aea6911b0e93930b378c07fe87bc29432``
   * - ``hmm_top.v``
     - 35,491,148
     - ``ed982672caf461976ca82db3183539b067b9856b``
   * - ``hmm_top_fast.lib``
     - 5,271,068
     - ``140ce04aa0e8b64db21da7325b0a3db2436f2ebf``
   * - ``hmm_top_fast.spef``
     - 409,600,584
     - ``250c3bd3202f11c8f058fc0aba5e3794bc1a7f35``
   * - ``hmm_top_func.sdc``
     - 734,638
     - ``1e44e2a789d00302f3247f2e976b721d0eb8b87f``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 734,655
     - ``195542c849a16395691c589a3dd1498601d4af3c``
   * - ``hmm_top_slow.lib``
     - 5,267,963
     - ``bf6f5c36980ae8a5d5d8260243186db05b6304bc``
   * - ``hmm_top_slow.spef``
     - 409,456,979
     - ``b0725f9bc1bd414fc8182b22a1c88c6c0e456bc1``
   * - ``hmm_top_typ.lib``
     - 5,266,486
     - ``3624cad4cefa3fae84a627b5871f2ed107158c86``
   * - ``hmm_top_typ.spef``
     - 409,452,231
     - ``bab868002b61d7953747856ff66132511aa7b1fa``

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
