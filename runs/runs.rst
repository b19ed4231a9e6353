Runs
====

One row per run that reached a stage. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV derates, 10% on the SRAMs' typical-only views and
30 ps of setup uncertainty, with ideal clocks, so every slack here is an
estimate. Hold waits for the clock tree. Overflow is the global router's, in
tracks. Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Commit
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``llc_bank``
     - Synthesis
     - 1a3b938
     - n/a
     - n/a
     - not run
     - not run
     - not run
     - 32,000
     - 4,657
   * - ``llc_slice``
     - Synthesis, bank view
     - 2e5c00b
     - n/a
     - n/a
     - not run
     - not run
     - not run
     - 35,434
     - 6,261
   * - ``llc_bank``
     - Global placement
     - 54b8181
     - -25
     - n/a
     - not run
     - not run
     - not run
     - n/a
     - n/a
   * - ``llc_bank``
     - Placement, setup repaired
     - 54b8181
     - +58.1
     - 0
     - not run
     - 86 (outside the flow)
     - not run
     - 47,813
     - see placement record
   * - ``llc_slice``
     - Placement, setup repaired
     - 54b8181
     - -15.8
     - -0.018
     - not run
     - 381,752 (outside the flow)
     - not run
     - 103,407
     - see placement record
   * - ``llc_slice``
     - Placement, column merges, cleared channels, density 0.6
     - 0c34677
     - +30.0
     - n/a
     - not run
     - 20,006 (global route, WNS -89 ps there)
     - not run
     - n/a
     - see placement record

   * - ``llc_bank``
     - Routed, GDS, whole sign-off (run 4)
     - ac8b3ec
     - +53.4
     - 0
     - +9.5 (FF)
     - 295 (global route)
     - 0
     - 56,441
     - 7,381
   * - ``llc_slice``
     - Routed, GDS, sign-off but the deck (run 2)
     - ac8b3ec
     - met
     - 0
     - -2.6 (SS, 2 inputs)
     - 804 (global route)
     - 0 (router)
     - see signoff.rst
     - see signoff.rst
   * - ``llc_bank``
     - Routed, two rounds of routed repair, GDS, whole sign-off (run 6)
     - 23db472
     - +72.8
     - 0
     - +2.8 (FF)
     - 283 (global route)
     - 0
     - 54,093
     - 7,284
   * - ``llc_slice``
     - Routed, two rounds of routed repair, GDS, whole sign-off (run 4)
     - bf44a37
     - +66.8
     - 0
     - -2.3 (SS, 10 inputs)
     - 6 (global route)
     - 0
     - see signoff.csv
     - 16,996
   * - ``llc_slice``
     - Whole sign-off run 5, stopped with drc and routing unfinished
     - 75da34e
     - met
     - 0
     - +2.4 (SS, ``core_req_data[60]``)
     - not read
     - not judged
     - not read
     - not read
   * - ``llc_bank``
     - Closure layouts: routed, two rounds of routed repair, GDS, whole
       sign-off (run 7)
     - ca98522
     - +61.6
     - 0
     - +9.3
     - not read
     - 0 (router)
     - 54,753
     - 7,322
   * - ``llc_slice``
     - Closure layouts: routed, two rounds of routed repair, GDS, whole
       sign-off run 6 stopped with ir, drc and routing unfinished
     - ca98522
     - +31.1
     - 0
     - +6.1 (FF)
     - not read
     - 0 (router)
     - not read
     - not read
   * - ``llc_slice``
     - Closure layouts: whole sign-off (run 7), ``SIGNOFF PASS``
     - ca98522
     - +31.1
     - 0
     - +6.1 (FF)
     - not read
     - 0 (deck and routing check)
     - not read
     - not read
   * - ``llc_bank`` Revision B
     - Repair of the closure layout, whole sign-off (run 1), ``SIGNOFF PASS``
     - 620d4a2
     - +61.6
     - 0
     - +4.3 (FF, 10 ps uncertainty)
     - not run
     - 0 (deck)
     - 54,772
     - 7,322.9
   * - ``llc_slice`` Revision B
     - Repair 5, sign-off of frozen, equivalence and timing (run 1)
     - 620d4a2
     - +30.2
     - 0
     - +5.1
     - not run
     - not run
     - not read
     - not read
   * - ``llc_slice`` Revision B
     - Repair 5, sign-off but the deck and routing check (run 2), 9 LVS shorts
     - 620d4a2
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
   * - ``llc_bank`` Revision B
     - Rebuilt from an empty build folder, whole sign-off (run 2), ``SIGNOFF
       PASS``
     - 9a0ba03
     - +61.6
     - 0
     - +4.3 (FF, 10 ps uncertainty)
     - not run
     - 0 (deck)
     - 54,772
     - 7,322.9
   * - ``llc_slice`` Revision B
     - Rebuilt, whole sign-off (run 3), electrical open on 25 slew pins, LVS,
       power and IR failing on stale pending rows
     - 9a0ba03
     - +30.2
     - 0
     - +5.1 (10 ps uncertainty)
     - not run
     - 0 (deck and routing check)
     - not read
     - 17,114.2
   * - ``llc_slice`` Revision B
     - Rebuilt, LVS, power and IR alone (run 4), all three passing
     - 9a0ba03
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
   * - ``llc_slice`` Revision B
     - Rebuilt, whole sign-off (run 5), ``SIGNOFF OPEN``: 29 passed,
       electrical open on 25 slew pins
     - 9a0ba03
     - +30.2
     - 0
     - +5.1 (10 ps uncertainty)
     - not run
     - 0 (deck and routing check)
     - not read
     - 17,114.2
   * - ``llc_bank``
     - Release 1.0, ``make signoff``: whole sign-off (run 8), ``SIGNOFF PASS``
     - 4705171
     - +61.6
     - 0
     - +9.3
     - not run
     - 0 (deck)
     - 54,753
     - 7,321.9
   * - ``llc_slice``
     - Release 1.0, ``make signoff``: whole sign-off (run 8), ``SIGNOFF PASS``
     - 4705171
     - +31.1
     - 0
     - +6.1 (FF)
     - not run
     - 0 (deck and routing check)
     - not read
     - 17,016.6
   * - ``llc_bank`` Revision B
     - Release 1.0, ``make signoff``: whole sign-off (run 3), ``SIGNOFF PASS``
     - 4705171
     - +61.6
     - 0
     - +4.3 (FF, 10 ps uncertainty)
     - not run
     - 0 (deck)
     - 54,772
     - 7,322.9
   * - ``llc_slice`` Revision B
     - Release 1.0, ``make signoff``: whole sign-off (run 6), ``SIGNOFF
       OPEN``: 29 passed, electrical open on 25 slew pins
     - 4705171
     - +30.2
     - 0
     - +5.1 (10 ps uncertainty)
     - not run
     - 0 (deck and routing check)
     - not read
     - 17,114.2
   * - ``llc_bank``
     - Release bars, ``make release``: whole run with ``--release``,
       ``SIGNOFF PASS``
     - 8a5b823
     - +61.6
     - 0
     - +9.3
     - not run
     - 0 (deck)
     - 54,753
     - 7,321.9
   * - ``llc_slice``
     - Release bars, ``make release``: whole run with ``--release``,
       ``SIGNOFF PASS``
     - 8a5b823
     - +31.1
     - 0
     - +6.1 (FF)
     - not run
     - 0 (deck and routing check)
     - not read
     - 17,016.6
   * - ``llc_bank`` Revision B
     - Release bars, ``make release``: whole run with ``--release``,
       ``SIGNOFF PASS``
     - 8a5b823
     - +61.6
     - 0
     - +4.3 (FF, 10 ps uncertainty)
     - not run
     - 0 (deck)
     - 54,772
     - 7,322.9
   * - ``llc_slice`` Revision B
     - Release bars, ``make release``: whole run with ``--release``,
       ``SIGNOFF FAIL``: 30 passed, electrical failed on its 25 open slew
       pins
     - d7119a3
     - +30.2
     - 0
     - +5.1 (10 ps uncertainty)
     - not run
     - 0 (deck and routing check)
     - not read
     - 17,114.2
   * - ``llc_slice``
     - Synthesis, 14-bit occupancy counters
     - b31c4fe
     - n/a
     - n/a
     - not run
     - not run
     - not run
     - 46,496
     - n/a
   * - ``llc_slice``
     - Routed repair, flow's extraction, layouts of make at b31c4fe
     - b31c4fe
     - +22.1
     - 0
     - +6.57
     - not read
     - 0 markers
     - not read
     - not read
   * - ``llc_bank``
     - Whole sign-off (run 9), ``SIGNOFF PASS``
     - b31c4fe
     - +61.6
     - 0
     - +9.3
     - not run
     - 0 (deck)
     - 54,753
     - 7,321.9
   * - ``llc_bank`` Revision B
     - Whole sign-off (run 4), ``SIGNOFF PASS``
     - b31c4fe
     - +61.6
     - 0
     - +4.3 (FF, 10 ps uncertainty)
     - not run
     - 0 (deck)
     - 54,772
     - 7,322.9
   * - ``llc_slice``
     - Whole sign-off (run 9), ``SIGNOFF PASS``
     - b31c4fe
     - +28.7
     - 0
     - +6.5 (FF)
     - not run
     - 0 (deck and routing check)
     - not read
     - 16,812.8
   * - ``llc_slice`` Revision B
     - Electrical and slack alone (run 7), ``SIGNOFF PARTIAL``: 15 slew pins
       open at SS
     - b31c4fe
     - +30.9
     - 0
     - +4.2 (10 ps uncertainty)
     - not run
     - not run
     - not read
     - not read
   * - ``llc_bank``
     - Release bars, ``make release``: whole run with ``--release``,
       ``SIGNOFF PASS``
     - 881a000
     - +61.6
     - 0
     - +9.3
     - not run
     - 0 (deck)
     - 54,753
     - 7,321.9
   * - ``llc_bank`` Revision B
     - Release bars, ``make release``: whole run with ``--release``,
       ``SIGNOFF PASS``
     - 881a000
     - +61.6
     - 0
     - +4.3 (FF, 10 ps uncertainty)
     - not run
     - 0 (deck)
     - 54,772
     - 7,322.9
   * - ``llc_slice`` Revision B
     - Routed repair with threshold swaps first, flow's extraction: 4 data
       pins over 90 ps at SS
     - 9ac6420
     - +22.1
     - 0
     - +3.39 (10 ps uncertainty)
     - not read
     - 0 markers
     - not read
     - not read
   * - ``llc_bank`` Revision B
     - Whole sign-off (run 5), ``SIGNOFF PASS``; database equal to run 4's
     - 9ac6420
     - +61.6
     - 0
     - +4.3 (FF, 10 ps uncertainty)
     - not run
     - 0 (deck)
     - 54,772
     - 7,322.9
   * - ``llc_slice`` Revision B
     - Whole sign-off (run 9), ``SIGNOFF OPEN``: 4 slew pins open at SS,
       the worst 103.2 ps
     - 9ac6420
     - +30.0
     - 0
     - +3.2 (FF, 10 ps uncertainty)
     - not run
     - 0 (deck and routing check)
     - not read
     - 16,840.7
   * - ``llc_slice`` Revision B
     - Routed repair with the clock wires held (FIXED), flow's extraction:
       6 data pins over 90 ps and one clock pin at 70.25 ps at SS
     - 198d63e
     - +22.9
     - 0
     - +3.45 (10 ps uncertainty)
     - not read
     - 0 markers
     - not read
     - not read
   * - ``llc_slice`` Revision B
     - Routed repair with the clock wires held and the free tracks beside
       them blocked, flow's extraction: 5 data pins over 90 ps at SS, no
       clock pin over 70 ps
     - 160dc04
     - +23.1
     - 0
     - +3.96 (10 ps uncertainty)
     - not read
     - 0 markers
     - not read
     - not read
   * - ``llc_bank`` Revision B
     - Whole sign-off (run 6), ``SIGNOFF PASS``
     - 160dc04
     - +61.4
     - 0
     - +4.2 (FF, 10 ps uncertainty)
     - not run
     - 0 (deck)
     - 54,773
     - 7,323.0
   * - ``llc_slice`` Revision B
     - Whole sign-off (run 10), ``SIGNOFF OPEN``: 5 slew pins open at SS,
       the worst 103.2 ps
     - 160dc04
     - +32.4
     - 0
     - +3.4 (FF, 10 ps uncertainty)
     - not run
     - 0 (deck and routing check)
     - not read
     - 16,840.7
   * - ``llc_bank`` Revision B
     - Release bars, ``make release``: whole run with ``--release``,
       ``SIGNOFF PASS``
     - 160dc04
     - +61.4
     - 0
     - +4.2 (FF, 10 ps uncertainty)
     - not run
     - 0 (deck)
     - 54,773
     - 7,323.0

Synthesis counts are before scan and repair. Slack on routed rows is the
sign-off command's, over both modes and SS, TT and FF, with extracted
parasitics and propagated clocks. The slice's synthesis at the
commit of its placement, with four response credits per bank, gave 46,564
cells. The records that decided something are ``synthesis.rst`` (first cell
counts and the way count), ``placement.rst`` (floorplans, placed timing and
the spine's congestion), ``function.rst`` (bench, models and mutants) and
``signoff.rst`` (the sign-off runs of the routed levels) and
``own_checks.rst`` (skew, threshold mix, hold buffers, utilization, idle
power, flat timing, scan and reset simulation of the routed levels), with
``own_checks_revb.rst`` for the same checks on the Revision B layouts.
``rebuilds.rst`` shows the stages redone by content instead of dates.
Revision B rows come from ``revb.rst`` and ``signoff.rst``; their hold
slack carries Revision B's 10 ps of hold uncertainty.
