===============================================
r24: clean rebuild of release 1.1, make signoff
===============================================

A clean checkout of the release commit 78829e4, beside the locked limits, was built and judged
with ``make signoff`` in 43 minutes, while a CI run of the same commit shared the machine. The
verdict::

  SIGNOFF PASS fvp: 31 passed; not applicable: frozen, antenna, levels

The record check compared this run's figures with ``runs/signoff.csv`` (19 of 19 within 2%), so
it reproduced the README's figures: setup +64.5 ps at SS, hold +5.8 ps at FF, 62.26 mW, cell area
5,035.7 um2, wire length 542,354 um. The rebuilt check found the pin order view equal to release
1.0's, and the lock check compared the 15 locked files. Every own check passed again (corner
timing, the nine SDC views, the four timing views read back at a top with the hold arcs at FF,
the floorplan check 26 of 26, scan shift, four-state on the RTL and the netlist, Vt mix 12.7%).

Against the build of run r22, the routed DEF, the final netlist, the LEF, the four timing views,
the nine SDC views, the SPEF and the pin order view are equal byte for byte. The GDS differs in
1,170 bytes, all of them in the time stamps of its library record and its 194 structure records.

The CI command (``.ci/run``, ``make ci``) passed on a clean clone of the same commit: ``ci: 8
passed, 0 failed``, its steps 800 s in all.
