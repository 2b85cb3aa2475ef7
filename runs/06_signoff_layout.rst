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

The structure findings are the port wiring fault fixed in run 06.

Full sign-off of run 06 (all checks, extra DRC rules off), from its summary::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    FAIL  size         1 of 2 items passed, 62 s
    PASS  bench        16 of 16 items passed, 123 s
    PASS  structure    7 of 7 items passed, 252 s
    PASS  placement    3 of 3 items passed, 360 s
    PASS  antenna      1 of 1 items passed, 386 s
    PASS  coverage     3 of 3 items passed, 392 s
    PASS  grid         7 of 7 items passed, 518 s
    PASS  crossings    6 of 6 items passed, 544 s
    PASS  equiv        6 of 6 items passed, 690 s
    PASS  parasitics   3 of 3 items passed, 1249 s
    PASS  electrical   19 of 19 items passed, 1260 s
    PASS  corners      12 of 12 items passed, 1271 s
    PASS  slack        39 of 39 items passed, 1271 s
    PASS  macros       7 of 7 items passed, 1428 s
    PASS  rtl          7 of 7 items passed, 2408 s
    PASS  lvs          10 of 10 items passed, 2590 s
    PASS  drc          3 of 3 items passed, 2951 s
    PASS  power        4 of 4 items passed, 3085 s
    PASS  gatesim      24 of 24 items passed, 3144 s
    PASS  mutants      2 of 2 items passed, 3973 s
    PASS  ir           2 of 2 items passed, 4021 s
    FAIL  exceptions   1 of 3 items passed, 4343 s
    PASS  clocks       16 of 16 items passed, 4344 s
    PASS  constrained  19 of 19 items passed, 4344 s
    FAIL  sdc          19 of 23 items passed, 4345 s
    PASS  routing      6 of 6 items passed, 4363 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

    figures: setup_slack_ns=0.0996 (func, slow) hold_slack_ns=0.0723 (func, fast) power_mw=122.7
             ir_drop_pct=0.200 clock_skew_ns=0.780 (with pclk) port_skew_ns=0.482 clock_slew_ps=35.8
             lines_percent=98.8 branches_percent=96.6 mutants_percent=86.7 control_mutants_percent=75.0
             synth_cells=130112 logic_cells=126421 registers=25983 die_area_um2=8729688 router_violations=0

The constraints were edited while this run was going (the scan ports of the functional mode got port
delays in place of two false paths that matched no path), and the run read the configuration and the
constraints at different times, so its sdc and exceptions findings mix the two versions. A separate run
of sdc, constrained and exceptions on the same layout with the committed files settles them (see the
README). The goal and the size misses are real and stand in ``signoff/pending``; the record check has no
recorded figures yet.
