===========================================
r32: closing run of release 1.3
===========================================

The layout of commit d5097e7 (the RTL of run r31 with the two power changes below) was built by
the flow and judged by both configurations on main's build, one at a time::

  signoff run signoff/fvp.toml -j 9 --record --out build/signoff/fvp
  SIGNOFF PASS fvp: 30 passed; not applicable: frozen, antenna, levels, record
  signoff run signoff/fvp_1g2.toml -j 11 --record --out build/signoff/fvp_1g2
  SIGNOFF FAIL fvp_1g2 (not signed off): 28 passed; failed: mutants; not applicable: frozen,
    antenna, levels, faults, record
  error run: the bench does not build: %Error: tests/cases/fvp_idle_tb.sv:185:24: Can't find
    definition of 'u_fit_array' in dotted scope/variable: 'dut.u_fit_array'

The 1.2 GHz run read the idle bench after commit cca7409 had added a count of the lanes' gated
clock edges to it (see Mutants and coverage below). The mutant check builds each bench around a
flat model of the mutated design, in which those internal references do not exist, so its
build failed and the check stopped. Commit 8645c8b reverts the count, and
``signoff run signoff/fvp_1g2.toml --only mutants -j 14 --out build/signoff/m32-1g2`` on the same
layout then gave::

  PASS  mutants      2 of 2 items passed, 534 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: control: 80.0% by the design's own bench alone, which is what binds at a release


Both runs wrote their rows of ``runs/signoff.csv`` (record not applicable for that reason). The
project's own checks passed on the same layout: the 18 SDC views read back alone, the timing
views at both grades (8 checks, largest arc at 83% of the tolerance), corner timing at both
grades, the floorplan check (26 passed), scan shift (12 chains of 607 shifts, 7,284 flops),
four-state on the RTL and the netlist, and the Vt mix (SLVT 9.8%).

Power
=====

The first sign-off of this RTL's area (commit baeccb1, the layout of r31) passed at 1.0 GHz but
read 62.76 mW on the workload, over release 1.2's 62.52 mW. Sign-off's power table, read by
``make power-breakdown`` and compared by instance group with r29's:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group (mW at TT, 1.0 GHz)
     - r29 (1.2)
     - baeccb1
     - d5097e7
   * - Lanes' ``z_local`` and ``z_times_3`` (136 flops)
     - 0.017
     - 0.171
     - 0.018
   * - Result entries' flops
     - 0.091
     - 0.244
     - 0.084
   * - Flops, all
     - 4.529
     - 4.715
     - 4.405
   * - Clock tree
     - 1.621
     - 1.781
     - 1.686
   * - Other buffers and logic
     - 5.161
     - 5.139
     - 5.097
   * - Total
     - 62.524
     - 62.762
     - 62.307

The z copies had moved to the ungated clock, and the entries' color flops saw
their inputs follow every word that the state loop read, fitted or not. Commit d5097e7 loads the
z copies through the lane's clock gate in the two cycles after a start (and in reset), and holds
the colors to the entries at 0 between fit words; that costs 27.7 um2 of cells at synthesis
(4,172.8 to 4,200.5 um2). The rest of the difference is the write bus to the state macros,
whose buffers read 0.17 mW more switching in this placement.

Utilization (DR-19)
===================

``make layout-check`` on this layout::

  PASS utilization: 52.38% of 191.322 x 287.280 um at the floorplan, target 52 +/- 0.5%, margin to the top 63.9 um2

The margin to 52.5% is 63.9 um2, about 219 flops of 0.2916 um2. Routed, the core holds 54.7%.

Release 1.2 and release 1.3
===========================

.. list-table:: Release 1.2 and release 1.3
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (release 1.2: runs r28 and r30; release 1.3: this run)
     - Release 1.2, 1.0 GHz
     - Release 1.3, 1.0 GHz
     - Release 1.2, 1.2 GHz
     - Release 1.3, 1.2 GHz
   * - Utilization at the floorplan
     - 52.84%
     - 52.38%
     - 52.84%
     - 52.38%
   * - Utilization of the core, routed
     - 55.3%
     - 54.7%
     - 55.3%
     - 54.7%
   * - Cells at synthesis (without buffers and ties)
     - 27,800 (27,720)
     - 26,798 (26,720)
     - 27,800 (27,720)
     - 26,798 (26,720)
   * - Flops at synthesis
     - 8,133
     - 7,294
     - 8,133
     - 7,294
   * - Cell area at synthesis: flops, logic, buffers, clock gates (um2)
     - 2,373.4, 2,048.1, 14.2, 15.0
     - 2,128.6, 2,040.5, 12.3, 18.9
     - the same
     - the same
   * - Cell area, routed
     - 5,533.6 um2
     - 5,223.9 um2
     - 5,533.6 um2
     - 5,223.9 um2
   * - Placed cells
     - 32,562
     - 31,751
     - 32,562
     - 31,751
   * - Hold buffers
     - 1,172
     - 1,079
     - 1,172
     - 1,079
   * - Setup at SS, TT, FF (func, bist)
     - +211.8, +272.6, +302.5 ps
     - +205.5, +264.1, +292.3 ps
     - +43.8, +104.6, +134.5 ps
     - +37.5, +96.1, +124.3 ps
   * - Output setup at SS, TT, FF (func, bist)
     - +224.9, +245.4, +256.6 ps
     - +148.4, +194.9, +219.6 ps
     - +89.2, +135.5, +159.3 ps
     - +98.9, +142.8, +166.2 ps
   * - Hold at SS, TT, FF (every mode)
     - +6.2, +6.7, +4.4 ps
     - +25.5, +15.2, +7.6 ps
     - +6.2, +6.7, +4.4 ps
     - +25.5, +15.2, +7.6 ps
   * - Power at TT on the workload, estimate
     - 62.5 mW
     - 62.3 mW
     - 68.2 mW
     - 67.9 mW
   * - Macro clock pins (Liberty)
     - 16.0 mW
     - 16.0 mW
     - 19.2 mW
     - 19.2 mW
   * - Macro other pins and leakage (Liberty)
     - 2.9 mW
     - 2.9 mW
     - 3.1 mW
     - 3.1 mW
   * - Flops, clock tree and clock gates
     - 6.3 mW
     - 6.2 mW
     - 7.6 mW
     - 7.5 mW
   * - Hold buffers
     - 0.20 mW
     - 0.10 mW
     - 0.24 mW
     - 0.12 mW
   * - Other buffers and logic
     - 5.2 mW
     - 5.1 mW
     - 6.2 mW
     - 6.1 mW
   * - ``clk_core`` mean insertion delay at SS, TT, FF
     - 258.6, 194.6, 158.6 ps
     - 272.9, 202.6, 163.8 ps
     - the same
     - the same
   * - ``clk_core`` spread at SS, TT, FF
     - 25.6, 28.7, 29.9 ps
     - 33.3, 23.0, 18.0 ps
     - the same
     - the same
   * - ``hclk`` mean insertion delay at SS, TT, FF
     - 135.0, 103.5, 85.4 ps
     - 156.4, 117.7, 96.0 ps
     - the same
     - the same
   * - Static drop on VSS and VDD, estimate
     - 1.50% and 1.32%
     - 1.68% and 1.39%
     - 1.76% and 1.55%
     - 1.99% and 1.66%

Slacks below release 1.2's
==========================

* Setup at SS from ``res_tready``: the worst register path is ``res_tready`` to
  ``u_result_out.credit[2]``, +205.5 ps at 1.0 GHz and +37.5 ps at 1.2 GHz (release 1.2: +211.8 and
  +43.8 ps). The port's budget is taken from the reference register that sign-off's helper
  picks, a result entry's flop behind its entry's clock gate (282 ps at SS in r31), about 50 ps
  later than the credit register's clock; the path itself is about 155 ps.
* Output setup from ``hresetn`` to ``ahb_hresp``, +148.4 ps at 1.0 GHz (release 1.2: +224.9 ps
  on ``ahb_hreadyout``). The hold repair put a delay cell (HB4xp67, 85 ps) on ``hresetn``
  ahead of its buffer tree; the path has 1.6 ns outside on the way in and 2.0 ns on the way out
  of the 4 ns bus cycle. It is the block's worst setup figure at 1.0 GHz.
* Output setup of ``res_tvalid`` at SS (DR-23), from the port reset stage: +268.5 ps at 1.0 GHz
  (release 1.2: +284.7 ps) and +100.5 ps (release 1.2: +116.7 ps) at 1.2 GHz; ``pix_tready`` +355.5 ps (release 1.2:
  +371.1 ps) and +187.5 ps (release 1.2: +203.1 ps) at 1.2 GHz. Both ports keep their reset stages.
* ``clk_core`` mean insertion delay at SS 272.9 ps (release 1.2: 258.6 ps) and spread 33.3 ps
  (25.6 ps), with 17 more clock gates in the result buffer (one for each entry's color).

Mutants and coverage
====================

Coverage is 99.7% of lines and 98.6% of branches at both grades. At 1.0 GHz 29 of 30 mutants
and 16 of 20 in control logic are caught by the design's own bench (96.7% and 80.0%); at 1.2 GHz
28 of 30 and 16 of 20 (93.3% and 80.0%), and the idle bench, an extra bench run, catches
``lanes_empty`` stuck at 0, as in release 1.2. Beside the four survivors of run r17 (``r27-mutants.rst``) the draw of this RTL
leaves one new one in control logic:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - ``~rst_n`` inverted in the clock gate enable of ``u_fit_array.g_lane[2].u_fit_lane``
     - The lane's clock then runs at every edge out of reset and stops in reset unless a valid
       bit is set. Its valid bits clear in reset whenever one of them is set, the ``z`` copies
       load at every edge out of reset, and every result stays the same. Only the clock
       activity of the lane changes.

A count of the lanes' gated clock edges over 40 idle cycles, added to the idle bench in commit
cca7409, caught that mutant when it was applied by hand to every lane (the simulator, the RTL
and ``+case=short``)::

  2749.500 ns check failed: lane 0 clock rose 40 times in 40 idle cycles

and passed on the design. The mutant check cannot build it, because it simulates a flat model
of each mutated design in which the bench's references into the lanes do not exist (the 1.2 GHz
run above), so commit 8645c8b reverts it and the survivor stays listed.

CI on a clean clone (DR-22)
===========================

``.ci/run`` on a clean clone of commit baeccb1 with an empty home took 1,154 s and ended
``ci: 8 passed, 0 failed``. By part:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Seconds
   * - Model self-test and vectors (``model-check``)
     - 3
   * - Sign-off checks of the sources (``ci-bench``): 1.0 GHz lock, design, bench, coverage and
       mutants on 10 cores, beside 1.2 GHz lock, design and bench on 4 (412 s)
     - 917
   * - Lint
     - 0
   * - Synthesis and equivalence
     - 27
   * - Layout through placement
     - 34
   * - Clock tree and floorplan check (``layout-check``)
     - 90
   * - Equivalence of the placed scan netlist
     - 10
   * - Sign-off's early checks
     - 69
   * - Packages and the rest
     - 4

The 1.2 GHz grade's coverage and mutants run in ``make bench`` and ``make signoff``. The two
commits after baeccb1 change the RTL and the idle bench but add no bench run; the idle bench's
new check adds 44 cycles to each of its 24 trials.
