============================
r11: whole sign-off, passing
============================

The layout built from commit cb4e32f with ``make finish``, and the project's own checks, then
the whole sign-off run with ``--record``. Its verdict::

  SIGNOFF PASS fvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +45.6 ps
     - +189.6 ps
     - +232.8 ps
     - +6.1 ps
     - +2.1 ps
     - +1.1 ps
   * - bist
     - +45.6 ps
     - +189.6 ps
     - +232.8 ps
     - +6.1 ps
     - +2.1 ps
     - +1.1 ps
   * - shift
     - +1,819 ps
     - +1,843 ps
     - +1,857 ps
     - +6.1 ps
     - +2.1 ps
     - +1.1 ps

Other figures of the run: 0 router violations, 0 DRC markers outside the rules that stock
blocks break (106,351 markers in those rules, not judged, on 116 of 580 windows), LVS clean by
the kit's trace of metal and vias, static drop 1.96% (13.7 mV), power 111.3 mW (99.4 mW of it in
the macros, an estimate), clock latency 257 ps, skew 31 ps, worst clock-pin slew 34.9 ps at the
typical corner, port skew 15 ps, utilization 54.9% with 34,370 placed cells, lines 99.7% and
branches 98.7% covered, and 29 of 30 mutants (16 of 20 in control logic) caught. The project's
own checks on the same layout::

  PASS scan-shift: 12 chains, 6890 flops, 1 lockup latch, 574 to 575 shifts long, 4636 shifts checked with either clock 2.0 ns late
  PASS four-state: rtl, no unknown control output in 593 samples after reset, 8 beats taken
  PASS four-state: netlist, no unknown control output in 593 samples after reset, 8 beats taken
  PASS vt-mix: SLVT 4,505 of 34,370 standard cells, 13.1% (limit 28%)
  23 passed, 0 failed   (floorplan and scan targets)

Hold at the fast corner is met by 1.1 ps only: the flow repairs hold with no margin in the ECO,
and the sign-off's extraction reads a little worse than the flow's (+6.0 ps). The figures that
rest on the typical-only SRAM views (every path to or from a macro, the macro power and the
drop) are estimates. Not run by the sign-off: antenna rules (the kit has none), and the shift
mode's crossings, which the command does not search.

r13: ``make signoff`` from a clean checkout of commit 04d43f1 rebuilt every stage and ran the own
checks and the whole sign-off in 22 minutes on 12 cores. It gave the same synthesized netlist and
placed DEF, byte for byte, and the same figures, and its verdict was::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fvp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
