Run 07: layout with the committed scan-port constraints and the own checks
==========================================================================

The same frozen RTL went through the whole flow again with the functional constraints that time the
scan ports at half the clk period (in place of two false paths), so the layout matches the committed
files. Synthesis gave a new netlist under the changed constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
   * - setup WNS after ECO, flow's two corners
     - +0.075 ns
     - +0.173 ns
   * - hold WNS after ECO, both modes
     - +0.092 ns
     - +0.097 ns

The own checks of ``make signoff`` ran on this layout, each with its fault case::

    Wrote 8 chains to build/scan/chains.txt.
    SCAN SHIFT PASS: 8 chains, 25991 bits checked
    SCAN SHIFT FAIL: 1853 of 25991 bits wrong            (netlist with two chain-0 links swapped)
    PASS signal-layers: 184176 routed nets on Metal5 and below
    PASS keep-out: no cell, signal wire, strap or pin in 250.00 x 250.00 um
    PASS topmetal2: no wire, strap, pin or cell shape on TopMetal2
    FAIL signal-layers, keep-out, topmetal2                (the layout with planted faults)

Sign-off of this layout, timing group and structure (``-D layout=build/flow5``)::

    PASS  structure    7 of 7 items passed, 62 s
    PASS  electrical   19 of 19 items passed, 592 s
    PASS  slack        39 of 39 items passed, 594 s

The sdc, constrained, exceptions and clocks checks of the same run had not finished when this record
was written; the early sign-off of the committed constraints on this flow's placed design passed sdc,
constrained and exceptions.
