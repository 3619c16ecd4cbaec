=======================
r03 and r04: clock tree
=======================

r03 took the SRAM clock pins off the tree and hung them on the nearest register leaf, with a
buffer distance of 50 um and a hold margin of 15 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Setup WNS (SS)
     - -136.0 ps
     - -61.2 ps
   * - Setup TNS (SS)
     - -1,193.9 ps, 51 ends
     - -61.2 ps, 1 end
   * - Hold WNS (SS / FF)
     - +20.8 / +4.5 ps
     - +16.9 / +4.9 ps
   * - Hold buffers
     - 6,863
     - 2,423
   * - Worst clock-pin slew (SS)
     - 98 ps
     - 52.7 ps

In r03 the north state macros were 110 to 124 um from any register leaf, the register latency
spread over 73 ps at SS, and that spread cost the fit lane's product stage 71 ps and the
sharpness Laplacian 44 ps. About 400 clock gates that synthesis inferred reached 98 ps of slew
at their clock pins, because the tree builder holds only register pins to its slew target.
A 15 ps hold margin put 6,863 buffers on the scan paths from QN to SI.

Probes between the two runs, at the tree stage with estimated wires:

.. list-table::
   :header-rows: 1

   * - Variant
     - Register latency (SS)
     - Macro latency (SS)
     - Worst clock slew SS / TT
   * - macros on the tree
     - 288 to 305 ps
     - 298 to 320 ps
     - 72 / 55.0 ps
   * - macros off, nearest leaf
     - 270 to 285 ps
     - 291 to 390 ps
     - 71 / 55.8 ps
   * - macros on, clock-gate drivers upsized
     - 288 to 305 ps
     - 298 to 320 ps
     - 52.8 / 44.2 ps

r04 kept the macros on the tree, where the tree builder clocks them at the registers' mean,
upsized the clock-gate drivers and lowered the hold margin to 5 ps. The one setup miss left was
the rst_core_n path of r05 to r08.
