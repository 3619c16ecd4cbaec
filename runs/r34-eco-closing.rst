==================================================
r34: closing run of release 1.4, the bus reset ECO
==================================================

Release 1.4 gives ``hresetn`` the bus's input delay of 1.8 ns in func and bist, by an ECO on
release 1.3's routed database. The start was that database as the flow had built it for run r32,
whose routed DEF (sha256 0a4241a62dc28543...) equals run r33's clean rebuild. The constraint
patch, the tree with the patched copy, the ECO stage, the views, the own checks and both grades'
sign-off ran on commits 5a8b46f to 711ce91, with the frozen start and the planted budget fault of
commit f486945.

Before the change
-----------------

With 1.8 ns on the pin, release 1.3's layout read these slacks on the two outputs' reset terms.
The ECO's own timing (stage report ``7_eco_reset_start.rpt``) gives the slack as the layout
tool reads it and with the common clock path of the two ports' reference register credited
(below); sign-off's figure is run r32's at 1.6 ns less 200 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path, check
     - ECO timing, as read
     - ECO timing, credited
     - Sign-off (r32, less 200 ps)
   * - ``hresetn`` to ``ahb_hresp``, setup at SS
     - -75.2 ps
     - -52.3 ps
     - -51.6 ps
   * - ``hresetn`` to ``ahb_hreadyout``, setup at SS
     - -71.6 ps
     - -48.6 ps
     - -47.9 ps
   * - ``hresetn`` to ``ahb_hresp``, hold at FF
     - +38.2 ps
     - +51.5 ps
     - at least +34.3 ps (worst at the pin: another start)
   * - ``hresetn`` to ``ahb_hreadyout``, hold at FF
     - +36.2 ps
     - +49.5 ps
     - at least +37.4 ps (worst at the pin: another start)

The trunk, found from the pin: ``hresetn`` drove the delay cell ``hold9464``
(HB4xp67_ASAP7_75t_L, 85.8 ps at SS, 32.8 ps at FF), which drove the pin's buffer ``rebuffer11``
(BUFx6f_ASAP7_75t_SL). The buffer's net ``net11`` branched to the inverter ``rebuffer13`` ahead of
the NOR gate of ``ahb_hresp``, to the NAND gate ``remap7242`` of ``ahb_hreadyout``, and to
``rebuffer5086``, the head of the branch to the address-phase registers and both reset
synchronizers. The delay served only that branch's hold against the pin's -min of 0.

Both ends of a path from ``hresetn`` to an output count from the clock pin of one register
(``u_ahb_regs.core_ready`` at both corners in the ECO's session). The layout tool derates that
pin's clock path late on the launch side and early on the capture side and gives no credit for
the shared path: 165.7 against 142.8 ps at SS, 87.3 against 100.6 ps at FF. Sign-off reads the
same latency on both sides. Credited with that difference, the ECO's figures match sign-off's
within 0.7 ps, here and after the change, so the stage judges the branch's window on the credited
figure.

The change
----------

``eco/bus_reset.tcl`` connects the pin straight to its buffer, moves the delay cell below the
branch point (its input on ``net11``, its output ``net9088`` driving ``rebuffer5086``), keeps the
cell where it stood beside the pin, removes the wires of the three nets and routes them again.
No cell was added, removed, resized or moved. The stage took 44 s at 8 threads; the router left
0 violations and 0 antenna violations.

.. list-table:: The output branch after the change, both grades
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Path, check
     - ECO, as read
     - ECO, credited
     - ``make port-paths``
     - Sign-off
   * - ``hresetn`` to ``ahb_hresp``, setup at SS
     - +15.7 ps
     - +38.6 ps
     - +38.6 ps
     - +38.8 ps
   * - ``hresetn`` to ``ahb_hreadyout``, setup at SS
     - +19.4 ps
     - +42.3 ps
     - +42.3 ps
     - +42.5 ps
   * - ``hresetn`` to ``ahb_hresp``, hold at FF
     - +4.1 ps
     - +17.4 ps
     - +17.5 ps
     - +17.4 ps
   * - ``hresetn`` to ``ahb_hreadyout``, hold at FF
     - +2.0 ps
     - +15.3 ps
     - +15.4 ps
     - +15.3 ps

The figures are the same at 1.0 and 1.2 GHz, since no part of these paths depends on the
``clk_core`` period. The branch takes 61.2 ps of the 100 ps at SS (80 aimed) and keeps 11.3 ps
beyond the 4 ps hold margin at FF, so the window is met and no cell was sized or added. The
registers' and synchronizers' branch keeps its delay: the worst hold from the pin to a register
at FF is +44.4 ps in the ECO's timing (+48.4 ps before), and the bus reset synchronizer's removal
at FF is +68.4 ps in sign-off (+72.3 ps in r33).

A trial in the ECO's session, ``repair_timing -hold -hold_margin 4 -setup_margin 10`` on the
moved layout, resized two port buffers that lie on no ``hresetn`` path (``input6212`` and
``output6410``) and left ``ahb_hreadyout`` at +2.0 ps as read (RSZ-0064). The stage therefore
repairs nothing. It stops with an error if the branch's window, setup at SS or hold at FF with
the 4 ps margin is missed on any other end; run once with the margin raised to 20 ps
(``ECO_HOLD_MARGIN=20``), it stopped on both output branches in each mode at FF and on 792 other
ends under the raised margin, and wrote no database.

Constraints and views
---------------------

``eco/hresetn_budget.patch`` changes two lines of the constraints, applied to the copy in
``build/eco/tree/constraints``. Every func and bist SDC view of the ECO at both grades gives
``hresetn`` ``-max 1800`` and ``-min 0`` and bounds of 2,800 and 2,632 ps into ``clk_core``::

  PASS reset-budget: hresetn at 1800 ps -max and 0 -min, bound into clk_core at the input delay plus the period, in 12 views

On release 1.3's views the same check failed::

  FAIL reset-budget: 24 misses in the views of fvp=1000, fvp_1g2=832

The own checks on the ECO's layout passed: the 18 SDC views read back alone, the timing views
at both grades held to the block's own figures and minimum period (8 checks), corner timing,
the floorplan check (26 passed), scan shift, four-state on the RTL and the netlist, the Vt mix
(SLVT 9.8%), the budget check above and the input-to-output paths. The views that were left after
a sequential start of the finish took 5.5 minutes at three sessions at a time, the own checks 2.8
minutes.

Sign-off
--------

``signoff run signoff/fvp_eco.toml -D build=build/eco --record`` and the same for
``fvp_eco_1g2``, side by side on 7 cores each (51 minutes each), gave::

  SIGNOFF FAIL fvp_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, record
  SIGNOFF FAIL fvp_eco_1g2 (not signed off): 29 passed; failed: frozen; not applicable: antenna, levels, faults, record

The frozen check stopped: ``incompatible database schema revision 0.139 > 0.129``, since sign-off's
reader is older than the layout tool that wrote release 1.3's database. The start was changed to
release 1.3's routed DEF (commit f486945), and ``--only frozen,faults`` then passed at both
grades::

  PASS  frozen       8 of 8 items passed
  PASS  faults       5 of 5 items passed        (1 of 1 at 1.2 GHz)

The frozen check kept ports, pins, pin order, outline, clock tree, logic, placement and base
layers, with cells added 0, removed 0, resized 0, moved 0 and nets routed again 3. Every other
check passed in the whole runs. The record check wrote each configuration's 17 main figures to
``runs/signoff.csv``.

.. list-table:: Release 1.3 (r33) and release 1.4 (r34), sign-off
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.3, 1.0 GHz
     - 1.4, 1.0 GHz
     - 1.3, 1.2 GHz
     - 1.4, 1.2 GHz
   * - Setup at SS, TT, FF, registers
     - +205.5, +264.1, +292.3 ps
     - the same
     - +37.5, +96.1, +124.3 ps
     - the same
   * - Output setup at SS, TT, FF
     - +148.4, +194.9, +219.6 ps
     - +38.8, +55.8, +65.0 ps
     - +98.9, +142.8, +166.2 ps
     - +38.8, +55.8, +65.0 ps
   * - Hold at SS, TT, FF, registers
     - +25.5, +15.2, +7.6 ps
     - the same
     - +25.5, +15.2, +7.6 ps
     - the same
   * - Output hold at SS, TT, FF
     - +71.0, +47.9, +34.3 ps
     - +32.4, +21.4, +15.3 ps
     - +71.0, +47.9, +34.3 ps
     - +32.4, +21.4, +15.3 ps
   * - Removal at SS, TT, FF
     - +130.4, +93.6, +72.3 ps
     - +123.6, +88.7, +68.4 ps
     - +130.4, +93.6, +72.3 ps
     - +123.6, +88.7, +68.4 ps
   * - Placed cells, hold buffers
     - 31,751, 1,079
     - 31,751, 1,079
     - 31,751, 1,079
     - 31,751, 1,079
   * - Wire length, vias
     - 560,803 um, 398,982
     - 560,803 um, 398,980
     - the same
     - the same
   * - Power at TT on the workload, estimate
     - 62.307 mW
     - 62.307 mW
     - 67.948 mW
     - 67.948 mW
   * - Static drop on VSS, estimate
     - 1.68%
     - 1.68%
     - 1.99%
     - 1.99%

Slacks below release 1.3's, with their cause:

* Output setup at 1.0 GHz and at 1.2 GHz, ``hresetn`` to ``ahb_hresp``: the top now keeps 200 ps
  more of the bus period outside the block, of which moving the 85 ps delay cell gives back 90.4
  ps at SS. It is the worst setup figure at 1.0 GHz (+38.8 ps) and the worst output setup at
  1.2 GHz, where the registers' +37.5 ps stays the worst.
* Output hold at SS, TT and FF, ``hresetn`` to ``ahb_hreadyout``: the outputs' branch lost the
  delay cell, which was the point of the change; +15.3 ps at FF keeps the 4 ps margin.
* Removal of the bus reset synchronizer at SS, TT and FF, from ``hresetn``: the pin's buffer now
  takes the pin's sharp edge directly, and the delay cell drives a BUFx2 in place of the BUFx6f,
  so the branch is 3.9 ps shorter at FF; +68.4 ps remains.

What was not run or stays open: the whole runs' frozen check itself (the rerun with ``--only``
judged the same layout), the view and check times from a clean start (the release run gives
them), and the layout tool's timing of the two ports without the credit, which stays 22.9 ps
(SS) and 13.3 ps (FF) more pessimistic than sign-off's on these paths.
