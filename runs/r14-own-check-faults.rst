=============================
r14: own checks on bad inputs
=============================

The project's own checks (scan shift, four-state, Vt mix and the floorplan check) are each given
one bad input as a ``[[fault]]`` of ``signoff/fvp.toml`` (commit 9178a99). The sign-off plants
each fault in a copy of the project and its build, runs the check's make target on a clean copy
and on the planted one, and counts the fault as caught only when the planted run fails and prints
the expected line. The run was made against the layout of record in ``build/fvp``::

  signoff run signoff/fvp.toml --only faults -j 4 -v --out build/signoff-h3faults
  PASS  faults       4 of 4 items passed, 15 s

The whole run took 16 s. Its copies of the build lack 472 built files of over 1 MB, and hold the
final netlist, the floorplan DEF and the placed DEF because the faults list them under ``needs``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Fault
     - Bad input
     - Command
   * - ``scan_chain_skips_flop``
     - ``tests/cases/break_scan_chain.py`` on the final netlist: the flop at position 300 of
       chain 4 takes its scan input from the net that feeds position 299, so that flop leaves the
       chain
     - ``make scan-shift``
   * - ``bist_done_without_reset``
     - ``tests/cases/four_state_bist_done_reset.patch`` on the rtl: ``bist_done`` loses its reset
       value
     - ``make four-state FOUR_STATE_NETLIST=``
   * - ``slvt_over_limit``
     - ``tests/cases/raise_slvt_share.py`` on the final netlist: 5,807 LVT logic cells swapped to
       SLVT, in netlist order, until the share passes 30%
     - ``make vt-mix``
   * - ``state_macro_flipped``
     - ``tests/cases/flip_macro.py`` on the placed DEF: state macro S5
       (``u_state_update.u_bank_5.u_macro``) turned from N to FN
     - ``make -o build/fvp/layout/4_place.odb layout-check``

On the clean copies every command passed with the figures of r11 (for example ``PASS vt-mix:
SLVT 4,505 of 34,370 standard cells, 13.1% (limit 28%)`` and ``23 passed, 0 failed`` for the
floorplan check). The planted runs printed these lines, and each exited with status 2::

  FAIL scan-shift: 12 chains, wrong: 4, 573 to 575 shifts long, 758088 mismatches in 4636 shifts
  FAIL four-state: rtl, unknown control outputs in 593 samples (bist_done in 593), 19 wrong in reset, 0 testbench errors
  FAIL vt-mix: SLVT 10,312 of 34,370 standard cells, 30.0% (limit 28%)
  FAIL macros-facing: 2 macros whose pins do not face their partner across its channel: u_state_update.u_bank_4.u_macro (FN, pins east) and u_state_update.u_bank_5.u_macro (FN, pins east) 20.00 um apart; u_state_update.u_bank_5.u_macro (FN, pins east) and u_state_update.u_bank_6.u_macro (FN, pins east) 0.00 um apart

The scan shift also reported that chain 4 measures 573 shifts with either clock late, against
574 flops in the chain list. The four-state check found ``bist_done`` unknown in reset (at 7 ns)
and in every sample after it.

Each check was also run once directly on its bad input, from ``build/h3-direct``, with the same
failing lines. There the four-state check ran the patched copy of the rtl with
``FOUR_STATE_PATCH`` and labels it ``patched-rtl``. With the netlist part included it printed
``PASS four-state: netlist``, because the final netlist is built from the unpatched rtl, so the
fault leaves that part out. The scan shift took 2.4 s, the four-state check 0.25 s on the rtl and
0.8 s with the netlist, the Vt-mix check 0.5 s and the floorplan check 1.4 s.

Not planted: a fault in the four-state check's netlist part, in the floorplan DEF (utilization,
aspect), in the scan chain list, and in a chain that changes clock domain without its lockup
latch. The floorplan check is therefore seen to fail on one of its 23 items only. The ``says``
texts of the scan-shift and four-state faults name the chain count and the testbench's sample
count, so a change of either must be carried into the entry.
