===========================
r07 and r08: the reset path
===========================

After the ECO of r07 every end met at both corners but one: rst_core_n to res_tvalid missed
setup by 4.6 ps at SS, in func and bist. res_tvalid is the valid register ANDed with the core
reset synchronizer's output, which falls with the pin, so the path is real and is held to the
asynchronous bound of the reset pin. The pin's input delay was given against the registers'
mean clock arrival, and that reference pin added the tree's 312 ps of latency to a path that
never meets the tree, while the bound ignored latency on the output side.

r08 gives rst_core_n its input delay against clk_core itself (commit ab7845b). The whole flow
was then run again from synthesis.

.. list-table::
   :header-rows: 1

   * - Clock, corner, check
     - r07
     - r08
   * - clk_core SS setup
     - -4.6 ps
     - +20.7 ps
   * - hclk SS setup
     - +93.1 ps
     - +102.0 ps
   * - clk_core FF hold
     - +6.3 ps
     - +7.4 ps
   * - hclk FF hold
     - +8.4 ps
     - +6.1 ps

r08 has 35,672 cells without taps and fill (6.8% SLVT), 388 clock-tree buffers and 6,661 hold
buffers, 0 router violations, 0 overflow against the real capacity (40 edges over the adjusted
one) and a utilization of 55.0%. The largest clock-pin slew is 46.7 ps at SS. These are the
flow's own figures with its extraction; the sign-off run that follows is the measure.
