Run 05: scanner with the table loop margin, through the ECO
===========================================================

The scanner with the current-row minimum taken out of the table loop (table loop +1.28 ns in synthesis)
went through the whole flow in about 20 minutes. The synthesized netlist had 130,128 cells, and the
outline solved for 48% gave a die of 2,802.72 x 3,114.72 um with north and south bands of 864.3 um.
The picture ``05_placed.png`` beside this record shows the placement.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after ECO
   * - setup WNS, slow, flow's extraction
     - -0.160 ns (45 endpoints, TNS -1.89 ns)
     - +0.095 ns
   * - hold WNS
     - -0.011 ns (3 endpoints)
     - +0.097 ns

The ECO script was edited while this run's ECO stage was reading it, and the run took a version whose
port check was too broad: it reported 516 ports without a buffer and put buffers on inputs that are
never read and on outputs tied to constants. Sign-off's structure check then found the damage::

    FAIL  structure    fail loop: 16 combinational loops (_208946__1), (_208947__2) ...
                       fail undriven: 499 undriven nets and pins: eco_port_buffer_1.A ...
                       fail drivers: 515 nets with drivers that can fight: apb_pready, apb_pwdata[10] ...
    PASS  bench, coverage, placement
    FAIL  size         fail cells: 1.2642e+05 cells (at most 91500), buffers and ties aside

The layout was discarded and the sign-off run stopped. The fixed ECO script (a buffer only where a port
reaches logic through something other than one buffer, inverter, delay or tie cell) runs in run 06.
