Run 02: trial placement of the first netlist
============================================

The first netlist (run 01, 225,529 cells after scan insertion) was placed on the designed floorplan at
8.316 ns, with the outline solved for 48% standard-cell utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,802.72 x 3,772.44 um
   * - channel width
     - 150 um
   * - utilization at global placement
     - 47.58% (47.96% predicted by the floorplan script)
   * - worst slack, slow corner, ideal clocks, as placed
     - -3.403 ns (TNS -1,800 ns)
   * - worst slack after a trial repair (not kept)
     - -0.888 ns, ``u_merger.input_item[528]`` back to itself
   * - scan chains
     - 7 chains of about 3,635 ``clk`` flops, one of 52 ``pclk`` flops
   * - gcell edges over capacity at global route
     - 11,570, of which about 3,300 each in channels 1 and 2

The channel width was chosen on an earlier 87,000-cell netlist of the same RTL, where global routing
left 5,921 edges over capacity at 90 um, 1,919 at 120 um and 243 at 150 um.

The netlist is three times the area that the plan's outline assumes, so the die came out 3.8 mm tall
and the channels overflow. The flow itself (floorplan, pins, grid, scan swap and stitch, capture
registers beside the macro pins) ran cleanly, and the floorplan check passed all six groups.
The outline, the channel width and the repair allowance are to be derived again on the reworked RTL.
