================================
r19: release run for release 1.0
================================

The release run judged the layout of run r18 with the release bars::

  signoff run signoff/fvp.toml --release -j 12 --out build/signoff/release

It ran in the checkout of run r18, moved to commit ea582b1, which changes only documents,
records and ``runs/signoff.csv`` after 0e9e49c, so the build was the same and was not redone.
``signoff/pending`` is empty, so nothing could stand open. The verdict::

  SIGNOFF PASS fvp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Against run r18 the record check was judged here (19 of 19 figures within 2% of
``runs/signoff.csv``), and every figure equalled r18's: setup +45.6 ps at SS, hold +8.2 ps at FF,
111.3 mW (an estimate), a drop of 1.96% (an estimate), 0 router and DRC violations, coverage
99.7% and 98.7%, mutants 29 of 30 and 16 of 20. The four planted faults of the own checks were
caught, as in r18. No fault is marked for releases alone, and the bench has no extra run that a
release would leave out.

Not applicable, with the command's reasons: frozen (the configuration freezes nothing), antenna
(the kit has no antenna rules), rebuilt (no committed view is listed) and levels (no hardened
block). The hresetn capture crossing is listed with its reason and printed as not verified.
