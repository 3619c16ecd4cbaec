==============
r02: placement
==============

The designed floorplan with scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty,
through global placement, timing repair and detailed placement, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS
     - TNS
   * - clk_core
     - +70.5 ps
     - 0
   * - hclk
     - +257.9 ps
     - 0

Utilization after placement is 53.8% (29,528 of 54,860 um2), with 28,547 cells of which 8.3%
are SLVT. The global-route estimate uses 16.2% of the tracks, and 37 edges are over by one
track, all at the state macros' pin edges on M4 and M6. Twelve chains of 574 and 575 flops were
stitched by location, with one lockup latch where chain 11 passes from clk_core to hclk. The
floorplan check passed all 23 of its items.

The tightest paths were logic, not wire: the fit lanes' divider stages and the sharpness
filter's sums, at about 800 ps of cell delay against 25 to 35 ps of wire. The layout follows the
data flow of the floorplan plan, except that the register file, the crossings and the BIST
controller sit just above the south macro row instead of in the south band, where only taps
are placed. The AHB pins reach them over S1 and S2 on M5 to M7. No soft blockages were needed
in the channel mouths.
