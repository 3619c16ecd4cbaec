=================
FVP design review
=================

The plan was reviewed against the requirements before design work began.
Each row gives a case that fails under the plan as it stood, its severity,
the change made (or why none was made), and the bench or flow run that
shows the case now passes. Rows DR-1 to DR-11 come from the first review
of the architecture, rows R2-1 to R2-5 from a second reading of the plan,
R3-1 from writing the interface specification, DR-12 to DR-14 from the
plan of release 1.1, DR-15 to DR-18 from the plan of release 1.2, and DR-19
to DR-23 from the plan of release 1.3, DR-24 and DR-25 from a read of
release 1.3's constraints, interface and worst paths, DR-26 to DR-28
from the plan of release 1.4, the ECO, and DR-29 to DR-32 from faults found
in release 1.4.
Severity is blocking (wrong results in normal use), serious (wrong results
or a lost transfer in a legal corner case, or an unmet target) or minor (a
budget or estimate wrong without a functional effect).

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - blocking
     - In the last frame of a stack, the tokens of the final beats of a row
       need beats that never come, because reads issue only on accepted
       beats. About five tokens never issue, and the drain fits 20 pixels
       that miss their last plane.
     - At the end of a stack the sequencer closes ``pix_tready`` and steps
       the filter until the last token has issued, and starts the drain
       after the last write-back. Each token carries its kind.
     - bench run test=workload (every pixel of the last strip compared,
       the last beats of output row 7 included)
   * - DR-2
     - blocking
     - At the first edge of reset the sequencer goes idle and closes the
       unit clock gates, so gated registers never see the synchronous
       reset. Lane and buffer valid bits keep random values, and
       ``res_tvalid`` can be unknown or offer a stale beat.
     - Every clock-gate enable is ORed with its domain's reset, the port
       registers stay on ungated clocks, and the minimum reset length
       counts the extra edge.
     - four-state simulation after reset (no unknown control output),
       and bench run test=resets (from a random start state)
   * - DR-3
     - serious
     - ``rst_core_n`` falls between two edges while ``pix_tready`` is high.
       The DMA completes a beat at the next edge, which the input register
       in reset drops. A START or configuration write while the core is
       in reset is acknowledged OKAY and lost.
     - ``pix_tready`` and ``res_tvalid`` are gated by the synchronized
       reset and fall with the pin. The configuration lives on ``hclk``
       and travels with each START, and a command while the core is not
       ready gets ERROR.
     - bench run test=resets (each reset alone in mid-traffic and in each
       cycle of a crossing, access in the first cycle after each reset),
       and bench run test=registers (commands during core reset)
   * - DR-4
     - serious
     - Back-pressure taken when a word is read comes too late. Words
       already accepted and in the filter must still issue their fit
       tokens when the buffer is full, and their results are lost.
     - Credit is reserved when a beat is accepted, counting the tokens in
       the filter and the lanes and the lag of the ``pix_tready`` register.
     - bench run test=backpressure (``res_tready`` held low for long spells
       and toggled at random in the fit pass and the drain)
   * - DR-5
     - serious
     - With an 8-entry result buffer and a credit loop of 10 to 14 cycles,
       at most 8 reads can issue in 10 cycles, so the fit frame needs at
       least 3,584 cycles instead of 3,072.
     - The buffer depth is derived from the loop length plus the
       reservation threshold, so a fit frame and the drain run at one word
       a cycle.
     - bench run test=workload (``bench_frame_cycles`` at most 3,072 and
       ``bench_stall_cycles`` 0, fit frame included)
   * - DR-6
     - serious
     - A registered ``res_tready`` either offers a beat again in the cycle
       after the sink took it or halves the result rate.
     - ``res_tready`` drives the output register's load enable directly,
       and a registered copy of the handshake pops the buffer.
     - bench run test=backpressure and test=workload (result beats counted
       and compared in order, ``res_tready`` held high and toggled)
   * - DR-7
     - serious
     - The color of output pixel (r, c) must be delayed by 512 beats plus
       the filter latency, but a 512-word ring in 1R1W macros would read
       and write one address in one cycle.
     - At most 511 words stay in the macros, and the remaining beats are
       held in registers.
     - bench run test=workload (texture of every result, with the macro
       model stopping on a read and write of one address)
   * - DR-8
     - serious
     - With a ``bist_mode`` pin selecting the collars, a BIST start from
       software runs against the functional inputs, and a rise in
       mid-frame loses a write-back and leaves March data in the state.
     - One BIST-active register, set by the pin or by BIST_START only while
       the core is idle, selects the collars and closes the stream ports.
       The timing modes set case analysis on it. The pin is removed.
     - bench run test=bist (start by pin and by register, start during a
       stack refused), and bench run test=bist_fault (first failing address
       reported)
   * - DR-9
     - serious
     - With ``scan_en`` held at 1 in the flow's constraints, the test
       enable of every clock gate stops the clock in the timer, so the
       shift paths get no hold repair although sign-off times them.
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
       Only the sign-off modes fix them by case analysis.
     - sign-off run, shift mode (hold slack at FF not negative)
   * - DR-10
     - minor
     - The flop estimate of 6,600 left out most of the fit lane, result
       buffer and color registers, so seven chains would exceed 1,000
       flops.
     - The estimate is about 9,000 flops. The chain count follows from the
       first synthesis (12 for now).
     - own scan check (every chain at most 1,000 flops and balanced),
       and scan shift simulation through every chain
   * - DR-11
     - minor
     - The example outline of 200 x 300 um asked for a mean logic cell of
       0.148 um\ :sup:`2`, and at the estimated cell area the middle band
       could not hold the state update and the color row.
     - The outline is derived from the cell and macro areas (198 x 297 um
       at the estimate), and the band heights follow the outline of the
       first synthesis.
     - own floorplan check in CI (utilization, keep-out, pin sides, macro
       orientation), and the layout picture
   * - R2-1
     - serious
     - An AHB transfer sampled at the first edge after ``hresetn`` rises
       meets a register file still held by its reset synchronizer. It is
       acknowledged and then lost.
     - The address-phase registers are cleared by the ``hresetn`` pin
       sampled on ``hclk``, and ``ahb_hreadyout`` is held low in that data
       phase until the register file is out of reset. The transfer is then
       performed.
     - bench run test=resets (address phase on the first edge after
       release, read on the first edge after a bus reset)
   * - R2-2
     - serious
     - ABORT was accepted only while the core was ready, which is never the
       case while there is a stack to abort.
     - STATUS separates CORE_UP (core out of reset, needed for ABORT) from
       CORE_READY (core idle and no command in flight, needed for START
       and BIST_START).
     - bench run test=registers (abort while stalled by the result sink,
       abort while the source stalls in mid-frame)
   * - R2-3
     - serious
     - A BIST start after the last frame, while a result beat is offered
       on ``res_*`` and not yet taken, switches the ports off and withdraws
       the beat, against AXI4-Stream.
     - Idle is defined to include the state loop, the fit lanes, the result
       buffer and the output register, and a BIST start is taken only when
       idle.
     - bench run test=bist (starts by pin and by command refused in a
       stack and in the drain while a result beat waits at the output)
   * - R2-4
     - serious
     - The change of the BIST-active register was timed in no sign-off
       mode, because each mode fixes it by case analysis. Its paths through
       the 16 collars to the macro pins were unchecked.
     - The controller waits 4 cycles after BIST-active rises before the
       first March access and 4 cycles after the last access before it
       falls. A START that waited behind a run writes the line and color
       macros 3 cycles after their collar selects fall, so the flow's
       timing, which sets no case analysis on the register, checks these
       paths as multicycle paths of 3. Assertions in the controller and at
       every macro check the quiet cycles before each access.
     - flow timing run after routing (multicycle paths from BIST-active),
       and bench runs test=bist and test=collision (assertions)
   * - R2-5
     - serious
     - A second command written right after a first read a CORE_READY that
       the core had not yet updated, was acknowledged OKAY and then
       dropped by the busy core.
     - CORE_READY is cleared on ``hclk`` when a command is accepted, and
       set again only by status that carries the command's sequence count.
     - bench run test=registers (START then BIST_START back to back)
   * - R3-1
     - serious
     - A ``bist_start`` pin edge reached the idle core while a START was
       still crossing. The run started, the START then met a busy core and
       was dropped although its write had OKAY.
     - The core keeps a START that meets a run and starts the stack when the
       run ends. CORE_READY stays 0 meanwhile, and an ABORT withdraws it.
     - bench run test=bist (a START written with a pin start starts the stack
       after ``bist_done`` rises, with results matching the model and
       CORE_READY 0 until it is done, and an ABORT during the run withdraws
       it), and bench run test=collision (the pin edge swept over every
       ``clk_core`` cycle of a START's crossing, STATUS read on every
       ``hclk`` cycle)
   * - DR-12
     - blocking
     - A macro clock pin (25 fF) driven straight by the unit gate cell, which
       the flow does not resize, gets a slow edge and about 68 ps of extra
       delay at FF (150 ps at SS). The pin lands late, and each of the 3,280
       macro inputs then needs that much more hold.
     - The tree stage takes out the buffer that the tree builder puts below
       each macro gate and grows the gate until the macro pin meets the
       tree's 45 ps slew. The gate's clock pin is balanced early by the
       gate's delay, so the macro pin lands within the registers' spread.
       The enable's setup is checked at the gate's clock pin, in one cycle.
     - run r22 (macro pin arrival and slew against the registers' spread at
       SS and FF, hold at FF, hold buffers by what they drive)
   * - DR-13
     - serious
     - Reordering chain 0 by leaf interleaves its ``hclk`` and ``clk_core``
       flops, so it changes clock several times and can end on a
       synchronizer's first stage, and the own scan checks, which read the
       chain list written before the tree, fail.
     - The reorder keeps the ``hclk`` flops first, with the one lockup latch
       at the one change of clock, keeps first stages off the chain ends,
       and writes the chain list again from the database after the tree, in
       the same format, for the own checks.
     - layout-check chain items (one change of clock, ``hclk`` first, the
       latch at the change), scan shift and the planted scan fault, on the
       layout of run r22; sign-off's crossings check for the chain ends
   * - DR-14
     - serious
     - Spare gates with tied inputs would serve no function, against the
       requirement that every cell serves the function.
     - No spare cells are added. A later functional fix takes the ECO route,
       which may add cells.
     - sign-off's structure check of the release 1.1 netlist and the cell
       count by class in run r22
   * - DR-15
     - blocking
     - At 0.832 ns no layout meets both checks on ``rst_core_n`` to
       ``res_tvalid``: the bound (40% of the period in, 550 ps out, one
       period) leaves at most 282 ps, while hold against the registers'
       mean arrival at SS asks about 298 ps. The synchronizer's output also
       crosses 185 um from the south band to the east pin (338 ps in
       release 1.1) against 252 ps.
     - In func and bist, ``rst_core_n`` is an asynchronous input with its
       bound and no hold check, because its fall reaches the ports
       asynchronously as specified and its rise only through the
       synchronizer. Each stream port's reset AND takes its term from a
       reset stage beside its pins (``fvp_port_reset``), cleared by the pin
       and released from the synchronizer one edge later.
     - sign-off of both grades in run r28 (output setup and hold of
       ``res_tvalid`` and ``pix_tready`` in func and bist at SS and FF);
       bench runs test=resets (ports low from the pin's fall) at 1.0 and
       0.832 ns
   * - DR-16
     - serious
     - A second configuration that changes only the SDC period runs the
       bench, the gate-level runs, the workload power and the drop at
       ``design.json``'s 1.0 ns, so the grade's power and drop would be
       judged about 6 mW low. A 0.833 ns clock can't be simulated at the
       bench's 1 ps precision, and the collision run then fails.
     - The grade's period is 0.832 ns, and ``signoff/fvp_1g2.toml`` has its
       own design file, ``design_1g2.json``, with ``clk_core`` at 0.832 ns,
       so that every function, power and drop check of the grade runs at
       its period.
     - the ``fvp_1g2`` sign-off run in run r28: bench (collision run
       included), gate-level runs, power and drop at 0.832 ns
   * - DR-17
     - minor
     - Repairing setup under the func and bist constraints holds the
       BIST-active registers constant, so the 4-cycle collar paths and the
       1-cycle paths to the macro clock-gate enables are no longer timed at
       speed (sign-off times them only in shift, at 10 ns).
     - The layout times a fourth mode, settle, with ``test_mode`` and
       ``scan_en`` at 0 and BIST-active free, and its own multicycle
       constraints, at 0.832 ns, and repairs it with the other modes.
     - closing record of run r28 (worst slack of the BIST-active paths at
       SS and hold at FF)
   * - DR-18
     - serious
     - The plan's budget gave the state read 510 of 803 ps, but run r18
       measured +199 ps at those registers at 1.0 GHz, so about +31 ps
       would remain at 0.832 ns. Moving the macro clock pins later into the
       registers' spread would take most of that.
     - The budget is corrected. The macro pin arrival is chosen from the
       read slack (launch at the macro) and the write, address and enable
       slack (capture at the macro), with the macro input hold at FF, and
       the tree stage gives its reason.
     - closing record of run r28 (macro pin arrival, worst read and write
       slack at SS, macro input hold at FF)
   * - DR-19
     - minor
     - The plan gave the expected 4,100 to 4,250 um\ :sup:`2` of cells as
       51.8% to 52.4%, but it is 52.20% to 52.47%. At 4,250 um\ :sup:`2`
       only 14 um\ :sup:`2` (about 48 flops) remain below the band's top,
       so a late fix of 50 flops fails the check while the plan's figure
       still shows margin.
     - The range is corrected, and the margin is given in um\ :sup:`2` and
       flops.
     - closing record of run r32 (utilization at the floorplan and its
       margin to 52.5%)
   * - DR-20
     - serious
     - The 1,235 flops that release 1.2 added take about 360 of the 461
       um\ :sup:`2`, so synthesis sizing can win back about 100
       um\ :sup:`2` at most, and the registers must give up about 285 flops
       to reach the band.
     - The recovery is budgeted in um\ :sup:`2` and flops by unit and lever
       from syntheses at 832 and 1,000 ps before any change, and taking out
       a lane stage that placed timing shows is not needed is a lever.
     - run r30 (area by class and unit at both targets, and the budget)
   * - DR-21
     - serious
     - If three attempts end above the band, the plan kept both grades
       signed off as in release 1.2, which carries a waiver on this item,
       so a target would stand relaxed.
     - The waiver is removed whatever the outcome. A miss after three
       attempts would stand in ``signoff/pending`` with its best figure and
       cause, and the README would say that the block is not signed off on
       that item.
     - floorplan check without the waiver, seen failing on release 1.2's
       floorplan (run r31 record, commit 6bb0073); release runs r33 of both
       grades
   * - DR-22
     - serious
     - CI kept the 1.0 GHz bench with mutants and coverage and the 1.2 GHz
       bench with its own, so a clean clone still took about 30 minutes
       against the aim of 20.
     - CI runs the checks outside the bench, the 1.0 GHz grade's lock,
       design, bench, coverage and mutants, and the 1.2 GHz grade's lock,
       design and bench; its coverage and mutants run in ``make signoff``.
     - CI on a clean clone, timed by part (run r32 record)
   * - DR-23
     - minor
     - A fanout test for surplus copies marks the port reset stages as
       surplus. Without them the core reset synchronizer drives
       ``res_tvalid`` across 185 um again, and the output fails by about
       86 ps at SS at 0.832 ns to save 0.6 um\ :sup:`2`.
     - The port reset stages and every synchronizer are kept, because they
       serve distance and crossing, not fanout.
     - sign-off of both grades in run r32 (output setup of ``res_tvalid``
       and ``pix_tready`` at SS)
   * - DR-24
     - serious
     - ``hresetn`` is released synchronously to ``hclk`` and sampled by the
       address-phase registers, so it is a synchronous AHB-Lite input with
       the specification's 1.8 ns input delay, but the constraints gave it
       40% of the bus period (1.6 ns). At 1.8 ns release 1.3's path from
       ``hresetn`` to ``ahb_hresp`` reads -52 ps at SS, because an 85 ps
       hold delay cell sits on the pin's trunk ahead of the output gates.
     - The constraints give ``hresetn`` 1.8 ns in func and bist. Release 1.4
       moved the delay cell off the outputs' branch by an ECO on release
       1.3's routed database; the new layout of release 1.5 places it on the
       register branch by its own hold repair.
     - sign-off at both grades with the ``hresetn`` target, runs r34 and r35
       (the ECO) and r37 (output setup of ``ahb_hresp`` and
       ``ahb_hreadyout`` at SS)
   * - DR-25
     - minor
     - The interface's list of paths from an input to an output named
       ``hresetn`` to ``ahb_hreadyout`` only, while the RTL also gates
       ``ahb_hresp`` with the pin, and that path was the block's worst
       setup figure at 1.0 GHz.
     - The interface lists every such path with its setup at SS and hold at
       FF at both grades.
     - ``make port-paths`` on the ECO's layout, run r34
   * - DR-26
     - serious
     - The frozen scripts read ``constraints/`` by a fixed path, so with the
       change only in a patched copy the ECO stage would never see the
       -52 ps, the views would hand the top 1.6 ns and bounds of 2.6 and
       2.432 ns, and the views' read-back check would still pass against
       the same stale files.
     - The ECO stage, the views, the own checks and the ECO's sign-off
       configurations of release 1.4 ran from ``build/eco/tree``, whose
       ``constraints/`` was the patched copy. From release 1.5 the
       constraints themselves carry the budget. ``make reset-budget`` fails unless every func
       and bist SDC view gives ``hresetn`` 1,800 ps and bounds of 2,800
       and 2,632 ps.
     - ``make reset-budget`` on the ECO's views (12 passed) and on release
       1.3's (24 misses), and its planted fault in sign-off, runs r34 and
       r35
   * - DR-27
     - serious
     - The outputs' branch is hold-critical at FF in its own right. Taking
       the gates' input from ahead of the pin's buffer drops those stages
       too, and can put the branch under the 4 ps margin, which the ECO's
       hold repair would pad again into a setup miss.
     - The branch has a window: at most 100 ps late at SS (80 ps aimed), at
       least its FF hold plus 4 ps early. The gates stay behind the pin's
       buffer and only the delay cell moves, below their branch point. The
       ECO stage repairs nothing, and stops if the window or any other
       margin is missed.
     - the branch's setup at SS and hold at FF at both grades, in the ECO's
       own timing and in sign-off, run r34
   * - DR-28
     - minor
     - The shared sign-off configuration fixes the files under ``$build``,
       so an ECO configuration whose frozen start goes through ``$build``
       compares the ECO with itself and passes with every figure at 0, and
       a separate build folder lacks the synthesized netlist and placement
       files that equivalence and the planted faults read.
     - The ECO is judged with ``-D build=build/eco``, which links those
       files from release 1.3's build, and the frozen start is release
       1.3's routed DEF in its own folder.
     - the frozen check's figures in the ECO's sign-off, runs r34 and r35
       (3 nets routed again)
   * - DR-29
     - serious
     - A START that waits in the core behind a BIST run is lost when
       ``hresetn`` alone falls: the bus reset's ``clk_core`` copy cleared the
       waiting START and the command crossing's received configuration, so
       the run ends and ``pix_tready`` never rises.
     - The waiting START and the command crossing's received data clear on
       the core reset only. The handshake's own state, the sequence counts
       and the status crossing's bus-side copy still clear on either reset.
     - extra bench run ``fvp_meet_tb`` (START behind a run, then a bus
       reset of the least length), run r36
   * - DR-30
     - serious
     - The BIST start synchronizer and its edge register left reset at 0, so
       a ``bist_start`` pin that is high when the core leaves reset, or that
       rose while ``rst_core_n`` was low, read as a rising edge and started a
       run, and a START then got ERROR for 2.6 us.
     - Both synchronizer stages and the edge register leave reset at 1, so
       only a rise seen after the reset starts a run.
     - extra bench run ``fvp_meet_tb`` (pin held through a core reset, high
       from power-up, rising during reset, and a real edge after), run r36
   * - DR-31
     - serious
     - The collar paths had 4 cycles, but a START that waited behind a run
       writes the line and color macros 3 cycles after their collar
       selects fall, and no check timed those paths at 3.
     - The collar paths are multicycle paths of 3 cycles (2 for hold), and
       an assertion at every macro holds each access, functional or March,
       to 3 quiet cycles of its collar select.
     - bench run test=collision and extra bench run ``fvp_meet_tb``
       (assertions, which fail at 4 cycles), and the settle mode's timing
       in run r37
   * - DR-32
     - serious
     - In shift, chain 0's step from ``hclk`` to ``clk_core`` through its
       lockup latch was constrained as an asynchronous crossing, so it had
       no hold check, and the top was told the shift clocks need no phase
       relation. With ``clk_core`` 5.0 ns after ``hclk`` chain 0 shifts
       wrong bits.
     - In shift the two clocks are one synchronous pair with a phase window
       of 2 ns either way, stated in the integration notes and the shift
       SDC views. Only the scan flops' D pins and the reset pins into the
       other clock's synchronizer keep a bound without a hold check.
     - sign-off's shift timing at both grades (lockup step setup and hold),
       and the scan shift simulation with the layout's delays at both ends
       of the window, runs r36 and r37
