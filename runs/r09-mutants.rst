===========================
r12: mutants and bench gaps
===========================

The first sign-off mutant draw left 3 of 30 survivors over all modules and 5 of 20 in control
logic. The bench was then sharpened (commit 75a2465), and the draw of r11 catches 29 of 30 and
16 of 20. Three survivors were caught by new checks:

- the fit array reporting its lanes empty with a token inside, which let a BIST run start with a
  result still to come, caught by a monitor that holds both stream ports low through a run;
- bit 18 of the status word inverted (BIST_FAIL bit 10), visible only at one phase of the two
  clocks, caught by reading the BIST results 64 times with a drifting hclk;
- the credit zone widened to row 3 of a fit frame, caught by a rule that lets ``pix_tready``
  fall within a stack only in the fit rows.

These survive, each because its change is not visible at the ports under any input that the
specification allows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - ``u_cmd_cdc`` busy ignored when sending
     - Only an ABORT written while the previous command is still crossing meets it. The ABORT is
       sent a cycle sooner and repeated with the same sequence count, and the core acts once.
       The number of beats taken before an ABORT lands has no specified value.
   * - ``u_state_update`` read-write forced, and the drain's write enable forced
     - Drain tokens then write back words that nothing reads before they are written again: the
       next stack writes every word in plane 0 of strip 0, and March C- begins with writes.
   * - reset value of the color ring's write pointer
     - It relabels the 512-word ring; the read address stays one above the write address.
   * - result buffer entry's clock-gate enable forced on
     - The entry then loads only while it holds no live result, so only ``res_tdata`` changes
       while ``res_tvalid`` is low, which the specification leaves free.

Known gaps of the bench, found while writing it and left open:

- the two beats that an ABORT may still take in the cycle it reaches the core are not visible at
  the ports, so a design that took one more would pass;
- a START and a ``bist_start`` edge reaching the core in the same cycle cannot be aimed at from
  the ports; the BIST controller's own unit test covered it, and it is not in the sign-off bench;
- a CORE_READY that ignored a START waiting behind a BIST run would show for one hclk cycle only,
  and the bench does not catch it;
- the covergroups run only in the project's simulator, since Verilator ignores them.
