================================================
r37: closing run of release 1.5, a new layout
================================================

Release 1.5 mends the four faults of run r36 in the RTL and the constraints, gives ``hresetn`` the
bus's 1.8 ns in the constraints themselves, and lays the design out again from the RTL. A clean
checkout of commit a6e90a2 was built and judged with ``make signoff SIGNOFF_ARGS=--record``,
which builds the layout and its views, runs the project's own checks, and then
``signoff run signoff/fvp.toml --record`` and ``signoff run signoff/fvp_1g2.toml --record``, so
the run wrote the rows of both grades in ``runs/signoff.csv``. The verdicts::

  SIGNOFF PASS fvp: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS fvp_1g2: 30 passed; not applicable: frozen, antenna, levels, record

A first sign-off of the same RTL, on the layout of commit c58ae8f, failed one item at both
grades and passed every other check::

  fail input_delay/shift: rst_core_n: [-0.2564, 3.744] ns against the mean clock arrival at SS (min at most 0, max at least 4)

Shift now times ``rst_core_n`` as a synchronous input, so sign-off reads its input delay
against the mean clock arrival, and the delay, given against the clock itself for the bound of
the other modes, fell 256 ps short. Commit a6e90a2 gives it the mean arrival in shift, which
changes the layout's shift constraints, so this run built the layout again.

Layout
======

The flow ran from synthesis to the views without a setting changed: placement 32 s, clock tree
155 s, routing 145 s and the repair stage 54 s at 8 threads. Synthesis gave 26,513 cells (26,798 in
release 1.4), and the routed layout 31,152 cells with 498 clock buffers and 1,000 hold buffers,
SLVT 16.0% (9.8% in release 1.4), a utilization of 54.7% and no router or antenna violation.
Global routing left 36 edges over the adjusted capacity and none over the real one. Routed DEF
sha256 8b20e2800fae7c5e..., netlist 4eebbdf9338a8674....

``hresetn`` now drives two branches from the pin, as the flow's own hold repair placed them: the
buffer ``rebuffer6883`` towards the reset gates of ``ahb_hresp`` and ``ahb_hreadyout``, and the
delay cell ``hold20023`` towards the address-phase registers and both reset synchronizers. No
ECO was needed.

Own checks
==========

The floorplan check (26 passed, 52.38% at the floorplan, 68.5 um2 below the band's top), the
scan shift with the layout's delays at -2 and +2 ns (12 chains of 607 flops, 2,446 shifts
checked each), four-state on the RTL and the netlist, the Vt mix (SLVT 16.0%), the bus reset's
budget in the 12 func and bist SDC views, the input-to-output paths, the corner timing and the
18 SDC views read back alone all passed, as did the timing views' minimum periods (8 checks).

The timing-model check failed the func TT views of both grades on 72 result outputs::

  FAIL 1g2_func_TT res_tdata[90]: clock to output 301.15 ps in the model against 281.53 ps in the block, off by +19.62 ps, tolerance 14.08 ps

The block side took each output's path end of least slack, which on this layout is not its
latest: ``res_tdata[90]``'s latest path arrives at 298.09 ps. Commit 2381d55 takes an output's
latest (or earliest) arrival, and the check then passes on this layout; a view with the delay
tables of ``res_tdata[90]`` scaled by 0.9 still fails it (``under the block's own 298.09 ps by
27.05 ps``). The views themselves are unchanged. With that commit the check ran again on this run's
build and passed all eight views at both grades, the largest difference at 51% of the tolerance
(``ahb_hwdata[0]`` hold at FF).

Sign-off figures
================

.. list-table:: Release 1.4 (runs r34 and r35) and release 1.5 (this run)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 1.4, 1.0 GHz
     - 1.5, 1.0 GHz
     - 1.4, 1.2 GHz
     - 1.5, 1.2 GHz
   * - Setup at SS, registers (func, bist)
     - +205.5 ps
     - +185.8 ps
     - +37.5 ps
     - +17.8 ps
   * - Output setup at SS (``hresetn`` to ``ahb_hreadyout``)
     - +42.5 ps
     - +25.4 ps
     - +42.5 ps
     - +25.4 ps
   * - Hold at SS, TT, FF (every mode)
     - +25.5, +15.2, +7.6 ps
     - +21.1, +13.8, +8.2 ps
     - +25.5, +15.2, +7.6 ps
     - +21.1, +13.8, +8.2 ps
   * - Output hold at FF
     - +15.3 ps
     - +20.6 ps
     - +15.3 ps
     - O+21.1, +13.8, +8.2 ps
   * - Shift setup at SS (the lockup step)
     - +1,748 ps (another path; the step bounded only)
     - +2,854 ps
     - the same
     - +2,854 ps
   * - Power at TT on the workload, estimate
     - 62.3 mW
     - 62.4 mW
     - 67.9 mW
     - 68.0 mW
   * - Static drop on VDD and VSS, estimate
     - 1.39% and 1.68%
     - 1.45% and 1.59%
     - 1.66% and 1.99%
     - 1.72% and 1.87%
   * - Mutants caught, all and control
     - 96.7% and 80.0%
     - 96.7% and 80.0%
     - 93.3% and 80.0%
     - 96.7% and 80.0%

The five survivors are those of the earlier releases (``r32-closing.rst``). The coverage is
99.7% of lines and 98.6% of branches, and March C- takes 2,572 cycles (2,571 at 0.832 ns).

The lockup step, timed by sign-off in shift with the 2 ns window in the inter-clock uncertainty,
is the worst setup path of that mode (``scan_lockup_0`` to ``u_state_update.u_bank_2.bist_expected``
SI, +2,854 ps at SS). OpenROAD on the layout's own extraction reads the step +2,847.2 ps setup and
+2,938.7 ps hold at SS, +2,877.5 and +2,952.3 ps at FF.

The collar paths, timed at 3 cycles in the layout's settle mode at 0.832 ns: +1,534.9 ps setup at
SS and +31.0 ps hold at FF over 3,024 macro pins; the macro clock gates' enables +140.8 and +75.3
ps, and the other registers and ports +312.3 and +15.4 ps (``7_eco_bist_active.rpt``).

The paths from an input to an output (``make port-paths``, the same at both grades): ``hresetn``
to ``ahb_hresp`` +31.8 ps setup at SS and +21.2 ps hold at FF, to ``ahb_hreadyout`` +24.9 and
+20.8 ps; in shift ``rst_core_n`` to ``pix_tready`` +1,557.2 and +187.0 ps and to
``res_tvalid`` +1,610.7 and +163.4 ps.

Not checked
===========

The scan shift simulation runs at SS delays without the 5% derates, with no FF run and without
the wires to output ports (``tools/README.rst``). The mutant share is judged here with the extra
bench runs. The run took 6,728 s (112 minutes), CI ran beside it for 25 of them, and ``make
signoff`` exited 2 on the timing-model check alone.
