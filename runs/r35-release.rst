=====================================
r35: release runs of release 1.4
=====================================

A clean checkout of the release commit a76792a, beside the locked limits, was built and judged
with one command, ``make signoff SIGNOFF_ARGS=--release``. It rebuilds release 1.3's routed
database, applies the ECO in the tree with the patched constraints, writes the ECO's views, runs
the project's own checks on the ECO's layout once, and then
``signoff run signoff/fvp_eco.toml -D build=build/eco --release`` and the same for
``fvp_eco_1g2`` in turn, in 70 minutes. The verdicts::

  SIGNOFF PASS fvp_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS fvp_eco_1g2: 32 passed; not applicable: antenna, levels

The rebuild gave release 1.3's layout byte for byte: the routed DEF (sha256 0a4241a62dc28543...)
and the synthesized netlist (469fa74e9f406746...) equal those of runs r32 and r33. The ECO stage
then gave the DEF of the closing run r34 byte for byte (4dd3759be6cc33f8...), in 48 s at 8
threads, so the release runs judged the closing layout.

The frozen check compared that DEF with release 1.3's routed DEF in ``build/fvp/layout`` and
kept all eight kinds (ports, pins, pin order, outline, clock tree, logic, placement, base layers)
with 0 changes each: cells added 0, removed 0, resized 0, moved 0, and 3 nets routed again. The
record check passed 19 of 19 items for each configuration against r34's rows of
``runs/signoff.csv``, and the lock check compared the locked files with nothing pending.

Figures, the same as r34's: at 1.0 GHz setup +38.8 ps (``hresetn`` to ``ahb_hresp``; +205.5 ps
on registers), hold +7.6 ps, power 62.307 mW; at 1.2 GHz setup +37.5 ps, hold +7.6 ps, power
67.948 mW; ``hresetn`` to ``ahb_hresp`` and ``ahb_hreadyout`` +38.8 and +42.5 ps setup at SS and
+17.4 and +15.3 ps hold at FF at both grades; 26,798 cells at synthesis, 31,751 placed, 5,223.9
um2 of cells routed. Mutants on the design's own bench: 96.7% of all and 80.0% of control at
1.0 GHz; 93.3% and 80.0% at 1.2 GHz (bars 85% and 70%). The planted faults all failed their checks:
five at 1.0 GHz (the bus reset's budget with release 1.3's 1.6 ns in one view among them) and
that one at 1.2 GHz.

The project's own checks passed in the same run: the 18 SDC views read back alone, the timing
views at both grades held to the block's own figures and minimum period (8 checks), corner
timing at both grades, the floorplan check (26 passed, the starting utilization at 52.38%, 63.9
um2 below the band's top), scan shift, four-state on the RTL and the netlist, the Vt mix (SLVT
9.8%), the bus reset's budget in the 12 func and bist SDC views, and the input-to-output paths,
whose figures equal r34's.

CI on a clean clone of commit f486945 (``.ci/run`` with an empty HOME) took 1,371 s, ``ci: 9
passed, 0 failed``, of which ci-bench 1,064 s (917 s in r32), layout-check 112 s and the early
checks 102 s; ``eco-config`` took 3 s. The commits after it change documents and records only.
