Run 14: both revisions with the early interior report and shared tie cells
==========================================================================

Both revisions were laid out again in the frozen floorplan from commit ``4e7fea0``. Two changes since
release 1.0 reach the layout:

- The scanner reports an interior entry once every word under its widened hull has been read and found
  clear, and checks a word of the next row against the current-row hulls while the row end still waits
  (specification, Row scanner). This took the two interior cases that the specification listed at 9 and
  13 cycles, and most of the new directed interior cases, within 8 cycles. It adds 13,643 cells to the
  base and 14,315 to the final revision in synthesis.
- Nearby constant loads share a tie cell after global placement, at most 8 loads within a 40 um square
  (run 13, section Tie cells).

The final revision also carries the seed-area changes of run 13. The layouts were signed off by ``make
signoff`` in a clean checkout, as described below.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 11
     - base, run 14
     - final, run 14
   * - cells in synthesis
     - 146,178
     - 159,821
     - 186,371
   * - tie cells placed
     - 25,672
     - 4,841
     - 5,414
   * - utilization at placement
     - 49.70%
     - 49.83%
     - 58.37% (target 51 to 53%, not met)
   * - global-route overflow (tracks)
     - 29,988
     - 15,912
     - 12,528
   * - detailed-route violations
     - 0
     - 0
     - 0
   * - setup and hold WNS after the ECO (flow)
     - +0.094, +0.097 ns
     - +0.103, +0.098 ns
     - +0.066, +0.077 ns
   * - table and accumulator loop, routed, slow (``make loops``)
     - +1.50, +3.18 ns
     - +1.51, +3.23 ns
     - +1.76, +3.40 ns
   * - clock insertion at slow, flow report after the tree (registers, earliest, mean, latest, skew)
     - 25,239, 3.765, 3.829, 3.894, 0.129
     - 25,935, 3.479, 3.536, 3.599, 0.121
     - 30,366, 3.596, 3.660, 3.727, 0.131
   * - memory clock advance, slow and fast
     - 0.929 to 1.038, 0.427 to 0.496 ns
     - 0.941 to 1.032, 0.403 to 0.484 ns
     - 0.944 to 1.041, 0.426 to 0.496 ns
   * - standard-cell area after the ECO
     - 3.38 mm2
     - 3.50 mm2
     - 4.13 mm2

Both loops keep more than the 1.25 ns that the ECO holds them to. Timing closed with the shared ties,
and the sign-off's fanout items pass at every corner (worst 8, the kit's limit).

Sign-off
--------

``make signoff`` ran in a clean checkout of commit ``a2eacd3`` on the layouts above (the flow stages were
up to date, so it built the hand-off views, ran each revision's sign-off with ``--record`` on 6 cores,
then the own checks). A first run of the base, from commit ``98f39cd``, had no ``--record``: it gave the
same figures and worst paths and failed only the record check, on the figures of run 11 in
``runs/signoff.csv``.

Base revision::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    OPEN  bench        15 of 16 items passed
            fail run/test=latency,interior: ... interior latency bound missed in 3 cases
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    figures: bench_cycles_per_trigger=262 bench_record_latency_cycles=8 synth_cells=1.598e+05
      cell_area_um2=3.5022e+06 power_mw=131.32 setup_slack_ns=0.054933 hold_slack_ns=0.069795
    SIGNOFF OPEN hmm (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, rebuilt, levels, faults, record

The 25 checks that pass are lock, design, size, structure, placement, antenna, grid, crossings, equiv,
macros, power, rtl, lvs, electrical, parasitics, slack, corners, drc, ir, routing, exceptions,
constrained, clocks, sdc and goals. Setup at slow in mode func is +0.092 ns and the smallest setup-type
figure +0.055 ns; hold is +0.070 ns at fast. IR drop is 0.24% on VDD and 0.18% on VSS at 131.3 mW.
The four open checks are the rows of ``signoff/pending``: the interior latency run fails on the RTL and
on both netlists, and coverage and mutants do not start while it fails. The run took 4,011 s.

Own checks of the base, each with its fault case::

    XCHECK PASS 1200 cycles, no unknown control output
    XCHECK FAIL 1200 of 1200 cycles with an unknown control output          (register without reset)
    PASS utilization: 49.83 % of 6190566 um2 (target 40 to 52 %)
    PASS scan: 8 chains hold all 25987 flops
    FAIL keep-out, pins, macros, scan                                        (planted faults, 4 of 4)
    PASS signal-layers: 213980 routed nets on Metal5 and below
    FAIL signal-layers, keep-out, topmetal2                                  (planted faults, 3 of 3)
    SCAN SHIFT PASS: 8 chains, 25995 bits checked
    SCAN SHIFT FAIL: 1855 of 25995 bits wrong                                (two chain-0 links swapped)

Worst paths of the base, per mode and corner (``tclsh scripts/worst_paths.tcl`` on the run's folder):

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
     - +0.070
     - clk
     - ``u_merger.u_groups.g_group[11].acc_q[24]$_DFF_P_``
     - ``u_merger.u_groups.g_group[12].acc_q[24]$_DFF_P_``
   * - func
     - fast_1p32V_m40C
     - setup
     - +2.961
     - clk
     - ``m_axis_tready``
     - ``u_merger.u_queue.g_entry[1].u_gate.u_cell``
   * - func
     - slow_1p08V_125C
     - hold
     - +0.238
     - clk
     - ``gen_column[0].u_scanner.u_queue.slot_valid[5]$_DFFE_PP0P_``
     - ``gen_column[0].u_scanner.u_queue.head_after[2]$_DFF_P_``
   * - func
     - slow_1p08V_125C
     - setup
     - +0.092
     - clk
     - ``u_merger.g_input[3].u_input.head[7]$_DFF_P_``
     - ``u_merger.op_select[7]$_DFFE_PP0P_``
   * - func
     - typ_1p20V_25C
     - hold
     - +0.154
     - clk
     - ``gen_column[0].u_scanner.u_decode.index[5]$_DFFE_PP0P_``
     - ``gen_column[0].u_scanner.u_queue.g_record[2].after_q[1]$_DFF_P_``
   * - func
     - typ_1p20V_25C
     - setup
     - +2.214
     - clk
     - ``m_axis_tready``
     - ``u_merger.u_queue.g_entry[1].u_gate.u_cell``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.070
     - clk
     - ``u_merger.u_groups.g_group[11].acc_q[24]$_DFF_P_``
     - ``u_merger.u_groups.g_group[12].acc_q[24]$_DFF_P_``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +4.828
     - path
     - ``rst_n``
     - ``gen_column[2].u_writer.wr_en$_DFF_PP0_``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.238
     - clk
     - ``gen_column[0].u_scanner.u_queue.slot_valid[5]$_DFFE_PP0P_``
     - ``gen_column[0].u_scanner.u_queue.head_after[2]$_DFF_P_``
   * - shift
     - slow_1p08V_125C
     - setup
     - +0.055
     - path
     - ``rst_n``
     - ``gen_column[2].u_writer.wr_en$_DFF_PP0_``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.154
     - clk
     - ``gen_column[0].u_scanner.u_decode.index[5]$_DFFE_PP0P_``
     - ``gen_column[0].u_scanner.u_queue.g_record[2].after_q[1]$_DFF_P_``
   * - shift
     - typ_1p20V_25C
     - setup
     - +3.125
     - path
     - ``rst_n``
     - ``gen_column[2].u_writer.wr_en$_DFF_PP0_``

Final revision::

    PASS  frozen       3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc, lvs, routing, ir, electrical
    OPEN  bench        15 of 16 items passed
            fail run/test=latency,interior: ... interior latency bound missed in 3 cases
    OPEN  coverage, mutants, gatesim
    figures: bench_cycles_per_trigger=263 bench_record_latency_cycles=8 synth_cells=186355
      power_mw=129.28 setup_slack_ns=0.130219 hold_slack_ns=0.073502 ir_drop_pct=0.372
    SIGNOFF OPEN hmm_final (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
      not applicable: rebuilt, levels, faults, record

The final revision passes the same 25 checks as the base and the frozen check (outline, pins and pin
order against the base layout). Setup at slow is +0.130 ns and hold at fast +0.074 ns; IR drop is 0.37%
on VDD and 0.29% on VSS at 129.3 mW. The run took 4,854 s.

Own checks of the final revision, each with its fault case::

    XCHECK PASS 1200 cycles, no unknown control output
    FAIL utilization: 1 faults, such as 58.37%                               (listed miss)
    PASS keep-out, pins, macros, scan (8 chains hold all 30546 flops), layers
    FAIL keep-out, pins, macros, scan                                        (planted faults, 4 of 4)
    PASS signal-layers: 249393 routed nets on Metal5 and below
    FAIL signal-layers, keep-out, topmetal2                                  (planted faults, 3 of 3)
    SCAN SHIFT PASS: 8 chains, 30554 bits checked
    SCAN SHIFT FAIL: 2153 of 30554 bits wrong                                (two chain-0 links swapped)
    PASS pins: 1436 pins with the same layer, shape and place
    PASS macros: 16 memories in the same place and orientation
    PASS straps: 53104 Metal5 and TopMetal1 supply shapes and vias unchanged
    FAIL pins: 1 faults, such as {m_axis_tvalid differs}                     (planted pin move)
    FAIL macros: 1 faults, such as {gen_column\[0\].u_bank.u_ram_hi differs}  (planted memory move)

``make signoff`` therefore exits with an error, on the final revision's utilization alone, which is the
listed miss of run 13.

Worst paths of the final revision:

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
     - +0.073
     - clk
     - ``gen_column[2].u_scanner.u_queue.head_first[17]$_DFF_P_``
     - ``gen_column[2].u_scanner.u_queue.g_record[4].first_q[9]$_DFF_P_``
   * - func
     - fast_1p32V_m40C
     - setup
     - +2.848
     - clk
     - ``m_axis_tready``
     - ``u_merger.u_queue.g_entry[1].u_gate.u_cell``
   * - func
     - slow_1p08V_125C
     - hold
     - +0.273
     - clk
     - ``gen_column[1].u_scanner.u_table.g_hull[5].cur_low_q[4]$_DFFE_PP_``
     - ``gen_column[1].u_scanner.u_table.g_hull[3].cur_low_q[4]$_DFFE_PP_``
   * - func
     - slow_1p08V_125C
     - setup
     - +0.130
     - clk
     - ``u_merger.east_latched_entry[8]$_DFFE_PP0P_``
     - ``u_merger.current_boundary[6]$_DFFE_PP0P_``
   * - func
     - typ_1p20V_25C
     - hold
     - +0.155
     - clk
     - ``gen_column[2].u_scanner.u_queue.g_record[3].charge_q[17]$_DFF_P_``
     - ``gen_column[2].u_scanner.u_queue.g_record[4].charge_q[16]$_DFF_P_``
   * - func
     - typ_1p20V_25C
     - setup
     - +2.000
     - clk
     - ``m_axis_tready``
     - ``u_merger.u_queue.g_entry[1].u_gate.u_cell``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.073
     - clk
     - ``gen_column[2].u_scanner.u_queue.head_first[17]$_DFF_P_``
     - ``gen_column[2].u_scanner.u_queue.g_record[4].first_q[9]$_DFF_P_``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +5.385
     - path
     - ``rst_n``
     - ``u_merger.waiting[4]$_DFF_PP0_``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.273
     - clk
     - ``gen_column[1].u_scanner.u_table.g_hull[5].cur_low_q[4]$_DFFE_PP_``
     - ``gen_column[1].u_scanner.u_table.g_hull[3].cur_low_q[4]$_DFFE_PP_``
   * - shift
     - slow_1p08V_125C
     - setup
     - +1.468
     - path
     - ``rst_n``
     - ``u_merger.waiting[4]$_DFF_PP0_``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.155
     - clk
     - ``gen_column[2].u_scanner.u_queue.g_record[3].charge_q[17]$_DFF_P_``
     - ``gen_column[2].u_scanner.u_queue.g_record[4].charge_q[16]$_DFF_P_``
   * - shift
     - typ_1p20V_25C
     - setup
     - +3.974
     - path
     - ``rst_n``
     - ``u_merger.waiting[4]$_DFF_PP0_``



Memory of the sign-off
----------------------

A full sign-off of the final revision's layout of run 12 at the default core count was killed by the
kernel for lack of memory (49 GB in all). We measured the summed resident memory of the sign-off process
and its children every 5 s:

============================================ ======= =========== ==================================
run                                          cores   peak        phase of the peak
============================================ ======= =========== ==================================
final revision, run 12 layout                6       42.7 GB     DRC (two tiled deck jobs, Magic)
base revision, run 14 layout, first run      6       37.1 GB     DRC
base revision, run 14 layout, ``make signoff``   6       35.2 GB     LVS and DRC
final revision, run 14 layout, ``make signoff``  6       45.3 GB     DRC
============================================ ======= =========== ==================================

The Makefile pins the sign-off to 6 cores (``SIGNOFF_JOBS``). Every run at that count finished, but the
final revision's peak of 45.3 GB leaves only about 2 GB of the 48 GB, so nothing else should run beside
it. The process itself holds up to 21 GB, and the deck phase adds two tiled DRC jobs and the extractor.

Not run
-------

- The release runs (``make release``): the release bars fail on any open item, and both revisions have
  the interior latency rows of ``signoff/pending`` open.
- Coverage and mutants on this testbench: the sign-off does not start them while a bench run fails. The
  last figures are those of release 1.0 (base, 98.6% lines, 97.1% branches, 26 of 30 and 16 of 20
  mutants) and of run 13 (final, 27 of 30 and 15 of 20).
