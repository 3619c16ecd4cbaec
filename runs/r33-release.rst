=====================================
r33: release runs of release 1.3
=====================================

A clean checkout of the release commit f6cfce9, beside the locked limits, was built and judged
with one command, ``make signoff SIGNOFF_ARGS=--release``, which runs the project's own checks
once and then ``signoff run signoff/fvp.toml --release`` and
``signoff run signoff/fvp_1g2.toml --release`` in turn, in 82 minutes. The verdicts::

  SIGNOFF PASS fvp: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS fvp_1g2: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuild gave the layout of the closing run r32 byte for byte: the routed DEF (sha256
0a4241a62dc28543...) and the synthesized netlist (469fa74e9f406746...) equal those of r32, so the
release runs judged the closing layout. The record check compared each configuration's main
figures with ``runs/signoff.csv``, which holds r32's, and the lock check compared the locked
files with nothing pending.

The record check passed 19 of 19 items for each configuration, so every main figure equals
r32's: at 1.0 GHz power 62.307 mW, setup +148.4 ps and hold +7.6 ps; at 1.2 GHz power 67.948 mW,
setup +37.5 ps and hold +7.6 ps; 26,798 cells at synthesis, 5,223.9 um2 of cells routed.

The project's own checks passed in the same run: the 18 SDC views read back alone, the timing
views at both grades held to the block's own figures and minimum period (8 checks), corner
timing at both grades, the floorplan check (26 passed, the starting utilization among them at
52.38%, 63.9 um2 below the band's top), scan shift, four-state on the RTL and the netlist, and
the Vt mix (SLVT 9.8%).

At a release the extra bench runs do not count, so the mutant bars were judged on the design's
own bench: 96.7% of all and 80.0% of control mutants at 1.0 GHz, and 93.3% and 80.0% at
1.2 GHz (bars 85% and 70%). The extra benches still ran in the mutant check; the idle bench
caught the 1.2 GHz draw's ``lanes_empty`` survivor, and the five survivors of
``r32-closing.rst`` remain.
