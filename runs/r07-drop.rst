============================
r10: static drop on the grid
============================

r09 read 7.1% on VDD and 7.7% on VSS at 111 mW. The drop map on a 20 um grid was about 13 to
20 mV over the macro rows and 40 to 54 mV in the middle band west of the keep-out, where the four
line-buffer macros and the color row sit. The sign-off charges each macro its Liberty power plus
the specification's estimate (5.5 + 1.0 mW for a 128x64 and 2.9 + 3.0 mW for a 256x256), which
puts 99 of the 111 mW in the macros. The M9 straps were 1.6 um wide at a 25 um pitch, and each
bump was one point on one strap, so the current of a bump's 50 um square entered M9, at 0.4 ohm a
square, through a few microns of strap.

Experiments, each rerun from the power grid stage with sign-off's drop check alone:

.. list-table::
   :header-rows: 1

   * - Run
     - M7
     - M8 and M9
     - Bump
     - Worst drop
   * - r09
     - 0.544 um at 21.6 um
     - 1.6 um at 25 um
     - one point
     - 7.72% (54.1 mV)
   * - try3
     - 0.544 um at 10.8 um
     - 2.0 um at 12.5 um
     - one point
     - 4.66% (32.6 mV)
   * - try3b
     - 0.544 um at 10.8 um
     - 2.0 um at 12.5 um
     - 16 um pad
     - 2.59% (18.1 mV)
   * - try4
     - 0.544 um at 10.8 um
     - 2.0 um at 8.0 um
     - 16 um pad
     - 1.96% (13.7 mV)

2 um is the widest strap that the router allows on M8 and M9, and an 8 um pitch keeps the 1 um
spacing that wide straps need between pairs. A bump is now a 16 um pad, entered as points every
4 um along each of its net's M9 straps under the pad, which is how the chip's bump meets the
block's grid; the points stay on the 50 um grid of each rail. The try4 grid was kept (commit
cb4e32f). Timing after routing moved by less than 6 ps.
