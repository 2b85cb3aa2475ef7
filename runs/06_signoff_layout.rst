Run 06: layout at RTL freeze and the full sign-off
==================================================

The frozen RTL (commit ``a631f93``) went through the whole flow twice. The first pass (06a) had the
repairs in both modes and buffered the stitched scan ports, but its port buffers were wired with the port
on the buffer's output net, so a netlist that names a port's net after the port joined the two sides of
each buffer. The second pass (06) keeps each port on its own net and moves the loads to the buffer's net.

.. list-table::
   :header-rows: 1

   * - figure
     - 06a
     - 06
   * - synthesized cells (sign-off count, buffers and ties aside)
     - 130,128 (126,420)
     - 130,128 (126,420)
   * - die, solved for 48% at placement
     - 2,802.72 x 3,114.72 um, 47.96%
     - 2,802.72 x 3,114.72 um, 47.96%
   * - global route overflow
     - 30,426 tracks, 10 edges short
     - 30,067 tracks, 0 edges short
   * - router violations
     - 0
     - 0
   * - setup WNS after ECO, flow's two corners
     - +0.177 ns
     - +0.075 ns
   * - hold WNS after ECO, both modes
     - +0.075 ns
     - +0.092 ns
   * - ports buffered by the ECO
     - 1
     - 2 (``scan_en``, ``test_mode``)

Clock tree of run 06, from the clock report after the tree::

    corner clock  registers      min     mean      max     skew
    slow   clk       25931    3.259    3.323    3.387    0.128
    fast   clk       25931    1.460    1.545    1.642    0.183
    slow    all advance 0.977 to 1.054, mean 1.009
    fast    all advance 0.453 to 0.504, mean 0.487
    Memory inputs below the hold margin of 0.10 ns at slow: 61 of 4960, worst slack 0.034 ns
    Memory inputs below the hold margin of 0.10 ns at fast: 73 of 4960, worst slack 0.037 ns

Both recurrences of the scanner on the routed layout of run 06, slow corner with the flow's extraction,
5% OCV and 0.25 ns uncertainty (``make loops``), against the 1.25 ns (15%) the plan keeps spare::

    gen_column[0].u_scanner.u_table.g_hull[2].cur_low_q[0]/D            required 10.57  actual 9.08  slack 1.49
    gen_column[6].u_scanner.u_accumulator.g_entry[1].sums_q[5]/D        required 10.55  actual 7.17  slack 3.38

Sign-off of 06a (every check up to timing)::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  equiv, crossings, grid, macros, antenna, placement, parasitics, corners, bench, coverage
    FAIL  size         fail cells: 1.2642e+05 cells (at most 91500), buffers and ties aside; 61000 planned
    FAIL  structure    fail undriven: 9 undriven nets and pins: eco_port_buffer_0.A, scan_in_0_port_buffer.A ...
                       fail drivers: 9 nets with drivers that can fight: scan_in[0], scan_in[1] ...

The structure findings are the port wiring fault fixed in run 06. The full sign-off of run 06 is in
``signoff/pending`` and the README, with the figures it gave.
