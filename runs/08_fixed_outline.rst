Run 08: floorplan in the fixed outline
======================================

From this run on the die and core are those fixed at RTL freeze (2,802.72 x 3,114.72 um), and the
floorplan script lays out the strips, channels and pins inside them. Run 06 had gone to detailed routing
with 30,067 tracks over the global router's adjusted capacity. We placed the netlist of RTL freeze
(commit ``a631f93``) in trial floorplans and judged each at global placement, then the best ones after the
clock tree at global route.

Cause
-----

The overflow sat almost only on vertical gcell edges of Metal2 and Metal4 in the channels at the strips'
height, most in channels 1 and 2. We counted the nets that cross mid-height in each channel and named
their cells by the unit of the registers they connect to. Channel 1 carried 475 nets and channel 2
carried 426, against about 420 tracks across a 150 um channel. Beside the links to the writers (about 30
nets a link) and the read data to the scanners (32 a bank), 123 and 94 of them were the merger's own
nets: the placer had stretched the merger from the south band up through these channels towards the
output pins at mid-height. Scanners 0 and 6 straddled channels in some trials the same way.

Trials
------

.. list-table:: Trials on the frozen netlist
   :header-rows: 1

   * - floorplan
     - judged at
     - overflow (tracks)
     - slow setup WNS (ns)
   * - old geometry (west 260 um, channels 150 um), fixed outline
     - global route after the tree
     - 20,795
     - +0.151 after tree repair
   * - unit regions: scanners in band slices, merger in the east, input stages under their pins
     - global placement
     - 18,504 to 56,871
     - -3.3 to -11.1
   * - low and high halves of each bank in two rows with a middle band
     - global placement
     - 3,916
     - -4.25 (a read word spans 1,222 um)
   * - bank 0 at the west edge, channels 206 um
     - global route after the tree
     - 15,252
     - +0.163 after tree repair
   * - the same with the output pins facing the north band
     - global route after the tree
     - 8,312
     - +0.068 after tree repair
   * - the same with channels kept to 40% density
     - global placement
     - 4,989
     - -2.70, and detailed placement failed (DPL-0033)
   * - the same with routability aimed at 0.85 of capacity
     - global route after the tree
     - 21,371
     -
   * - channels 218 um, east region 108 um
     - global route after the tree
     - 16,457
     -

Regions in this placer close their area to all other cells, so the logic between a regioned unit and the
rest lost its place and timing fell by 3 to 11 ns. Channel density limits act as full blockages. The
overflow also moves by up to a factor of two between neighbouring settings, so we kept only the changes
with a cause behind them: bank 0 at the west edge (the keep-out lies below the strips and needs no west
region), 206 um channels, and the output pins in the north band.

Layout of the changed RTL
-------------------------

The same floorplan then took the RTL with the scan stall and the end-of-scan changes (commit ``3988a72``,
125,239 cells). Global route left 13,443 tracks over capacity (1.7% of the die above what detailed routing
can fill, at most 113%), and detailed routing ended with no violation.

The sign-off run on this layout (RTL ``3988a72``, testbench ``564f68d``) passed 21 checks, among them
slack (39 of 39), electrical, clocks, corners, drc, lvs, routing, antenna, grid, ir, power, crossings,
equiv, rtl, constrained, placement and structure::

    PASS  slack        39 of 39 items passed, 847 s
    PASS  drc          3 of 3 items passed, 1992 s
    PASS  lvs          10 of 10 items passed, 2008 s
    PASS  routing      6 of 6 items passed, 2312 s
    FAIL  bench        15 of 16 items passed, 67 s
            fail run/test=latency: ... latency bound of 8 cycles missed in 2 cases: flush pair across a boundary flush largest group
    figures: ... power_mw=119.98 period_ns=8.316 setup_slack_ns=0.096955 hold_slack_ns=0.065774

It failed on the latency run (the row-31 pair at 11 cycles and the bar at 17), and so on coverage,
mutants and gatesim, which need every run to pass. The size, sdc, exceptions and latency-goal rows of the
pending list no longer had anything failing under them and were removed. The RTL files were being
edited in the working tree while this run read them, so its bench, rtl and gatesim results are not taken
as figures of any commit. The layout checks read only the layout and stand.

Worst paths of the sign-off run
-------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ns)
     - group
     - startpoint
     - endpoint
   * - func
     - fast_1p32V_m40C
     - hold
     - +0.066
     - clk
     - ``gen_column[4].u_bank.rd_data_q[45]$_DFF_P_``
     - ``u_merger.g_input[2].u_input.head[4]$_DFF_P_``
   * - func
     - fast_1p32V_m40C
     - setup
     - +3.064
     - clk
     - ``m_axis_tready``
     - ``u_merger.u_queue.count[4]$_DFF_PP0_``
   * - func
     - slow_1p08V_125C
     - hold
     - +0.245
     - clk
     - ``gen_column[7].u_scanner.u_queue.slot_valid[11]$_DFFE_PP0P_``
     - ``gen_column[7].u_scanner.u_queue.g_record[0].after_q[3]$_DFF_P_``
   * - func
     - slow_1p08V_125C
     - setup
     - +0.097
     - clk
     - ``u_merger.g_input[4].u_input.count[0]$_DFF_PP0_``
     - ``u_merger.candidate[15]$_DFFE_PP0P_``
   * - func
     - typ_1p20V_25C
     - hold
     - +0.156
     - clk
     - ``gen_column[7].u_scanner.u_decode.position[3]$_DFFE_PP0P_``
     - ``gen_column[7].u_scanner.u_queue.g_record[1].row_q[3]$_DFF_P_``
   * - func
     - typ_1p20V_25C
     - setup
     - +2.272
     - clk
     - ``m_axis_tready``
     - ``u_merger.u_queue.count[4]$_DFF_PP0_``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.066
     - clk
     - ``gen_column[4].u_bank.rd_data_q[45]$_DFF_P_``
     - ``u_merger.g_input[2].u_input.head[4]$_DFF_P_``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +5.099
     - path
     - ``rst_n``
     - ``gen_column[7].u_scanner.skid_any$_DFF_PP0_``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.245
     - clk
     - ``gen_column[7].u_scanner.u_queue.slot_valid[11]$_DFFE_PP0P_``
     - ``gen_column[7].u_scanner.u_queue.g_record[0].after_q[3]$_DFF_P_``
   * - shift
     - slow_1p08V_125C
     - setup
     - +1.154
     - path
     - ``rst_n``
     - ``gen_column[7].u_scanner.skid_any$_DFF_PP0_``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.156
     - clk
     - ``gen_column[7].u_scanner.u_decode.position[3]$_DFFE_PP0P_``
     - ``gen_column[7].u_scanner.u_queue.g_record[1].row_q[3]$_DFF_P_``
   * - shift
     - typ_1p20V_25C
     - setup
     - +3.697
     - path
     - ``rst_n``
     - ``gen_column[7].u_scanner.skid_any$_DFF_PP0_``

Clock tree (flow report after the tree, ns; mean, late and skew at the register clock pins)::

    slow   clk       24900    3.437    3.504    3.574    0.137
    fast   clk       24900    1.549    1.641    1.731    0.182

Memory clock advance (mean arrival at a bank's interface registers less the latest arrival at its memory
clock pins) was 0.971 to 1.033 ns at slow (mean 0.997) and 0.449 to 0.534 ns at fast (mean 0.482).

Next
----

The end-of-scan cases need the scanners to hand row-31 boundary clusters to the merger before the row
end, which is the next RTL change. The overflow is left as it is: the remaining tracks are spread over
all four channels at mid-height, where the read data and the links must cross, and detailed routing
clears them.
