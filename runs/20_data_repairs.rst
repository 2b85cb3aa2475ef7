Run 20: data, hold and configuration repairs
============================================

New directed cases found faults that the bench of run 19 did not reach. Four lost or corrupted data:

- A scanner that had fallen behind stopped its decode under the merger's hold. The merger waited for
  that scanner's row end, or for the output queue to drain before it, so the hold never fell. Beyond
  the table bound (60 single pixels in one bank row) and in a map of 140 clusters whose records exceed
  the output's capacity, the block sent nothing more. The decode of a scanner behind the paced index,
  or past its last read, now goes on under the hold.
- A run folded into the entry whose early report was taken in the same cycle was lost, since the
  allocation looked only at the registered early flags. That entry now counts as early, and the run
  starts a new cluster there, which leaves as a record of its own.
- In row 31 a reported root frees its entry while its merged entries kept their reach until the row
  end, so a later row-31 run placed in that entry counted them as members and named a boundary record
  already taken. The merged entries now lose their reach one cycle after their root's report.
- The second accumulate path read its group on the drop port, which a fold uses too, so both sums were
  the OR of two groups. The second path now reads on the third read path.

Two broke the interface: a cleared ``links_enable`` was taken only at the half switch, which can wait
long after the trigger's completion, and a configuration write never waited, so writes behind an
unacknowledged transfer merged. The link hold now takes ``links_enable`` in the first cycle of the
completion, and a CTRL or THRESHOLD write waits while a transfer to the core is unacknowledged.

The merger raised the hold with 2 free places of its 16, while the third rate condition lets 16
records wait. It now raises it with a full queue, or with 2 free places while ``m_axis_tready`` is
low. Of the latency forms over 8 cycles, a row-31 chain beyond which only the pick's group lies is now
summed into the pick's accumulate, and a pick whose records name exactly three groups folds the third on
the third read path. A marked group may also leave at the map step of a row end with a pending boundary.

The hand-off abstract obstructed TopMetal2 and the keep-out on every layer, because the floorplan put
an obstruction on every routing layer and the writer covers the whole block on each layer that holds
one. The keep-out is now obstructed on Metal1 to TopMetal1 only, the hand-off session drops those
obstructions before the abstract is written and cuts the signal layers' cover back around the
keep-out, and ``make check-lef`` reads the result.

The shift constraints held ``scan_en`` by case analysis, so its tree was timed in no mode. A trial
(commit ``120f371``) timed it in ``shift`` against both clocks with the 0 to 16 ns window and false
paths across the clocks. Slack passed (39 of 39 on a trial layout), but the early sign-off failed: the
two false paths match no path, and the scan enables of each clock's flops, launched against the other
clock, keep no crossing bound. One window cannot be timed against both clocks within the 8 ns crossing
bound, and the modes are fixed, so ``115c0f6`` returns to the case analysis under one written tester
rule: ``scan_en``, ``rst_n`` and ``presetn`` stay high in ``shift`` and change only with both clocks
stopped. The layouts below were made with the trial's constraints (see Sign-off).

Commits ``b32cefe`` to ``5e56ee7`` hold the design changes. The layouts are those of ``5e56ee7``.

Bench
-----

All runs in the simulator's quick build, each case a trigger alone with the output free:

.. list-table::
   :header-rows: 1

   * - case
     - run 19
     - run 20
   * - 60 single pixels in one bank row, then two empty triggers
     - no record, no trailer
     - 8 records (60 pixels), 3 trailers
   * - 140 clusters closing in rows 6 to 19
     - 138 records, no trailer
     - 140 records, trailer
   * - run folded beside an early report
     - 8 records, 8 of 10 pixels
     - 9 records, 10 pixels, charge 54
   * - row-31 run in the entry of a reported root
     - split record, one overflow run
     - one record, no overflow
   * - second accumulate path beside a fold
     - wrong box and sums
     - right
   * - links_enable cleared with both halves full
     - third trigger never sent
     - sent, links held after it
   * - links_enable cleared during a fill
     - links ready until a half frees
     - held 6 cycles after the completion
   * - CTRL written 0, 1, 0, 1 back to back
     - 0 wait states, values merged
     - 0, 2, 4, 4 wait states, every value taken
   * - 40 triggers at the third rate condition (cycles per trigger)
     - 272, scan held 10 cycles per trigger
     - 262, never held
   * - lone boundary pixel beside a pending pair boundary (cycles)
     - 10
     - 9 (not met)
   * - row-31 root placing a new edge beside a direct partial
     - 9
     - 8
   * - row-31 root at bank column 127 joining three groups, four groups
     - 9, 9
     - 8, 9 (not met)
   * - two such roots in one row end; row-31 bar naming every boundary group
     - 11, 14
     - 10, 14 (not met)
   * - workload, boundary rate (four forms), merger stream
     - 262; 263, 263, 262, 263; 263
     - unchanged

Every other bench run passes in both revisions. The cases over 8 cycles form the bench run
``repair_latency``, which fails and is listed.

Layout
------

Both revisions were laid out from ``5e56ee7`` in clean checkouts with 6 flow threads each. A trial of
the base without the last two merger changes (same flow) gave +0.102/+0.093 ns after the ECO and loops
of +1.51/+2.92 ns, so those changes cost no slack.

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 19
     - base, run 20
     - final, run 19
     - final, run 20
   * - cells in synthesis (synthesis report)
     - 184,247
     - 186,652
     - 215,024
     - 214,682
   * - synthesis estimate of the clock before the tree
     - 0.41 ns short
     - 0.51 ns short
     - 0.77 ns short
     - 0.56 ns short
   * - utilization at placement (floorplan check)
     - 55.02%
     - 55.62%
     - 63.78%
     - 64.28%
   * - global-route overflow (tracks)
     - 8,218
     - 26,650
     - 24,818
     - 52,667
   * - setup at global route (flow)
     - +0.197 ns
     - +0.214 ns
     - +0.221 ns
     - -0.111 ns
   * - setup and hold WNS after the ECO (flow)
     - +0.101, +0.088 ns
     - +0.096, +0.096 ns
     - +0.083, +0.098 ns
     - +0.090, +0.074 ns
   * - detailed routing violations
     - 0
     - 0
     - 0
     - 0
   * - table and accumulator loop, routed, slow (``make loops``)
     - +1.53, +3.37 ns
     - +1.55, +3.28 ns
     - +1.54, +3.16 ns
     - +1.53, +3.20 ns
   * - clock insertion of ``clk`` at slow (min, mean, max, skew)
     - 3.635, 3.840, 3.991, 0.356
     - 3.250, 3.402, 3.547, 0.297
     - 3.607, 3.737, 3.894, 0.286
     - 3.536, 3.685, 3.913, 0.377
   * - memory clock advance, slow and fast (least)
     - 0.949, 0.324 ns
     - 0.924, 0.333 ns
     - 0.956, 0.335 ns
     - 0.923, 0.322 ns

The overflow tripled in the base and doubled in the final revision for about 2,400 more cells in the
base and none in the final. Both detailed routes end clean, and figures of this kind have varied by a
factor of four between similar netlists before (run 08), so no floorplan change was made for it.

Own checks on these layouts: the floorplan check passes in both with the listed utilization, and shows
the keep-out obstructed on Metal1 to TopMetal1 and free on TopMetal2. ``make check-lef`` passes on both
abstracts (10 rectangles on Metal1 to Metal5, none in the corner) and its fault case fails as it must.
An abstract written as in run 19 (a trial layout of the run-19 sources with the old hand-off) fails it,
with covers on TopMetal1 and TopMetal2 and seven rectangles over the keep-out.
The final revision's frozen check passes: 1,436 pins, 16 memories and 53,104 supply shapes as the base's.

Sign-off
--------

Run 20 is the pair of layouts above, whose ECO read the trial's shift constraints. The base went
through ``make signoff-revision REVISION=base`` on 6 cores, beside the final revision's layout, a
scratch function run and the landing's dry run::

    PASS  structure    7 of 7 items passed, 237 s
    FAIL  bench        15 of 17 items passed, 489 s
            fail run/test=repair_latency: checks failed in 16 cases
            fail pending/test=repair_latency: nothing fails under the pending row hmm*:bench:test=repair_latency
    ERROR coverage     1 of 2 items passed, 564 s
    PASS  equiv        6 of 6 items passed, 2271 s
    FAIL  crossings    7 of 8 items passed, 3517 s
            fail unlisted/shift: 5726 crossings with no [[crossing]] entry: presetn to u_apb_reset.stages[1],
            rst_n to u_sequencer.trigger[6]
    PASS  slack        39 of 39 items passed, 3982 s
    PASS  lvs          10 of 10 items passed, 4253 s
    PASS  drc          3 of 3 items passed, 5067 s
    OPEN  mutants      0 of 1 items passed, 5144 s
    OPEN  gatesim      22 of 24 items passed, 5587 s
    PASS  ir           2 of 2 items passed, 6155 s
    PASS  clocks       16 of 16 items passed, 10396 s
    FAIL  constrained  18 of 19 items passed, 10396 s
            fail crossings/shift: clk to pclk: no bound on the paths to u_apb.apb_prdata[0]$_DFF_P_/SCE and
            52 more; pclk to clk: no bound on the paths to gen_column[0].u_bank.rd_data_q[0]$_DFF_P_/SCE ...
    PASS  sdc          23 of 23 items passed, 10399 s

The run was stopped unfinished after 10,400 s, with the exceptions, routing,
goal and record checks still running, so it has no verdict and recorded no figures (``runs/signoff.csv``
still holds those of run 19). IR drop is 0.29% on VDD and 0.23% on VSS at 138 mW. Worst paths
(``tclsh scripts/worst_paths.tcl``): setup +0.051 ns at slow (``u_merger.g_input[7].u_input.count[0]`` to
``u_merger.op_select[27]``), hold +0.068 ns at fast (the merger's output queue).
The failures come from the run's own configuration, not from the layout: the bench's pending row named
the item without its ``run/`` prefix, the coverage row was added after coverage had been judged, and the
trial's shift constraints left ``scan_en`` free, so the resets became unlisted crossings in ``shift``.
``6ca8b6d`` corrects the row, and ``115c0f6`` restores the case analysis.

Run 20b rebuilt the base from the same sources with the constraints of ``115c0f6``, in another folder with
6 flow threads. Placement came out identical, but the clock tree's repairs differed, and so does
everything after them: setup at global route -0.213 ns (run 20: +0.214 ns), overflow 26,909, no routing
violation, +0.083/+0.094 ns after the ECO, loops +1.52/+3.19 ns, clock insertion 3.224 to 3.683 ns at
slow (skew 0.459 ns) and 1.317 to 1.475 ns at fast, memory clock advance 0.949 and 0.342 ns at least.
The layouts are therefore not repeatable bit for bit from one folder to another. The timing part of the
sign-off on this layout (``signoff run signoff/hmm.toml --only structure,crossings,slack,clocks,electrical,
sdc,constrained,exceptions,corners,parasitics``, 5 cores)::

    PASS  structure    7 of 7 items passed, 123 s
    PASS  crossings    6 of 6 items passed, 250 s
    PASS  parasitics   3 of 3 items passed, 1430 s
    PASS  electrical   19 of 19 items passed, 1430 s
    PASS  corners      12 of 12 items passed, 1435 s
    PASS  slack        39 of 39 items passed, 1436 s

It was stopped after about 4,400 s with the clock and constraint checks (clocks, sdc, constrained,
exceptions) still running. Worst paths: setup +0.046 ns at slow (an input buffer of the merger to its
first clock gate), hold +0.069 ns at fast. The constraints of ``115c0f6`` are those with which the early
sign-off of the landing's dry run passes.
The final revision was rebuilt the same way: +0.053/+0.076 ns after the ECO, overflow 52,127, no
routing violation, loops +1.51/+3.22 ns, clock insertion 3.534 to 3.862 ns at slow and 1.424 to 1.589 ns
at fast, chains of 4,493 or 4,494 flops and 180 in chain 7; its frozen and abstract checks pass, and it
had no sign-off run.

DRC, LVS, antenna, routing, IR and the gate-level runs were not run on the layouts of run 20b. The own
checks on it pass: floorplan (55.62%, listed), abstract (``make check-lef`` and its fault case), scan
chains (3,855 or 3,856 flops in chains 0 to 6, 52 in chain 7).

A scratch function run of the same sources with the run ``repair_latency`` left out of a copy of the
design description (``--only bench,coverage,mutants``, 3 cores, 2,597 s) gives coverage of 98.99% of
lines and 98.03% of branches and catches 24 of 30 mutants of the whole design and 14 of 20 control
mutants. It is not a committed configuration and is not a sign-off figure.

The landing's dry run of ``.ci/run`` at ``743de7b`` (fresh clone, empty HOME) ended with 11 passed, 0
failed. The function step ends with coverage and mutants open and the bench's failing run listed.
