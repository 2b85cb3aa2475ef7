Run 21: row-31 send rules, scan enable timed in shift, final revision sign-off
==============================================================================

Three of the latency forms over 8 cycles came from groups that waited for a decision they did not
need:

- A lone pixel on a boundary column beside a diagonal pair on the next boundary was marked at its take,
  because the far side's row end was not yet at its head. Its mark was released at the next map step,
  which was also the cycle of its own accumulate, so the group went to the finishing list and was read
  out again. A marked group whose far sides close in its accumulate cycle is now sent with that sum.
- A row-31 pick whose root placed a bank-edge owner waited for row end 31, even where every far side
  of that owner was already known. It is now sent with its accumulate once every far side of its
  row-31 owners is placed or has closed in row 31 (its row-30 owner taken, or its bank at row end 31
  without an owner there), since such a side takes no new owner.
- The same rule shortens two roots of banks 2 and 5 in one row end by a cycle.

A fourth change took a row-31 chain with a pick that folds groups. It met 8 cycles for the root that
folds the group of its column-0 owner, but it put the compare of the chain's outer groups with the pick's
records in front of the gather into the operand. Synthesis estimated the merger's gather 0.2 to 0.5 ns
later at ideal clocks (operand 1.95 ns short against 1.41 ns), on the path that missed the clock after
routing in run 17, so ``6e4e2d7`` took it out again. Commits ``cd7142e`` to ``6e4e2d7`` hold the merger
changes, ``f3d59ad`` the bench cases that fail when a row-31 pick is sent before a far side is known.

The shift constraints now time ``scan_en`` against ``clk`` with the 0 to 16 ns window of the locked
limits. The tester runs both clocks in phase in ``shift``, so the paths from ``scan_en`` to the ``pclk``
flops are ordinary timed paths. The functional crossings keep their 8 ns bound and no hold check, now
set from the registers of each clock so that they leave out the paths from the port. The resets in
``shift`` reach the flops past their synchronizers and are listed as crossings of their own
(``a5cae38``).

The final revision's sign-off on the layout of run 20b showed that the ECO's own timing view is
optimistic: setup +0.053 ns after the ECO became -0.021 ns in sign-off. Over runs 19, 20 and 20b the
sign-off's extraction timed the routed layouts 0.04 to 0.07 ns slower than the ECO's. An ECO round
now follows while setup is short of the ECO's 0.1 ns margin, not only while an endpoint fails.

Bench
-----

Quick build of the simulator, each case a trigger alone with the output free, both revisions alike:

.. list-table::
   :header-rows: 1

   * - latency form (cycles after the closing read)
     - run 20
     - run 21
   * - lone boundary pixel beside a diagonal pair (banks 0, 2, 4; rows 1, 5, 17)
     - 9
     - 7
   * - row-31 run [126, 127] of bank 3 after a merged root closed, with and without column 0 of bank 4
     - 9
     - 8
   * - two row-31 roots in one row end (four groups in bank 2, three in bank 5)
     - 10
     - 9 (not met)
   * - row-31 root that folds the group of its column-0 owner, then a pixel at column 127
     - 9
     - 9 (not met)
   * - row-31 root at bank column 127 joining four groups (banks 1, 3, 6)
     - 9
     - 9 (not met)
   * - row-31 bar over banks 2 and 3, then a root of bank 4 beyond the chain's east edge
     - 10
     - 10 (not met)
   * - row-31 bar over the module with lines on every bank edge
     - 14
     - 14 (not met)

The five forms left need more per cycle than the merger has: four groups and the partial are five
terms against the four that one accumulate adds, a root that meets the chain's group needs a union
cycle before its take, and only the pick folds, one head per cycle. They stay in the run
``repair_latency``, which fails (19 cases before, 8 now) and is listed. Every other run passes in both
revisions, and seeds 5, 7, 11 and 13 of the workload, merger, back-pressure and table runs pass too.

Nineteen directed cases were added for the mutants that the scratch function run of run 20 left alive
(``fb6b135``, ``a28546c``, ``4905ba9``). Each was seen to fail on a copy of the RTL with the mutant
planted by hand and to pass on the clean RTL:

.. list-table::
   :header-rows: 1

   * - mutant (run 20 draw)
     - result
   * - merged-entry lookup, record 3 of bank 1 (whole design)
     - caught, ``row 31 run [30,97] of bank 1 joins two of four entries with records``
   * - last-close term of bank 5 entry 1 (whole design)
     - caught, ``row 31 new owner of bank 5 column 0 reported behind an earlier entry``
   * - bit 1 of the row-end wait counter (control)
     - caught in banks 0 to 5 (banks 6 and 7 already were)
   * - placed-owner term of the linked reference (control)
     - caught for every boundary
   * - merged-carried term of bank 1 entry 7 (control)
     - caught, ``row 31 run [40,50] of bank 1 merges entry 7, which holds a record``
   * - east owner write of a chain taken with the pick (whole design)
     - not caught: it shows only in a form that misses the latency bound
   * - cover bit of bank 4 entry 7 (whole design)
     - not caught: it needs the decode two rows ahead of the table, which holds the scan
   * - spare-group take, hull write, lowest-member term (control)
     - cannot show at the ports (reasons in the commit messages)

The mutants are drawn from the RTL, and the RTL changed after this draw, so sign-off's own count on
these sources is not known. It cannot judge mutants or coverage while ``repair_latency`` fails.

Layout
------

Both revisions were laid out from ``94d2990`` (4 flow threads each, the final revision's clock stage
once more after it was stopped for memory), and the ECO was run again with the constraints of
``a5cae38`` and the ECO rounds of ``66fef5e``.

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 20b
     - base, run 21
     - final, run 20b
     - final, run 21
   * - cells in synthesis (synthesis report)
     - 186,652
     - 186,642
     - 214,682
     - 214,570
   * - synthesis estimate of the clock before the tree
     - 0.51 ns short
     - 0.68 ns short
     - 0.56 ns short
     - 0.56 ns short
   * - global-route overflow (tracks)
     - 26,909
     - 8,489
     - 52,127
     - 31,957
   * - setup and hold WNS after the ECO (flow)
     - +0.083, +0.094 ns
     - +0.102, +0.095 ns
     - +0.053, +0.076 ns
     - +0.079, +0.097 ns (four rounds)
   * - detailed routing violations
     - 0
     - 0
     - 0
     - 0
   * - table and accumulator loop, routed, slow (``make loops``)
     - +1.52, +3.19 ns
     - +1.52, +3.30 ns
     - +1.51, +3.22 ns
     - +1.53, +3.33 ns

The ECO with the new shift constraints gave the base the same figures as with the old ones, so the
timed ``scan_en`` tree needed no repair there.

Sign-off of the final revision
------------------------------

``make signoff-revision REVISION=final`` on the layout of run 20b (sources of ``5e56ee7``, constraints
of ``115c0f6``), 3 cores, beside the layouts above, the landing's dry run and a timing run of the new constraints
(the machine reached 47.9 GB of its 48 GB once, when the final revision's clock stage was killed)::

    PASS  structure    7 of 7 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 1083 s
    PASS  frozen       3 of 3 items passed, 1927 s
    PASS  lvs          10 of 10 items passed, 6373 s
    OPEN  bench        15 of 16 items passed, 7395 s
    PASS  crossings    7 of 7 items passed, 7446 s
    PASS  drc          3 of 3 items passed, 10049 s
    OPEN  coverage     1 of 2 items passed, 10049 s
    FAIL  antenna      0 of 1 items passed, 11190 s
            fail nets: 1 nets break an antenna rule: net92747 on Metal2 at
            gen_column[2].u_bank.u_ram_hi/A_ADDR[2] (ratio 281.28, at most 200.00)
    OPEN  mutants      0 of 1 items passed, 11221 s
    PASS  macros       7 of 7 items passed, 11225 s
    OPEN  gatesim      22 of 24 items passed, 12229 s
    FAIL  electrical   17 of 19 items passed, 12781 s
            fail slew/func/slow_1p08V_125C: 12 pins over; worst input36803/A 2.902 ns (at most 2.507)
    FAIL  slack        38 of 39 items passed, 12791 s
            fail setup/func/slow_1p08V_125C: -0.020689 ns (at least 0), u_merger.record_entry[5] to
            u_merger.g_input[7].u_input.count[1]; 3 of 63937 endpoints miss, by 0.04003 ns in all
    PASS  ir           2 of 2 items passed, 13578 s

The run was stopped unfinished for the landing after about 19,400 s, with the routing check and the
clock and constraint audit (clocks, sdc, constrained, exceptions) still running, so it has no verdict
and recorded no figures. The audit of ``func`` at slow alone took about 5,800 s, and that of ``shift``
had just begun. Design, size, placement, grid, RTL comparison, power, parasitics and corners
pass as well. The run was made in a folder beside the checkout, where the lock has no copy to compare
with (lock N/A). The bench, coverage, mutant and gate-level items are open on the listed run
``repair_latency`` alone. Hold at fast is +0.075 ns, IR drop 0.30% on VDD and 0.21% on VSS at
131 mW.

The antenna miss is one Metal2 net into a memory address pin (ratio 281 against 200) that the flow's
own antenna check passed. On the final revision's layout of run 21 the sign-off's antenna and electrical
checks alone pass (``signoff run signoff/hmm_final.toml --only antenna,electrical``, 2,119 s), and the
timing reports of that run (``tclsh scripts/worst_paths.tcl``) give setup +0.098 ns at slow and hold
+0.070 ns at fast in ``func``, and +0.025 ns in ``shift`` on the bound from ``rst_n``, against +0.079
and +0.097 ns in the flow after the ECO. That run has no slack verdict of its own. The slew misses are the input pins of port buffers on the north links:
1,208 of the 1,310 inputs have their buffer more than 500 um from the pin (2 mm for the worst), so
the port drives the whole wire, and the sign-off's extraction gives 2.53 to 2.90 ns there against
2.507 ns. Run 21 places them the same way (1,212 of 1,310 on the base), and its worst input slew is
2.239 ns in the final revision. Placing the port buffers at their pins would remove the margin
question.

Sign-off checks of the final revision on its layout of run 21
-------------------------------------------------------------

The layout of run 21 (sources of ``94d2990``, ECO of ``66fef5e``) was judged by two runs of the
sign-off command with check lists of their own, at the head ``022f256`` (later commits change documents
only), side by side, 5 and 3 cores::

    signoff run signoff/hmm_final.toml --only clocks,sdc,constrained,exceptions,corners,parasitics,slack,electrical -j 5
    signoff run signoff/hmm_final.toml --only drc,lvs,placement,macros,grid,frozen,ir,power,structure,crossings,equiv,rtl,antenna,size,design -j 3

Their verdicts are SIGNOFF PARTIAL by rule, since each leaves checks out. Results:

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 245 s
    PASS  placement    3 of 3 items passed, 434 s
    PASS  antenna      1 of 1 items passed, 554 s
    PASS  equiv        6 of 6 items passed, 853 s
    PASS  grid         7 of 7 items passed, 1026 s
    PASS  macros       7 of 7 items passed, 1168 s
    PASS  crossings    10 of 10 items passed, 1171 s
    PASS  frozen       3 of 3 items passed, 1560 s
    PASS  lvs          10 of 10 items passed, 6399 s
    PASS  power        4 of 4 items passed, 6862 s
    PASS  drc          3 of 3 items passed, 8162 s
    PASS  ir           2 of 2 items passed, 8428 s
    PASS  rtl          7 of 7 items passed, 8656 s
    SIGNOFF PARTIAL hmm_final (not signed off): 15 passed

    PASS  electrical   19 of 19 items passed, 2357 s
    PASS  parasitics   3 of 3 items passed, 2364 s
    PASS  corners      12 of 12 items passed, 2370 s
    PASS  slack        39 of 39 items passed, 2371 s
    PASS  exceptions   3 of 3 items passed, 8837 s
    PASS  constrained  19 of 19 items passed, 8837 s
    PASS  clocks       16 of 16 items passed, 8838 s
    PASS  sdc          23 of 23 items passed, 8840 s
    SIGNOFF PARTIAL hmm_final (not signed off): 8 passed

All 23 checks that were run pass. Power is 127.9 mW on the workload (clock 38.1 mW, memories 37.6 mW),
static IR drop 0.259% on VDD and 0.239% on VSS, both worst near ``clk_column_west``. DRC ran with the
kit's extra rules and the density rules off, as for every layout of this die. The clock and constraint
audit of ``func`` and ``shift`` at slow took about 5,300 s each, run side by side.

Setup is +0.098 ns at slow in ``func`` (``u_merger.g_input[6].u_input.count[1]`` to the second
clock gate of input 3) and +0.025 ns in ``shift`` on the 8 ns bound from ``rst_n``; hold is +0.070 ns
at fast. The worst slew is 2.239 ns against 2.507 ns (a rebuffer input), the worst load 284 fF against
300 fF. The three faults that the run on the layout of run 20b found beyond the listed items (setup
-0.021 ns, one antenna net, 12 input slews) are not present on this layout.

Not judged on this layout: routing (the router's own check reports no violation after detailed
routing), bench, coverage, mutants and gate-level runs (open on the listed run ``repair_latency``, as on
run 20b), and the project checks goals and record, which a whole run makes. The runs were made in a
folder beside the checkout, where the lock has no copy to compare with.

Not run
-------

No sign-off run on the base's layout of run 21. The timing part of the sign-off with the new shift
constraints on the routed base of run 20b passed crossings (9 of 9) and slack (39 of 39) and was
stopped for memory before its clock and constraint checks ended. The early sign-off of the landing's
dry run passes with them.
