Run 03: first layout to GDS and a partial sign-off
==================================================

The reworked scanner and merger of the first rework (about 17,000 cells per scanner, 186,685 cells in the
synthesized netlist) went through the whole flow to the ECO's GDS: own clock trunk, routing on Metal2 to
Metal5, antenna repair, fill and one ECO stage on the routed database. Sign-off then ran every check but
gate simulation, equivalence, power, drop, DRC and LVS, on the ECO layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before ECO (routed)
     - after ECO
   * - setup WNS, slow, flow's extraction
     - -0.299 ns (44 endpoints)
     - -0.159 ns
   * - hold WNS
     - -0.024 ns (4 endpoints)
     - +0.083 ns
   * - router violations
     - 0
     - 0

Sign-off's findings, from its report::

    FAIL  size         fail cells: 1.7862e+05 cells (at most 91500), buffers and ties aside; 61000 planned
    FAIL  structure    15 constant outputs (m_axis_tdata[49] and up), 31 unread inputs (apb_pwdata[31:1])
    FAIL  crossings    71 crossings with no [[crossing]] entry: u_apb.cfg_ack (clk) to u_apb.u_cfg_ack_sync.meta ...
    FAIL  electrical   port_buffers: 7 ports meet logic with no buffer: m_axis_tready, scan_in[0] ...
    FAIL  slack        setup/func/slow -0.173 ns, scanner skid count to decode charge, 17 endpoints
                       output_hold/shift at every corner -0.034 to -0.060 ns, u_apb.u_cfg_pull_sync.stable to scan_out[7]
                       hold/shift typ and fast -0.010 to -0.031 ns, scan_in to SCD pins
    PASS  placement, antenna, grid, macros, parasitics, corners

Diagnosis and fixes:

- The seed bits are zero in the base revision and only CTRL bit 0 is writable, so both structure items
  are listed with those reasons.
- The APB handshakes were not yet listed as crossings. They are now: six request and acknowledge levels
  into two-flop synchronizers, and the configuration and snapshot registers as qualified data.
- The scan inputs are stitched after the flow buffers its ports, and a later repair removed the buffer
  of ``m_axis_tready``. The stitch script now buffers the scan ports.
- The flow repaired hold against the functional constraints only, so the shift paths kept small misses.
  The tree's repair and the ECO now also repair hold with the shift constraints.
- The cell count is the main miss, and it led to the serial-run scanner of run 04.
