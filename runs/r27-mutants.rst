===============================================
r27: deep case for the fit lane's plane product
===============================================

The mutant draw on the six-stage fit lanes (commit 1dd8640) caught 27 of 30 over all modules and
17 of 20 in control logic. Two of the survivors were new, both in the plane product p x Z_STEP of
the lane:

- ``fvp_fit_lane.sv:157 plane_term[80] stuck at 0``, which is bit 4 of Z_STEP in the term of plane
  bit 4 (Yosys packs element 7 of ``plane_term`` lowest);
- ``fvp_fit_lane.sv:177 plane_carry_2[15] stuck at 0``, a bit of the carry word that stage 2
  registers.

The only case that the bench fits is the workload, with 6 planes and Z_STEP 0x9E37. Its peak plane
is at most 5, so the terms of plane bits 3 to 7 stay zero, and over the six plane values the
reduced carry word is set only in bits 8 and 16. No run of the bench could show either change.

The deep case
=============

The case generator writes a third case, ``deep``, from one textured surface that is tilted across
the strip, so that the height in focus rises from plane 0 at column 0 to plane 16 at column 1,023.
Every plane of the stack is the peak of some pixels (227 on the first plane, 280 on the last and
between 497 and 528 on each inner plane). The defocus is smooth, so 7,685 pixels are fitted with
a sub-plane offset, 107 of them at +32.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Value and reason
   * - PLANES
     - 17, the least that puts a peak on plane 16 and so sets plane bit 4.
   * - STRIPS
     - 1. The strip is fitted by the drain after its last frame.
   * - Z_STEP
     - 0xB777. Of the steps from 0x8000 up, it is the only one whose plane products over
       planes 0 to 16 set every carry bit from 5 to 19, which are all that these planes can
       set.
   * - Beats
     - 52,224 pixel beats and 2,048 result beats.

The testbench holds at most 65,536 pixel beats, which is 21 strip frames, so no case that it
loads can reach plane bits 5 to 7. A stack of 17 planes runs 54,302 cycles from the START write
to the last result, and the run took 0.64 s in Verilator. The workload test accepts the case
unchanged, with its checks of 3,072 cycles a frame, no stall and every result equal to the
model::

   case deep: PLANES 17, STRIPS 1, Z_STEP 0xb777, 52224 beats, 2048 results
   FIGURE frame_cycles 3072
   FIGURE stall_cycles 0
   FIGURE cycles 54302
   BENCH PASS

The bench already has the twelve runs that sign-off takes, so the case runs as an extra bench of
``fvp_tb`` (``+test=workload +case=deep``) in the configuration that both grades share. An extra
bench counts for coverage and mutants only. The bench check does not run it, and a release is
judged on the design's own bench alone. The same run passed at 0.832 ns in a separate Verilator
build.

The run
=======

The sign-off run of the sources on commit 65d8546 read::

   signoff run signoff/fvp.toml --only lock,design,bench,coverage,mutants --out build/signoff/mut10
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 427 s
   PASS  coverage     3 of 3 items passed, 459 s
   PASS  mutants      2 of 2 items passed, 951 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

The draw is the same as before. Both lane mutants now fail the deep run with results that differ
from the model::

  18,all,caught,"fvp_tb.test=workload,case=deep","rtl/fvp_fit_lane.sv:157: u_fit_array.g_lane[1].u_fit_lane.plane_term[80] stuck at 0 ..."
  23,all,caught,"fvp_tb.test=workload,case=deep","rtl/fvp_fit_lane.sv:177: u_fit_array.g_lane[2].u_fit_lane.plane_carry_2[15] stuck at 0 ..."

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Own bench (before)
     - With the deep case
   * - Mutants caught over all modules
     - 27 of 30 (90.0%)
     - 29 of 30 (96.7%)
   * - Mutants caught in control logic
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)
   * - Lines covered
     - 735 of 737 (99.73%)
     - 735 of 737 (99.73%)
   * - Branches covered
     - 275 of 279 (98.57%)
     - 275 of 279 (98.57%)

Survivors
=========

The four that remain are the ones that r17 left, in RTL that the release 1.2 changes did not
touch. None is visible at the ports under inputs that the specification allows, so no short test
was added for them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - ``u_cmd_cdc.src_busy`` stuck at 0 in ``send``
     - Only an ABORT written while the previous command is still crossing meets it. The ABORT
       is sent sooner and repeated with the same
       sequence count, and the core acts once. The number of beats taken before an ABORT lands
       has no specified value.
   * - ``u_state_update.read_write`` stuck at 1
     - Drain tokens then write back words that nothing reads before they are written again. The
       next stack writes every word in plane 0 of strip 0, and March C- begins with writes.
   * - ``u_sequencer.drain_valid`` stuck at 0 in the select of ``u_sharpness.tok_write``
     - The same drain write-back, forced one stage earlier.
   * - bit 7 of the reset value of ``u_color_delay.write_pointer``
     - It relabels the 512-word ring, and the read address stays one above the write address.

Not checked
===========

- Coverage and mutants of the 1.2 GHz configuration were not run. It includes the same extra
  bench.
- Plane bits 5 to 7 of the plane product are not reached by any case that the testbench can
  load, so a later draw there would survive.
- Bits 3, 7, 11 and 14 of Z_STEP are 0 in the deep case, so the terms of plane bits 3 and 4 at
  those bits are never set. Plane bit 4 is set only on the last plane, where the offset is 0.

Release 1.2: lanes_empty
========================

The mutant run of the 1.2 GHz configuration on the release 1.2 RTL caught 28 of 30 over all
modules. Besides ``u_cmd_cdc.src_busy`` it left a new survivor::

  17,all,survived,,"rtl/fvp_fit_array.sv:56: '~|valid_delay' stuck at 0 in '~|valid_delay', in the logic of u_fit_array.lanes_empty"

Yosys writes the reduction as the negation of an OR, and the mutant holds that OR at 0
(``|valid_delay & ~on[17]`` in the mutated netlist). ``lanes_empty`` is then 1 at all times,
and the idle term of the core depends on the state loop and the result path alone.

After a normal drain this changes nothing. Drain tokens issue one a cycle, and a drain held by
the credit resumes only while at least 15 reservations are outstanding, so a result is always in
the buffer or the output register while a word is in the lanes. A monitor in a separate Verilator
build counted the cycles in which the sequencer ends its settle wait with the state loop and the
result path empty and a word still in the lanes. Over the twelve runs and the deep case at 0.832
ns it found three, all in ``test=bist``, in the sweep of a pin start behind an ABORT that leaves
one fit token in the lanes, with the token in lane stage 5 or 6. That sweep raises the pin a fixed
6 cycles after the beat. At 0.832 ns the ABORT reaches the core later in clk_core cycles than at
1.0 ns, the pin edge comes before the sequencer is idle and is dropped, and no step of the sweep
started a run, with or without the mutant, at any bus period from 3.96 to 4.04 ns. No plusarg of
the bench moves the pin against the token, so a bench of its own was written.

With the mutant the core reports idle for a few cycles while the token is still in the lanes. A
pin start taken then begins a memory test run, and the token's result leaves on ``res_*`` during
the run. The result itself is intact, since the lanes do not take part in the memory test, but
the specification allows a start only when the output register is empty. The design holds no
such gap: without the mutant no start was taken while the token was in the lanes.

The test
--------

``tests/cases/fvp_idle_tb.sv`` (top ``fvp_idle_tb``, ``+case=short``) runs as a second extra
bench in the configuration that both grades share. It pauses a stack of the short case 16 beats
into its first fit row until every result has left, offers one more beat 12 to 17 cycles into an
ABORT write, and raises ``bist_start`` 2 to 5 cycles after ``pix_tready`` falls, in 24 trials. Every
result must equal the case's, the number of results must match the beats that reached the fit
rows, and no result may be offered between a fall of ``bist_done`` and its rise. The bench fails
if fewer than two trials placed the beat 2 to 4 cycles ahead of the ABORT, or if no run was
started at all. It runs in about 0.7 s.

.. list-table:: Trials that fail with ``lanes_empty`` held at 1
   :header-rows: 1
   :widths: 40 30 30

   * - Period
     - Beat ahead of the ABORT
     - Trials failed
   * - 0.832 ns
     - 2 to 3 cycles
     - 4 of 24
   * - 1.0 ns
     - 2 to 4 cycles
     - 6 of 24

The run
-------

The sign-off run on commit 10bca55 read::

   signoff run signoff/fvp_1g2.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/idle12
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 1037 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 3 (all): rtl/fvp_cdc_handshake.sv:32: u_cmd_cdc.src_busy stuck at 0 ...
   PASS  coverage     3 of 3 items passed, 1238 s

  17,all,caught,fvp_idle_tb.case=short,"rtl/fvp_fit_array.sv:56: '~|valid_delay' stuck at 0 ..."

The run of the mutant failed with ``result 13 offered in a memory test run`` in four trials, and
the same bench with no mutant passed. The bench then took its resets by a falling edge before the
first clock edge (commit 0a6db3c), because from an all-random start an assertion in the fit lanes
failed at time 0. ``--only lock,mutants`` on that commit gave the same verdicts, 29 of 30 and 17
of 20, with mutant 17 caught by the same four trials.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (1.2 GHz draw)
     - Before
     - With the idle bench
   * - Mutants caught over all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - Mutants caught in control logic
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)
   * - Lines covered
     - 744 of 746 (99.73%)
     - 744 of 746 (99.73%)
   * - Branches covered
     - 273 of 277 (98.56%)
     - 273 of 277 (98.56%)

The other survivors are the four listed above.

Not checked
-----------

- The bench check runs the design's own bench only, so the idle bench runs in coverage and
  mutants and at 1.0 ns only in separate Verilator builds, where it passed and failed with the
  mutant as at 0.832 ns.
- The bench starts the memory test by pin alone. A BIST_START or START command needs CORE_READY
  on the bus, which cannot be aimed at a window of a few cycles.
- The window depends on the crossing latency of the ABORT. The sweep is checked to reach it, but
  a change of that latency by more than two cycles needs new beat delays.
