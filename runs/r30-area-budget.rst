==================================================
r30: area of release 1.2 and the recovery budget
==================================================

Before any change for release 1.3, the release 1.2 RTL (commit 05e95ba, the same RTL as the
release commit a4d7057) was synthesized by the project's synthesis script at both grades, each
in a build folder of its own, and release 1.1's RTL (commit 78829e4) in a checkout of its own::

  make synth BUILD=build/r30/p832 CORE_PERIOD_PS=832
  make synth BUILD=build/r30/p1000 CORE_PERIOD_PS=1000
  make synth                      # in a checkout of 78829e4, whose constraints are at 1,000 ps

A fourth synthesis at 832 ps asked the synthesizer to weigh area first (its area goal, in a copy
of the script outside the repository). ``scripts/area_report.py`` (new in this run) reads each
netlist with the cells' LEF outlines, the figure that the floorplan check sums, and gives the
area by class and by unit. Registers, clock gates and macros carry their unit in their names; a
gate is counted to the unit of the nearest register, clock gate, macro or output that it drives.
Utilization is (cells + 24,591.2 um2 of macros) / 54,963.0 um2, as the floorplan check counts it
before scan; the band is 52 +/- 0.5%, whose top leaves 4,264.4 um2 for cells.

Area by class
=============

From ``python3 scripts/area_report.py --lef-dir $PLATFORM_DIR/lef --die 191.322 287.280``
(area in um2, then cells)::

  class                          1.1 at 1000 (cells)   1.2 at 1000 (cells)    1.2 at 832 (cells) 832 area goal (cells)
  flops                               2012.8    6898        2372.9    8133        2373.4    8133        2373.0    8133
  logic                               1971.2   18531        2055.6   19733        2048.1   19530        2078.2   20035
  buffers                                1.9      26           1.9      26          14.2      78          12.8      74
  clock gates                           13.9      53          15.0      57          15.0      57          15.0      57
  ties                                   0.1       2           0.1       2           0.1       2           0.1       2
  macros                             24591.2      16       24591.2      16       24591.2      16       24591.2      16
  standard cells                      3999.9                4445.5                4450.7                4479.1
  utilization                         52.02%                52.83%                52.84%                52.89%
  margin to band top (um2)             264.5                -181.1                -186.4                -214.7

Release 1.2 at 832 ps holds 450.8 um2 more cells than release 1.1: 360.6 um2 of flops (1,235
flops) and 90.2 um2 of logic, buffers and clock gates.

Area by unit
============

All cells and flops of each unit (um2, flops)::

  unit                                   1.1 at 1000           1.2 at 1000            1.2 at 832
  u_fit_array                       795.3  1096          1034.5  1718          1044.6  1718
  u_result_out                     1097.7  2963          1263.3  3477          1268.6  3477
  u_sharpness                       666.9   785           677.2   883           678.8   883
  u_state_update                    713.4   835           710.3   835           700.2   835
  u_color_delay                     233.1   347           234.5   347           232.5   347
  u_status_cdc                      145.6   311           140.9   311           145.6   311
  u_mbist                            93.5   185            95.7   185            93.7   185
  u_sequencer                        65.5   104            65.7   104            64.9   104
  top (port multiplexers)            31.7     7            63.8     7            64.2     7
  u_line_buffer                      52.8    16            53.8    16            52.4    16
  u_cmd_cdc                          39.4    87            39.5    87            39.4    87
  u_pixel_in                         30.2   100            30.9   101            30.9   101
  u_ahb_regs                         30.6    54            31.2    54            30.5    54
  reset synchronizers (4)             4.2     8             4.2     8             4.5     8

The growth since release 1.1 is in the fit lanes (+249.3 um2, +622 flops), the result buffer and
its output buffer (+170.9 um2, +514 flops), the port multiplexer of the two-entry output buffer
(+32.5 um2 at the top) and the sharpness filter (+11.9 um2, +98 flops); the other units are
within 13 um2 of release 1.1.

Registers of the fit lanes in release 1.2, per lane (425 flops): valid chain 6, ``z_local`` and
``z_times_3`` 34, stage 1 49, stage 2 89 (the plane product as a sum and a carry word, 47),
stage 3 67, stage 4 81, stage 5 59, output 40. Of these, the color of the pixel (16 bits) is
carried through stages 1 to 5 and the output register, 96 flops a lane and 384 in all, and no
stage reads it. The result buffer holds 19 entries of 162 flops, 3,078 of its 3,477 flops.

Synthesis sizing (lever 1)
==========================

At 1,000 ps, where the synthesizer's estimate meets the clock (+1 ps), the netlist is 5.2 um2
smaller than at 832 ps (where it reports the clock missed by 63 ps by its estimate); with the
area goal at 832 ps it is 28.4 um2 larger. The synthesizer already maps the lanes' and the
filter's sums to ripple chains of full adders (1,774 FAx1) wherever they fit, and sizes few
cells up, so sizing has about 5 um2 to give, not the 100 um2 of the plan.

Its estimate against the layout, for the same path groups at 832 ps (slack in ps at SS)::

  group                          synthesis, ideal   synthesis estimate   placed (r28)   routed, sign-off (r29)
  u_sharpness.sum                    -85.3               -19.8              +47.0           +50.0
  fit lane sum_5 / sum_4             -64.2               -18.2              n/r             +53.3
  res_tready to credit               -76.8               n/r                n/r             +43.8
  select_0/1 to res_tdata (output)   n/r                 -63.1              n/r             +89.2

(n/r: not among the paths that the report lists.) The estimate reads 65 to 130 ps worse than
the layout, which closes every group. Since the area does not follow the target, the synthesis
settings stay as they are; the layout's repair sizes what it needs.

Budget
======

Each lever below is budgeted from the tables above at 0.2916 um2 a flop (DFFHQNx1) and
0.2624 um2 a clock gate (ICGx1), before any change. Path slacks are those of the release 1.2
sign-off at 0.832 ns (r29, ``timing/func/SS``), routed.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 12 16

   * - Lever
     - Change
     - Flops
     - um2
     - Reason
   * - 1, sizing
     - none (see above)
     - 0
     - 0 to -5
     - this run
   * - 2, registers
     - the pixel's color written into its result entry when the word enters the lanes, from
       the old word register, and no longer carried through the lanes; a color pointer and a
       color gate for each entry
     - -384 +19
     - -101.5
     - no lane stage reads the color (this run)
   * - 2, registers
     - the filter's carry-save words resolved a stage earlier
     - 0
     - 0
     - not taken: ``horizontal_sum`` and ``horizontal_carry`` have +88.5 and +109.4 ps, and
       resolving them adds a carry chain of 300 ps or more to that stage
   * - 3, stages
     - divider bits 3 and 2 in one radix-4 step (as bits 1 and 0 already are, +217.8 ps), the
       plane product reduced beside the curvature (+134.5 ps there) and resolved in stage 2,
       confidence from stage 1 on; the lane's output register dropped, so that the result
       entry registers the last sum. T from 15 to 13, RESULT_DEPTH from 19 to 17
     - -140 -324
     - -148
     - lane stage slacks +53.3 to +217.8 ps; the final sum has +57.4 ps into its own register
   * - 4, copies
     - ``select_0``/``select_1`` copies and the credit's next values kept; ``z_local`` and
       ``z_times_3`` kept in each lane
     - 0
     - 0
     - ``res_tready`` paths are the block's worst (+43.8 to +53.4 ps); ``z_local`` to ``sum_4``
       +56.1 ps
   * - all
     -
     - about -830
     - about -250
     -

Expected: about 4,200 um2 of cells at the floorplan, 52.40%, which leaves about 64 um2 (about
220 flops) below the top of the band. The risk is in lever 3: the last sum of the lane then ends
at the 17 result entries rather than at one register beside it, and the placed timing at SS
must hold it within about 5% of the period.
