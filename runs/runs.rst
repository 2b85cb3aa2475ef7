Runs
====

Each row is one run of the flow at 8.316 ns. Slack is the flow's own figure at the slow corner with
5% OCV; the sign-off figures of a run are in its record. Overflow counts tracks over the global router's
adjusted capacity on Metal2 to Metal5. Area is the standard-cell area (fill excluded) after the last stage.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - router violations
     - cell area (mm2)
   * - 01
     - first RTL, 213,607 cells
     - synthesis
     - -3.73 (ideal clocks)
     - -11,569
     - 
     - 
     - 
     - 3.00
   * - 02
     - first RTL with scan, 225,529 cells
     - global placement
     - -3.40 (ideal clocks)
     - -1,800
     - 
     - 11,570 (trial global route)
     - 
     - 3.85 (estimate)
   * - 03
     - first rework, 186,685 cells
     - ECO, GDS
     - -0.159
     - 
     - +0.083
     - 25,631
     - 0
     - 3.57
   * - 04
     - serial-run scanner, 130,899 cells
     - ECO, GDS
     - +0.153
     - 0
     - +0.082
     - 26,570
     - 0
     - 3.24
   * - 05
     - table loop margin, 130,128 cells
     - ECO, GDS (discarded)
     - +0.095
     - 0
     - +0.097
     - 
     - 0
     - 
   * - 06a
     - frozen RTL, 130,128 cells
     - ECO, GDS, sign-off to timing
     - +0.177
     - 0
     - +0.075
     - 30,426
     - 0
     - 3.27
   * - 06
     - frozen RTL, 130,128 cells
     - ECO, GDS, full sign-off
     - +0.075
     - 0
     - +0.092
     - 30,067
     - 0
     - 3.22
   * - 07
     - frozen RTL, committed scan-port constraints
     - ECO, GDS, timing sign-off, own checks
     - +0.173
     - 0
     - +0.097
     - 
     - 0
     - 
   * - 08
     - scan stall and end-of-scan change (``3988a72``), 125,239 cells, fixed outline
     - ECO, GDS, full sign-off
     - +0.097
     - 0
     - +0.066
     - 13,443
     - 0
     - 3.09
   * - 09
     - direct row-31 partials (``2a3ca8a``), 143,305 cells
     - ECO, GDS; ECO again with the loop bound
     - +0.102
     - 0
     - +0.096
     - 22,464
     - 0
     - 
   * - 10
     - row-31 send rule (``c2a51af``), 143,099 cells
     - ECO, GDS, full sign-off
     - +0.089
     - 0
     - +0.084
     - 19,868
     - 0
     - 3.31
   * - 11
     - all row-31 changes (``105fd31``), 146,178 cells
     - ECO, GDS, full sign-off, own checks
     - +0.094
     - 0
     - +0.097
     - 29,988
     - 0
     - 3.38
   * - 11a
     - run 11's layout, release run
     - full sign-off with ``--release``: SIGNOFF PASS
     - +0.139 (sign-off)
     - 0
     - +0.079 (sign-off)
     - 
     - 0
     - 3.38
   * - 12
     - final revision, seed pixel (``6f566d1``), 177,108 cells
     - ECO, GDS, full sign-off, own checks
     - +0.080
     - 0
     - +0.099
     - 16,649
     - 0
     - 
   * - 13
     - final revision, seed area (``fc6ab48``), 172,056 cells
     - global placement, floorplan check
     - 
     - 
     - 
     - 
     - 
     - 3.61
   * - 14
     - base, early interior report and shared ties (``4e7fea0``), 159,821 cells
     - ECO, GDS, full sign-off (``make signoff``), own checks
     - +0.103
     - 0
     - +0.098
     - 15,912
     - 0
     - 3.50
   * - 14
     - final, the same with the seed area of run 13 (``4e7fea0``), 186,371 cells
     - ECO, GDS, full sign-off (``make signoff``), own checks
     - +0.066
     - 0
     - +0.077
     - 12,528
     - 0
     - 4.13
   * - 15
     - base, row end bypass (``665c4e8``), 161,167 cells
     - ECO, GDS, full sign-off (``make signoff``), own checks
     - +0.083
     - 0
     - +0.098
     - 6,501
     - 0
     - 3.49
   * - 15
     - final, the same (``665c4e8``), 187,642 cells
     - ECO, GDS, full sign-off (``make signoff``), own checks
     - +0.102
     - 0
     - +0.095
     - 8,818
     - 0
     - 4.10
   * - 16
     - base, merger at the row rate (``4df5b36``), 171,674 cells
     - ECO, GDS, full sign-off (``make signoff-revision``), own checks
     - +0.087
     - 0
     - +0.093
     - 14,829
     - 0
     - 3.63
   * - 16
     - final, the same (``4df5b36``), 200,456 cells
     - ECO, GDS, full sign-off (``make signoff-revision``), own checks
     - +0.102
     - 0
     - +0.097
     - 29,346
     - 0
     - not recorded (sign-off stopped)
   * - 17
     - base, row-31 reports ahead of the row end (``56867ec``, taken out), 174,022 cells
     - ECO, GDS (discarded)
     - -1.963
     - -2,209
     - +0.037
     - not recorded
     - 0
     - not recorded
   * - 17
     - final, the same (``3b9afc5``, taken out), 202,027 cells
     - ECO (discarded)
     - -2.254
     - -2,603
     - +0.017
     - not recorded
     - 
     - not recorded
   * - 18
     - base, row-31 reports ahead of the row end, second form (``314a171``, same base as ``45413cc``), 179,501 cells
     - ECO, GDS, full sign-off (``make signoff-revision``), own checks
     - +0.109
     - 0
     - +0.079
     - 7,487
     - 0
     - 3.82
   * - 18
     - final, the same with the selects ahead of the gather (``45413cc``), 211,097 cells
     - ECO, GDS, full sign-off (``make signoff-revision``), own checks
     - +0.065
     - 0
     - +0.101
     - 20,420
     - 0
     - not recorded (sign-off stopped)
   * - 19
     - base, third read path into the group store (``12772df``), 184,247 cells
     - ECO, GDS, full sign-off (``make signoff-revision``), own checks, release run 19a (SIGNOFF PASS, ``hmm-1.3``)
     - +0.101
     - 0
     - +0.088
     - 8,218
     - 0
     - 3.91
   * - 19
     - final, the same (``12772df``), 215,024 cells
     - ECO, GDS, hand-off views, loops and floorplan check; no sign-off run
     - +0.083
     - 0
     - +0.098
     - 24,818
     - 0
     - not recorded (no sign-off run)
   * - 20
     - base, data, hold and configuration repairs (``5e56ee7``), 186,652 cells
     - ECO, GDS, hand-off views, full sign-off (``make signoff-revision``), own checks
     - +0.096
     - 0
     - +0.096
     - 26,650
     - 0
     - 3.91
   * - 20
     - final, the same (``5e56ee7``), 214,682 cells
     - ECO, GDS, hand-off views, loops, floorplan, frozen and abstract checks; no sign-off run
     - +0.090
     - 0
     - +0.074
     - 52,667
     - 0
     - not recorded (no sign-off run)
   * - 20b
     - base, the same sources with the shift constraints of ``115c0f6``, 186,652 cells
     - ECO, GDS, hand-off views, loops, own checks, timing part of the sign-off
     - +0.083
     - 0
     - +0.094
     - 26,909
     - 0
     - 3.88
   * - 20b
     - final, the same, 214,682 cells
     - ECO, GDS, hand-off views, loops, floorplan, frozen and abstract checks; no sign-off run
     - +0.053
     - 0
     - +0.076
     - 52,127
     - 0
     - not recorded (no sign-off run)
   * - 21
     - base, row-31 send rules and timed scan enable (``94d2990``, ECO of ``66fef5e``), 186,642 cells
     - ECO, GDS, hand-off views, loops, floorplan and abstract checks; no sign-off run
     - +0.102
     - 0
     - +0.095
     - 8,489
     - 0
     - not recorded (no sign-off run)
   * - 21
     - final, the same, 214,570 cells
     - ECO (four rounds), GDS, hand-off views, loops, floorplan, frozen and abstract checks; sign-off checks but routing, function, goals and record (two runs with check lists of their own), all 23 pass
     - +0.079
     - 0
     - +0.097
     - 31,957
     - 0
     - not recorded (no sign-off run)
   * - 21a
     - final, the layout of run 20b (``5e56ee7``)
     - full sign-off (``make signoff-revision REVISION=final``), stopped unfinished (no verdict)
     - -0.021 (sign-off)
     - -0.040 (sign-off)
     - +0.075
     - 52,127
     - 0
     - not recorded (sign-off stopped)
   * - 22
     - base, far-side send rules, merger clock tap (``7806453``), 185,664 cells
     - ECO (two rounds), GDS, hand-off views, loops, floorplan check; whole sign-off run
     - +0.202
     - 0
     - +0.095
     - 27,846
     - 0
     - not recorded
   * - 22
     - final, the same, 217,777 cells
     - ECO (four rounds), GDS, hand-off views, loops, floorplan check; sign-off checks with lists of their own
     - +0.195
     - 0
     - +0.098
     - 29,784
     - 0
     - not recorded
