=====================================
r29: release runs of release 1.2
=====================================

A clean checkout of the release commit a4d7057, beside the locked limits, was built and judged
with one command, ``make signoff SIGNOFF_ARGS=--release``, which runs the project's own checks
once and then ``signoff run signoff/fvp.toml --release`` and
``signoff run signoff/fvp_1g2.toml --release`` in turn, in 82 minutes. The
verdicts::

  SIGNOFF PASS fvp: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS fvp_1g2: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuild gave the layout of the closing run r28 byte for byte: the routed DEF (sha256
2d35c1fa4436c1eb...) and the synthesized netlist (036169d6819d6b50...) equal those of r28, so
the release runs judged the closing layout. The record check compared each configuration's main
figures with ``runs/signoff.csv``, which holds r28's (19 of 19 items for each), and the lock
check compared the 15 locked files (none changed) with nothing pending.

At a release the extra bench runs do not count, so the mutant bars were judged on the design's
own bench: 90.0% of all and 85.0% of control mutants at 1.0 GHz, and 86.7% and 85.0% at 1.2 GHz
(bars 85% and 70%). The extra benches still ran in the mutant check and caught the survivors
listed in ``r27-mutants.rst``.

The project's own checks passed in the same run: the 18 SDC views read back alone, the timing
views at both grades held to the block's own figures and minimum period (8 checks), corner
timing at both grades, the floorplan check (25 passed, 1 waived: the starting utilization in the
kept outline), scan shift, four-state on the RTL and the netlist, and the Vt mix (SLVT 12.8%).

Synthesis printed its own estimate that the 832 ps clock is missed by 63 ps with the layout's
wires; the layout closes it, as sign-off's setup of +43.8 ps at SS at 1.2 GHz shows.

Every figure of both reports equals that of r28, except the simulation time and the mutant
share, which a release counts on the design's own bench.

CI (``.ci/run``) on a clean clone of commit cb003be, the release commit with the r27 record's
appendix, gave ``ci: 8 passed, 0 failed`` in about 30 minutes, of which the bench at both grades
took 24 beside this run.
