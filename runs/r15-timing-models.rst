=========================================================
r15: SDC views by mode and corner, timing views read back
=========================================================

``make finish`` of commit 0cc1d2a was run on the routed layout of record in ``build/fvp`` (run
r13), which it reads and does not rebuild, with its output in a folder of its own. The last lines
of the failing runs below come from commit c1cda92, which counts each failing port once::

  make -j 3 -o build/fvp/layout/7_eco.odb finish FINAL_DIR=build/h2-final
  make -j 4 -o build/fvp/layout/7_eco.odb timing-model-check FINAL_DIR=build/h2-final

The first took 4 min 16 s, most of it the 18 OpenROAD sessions of the SDC views, and the second
12 s. It wrote nine SDC views (``fvp_func_SS.sdc`` to ``fvp_shift_FF.sdc``), the timing views
``fvp_func_SS.lib``, ``fvp_func_TT.lib``, ``fvp_func_FF.lib`` and ``fvp_shift_SS.lib``, the
parasitics of each corner, the LEF, the netlist and ``fvp_pins.csv``.

SDC views
=========

Each view is its mode's constraints read once in OpenROAD on the routed DEF and the layout's own
extraction, with the sign-off's helper, and written flat with the port delays against the
register that the helper picked. ``make finish`` then reads the view alone in a second session.
All nine read without a warning, and every worst slack and endpoint count by clock equalled the
mode constraints' to 0.001 ps:

.. list-table:: Worst slack by capture clock, mode constraints and view alike (ps)
   :header-rows: 1

   * - View
     - clk_core setup
     - clk_core hold
     - hclk setup
     - hclk hold
   * - func SS, TT, FF
     - +42.082, +188.769, +232.612
     - +7.690, +3.608, +2.404
     - +218.808, +243.279, +256.899
     - +29.203, +16.774, +9.053
   * - bist SS, TT, FF
     - as func
     - as func
     - as func
     - as func
   * - shift SS, TT, FF
     - +5,541.876, +5,663.494, +5,729.225
     - +7.690, +3.608, +2.404
     - +1,818.809, +1,843.279, +1,856.900
     - +29.203, +16.774, +9.053

These come from the layout's own extraction, which holds 7% more capacitance than the sign-off's
(run r16), so they are not the sign-off's figures (+45.6 ps setup at SS and +1.1 ps hold at FF in
r11).

The first views were written at SS alone. Read at FF, the SS views of func and of shift gave
``clk_core`` hold +1.226 ps where the mode constraints gave +2.404 ps (and func ``clk_core``
setup +233.372 ps against +232.612 ps), because the helper picks the reference register at the
corner of the session, as the sign-off does in its session for each corner. Every corner now has
a view of its own.

In shift mode the timer passed no clock through a clock gate whose SE was held at 1, so only 2,437
of 17,015 ``clk_core`` endpoints were timed and the reference registers came from the ungated ones
alone: at SS the ``clk_core`` reference sat at 248.80 ps (midway between early and late arrival)
against 253.78 ps for the sign-off's pick. The view sessions now read copies of the sequential
libraries without the condition on the gate's falling clock arc. Most of the views' reference
registers are other cells than those of the sign-off run on this layout (``effective.sdc`` in
``build/signoff/full2``), because the two extractions differ, but their arrivals agree to 0.25 ps:

.. list-table:: Mid arrival of the reference clock pins, sign-off's pick and the view's (ps)
   :header-rows: 1

   * - Corner
     - clk_core, sign-off
     - clk_core, view
     - hclk, sign-off
     - hclk, view
   * - SS
     - 253.78
     - 253.72
     - 137.71
     - 137.71
   * - TT
     - 187.66
     - 187.62
     - 104.86
     - 104.63
   * - FF
     - 151.12
     - 151.11
     - 85.58
     - 85.46

The same picks hold in func, bist and shift. The check was run once on two bad views, by hand with
the check's own script. With the two hold false paths between the clocks removed::

  clk_core hold          7.690     -107.153     16458     16461  FAIL
  hclk     hold         29.203      -83.255       537       540  FAIL

and with one bist-active pin renamed::

  clk_core setup        42.082       42.082     16503     16520  FAIL
  [WARNING STA-0363] pin 'u_mbist.bist_active_missing/QN' not found.

Timing views at a top
=====================

``make timing-model-check`` reads each timing view in OpenROAD at a top with one instance of the
block, with the clocks, uncertainty, driver, load and port delays of the SDC view of the same mode
and corner, less the reference pins, and with propagated clocks. The routed block is timed by the
router's own timer with the mode constraints and the corner's extracted parasitics, because
OpenROAD, with the kit's libraries as they stand, leaves the gated registers untimed in shift
mode. For each port the figure is an input's latest arrival before the capturing edge at the
block's clock pin (clock uncertainty included) and an output's arrival after the launching edge.
A port passes when the two figures differ by at most 5% of the port's path delays (data path and
capture clock for an input, the whole arrival for an output).

.. list-table:: func at SS, the port of each group furthest from the block (ps)
   :header-rows: 1

   * - Group
     - Arc
     - Ports
     - Port
     - Block
     - View
     - Difference
     - Tolerance
   * - ``pix_tdata``
     - setup
     - 96
     - ``pix_tdata[85]``
     - -89.11
     - -91.01
     - -1.90
     - 16.06
   * - ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``
     - setup
     - 3
     - ``pix_tlast``
     - -56.86
     - -58.25
     - -1.39
     - 17.47
   * - ``pix_tready``
     - clock to output
     - 1
     - ``pix_tready``
     - 542.30
     - 520.80
     - -21.50
     - 27.11
   * - ``res_tdata``
     - clock to output
     - 160
     - ``res_tdata[73]``
     - 440.10
     - 423.43
     - -16.67
     - 22.01
   * - ``res_tvalid``, ``res_tlast``, ``res_tuser``
     - clock to output
     - 3
     - ``res_tvalid``
     - 535.53
     - 514.33
     - -21.20
     - 26.78
   * - ``res_tready``
     - setup
     - 1
     - ``res_tready``
     - 71.02
     - 68.49
     - -2.53
     - 23.88
   * - ``ahb_*`` inputs
     - setup
     - 51
     - ``ahb_hwdata[4]``
     - 453.52
     - 471.18
     - +17.66
     - 29.48
   * - ``ahb_hrdata``
     - clock to output
     - 24
     - ``ahb_hrdata[4]``
     - 717.97
     - 684.16
     - -33.81
     - 35.90
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - clock to output
     - 2
     - ``ahb_hresp``
     - 418.68
     - 399.04
     - -19.64
     - 20.93

.. list-table:: Every view
   :header-rows: 1

   * - View
     - Ports compared
     - Inputs, largest difference
     - Outputs, difference
     - Result
   * - func SS
     - 341
     - 3.0% (``ahb_hwdata[4]``)
     - -3.6 to -4.7%
     - PASS
   * - func TT
     - 341
     - 2.8% (``ahb_hwdata[4]``)
     - -3.3 to -4.7%
     - PASS
   * - func FF
     - 341
     - 2.6% (``ahb_hwdata[4]``)
     - -3.2 to -4.7%
     - PASS
   * - shift SS
     - 364
     - 3.1% (``ahb_hwdata[4]``)
     - -3.8 to -4.7%
     - PASS

Percentages are of the port's path delays. Every output of every view comes in under the block,
by at most 4.7%, because the views' delay arcs carry no on-chip variation. With a 5% derate on
cell delays at the top, once by hand for func at SS, every output came within 4 ps of the block
and the inputs did not move. The 17 ports that the sign-off configuration lists as unread inputs
or constant outputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]`` and 8
bits of ``ahb_hrdata``) have no timed path on either side. The check fails on a port timed on one
side only or untimed without that listing.

With ideal clocks at the top, tried once by hand, OpenROAD took the view's internal clock delay
off every check and launch, and the check failed on all 341 (``pix_tdata[1]`` 170.08 ps against
-73.15 ps, ``ahb_hrdata[7]`` 550.95 ps against 737.37 ps). The check therefore propagates the
clocks, as the SDC views do. The check's run on a bad view, ``fvp_func_SS.lib`` with the delay
tables of ``res_tvalid`` scaled by 1.2 (``tests/cases/scale_liberty_arc.py``), failed::

  make -o build/fvp/layout/7_eco.odb timing-model-check FINAL_DIR=build/h2-final \
    MODEL_LIB_DIR=build/h2-bad MODEL_CHECK_DIR=build/h2-bad/model_check MODEL_VIEWS=func_SS
  FAIL func_SS res_tvalid: model 612.71 ps against block 535.53 ps, off by +77.18 ps, tolerance 26.78 ps
  FAIL timing model func_SS: 1 of 358 ports

A block report with ``res_tready`` taken out failed with ``FAIL func_SS res_tready: missing from
the block report``, and a missing view report with ``No such file or directory``.

Not compared
============

- Hold arcs and minimum delays: the block's minimum budgets are 0, so the top's hold at the
  block's pins rests on its own clock balance against the views' clock tree delays.
- The test, BIST and reset pins in func, and ``scan_in`` and ``scan_out`` in any view but shift.
- ``scan_in[0]`` in shift: chain 0 starts on ``hclk``, so its path crosses from ``clk_core``. The
  block bounds it by the crossing's ``set_max_delay`` and the view, which leaves out every
  exception given with ``-to``, times it as a setup check between the clocks. It is listed as not
  compared.
- bist has no timing view, and shift has none at TT or FF.
- The two timers on the block alone: on func at SS, OpenROAD's figures and the router's differed
  by -9 to +10 ps, once, while the check was written.
- The SDC views were not read by the sign-off, which reads the mode constraints. The pin order
  view matched the hand-off LEF in all 438 shapes, by a comparison made once by hand and not kept
  as a target.
