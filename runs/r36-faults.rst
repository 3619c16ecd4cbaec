=================================================
r36: four faults of release 1.4, before and after
=================================================

Each fault got a check that fails on the design of release 1.4 and passes on the mended one. The
bench cases ran in the simulator at 1.0 GHz and at 0.832 ns, on the RTL of commit d2b4695 (the
collar case on that RTL with the collar assertions at release 1.4's 4 cycles) and on the mended
RTL, and the mended runs also in Verilator. The timing ran in OpenROAD on release 1.3's routed
layout, rebuilt from a clean checkout of d2b4695 (routed DEF sha256 0a4241a62dc28543..., as in
runs r33 to r35). Release 1.4's ECO changed that layout only on three ``hresetn`` nets, so the
scan chains and clock trees are those of release 1.4.

A START waiting behind a run and a bus reset
============================================

``fvp_meet_tb +case=waiting_start_bus_reset`` writes START 6 cycles after a ``bist_start`` rise,
so the START waits behind the run, and drops ``hresetn`` for 4 ``hclk`` cycles 500 cycles into the
run. The waiting START was cleared by ``core_link_rst_n``, which holds the bus reset's
``clk_core`` copy, and so was the command crossing's received configuration. It now clears on
the core reset only::

  before: 16162.300 ns bus reset: run of 2568 cycles, pix_tready low after it, STATUS 0x13
          16162.300 ns check failed: bus reset: the stack did not start within 10 cycles of the end of the run
          BENCH FAIL
  after:  16162.300 ns bus reset: run of 2568 cycles, pix_tready 2 cycles after bist_done, STATUS 0x15
          24362.300 ns bus reset: 6144 pixel beats, 2048 results, 0 of them wrong
          BENCH PASS

A held BIST pin through a core reset
====================================

The start synchronizer and its edge register left reset at 0, so a pin that was high at the
release read as an edge. Three cases hold the pin through a core reset, high from power-up, and
rising during the reset; each then shows that a real edge still starts a run::

  before: 242.300 ns check failed: held pin: BIST_ACTIVE 46 cycles after the core reset
          3206.300 ns check failed: held pin: bist_done rose 2573 cycles after the core reset
          BENCH FAIL (pin_high_at_power_up and pin_rise_in_core_reset alike)
  after:  3290.300 ns held pin: CORE_READY 34.4 ns after the core reset, STATUS 0x03 3094 cycles after it
          5902.300 ns held pin: a rising edge started a run of 2572 cycles
          BENCH PASS

The collar paths
================

A START that waited behind a run writes the line and color macros 3 edges after their collar
selects fall. With the new assertion at every macro set to release 1.4's 4 cycles, the locked
bench's collision run fails at ``u_line_0`` and ``u_color_0`` (232,572.5 ns), and so does
``fvp_meet_tb +case=waiting_start_collar`` (18 assertion failures at 1.0 GHz, 20 at 0.832 ns).
With the 3 cycles that the constraints now give, both pass. Every other bench run passed with
either.

The lockup step in shift
========================

Release 1.4's shift constraints bounded every path between the clocks without clock latency and
had no hold check, so the chain 0 step through ``scan_lockup_0`` had none. With the new shift
constraints the step is timed in both directions, with the 2 ns window in the inter-clock
uncertainty:

.. list-table:: Lockup step, ``scan_lockup_0`` to ``u_state_update.u_bank_0.bank_select`` SI (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Constraints
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - release 1.4 (10 ns bound, no hold check)
     - +9,857.3
     - none
     - +9,923.6
     - none
   * - new, window 2 ns
     - +2,849.6
     - +2,928.6
     - +2,871.2
     - +2,956.9
   * - new, window widened to 4.9 ns
     - -50.4
     - +28.6
     - -28.8
     - +56.9

In the timer the step keeps 28.6 ps of hold at SS with ``clk_core`` 4.9 ns after ``hclk``, and
fails setup with ``clk_core`` 4.9 ns before it (that is, 5.1 ns after). Without the reset pins'
own exceptions, ``hresetn`` into the ``clk_core`` synchronizer and ``rst_core_n`` into the
``hclk`` one read -1,979.8 and -1,961.5 ps of removal at SS; with them no path between the clocks
misses at SS or FF.

The scan shift simulation now runs with the routed layout's delays at SS (``make sdf``) and an
offset between the clocks at the pins. On the same layout, with the timing checks of the kit's
models reported:

.. list-table:: Scan shift with the layout's delays, release 1.3's layout (``clk_core`` edge less ``hclk`` edge)
   :header-rows: 1
   :widths: 15 85

   * - Offset
     - Result
   * - -2 ns, +2 ns
     - PASS: 12 chains, 7,284 flops, 607 shifts long, 2,446 shifts checked
   * - +4.9 ns
     - PASS
   * - +4.972 ns
     - PASS
   * - +4.973 ns
     - FAIL: 1,094 timing check violations, the first a hold check at the SI pin of
       ``u_state_update.u_bank_0.bank_select`` (7 ps required, 6 ps given)
   * - +5.0 ns
     - FAIL: chain 0 is 606 shifts long, 358,152 mismatches
   * - -4.95 ns
     - PASS
   * - -5.0 ns
     - FAIL: 1,640 timing check violations, the first a setup check

The simulation does not fail at 4.9 ns: it uses the SS delays without the 5% derates, and the
first failing offset is 4.973 ns, where the step's hold check fires. With the derates the timer
puts that limit near 4.94 ns. The 2 ns window keeps about 2.9 ns of margin to either end.
