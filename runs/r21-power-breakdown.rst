==============================================
r21: where power and cells go in release 1.0
==============================================

Release 1.0 was rebuilt from a clean checkout of commit 7ccda64 with ``make signoff``, which
gives the layout of runs r18 to r20 (34,664 placed cells, 6,052 hold buffers, 111.33 mW). Its
verdict::

  SIGNOFF PASS fvp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check had no locked limits beside that checkout and compared nothing. Run r20 compared
them on the same commit. Sign-off measured setup +45.6 ps at SS and hold +8.2 ps at FF, and the
17 figures of ``runs/signoff.csv`` (wire length, cell area, slacks, power and the rest) come out
equal to the digits recorded there.

``scripts/power_breakdown.py`` (commit 2290c84) then read that run's sign-off folder (the
per-instance power table at TT on the workload, the workload's activity, the clock list and
``report.json``), the routed DEF, the scan chain list and the kit's TT Liberty that sign-off's
power session read::

  make power-breakdown CHECKS_DIR=build/h-power POWER_SIGNOFF_DIR=CHECKOUT/build/signoff/fvp \
    LAYOUT_DIR=CHECKOUT/build/fvp/layout

Here ``CHECKOUT`` stands for the clean checkout. The script took 10 s. Before it counts, it
requires that the DEF is the one that sign-off judged (its sha256 is among the report's inputs),
that the table lists every instance of the DEF under the same cell, and that the table plus the
per-macro figures equals ``power_mw``. It writes ``power_breakdown.tsv`` and
``power_breakdown.rst`` under ``CHECKS_DIR/power_breakdown``.

Power by class
==============

Classes come from the DEF and the Liberty. The clock tree is every buffer or inverter on the
way from ``clk_core`` or ``hclk`` to a register, macro or clock gate. Hold buffers are the cells
that hold repair names ``holdN`` (``repair_timing -hold`` in ``flow/cts.tcl``, ``flow/route.tcl``
and ``flow/eco.tcl``), all of them BUFx2 to BUFx6f. Other buffers are the remaining
non-inverting buffers, and logic includes the inverters off the clock tree.

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - State macros, 256x256
     - 8
     - 21.569
     - 0.648
     - 1.031
     - 23.248
   * - Luma macros, 128x64
     - 4
     - 21.569
     - 0.034
     - 0.516
     - 22.119
   * - Color macros, 128x64
     - 4
     - 21.520
     - 0.037
     - 0.516
     - 22.073
   * - Flops
     - 6,898
     - 3.901
     - 0.426
     - 0.019
     - 4.345
   * - Lockup latch
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Clock gates
     - 29
     - 0.016
     - 0.006
     - 0.000
     - 0.021
   * - Clock tree
     - 379
     - 0.608
     - 1.330
     - 0.002
     - 1.940
   * - Hold buffers
     - 6,052
     - 0.346
     - 0.103
     - 0.009
     - 0.459
   * - Other buffers
     - 1,946
     - 0.237
     - 1.890
     - 0.013
     - 2.140
   * - Logic
     - 19,090
     - 1.039
     - 1.887
     - 0.055
     - 2.981
   * - Tie cells
     - 269
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Liberty power
     - 34,680
     - 70.805
     - 6.362
     - 2.160
     - 79.326
   * - Sign-off's per-macro figures (8 x 3.0, 8 x 1.0)
     - 16
     -
     -
     -
     - 32.000
   * - Total (``power_mw``)
     -
     -
     -
     -
     - 111.326

The 100,184 fill, tap and decap cells have no Liberty and count zero. The clock tree and the
clock gates (1.961 mW) equal sign-off's ``clock_power_mw``, and the flops and the latch equal its
``sequential_power_mw`` (4.346 mW).

The table gives one internal figure a macro, so the script splits it with the macro Liberty.
Every clock pin takes 1.345 pJ an edge, rise and fall alike and independent of the edge rate,
and the activity gives it 2 edges a cycle in every cycle of the run. That product is the clock
pins' share. The rest of the internal power (0.013 pJ an edge on the other input pins) and the
switching power of the macro's output nets count as other pins. Leakage is the Liberty's
128.9 uW a macro.

.. list-table:: Macro power by pin (mW)
   :header-rows: 1
   :widths: 30 10 12 12 12 12 12

   * - Group
     - Macros
     - Clock pins
     - Clock pins, mW
     - Other pins
     - Leakage
     - Total
   * - State, 256x256
     - 8
     - 8
     - 21.520
     - 0.697
     - 1.031
     - 23.248
   * - Luma, 128x64
     - 4
     - 8
     - 21.520
     - 0.083
     - 0.516
     - 22.119
   * - Color, 128x64
     - 4
     - 8
     - 21.520
     - 0.037
     - 0.516
     - 22.073
   * - All macros
     - 16
     - 24
     - 64.560
     - 0.818
     - 2.062
     - 67.440

Macro accesses on the workload
==============================

A port's cycles high and its bursts (rising edges) come from the duty and toggle rate that
sign-off's activity gives the pin, over the whole simulated run of 39,354 ``clk_core`` cycles
(39,354.5 ns, reset included). Duty is cycles high over those 39,354 cycles. The bench's own
count from the START write to the last result is 38,940 cycles, so the duties over that span are
about 1% higher.

.. list-table::
   :header-rows: 1
   :widths: 26 14 10 16 14 10

   * - Group
     - Port
     - Macros
     - Cycles high
     - Bursts
     - Duty
   * - State, 256x256
     - ``ce_in``
     - 8
     - 6,144
     - 6,144
     - 15.6%
   * - Luma, 128x64
     - ``ren_in``
     - 4
     - 18,432
     - 18,432
     - 46.8%
   * - Luma, 128x64
     - ``wen_in``
     - 4
     - 9,216
     - 36
     - 23.4%
   * - Color, 128x64
     - ``ren_in``
     - 4
     - 9,216
     - 72 to 73
     - 23.4%
   * - Color, 128x64
     - ``wen_in``
     - 4
     - 9,216
     - 72
     - 23.4%

Every macro of a group has the same count, except that ``u_color_delay.u_color_0`` has one
burst more on ``ren_in``. A state macro is accessed in single cycles, one cycle in 6.4. A luma
macro reads in single cycles, one for every other of the 36,864 pixel beats, and writes in 36
runs of 256 cycles. A color macro reads and writes 9,216 cycles each, in runs of about 128. If
each clock pin had edges only in the cycles that its enable is high, the clock pins would take
about 16.0 mW in place of 64.6 mW (3.36 state, 7.56 luma, 5.04 color), and the macros about
18.8 mW in place of 67.4 mW. That is an estimate from these duties, before the gates' own power,
and it agrees with the expected figure of about 20 mW.

Hold buffers
============

A hold buffer is followed through buffers and inverters to the pins it reaches. A scan input is
the SI pin of a chain's flop or the D pin of its lockup latch, as the scan chain list names them.
Data input is the D pin of a flop, and logic input a gate on the way to one.

.. list-table:: Hold buffers by what they drive
   :header-rows: 1
   :widths: 50 25 25

   * - Drives
     - Hold buffers
     - Share
   * - Scan input
     - 4,580
     - 75.7%
   * - Data input of a flop
     - 678
     - 11.2%
   * - Input of a logic gate
     - 626
     - 10.3%
   * - Output port
     - 115
     - 1.9%
   * - Reset pin of a reset synchronizer
     - 32
     - 0.5%
   * - Macro input
     - 21
     - 0.3%
   * - All
     - 6,052
     - 100%

99 buffers reach pins of two classes, and count in the first class of this order: scan, data,
macro, logic, port, other. As a cross-check, each of the 6,879 scan links was traced back from
its scan input to the flop before it, and was sorted by whether both flops hang on the same
clock leaf (the buffer or gate that drives their CLK pins).

.. list-table:: Scan links by the clock leaf of their two flops
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Link
     - Links
     - With hold buffers
     - Hold buffers
     - Other buffers, inverters
   * - Same leaf
     - 2,636
     - 2
     - 2
     - 90
   * - Other leaf
     - 4,243
     - 3,455
     - 4,576
     - 145
   * - All
     - 6,879
     - 3,457
     - 4,578
     - 235

Links between flops of one leaf need almost no hold buffer (2 of 2,636), and 81% of the links
that change leaf need at least one. The 4,578 buffers on the links and the 4,580 that reach a
scan input differ by the 2 buffers between a ``scan_in`` port and its chain's first flop.

Clock gating, leakage and cells
===============================

.. list-table:: Flops behind a clock gate (29 gates)
   :header-rows: 1

   * - Clock
     - Flops
     - Behind a gate
     - Share
   * - ``clk_core``
     - 6,641
     - 5,976
     - 90.0%
   * - ``hclk``
     - 257
     - 35
     - 13.6%
   * - All
     - 6,898
     - 6,011
     - 87.1%

A flop counts as behind a gate when its CLK pin is reached from the clock port through an
integrated clock gate.

.. list-table:: Leakage at TT by threshold flavor (mW)
   :header-rows: 1

   * - Flavor
     - Cells
     - Leakage
     - Share of the cells' leakage
   * - LVT (``_L``)
     - 30,159
     - 0.045
     - 45.6%
   * - SLVT (``_SL``)
     - 4,505
     - 0.053
     - 54.4%
   * - Standard cells
     - 34,664
     - 0.098
     - 100%
   * - Macros
     - 16
     - 2.062
     -

.. list-table:: Placed cells by class
   :header-rows: 1

   * - Class
     - Cells
     - Share
   * - Flops
     - 6,898
     - 19.9%
   * - Lockup latch
     - 1
     - 0.0%
   * - Clock gates
     - 29
     - 0.1%
   * - Clock tree
     - 379
     - 1.1%
   * - Hold buffers
     - 6,052
     - 17.5%
   * - Other buffers
     - 1,946
     - 5.6%
   * - Logic
     - 19,090
     - 55.1%
   * - Tie cells
     - 269
     - 0.8%
   * - Placed cells
     - 34,664
     - 100%

The layout also holds 100,184 fill, tap and decap cells and the 16 macros. No placed cell has
an output without a load, so the layout holds no spare gate. Of the tie cells, 255 hold the 256
write-mask bits of the color macros high, and the other 14 drive set and data pins of flops and
the inputs of eight buffers.

Expected figures
================

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Expected
     - Measured
     - Agrees
   * - Liberty power of all cells and macros
     - 79.3 mW
     - 79.326 mW
     - yes
   * - Macro clock pins
     - 64.6 mW
     - 64.560 mW
     - yes
   * - State, luma and color macros
     - 23.3, 22.1, 22.1 mW
     - 23.248, 22.119, 22.073 mW
     - yes
   * - Flops, clock tree, hold buffers
     - 4.35, 1.94, 0.46 mW
     - 4.345, 1.940, 0.459 mW
     - yes
   * - Placed cells
     - 34,664
     - 34,664
     - yes
   * - Hold buffers
     - 6,052
     - 6,052
     - yes
   * - Hold buffers that drive a scan input
     - about 5,160
     - 4,580
     - no
   * - State macro access
     - about 1 cycle in 6
     - 1 in 6.4
     - yes

The expected figures are those of *FVP stack processor: architecture*, section "Release 1.1:
power and area recovery". The one that differs is the share of hold buffers on the scan chains,
75.7% in place of about 85%. Two independent counts agree: 4,580 forward from each hold buffer,
and 4,578 back from each scan input plus the 2 ahead of the chains' first flops. The other 1,472
hold buffers sit on functional paths, ports and reset pins, and stitching by leaf leaves them in
place. The release 1.1 target of at most 1,500 hold buffers therefore leaves room for only about
30 buffers where a chain changes leaf, unless the new clock tree also removes some of the
functional ones.

Bad input
=========

``tests/cases/damage_power_table.py`` copies a power table and cuts one row after its third
field, the first macro row unless told otherwise. On the table of this run::

  python3 tests/cases/damage_power_table.py --input CHECKOUT/build/signoff/fvp/power/instances.tsv \
    --output build/h-power/instances_broken.tsv
  python3 scripts/power_breakdown.py --signoff CHECKOUT/build/signoff/fvp \
    --def CHECKOUT/build/fvp/layout/7_eco.def --chains CHECKOUT/build/fvp/layout/scan_chains.tsv \
    --liberty $FLOW_HOME/platforms/asap7/lib/NLDM --power-table build/h-power/instances_broken.tsv
  FAIL power-breakdown: build/h-power/instances_broken.tsv:128138: 3 fields, expected 6

It exited with status 1. Line 128138 is ``u_color_delay.u_color_0.u_macro``.

Not measured
============

Every power figure here is sign-off's TT power on the workload's zero-delay activity, so glitch
power is left out. The macro power is an estimate, because the kit's macro Liberty has a typical
view only and prices every clock edge the same, with or without an access, and sign-off adds the
specification's 3.0 and 1.0 mW a macro on top. The split of a macro's internal power into clock
pins and other pins is computed from the Liberty and the activity, since the table has no
figure for each pin. The gated clock power above is estimated by hand from the duties and was not
run. The hold buffer classes rest on the chain list and the hold buffers' names, and no timing
was read, so it is not shown which of the 1,472 functional hold buffers a new tree would keep.
The script is not among sign-off's planted faults.
