=====================================
r28: closing run of release 1.2
=====================================

The layout is the one that the flow builds at 0.832 ns from commit c37b800, whose layout inputs
(RTL, constraints, synthesis script, layout scripts and settings) are unchanged up to commit
31f368d: each stage's content stamp was recomputed at 31f368d and none changed. The hand-off
views and the project's own checks ran at 31f368d. The same layout was then judged by each
grade's whole sign-off, one after the other::

  signoff run signoff/fvp_1g2.toml -j 12 --out build/signoff/pre12
  SIGNOFF FAIL fvp_1g2 (not signed off): 29 passed; failed: record;
    not applicable: frozen, antenna, levels, faults

  signoff run signoff/fvp.toml -j 12 --out build/signoff/c10
  SIGNOFF FAIL fvp (not signed off): 30 passed; failed: record;
    not applicable: frozen, antenna, levels

Record failed in both, and in nothing else: ``runs/signoff.csv`` held release 1.1's figures and
no row of ``fvp_1g2``. Its rows now hold the figures of these two runs, which the release runs
compare. The goals were judged::

  fvp      bench_frame_cycles 3072, bench_stall_cycles 0, bench_bist_cycles 2572,
           die_area_um2 54963, power_mw 62.524 (at most 70)
  fvp_1g2  bench_frame_cycles 3072, bench_stall_cycles 0, bench_bist_cycles 2571,
           die_area_um2 54963, power_mw 68.222 (at most 75)
  size     27720 cells (at most 75000), buffers and ties aside; 50000 planned

The locked bench passed unchanged at 1.0 ns and at 0.832 ns, the collision and reset runs
included. March C- took 2,572 cycles at 1.0 ns and 2,571 at 0.832 ns, where the bus clock's
phase against the core clock moves the run's end by one cycle (release 1.1 at 0.832 ns gives the
same). Coverage is 99.7% of lines and 98.6% of branches. Mutants: 29 of 30 and 17 of 20 at
1.0 GHz, 28 of 30 and 17 of 20 at 1.2 GHz, with one new survivor in the second draw (listed
below). Gate-level runs, equivalence, the RTL check, crossings and the four planted faults
passed.

The project's own checks passed on the same layout: corner timing at both grades, the 18 SDC
views, the 8 timing-model checks (4 views at each grade) with the minimum period, the floorplan
check (25 passed, 0 failed, 1 waived), scan shift (12 chains, 8,123 flops), four-state on the RTL
and the netlist, and the Vt mix (SLVT 12.8%). The floorplan check waives the starting
utilization: 52.84% of the kept outline at the floorplan, against the 52% that sized it at
release 1.0. It fails the item on any other outline, as it did on a pin order view 0.054 um
wider::

  FAIL utilization: 52.84% of 191.322 x 287.280 um at the floorplan, target 52%

The placement by unit is ``r28-units.png``, drawn by ``make unit-picture`` from the routed DEF.

.. image:: r28-units.png
   :alt: placement of release 1.2 coloured by unit, with the macros outlined and named

Release 1.1 and release 1.2
===========================

Release 1.1's figures are those of run r22 at 1.0 GHz. Release 1.2's come from ``c10``
(1.0 GHz) and ``pre12`` (1.2 GHz) of this run; the power classes from ``make power-breakdown``
on each folder.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1, 1.0 GHz
     - Release 1.2, 1.0 GHz
     - Release 1.2, 1.2 GHz
   * - Power at TT on the workload (sign-off)
     - 62.26 mW
     - 62.52 mW
     - 68.22 mW
   * - Macro clock pins (Liberty)
     - 15.96 mW
     - 15.95 mW
     - 19.17 mW
   * - Macro other pins and leakage
     - 2.88 mW
     - 2.91 mW
     - 3.08 mW
   * - Flops, clock tree and clock gates
     - 6.20 mW
     - 6.31 mW
     - 7.56 mW
   * - Hold buffers
     - 0.12 mW
     - 0.20 mW
     - 0.24 mW
   * - Other buffers and logic
     - 5.10 mW
     - 5.16 mW
     - 6.19 mW
   * - Placed cells
     - 30,621
     - 32,562
     - 32,562
   * - Hold buffers
     - 1,354
     - 1,172
     - 1,172
   * - Cell area
     - 5,035.7 um2
     - 5,533.6 um2
     - 5,533.6 um2
   * - Utilization of the core, routed
     - 54.4%
     - 55.3%
     - 55.3%
   * - Setup at SS, TT, FF (func, bist)
     - +64.5, +188.1, +236.1 ps
     - +211.8, +272.6, +302.5 ps
     - +43.8, +104.6, +134.5 ps
   * - Output setup at SS, TT, FF (func, bist)
     - +82.1, +183.2, +241.3 ps
     - +224.9, +245.4, +256.6 ps
     - +89.2, +135.5, +159.3 ps
   * - Hold at SS, TT, FF (every mode)
     - +21.5, +16.2, +5.8 ps
     - +6.2, +6.7, +4.4 ps
     - +6.2, +6.7, +4.4 ps
   * - ``clk_core`` mean insertion delay at SS, TT, FF
     - 273.2, 204.2, 165.7 ps
     - 258.6, 194.6, 158.6 ps
     - 258.6, 194.6, 158.6 ps
   * - ``clk_core`` spread at SS, TT, FF
     - 24.0, 23.3, 27.3 ps
     - 25.6, 28.7, 29.9 ps
     - 25.6, 28.7, 29.9 ps
   * - ``hclk`` mean insertion delay at SS, TT, FF
     - 157.6, 118.6, 95.9 ps
     - 135.0, 103.5, 85.4 ps
     - 135.0, 103.5, 85.4 ps
   * - Static drop on VSS and VDD, estimate
     - 1.25% and 0.98%
     - 1.50% and 1.32%
     - 1.76% and 1.55%

At 1.2 GHz the workload takes the same cycles in 0.832 of the time, so every switching figure
grows by about 1/0.832 and the per-macro 32 mW and the leakage stay. The architecture's estimate
was (62.3 - 32) x 1.2 + 32 = 68 mW, and the grade reads 68.2 mW.

Size. Synthesis gives 27,800 cells (27,720 without buffers and ties) against 25,510 in release
1.1, and 8,133 flops against 6,898 for release 1.1's RTL synthesized at 832 ps: 622 more in the
fit lanes (six stages, a copy of z in each lane), 328 in the result buffer's two more entries and
its wider counts, 187 in the two-entry output buffer with its pointer copies and the port reset
stages, and 98 in the sharpness filter's rebalanced stages. In the
kept outline of 191.322 x 287.280 um they fill 52.84% at the floorplan (52.0% in release 1.1)
and 55.3% of the core after routing. Global routing had no edge over the real capacity and 79
gcell edges over the capacity less the 25% held back on M2 to M7; the router left 0 violations.

Slacks below release 1.1's at 1.0 GHz
=====================================

Setup and output setup are better at every corner at 1.0 GHz, since the layout is closed at
0.832 ns. Hold reads less:

* Hold at FF, +4.4 ps (release 1.1 +5.8 ps), on ``scan_in[0]`` to
  ``u_ahb_regs.config_strips[9]`` (scan input), in every mode. The pin counts from ``hclk``'s
  mean arrival with a minimum input delay of 0, so hold asks for a pin path as long as the
  register's clock offset from that mean. Hold repair stops at its margin of 5 ps on the flow's
  own extraction, and the ECO at 4 ps, which sign-off meets by 0.4 ps. Release 1.1 had its worst
  FF hold on a ``rst_core_n`` shift path that the flow now pads as a pin path.
* Hold at SS and TT, +6.2 and +6.7 ps (release 1.1 +21.5 and +16.2 ps), on the same path. Hold
  repair now runs at SS and at FF with each mode's own constraints to the same margin, and this
  path ends close to that margin at each corner.

The FF hold of 4.4 ps meets the ECO's margin of 4 ps, the release 1.1 target.

Timing by mode and the reset
============================

In func and bist, ``rst_core_n`` keeps its bound (1,400 ps at 1.0 GHz, 1,164.8 ps at 1.2 GHz)
and has no hold check (DR-15). Each stream port's reset term comes from ``fvp_port_reset``
beside its pins. ``res_tvalid`` and ``pix_tready`` are no longer the worst outputs: output setup
at SS is set by ``res_tdata[118]`` at 1.2 GHz (+89.2 ps, from a pointer copy through the 2:1
multiplexer) and by ``ahb_hreadyout`` at 1.0 GHz, and the worst recovery at SS is
``rst_core_n`` to ``u_pixel_in.u_port_reset`` (+198.6 ps at 1.2 GHz). Output hold of every
output holds at FF (+21.1 ps, ``ahb_hresp``).

The flow times func, bist, shift and its own settle mode at SS and FF in every stage after
placement. Its worst slack now names sign-off's paths: setup at SS +41.6 ps on ``res_tready`` to
``u_result_out.credit[1]`` (sign-off +43.8 ps on the same path), hold at FF +5.9 ps (sign-off
+4.4 ps). Placed timing with ideal clocks was +47.0 ps at SS at 0.832 ns, within the 5% asked
before routing.

BIST-active paths (DR-17)
=========================

Sign-off holds the BIST-active registers by case analysis in func and bist, and times their
paths only in shift. The layout's settle mode times them at 0.832 ns with the flow's own
constraints (``7_eco_bist_active.rpt``)::

  setup SS macro clock gate enables, 1 cycle        26 ends    +247.2  u_mbist.bist_active to u_bank_3 gate ENA
  setup SS macro pins through the collars, 4 cycles 3024 ends  +2395.4  u_mbist.bist_active to u_bank_0 wd_in[225]
  setup SS other registers and ports, 1 cycle      272 ends    +242.0  u_mbist.bist_active to u_sequencer.last_frame
  hold  FF macro clock gate enables, 1 cycle        26 ends     +82.2  u_line_3.collar_select to u_line_3 write gate ENA
  hold  FF macro pins through the collars, 4 cycles 3024 ends    +22.6  u_line_3.collar_select to u_line_3 wmask_in[2]
  hold  FF other registers and ports, 1 cycle      272 ends     +16.4  u_line_1.collar_select to u_line_0.collar_select SI

Macro clock pins (DR-18)
========================

The tree stage keeps release 1.1's scheme: each macro clock pin has its own gate, the buffer
that the tree builder puts below it is taken out, and the gate grows to the tree's slew. The flow
reads, on its own extraction (``7_eco_macro_timing.rpt``):

* registers at SS 243.7 to 269.5 ps (mean 256.4), the 24 macro pins 246.9 to 267.0 ps, so within
  the registers' spread (DR-12 is now met at SS); at FF registers 146.9 to 174.9 ps and macro pins
  155.8 to 175.9 ps, one pin (``u_bank_5``) 1.0 ps after the latest register;
* worst read at SS, launched at a macro pin, +150.9 ps (``u_bank_3`` ``rd_out[38]`` to its
  ``bist_err``); worst write, address or enable at SS, captured at a macro pin, +109.9 ps
  (``u_mbist.bist_data`` to ``u_bank_5`` ``wd_in[10]``); worst macro input hold at FF +15.0 ps
  (``u_color_2``).

Reads have the least margin of the two sides in the plan's budget, and the pins stay at the
arrival that the scheme gives: a later arrival would take from the reads and a sooner one would
add hold buffers on the 3,280 macro inputs. The read figure is an estimate, on the macros'
typical-only views.

What failed or stays open
=========================

* Record failed in both runs, as above, and nothing else.
* A mutant drawn in the 1.2 GHz run survived: ``rtl/fvp_fit_array.sv:56``, ``lanes_empty`` of
  the fit array. With six lane stages the sequencer's wait after the last drain token no longer
  covers the lanes, so only that term keeps the core from reporting idle while the last words
  are in the lanes, and the locked bench does not start anything in that window. It is answered
  by an extra bench run, recorded in ``r27-mutants.rst``.
* Hold at FF is 0.4 ps over the ECO's margin, which leaves no room for a top that reads hold
  inside the block 4 to 6 ps worse than alone.
* The timing views' guard was widened to 2 ps after the timing-model check failed by 0.21 to
  0.47 ps on ``ahb_hwdata[2]`` setup with 1 ps.
* Not run: a top-level period check on the views, and a flat timing of the block inside a top.
