=====================================================
r31: the fit lanes without the color, four stages
=====================================================

The RTL change of commit beb3bb6 follows the budget of run r30. The color of each pixel no longer
passes through the fit lanes: it is written from the old word register into the result entry
that the word's result will take, when the word enters the lanes, through a color gate and a
color pointer. The lane has four register stages: bits 3 and 2 of the divider come from one
radix-4 step, the plane product is reduced beside the curvature and resolved in stage 2, the
confidence is formed in stage 2, and the result entry registers the last sum. The credit loop T
falls from 15 to 13 cycles and RESULT_DEPTH from 19 to 17 (T + 4). The first build left the
fourth valid bit off the lane's clock gate enable, so the lane's valid output never fell and the
array's lane check failed in 9 of the 12 bench runs; the enable now holds it.

Synthesis at 832 ps
===================

From ``python3 scripts/area_report.py`` on the release 1.2 netlist of r30 and on the netlist of
commit beb3bb6 (um2, cells)::

  class                            1.2 (r30) (cells)           1.3 (cells)
  flops                               2373.4    8133        2128.1    7292
  logic                               2048.1   19530        2012.4   18842
  buffers                               14.2      78          13.3      72
  clock gates                           15.0      57          18.9      72
  standard cells                      4450.7                4172.8
  utilization                         52.84%                52.33%
  margin to band top (um2)            -186.4                  91.6

  unit                                     1.2 (r30)                 1.3
  u_fit_array                      1044.6  1718           813.2  1188
  u_result_out                     1268.6  3477          1214.0  3166

The recovery is 277.9 um2 and 841 flops, against about 250 um2 and 830 flops in the budget. The
last sum of each lane is now counted to the result buffer, whose entries register it, so the
logic of the two units is best read together: 797.5 um2 before and 756.8 um2 after. Synthesis
reports 26,280 cells (26,206 without buffers and ties) and, by its own estimate, the 832 ps clock
missed by 70 ps at the output multiplexer (63 ps in release 1.2).

Floorplan check
===============

The check without its waiver (commit 6bb0073) on the floorplan of release 1.2 (r29's build)::

  FAIL utilization: 52.84% of 191.322 x 287.280 um at the floorplan, target 52 +/- 0.5%, margin to the top -186.4 um2
  25 passed, 1 failed

and on this layout (``make layout-check``)::

  PASS utilization: 52.33% of 191.322 x 287.280 um at the floorplan, target 52 +/- 0.5%, margin to the top 91.6 um2
  26 passed, 0 failed

The margin of 91.6 um2 is about 314 flops of 0.2916 um2.

Layout and sign-off timing
==========================

The flow (``make eco``) placed the design with +40.5 ps at SS at 0.832 ns (release 1.2, r28:
+47.0 ps), global routing had 40 gcell edges over the reserved capacity, and the routed design
needed no ECO change: 31,328 cells, 964 hold buffers (1,172 in release 1.2), SLVT 12.1%, 54.7%
of the core routed. Sign-off's timing of that layout, one grade at a time::

  signoff run signoff/fvp_1g2.toml --only timing -j 5 --out build/signoff/t37-1g2
  figures: period_ns=0.832 setup_slack_ns=0.029171 hold_slack_ns=0.008361
  signoff run signoff/fvp.toml --only timing -j 5 --out build/signoff/t37-1g0
  figures: period_ns=1 setup_slack_ns=0.13739 hold_slack_ns=0.008361

Every timing check passed at both grades. Two slacks read below release 1.2's:

* At 1.2 GHz, ``res_tready`` to ``u_result_out.credit[2]`` has +29.2 ps (release 1.2: +43.8 ps
  on ``credit[1]``). The port budget is taken from the reference register that sign-off's helper
  picks, here ``u_result_out.g_entry[10].entry_data[11]``, behind its entry's clock gate at
  282 ps, while the credit register's clock arrives at 232 ps. The path itself is 155 ps (input
  buffer, a 30 ps hold buffer, the select of the precomputed next value).
* At 1.0 GHz the worst slack is now on the bus clock, ``hresetn`` to ``ahb_hresp``, +137.4 ps
  (release 1.2: +234.9 ps on that path, +211.8 ps worst on ``res_tready``). The path has
  1.6 ns outside on the way in and 2.0 ns on the way out of a 4 ns cycle, and the router's
  hold repair put a delay cell (HB4xp67, 83 ps) on ``hresetn``. The ``clk_core`` paths have
  +197.2 ps at 1.0 GHz.

Lane and entry paths at 0.832 ns, routed (ps at SS): the last sum into the result entries +62.4,
``product_2`` +64.5, ``sum_4`` +70.8, ``sum_3`` +73.9, ``curvature_1`` +44.4 (stage 1 now holds
the plane product's reduction beside it), the radix-4 step into ``remainder_3`` +101.0.

Bench
=====

``signoff run signoff/fvp.toml --only bench`` on the corrected RTL passed its 12 runs (16 of 16
items, 402 s with the build on 10 cores)::

  figures: bench_frame_cycles=3072 bench_stall_cycles=0 bench_cycles=38940 bench_bist_cycles=2572

Equivalence of the synthesized netlist with the RTL holds (``make equiv``).
