=====================================
r38: release runs of release 1.5
=====================================

A clean checkout of the release commit d217d78, beside the locked limits, was built and judged
with one command, ``make signoff SIGNOFF_ARGS=--release``, which builds the layout and its views,
runs the project's own checks once, and then ``signoff run signoff/fvp.toml --release`` and
``signoff run signoff/fvp_1g2.toml --release`` in turn, in 99 minutes. The verdicts::

  SIGNOFF PASS fvp: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS fvp_1g2: 31 passed; not applicable: frozen, antenna, levels

The rebuild gave the layout of the closing run r37 byte for byte: the routed DEF (sha256
8b20e2800fae7c5e...) and the synthesized netlist (4eebbdf9338a8674...) equal those of r37, so
the release runs judged the closing layout. The record check compared each configuration's main
figures with ``runs/signoff.csv``, which holds r37's, and the lock check compared the locked
files with nothing pending.

The record check passed 19 of 19 items at 1.0 GHz and 19 of 19 at 1.2 GHz, so every main
figure equals r37's within the check's 2%.

The project's own checks passed in the same run: the 18 SDC views read back alone, the timing
views at both grades held to the block's own figures and minimum period (8 checks, the largest
difference at 51% of the tolerance), corner timing at both grades, the floorplan check (26
passed, 52.38% at the floorplan, 68.5 um2 below the band's top), the scan shift with the
layout's delays at -2 and +2 ns, four-state on the RTL and the netlist, the Vt mix (SLVT 16.0%),
the bus reset's budget in the 12 func and bist SDC views, and the input-to-output paths, whose
figures equal r37's.

At a release the extra bench runs do not count, so the mutant bars were judged on the design's
own bench: 96.7% of all and 80.0% of control mutants at 1.0 GHz, and 93.3% and 80.0% at
1.2 GHz (bars 85% and 70%). The five survivors are those of ``r32-closing.rst``, and at 1.2 GHz
also the draw's ``lanes_empty`` stuck at 0, which the idle bench catches where the extra bench
runs count (``r27-mutants.rst``), as in release 1.4. ``make signoff`` exited 0 after 5,934 s.
