==================================
r16: hold correlation at FF, ECO
==================================

On the layout of commit cb4e32f (run r11) the ECO's own report read hold at FF as +6.0 ps, and
sign-off read +1.1 ps. The ECO had found nothing below its margin of 0, so it left the routed
design as it was, and the block was signed off with hold met by 1.1 ps.

Cause
=====

The port budgets are set against a register clock pin near the mean arrival of the built tree,
which the constraints pick (through sign-off's helper) at the moment they are read. The ECO read
its constraints right after the database, before the extracted wires, so the pick came from
unextracted delays. Sign-off reads the constraints after its parasitics, one corner a session.
The other differences were measured one at a time on the same database, in sessions of the
layout tool that each changed a single input:

.. list-table::
   :header-rows: 1

   * - Session
     - Hold SS
     - Hold FF
     - Setup SS
   * - ECO as it was (SS and FF, flow constraints read before the parasitics)
     - +14.0 ps
     - +4.8 ps
     - +21.8 ps
   * - the same, constraints read after the parasitics
     - +7.7 ps
     - +2.2 ps
     - +21.8 ps
   * - FF alone, func constraints, the flow's extraction
     - n/a
     - +2.0 ps
     - n/a
   * - FF alone, func constraints, sign-off's via resistances and model index
     - n/a
     - +2.0 ps
     - n/a
   * - one corner a session, func constraints, sign-off's own SPEF
     - +6.0 ps
     - +1.1 ps
     - +39.2 ps
   * - sign-off (r11)
     - +6.1 ps
     - +1.1 ps
     - +45.6 ps

Reading the constraints after the wires removes 3.8 ps of the 4.9 ps at FF. The rest is the
extraction: the layout tool's extraction of this layout holds 95.7 pF of net capacitance, sign-off's
89.4 pF (7% less), and with sign-off's own SPEF read into a flow session hold equals sign-off's
at FF and comes within 0.1 ps at SS. Setting the cut resistances and the model index as sign-off
does changes nothing in the layout tool's extraction. Both read the same derates (5% on cells and nets, 10%
on the macros), propagate the same clocks and read the kit's Liberty views of the cells, except
that sign-off's copies of the sequential views drop the clock gate's ``when`` condition. Setup at SS still reads 6.4 ps worse in the flow with sign-off's SPEF;
that part was not traced, and it leaves the flow pessimistic.

Fix
===

``flow/eco.tcl`` reads both corners' parasitics before the constraints and repairs hold to a
margin of 4 ps, which covers the 1.1 ps (FF) and 1.6 ps (SS) by which the flow's timing still
reads better than sign-off's, with room for the rerouted nets. ``make corner-timing`` times the
final database one corner and one sign-off mode a session, so that the flow's figures can be set
beside sign-off's.

On the same routed database (``6_final.odb`` of cb4e32f), the ECO added or resized 390 cells,
removed the wires of 189 nets and routed them again with no router violation::

  repair: 390 new or resized cells, wires of 189 nets removed
  router violations left 0, antenna violations 0
  cells 34664 without taps and fill, SLVT 4505 (13.0%)
  clock tree buffers 379, hold buffers 6052

Results
=======

Sign-off figures are from ``signoff run signoff/fvp.toml --only slack,clocks,electrical`` on the
result (all 72 slack, 24 clock and 19 electrical items passed). Flow figures are from
``make corner-timing`` (worst of both clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow before
     - Sign-off before (r11)
     - Flow after
     - Sign-off after (r16)
   * - Hold SS, every mode
     - +7.7 ps
     - +6.1 ps
     - +20.5 ps
     - +29.1 ps
   * - Hold TT, every mode
     - +3.4 ps
     - +2.1 ps
     - +11.5 ps
     - +15.9 ps
   * - Hold FF, every mode
     - +2.0 ps
     - +1.1 ps
     - +6.5 ps
     - +8.2 ps
   * - Setup SS, func
     - +35.7 ps
     - +45.6 ps
     - +35.7 ps
     - +45.6 ps
   * - Setup SS, bist
     - +42.0 ps
     - +45.6 ps
     - +42.0 ps
     - +45.6 ps
   * - Setup SS, shift
     - +1,798 ps
     - +1,819 ps
     - +1,798 ps
     - +1,819 ps

After the fix the flow reads hold below sign-off at every corner. Its worst hold at FF is now
``hresetn`` to ``ahb_hreadyout`` (+6.5 ps), which sign-off reads as +18.5 ps, because the
register that each picks as the hclk port reference differs. Sign-off's worst hold paths at FF
are register to register inside the result buffer and the color delay (+8.2 to +9.0 ps).

Not run here: DRC, LVS, power and drop on this database; the closing run judges them on the
rebuilt layout.
