===================================================
r18: closing run under the corrected locked limits
===================================================

A clean checkout of commit 0e9e49c, beside the locked limits, was built and judged with one
command, ``make signoff SIGNOFF_ARGS=--record``, in 32 minutes in all, 20 of them in the
sign-off run. The verdict::

  SIGNOFF PASS fvp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Record was written, not compared, as ``--record`` does; ``runs/signoff.csv`` holds its figures.
The lock check compared the project's copy of the locked limits (``cells = 50000`` and the goal
``die_area_um2`` at most 55,000) and passed. The goals and the size check were judged::

  goals  bench_frame_cycles 3072 (at most 3072), bench_stall_cycles 0 (at most 0),
         bench_bist_cycles 2572 (at most 39999), die_area_um2 54963 (at most 55000)
  size   25137 cells (at most 75000), buffers and ties aside; 50000 planned

The faults check ran the four planted bad inputs of run r14 and each was caught. The project's
own checks passed on the same layout: corner timing, the nine SDC views, the four timing views
read back at a top, the floorplan check (23 of 23), scan shift (12 chains, 6,890 flops), four
states on the RTL and the netlist, and the Vt mix (SLVT 13.0%). The routed DEF equals that of
run r16 and of a first clean build of the same commit byte for byte; the GDS differs only in the
time stamps of its records.

Slack by mode and corner
========================

.. list-table:: Sign-off, worst slack (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +45.6
     - +189.8
     - +232.8
     - +29.1
     - +15.9
     - +8.2
   * - shift
     - +1,819
     - +1,843
     - +1,857
     - +29.1
     - +15.9
     - +8.2

The flow's own timing of the same database, one corner and one mode a session
(``8_timing.rpt``), reads hold +20.5, +11.5 and +6.5 ps and setup +35.7 ps (func) at SS, below
sign-off at every corner, as run r16 explains.

Worst setup paths at SS
=======================

The five worst setup paths of ``clk_core`` are the same in func and in bist, all inside the fit
lanes. The split comes from sign-off's report (``timing/func/SS/setup.rpt``) by
``scripts/path_digest.py``: buffers, inverters and the last pin's wire count as wire, a macro's
own arc as macro access, cells after a macro as bank mux, the rest as logic. No path among the
five touches a macro.

.. list-table::
   :header-rows: 1
   :widths: 30 34 9 9 9 9

   * - Start
     - End
     - Slack
     - Wire
     - Logic
     - Dominant
   * - ``u_fit_array.z_local[2]``
     - ``g_lane[3].u_fit_lane.product_3[26]``
     - +45.6
     - 96.5
     - 754.4
     - logic
   * - ``u_fit_array.z_local[2]``
     - ``g_lane[3].u_fit_lane.product_3[25]``
     - +61.0
     - 96.5
     - 735.1
     - logic
   * - ``g_lane[2].u_fit_lane.divisor_1[0]``
     - ``g_lane[2].u_fit_lane.remainder_2[1]``
     - +64.0
     - 100.2
     - 783.3
     - logic
   * - ``g_lane[1].u_fit_lane.remainder_1[0]``
     - ``g_lane[1].u_fit_lane.remainder_2[2]``
     - +64.1
     - 31.2
     - 844.4
     - logic
   * - ``g_lane[1].u_fit_lane.remainder_1[0]``
     - ``g_lane[1].u_fit_lane.remainder_2[3]``
     - +64.5
     - 31.2
     - 844.4
     - logic

The first two are the lane's third product, where the broadcast ``z_local`` fans out through two
BUFx12f to all four lanes and then a ripple of FAx1 and MAJx2 cells sets the 754 ps. The other
three are steps of the divider's remainder chain, 844 ps of carry logic. Both are limited by the
carry chains that synthesis mapped. The next thing to try is a faster adder architecture in
synthesis for these two operators, or a register copy of ``z_local`` for each lane; the RTL is
frozen, so a pipeline stage is not open.

Worst hold paths at FF
======================

The five worst hold paths are the same in every mode (``timing/MODE/FF/hold.rpt``), and every one
is a scan neighbour: a flop's QN straight into the next flop's SI, with no cell between them.

.. list-table::
   :header-rows: 1
   :widths: 36 36 10 18

   * - Start
     - End (SI)
     - Slack
     - Dominant
   * - ``u_result_out.g_entry[1].entry_data[90]``
     - ``u_result_out.g_entry[1].entry_data[86]``
     - +8.2
     - logic (clock to output, 30.2)
   * - ``u_color_delay.delay[1][0]``
     - ``u_color_delay.delay[1][42]``
     - +8.6
     - logic (29.9)
   * - ``g_lane[0].u_fit_lane.color_1[13]``
     - ``g_lane[0].u_fit_lane.color_1[12]``
     - +9.0
     - logic (29.5)
   * - ``u_color_delay.delay[1][51]``
     - ``u_color_delay.delay[2][59]``
     - +9.0
     - logic (29.9)
   * - ``g_lane[3].u_fit_lane.color_3[15]``
     - ``g_lane[3].u_fit_lane.color_3[3]``
     - +9.0
     - logic (30.6)

Launch and capture sit on two leaves of the same gated tree, and the capture leaf is about 25 ps
later at FF (0.1393 against 0.1648 ns at the first). The SDFHx1 clock to QN of 30 ps must cover
that skew, the 10 ps of hold uncertainty and the 7 ps hold time, less 20 ps of reconvergence
pessimism. The ECO's hold margin of 4 ps is what these paths keep; the next thing to try is
stitching each chain by tree leaf, so that scan neighbours share a leaf, or a larger margin on
SI pins alone.

Clock trees
===========

Arrival of the rising edge at the register clock pins, from sign-off's timing tables
(``timing/func/CORNER/sta.tsv``, the same in bist and shift):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest
     - Mean
     - Latest
     - Spread
   * - ``clk_core``
     - SS
     - 6,641
     - 242.0 ps
     - 256.7 ps
     - 273.4 ps
     - 31.4 ps
   * - ``clk_core``
     - TT
     - 6,641
     - 179.3 ps
     - 190.4 ps
     - 203.2 ps
     - 23.9 ps
   * - ``clk_core``
     - FF
     - 6,641
     - 143.2 ps
     - 153.8 ps
     - 164.4 ps
     - 21.1 ps
   * - ``hclk``
     - SS
     - 258
     - 133.9 ps
     - 137.9 ps
     - 142.6 ps
     - 8.7 ps
   * - ``hclk``
     - TT
     - 258
     - 101.5 ps
     - 105.1 ps
     - 108.3 ps
     - 6.8 ps
   * - ``hclk``
     - FF
     - 258
     - 82.1 ps
     - 86.0 ps
     - 88.9 ps
     - 6.8 ps

Sign-off's clock check gives a skew of 31.4 ps, port-register skew of 14.7, 10.5 and 9.7 ps
(``clk_core``) and 4.8, 3.2 and 2.9 ps (``hclk``) at SS, TT and FF, against the specification's
50 and 200 ps, and a worst clock-pin slew of 34.9 ps at TT against 60 ps.

Other figures
=============

Power on the workload at TT is 111.3 mW, 99.4 mW of it in the macros (an estimate, from the SRAM
models and the specification's per-macro figures). The static drop is 1.51% on VDD and 1.96%
(13.7 mV) on VSS, an estimate. Coverage is 99.7% of lines and 98.7% of branches; mutants 29 of
30 and 16 of 20. DRC found 0 markers outside the rules that stock blocks break (106,355 stock
markers, not judged), and LVS traced every port and net.

Not run or not judged: antenna (the kit has no rules), frozen and rebuilt (nothing listed),
levels (no hardened block). The hresetn capture crossing is listed with its reason and printed
as not verified.
