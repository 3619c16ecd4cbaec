====================
r01: first synthesis
====================

The first synthesis of the whole RTL, at the slow corner with LVT and SLVT cells, kept registers
and clock gating, set the planned size and the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Architecture estimate
     - r01
   * - Standard cells
     - 38,600
     - 25,401
   * - Flops
     - 9,000
     - 6,898
   * - Standard-cell area
     - 5,900 um2
     - 3,959 um2
   * - Outline at 52%
     - 198 x 297 um
     - 191.322 x 287.280 um
   * - SLVT share
     - n/a
     - 6.3%

FIT_LANES is already at its largest allowed value of 4, so it stays there and the planned size
is 25,401 cells. The block comes to about half the requirement's estimate of 50,000 cells
because the fit lanes (about 1,300 cells each against 3,000) and the macro wrappers (about 5,100
cells against 10,300) are smaller than estimated. No logic was added.

Synthesis reported a worst slack of -73.7 ps with ideal clocks and no wires, on the fit lanes'
last divider step into the height sum and on the sharpness filter's Laplacian stage::

  Endpoint u_fit_array.g_lane[2].u_fit_lane.result_out[15]$_DFF_P_/D, slack -82.7252
  Endpoint u_sharpness.laplacian[1][0][8]$_DFF_P_/D, slack -65.6124

These are synthesis's own estimates before any repair; placement (r02) met them with the
timing repair of the flow, so no RTL change followed.
