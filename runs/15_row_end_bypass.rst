Run 15: row end bypass, new latency cases and both layouts again
=================================================================

An interior record that closes in segment 0 of row L + 1 waits until the merger has decided row
end L of every scanner. In run 14 such a record took 10 cycles behind three runs in segment 7 of
its own bank's row L, because after the table took the row end its report passed the marker
register, the record's report waited a cycle for the pixel check's coverage, and the merger
released the row one cycle after its decision. Commit ``aec11ac`` removes these three cycles
(specification, Latency):

- a row end that closes no entry and finds no report waiting goes straight to the report register
- at the row end the pixel check's coverage is formed from the current-row hulls, so the record is
  ready one cycle after the row end report
- a merger decision that finishes no group releases the row in the same cycle

A scanner that fell behind the others was also tried, holding its reads while a row beyond the
table bound was queued. It deadlocked under the merger's hold, and after a fix the bench's latency
measurement, which counts held cycles of scanner 0 only, could not judge it. It was taken out.

Bench
-----

The interior run of run 14 against this commit, and the cases added since (``+test=interior``
and ``+test=stalls,row_end``, RTL simulation, commit ``8f20bf7``):

.. list-table::
   :header-rows: 1

   * - case
     - run 14 (cycles)
     - run 15 (cycles)
   * - interior record, isolated
     - 7
     - 6
   * - behind four runs in the closing segment or one or two ahead
     - 7
     - 6
   * - segment 0 behind three runs of segment 7, own bank
     - 10
     - 8
   * - the same with a run carried to segment 7
     - 10
     - 8
   * - run carried over 2 to 8 segments
     - 6 to 7
     - 6
   * - segment 0 behind three runs of segment 7, another bank
     - not simulated
     - 8
   * - segment 0 behind four runs of segment 7, another bank
     - not simulated
     - 9 (not met)
   * - boundary group behind four or three runs of segment 7 in its closing row
     - not simulated
     - 10, 9 (not met)
   * - segment 0 below a line across boundary 3
     - not simulated
     - 10 (not met), 11 with five more new pairs
   * - four runs in each of seven segments, beyond the bound
     - 13
     - 13 (not met)

Every record of every case matched the reference model, and the order held with the output
stalled for 20 to 40 cycles across two row ends. With a line across boundary 3 and five more new
boundary pairs in one row the merger held the scan for 7 cycles, within the table bound. The
workload still runs at 262 (base) and 263 (final) cycles per trigger with a worst record of 8
cycles. The review of the change (review 8 in *hmm design review*) gave ten findings. None that
could give a wrong record or order was reproduced, and the latency forms were.

Layout
------

Both revisions were laid out again from commit ``665c4e8`` in a clean checkout with 6 flow
threads (about 30 minutes for the two side by side).

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 14
     - base, run 15
     - final, run 14
     - final, run 15
   * - cells in synthesis (synthesis report)
     - 159,821
     - 161,167
     - 186,371
     - 187,642
   * - tie cells placed
     - 4,841
     - 4,886
     - 5,414
     - 5,422
   * - global-route overflow (tracks)
     - 15,912
     - 6,501
     - 12,528
     - 8,818
   * - setup and hold WNS after the ECO (flow)
     - +0.103, +0.098 ns
     - +0.083, +0.098 ns
     - +0.066, +0.077 ns
     - +0.102, +0.095 ns
   * - table and accumulator loop, routed, slow (``make loops``)
     - +1.51, +3.23 ns
     - +1.50, +2.96 ns
     - +1.76, +3.40 ns
     - +1.52, +2.98 ns
   * - clock insertion of ``clk`` at slow (min, mean, max, skew)
     -
     - 3.542, 3.609, 3.699, 0.157
     -
     - 3.392, 3.453, 3.526, 0.134
   * - least memory clock advance, slow and fast
     - 0.941, 0.403 ns
     - 0.935, 0.456 ns
     -
     - 0.940, 0.444 ns

Synthesis estimates the base 0.40 ns and the final 0.94 ns short of the clock, on paths from the
table's report state to the report register. The flow's repair closes both after the tree.

Sign-off
--------

``make signoff`` ran in a clean checkout of commit ``8f20bf7`` on the layouts above (the stamps left
them as built), with the sign-off pinned to 6 cores. A first start at ``ec0d736`` stopped in the
design check, which allows at most 12 bench runs, on 13: the row end cases now run behind the stall
cases in one run.

Base revision::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    OPEN  bench        14 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      20 of 24 items passed
    figures: bench_cycles_per_trigger=262 bench_record_latency_cycles=8 synth_cells=1.6115e+05
      cell_area_um2=3.4929e+06 power_mw=130.04 setup_slack_ns=0.1127 hold_slack_ns=0.077756
    SIGNOFF OPEN hmm (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, rebuilt, levels, faults, record

The 25 checks that pass are those of run 14. Setup at slow in mode func is +0.113 ns, which is also
the smallest setup-type figure, and hold +0.078 ns at fast. IR drop is 0.48% on VDD (5.76 mV at a
clock trunk buffer) and 0.32% on VSS at 130.0 mW, against 0.24% and 0.18% in run 14. The open
checks are the rows of ``signoff/pending``: the interior and row end runs fail on the RTL and on both
netlists, and coverage and mutants do not start while they fail. The sign-off run took 4,231 s and the
process tree peaked at 34.3 GB.

Own checks of the base, each with its fault case::

    XCHECK PASS 1200 cycles, no unknown control output
    XCHECK FAIL 1200 of 1200 cycles with an unknown control output          (register without reset)
    PASS utilization: 50.06 % of 6190566 um2 (target 40 to 52 %)
    FAIL scan: 3 faults, such as {chain 0 stops after 1242 flops} ...       (fault case)
    PASS signal-layers: 210596 routed nets on Metal5 and below
    FAIL signal-layers: 2 faults, such as {top_layer_fault on TopMetal1}    (fault case)
    SCAN SHIFT PASS: 8 chains, 25995 bits checked
    SCAN SHIFT FAIL: 1855 of 25995 bits wrong                               (two scan inputs swapped)

Final revision::

    PASS  frozen       3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    OPEN  bench        14 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      20 of 24 items passed
    figures: bench_cycles_per_trigger=263 bench_record_latency_cycles=8 synth_cells=1.8763e+05
      cell_area_um2=4.1026e+06 power_mw=126.09 setup_slack_ns=0.11385 hold_slack_ns=0.059264
    SIGNOFF OPEN hmm_final (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
      not applicable: rebuilt, levels, faults, record

Setup at slow in mode func is +0.114 ns and hold +0.059 ns at fast. IR drop is 0.30% on VDD and
0.29% on VSS at 126.1 mW. The sign-off run took 5,597 s and the process tree peaked at 45.3 GB,
as in run 14. The own checks pass with their fault cases (scan shift 30,554 bits, four-state reset,
layout, frozen pins, memories and straps), but the floorplan check fails on utilization alone::

    FAIL utilization: 1 faults, such as 58.41%
    PASS pins: 1436 pins with the same layer, shape and place
    PASS macros: 16 memories in the same place and orientation
    PASS straps: 53104 Metal5 and TopMetal1 supply shapes and vias unchanged

Not run and open
----------------

- The boundary rate run (commit ``cff97c6``) came after this sign-off. On the RTL it measures 453,
  449, 266 and 316 cycles per trigger in its four forms, in both revisions, against 264.
- Release runs were not run, since every open item fails their bars.
- Coverage and mutants could not start behind the failing latency runs.
