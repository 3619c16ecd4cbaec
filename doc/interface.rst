=============
FVP interface
=============

The block has two clock domains. ``clk_core`` carries the two AXI4-Stream
ports, the datapath and the memory BIST, and ``hclk`` carries the AHB-Lite
register file. The domains exchange commands and status through two
request and acknowledge crossings. The function, the data formats and the
pipeline figures quoted here are specified in *FVP stack processor plan*.

.. contents::
   :local:
   :depth: 1


Ports
=====

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz (100 MHz in shift).
   * - ``hclk``
     - in
     - 1
     -
     - Bus clock, 250 MHz, asynchronous to ``clk_core``. In shift 100
       MHz, with ``clk_core``'s rising edge at most 2 ns before or after
       its own at the pins.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low. Assertion is asynchronous and release is
       synchronized.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Bus reset, active low. Assertion is asynchronous and release is
       synchronous to ``hclk``, as AHB-Lite defines it.
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test. Bypasses the reset synchronizers and selects the macro
       bypass.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_in[11:0]``
     - in
     - 12
     - chain clock
     - Scan chain inputs.
   * - ``scan_out[11:0]``
     - out
     - 12
     - chain clock
     - Scan chain outputs (0 in the RTL, connected by the scan stage).
   * - ``bist_start``
     - in
     - 1
     - async
     - A rising edge starts a memory BIST run. Synchronized by two flops.
   * - ``bist_done``
     - out
     - 1
     - ``clk_core``
     - The last run has finished. Low from a start, high at the end of
       the run, held until the next start or core reset.
   * - ``bist_fail``
     - out
     - 1
     - ``clk_core``
     - The last run found at least one failing macro. Valid while
       ``bist_done`` is high.

.. list-table:: Pixel input (west)
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``pix_tdata``
     - in
     - 96
     - ``clk_core``
     - Four pixels, pixel k at [24k+23:24k], luma [7:0] and RGB565 [23:8]
       of each.
   * - ``pix_tvalid``
     - in
     - 1
     - ``clk_core``
     - Beat offered.
   * - ``pix_tready``
     - out
     - 1
     - ``clk_core``
     - Beat taken at the next edge if ``pix_tvalid`` is high.
   * - ``pix_tlast``
     - in
     - 1
     - ``clk_core``
     - Last beat of a strip frame (beat 3,071).
   * - ``pix_tuser``
     - in
     - 1
     - ``clk_core``
     - First beat of a stack.

.. list-table:: Result output (east)
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``res_tdata``
     - out
     - 160
     - ``clk_core``
     - Four results, pixel k at [40k+39:40k]: height [15:0], texture
       [31:16], confidence [39:32].
   * - ``res_tvalid``
     - out
     - 1
     - ``clk_core``
     - Beat offered.
   * - ``res_tready``
     - in
     - 1
     - ``clk_core``
     - Beat taken at the next edge if ``res_tvalid`` is high.
   * - ``res_tlast``
     - out
     - 1
     - ``clk_core``
     - Last result beat of a strip (word 2,047).
   * - ``res_tuser``
     - out
     - 1
     - ``clk_core``
     - First result beat of a stack.

.. list-table:: AHB-Lite subordinate (south)
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Block selected.
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte offset from the block base.
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - NONSEQ and SEQ are transfers. IDLE and BUSY are not.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write.
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Must be word (0b010).
   * - ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``
     - in
     - 3, 4, 1
     - ``hclk``
     - Not used. Each beat of a burst is taken as a single transfer.
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - The previous transfer on the bus has completed.
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Data phase completes at this edge.
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR.

The supply pins ``VDD`` and ``VSS`` are on M9.


Port timing
===========

Every input is constrained as driven by a BUFx4_ASAP7_75t_L and every
output as loaded with 5 fF. The delays below are outside the block, and
count from the mean arrival of the port's clock at the block's registers.
Minimum input and output delays are 0. In shift mode every port, the
stream and bus ports included, is held to 40% of its clock's period.

.. list-table:: Port delays
   :header-rows: 1
   :widths: 24 16 16 16 28

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Inside the block
   * - ``pix_*``
     - ``clk_core``
     - 400 ps
     - 400 ps
     - Inputs straight into registers, ``pix_tready`` from a register
       through the reset AND.
   * - ``res_*``
     - ``clk_core``
     - 550 ps
     - 550 ps
     - Outputs from two registers through a 2:1 multiplexer whose select
       is a register, ``res_tready`` to the pointer and count registers.
   * - ``ahb_*``
     - ``hclk``
     - 1.8 ns
     - 2.0 ns
     - Address decode into registers, outputs from registers except
       ``ahb_hrdata`` (a mux of registers) and the reset terms of
       ``ahb_hreadyout`` and ``ahb_hresp``.
   * - ``bist_done``, ``bist_fail``, ``bist_start``
     - ``clk_core``
     - 40% of the period
     - 40% of the period
     - Registers. ``bist_start`` is asynchronous and goes to a
       synchronizer.
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 40% of the period
     - 40% of the period
     - First and last flop of each chain (shift mode). ``test_mode`` and
       ``scan_en`` are held by case analysis in every sign-off mode.
   * - ``hresetn``
     - ``hclk``
     - 1.8 ns
     -
     - The AHB address-phase registers, the reset synchronizers of both
       clocks, and the reset terms of ``ahb_hreadyout`` and
       ``ahb_hresp``.
   * - ``rst_core_n``
     - ``clk_core``
     - 40% of the period
     -
     - Reset synchronizers, and the reset stages of the stream ports.

``hresetn`` is released synchronously to ``hclk`` and the address-phase
registers sample it, so it has the bus's input delay. Its bound into
``clk_core`` is that delay plus one ``clk_core`` period (2.8 ns at 1.0 GHz,
2.632 ns at 1.2 GHz). Release 1.3 and earlier gave it 40% of the bus period
(1.6 ns).

The paths from an input to an output through logic alone are the reset
terms below. ``test_mode`` and ``scan_en`` are held constant in each timing
mode, so ``rst_core_n`` reaches ``pix_tready`` and ``res_tvalid`` through
logic alone only in shift mode, through the synchronizer's test-mode
bypass. In func and bist it reaches them through the asynchronous clear of
its synchronizer, which is not a timed path. The slacks are those of the
release 1.5 layout at both grades, which are equal because no such path
meets ``clk_core``'s period (``make port-paths``, run r37).

.. list-table:: Input-to-output paths, slack at SS (setup) and FF (hold)
   :header-rows: 1
   :widths: 26 18 14 14 14 14

   * - Path
     - Modes
     - Setup, 1.0 GHz
     - Hold, 1.0 GHz
     - Setup, 1.2 GHz
     - Hold, 1.2 GHz
   * - ``hresetn`` to ``ahb_hresp``
     - func, bist
     - +31.8 ps
     - +21.2 ps
     - +31.8 ps
     - +21.2 ps
   * - ``hresetn`` to ``ahb_hreadyout``
     - func, bist
     - +24.9 ps
     - +20.8 ps
     - +24.9 ps
     - +20.8 ps
   * - ``hresetn`` to ``ahb_hresp``
     - shift
     - +1,831.8 ps
     - +21.2 ps
     - +1,831.8 ps
     - +21.2 ps
   * - ``hresetn`` to ``ahb_hreadyout``
     - shift
     - +1,824.9 ps
     - +20.8 ps
     - +1,824.9 ps
     - +20.8 ps
   * - ``rst_core_n`` to ``pix_tready``
     - shift
     - +1,557.2 ps
     - +187.0 ps
     - +1,557.2 ps
     - +187.0 ps
   * - ``rst_core_n`` to ``res_tvalid``
     - shift
     - +1,610.7 ps
     - +163.4 ps
     - +1,610.7 ps
     - +163.4 ps

The budgets that these delays leave inside the block are derived in *FVP
stack processor plan*, section Budgets, and the mean clock arrival that
they count from is given for each clock and corner in its section Clock
trees.


Pixel input
===========

The port follows AXI4-Stream. A beat is transferred at a rising edge of
``clk_core`` at which ``pix_tvalid`` and ``pix_tready`` are both high.
``pix_tready`` comes from a register ANDed with the core's synchronized
reset, does not depend on ``pix_tvalid`` in the same cycle, and may fall
without a transfer. No TKEEP, TSTRB, TID or TDEST is used, and every bit
of ``pix_tdata`` is valid.

``pix_tready`` is high only while a stack is running, from a few cycles
after START reaches the core until the last beat of the last frame has been
accepted. It is low while the core is idle, in reset, running the memory
BIST, flushing or draining, and after an ABORT. Within a stack it is low
only in these cases:

* In the rows of a fit frame that issue fit tokens (rows 4 to 11, and from
  column 254 of row 3 on), while the result buffer has no room for four
  more reservations. This happens only when ``res_tready`` has been held
  low. Because the ready register decides two beats ahead, the low stretch
  can reach the first two beats of the frame that follows.
* With FIT_LANES below 4, in every other cycle over the rows of a fit
  frame that issue fit tokens and the first eight beats of the frame after
  it.
* For one cycle while the last beat of the stack is offered, when the DMA
  did not offer it in the cycle before. The ready register then cannot
  tell whether the beat was taken, and closes the port for a cycle to be
  sure that no beat after the last one is taken. With ``pix_tvalid`` held
  high this case does not arise.

When an ABORT reaches the core, the beats transferred at the edges that
begin and end that cycle (at most two) are taken and discarded, and
``pix_tready`` is low from the next cycle until the next START. The DMA
must drop the rest of the aborted stack. Because ``pix_tready`` stays low,
AXI4-Stream lets the DMA do so only through its own reset. A beat still
offered at the next START is taken as that stack's first beat.

The DMA may keep ``pix_tvalid`` low for any number of cycles, and the
block waits without limit. Throughput is one beat a cycle with
``res_tready`` high, so a frame takes 3,072 cycles.

Framing
-------

The block counts beats and does not need ``pix_tlast`` or ``pix_tuser`` to
find frames. Each accepted beat is checked: ``pix_tlast`` must be 1
exactly on beat 3,071 of each frame and ``pix_tuser`` exactly on the first
beat of the stack. A mismatch sets STATUS.FRAME_ERROR, which holds until
the next START or core reset and changes nothing else, so results are computed as if the
framing had been correct. A stack takes exactly STRIPS x PLANES x 3,072
beats. Beats offered after the last beat of a stack wait until the next
START and then belong to the next stack.


Result output
=============

The port follows AXI4-Stream. A beat is transferred at a rising edge of
``clk_core`` at which ``res_tvalid`` and ``res_tready`` are both high. Once
``res_tvalid`` is high it stays high, and ``res_tdata``, ``res_tlast`` and
``res_tuser`` stay unchanged, until the beat is transferred. The only
exception is a core reset, which drops ``res_tvalid`` at once. A new beat
can be offered in the cycle after a transfer, so the port carries one beat
a cycle.

Each strip gives exactly 2,048 beats in word order (w = 0 to 2,047), and a
stack of STRIPS strips gives STRIPS x 2,048 beats, all of them with
``res_tready`` high or low. Strip s leaves during plane 0 of strip s + 1,
and the last strip leaves during the drain after the last frame. A beat
whose token was issued before an ABORT still leaves, so an aborted stack
can end with a partial strip without ``res_tlast``.

``res_tready`` may stay low for any number of cycles. The result buffer
then fills, and the block holds ``pix_tready`` low in the rows that would
produce more results and pauses the drain. No result is lost or repeated.


AHB-Lite subordinate
====================

The register file is an AHB-Lite subordinate on ``hclk`` with 32-bit
word registers. A transfer is sampled at an edge at which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high.

.. list-table:: Transfer timing
   :header-rows: 1
   :widths: 30 20 50

   * - Transfer
     - Wait states
     - Response
   * - Read, legal
     - 0
     - OKAY, ``ahb_hrdata`` valid in the data phase.
   * - Write, legal
     - 1
     - OKAY. The write data is checked in the wait state.
   * - Error found in the address phase
     - 0
     - Two-cycle ERROR.
   * - Error found in the write data
     - 1
     - Two-cycle ERROR after the wait state.
   * - Transfer sampled at the first edge after ``hresetn`` rises
     - 2 more
     - As above, once the register file is out of reset.
   * - Transfer sampled at the second edge after ``hresetn`` rises
     - 1 more
     - As above.

A two-cycle ERROR drives ``ahb_hresp`` high with ``ahb_hreadyout`` low in
the first cycle and with ``ahb_hreadyout`` high in the second. A refused
write changes no register and issues no command.

.. list-table:: ERROR responses
   :header-rows: 1
   :widths: 45 20 35

   * - Cause
     - Found in
     - Note
   * - Address not in the register map, or not word aligned
     - address phase
     - Offsets 0x018, 0x01C, 0x024 to 0x03C and 0x080 up.
   * - ``ahb_hsize`` other than word
     - address phase
     -
   * - Write to a read-only register
     - address phase
     - ID, STATUS, BIST_FAIL, BIST_ADDR_i.
   * - PLANES written outside 1 to 256, or STRIPS outside 1 to 1,023
     - write data
     - Bits above the field must be 0. The value is not taken.
   * - CONTROL written with more than one of bits 0 to 2
     - write data
     - Nothing is issued.
   * - CONTROL.START or CONTROL.BIST_START while CORE_READY is 0
     - write data
     -
   * - CONTROL.ABORT while CORE_UP is 0
     - write data
     -

Reads of CONTROL return 0 with OKAY. A write of 0 to CONTROL is OKAY and
issues nothing. Bits 31 to 3 of CONTROL and bits 31 to 16 of Z_STEP are
ignored on a write.

Reset and the first access
--------------------------

While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low,
and no transfer is taken. The address-phase registers are cleared by the
``hresetn`` pin sampled on ``hclk`` (a synchronous path, because AHB-Lite
releases it synchronously), while the register file is reset from the
two-flop synchronized copy. A transfer sampled at the first edges after
release is therefore kept: ``ahb_hreadyout`` is held low in its data phase
until the register file is out of reset, two ``hclk`` cycles after the
release, and the transfer is then performed with its normal response.


Registers
=========

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 20 10 16 40

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ID
     - RO
     - 0x4656_5001
     - Block identifier.
   * - 0x004
     - CONTROL
     - WO
     - 0
     - Commands. Reads 0.
   * - 0x008
     - STATUS
     - RO
     - 0
     - Core state, as last reported by the core.
   * - 0x00C
     - PLANES
     - RW
     - 1
     - Planes a strip, 1 to 256, in [8:0].
   * - 0x010
     - STRIPS
     - RW
     - 1
     - Strips a stack, 1 to 1,023, in [9:0].
   * - 0x014
     - Z_STEP
     - RW
     - 0x0100
     - Height units a plane, unsigned 8.8, in [15:0].
   * - 0x020
     - BIST_FAIL
     - RO
     - 0
     - Fail bit of each macro, in [15:0].
   * - 0x040 + 4i
     - BIST_ADDR_i (i = 0 to 15)
     - RO
     - 0
     - First failing address of macro i.

Bits not listed read 0.

.. list-table:: CONTROL (0x004)
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Name
     - Write 1
   * - 0
     - START
     - Start a stack with the PLANES, STRIPS and Z_STEP values held at
       that moment. Taken only while CORE_READY is 1.
   * - 1
     - ABORT
     - Abort the stack in progress. Taken only while CORE_UP is 1.
   * - 2
     - BIST_START
     - Start a memory BIST run. Taken only while CORE_READY is 1.

.. list-table:: STATUS (0x008)
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - CORE_UP
     - The core is out of reset and has sent status since the last reset
       of either domain.
   * - 1
     - CORE_READY
     - The core is idle and no command is in flight. Cleared at the edge
       that accepts any command, set again only by status that the core
       sent after acting on it.
   * - 2
     - BUSY
     - A stack is in progress (sequencer not idle).
   * - 3
     - BIST_ACTIVE
     - A memory BIST run is in progress.
   * - 4
     - BIST_DONE
     - Same as the ``bist_done`` pin.
   * - 5
     - BIST_FAIL
     - Same as the ``bist_fail`` pin.
   * - 6
     - FRAME_ERROR
     - A framing mismatch was seen since the last START or core reset.
       Sticky.

.. list-table:: BIST_ADDR_i (0x040 + 4i)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - 31
     - Macro i failed (the same as BIST_FAIL bit i).
   * - 7:0
     - First failing address of macro i, 0 to 255 (0 to 127 for the
       128-word macros). Valid when bit 31 is 1.

BIST register map
-----------------

.. list-table:: Macro numbers
   :header-rows: 1
   :widths: 8 8 42 20 22

   * - Macro i
     - Name
     - Instance
     - Lower-left corner (um)
     - Words
   * - 0
     - S0
     - ``u_state_update.u_bank_0.u_macro``
     - (2, 23.184)
     - 256 x 256, state words with w mod 8 = 0
   * - 1
     - S1
     - ``u_state_update.u_bank_1.u_macro``
     - (55.25, 23.184)
     - 256 x 256, state words with w mod 8 = 1
   * - 2
     - S2
     - ``u_state_update.u_bank_2.u_macro``
     - (88.5, 23.184)
     - 256 x 256, state words with w mod 8 = 2
   * - 3
     - S3
     - ``u_state_update.u_bank_3.u_macro``
     - (141.75, 23.184)
     - 256 x 256, state words with w mod 8 = 3
   * - 4
     - S4
     - ``u_state_update.u_bank_4.u_macro``
     - (2, 203.280)
     - 256 x 256, state words with w mod 8 = 4
   * - 5
     - S5
     - ``u_state_update.u_bank_5.u_macro``
     - (55.25, 203.280)
     - 256 x 256, state words with w mod 8 = 5
   * - 6
     - S6
     - ``u_state_update.u_bank_6.u_macro``
     - (88.5, 203.280)
     - 256 x 256, state words with w mod 8 = 6
   * - 7
     - S7
     - ``u_state_update.u_bank_7.u_macro``
     - (141.75, 203.280)
     - 256 x 256, state words with w mod 8 = 7
   * - 8
     - L0
     - ``u_line_buffer.u_line_0.u_macro``
     - (2, 120.864)
     - 128 x 64, luma line buffer
   * - 9
     - L1
     - ``u_line_buffer.u_line_1.u_macro``
     - (24.36, 120.864)
     - 128 x 64, luma line buffer
   * - 10
     - L2
     - ``u_line_buffer.u_line_2.u_macro``
     - (2, 154.464)
     - 128 x 64, luma line buffer
   * - 11
     - L3
     - ``u_line_buffer.u_line_3.u_macro``
     - (24.36, 154.464)
     - 128 x 64, luma line buffer
   * - 12
     - C0
     - ``u_color_delay.u_color_0.u_macro``
     - (57.78, 167.664)
     - 128 x 64, color delay
   * - 13
     - C1
     - ``u_color_delay.u_color_1.u_macro``
     - (80.14, 167.664)
     - 128 x 64, color delay
   * - 14
     - C2
     - ``u_color_delay.u_color_2.u_macro``
     - (88.5, 167.664)
     - 128 x 64, color delay
   * - 15
     - C3
     - ``u_color_delay.u_color_3.u_macro``
     - (110.86, 167.664)
     - 128 x 64, color delay

The instance names are those of the flat hand-off netlist, in which each
keeps its RTL path with dots as one escaped name. The names S0 to C3 and
the corners are those of the floorplan in *FVP stack processor plan*,
section Macro placement, as built (run r18). A macro's number is its bit
in BIST_FAIL and the i of its BIST_ADDR_i.

A run clears BIST_FAIL, every BIST_ADDR_i, ``bist_done`` and ``bist_fail``
when it starts. A macro's fail bit is set at its first read mismatch, and
its address field keeps the address of that read. Later mismatches change
neither. At the end of the run ``bist_fail`` is the OR of the fail bits and
``bist_done`` rises. The values read over the bus are those of the last
status capture, so during a run they show the failures found so far. A
core reset clears them. A bus reset clears the bus-side copy only, and the
core's values return with its next status.


Commands and status
===================

The bus side sends a command to the core through a request and acknowledge
crossing, with the configuration registers held stable until the core has
taken them. The core captures PLANES, STRIPS and Z_STEP at START and keeps
them to the end of the stack. The core sends status continuously through a
second crossing, each capture starting as soon as the previous one has been
acknowledged. Status carries a count of the commands that the core has
received, and CORE_READY is set only when that count equals the count of
commands sent, the core is idle and no command is waiting or open.

.. list-table:: Command and status latencies
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Edge that completes the CONTROL write to the command's cycle in
       the core (the request toggles at that edge, then two synchronizer
       flops and the receive register)
     - 3 to 4 ``clk_core`` edges
   * - START in the core to ``pix_tready`` high
     - 2 ``clk_core`` edges
   * - Command in the core to its sequence count in the status
     - 2 ``clk_core`` edges
   * - Period of the status captures (3 ``hclk`` and 3 ``clk_core``
       edges)
     - 10 to 15 ns
   * - Age of STATUS, BIST_FAIL and BIST_ADDR_i when read
     - at most about 27 ns, CORE_READY one ``hclk`` cycle more
   * - Command with no effect (ABORT while idle) to CORE_READY high again
     - at most about 36 ns
   * - Either reset released to CORE_UP high (CORE_READY one ``hclk``
       cycle later)
     - about 6 ``hclk`` cycles

The START carries the configuration registers as they stand at the edge
that completes the CONTROL write, and the core takes them with the
command. The core reports a command's sequence count two cycles after the
command arrives, so that the state sent with that count already shows the
command's effect (BUSY or BIST_ACTIVE).

An ABORT is accepted while a START or BIST_START is still waiting on the
bus side, and is then sent after it. A second ABORT while one is waiting is
merged with it. Software must wait for CORE_READY before a START or
BIST_START, and a write while it is 0 gets ERROR.


Memory BIST
===========

A run starts on a rising edge of ``bist_start`` or on CONTROL.BIST_START,
and only while the core is idle (sequencer idle, state loop, fit lanes,
result buffer and output register empty, no run active). A pin edge that
reaches a core that is not idle is dropped and does not wait. During a run
``pix_tready`` and ``res_tvalid`` are low. The run takes about 2,570
``clk_core`` cycles from the start to ``bist_done`` (*FVP stack processor
plan*, section Memory BIST). Macro contents are undefined after a run. The
pin must stay high, and then low, for at least 2 ``clk_core`` cycles for
each rising edge to be seen. A rise of the pin while ``rst_core_n`` is low,
or a pin that is high when the core leaves reset, starts no run.


Resets at the ports
===================

.. list-table:: Resets
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``rst_core_n`` low
     - ``hresetn`` low
   * - ``pix_tready``
     - Low from the fall of the pin. No beat is taken.
     - Unchanged.
   * - ``res_tvalid``
     - Low from the fall of the pin. An offered beat is withdrawn.
     - Unchanged.
   * - ``bist_done``, ``bist_fail``
     - Low after the first edge.
     - Unchanged.
   * - AHB
     - Transfers go on. STATUS reads CORE_UP = 0, commands get ERROR until
       CORE_UP is 1 again.
     - ``ahb_hreadyout`` high, nothing taken. Registers return to their
       reset values.

Each reset pin must be low for at least 8 ``clk_core`` cycles and 4
``hclk`` cycles, with both clocks running. A beat offered in the first
cycle after ``rst_core_n`` rises is not taken before the next START. The
resets may be asserted and released in any order.


Requests that meet
==================

This table gives the outcome wherever two requests can meet on one
register, command path, memory or port, and says where the order is free.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - START and BIST_START in one CONTROL write (or any two command bits)
     - ERROR, nothing is issued.
   * - BIST_START command and a ``bist_start`` edge reach the idle core in
       the same cycle
     - One run.
   * - START and a ``bist_start`` edge reach the idle core in the same
       cycle
     - START wins. The pin edge is dropped and ``bist_done`` does not
       change.
   * - A ``bist_start`` edge reaches the idle core while a BIST_START
       command is in flight
     - One run, started by the pin. The command reaches a busy core and
       starts nothing, and CORE_READY returns when the run is over.
   * - A ``bist_start`` edge reaches the idle core while a START is in
       flight
     - The run starts. The START, which got OKAY, waits in the core until
       the run ends and then starts the stack with its configuration.
       CORE_READY stays 0 throughout. An ABORT written meanwhile withdraws
       the waiting START.
   * - START or BIST_START written while CORE_READY is 0 (a stack, a run,
       results not yet taken, or a command in flight)
     - ERROR, nothing is issued.
   * - ABORT written while CORE_UP is 0
     - ERROR.
   * - ABORT written while the core is idle
     - OKAY. The core does nothing, and CORE_READY is 0 until the core
       reports the command.
   * - ABORT written during a BIST run
     - OKAY. The run continues to its end.
   * - ABORT written while a START is waiting on the bus side
     - The START is sent first, then the ABORT. The stack starts and is
       aborted.
   * - PLANES, STRIPS or Z_STEP written while a stack is running
     - Taken and read back. The stack in progress keeps the values
       captured at its START, and the new values apply to the next START.
   * - PLANES, STRIPS or Z_STEP written right after START
     - The START carries the values held when it was accepted.
   * - ``res_tready`` low during the fit pass or the drain
     - Results wait in the buffer, ``pix_tready`` falls in the rows that
       reserve results once the buffer has no room for four more, the
       drain pauses, and halo rows and other planes go on. Nothing is lost.
   * - BIST start (pin or command) while a stack is streaming
     - A command gets ERROR and a pin edge is dropped.
   * - BIST start (pin or command) after the last frame while results are
       still waiting at the output
     - A command gets ERROR and a pin edge is dropped. The offered result
       beat stays offered.
   * - AHB transfer in the first cycle after ``hresetn`` rises
     - Kept. ``ahb_hreadyout`` is low until the register file is out of
       reset, then the transfer completes normally.
   * - AHB transfer while ``hresetn`` is low
     - Not taken.
   * - ``rst_core_n`` falls while a command is in flight
     - The command is lost unless it has already reached the core.
       CORE_UP reads 0.
   * - ``hresetn`` falls while a command is in flight
     - The command is lost unless it has already reached the core. A
       stack or run in progress continues.
   * - ``rst_core_n`` and ``hresetn`` released in either order
     - Order free. CORE_UP rises once both are released and the core has
       sent status.
   * - STATUS read while a status capture arrives
     - A read returns one whole capture, with CORE_READY from the capture
       before it, so one read can show CORE_READY = 1 with BIST_ACTIVE = 1
       for a run that the pin has just started.
   * - Functional access and BIST access to one macro
     - Cannot meet, because a run starts only while the core is idle and
       ``pix_tready`` is low for the whole run.
   * - Read and write of one address of a 1R1W macro in one cycle
     - Never issued. The color delay keeps at most 511 words in its
       macros, and March C- issues one operation a cycle.
   * - State read and write-back to one macro in one cycle
     - Never issued. Reads of one macro are at least 8 cycles apart and
       the write-back comes 3 cycles after its read.
