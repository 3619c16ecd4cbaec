=========================
FVP integration notes
=========================

The FVP stack processor is one flat hard block with a single instance on
the chip, between the frame-buffer DMA on its west side and the result DMA
across the die on its east side. Its north edge abuts the DRAM controller
and carries no pins. The block is 191.322 x 287.280 um, the outline of the
frozen RTL (*FVP stack processor plan*, section Outline), and contains 16
SRAM macros, placed as that document's section Macro placement gives them.
Its ports and registers are specified in *FVP interface*.


Release 1.5
===========

Release 1.5 replaces release 1.4 in place at both grades, with a new layout
of mended RTL. The ports, the pin order view, the outline, the keep-out, the
modes and every port budget are those of release 1.4, ``hresetn`` at 1.8 ns
among them, and the top takes the new views of its grade. One requirement
on the top is new: in scan shift the rising edge of ``clk_core`` at its pin
must lie no more than 2 ns before or after that of ``hclk`` (section
Clocks), which the shift SDC views now state. In functional mode the clocks
still need no phase relation. Inside the block a START that waits behind a
BIST run survives a bus reset alone, a ``bist_start`` pin that is high when
the core leaves reset starts no run, and the paths through the memory
collars are timed at 3 cycles (*FVP interface*, sections Requests that meet
and Memory BIST). The hold delay on ``hresetn`` now lies on the register
and synchronizer branch as the layout placed it, with no ECO.


Release 1.4
===========

Release 1.4 replaces release 1.3 in place at both grades. The top delivers
``hresetn`` within 1.8 ns of its ``hclk`` edge, like the other AHB-Lite
inputs, instead of 40% of the bus period (1.6 ns), and takes the new views
of its grade. Nothing else changes: the RTL, the function, the ports, the
pin order view, the outline, the keep-out, the modes, the clocks and every
other port budget are those of release 1.3. In the SDC views ``hresetn``
now has an input delay of 1,800 ps in ``func`` and ``bist``, and its bound
into ``clk_core`` is 2,800 ps at 1.0 GHz and 2,632 ps at 1.2 GHz. Inside
the block the hold delay on ``hresetn`` moved behind the pin's buffer onto
the register and synchronizer branch, so the timing views change only on
``hresetn``'s arcs: its paths to ``ahb_hresp`` and ``ahb_hreadyout`` are
shorter, and its setup and hold at the registers are those of release 1.3.


Release 1.3
===========

Release 1.3 replaces release 1.2 in place at both grades. The function, the
ports, the pin order view, the outline, the keep-out, the modes, the clocks
and the port budgets are those of release 1.2, and a top takes the new views
of its grade as it took those of release 1.2 (the table below). Inside the
block the fit lanes no longer carry the pixel's color and have four register
stages, and the result buffer holds 17 entries, so a result leaves two
cycles sooner after its beat than in release 1.2. The streams' handshakes
do not depend on that latency. The timing views carry an interpolation
guard of 3 ps (section Timing views).


Release 1.2
===========

Release 1.2 replaces release 1.1 in place and adds a faster grade of the
same block. One layout is closed with ``clk_core`` at 0.832 ns and is
signed off twice, at 1.0 GHz (``signoff/fvp.toml``) and at 1.2 GHz
(``signoff/fvp_1g2.toml``). The function, the ports, the pin order view,
the outline, the keep-out, the modes, ``hclk``, the shift clock and the
port budgets outside the block are those of release 1.1. For the top only
the views change: a top at either grade takes the new GDS, LEF, netlist,
SPEF and timing views, and the SDC views of its own grade.

.. list-table:: Views by grade
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Top at 1.0 GHz
     - Top at 1.2 GHz
   * - SDC
     - ``fvp_<mode>_<corner>.sdc``
     - ``fvp_1g2_<mode>_<corner>.sdc``
   * - Liberty
     - ``fvp_func_SS.lib``, ``fvp_func_TT.lib``, ``fvp_func_FF.lib``,
       ``fvp_shift_SS.lib``
     - the same files
   * - LEF, netlist, SPEF, GDS
     - ``fvp.lef``, ``fvp.v``, ``fvp_<corner>.spef``, ``fvp.gds``
     - the same files

The two SDC sets differ only in the ``clk_core`` period of ``func`` and
``bist`` (1000 and 832 ps) and in what follows from it: the budgets of the
test, BIST and reset pins, which are 40% of the period, and the bounds on
the crossings and on ``rst_core_n``. The shift files are the same at both
grades and are written for each, so that a top takes one set. One set of timing views
serves both grades, because no arc of a view depends on the period: each
view is written from the constraints of its mode, where the period sets
only the checks. The timing-model check reads the same views at a top
against the block's own timing at each grade.

The timing views now carry the block's on-chip variation (section Timing
views). A top therefore applies no derate of its own to the block's arcs.


Release 1.1
===========

Release 1.1 replaces release 1.0 in place. The function, the ports, the pin
order view, the outline, the keep-out, the modes, the clocks and the port
budgets are those of release 1.0, so the top takes the new views (GDS,
LEF, netlist, SPEF, Liberty and SDC) and changes nothing else. Inside the
block each macro clock pin has its own clock gate, the scan chains are
stitched by clock leaf, and hold is padded with the kit's delay cells,
which lowers the workload power and the cell count (section Power and IR
drop). The SDC views time ``scan_in[0]`` against ``hclk``, the clock of the
flop it feeds, where release 1.0 gave it a ``clk_core`` budget that
sign-off could only bound as a crossing.

Pins by edge
============

The pins stand where the routed layout of run r18 places them, at its
outline of 191.322 x 287.280 um, and release 1.1 keeps them (run r22).
Positions are the centres of the pin
shapes from the lower-left corner. Signal pins are 0.084 x 0.024 um on M4
on the west and east edges, 0.096 um apart or a multiple of it, and 0.018
x 0.037 um on M3 on the south edge, 0.072 um apart or a multiple of it.
``pix_tdata`` and ``res_tdata`` run in bit order with bit 0 lowest.

.. list-table:: Pins as placed (run r18, pin order view)
   :header-rows: 1
   :widths: 10 52 8 8 22

   * - Edge
     - Pins
     - Count
     - Layer
     - Span of the centres (um)
   * - West
     - ``pix_tuser``, ``pix_tlast``, ``pix_tvalid``, ``pix_tready``
     - 4
     - M4
     - y 142.284 to 144.780
   * - West
     - ``pix_tdata[95:0]``
     - 96
     - M4
     - y 172.716 to 181.836
   * - East
     - ``res_tvalid``, ``res_tuser``
     - 2
     - M4
     - y 134.316 and 136.812
   * - East
     - ``res_tdata[159:0]``
     - 160
     - M4
     - y 136.908 to 152.172
   * - East
     - ``res_tlast``, ``res_tready``
     - 2
     - M4
     - y 152.268 and 152.364
   * - South
     - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock`` and
       ``ahb_htrans[0]``, which the block does not read, and
       ``scan_in[5:0]``, ``scan_in[11:10]``
     - 17
     - M3
     - x 2.025 to 3.177
   * - South
     - ``test_mode``
     - 1
     - M3
     - x 17.145
   * - South
     - ``bist_fail``, ``bist_done``
     - 2
     - M3
     - x 94.617 and 95.697
   * - South
     - The other 85 ``ahb_*`` pins, ``clk_core``, ``hclk``,
       ``rst_core_n``, ``hresetn``, ``bist_start``, ``scan_out[11:0]``
     - 102
     - M3
     - x 99.657 to 116.865
   * - South
     - ``scan_en``
     - 1
     - M3
     - x 130.689
   * - South
     - ``scan_in[9:6]``
     - 4
     - M3
     - x 189.081 to 189.297
   * - North
     - none
     - 0
     -
     -
   * - Supply
     - ``VDD`` (23 straps), ``VSS`` (24 straps)
     - 47
     - M9
     - VSS x 5.0 to 189.0, VDD x 8.6 to 184.6

The west edge carries 100 pins, the east edge 164 and the south edge 127.
The supply pins are straps 2 um wide from y 0.261 to 287.019, each net
every 8 um. ``make finish`` writes the pin order view ``fvp_pins.csv``
from the routed database. After a comment line that names its script and a
header, its first row gives the die outline (centre and size), and then
one row for every signal pin and supply strap gives its edge (N, E, S, W,
or core for the straps), its order along the edge (south to north on the
west and east edges, west to east on the south edge and over the core), its
layer, and the centre and size of its shape in microns. In run r15 its 438
shapes matched those of the hand-off LEF pin by pin. The repository keeps
release 1.0's view as ``views/fvp_pins_1.0.csv``, and sign-off's rebuilt
check holds every later build to it, outline included, so the top's pins
do not move between releases. The number of scan chains (12 now) is fixed after the
first synthesis, and the ``scan_in`` and ``scan_out`` widths follow it.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Functional
     - Shift
     - Source and use
   * - ``clk_core``
     - 1.0 GHz, or 1.2 GHz (0.832 ns) in the faster grade
     - 100 MHz
     - The chip's core clock. Datapath, macros, sequencer, memory BIST and
       the core side of the crossings.
   * - ``hclk``
     - 250 MHz
     - 100 MHz
     - The AHB fabric clock of the chip, asynchronous to ``clk_core`` in
       functional mode.
       Register file and the bus side of the crossings.

In functional mode the two clocks have no phase relation, and the block
needs none. In scan shift they are one synchronous pair, because chain 0
passes from the ``hclk`` flops to the ``clk_core`` flops through a lockup
latch that opens half an ``hclk`` period after the ``hclk`` edge. The top
must bring the rising edge of ``clk_core`` to its pin no more than 2 ns
before or after that of ``hclk``, and the shift SDC views state the same
window. Each clock enters on the south edge and drives its own tree inside
the block. The Liberty views carry each tree's insertion delay as the
minimum and maximum clock tree path of its clock pin, early and late
derated. Both clocks must run while either reset is asserted. Outside
reset ``hclk`` may stop between bus transfers. STATUS, BIST_FAIL and
BIST_ADDR_i read in the first 7 ``hclk`` cycles after it restarts can show
the core's state from before the stop. The top must not add a clock gate
or divider in front of either clock pin.

The arrival of each clock at the register clock pins, from the sign-off's
timing at each corner with the BUFx4_ASAP7_75t_L driver of the SDC views,
is given below. The layout is the same at both grades, so its tree is
too. The release 1.1 figures are those of run r22, and those of releases
1.2 and 1.3 come from their closing runs r28 and r32.

.. list-table:: Clock arrival at the registers (ps)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Release and clock
     - SS mean
     - SS spread
     - TT mean
     - TT spread
     - FF mean
     - FF spread
   * - Release 1.1 (run r22), ``clk_core``
     - 273.2
     - 24.0
     - 204.2
     - 23.3
     - 165.7
     - 27.3
   * - Release 1.1 (run r22), ``hclk``
     - 157.6
     - 17.2
     - 118.6
     - 8.4
     - 95.9
     - 4.9
   * - Release 1.2 (run r28), ``clk_core``
     - 258.6
     - 25.6
     - 194.6
     - 28.7
     - 158.6
     - 29.9
   * - Release 1.2 (run r28), ``hclk``
     - 135.0
     - 17.4
     - 103.5
     - 12.7
     - 85.4
     - 10.3
   * - Release 1.3 (run r32), ``clk_core``
     - 272.9
     - 33.3
     - 202.6
     - 23.0
     - 163.8
     - 18.0
   * - Release 1.3 (run r32), ``hclk``
     - 156.4
     - 17.5
     - 117.7
     - 11.4
     - 96.0
     - 9.6


Resets
======

``rst_core_n`` and ``hresetn`` are active low and independent. Each is
asserted asynchronously and released through a two-flop synchronizer
inside the block (bypassed in ``test_mode``). ``hresetn`` must be released
synchronously to ``hclk``, as AHB-Lite defines it, because it also clears
the address-phase registers directly, and within the bus's input delay of
1.8 ns (section Port budgets). ``rst_core_n`` may be released at any time.

The resets may be asserted and released in any order and at any skew. A
command written before both are released and the core has reported status
gets ERROR (STATUS.CORE_UP is 0), so software should poll STATUS until
CORE_UP and CORE_READY are 1 after power-up. Each pin must be low for at
least 8 ``clk_core`` cycles and 4 ``hclk`` cycles, with both clocks
running, which is 16 ns at the functional clocks and 80 ns in shift.

A core reset alone stops the stream ports at once (``pix_tready`` and
``res_tvalid`` fall with the pin) and leaves the macro contents undefined.
A bus reset alone leaves a stack or BIST run in the core running.


Test
====

``test_mode`` and ``scan_en`` are static in functional use and must be tied
to 0 by the top there. In ``test_mode`` the reset pins drive the reset
networks directly and every macro's read data is taken from its write data
input. Scan chains are balanced, at most 1,000 flops each, and shift at
100 MHz on both clocks. ``bist_start`` is asynchronous and may come from a
test controller or a pad. It must stay high, and then low, for at least 2
``clk_core`` cycles for each rising edge to be seen. A run takes about
2,570 ``clk_core`` cycles, and ``bist_done`` and ``bist_fail`` hold the
result until the next start or core reset. The BIST register map is part
of *FVP interface*, section Registers.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - View
     - Content
     - Corners and modes
   * - GDS
     - The routed block with the macros' and cells' layouts merged.
     -
   * - LEF
     - Outline, pins with layers and positions, obstructions on M1 to M7,
       the keep-out for the monitor.
     -
   * - Liberty
     - Timing model of the block at its ports, from the routed design,
       with the block's on-chip variation on every arc.
     - func at SS, TT and FF, shift at SS, for both grades
   * - Netlist
     - Scan-inserted, routed netlist, with the macros as cells.
     -
   * - SPEF
     - Parasitics extracted from the final layout.
     - Maximum RC (with SS) and minimum RC (with FF)
   * - SDC
     - Clocks, port delays, drivers and loads, case analysis and the
       written exceptions.
     - func, bist, shift at SS, TT and FF, one set for each grade
   * - BIST register map
     - Macro numbers, instances, places and the fail registers.
     - *FVP interface*, section Registers

Every view is built from the repository by its Makefile (see the README).


SDC views
=========

The top takes the block's constraints from one file for each mode and
corner of its grade, which ``make finish`` writes from the sign-off
constraints of the mode with the grade's ``clk_core`` period:
``fvp_func_<corner>.sdc`` in mission mode, ``fvp_bist_<corner>.sdc``
during the memory self-test and ``fvp_shift_<corner>.sdc`` in scan shift at
1.0 GHz, and the same names after ``fvp_1g2_`` at 1.2 GHz, where
``<corner>`` is SS, TT or FF. Each file is the mode's constraints written
out flat, in ps and fF, and reads with no other file.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 24 26

   * - File
     - Mode at the top
     - Clocks
     - Case analysis
     - Port delays outside the block
   * - ``fvp_func_*.sdc``, ``fvp_1g2_func_*.sdc``
     - mission
     - ``clk_core`` 1.0 or 0.832 ns, ``hclk`` 4.0 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST-active 0
     - ``pix_*`` 400 ps, ``res_*`` 550 ps, ``ahb_*`` and ``hresetn``
       1.8 ns in and ``ahb_*`` 2.0 ns out, test, BIST pins and
       ``rst_core_n`` 40% of their clock
   * - ``fvp_bist_*.sdc``, ``fvp_1g2_bist_*.sdc``
     - memory self-test
     - ``clk_core`` 1.0 or 0.832 ns, ``hclk`` 4.0 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST-active 1
     - as in mission mode
   * - ``fvp_shift_*.sdc``, ``fvp_1g2_shift_*.sdc``
     - scan shift
     - both 10 ns, ``clk_core`` within 2 ns of ``hclk``
     - ``test_mode`` 1, ``scan_en`` 1
     - every port 4.0 ns

Every file also holds the clock uncertainty, the 5% derates on cells and
nets and 10% on the macros, a BUFx4_ASAP7_75t_L driver on every input and
5 fF on every output, propagated clocks, and the exceptions. In the func
and bist files these are the bound of one ``clk_core`` period on paths
between the two clocks with no hold check and the bounds on
``rst_core_n`` and on ``hresetn`` into ``clk_core``. In the shift files
the two clocks are one synchronous pair with the 2 ns window of section
Clocks in their uncertainty, and only the paths into the scan flops' D
pins and each reset pin's path into the other clock's synchronizer keep a
10 ns bound without a hold check. Every file also holds the case
analysis. Each exception has the reason from the sources written above
it, and the crossings that the sign-off configuration lists stand ahead
of the first one.

The port delays count from the clock pin of one register of the built
tree, the one nearest the mean clock arrival at the file's corner, as the
sign-off picks it in its session for that corner. The file names that pin,
and it changes whenever the layout is rebuilt. The pick differs between
corners, so each corner has a file of its own: in run r15 the SS file read
at FF gave ``clk_core`` hold +1.2 ps where the mode constraints gave +2.4
ps. ``make finish`` reads every file alone in OpenROAD on the routed
layout and fails on any warning, or where the worst setup or hold slack of
a clock moves by 0.1 ps or more against the mode constraints, or the
number of timed endpoints changes. In run r15 all nine files read without
a warning and with the same slack.


Timing views
============

The Liberty views (``fvp_func_SS.lib``, ``fvp_func_TT.lib``,
``fvp_func_FF.lib`` and ``fvp_shift_SS.lib``) are written from the 1.0 GHz
SDC views without ``set_driving_cell``, one corner a session, and serve
both grades. Each output has two clock-to-output arcs: the late one in a
plain timing group and the early one in a group with ``sdf_cond``. A top
reads both, the larger for setup and the smaller for hold. The inputs have
setup and hold arcs, and each clock pin its minimum and maximum clock tree
path.

Every arc carries the block's on-chip variation. The writer derates the
setup and hold arcs itself but not the delay arcs, so ``make finish``
scales each late clock-to-output table and the maximum clock tree path by
1.05 and each early table and the minimum clock tree path by 0.95, the
design-wide derates of the SDC view (``flow/derate_view.py``). It then adds
3 ps to every late delay and to every setup and hold arc and takes 3 ps off
every early delay, because the top interpolates the tables between the
slews and loads at which they were written, which read an arc up to
2.26 ps better than the block's own on the release 1.3 layout (the setup
of ``ahb_hwdata[2]`` in func at FF; 1.47 ps on release 1.2's). So no max
arc at the top reads under the block's late-derated figure, and no min arc
over its early-derated one.

Each clock pin has a ``minimum_period`` arc, which a top checks against
the period of the clock that it brings to the pin. The figure is the
block's own: the shortest period at which every path of that clock between
the block's registers, latches and macros meets setup at the view's corner,
with the block's derates, uncertainty and propagated tree, or the
macros' ``min_period`` of 157 ps where that is longer. Port paths and
crossings are not part of it, because the port arcs and the crossing bounds
time them. ``make finish`` finds the figure in the session that writes the
view and puts it in place of the writer's own, which can differ from it.
No figure depends on the grade, since the period of every path less its
slack stays the same when the period changes.

.. list-table:: Minimum period of the clock pins (release 1.3 layout)
   :header-rows: 1

   * - View
     - ``clk_core`` (ps)
     - ``hclk`` (ps)
   * - ``fvp_func_SS.lib``
     - 782.86
     - 878.75
   * - ``fvp_func_TT.lib``
     - 598.28
     - 646.79
   * - ``fvp_func_FF.lib``
     - 533.00
     - 515.58
   * - ``fvp_shift_SS.lib``
     - 1218.68
     - 878.42

A top at either grade reads no period violation at ``clk_core`` in
``func``, since 782.86 ps lies under 832 ps. In ``shift`` both clocks run at
10 ns, far above either figure.

The top must time the block's ports with these views as they are: with
propagated clocks, the clocks, port delays and loads of the SDC view of the
same mode and corner, less the reference pins, which lie inside the block,
and no derate on the block instance's arcs. Its own derates apply to its
own cells and wires, the driver of each of the block's clock ports among
them. With ideal clocks OpenROAD takes the view's internal clock delay off
every check and launch at the block's pins, and in run r15 the setup of
``pix_tdata[1]`` then read 170 ps against the block's own -73 ps.

``make timing-model-check`` reads each view at a top with one instance of
the block, at both grades, and compares every port arc with the routed
block's own timing of the same mode, corner and grade. Both sides leave
the clock ports without a driver, as the views are written, so the arcs
are compared from an ideal edge at the block's clock pin. The check fails
where a setup or hold arc or a max clock to output reads under the block's
own figure, or a min clock to output over it, by more than 0.01 ps, the
rounding of the two reports. It also fails where an arc lies more than 5%
of its path delays from the block's figure. It fails as well where a clock's
``minimum_period`` in a view lies more than 1 ps from the block's own
figure at either grade, or where the ``clk_core`` figure of
``fvp_func_SS.lib`` exceeds the grade's period.

Because the views leave out every exception given with ``-to``, the top
times the crossings through them as ordinary checks. ``scan_in[0]`` feeds
the first flop of chain 0, which runs on ``hclk``, so from release 1.1 on
its port delay counts from ``hclk`` in every mode, and the views time it as
an ordinary input of that clock.


Port budgets
============

The block meets the port delays below at the slow corner with 5% on-chip
variation. The top must deliver inputs and take outputs within the time
outside the block. The delays count from the mean arrival of the clock at
the block's port registers, so the top balances its own clock against the
block's insertion delay, which the Liberty views give. In shift mode every
port is held to 40% of its clock's period.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Ports
     - Outside (in)
     - Outside (out)
     - Inside the block
   * - ``pix_*``
     - 400 ps
     - 400 ps
     - 570 ps at 1.0 GHz and 402 ps at 1.2 GHz, in each direction
   * - ``res_*``
     - 550 ps
     - 550 ps
     - 420 ps at 1.0 GHz and 252 ps at 1.2 GHz, in each direction
   * - ``ahb_*``
     - 1.8 ns
     - 2.0 ns
     - 2.1 ns (in), 1.9 ns (out)
   * - ``hresetn``
     - 1.8 ns
     -
     - 2.1 ns to the registers, 100 ps to ``ahb_hresp`` and
       ``ahb_hreadyout`` before their 2.0 ns outside
   * - Test and BIST pins
     - 40% of the period
     - 40% of the period
     - 60% of the period less uncertainty

Inputs are assumed driven by a BUFx4_ASAP7_75t_L and outputs loaded with 5
fF. Minimum delays are 0 on both sides, so the top's hold check at the
block's inputs assumes no delay outside. ``res_tready`` reaches the output
register's load enable without other logic, and ``pix_tready`` and every
``res_*`` output come straight from registers.


Power and IR drop
=================

The block's static IR limit is 3% of 0.7 V, 21 mV on each rail, measured
from its M9 supply pins to any cell or macro supply pin. This is the
block's share of the drop. The drop of the chip's grid and bumps down to
the block's M9 pins adds to it and belongs to the top's own budget. The
block's analysis feeds each rail from bumps on a 50 um grid, with the VSS
grid offset from the VDD grid by half a pitch in x and y. Each bump is a 16
um pad, taken as points every 4 um along its net's M9 straps under it, so
the top's bumps or grid must reach the block at least that densely. *FVP
stack processor plan*, section Power grid and IR drop, gives the pad
positions and the measured drop.

The power on the sustained workload at the typical corner and the worst
static drop are given below for each grade, from the sign-off run of that
grade. They are estimates, because most of the power is macro power from
the SRAM models (their Liberty power plus the specification's 3.0 and 1.0
mW for each 256x256 and 128x64 macro), and the drop rests on that power.
The release 1.1 figures are those of run r22, where release 1.0 drew
111.3 mW, and those of releases 1.2 and 1.3 come from their closing runs r28
and r32.

.. list-table:: Workload power and static drop (estimates)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Release and grade
     - Power
     - Of it, macros
     - Power density
     - Worst drop
   * - Release 1.1 (run r22), 1.0 GHz
     - 62.3 mW
     - 50.8 mW
     - 1.1 W/mm\ :sup:`2`
     - 1.25% (8.8 mV)
   * - Release 1.2 (run r28), 1.0 GHz
     - 62.5 mW
     - 50.9 mW
     - 1.1 W/mm\ :sup:`2`
     - 1.50% (10.5 mV)
   * - Release 1.2 (run r28), 1.2 GHz
     - 68.2 mW
     - 54.2 mW
     - 1.2 W/mm\ :sup:`2`
     - 1.76% (12.3 mV)
   * - Release 1.3 (run r32), 1.0 GHz
     - 62.3 mW
     - 50.9 mW
     - 1.1 W/mm\ :sup:`2`
     - 1.68% (11.8 mV)
   * - Release 1.3 (run r32), 1.2 GHz
     - 67.9 mW
     - 54.2 mW
     - 1.2 W/mm\ :sup:`2`
     - 1.99% (13.9 mV)


Keep-out
========

The chip's process and temperature monitor is placed by the top in a hole
of 20 x 20 um with a 2 um halo, centred at 40% of the block's width and 45%
of its height from its lower-left corner, (76.529, 129.276) um on the
built outline, so the square runs from (64.529, 117.276) to (88.529,
141.276). The block puts no cells and no wires on M1 to M4 in the 24 x 24 um
square. Its own signals on M5 to M7 and its power straps on M5 to M9 pass
over it.


Estimates
=========

The kit's SRAM models are abstract and have a typical view only, so these
figures are estimates: every timing figure of a path through a macro (with
10% derate in place of slow and fast views), the macro powers, the total
power and the static drop that use them, and the Liberty arcs of the block
that pass through a macro.
