=====================================
r22: closing run of release 1.1
=====================================

A clean checkout of commit 665686d, beside the locked limits, was built and judged with one
command, ``make signoff SIGNOFF_ARGS=--record``, in 40 minutes. The verdict::

  SIGNOFF PASS fvp: 30 passed; not applicable: frozen, antenna, levels, record

Record was written, not compared, as ``--record`` does, and ``runs/signoff.csv`` holds its
figures. The lock check compared the locked limits, the locked testbench and vectors of release
1.0 and the pending list (0 of 15 locked files changed). The goals were judged::

  goals  bench_frame_cycles 3072 (at most 3072), bench_stall_cycles 0 (at most 0),
         bench_bist_cycles 2572 (at most 39999), die_area_um2 54963 (at most 55000),
         power_mw 62.261 (at most 70)
  size   25482 cells (at most 75000), buffers and ties aside; 50000 planned

The bench passed unchanged, March C- took 2,572 cycles, coverage stayed at 99.7% of lines and
98.7% of branches, mutants at 29 of 30 and 16 of 20 with the five survivors of run r17, and the
gate-level runs, equivalence and the four planted faults passed. The project's
own checks passed on the same layout: corner timing, the nine SDC views, the four timing views
read back at a top, the floorplan check (26 of 26), scan shift, four-state on the RTL and the
netlist, and the Vt mix (SLVT 12.7%). The routed DEF equals that of the development build of the
same scripts byte for byte. The placement by unit is ``r22-units.png``, drawn by
``make unit-picture`` (``flow/unit_picture.py``) from the routed DEF.

.. image:: r22-units.png
   :alt: placement of release 1.1 coloured by unit, with the macros outlined and named

Release 1.0 and release 1.1
===========================

Release 1.0's figures are those of run r18 (the same layout as r19 to r21); the power and cell
classes come from ``make power-breakdown`` on each sign-off folder (run r21 for release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power at TT on the workload (sign-off)
     - 111.33 mW
     - 62.26 mW
   * - Macro clock pins (Liberty)
     - 64.56 mW
     - 15.96 mW
   * - Macro other pins and leakage
     - 2.88 mW
     - 2.88 mW
   * - Flops, clock tree and clock gates
     - 6.31 mW
     - 6.20 mW
   * - Hold buffers
     - 0.46 mW
     - 0.12 mW
   * - Other buffers and logic
     - 5.12 mW
     - 5.10 mW
   * - Sign-off's figure for each macro
     - 32.00 mW
     - 32.00 mW
   * - Placed cells
     - 34,664
     - 30,621
   * - Hold buffers
     - 6,052
     - 1,354
   * - Clock gates
     - 29
     - 53
   * - Cell area
     - 5,340.6 um2
     - 5,035.7 um2
   * - Static drop, VSS and VDD (estimate)
     - 1.96% and 1.51%
     - 1.25% and 0.98%

Slack by mode and corner
========================

Sign-off's worst slack in ps; output paths are given apart, as the sign-off reports them.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - Worst path in release 1.1
   * - Setup SS, TT, FF (func, bist)
     - +45.6, +189.8, +232.8
     - +64.5, +188.1, +236.1
     - ``z_local[2]`` to ``g_lane[0]`` ``product_3[26]`` at SS
   * - Output setup SS, TT, FF (func, bist)
     - +164.3, +238.5, +257.0
     - +82.1, +183.2, +241.3
     - ``u_core_reset_sync.stage2`` to ``res_tvalid``
   * - Hold SS, TT, FF (func, bist)
     - +29.1, +15.9, +8.2
     - +21.5, +16.2, +8.9
     - ``scan_in[0]`` to ``u_ahb_regs.data_error`` SI at SS
   * - Output setup SS, TT, FF (shift)
     - +1,819, +1,843, +1,857
     - +1,803, +1,832, +1,848
     - ``hresetn`` to ``ahb_hreadyout``
   * - Hold FF (shift)
     - +8.2
     - +5.8
     - ``rst_core_n`` to ``sequence_delay[1]`` D
   * - Removal FF, recovery SS (func, bist)
     - +72.9, +516.4
     - +70.0, +420.8
     - ``rst_core_n`` to the core reset synchronizer

Where release 1.1 reads less than release 1.0:

* Setup at TT, 1.7 ps less: ``res_tready`` through its buffer tree to the load enables of the 163
  output register bits. What moved it by 1.7 ps was not traced.
* Output setup of ``res_tvalid``, 82 ps less at SS: the path from the core reset synchronizer
  through the test-mode bypass and the reset AND of the output. Setup repair now leaves the reset
  distribution as it was built, the bypass among it, and hold repair pads the segment from the
  AND to the pin, which the path from ``rst_core_n`` shares. ``rst_core_n`` has a minimum input
  delay of 0 against the clock itself and ``res_tvalid`` a minimum output delay of 0, so that path
  must be as long as the clock tree. The slack is 8% of the period.
* Hold at SS, 7.6 ps less: ``scan_in[0]`` into the first flop of chain 0, which runs on ``hclk``.
  Its input delay now counts from ``hclk`` (``constraints/fvp_ports.sdc``), so the path is
  checked for hold against that clock, which release 1.0 left to the crossing bound alone.
* Hold at FF in shift, 2.4 ps less: ``rst_core_n`` through the test-mode bypass, which the shift
  mode opens, into a synchronous reset. The ECO pads hold to 4 ps in its own timing, which reads
  this path at +6.5 ps.
* Output setup in shift, 9 to 16 ps less, and recovery and removal at the reset synchronizers,
  2.9 ps less at FF: the reset pins' paths, whose hold repair and setup repair are those of the
  two points above.

Clock trees and the macro clock pins (DR-12)
============================================

Arrival at the register clock pins from sign-off's timing tables (``timing/func/CORNER/sta.tsv``),
and at the 24 macro clock pins from the flow's single-corner session on its extracted wires
(``8_clock_CORNER.rpt``), where the registers read 260.5 to 285.6 ps at SS and 151.7 to 178.8 ps
at FF:

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Registers, earliest to latest
     - Mean
     - Spread
     - Macro clock pins
     - Macro pin slew
   * - ``clk_core`` SS
     - 264.4 to 288.4 ps
     - 273.2 ps
     - 24.0 ps
     - 242.8 to 261.7 ps
     - at most 44.9 ps
   * - ``clk_core`` TT
     - 194.6 to 217.8 ps
     - 204.2 ps
     - 23.3 ps
     - 183.1 to 196.4 ps
     - at most 31.3 ps
   * - ``clk_core`` FF
     - 155.3 to 182.6 ps
     - 165.7 ps
     - 27.3 ps
     - 145.9 to 164.5 ps
     - at most 24.3 ps
   * - ``hclk`` SS
     - 155.7 to 172.8 ps
     - 157.6 ps
     - 17.2 ps
     -
     -
   * - ``hclk`` TT
     - 117.3 to 125.6 ps
     - 118.6 ps
     - 8.4 ps
     -
     -
   * - ``hclk`` FF
     - 94.7 to 99.6 ps
     - 95.9 ps
     - 4.9 ps
     -
     -

The tree stage took out the buffer that the tree builder put below each macro gate and grew the
gates for the 25 fF pins (19 ICGx6p67DC and 5 ICGx8DC). No macro pin lands after the registers,
which the review asked for, but they land early: the earliest is 17.7 ps before the earliest
register at SS and 5.8 ps at FF in the flow's reading, and their mean 14.3 ps before the
registers' mean at SS and 6.6 ps at FF. Early macro pins favour hold at the 3,280 macro inputs and cost setup into the
macros, which sign-off checked at every corner. ``hclk``'s latest sink is the lockup latch, now
clocked from the last ``hclk`` flop's leaf.

Hold buffers by what they drive, through other hold buffers, from the routed DEF:

.. list-table::
   :header-rows: 1

   * - Load
     - Release 1.0
     - Release 1.1
   * - Scan input
     - 4,580
     - 261
   * - Flop data input
     - 678
     - 804
   * - Logic input
     - 626
     - 176
   * - Output port
     - 115
     - 92
   * - Macro input
     - 21
     - 15
   * - Reset pins of the synchronizers and other
     - 32
     - 6

Of the 6,879 scan links, 6,558 join flops on one leaf and none of them needs a hold buffer; 257
of the 321 links between leaves take 260. Hold repair pads with HB4xp67 first and mends the rest
with buffers: 1,354 cells against the target of 1,500.

Scan chains (DR-13)
===================

The chains were stitched again after the tree, and the own checks read the list written there::

  PASS chains-clock-changes: 0 chains change clock more than once
  PASS chains-clock-order: 0 chains not in the order hclk then clk_core
  PASS chains-lockup: 0 lockup latches out of place or missing
  PASS scan-shift: 12 chains, 6890 flops, 1 lockup latch, 574 to 575 shifts long, 4636 shifts
       checked with either clock 2.0 ns late

Chain 0 holds the 253 ``hclk`` flops first and its one lockup latch at the change of clock. The
planted scan fault still fails scan shift (``FAIL scan-shift: 12 chains, wrong: 4,``), and
sign-off's crossings check, which fails a chain that ends on a synchronizer's first stage,
passed. A chain list with two rows of chain 0 swapped (``tests/cases/swap_chain_rows.py``) fails
the three new items::

  FAIL chains-clock-changes: 1 chains change clock more than once: chain 0 changes 4 times
  FAIL chains-clock-order: 1 chains not in the order hclk then clk_core: chain 0 (hclk clk_core hclk clk_core hclk)
  FAIL chains-lockup: 3 lockup latches out of place or missing: chain 0 position 5, a change of clock without a latch; ...

Cells (DR-14)
=============

Sign-off's structure check of the netlist passed (7 of 7: no unlisted latch, loop, constant
output, unread input, undriven net or fighting driver). The breakdown finds no placed cell whose
outputs drive nothing, after the restitch of commit 665686d removes the clock buffer that the
lockup latch left alone. No spare cells are added.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - Flops and the lockup latch
     - 6,899
     - 6,899
   * - Clock gates
     - 29
     - 53
   * - Clock tree
     - 379
     - 411
   * - Hold buffers
     - 6,052
     - 1,354
   * - Other buffers
     - 1,946
     - 2,000
   * - Logic and tie cells
     - 19,359
     - 19,904
   * - Placed cells
     - 34,664
     - 30,621

Hand-off views
==============

The nine SDC views read alone with the mode's slack, and the four timing views passed against
the block's own timing::

  PASS timing model func_FF: 682 arcs of 358 ports within 5% (8% for min clock to output) of
       their path delays, largest 94% of the tolerance at ahb_hrdata[7] (clock to output)

In the func view at FF, the 151 input hold arcs lie within -0.13 and +3.84 ps of the block's own
hold, and the 190 minimum clock-to-output arcs 8.9 to 20.6 ps (5.2 to 6.7%) above the block's
early-derated arrival, so the view reads hold at the top's inputs that much better than the
block. Sign-off's note on ports timed by a bound alone now names ``rst_core_n`` only, as
``scan_in[0]`` has its budget against ``hclk``. The pin order view equals release 1.0's
(``views/fvp_pins_1.0.csv``), outline row included, by sign-off's rebuilt check.

Not checked or open
===================

* The macro clock pins land before the registers' earliest arrival by up to 17.7 ps at SS, where
  the review asked for them within the spread.
* The flow's own timing holds ``scan_en`` to ``scan_out`` paths and the ``rst_core_n`` to
  ``res_tvalid`` path in one 1 ns cycle, which sign-off holds by case analysis or a bound; these
  set the flow's worst slack in ``7_eco_timing.rpt``.
* The macro power rests on the macros' typical Liberty and sign-off's figure for each macro, and
  the drop on that power: both are estimates.
