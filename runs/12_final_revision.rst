Run 12: final revision in the base floorplan
============================================

The final revision applies ``eco/hmm_final.patch`` (commit ``6f566d1``) to the base RTL of run 11 and is
built by ``make eco REVISION=final`` in the same floorplan scripts, so its outline, pins, memory places
and grid come from the base's settings and are compared with the base layout of run 11 by
``make check-frozen``. Synthesis gave 177,108 cells (30,282 registers), 21% more than the base.

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 11
     - final, run 12
   * - cells in synthesis
     - 146,178
     - 177,108
   * - utilization at placement
     - 49.70%
     - 59.52% (target 51 to 53%, not met)
   * - global-route overflow after the tree (tracks)
     - 29,988
     - 16,649
   * - detailed-route violations
     - 0
     - 0
   * - setup and hold WNS after ECO
     - +0.094, +0.097 ns
     - +0.080, +0.099 ns
   * - table and accumulator loop, routed, slow
     - +1.50, +3.18 ns
     - +1.49, +3.05 ns
   * - clock insertion at slow (cells, mean, late, skew)
     - 25,239, 3.765, 3.829, 0.129
     - 30,102, 3.628, 3.695, 0.130
   * - memory clock advance, slow and fast
     - 0.929 to 1.038, 0.427 to 0.496 ns
     - 0.925 to 1.005, 0.416 to 0.491 ns

Own checks on this layout, each with its fault case::

    PASS pins: 1436 pins with the same layer, shape and place
    PASS macros: 16 memories in the same place and orientation
    PASS straps: 53104 Metal5 and TopMetal1 supply shapes and vias unchanged
    FAIL pins: 1 faults, such as {m_axis_tvalid differs}                        (planted pin move)
    FAIL macros: 1 faults, such as {gen_column\[0\].u_bank.u_ram_hi differs}   (planted memory move)
    FAIL utilization: 1 faults, such as 59.52%
    PASS scan: 8 chains hold all 30282 flops
    SCAN SHIFT PASS: 8 chains, 30290 bits checked
    SCAN SHIFT FAIL: 2133 of 30290 bits wrong                                   (two chain-0 links swapped)
    PASS signal-layers: 237891 routed nets on Metal5 and below
    XCHECK PASS 1200 cycles, no unknown control output

The power feed points of this layout equal the base's (``make power-sources`` compares them).

The utilization misses its target because the seed logic is 21% of the base's cells, not the 8% that
the requirement estimated: the seeds add 4,991 registers (an 11-bit seed per run in each run queue, a
16-bit seed per table entry, the report tree, 19 bits per merger group and two copies of the sixteen
thresholds). The placement closed timing and routed without a violation at that density.

A first run of this revision's layout (from commit ``69db8be``) was lost when an own-check target, started
while the repository was updated under it, rebuilt the floorplan. Its figures matched those above.

The full sign-off of this layout (``signoff run signoff/hmm_final.toml``, from commit ``6f566d1``) had
passed lock, design, size, structure, bench (16 runs), antenna, grid, equiv, macros, coverage, frozen,
crossings, rtl, placement, lvs, drc, electrical, parasitics, slack (39 of 39), corners, power, gatesim and
ir, and had failed mutants (25 of 30 caught against 26), when this record was written; its routing and
constraint checks had not finished, so it gives no verdict here. A first start of that run was killed by the kernel for memory while the
base's release run was in its LVS step. On the testbench of that commit the mutants check of the
function checks caught 25 of 30 (bar 26); two seed mutants survived and are caught by the seed cases of
commit ``858405c``, on which lock, design, bench, coverage and mutants pass (``make function
REVISION=final``).
