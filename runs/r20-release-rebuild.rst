===============================================
r20: clean rebuild of release 1.0, make signoff
===============================================

A clean checkout of the release commit 7ccda64 (tag v1.0), beside the locked limits, was built
and judged with ``make signoff`` in 34 minutes. The verdict::

  SIGNOFF PASS fvp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared this run's figures with ``runs/signoff.csv`` (19 of 19 within 2%), so
it reproduced the README's figures: setup +45.6 ps at SS, hold +8.2 ps at FF, 111.33 mW, a drop
of 1.961%, 34,664 placed cells. Every own check passed again (corner timing, the nine SDC views,
the four timing views read back at a top, the floorplan check 23 of 23, scan shift, four-state on
the RTL and the netlist, Vt mix 13.0%).

Against the build of run r18, the routed DEF, the final netlist, the LEF, the four timing views,
the nine SDC views and the pin order view are equal byte for byte. The GDS differs in 1,200 bytes,
all of them time stamps of its library and structure records.
