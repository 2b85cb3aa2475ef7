Run 04: serial-run scanner through the ECO
=========================================

The scanner processes one completed run per cycle through a run queue and updates its clusters
through one shared accumulate path. That took a scanner from about 17,000 to 11,200 cells, and the
synthesized netlist from 186,685 to 130,899 cells. The whole flow ran to the ECO's GDS in about
25 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - synthesized cells
     - 186,685
     - 130,899
   * - die (solved for 48% utilization)
     - 2,802.72 x 3,367.98 um
     - 2,802.72 x 3,126.06 um
   * - sequential cells after routing
     - 23,359
     - 26,015
   * - global route overflow (tracks over the adjusted capacity)
     - 25,631
     - 26,570
   * - setup WNS after ECO, flow's extraction
     - -0.159 ns
     - +0.153 ns
   * - hold WNS after ECO
     - +0.083 ns
     - +0.082 ns
   * - router violations
     - 0
     - 0

The flops set the area: 26,015 scan flops at about 63 um2 each are 1.65 mm2 of the 3.24 mm2 of standard
cells, against the plan's estimate of about 10,000 flops. The channels overflow at global route with
the router's adjusted capacity, yet detailed routing ended with no violation. The table loop still
missed its 15% margin in synthesis (-0.26 ns at 8.316 ns), which run 05 takes up.
