====
Runs
====

Every run below is on the full block. Slacks are in ps at the slow corner (setup) and the fast
corner (hold) from the flow's own timing with the flow constraints, except where the record says
that sign-off measured them. Area is the utilization of the core (cells, taps and macros).

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 9 9 9 10 7 9 15

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - 612e1b8
     - synthesis
     - -73.7
     - -8,564
     - n/a
     - n/a
     - n/a
     - 51.9%
     - r01-first-synthesis.rst
   * - r02
     - 6370f8c
     - placement
     - +70.5
     - 0
     - n/a
     - 37 edges
     - n/a
     - 53.8%
     - r02-placement.rst
   * - r03
     - 6370f8c
     - clock tree
     - -136.0
     - -1,194
     - +4.5
     - n/a
     - n/a
     - 55.4%
     - r03-clock-tree.rst
   * - r04
     - 6370f8c
     - clock tree
     - -61.2
     - -61
     - +4.9
     - n/a
     - n/a
     - 54.5%
     - r03-clock-tree.rst
   * - r05
     - 6370f8c
     - route
     - -4.7
     - -5
     - +3.1
     - 0
     - 78
     - 54.9%
     - r04-route-pin-access.rst
   * - r06
     - 6370f8c
     - route
     - -4.7
     - -5
     - +3.1
     - 0
     - 0
     - 54.9%
     - r04-route-pin-access.rst
   * - r07
     - 6370f8c
     - ECO
     - -4.6
     - -5
     - +6.3
     - 0
     - 0
     - 54.9%
     - r05-reset-path.rst
   * - r08
     - ab7845b
     - ECO, GDS
     - +20.7
     - 0
     - +7.4
     - 0
     - 0
     - 55.0%
     - r05-reset-path.rst
   * - r09
     - 5ce04a3
     - sign-off
     - +26.3
     - 0
     - +7.4
     - 0
     - 0
     - 55.0%
     - r06-signoff-first.rst
   * - r10
     - cb4e32f
     - drop only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 54.9%
     - r07-drop.rst
   * - r11
     - cb4e32f
     - sign-off
     - +45.6
     - 0
     - +1.1
     - 0
     - 0
     - 54.9%
     - r08-signoff-pass.rst
   * - r12
     - 75a2465
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r09-mutants.rst
   * - r13
     - 04d43f1
     - sign-off
     - +45.6
     - 0
     - +1.1
     - 0
     - 0
     - 54.9%
     - r08-signoff-pass.rst
   * - r14
     - 9178a99
     - own-check faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r14-own-check-faults.rst
   * - r15
     - 0cc1d2a
     - views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 54.9%
     - r15-timing-models.rst
   * - r16
     - fc8340c
     - ECO, sign-off timing
     - +45.6
     - 0
     - +8.2
     - 0
     - 0
     - 54.9%
     - r16-hold-correlation.rst
   * - r17
     - c8cf1e9
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r09-mutants.rst
   * - r18
     - 0e9e49c
     - sign-off
     - +45.6
     - 0
     - +8.2
     - 0
     - 0
     - 54.9%
     - r18-closing.rst
   * - r19
     - ea582b1
     - release run
     - +45.6
     - 0
     - +8.2
     - 0
     - 0
     - 54.9%
     - r19-release.rst
   * - r20
     - 7ccda64
     - sign-off, clean rebuild
     - +45.6
     - 0
     - +8.2
     - 0
     - 0
     - 54.9%
     - r20-release-rebuild.rst
   * - r21
     - 7ccda64
     - sign-off, power breakdown
     - +45.6
     - 0
     - +8.2
     - 0
     - 0
     - 54.9%
     - r21-power-breakdown.rst
   * - r22
     - 665686d
     - sign-off, release 1.1 closing
     - +64.5
     - 0
     - +5.8
     - 0
     - 0
     - 54.4%
     - r22-closing.rst
   * - r23
     - 31fcf03
     - release run
     - +64.5
     - 0
     - +5.8
     - 0
     - 0
     - 54.4%
     - r23-release.rst
   * - r24
     - 78829e4
     - sign-off, clean rebuild
     - +64.5
     - 0
     - +5.8
     - 0
     - 0
     - 54.4%
     - r24-release-rebuild.rst
   * - r25
     - 5dd5c8c
     - sign-off timing at 0.832 ns of r22's layout
     - -103.5
     - -17,830
     - +5.8
     - n/a
     - n/a
     - 54.4%
     - r25-trial-timing.rst
   * - r26
     - bd7a235
     - views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 54.4%
     - r26-views-ocv.rst
   * - r27
     - 65d8546
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r27-mutants.rst
   * - r28
     - 31f368d
     - sign-off of both grades (closing)
     - +43.8
     - 0
     - +4.4
     - 0
     - 0
     - 55.3%
     - r28-closing.rst
   * - r29
     - a4d7057
     - release runs, clean rebuild
     - +43.8
     - 0
     - +4.4
     - 0
     - 0
     - 55.3%
     - r29-release.rst
   * - r30
     - 05e95ba
     - area budget, synthesis at both grades
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 52.84%
     - r30-area-budget.rst
   * - r31
     - beb3bb6
     - sign-off timing of both grades (trial)
     - +29.2
     - 0
     - +8.4
     - 0
     - 0
     - 54.7%
     - r31-area-recovery.rst
   * - r32
     - d5097e7
     - sign-off of both grades (closing)
     - +37.5
     - 0
     - +7.6
     - 0
     - 0
     - 54.7%
     - r32-closing.rst
   * - r33
     - f6cfce9
     - release runs, clean rebuild
     - +37.5
     - 0
     - +7.6
     - 0
     - 0
     - 54.7%
     - r33-release.rst
   * - r34
     - 711ce91
     - ECO of release 1.4, sign-off of both grades (closing)
     - +37.5
     - 0
     - +7.6
     - 0
     - 0
     - 54.7%
     - r34-eco-closing.rst
   * - r35
     - a76792a
     - release runs, clean rebuild and ECO
     - +37.5
     - 0
     - +7.6
     - 0
     - 0
     - 54.7%
     - r35-release.rst
   * - r36
     - d2b4695
     - four faults of release 1.4, checks before and after the mends
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r36-faults.rst
   * - r37
     - a6e90a2
     - new layout of release 1.5, sign-off of both grades (closing)
     - +17.8
     - 0
     - +8.2
     - 0
     - 0
     - 54.7%
     - r37-closing.rst
   * - r38
     - d217d78
     - release runs, clean rebuild
     - +17.8
     - 0
     - +8.2
     - 0
     - 0
     - 54.7%
     - r38-release.rst

Overflow counts global-route edges over the real capacity; the flow also reports edges over the
adjusted capacity (25% held back on M2 to M7), which the records give where they matter.
