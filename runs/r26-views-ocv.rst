=================================================
r26: hand-off views for both grades, with OCV
=================================================

The views of release 1.2 were built on the routed layout of release 1.1 (run r22), since the
release 1.2 layout did not exist yet: ``make views timing-model-check corner-timing`` with the
layout stages held back by ``make -o``. Every figure below is that layout's, so the slack at 1.2
GHz is that of a layout closed at 1.0 GHz.

SDC views
=========

``make views`` wrote 18 SDC views, nine at each grade, and each read alone with the mode's slack::

  PASS sdc view fvp_func_SS: read alone with no warning, same slack by clock
  PASS sdc view fvp_1g2_func_SS: read alone with no warning, same slack by clock

The 1.2 GHz views differ from the 1.0 GHz ones in the ``clk_core`` period of ``func`` and ``bist``,
in the 40% budgets of the test, BIST and reset pins and in the bounds on the crossings and on
``rst_core_n`` (1,164.8 ps against 1,400 ps). The shift views are equal. Corner timing now runs at
both grades: ``1g0_func_SS`` reads +50.7 ps of setup and ``1g2_func_SS`` -117.3 ps (497 failing
endpoints) in the flow's own timing, as a layout closed at 1.0 GHz must.

Timing views
============

The writer gives each output two clock-to-output arcs, the late one in a plain group and the
early one in a group with ``sdf_cond``, and a top reads the larger for setup and the smaller for
hold. A view written from constraints without derates differed from the release 1.1 view only in
its setup, hold, pulse width and period tables, so the writer derates the check arcs and leaves the
delay arcs and the clock tree paths without on-chip variation. ``flow/derate_view.py`` now scales
the late delay tables by 1.05 and the early ones by 0.95, and adds a guard of 1 ps.

The check compares the view at a top with the routed block from an ideal clock edge at the
block's clock pin. Where both sides kept the driver of the clock port, the top's lumped pin put
the clock 3.4 to 4.7 ps later than the block's routed net did, which moved every setup figure of
``clk_core`` by that much. In run r22 this was why the FF view's min clock to output read 8.9 to
20.6 ps over the block, where the arcs themselves differ by 8.7 to 17.1 ps.

Func at FF, 1.0 GHz, the view's figure at the top less the block's own, in ps:

.. list-table::
   :header-rows: 1

   * - Arc
     - Ports
     - View as written (release 1.1)
     - Derated view
   * - Setup
     - 151
     - +0.02 to +3.94
     - +1.02 to +4.94
   * - Hold
     - 151
     - -0.15 to +3.84
     - +0.85 to +4.84
   * - Clock to output
     - 190
     - -20.62 to -9.14
     - +1.04 to +1.50
   * - Min clock to output
     - 190
     - +8.67 to +17.14
     - -1.16 to -0.99

A setup or hold figure above the block's, a clock to output above it and a min clock to output
below it read worse at the top than in the block. Over the four views, the smallest margin left by
the guard is 0.22 ps, at the setup of ``scan_in[0]`` in shift at SS. The eight checks (four views,
two grades) passed::

  PASS timing model 1g2_func_FF: 682 arcs of 358 ports no better than the block and within 5% of
       their path delays, largest 43% of the tolerance at ahb_hwdata[17] (hold); 34 untimed in
       both, 0 not compared as crossings

The block's own figures are the same at both grades, port by port. Views written from the 1.2 GHz
SDC views at SS and FF equal those written from the 1.0 GHz ones byte for byte, so one set serves
both grades.

Bad inputs
==========

The views as the writer gives them fail the check on 296 of 358 ports at FF, by the bound alone,
since every difference lies within 5% of its path delays::

  FAIL 1g2_func_FF res_tvalid: clock to output 327.83 ps in the model, under the block's own 343.77 ps by 15.94 ps
  FAIL 1g2_func_FF res_tvalid (min): min clock to output 295.27 ps in the model, over the block's own 280.57 ps by 14.70 ps
  FAIL timing model 1g2_func_FF: 296 of 358 ports

A derated FF view with ``res_tvalid``'s delay tables scaled by 0.9048, ``pix_tready``'s by 1.1053
and ``pix_tvalid``'s hold tables by 0.95 (``tests/cases/scale_liberty_arc.py``) failed at both
grades::

  FAIL 1g0_func_FF res_tvalid: clock to output 312.35 ps in the model, under the block's own 343.77 ps by 31.42 ps
  FAIL 1g0_func_FF pix_tready (min): min clock to output 359.65 ps in the model, over the block's own 326.43 ps by 33.22 ps
  FAIL 1g0_func_FF pix_tvalid (min): hold 31.39 ps in the model, under the block's own 31.57 ps by 0.18 ps
  FAIL timing model 1g0_func_FF: 3 of 358 ports

Not checked
===========

* The views' ``minimum_period`` of ``clk_core`` is 1,082 ps at SS, 785 ps at TT and 634 ps at FF,
  above both grades' period at SS, where the sign-off finds setup met at 1.0 GHz. It was written
  so in release 1.1 too, and a top that checks the period at the block's clock pin will flag it.
  Its cause was not traced. Section Minimum period below replaces the figure.
* The clock tree paths of the views are scaled but not compared with the block.
* The check does not exercise the tables' dependence on the clock slew, since both sides drive
  the clock ports ideally.
* No whole sign-off ran, and ``make signoff`` was not run end to end.

Minimum period
==============

A top that checks the period at the block's clock pins reads the ``minimum_period`` arc of each
view. On release 1.1's layout the writer put 1,082.15 ps on ``clk_core`` in ``func`` at SS, where
the block's worst path of that clock needs 944.65 ps (``report_clock_min_period`` and the paths
between registers, latches and macros, in the same session). That path arrives at 1,125.09 ps
with the launch tree in it, and its capture tree is 223.95 ps. The difference is exactly 137.50 ps
and is neither the launch tree nor the capture tree, so the cause was not found. On release 1.2's
layout the writer's figures agree with the block's to 0.45 ps in every view. The worst
``clk_core`` path at SS arrives at 983.92 ps, with 254.71 ps of launch tree, and is captured
through 218.44 ps of tree with 30.01 ps of reconvergence credit, 30 ps of uncertainty and 23.02 ps
of setup, which is 788.49 ps, as the writer gave.

The view session now finds each clock's figure itself (``write_min_periods`` in
``flow/timing.tcl``) and ``flow/derate_view.py`` puts it in place of the writer's. The block side
of the timing-model check finds it again with each grade's own constraints, and the check fails
where a view is more than 1 ps from it, or where ``clk_core`` in ``fvp_func_SS.lib`` exceeds the
grade's period.

.. list-table:: Minimum period in ps, release 1.2 layout
   :header-rows: 1

   * - View
     - Clock
     - Writer
     - Block at 1.0 GHz
     - Block at 1.2 GHz
     - View now
   * - func SS
     - ``clk_core``
     - 788.49
     - 788.49
     - 788.49
     - 788.49
   * - func SS
     - ``hclk``
     - 836.70
     - 836.61
     - 836.61
     - 836.61
   * - func TT
     - ``clk_core``
     - 583.73
     - 583.73
     - 583.73
     - 583.73
   * - func TT
     - ``hclk``
     - 612.65
     - 612.60
     - 612.60
     - 612.60
   * - func FF
     - ``clk_core``
     - 536.92
     - 536.92
     - 536.92
     - 536.92
   * - func FF
     - ``hclk``
     - 487.35
     - 487.32
     - 487.32
     - 487.32
   * - shift SS
     - ``clk_core``
     - 1301.63
     - 1301.63
     - 1301.63
     - 1301.63
   * - shift SS
     - ``hclk``
     - 836.70
     - 836.25
     - 836.25
     - 836.25

The block's figures are equal at 832 and 1000 ps, so one set of views serves both grades::

  PASS minimum period 1g2_func_SS: clk_core 788.49 ps (block 788.49, period 832 ps), hclk 836.61 ps (block 836.61)

A ``func`` SS view with the ``clk_core`` period arc raised by 10% (``tests/cases/scale_liberty_arc.py``
with ``minimum_period``) failed at both grades::

  FAIL 1g0_func_SS clk_core: minimum period 867.34 ps in the view against the block's own 788.49 ps, off by +78.85 ps
       (path u_sharpness.horizontal_carry[3][0]$_DFF_P_/QN to u_sharpness.sum[1][12]$_DFF_P_/D)
  FAIL 1g2_func_SS clk_core: minimum period 867.34 ps in the view, over the grade's period 832 ps, so a top at that
       period reads a violation
  FAIL minimum period 1g2_func_SS: 1 of 2 clocks

The figure takes every path as launched at a rising edge, which holds here because the only
latches, the scan lockup latches, feed crossings. A top's own period check was not run on the
views. The port part of the check failed on this layout before and after the change, on one
port of every ``func`` view, which the 1 ps guard does not cover::

  FAIL 1g0_func_FF ahb_hwdata[2]: setup 338.93 ps in the model, under the block's own 339.40 ps by 0.47 ps
