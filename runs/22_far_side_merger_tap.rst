Run 22: far-side send rules, merger clock tap, new layouts and sign-off
========================================================================

Two kinds of boundary group left one or two cycles after their bound, in forms that random maps
within the table bound meet often:

- A group whose far side became known a cycle or more after its accumulate was marked, then freed
  only while no linked head waited, then held the engine for a finishing cycle before a separate emit
  read sent it. A lone pixel at bank column 127 beside a diagonal pair on the next boundary, with one
  more pixel at column 127 of another bank, left at 10 cycles against a bound of 9. A lone pixel at
  bank column 0 with a pair on its east boundary and a pixel of the bank to the west, and a lone pixel at
  column 127 above four pixels of the next bank, left at 9 against 8.
- A group whose owner was placed in row 31 waited for the decision of row end 31, even once its far
  side was placed. Row-31 pixels at column 127 of two neighbouring banks left at 9 and 10 against 8
  and 9, three of them at 10, 11 and 12 against 8, 9 and 10.

The merger now sends a group with its accumulate whenever its far sides are known in that cycle,
whatever the other heads do. Any other freed group gets an emit read of its own in the next cycle in
which the engine takes no head, with no finishing cycle. A group still marked after its accumulate is
read once more in the next idle cycle and sent if it is freed or its row end is decided then. An owner
placed in row 31 stops reaching its group once its far side is placed or closed, and with no linked
head waiting, a direct head whose far sides are known is taken first. Commit ``979dfe3`` holds the
merger change, ``b814fd4`` the final revision's patch.

The bench now holds every record to 8 cycles after its closing read plus one cycle for each later edge
at which ``m_axis_tvalid`` is high for an earlier word, the allowance of the interface's Output timing,
and it measures the records that rise right behind a word taken at the same edge (``d88e2a6``). The
test ``far_side_latency`` holds 55 cases of these forms on every boundary and in rows 2, 3, 9, 10, 28
and 31 (``991a8e8``). The locked limits allow 12 bench runs, so it runs with ``latency,interior``
(``1d4e867``).

======================================================================  ======  ======
form (figures of the worst record: rise after the closing read, bound)  before  after
======================================================================  ======  ======
lone pixel at column 127, pair, pixel at bank (c + 3) mod 7             10, 9   7, 8
the same, pixel in the bank to the west                                 11, 9   9, 9
lone pixel at bank column 0, pair east, pixel of the west bank          9, 8    8, 8
lone pixel at column 127 above four pixels of the next bank             9, 8    8, 8
row-31 pixels at column 127 of two neighbouring banks                   10, 9   9, 9
the same, three banks                                                   12, 10  10, 10
======================================================================  ======  ======

Every case gives the same figures in both revisions, and every other bench run keeps its status and
figures: all pass but ``repair_latency``, which fails on the same eight cases as before. The allowance
changes one listed figure: of two row-31 roots in one row end, the second record is now measured,
at 10 cycles against a bound of 9. Synthesis puts the base at 185,664 cells (186,642 before) and the
final revision at 217,777 (214,570), 210,000 of them without buffers and ties against the sign-off's
211,500. The estimate at ideal clocks is 0.56 ns short in the base and 0.60 ns short in the final
revision, both on scanner paths.

ECO margin and merger clock tap
-------------------------------

The sign-off run of the base's layout of run 21, made after that run's record was written, timed
setup at -0.021 ns on 3 of 54,765 endpoints (``u_merger.g_input[2].u_input.count[0]`` to
``u_queue.g_entry[15].entry_q[34]``), where the ECO had +0.102 ns. Its 23 other checks that ended passed,
among them DRC, LVS, routing, IR (0.368% and 0.343% at 138.9 mW), clocks, sdc, constrained,
exceptions, electrical and hold (+0.079 ns at fast). Its report folder was not kept. The ECO now repairs
setup to a 0.2 ns margin (``9495122``).

With that margin alone, sources of ``f336459``, the final revision's ECO stalled at -0.103 ns on 387
endpoints after four rounds. The worst path, ``u_merger.record_group[168]`` to
``u_merger.mark_linked_group[4]``, was launched through the register tap of channel 2 at 3.593 ns and
captured through that of channel 1 at 3.165 ns. Both taps carry about 1.1 to 1.4 ns of balancing delay
cells, and the 5% derates count every unshared buffer of the two branches. The merger's registers lie
across channels 1 and 2, so most of its paths had this split. They now hang on one tap at their centre,
fed from the nearer channel (``7806453``): 1,473 registers in the base and 1,551 in the final revision.
The same sources gave:

=====================================================  ==============  ===============================
layout                                                   routed WNS      after the ECO
=====================================================  ==============  ===============================
final, ``f336459``, channel taps                         -0.491 ns       -0.103 ns (4 rounds)
final, ``f336459``, merger tap                           -0.750 ns       -0.103 ns (4 rounds)
base, run 22 sources, channel taps                       -0.133 ns       +0.120 ns (4 rounds)
base, run 22 sources, merger tap                         -0.075 ns       +0.202 ns (2 rounds)
final, run 22 sources, channel taps                      -0.166 ns       -0.037 ns (2 rounds, stopped)
final, run 22 sources, merger tap                        -0.424 ns       +0.195 ns (4 rounds)
=====================================================  ==============  ===============================

With the sources of ``f336459`` the merger tap left the worst slack where it was but cut the failing
endpoints from 387 to 141 (TNS -14.3 to -2.3 ns). Its worst endpoint was a clock gate of an input
stage, which stays on the gate tap of its channel.

Tried and not kept
------------------

Two attempts of an earlier layout, whose sources are not in the tree and whose reports were not kept,
are noted for their figures. A fifth accumulate term and a fourth read path into the group store, for
the four-group forms of ``repair_latency``, brought those to 8 cycles in the bench, but the final
revision synthesized to 225,380 cells (217,180 without buffers and ties, over the sign-off's 211,500)
and its ECO ended at -0.192 ns on 704 merger endpoints, while the base met +0.125 ns. Buffers on
every input port placed at the pins after global placement gave the base +0.100 ns after the ECO and
the final revision -0.132 ns (all ports -0.345 ns, a stream output through two inverters to its pin
buffer). Neither is in the sources.

Layout
------

Both revisions were laid out from ``7806453`` with 4 flow threads each, side by side.

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 21
     - base, run 22
     - final, run 21
     - final, run 22
   * - cells in synthesis
     - 186,642
     - 185,664
     - 214,570
     - 217,777
   * - utilization at placement (``make check-floorplan``)
     - 55.57%
     - 55.44%
     - 64.04%
     - 64.68%
   * - global-route overflow (tracks)
     - 8,489
     - 27,846
     - 31,957
     - 29,784
   * - setup and hold WNS after the ECO (flow)
     - +0.102, +0.095 ns
     - +0.202, +0.095 ns
     - +0.079, +0.097 ns
     - +0.195, +0.098 ns
   * - detailed routing violations
     - 0
     - 0
     - 0
     - 0
   * - table and accumulator loop, routed, slow (``make loops``)
     - +1.52, +3.30 ns
     - +1.61, +3.05 ns
     - +1.53, +3.33 ns
     - +1.60, +3.32 ns

The base's overflow rose from 10,643 with the sources of ``f336459`` to 27,846 with the far-side
send rules (about 1,100 more merger cells in synthesis). Detailed routing ends clean in both.

Sign-off of the base
--------------------

``make signoff-revision REVISION=base`` on the layout above, 6 cores, at ``1d4e867`` (later commits
change documents and run records only), in a folder beside the checkout, where the lock has no copy to
compare with (the lock check's N/A line is left out below; the landing's dry run compares the lock)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 157 s
    PASS  antenna      1 of 1 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 534 s
    PASS  placement    3 of 3 items passed, 628 s
    OPEN  bench        15 of 16 items passed, 2081 s
            fail run/test=repair_latency: %Error: hmm_repair_cases.svh:710: Assertion failed in hmm_tb.test_re ...
    PASS  grid         7 of 7 items passed, 2104 s
    OPEN  coverage     1 of 2 items passed, 2638 s
    PASS  electrical   19 of 19 items passed, 2887 s
    PASS  parasitics   3 of 3 items passed, 2890 s
    PASS  corners      12 of 12 items passed, 2893 s
    PASS  slack        39 of 39 items passed, 2894 s
    PASS  macros       7 of 7 items passed, 3044 s
    PASS  crossings    9 of 9 items passed, 3126 s
    PASS  lvs          10 of 10 items passed, 3189 s
    OPEN  mutants      0 of 1 items passed, 3226 s
    PASS  power        4 of 4 items passed, 3570 s
    PASS  drc          3 of 3 items passed, 3709 s
    PASS  rtl          7 of 7 items passed, 3760 s
    OPEN  gatesim      22 of 24 items passed, 3815 s
            fail synth/test=repair_latency: fails from seed1, seed2, seed3, ones: %Error: hmm_repair_cases.svh ...
            fail final/test=repair_latency: fails from seed1, seed2, seed3, ones: %Error: hmm_repair_cases.svh ...
    PASS  ir           2 of 2 items passed, 4628 s
    PASS  exceptions   3 of 3 items passed, 5686 s
    PASS  clocks       16 of 16 items passed, 5687 s
    PASS  constrained  19 of 19 items passed, 5687 s
    PASS  sdc          23 of 23 items passed, 5689 s
    PASS  routing      6 of 6 items passed, 6618 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hmm (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, f

The verdict is SIGNOFF OPEN: every check that failed is on the pending list (the bench run
``repair_latency``, its gate-level runs, and coverage and mutants, which wait on it), and 24 checks
pass. Setup is +0.115 ns at slow in ``func`` (``u_merger.record_entry[31]`` to
``u_merger.m_axis_tdata[28]``), against +0.202 ns in the ECO, and hold +0.069 ns at fast. Power is
137.1 mW on the workload (clock 36.5 mW, memories 49.5 mW), static IR drop 0.394% on VDD (at
``clk_feed_4``) and 0.209% on VSS. The clock latency is 3.39 ns with 0.76 ns of skew over all
registers and 0.105 ns over the port registers of ``clk``. DRC ran with the kit's extra rules and the
density rules off, as for every layout of this die. The run took 6,618 s, against 12,301 s for the
base's run on its layout of run 21.

Sign-off checks of the final revision
-------------------------------------

The machine's 47 GB hold one whole run of the base beside little else, and a whole run of the final
revision has taken more than five hours on 3 cores, so the final revision's layout was judged by runs
with check lists of their own beside the base's run, with ``oom_score_adj`` set so that the kernel
would stop them first. Three of them were stopped that way by the kernel, and their lists were run
again (a third stopped run, of the second list, had passed structure, placement and grid)::

    signoff run signoff/hmm_final.toml --only size,design,slack,electrical,corners,parasitics,antenna,frozen -j 2
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 325 s
    PASS  frozen       3 of 3 items passed, 393 s
    (stopped by the kernel for memory at about 1,400 s, in its timing checks; no verdict)

    signoff run signoff/hmm_final.toml --only drc,lvs,placement,macros,grid,ir,power,structure,crossings,equiv,rtl -j 3
    PASS  structure    7 of 7 items passed, 187 s
    PASS  grid         7 of 7 items passed, 353 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  placement    3 of 3 items passed, 367 s
    (stopped by the kernel for memory at about 400 s; no verdict)

    signoff run signoff/hmm_final.toml --only slack,electrical,corners,parasitics -j 2
    PASS  electrical   19 of 19 items passed, 1273 s
    PASS  parasitics   3 of 3 items passed, 1276 s
    PASS  corners      12 of 12 items passed, 1277 s
    PASS  slack        39 of 39 items passed, 1278 s
    SIGNOFF PARTIAL hmm_final (not signed off): 4 passed; not run: ...

    signoff run signoff/hmm_final.toml --only drc,lvs,ir,power,crossings,macros,rtl,equiv -j 3
    PASS  equiv        6 of 6 items passed, 457 s
    PASS  macros       7 of 7 items passed, 480 s
    PASS  crossings    10 of 10 items passed, 556 s
    PASS  rtl          7 of 7 items passed, 2046 s
    PASS  lvs          10 of 10 items passed, 3067 s
    PASS  power        4 of 4 items passed, 4237 s
    PASS  drc          3 of 3 items passed, 4667 s
    PASS  ir           2 of 2 items passed, 5278 s
    SIGNOFF PARTIAL hmm_final (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim

    signoff run signoff/hmm_final.toml --only clocks,sdc,constrained,exceptions,routing,bench,coverage,mutants,gatesim,goals -j 4
    OPEN  coverage     1 of 2 items passed, 1791 s
    OPEN  bench        15 of 16 items passed, 1869 s
            fail run/test=repair_latency: %Error: hmm_repair_cases.svh:710: Assertion failed in hmm_tb.test_re ...
    OPEN  mutants      0 of 1 items passed, 3503 s
    OPEN  gatesim      22 of 24 items passed, 5023 s
            fail synth/test=repair_latency: fails from seed1, seed2, seed3, ones: %Error: hmm_repair_cases.svh ...
            fail final/test=repair_latency: fails from seed1, seed2, seed3, ones: %Error: hmm_repair_cases.svh ...
    (clocks, sdc, constrained, exceptions, routing and goals still running when this record was written)

Every check that ended passes, or is open on the listed run ``repair_latency`` alone (bench,
coverage, mutants, gate-level runs). Power is 128.1 mW on the workload (clock 38.2 mW, memories
37.6 mW), static IR drop 0.247% on VDD and 0.205% on VSS. DRC ran with the extra and density rules off.
Setup is +0.053 ns at slow in ``func`` (``gen_column[6].u_bank.rd_data_q[54]`` to
``gen_column[6].u_scanner.u_decode.carry_charge[10]``), against +0.195 ns in the ECO, and +0.793 ns in
``shift``. Hold is +0.050 ns at fast (``u_merger.u_queue.g_entry[0].entry_q[55]`` to entry 2), against
+0.098 ns in the ECO. The worst slew is 2.368 ns against 2.507 ns, at an input register of the
merger, and the worst load 247 fF against 300 fF. The sign-off's extraction timed this layout 0.142 ns
slower than the ECO's on setup, more than the 0.12 ns seen on the base of run 21.

Own checks
----------

``make signoff-revision`` runs the project's own checks after the sign-off, and the same list was run
for the final revision with ``REVISION=final``. Each passes on its layout and fails on its fault case:

=============================  =====================================  =====================================
check                          base                                   final
=============================  =====================================  =====================================
reset state (``make xcheck``)  pass; fault: 1,200 of 1,200 cycles     pass; fault: 1,200 of 1,200 cycles
floorplan                      pass, utilization listed; fault fails  pass, utilization listed; fault fails
layout (layers, keep-out)      pass; fault: 3 of 3 groups             pass; fault: 3 of 3 groups
abstract (``make check-lef``)  pass; fault: 2 of 4                    pass; fault: 2 of 4
scan shift                     27,048 bits; fault: 1,931 wrong        31,645 bits; fault: 2,227 wrong
frozen pins, memories, straps  (the base is the reference)            1,436 pins, 16 memories, 53,104
                                                                      straps; fault fails
=============================  =====================================  =====================================

The landing's dry run of ``.ci/run`` (fresh clone, empty home folder) at ``1d4e867`` passed 11 of 11
steps in 2,463 s.

Not run
-------

- A whole sign-off run of the final revision, so it has no verdict of its own.
- Of the final revision's lists, the clock and constraint audit (clocks, sdc, constrained,
  exceptions), routing and goals, which were still running when this record was written.
- The lock comparison in the sign-off runs above, which were made beside the checkout; the landing's
  dry run compares it.
- A release run of either revision: a release needs nothing open.
