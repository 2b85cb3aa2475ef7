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

Base revision, run 18 (layout of commit ``45413cc``), not released:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 291,785,952
     - ``8a69e74b7b1fac224ee3a7436b85eefbea0b1a43``
   * - ``hmm_top.lef``
     - 924,835
     - ``69bec362de8a647da35a61259c2ee2a9df26247d``
   * - ``hmm_top.v``
     - 33,040,252
     - ``8bc79962135854ef480c029c954e6a66898b5124``
   * - ``hmm_top_fast.lib``
     - 5,225,970
     - ``27202e6f883315fe4fed83e872c37d5a361de811``
   * - ``hmm_top_fast.spef``
     - 376,653,980
     - ``b5b9af796cc8cfb44e8d536950c4b7f036a97bc8``
   * - ``hmm_top_func.sdc``
     - 707,904
     - ``59f82de9b024125d165687a53a24567d9de125cf``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 707,921
     - ``d1b4b123fd840c21754c3745a6c6746d9c883880``
   * - ``hmm_top_slow.lib``
     - 5,221,347
     - ``ce7f84d8186bc9b0e2bd9767335c8f3ddf15c2f5``
   * - ``hmm_top_slow.spef``
     - 376,504,138
     - ``bd5fdaea193d1d4c40bd63fcd4b83b3a2f697370``
   * - ``hmm_top_typ.lib``
     - 5,222,765
     - ``3f1fcc17da9a7f07781306e51d44a79d7d15ae67``
   * - ``hmm_top_typ.spef``
     - 376,506,050
     - ``66770d89848d60e7f88439d4be97f2eaf55a18b4``

Final revision, run 18 (layout of commit ``45413cc``), not released:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size (bytes)
     - SHA-1
   * - ``hmm_top.gds``
     - 348,078,246
     - ``d227906e8959d84e68e8c52156536d15f3a9d383``
   * - ``hmm_top.lef``
     - 929,513
     - ``856da93bd6dab5fcbcf12ab7ad1be940ea3874c5``
   * - ``hmm_top.v``
     - 38,992,131
     - ``c5fdb58d5ff5d88bd6945f2847e3e4536ec650e8``
   * - ``hmm_top_fast.lib``
     - 5,262,868
     - ``ff982910f0814f479ebf67da765db3fbaa3f21f4``
   * - ``hmm_top_fast.spef``
     - 465,194,123
     - ``fdd287390ee5dd60020323cce4d3468daa97d980``
   * - ``hmm_top_func.sdc``
     - 724,044
     - ``fb02caacca4986600c957d26a8ba0c4da92a82ae``
   * - ``hmm_top_pins.txt``
     - 107,625
     - ``b7f448692bb73382cf39f200ffc3448400ff465f``
   * - ``hmm_top_shift.sdc``
     - 724,061
     - ``c1cce2d4bb03003e597d31a7e163f67cc7a6368c``
   * - ``hmm_top_slow.lib``
     - 5,248,073
     - ``d38d9e4057356580f924433d231f3ce183f5f7e8``
   * - ``hmm_top_slow.spef``
     - 465,021,223
     - ``835a65d9851fa24957157199b665b5b29f773906``
   * - ``hmm_top_typ.lib``
     - 5,258,978
     - ``bbf075c4a8a315901f16b7e3f497c3fa3827e7ef``
   * - ``hmm_top_typ.spef``
     - 465,024,538
     - ``54ece6a3d8acd6a5e2c752a9572df6d41aa0728f``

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
