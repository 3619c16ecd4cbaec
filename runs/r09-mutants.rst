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

A START meeting a pin start
===========================

Two cases of *FVP interface*, section Requests that meet, were not reached by that bench: a START
and a ``bist_start`` edge that reach the idle core in the same cycle, and a CORE_READY that reads
1 while a START waits behind a run. The bench run ``test=collision`` (commit fd7796e) now aims at
both from the ports. It is the twelfth run of the bench, the most that the sign-off takes.

The run takes the first strip of the short case (PLANES 1, 3,072 beats, 2,048 results), starts
one memory test by register so that ``bist_done`` stands high, and then writes START 36 times. In
each step the pin rises 0.37 of a clk_core cycle after one of the clk_core edges from 8 cycles
before to 3 cycles after the first clk_core edge that follows the completion of the START write.
Offset -8 lies just after the write's address phase, two hclk cycles before it completes. The
START takes 3 to 4 clk_core edges into the core and 2 more to open ``pix_tready`` (*FVP interface*,
section Commands and status), and the pin edge passes two synchronizer flops, so at offset 3 the
pin edge arrives after ``pix_tready`` has opened. Each pass of 12 steps therefore puts the pin
edge in the START's cycle in the core exactly once. The hclk period is exactly four clk_core
periods, and the status captures then repeat every three hclk cycles. The three passes start the
write on each of these three hclk cycles, so that over the 24 steps in which the run goes first
a capture falls in every clk_core cycle around the end of the run.

The bench places each pin edge against the START's cycle from the ports alone. Where the run
starts, ``bist_done`` falls 3 edges after the pin's first sampling edge. Where the START wins,
``pix_tready`` rises 5 edges after the first clk_core edge after the write, within the specified
3 to 4 edges and 2 more. Each count must be the same in every step. Every step is then checked
against the outcome that the interface gives:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pin edge
     - Checked outcome
   * - ahead of the START (here offsets -8 to -1)
     - One run: ``bist_done`` falls and rises once, BIST_ACTIVE is read, and no pixel beat is
       taken before ``bist_done`` rises. The waiting START then runs its stack.
   * - in the START's cycle (offset 0)
     - The START wins. No run, and ``bist_done`` stays high.
   * - behind the START (offsets 1 to 3)
     - The pin edge reaches a busy core and is dropped. No run, and ``bist_done`` stays high.
   * - every step
     - 3,072 beats taken and 2,048 results equal to the model, in order, with ``res_tready``
       high. No beat of a next stack is taken, although the source offers one. ``pix_tready``
       and ``res_tvalid`` are low from the fall of ``bist_done`` to its rise, ``bist_fail`` is
       low, and BIST_FAIL and every BIST_ADDR_i read 0.

From the START write until the stack has given its last result and CORE_READY is back, STATUS is
read on every hclk cycle, with back-to-back reads. Every read must show CORE_UP without BIST_FAIL
or FRAME_ERROR, and CORE_READY 0 until the last result. Of BIST_ACTIVE, BUSY and BIST_DONE it
must show BIST_DONE alone, BIST_ACTIVE alone, or BUSY with BIST_DONE. BIST_ACTIVE must not return
once a later state has been read, and BUSY must not return once it has fallen, which would mean a
second stack from one START. BIST_ACTIVE is read only after ``bist_done`` has fallen and the end
of the run only after it has risen, each first within the status age of 27 ns plus one hclk
cycle. The run passes in the project's simulator and in the sign-off's bench check, where it
took 1.0 s and all twelve runs 3.5 s::

  signoff run signoff/fvp.toml --only design,bench --out build/signoff-h1bench
  PASS  design       14 of 14 items passed, 21 s
  PASS  bench        16 of 16 items passed, 403 s

Its closing lines, with one step that meets the START's cycle and one that reads the capture
between the run and the stack, read::

  collision step 8: bus phase 0, pin offset 0, pin edge in the START's cycle: the stack, pin edge dropped (1293 STATUS reads, 0 with BIST_ACTIVE, 0 between run and stack)
  collision step 18: bus phase 1, pin offset -2, pin edge 2 cycles ahead of the START: memory test, then the stack (1934 STATUS reads, 642 with BIST_ACTIVE, 3 between run and stack)
  collision sweep: 36 steps, 24 with the memory test first, 12 with the START winning; START write to pix_tready 5 edges, pin to bist_done 3 edges
  collision sweep: 61938 STATUS reads on consecutive hclk cycles, 2 steps read a capture between the run and the stack, status age at most 25.8 ns

Steps 18 and 26 are the two that read a capture taken after the run had ended and before the
stack started, with the START still waiting. Only such a capture can show a CORE_READY that
ignores the waiting START.

Four deliberate faults in ``tests/cases/`` show that the checks fail. Each patch applies to a copy
of ``rtl/`` (``patch -p1``), and the bench then runs on the copy with ``+test=collision``, using
``tb/fvp_tb.f`` with its ``rtl/`` paths pointed at the copy. The failing lines were the same in
Verilator and in the project's simulator. The run ``test=bist``, which held the earlier check of a
START behind a pin start, passes on all four copies.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Patch
     - Fault
     - Failing lines of ``test=collision``
   * - ``collision_start_dropped``
     - the pin edge wins the tie and the START is lost
     - 24 failed checks, ``collision step 8: pin edge in the START's cycle, expected the START to
       win and the pin edge to be dropped (bist_done falls 1, reads with BIST_ACTIVE 642)`` and
       ``the START gave 0 of 2048 results``, the same at steps 20 and 32
   * - ``collision_pin_wins``
     - the pin edge wins the tie and the START waits for the run
     - 3 failed checks, the first of the lines above at steps 8, 20 and 32
   * - ``collision_ready_waiting``
     - the core reports itself idle while a START waits
     - 2 failed checks, ``collision step 18: CORE_READY read 1 with the START waiting behind the
       run (STATUS 0x00000013, read 646 after the write)`` on 3 reads, and the same at step 26
   * - ``collision_ready_one_cycle``
     - CORE_READY set for one hclk cycle by the capture that shows the run over
     - 2 failed checks, the same line at steps 18 and 26, each on one read

Figures
=======

The draw was repeated on commit c8cf1e9 (run r17), with the collision run in the bench::

  signoff run signoff/fvp.toml --only coverage,mutants --out build/signoff-h1mut
  PASS  coverage     3 of 3 items passed, 963 s
  PASS  mutants      2 of 2 items passed, 1119 s

It drew the same mutants as r11 (30 over all modules after one proved equivalent was replaced,
and 20 in control logic), with the same verdicts. The new run catches none of the survivors,
whose changes lie away from the START and the pin start. The drawn mutants on that path, such as
the waiting START's term of the status idle bit inverted, were already caught by other runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r11
     - draw at c8cf1e9
   * - Mutants caught over all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Mutants caught in control logic
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - Mutants proved equivalent and replaced
     - 1
     - 1
   * - Lines covered
     - 738 of 740 (99.73%)
     - 738 of 740 (99.73%)
   * - Branches covered
     - 294 of 298 (98.66%)
     - 294 of 298 (98.66%)

Survivors
=========

These survive the draw at c8cf1e9, each because its change is not visible at the ports under any
input that the specification allows:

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
     - Drain tokens then write back words that nothing reads before they are written again. The
       next stack writes every word in plane 0 of strip 0, and March C- begins with writes.
   * - reset value of the color ring's write pointer
     - It relabels the 512-word ring, and the read address stays one above the write address.
   * - result buffer entry's clock-gate enable forced on
     - The entry then loads only while it holds no live result, so only ``res_tdata`` changes
       while ``res_tvalid`` is low, which the specification leaves free.

Known gaps
==========

These gaps of the bench are open:

- The two beats that an ABORT may still take in the cycle it reaches the core are not visible at
  the ports, so a design that took one more would pass.
- The collision run holds hclk at exactly four clk_core periods, so every step has the same
  crossing latency (3 edges). The 4-edge case of the specified latency never occurs in
  simulation, and the START and the pin edge are not swept at other phases of the two clocks.
- The capture taken between the end of a run and the start of the waiting stack is read in 2 of
  the 24 steps in which the run goes first. This rests on the captures repeating every three hclk
  cycles. The bench prints the count, but does not fail when it is 0, because a design whose
  stack starts in the cycle the run ends would have no such capture.
- A BIST_START command and a pin edge reaching the idle core in the same cycle, and an ABORT that
  withdraws a START waiting behind a run, are each tried at one point in ``test=bist`` and are
  not swept.
- The covergroups run only in the project's simulator, since Verilator ignores them.
