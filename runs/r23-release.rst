================================
r23: release run for release 1.1
================================

The release run judged the layout of run r22 with the release bars::

  signoff run signoff/fvp.toml --release -j 12 --out build/signoff/release

It ran in the checkout of run r22, moved to commit 31fcf03, which changes only documents, records
and ``runs/signoff.csv`` after 665686d, so the build was the same and was not redone. It took 27
minutes. ``signoff/pending`` is empty, so nothing could stand open. The verdict::

  SIGNOFF PASS fvp: 31 passed; not applicable: frozen, antenna, levels

Against run r22 the record check was judged here (19 of 19 figures within 2% of
``runs/signoff.csv``), and every figure equalled r22's: setup +64.5 ps at SS, hold +5.8 ps at FF,
62.26 mW on the workload (an estimate, at most 70 mW by the project's goal), a drop of 1.25% (an
estimate), 0 router and DRC violations, coverage 99.7% and 98.7%, mutants 29 of 30 and 16 of 20.
The rebuilt check found the built pin order view equal to release 1.0's, outline included. The
lock check compared the locked limits, testbench and vectors (0 of 15 files changed). The four
planted faults of the own checks were caught. No fault is marked for releases alone, and the
bench has no extra run that a release would leave out.

Not applicable, with the command's reasons: frozen (the configuration freezes nothing), antenna
(the kit has no antenna rules) and levels (no hardened block). The ``hresetn`` capture crossing
is listed with its reason and printed as not verified, and ``rst_core_n`` is timed by its bound
alone, as in release 1.0.
