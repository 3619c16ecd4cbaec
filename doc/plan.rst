========================
FVP stack processor plan
========================

The focus-variation stack processor (FVP) reads a z-stack of strip frames
from the frame-buffer DMA, keeps for every pixel the plane on which it was
sharpest, and after the last plane of a strip sends height, texture and
confidence for each pixel to the result DMA. It is one flat block of about
50,000 standard cells and 16 SRAM macros in ASAP7, clocked at 1.0 GHz. The
ports and registers are specified in the document *FVP interface*, and the
chip-level view in *FVP integration notes*.

.. contents::
   :local:
   :depth: 1


Function
========

A stack holds STRIPS strips (1 to 1,023), and each strip is imaged on
PLANES planes (1 to 256). The DMA sends one strip frame for each plane of
strip 0, then one for each plane of strip 1, and so on. A strip frame has 12
rows of 1,024 pixels: two halo rows above, eight output rows and two halo
rows below. It arrives as 3,072 beats of four pixels, one beat a cycle.

For every pixel of the eight output rows the block computes a sharpness
code on each plane, keeps the peak and its neighbours in a 64-bit state
entry, and fits a parabola through the peak and its neighbours when the
strip is complete. A strip's results are produced while plane 0 of the next
strip arrives (the fit pass), and the last strip's results by a drain pass
after the last frame.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Input
     - ``fvp_pixel_in``
     - Registers each beat beside the west pins and drives ``pix_tready``
       from a register.
   * - Sequencer
     - ``fvp_sequencer``
     - Counts beats, rows, planes and strips, checks the framing, flushes
       the filter at the end of a stack and runs the drain.
   * - Line buffers
     - ``fvp_line_buffer``
     - Four rows of luma, one row in each 128x64 macro.
   * - Sharpness
     - ``fvp_sharpness``
     - Sum-modified Laplacian over a 5x5 support and the 10-bit log code,
       four pixels a cycle.
   * - Color delay
     - ``fvp_color_delay``
     - Two rows of RGB565 in four 128x64 macros and a few beats of
       registers, aligned with the sharpness output.
   * - State update
     - ``fvp_state_update``
     - Read-modify-write of one 256-bit state word a cycle over the eight
       256x256 macros.
   * - Fit lanes
     - ``fvp_fit_lane``
     - FIT_LANES copies (4 planned, 2 to 4 accepted). One pixel a cycle
       each.
   * - Result output
     - ``fvp_result_out``
     - Result buffer, credit count and the two-entry output buffer.
   * - Registers
     - ``fvp_ahb_regs``
     - AHB-Lite subordinate and register file on ``hclk``.
   * - Crossings
     - ``fvp_cdc_handshake``
     - Commands with their configuration to ``clk_core``, status to
       ``hclk``.
   * - Memory BIST
     - ``fvp_mbist``
     - March C- over all 16 macros at once.
   * - Wrappers
     - ``fvp_sram_state``, ``fvp_sram_line``, ``fvp_clock_gate``,
       ``fvp_sync``, ``fvp_reset_sync``, ``fvp_port_reset``
     - Macro with BIST collar and scan bypass, clock gate, synchronizer,
       reset synchronizer, reset stage of a stream port.


Data formats
============

Input beat
----------

Pixel k (0 to 3) of a beat occupies ``pix_tdata[24k+23:24k]``. Beat column
c (0 to 255) of a row carries pixels 4c to 4c+3.

.. list-table:: Pixel
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0]
     - Luma, unsigned.
   * - [23:8]
     - Color, RGB565 (red [23:19], green [18:13], blue [12:8]).

Frame rows 0 and 1 are the halo above, rows 2 to 9 are output rows 0 to 7,
and rows 10 and 11 are the halo below. ``pix_tlast`` is 1 on beat 3,071 of
every frame and ``pix_tuser`` on beat 0 of the first frame of a stack.

State word
----------

The state of output row r (0 to 7) and beat column c (0 to 255) is word
w = 256r + c. Word w is held in state macro S\ :sub:`w mod 8` at address
w div 8 (that is 32r + c div 8), so consecutive words fall in consecutive
macros. A word holds four pixels, pixel k in bits [64k+63:64k].

.. list-table:: State entry of one pixel
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [9:0]
     - Peak code, the highest code seen so far.
   * - [19:10]
     - Below, the code on the plane before the peak plane.
   * - [29:20]
     - Above, the code on the plane after the peak plane.
   * - [39:30]
     - Last, the code on the most recent plane.
   * - [47:40]
     - Peak plane.
   * - [63:48]
     - Color at the peak plane, RGB565.

Result beat
-----------

A result beat carries the four pixels of one word, pixel k in
``res_tdata[40k+39:40k]``. The beats of a strip leave in word order, w = 0
to 2,047. ``res_tlast`` is 1 on w = 2,047 of every strip and ``res_tuser``
on the first result beat of a stack (w = 0 of strip 0).

.. list-table:: Result of one pixel
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - Height, unsigned, in the units of Z_STEP.
   * - [31:16]
     - Texture, the color at the peak plane (RGB565).
   * - [39:32]
     - Confidence, unsigned, saturated at 255.


Sharpness and log code
======================

Let I(x, y) be the luma of column x (0 to 1,023) and frame row y. A column
beyond either end repeats the end pixel, so I(-2) = I(-1) = I(0) and
I(1,025) = I(1,024) = I(1,023). The modified Laplacian is

   ML(x, y) = \|2I(x, y) - I(x-1, y) - I(x+1, y)\| + \|2I(x, y) - I(x, y-1) - I(x, y+1)\|

and the sharpness of output row r is the sum over the 3x3 neighbourhood,

   SML(x, r) = sum of ML(x+dx, r+2+dy) over dx, dy in {-1, 0, 1}.

The support is therefore frame rows r to r+4 and columns x-2 to x+2. ML is
at most 1,020, so SML is at most 9,180 and fits 14 bits.

SML is compressed to a 10-bit code. SML = 0 gives code 0. Otherwise e is
the position of the leading one (0 to 13) and m the six bits below it,
zero-filled below bit 0: m = (SML >> (e-6)) & 63 for e >= 6 and
m = (SML << (6-e)) & 63 for e < 6. The code is 64e + m. The code never
decreases as SML grows, so the comparison of codes in the state update
orders planes as SML would, to within the six-bit mantissa.

.. list-table:: Log code examples
   :header-rows: 1
   :widths: 20 20 20 40

   * - SML
     - e
     - m
     - Code
   * - 0
     - (none)
     - (none)
     - 0
   * - 1
     - 0
     - 0
     - 0
   * - 3
     - 1
     - 32
     - 96
   * - 100
     - 6
     - 36
     - 420
   * - 9,180
     - 13
     - 7
     - 839, the highest code that the filter produces

The format holds codes up to 64 x 13 + 63 = 895. Note that SML = 1 and
SML = 0 share code 0.

Filter stages
-------------

The filter works on beat column m of frame row y, the pixels 4m to 4m+3,
and produces the four codes of output row y - 4 (frame row y - 2) in that
column. Its registers load only on steps, and the token register loads on
the fourth step after the beat's own step, so F = 4. The row ends are
repeated one step ahead of the second differences, so that the column
select never lies in series with the arithmetic. The three rows of each
column leave the difference stage in carry-save form (one full-adder level),
and the carry chains that add them lie in the sum stage.

.. list-table:: Filter stages, by the step that loads them
   :header-rows: 1
   :widths: 12 38 50

   * - Step
     - Registers
     - Logic in front of them
   * - 0
     - ``window_0`` (columns m on rows y-4 to y), token tag, column 0 and
       column 255 flags
     - Line buffer read select
   * - 1
     - ``window_1``, ``left_1`` and ``right_1`` (pixels 4m-2 to 4m+5 with
       the row ends repeated)
     - Column 0 and column 255 selects
   * - 2
     - Sum and carry words of \|horizontal\| and \|vertical\| for each of
       the six columns 4m-1 to 4m+4
     - Second differences, their magnitudes, and a full adder over the
       three rows
   * - 3
     - ``sum``, SML of the four pixels
     - Adder tree of 12 words a pixel
   * - 4
     - Token register (``tok_code``)
     - Log code


State update
============

Each token carries the word w, the four codes s, the four colors, and the
plane q. The state of one pixel is updated as follows.

.. list-table:: State update of one pixel
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - New state
   * - q = 0 (fresh)
     - peak = s, below = 0, above = 0, last = s, plane = 0, color = new
       color.
   * - q > 0 and s > peak
     - below = last, peak = s, above = 0, plane = q, color = new color,
       last = s.
   * - q > 0 and s <= peak
     - above = s if plane = q-1, last = s. The other fields are unchanged.

The comparison is strict, so the first of several equal maxima is kept.
Two properties follow and the fit relies on them. For a peak plane p > 0,
below is the code of plane p-1 and is smaller than peak. For p < PLANES-1,
above is the code of plane p+1 and is at most peak.


Fit
===

The fit of one pixel takes b = peak, a = below, c = above, p = peak plane
and P = PLANES. It places the vertex of the parabola through (p-1, a),
(p, b) and (p+1, c) at p + d, where d = (c - a) / (2(2b - a - c)) planes,
and computes it in 1/64 of a plane.

1. If p = 0 or p = P-1, then d64 = 0 and the confidence is 0.
2. Otherwise D = 2b - a - c. If D = 0, then d64 = 0 and the confidence is
   0.
3. Otherwise n = 32(c - a) and d64 = sign(n) x floor(\|n\| / D), which
   truncates toward zero. The confidence is min(D, 255).
4. pos = 64p + d64, and height = (pos x Z_STEP) >> 14. The texture is the
   color at the peak plane.

Z_STEP is unsigned 8.8, in height units per plane. The product pos x
Z_STEP is in units of 2\ :sup:`-14` of a height unit, so the shift gives
whole units, truncated.

Ranges
------

Because a < b and c <= b for an interior peak, D >= 1 and \|c - a\| <= D,
so d64 lies in -32 to +32 (half a plane either way). d64 = +32 exactly when
the plane above equals the peak. d64 = -32 would need the plane below to
equal the peak, which the strict comparison excludes, so the values that
occur are -31 to +32. pos is never negative (the least interior value is
64 - 31 = 33) and is at most 16,320 (p = 255 on the last plane of a
256-plane stack), so it fits 14 bits. D is at most 2 x 839 = 1,678 and
needs 11 bits before saturation. The product pos x Z_STEP is below
2\ :sup:`30`, so the height never exceeds 65,279 and never overflows its
16 bits.

.. list-table:: Edge cases of the fit
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Outcome
     - Reason
   * - Peak on the first plane (p = 0)
     - d64 = 0, confidence 0, height 0.
     - No plane below.
   * - Peak on the last plane (p = P-1)
     - d64 = 0, confidence 0, height = (64p x Z_STEP) >> 14.
     - No plane above.
   * - Flat curve (every plane gives the same code)
     - As a peak on the first plane.
     - The strict comparison keeps plane 0.
   * - D = 0 with an interior peak
     - d64 = 0, confidence 0.
     - Cannot occur from a stack (D >= 1 for an interior peak). Only a
       corrupted state word can reach it, and D <= 0 is treated alike.
   * - D > 255
     - Confidence 255.
     - Saturation to 8 bits.
   * - c = b (the plane above equals the peak)
     - d64 = +32.
     - The vertex lies halfway to the next plane.
   * - PLANES = 1
     - Every pixel has p = 0 = P-1, so d64 = 0, confidence 0, height 0,
       texture = color of the only plane.
     - Rule 1.
   * - PLANES = 256
     - Peak plane 0 to 255 fits the 8-bit field. pos is at most 16,320.
     - PLANES-1 is held in 8 bits.
   * - Z_STEP = 0
     - Height 0 for every pixel.
     - (none)

The fit lane computes d64 as a restoring division of 32\|c - a\| by D.
The quotient's top bit (the value 32) needs no division step, because it is
set only when \|c - a\| = D. Bit 4 takes one step, bits 3 and 2 one radix-4
step, and bits 1 and 0 another. With r the remainder before a radix-4 step,
the high bit is 2r >= D, and the low bit compares 4r with D where the high
bit is clear and with 3 x D where it is set, so that both come from
subtractions that run side by side; the step of bits 3 and 2 also selects
the new remainder, 4r less 0, 1, 2 or 3 times D. The product
pos x Z_STEP is summed beside the division: first 64p x Z_STEP, which is
reduced to a sum and a carry word beside the curvature and resolved in the
next stage, then one radix-4 digit of the quotient a stage, added or
subtracted by the sign of c - a. Each lane keeps its own copies of Z_STEP
and 3 x Z_STEP. The lane has four register stages; its last sum is
registered by the result buffer's entry, which is the lane's output
register. The color of the pixel does not pass through the lane (see
Result buffer below).

.. list-table:: Fit lane stages
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 1
     - D, the sign and magnitude of c - a, the top quotient bit, the edge
       plane test and p x Z_STEP as a sum and a carry word, from the old
       word register of the state update.
   * - 2
     - Fit or not, quotient bit 4, 3 x D, the confidence, p x Z_STEP
       resolved.
   * - 3
     - Quotient bits 3 and 2, the digit of bits 5 and 4 added.
   * - 4
     - Quotient bits 1 and 0, the digit of bits 3 and 2 added.
   * - Entry
     - The digit of bits 1 and 0 added and registered in the result
       buffer's entry.

The lane's copies of Z_STEP are loaded through the lane's clock gate in
the two cycles after a START (the copy of Z_STEP in the first, that of
3 x Z_STEP in the second) and in reset, and are not reset. Z_STEP changes
only at START, and the first word of a stack reaches the lanes many cycles
later, so both copies are right while any word is in the lane; stage 1
reads the copy of Z_STEP from the lane's input on, and the multiples are
first read for the stage-3 sum. Assertions in the RTL check both copies wherever a stage reads
them, and that Z_STEP holds while a word is in the lanes.


Sequencing
==========

Tokens
------

A beat of frame rows 4 to 11 produces one token, for the word of output
row (frame row - 4) in the same column, because the sharpness of output
row r needs frame rows up to r + 4. Tokens leave the filter in word order.
The filter steps only on an accepted beat or on a flush step, and each step
issues at most one token, F steps after the beat that it belongs to.

.. list-table:: Token kinds
   :header-rows: 1
   :widths: 30 20 20 30

   * - Frame
     - Reads old state
     - Writes state
     - Fit
   * - Plane 0 of strip 0
     - no
     - fresh
     - no
   * - Plane 0 of strip s > 0 (fit frame)
     - yes
     - fresh
     - old state to the lanes
   * - Other planes
     - yes
     - updated
     - no
   * - Drain (no frame)
     - yes
     - no
     - old state to the lanes

State loop
----------

The state update is a free-running pipeline. A token's read issues in the
cycle in which the token is presented (cycle t), and its write-back reaches
the macro in cycle t + L, with L fixed whatever the input does. Reads issue
at most one a cycle and in word order, so two reads of one macro are at
least 8 cycles apart. With 0 < L < 8 a macro never sees a read and a
write-back in one cycle, and the write slot of a word stays inside the
8-cycle rotation of its macro. The next read of the same word comes one
frame later (3,072 cycles at the least), so the loop needs no bypass.

The figures of the loop are listed under Pipeline figures below.

Frame ends and the stack-end flush
----------------------------------

The sharpness of the last columns of a row needs later beats, so the last F
tokens of a frame issue only on the next F steps. When another frame
follows, its first beats (halo rows, which issue no token of their own)
step the filter and push those tokens out. After the last beat of a stack
no beat follows, so the sequencer holds ``pix_tready`` low and makes F
flush steps, one a cycle (with FIT_LANES < 4, every other cycle). It then
waits W cycles for the last write-back to land, then issues the drain.

Fit pass and drain
------------------

In plane 0 of every strip after the first, each token reads the old word,
sends it to the fit lanes and writes the fresh state in the same slot. With
four lanes one word is fitted a cycle. With two lanes a fit token can issue
only every other cycle, so in the rows that issue fit tokens the sequencer
accepts a beat only every other cycle. That frame then takes 1,024 + 2 x
2,048 = 5,120 cycles against 3,072.

After the last frame of a stack (after the flush and the wait of W cycles)
the sequencer issues 2,048 drain tokens in word order, one a cycle (every
other cycle with two lanes) and only while the result buffer has room. A
drain token reads and fits and writes nothing. When the last drain token
has issued, the sequencer waits until the state loop, the lanes, the result
buffer and the output register are empty, and is then idle.

Back-pressure and credit
------------------------

``pix_tready`` is the only means of holding the input, and a result cannot
be held inside the state loop, so credit for a result is taken when the
beat that will produce it is accepted. The sequencer pulses ``fit_reserve``
for each accepted beat of rows 4 to 11 of a fit frame and for each drain
token. The result output keeps the count of reserved results that have not
yet left on ``res_*``. Its registered flag ``fit_room`` is high while at
least 4 more reservations fit in the buffer of RESULT_DEPTH entries. In the
rows of a fit frame that reserve (and from column 254 of row 3 on, because
of the register lag), ``pix_tready`` rises only while ``fit_room`` is high,
and a drain token issues only while it is high.

Result buffer. Each entry holds a result word of four pixels (height,
color and confidence) with first and last. The color of a pixel is not
carried through the fit lanes: when a word enters the lanes, its four
colors are written from the old word register into the entry that its
result will take, through the entry's color gate and a color pointer that
steps with each word entering the lanes (the colors are held at 0 between
fit words, so that the wires to the entries stay still); height and confidence are written
through the entry's other gate when the lanes are done. Words leave the
lanes in the order in which they entered, one result each, so the color
pointer leads the write pointer by the words in the lanes and meets it
whenever the lanes are empty (an assertion in the RTL). The credit counts
every word in the lanes and every stored result and stays within
RESULT_DEPTH, so the entry that the color pointer names holds no result.

Count of reservations in flight. A beat accepted at edge e is in the count
after edge e + 1, and ``fit_room`` after that edge reflects it. The
decision to raise ``pix_tready`` for the beat accepted at edge e + 3 is made
in the cycle after edge e + 1, when beats accepted at edges e + 1 and e + 2
are not yet counted. At most three reservations are therefore outside the
count when ``fit_room`` is read, and a threshold of 4 leaves one entry
spare. A drain token is outside the count for at most two cycles.

Loop length and buffer depth. With ``res_tready`` high the count holds
every result from its reservation until its beat leaves, which takes T
cycles, so T reservations are outstanding at one a cycle. The buffer runs
the fit frame and the drain without a stall when T + 4 <= RESULT_DEPTH.

.. list-table:: Credit loop, from a beat accepted at edge e
   :header-rows: 1
   :widths: 70 15 15

   * - Stage
     - Cycles
     - Ends at
   * - Beat registered, reservation counted
     - 1
     - e + 1
   * - Filter latency F = 4 steps, token register loaded
     - 4
     - e + 5
   * - Read issued in the token's cycle, old word registered for the lanes
     - 2
     - e + 7
   * - Fit lanes, four register stages (5 with 2 or 3 lanes)
     - 4
     - e + 11
   * - Last sum written into the result buffer's entry
     - 1
     - e + 12
   * - Entry of the two-entry output buffer loaded
     - 1
     - e + 13
   * - Handshake at ``res_*``, reservation released
     - 1
     - e + 14

The beat's result thus leaves 14 cycles after the beat, and its
reservation is in the count from edge e + 1 to edge e + 14, so T = 13
reservations are outstanding at one a cycle. T + 4 = 17 entries are
needed, and the buffer has RESULT_DEPTH = 17 entries. The margin is
therefore zero, and a stage added anywhere in the loop needs one more
buffer entry.
The two-entry output buffer adds no cycle to the loop. Its entries are
loaded from registered state alone, and an entry freed at an edge is
loaded again at the next edge while the other entry is on the port, so a
result passes from the result buffer to the port in one cycle, as it did
through a single output register.
With two lanes a fit token comes every other cycle and the lanes take 5
cycles, so about 7 reservations are outstanding.

With ``res_tready`` low the count stops falling, ``fit_room`` falls and
``pix_tready`` stays low in the reserving rows until results leave. No
token is lost and none is repeated. The rows and frames that reserve
nothing (halo rows, other planes) go on at one beat a cycle.

Abort
-----

ABORT is accepted whenever the core is out of reset. The sequencer stops
accepting beats and issuing tokens in the cycle in which the command
arrives, tokens already issued complete and their results leave normally,
and then the core is idle. Filter contents are discarded, and the state
contents are undefined until the next stack has written them. A run of the
memory BIST is not stopped by ABORT.

Idle
----

The core is idle when the sequencer is idle, the state loop, the fit lanes,
the result buffer and the output register are empty, and the BIST is not
active. A stack start and a BIST start are taken only when the core is
idle. This definition keeps a BIST start from withdrawing a result beat
that is already offered on ``res_*``.

Pipeline figures
----------------

.. list-table:: Figures read from the RTL
   :header-rows: 1
   :widths: 55 15 30

   * - Figure
     - Symbol
     - Value
   * - Write-back latency of the state loop (at most 5)
     - L
     - 3 cycles
   * - Read issue to the old word at the fit lanes
     -
     - 2 cycles
   * - Filter latency, from a beat's step to its token's step
     - F
     - 4 steps
   * - Flush after the last beat of a stack
     -
     - F = 4 steps, 4 cycles (8 with two lanes)
   * - Wait after the flush for the last write-back
     - W
     - 8 cycles
   * - Fit lane latency, to the result buffer's entry
     -
     - 4 cycles (5 with 2 or 3 lanes)
   * - Credit loop, reservation counted to released
     - T
     - 13 cycles
   * - Result buffer depth
     - RESULT_DEPTH
     - 17 entries
   * - Reservation threshold of ``fit_room``
     -
     - 4
   * - Wait after the last drain token before the empty check
     -
     - 4 cycles

The cycles of a stack with four lanes and ``res_tready`` high are
STRIPS x PLANES x 3,072 for the frames, then F flush steps, W cycles of
wait, 2,048 drain cycles and the time to empty the pipeline. The sustained
workload of two strips of six frames takes 12 x 3,072 = 36,864 cycles for
its frames, and every frame, fit frames included, takes 3,072 cycles.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 14 14 12 44

   * - Clock
     - func, bist (1.0 GHz grade)
     - func, bist (1.2 GHz grade)
     - shift
     - Drives
   * - ``clk_core``
     - 1.0 ns
     - 0.832 ns
     - 10 ns
     - Datapath, macros, sequencer, BIST controller, core side of the
       crossings.
   * - ``hclk``
     - 4.0 ns
     - 4.0 ns
     - 10 ns
     - Register file and the bus side of the crossings.

The block comes in two grades from one layout. The 1.0 GHz grade is the
requirements' clock, and the 1.2 GHz grade runs ``clk_core`` at 0.832 ns
in func and bist, so that a top can take frames 20% faster. The period is
0.832 ns and not 0.833 ns, because the testbench's clock has a resolution
of 1 ps. The layout is closed at 0.832 ns and signed off at both periods.
Everything else in this section holds at both grades. The constraints take
the ``clk_core`` period of the grade in ps from the variable
``CORE_PERIOD_PS``.

In func and bist the two clocks are asynchronous. The only paths between
them are the request and acknowledge toggles of the two handshake
crossings, the data that they hold stable, and each reset pin into the
other domain's synchronizer. Each such path is bounded to one ``clk_core``
period without clock latency, and has no hold check, because the handshake
decides when the data are taken.

In shift both clocks run at 100 MHz from one source and are timed as one
synchronous pair, because scan chain 0 passes from the ``hclk`` flops to
the ``clk_core`` flops through a lockup latch. The latch opens on the
falling edge of ``hclk``, so the step has half a period for setup and half
a period for hold, less the phase between the clocks. The top keeps the
rising edge of ``clk_core`` at its pin within 2 ns of that of ``hclk``,
and the shift constraints add that window to the uncertainty of every path
between the clocks. Scan flops take their scan input in shift, so the
paths between the clocks into their D pins keep the crossing bound and no
hold check. Each reset pin into the other clock's synchronizer keeps its
bound and no removal check, since both resets stay released through
shift. Setup uncertainty is 30 ps on ``clk_core`` and 100
ps on ``hclk``, hold uncertainty 10 ps on both, in every mode. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation on cells and nets and 10% on the macros, whose timing views are
typical only. The slew at every register's clock pin is at most 60 ps at
the typical corner (the specification's limit for ASAP7).

Clock trees
-----------

Each clock has one tree from its south pin, built at the slow corner for a
slew of at most 45 ps and a skew of at most 40 ps. Each macro clock pin
is driven by its own clock gate (section Clock gating). The tree builder
takes the gate's clock pin for a register pin, early by the delay below it,
and drives the macro through one buffer of its own. The tree stage takes
that buffer out and grows the gate until the macro pin meets the 45 ps
slew, so the macro pins land within the registers' spread at SS and
within 1 ps of it at FF, and
the macro inputs, with their 50 ps hold time, need little hold repair. Port budgets count from the mean
arrival of the clock at the registers, so the skew bound also bounds the
offset of each port register.

The table gives the insertion delay of each tree in the routed layout with
extracted parasitics, over the clock pins of its registers, in the func
mode (run r28, release 1.2). The bist and shift modes give the same
arrivals, and so do both grades, which share the layout. The spread is the
latest arrival less the earliest, and the latest ``hclk`` sink is the scan
lockup latch. The 24 macro clock pins, read by the flow on its own
extraction, arrive at 246.9 to 267.0 ps at SS, within the registers'
spread, and at 155.8 to 175.9 ps at FF, one pin 1.0 ps after the latest
register (run r28). The arrival is kept there because the reads, which
launch at the macro pins, have the least margin (+150.9 ps at SS), against
+109.9 ps for the writes, addresses and enables that the macros capture
and +15.0 ps of macro input hold at FF.

.. list-table:: Clock insertion delay (run r28)
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Corner
     - Register clock pins
     - Mean insertion delay
     - Earliest to latest
     - Spread
   * - ``clk_core``
     - SS
     - 7,876
     - 258.6 ps
     - 247.3 to 272.9 ps
     - 25.6 ps
   * - ``clk_core``
     - TT
     - 7,876
     - 194.6 ps
     - 184.8 to 213.5 ps
     - 28.7 ps
   * - ``clk_core``
     - FF
     - 7,876
     - 158.6 ps
     - 149.0 to 178.9 ps
     - 29.9 ps
   * - ``hclk``
     - SS
     - 258
     - 135.0 ps
     - 130.0 to 147.4 ps
     - 17.4 ps
   * - ``hclk``
     - TT
     - 258
     - 103.5 ps
     - 99.0 to 111.7 ps
     - 12.7 ps
   * - ``hclk``
     - FF
     - 258
     - 85.4 ps
     - 81.2 to 91.5 ps
     - 10.3 ps

In the same run the largest offset of a port register from the mean
arrival is 11.9 ps on ``clk_core`` and 12.4 ps on ``hclk`` at SS in the
func mode, and the worst slew at a register clock pin is 32.4 ps at TT.

Clock gating
------------

Clocks are gated by unit through ``fvp_clock_gate``, which wraps the kit's
integrated clock gate with its test enable on ``scan_en``. The sharpness
filter, the state update pipeline, each fit lane, the result buffer, the
BIST controller and the register file have their own gate. The port
registers (input register, output register, AHB interface) stay on the
ungated clock. Every gate's enable is ORed with its domain's
reset, so gated registers see clock edges while reset is asserted.
Synthesis adds register-level clock gates behind the unit gates, most of
them in the result buffer, whose 17 entries (each with one gate for the
color and one for the rest) would otherwise need a
feedback mux on every bit. The scan stage connects their test enables to
``scan_en``.

Each macro clock pin has a gate of its own beside the macro, opened by the
enable that reaches that pin after the BIST collar: a state macro's ``clk``
by its ``ce_in``, a 128x64 macro's ``rclk`` by ``ren_in`` and its ``wclk``
by ``wen_in``. Functional accesses and March C- both open it, and the macro
sees exactly the accesses that a free-running clock would give it, so its
read data, which it holds between reads, are unchanged. A macro clock pin
loads its gate with 25 fF, so the layout grows the gate (section Clock
trees). The enable's setup is checked at the gate's own clock pin, which is
earlier than the macro pin by the gate's delay, and is timed in one cycle,
also from a collar select register. The macros take a sixth to a half of
the cycles (run r21), and their clock pins took 64.6 of the 79.3 mW of
Liberty power on the free-running clock.


Resets
======

Each domain has a reset synchronizer with asynchronous assertion and
synchronous release, bypassed by the pin in ``test_mode``. Every other
register that controls anything is reset synchronously from it. Data
registers that are always written before they are read have no reset. Each
reset is also synchronized into the other domain, where it clears only that
side's crossing logic.

The reset term of ``pix_tready`` and ``res_tvalid`` comes from a reset stage
beside each port's pins (``u_pixel_in.u_port_reset`` and
``u_result_out.u_port_reset``), and not from the synchronizer in the south
band, 185 um away. The stage is a register that ``rst_core_n`` clears
asynchronously and that the synchronizer output releases at the next
``clk_core`` edge. In ``test_mode`` the pin bypasses it, as it bypasses the
synchronizers. A port thus closes as the pin falls, and the release
crosses the die in a full cycle. The pin's rise releases the stage's
clear while the synchronizer output at its input is still low, so the
stage needs no timing against the pin. Like the synchronizers, the stages
are kept out of the scan chains.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 18 41 41

   * - Part
     - ``rst_core_n`` low, ``hresetn`` high
     - ``hresetn`` low, ``rst_core_n`` high
   * - Sequencer, datapath, result buffer
     - Return to idle. A stack in progress is lost.
     - Continue. A stack in progress runs to its end.
   * - BIST controller
     - Returns to idle. ``bist_done`` and ``bist_fail`` go low.
     - A run in progress continues.
   * - Macro contents
     - Undefined.
     - Kept.
   * - Stream ports
     - ``pix_tready`` and ``res_tvalid`` fall at once, with the pin.
     - Unaffected.
   * - Register file
     - Stays up. CORE_UP reads 0 and commands get ERROR until the core is
       out of reset and has sent status.
     - Returns to its reset values. ``ahb_hreadyout`` is high while
       ``hresetn`` is low.
   * - Crossings
     - Both sides cleared.
     - Both sides cleared. A command in flight is lost.

Minimum length. A reset pin must be held low for at least 8 ``clk_core``
cycles and 4 ``hclk`` cycles with both clocks running, whichever is longer,
which is 16 ns at the functional clocks and 80 ns in shift. The synchronizer
output falls with the pin. Because every clock-gate enable is ORed with the
reset, each gate passes the first rising edge that follows that fall by
more than its setup time, and that edge clears every reset register of the
domain. The crossing on the other clock is cleared in the same way by the
other domain's copy of the pin. The deepest chain thus needs two edges of
each clock (the first may come too soon after the fall), and the specified
length leaves a margin of four times that on ``clk_core`` and twice on
``hclk``. After release, a
domain leaves reset two edges later (the synchronizer), the stream ports
one edge after that, and the core is reported up on the bus once its
first status has crossed. No beat can be offered or taken in that one
cycle, because ``pix_tready`` rises only after a START and the result
buffer is empty after reset.


Modes
=====

.. list-table:: Modes and case analysis
   :header-rows: 1
   :widths: 12 14 14 14 14 32

   * - Mode
     - ``clk_core``
     - ``hclk``
     - ``test_mode``
     - ``scan_en``
     - BIST-active register
   * - func
     - 1.0 ns or 0.832 ns
     - 4.0 ns
     - 0
     - 0
     - 0
   * - bist
     - 1.0 ns or 0.832 ns
     - 4.0 ns
     - 0
     - 0
     - 1
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1
     - not set

The BIST-active signal is the register ``bist_active`` of the BIST
controller. The line buffer and color delay wrappers select their collars
from a registered local copy of it, so its case analysis is set on the
outputs of that register and of the eight copies.

The layout times the three modes at once, each from its own constraints
at SS and FF, so that setup is repaired on the func and bist paths as
sign-off times them and hold on every mode, shift included. A fourth mode,
settle, is the layout's own: ``test_mode`` and ``scan_en`` are 0 and
``bist_active`` is free, so that the paths that leave the BIST-active
registers are timed at speed (section BIST-active settling). Synthesis
reads one set of constraints with all three signals free, because it
treats case analysis as constant logic and would remove the scan bypasses.

In func and bist, ``rst_core_n`` has its bound and no hold check. Its fall
reaches ``pix_tready`` and ``res_tvalid`` asynchronously, as specified,
and its rise reaches the registers only through the synchronizer. The
shift mode, in which ``test_mode`` passes the pin itself to the registers,
keeps the hold checks.

BIST-active settling
--------------------

The BIST-active register and its local copies select the collars of all
16 macros, a mux on every macro input (about 3,300 loads). In the func and
bist modes they are constants, so their switching is timed in neither. The controller therefore
waits 4 cycles after BIST-active rises before the first March access, and
after the last access waits 4 cycles before it falls. While it switches,
both the functional and the March enables of every macro are 0, so no
access can be taken. The first March access reaches the macros 5 edges
after the register rises and 4 after its local copies. A functional access
can come sooner: a START that waited behind a run starts the stack in the
cycle after BIST-active falls, and its first writes reach the line and
color macros 3 edges after their local copies fall. The paths from the
register and its copies through the collars to the macro pins are
therefore multicycle paths of 3 cycles for setup (2 for hold). An
assertion in each macro wrapper checks that the macro's collar select is
stable for the 3 cycles up to every access, functional or March, and one in
the BIST controller checks that the register is stable for the 4 cycles
around every March access. The paths from the same registers to the enables of the
macro clock gates have one cycle. Sign-off times all of them only in
shift, at 10 ns, so the layout's settle mode times and repairs them at
the clock of the grade, and the closing record gives their worst slack.


Test
====

Scan
----

Every flop except the reset synchronizers' is a scan flop after the scan
stage. There are SCAN_CHAINS = 12 chains for now (the first synthesis fixes
the number), balanced and at most 1,000 flops each. The scan stage
stitches them by place, and the clock tree stage stitches them again by
clock leaf, so that consecutive flops share a leaf driver where they can,
in order of place within a leaf, and hold repair needs a buffer only where
a chain changes leaf. The hclk flops come first in the chain that holds
them, so that chain changes clock once, through its one lockup latch, and
every scan output leaves on ``clk_core``. No chain ends on a
synchronizer's first stage.
At the architecture's estimate of about 9,000 flops, twelve chains hold
about 750 flops each. The scan ports ``scan_in`` and ``scan_out`` exist in
the RTL (outputs tied to 0) and the scan stage rewires them.

Scan bypass
-----------

In ``test_mode`` every wrapper drives its read data from the macro's write
data input instead of the macro, so the logic behind each macro is
observable and controllable without a macro model. Read data, the bypass
mux, the bank select, the pair OR and the final OR of the state bank mux
reach a register in one cycle.

Memory BIST
-----------

One controller on ``clk_core`` drives a common bus to all 16 wrappers. A
run is started by a rising edge of the ``bist_start`` pin (synchronized by
two flops) or by the BIST_START bit, only while the core is idle. March C-
runs on every macro at once, one operation a cycle:

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

over addresses 0 to 255. A 128-word macro takes only the accesses whose
address bit 7 is 0. A write drives the data bit to every bit of the word
with every mask bit set. For a read, each wrapper compares its macro's read
data (not the bypass) with the expected bit and returns a registered
mismatch flag two cycles after the read. The controller keeps the first
failing address of each macro.

.. list-table:: BIST run length
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cycles
   * - Pin synchronizer, beyond the command path (pin start only)
     - 1
   * - Start seen to BIST-active high
     - 1
   * - Quiet cycles before the first access
     - 4
   * - March C-, 10 operations per address x 256 addresses
     - 2,560
   * - Quiet cycles after the last access, then BIST-active low and
       ``bist_done`` high
     - 4
   * - From the command's arrival at the core
     - 2,569
   * - From the first edge that samples the pin high
     - 2,570

The last read's mismatch flag (two cycles) is taken within the final 4
cycles. A run takes about 2,570 cycles against the specification's limit
of under 40,000. The bench measures it as ``bench_bist_cycles``.


Floorplan
=========

Outline
-------

The outline is a rectangle 1.5 times as tall as it is wide, with area
A = (standard cells + macros) / 0.52. The macros take 8 x 33.25 x 84 =
22,344 um\ :sup:`2` (state) and 8 x 8.36 x 33.6 = 2,247 um\ :sup:`2` (line
buffers and color delay), 24,591 um\ :sup:`2` in all. The width is
W = sqrt(A / 1.5) rounded to the placement site (0.054 um), and the height
is 1.5 sqrt(A / 1.5) rounded to a multiple of 2.16 um, which is a whole
number of rows (0.27 um) and of M4 tracks (0.048 um), so that the north
macros sit flush with the edge with their pins on tracks.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Architecture estimate
     - As built (run r18)
   * - Standard cells
     - 38,600 cells, 5,900 um\ :sup:`2`
     - 25,165 cells, 3,955 um\ :sup:`2`
   * - Macros
     - 24,591 um\ :sup:`2`
     - 24,591 um\ :sup:`2`
   * - Area A at 52%
     - 58,637 um\ :sup:`2`
     - 54,896 um\ :sup:`2`
   * - Width W
     - 197.7 um
     - 191.322 um
   * - Height H
     - 295.9 um
     - 287.280 um
   * - Die
     - 58,499 um\ :sup:`2`
     - 54,963 um\ :sup:`2`, utilization 51.9%
   * - Middle band
     - 104.0 um
     - 96.096 um

The built outline is that of the frozen RTL, from the floorplan stage of
the layout of commit cb4e32f. The first synthesis (run r01, 25,401 cells
and 3,959 um\ :sup:`2`) gave the same outline. Each 1,000 um\ :sup:`2` of
standard cells adds 1,923 um\ :sup:`2` of outline, about 3.2 um of width
and 4.9 um of height. At the requirement's 50,000 cells with the
estimate's mean cell of 0.153 um\ :sup:`2`, the outline would be about
203 x 305 um.

Release 1.1 keeps this outline, which the top is built around, although
its netlist (3,999.9 um\ :sup:`2` of standard cells with the macro clock
gates) would give 191.430 um by the rule. Its floorplan reads the outline,
and every pin, from release 1.0's pin order view
(``views/fvp_pins_1.0.csv``), at 52.0% utilization. Release 1.2 fills the
same outline to 52.84% (4,450.7 um\ :sup:`2` of cells), above the band of
52 +/- 0.5%, whose top leaves 4,264.4 um\ :sup:`2` for cells. Release 1.3
takes the pixel's color out of the fit lanes and the lanes to four register
stages with two result entries fewer (budget in run r30), and fills the
outline to 52.33% at the floorplan. The floorplan check judges the item on
the kept outline as on any other.

Regions
-------

All positions are in um from the lower-left corner. The rules in the second
column give every position from the outline. Vertical positions scale with
the height and are rounded down to the M4 pitch, and the columns of the
macro rows are fixed from x = 2. Channel A runs from x 35.25 to 55.25 and
channel B from x 121.75 to 141.75. The logic regions have no fence, so the
placer puts the logic by its connections, and their bounds below are those
of the free area between the macros.

.. list-table:: Regions
   :header-rows: 1
   :widths: 16 36 26 22

   * - Region
     - Rule
     - As built
     - Contents
   * - North row
     - Flush with the north edge.
     - y 203.280 to 287.280, x 2 to 175
     - S4, channel A, S5, S6, channel B, S7.
   * - South row
     - Lower edge at 24/297 of the height.
     - y 23.184 to 107.184, x 2 to 175
     - S0 to S3 below S4 to S7.
   * - South band
     - Below the south row.
     - y 0 to 23.184
     - Register file, crossings, BIST controller, reset synchronizers,
       south pins.
   * - Middle band
     - Between the two rows.
     - y 107.184 to 203.280
     - Front end, color delay, state update, back end.
   * - Front end
     - West of channel A. Line macros from 125/297 of the height.
     - x 0 to 35.25, line macros at y 120.864 to 188.064
     - Input register, sequencer, line buffers, sharpness.
   * - Color delay
     - 2 um below the north row, rounded down, centred between the channel
       mouths.
     - x 57.78 to 119.22, y 167.664 to 201.264
     - Four color macros in two facing pairs.
   * - State update
     - Between the mouths of channels A and B, below the color row.
     - x 55.25 to 121.75, y 107.184 to 167.664
     - Token pipeline, write registers, final OR of the bank mux.
   * - Keep-out
     - Centre at (0.40 W, 0.45 H).
     - centre (76.529, 129.276)
     - The chip's process and temperature monitor.
   * - Back end
     - East of channel B.
     - x 141.75 to 191.322, y 107.184 to 203.280
     - Fit lanes, result buffer, output register, east pins.

Macro placement
---------------

Every macro is placed by the floorplan and fixed. The placement below is
that of the closing layout (run r18), whose floorplan has not changed since
run r11. R0 and MY appear in the DEF as N and FN. The pins of every macro
lie on M4 along one side edge, the west edge in R0 and the east edge in MY.

.. list-table:: Macro placement (run r18)
   :header-rows: 1
   :widths: 14 40 14 32

   * - Macros
     - Lower-left corners (um)
     - Orientation
     - Pins face
   * - S4, S0
     - (2, 203.280), (2, 23.184)
     - MY
     - channel A, east edge
   * - S5, S1
     - (55.25, 203.280), (55.25, 23.184)
     - R0
     - channel A, west edge
   * - S6, S2
     - (88.5, 203.280), (88.5, 23.184)
     - MY
     - channel B, east edge
   * - S7, S3
     - (141.75, 203.280), (141.75, 23.184)
     - R0
     - channel B, west edge
   * - L0, L1
     - (2, 120.864), (24.36, 120.864)
     - MY, R0
     - their channel, x 10.36 to 24.36
   * - L2, L3
     - (2, 154.464), (24.36, 154.464)
     - MY, R0
     - the same channel
   * - C0, C1
     - (57.78, 167.664), (80.14, 167.664)
     - MY, R0
     - their channel, x 66.14 to 80.14
   * - C2, C3
     - (88.5, 167.664), (110.86, 167.664)
     - MY, R0
     - their channel, x 96.86 to 110.86

On a state macro the read data take the lowest 37 um of the 84 um edge,
the write data the next 37 um, and address and control the top 8 um. The
two macros of a pair face a 20 um channel that holds both collars, both
bypasses and the pair OR of the read data. In the north row the read data
lie at the channel mouth, next to the middle band. In the south row they
lie at the far end of the channel, up to 84 um from its mouth, and the
address and control pins lie at the mouth.

A channel carries 256 read bits (after the pair OR), the 256-bit write bus
that all eight state macros share, the address, two enables for each
macro, the BIST bus and two mismatch flags, about 550 signals. In 20 um
there are 555 vertical tracks on M3, 416 on M5 and 312 on M7, 1,283 in all,
so the channel uses about 43% of its vertical tracks. The buses of the
north row run down the channels into the state update region, and those of
the south row run up into it. As placed (run r18), the 256 read registers
of the state update (``old_state``) lie at x 104 to 135 and y 140 to 183,
centred at (121.1, 160.0), so the channel mouths are from about 55 um
(channel B, north row) to about 130 um (channel A, south row) away from
that centre, counted along x and y.

Keep-out
--------

The chip's process and temperature monitor is 20 x 20 um, with a halo of 2
um. Its centre is at 40% of the width and 45% of the height, rounded to the
database unit (1 nm), so the blocked square runs from (64.529, 117.276) to
(88.529, 141.276) in the layout (run r18). It holds a placement blockage
and routing obstructions on M1 to M4, all 24 x 24 um, and the rows that
cross it are cut at its edges. It lies in the state update region between
the mouths of channels A and B, so the read and write buses pass around it
on M1 to M4 or over it on M5 to M7. The M1 and M2 rails stop at its edge,
and the M5 to M9 straps cross it.

Pins
----

West and east pins are held to the middle band (y 107.184 to 203.280) and
south pins to the south edge, with none within 2 um of a corner. Within
these spans the pin placer puts each pin near its logic. Neighbouring pins
are 0.096 um (two M4 tracks) or a multiple of it apart on the west and east
edges, and 0.072 um (two M3 tracks) or a multiple of it on the south edge.
``pix_tdata`` and ``res_tdata`` are placed in bit order, bit 0 lowest, at
the least pitch. The table gives the pins of the closing layout (run r18),
which are those of the floorplan since run r11. From release 1.1 on the
floorplan places every pin where release 1.0's pin order view has it, and
the pin placer no longer runs.

.. list-table:: Pins as placed (run r18)
   :header-rows: 1
   :widths: 10 50 10 8 22

   * - Edge
     - Pins
     - Count
     - Layer
     - Span along the edge (um)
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
     - ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``,
       ``ahb_htrans[0]``, ``scan_in[5:0]``, ``scan_in[11:10]``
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
     - none (it abuts the DRAM controller)
     - 0
     -
     -

The supply pins are the M9 straps of the chip grid, 2 um wide over the
whole height: 23 for VDD at x 8.6 to 184.6 and 24 for VSS at x 5.0 to
189.0, each net every 8 um.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails on every row, vertical M5 and horizontal M6
straps over the core (0.12 and 0.288 um wide, each net every 5.4 um), M7
straps (0.544 um, every 10.8 um) that bridge to the chip grid, and the chip
grid on M8 and M9 (2 um, each net every 8 um, the widest and densest that
their rules allow), with the block's supply pins on M9. Over each macro, M5
straps every 2.7 um reach its M4 supply pins. Well taps are placed every
25 um, within the kit's 30 um. Signals route on M1 to M7 only.

The static analysis feeds each rail at points that stand for the chip's
bumps. The bumps of each rail lie on a 50 um grid, and the VSS grid is
offset from the VDD grid by half a pitch in x and in y. A bump is a 16 um
pad, taken as points every 4 um along each of its net's M9 straps under
it. On the built grid the VDD pads are centred at x 8.6, 58.6, 108.6 and
158.6 and y 25 to 275 (24 pads, 210 points), and the VSS pads at x 33.6,
83.6, 133.6 and 183.6 and y 50 to 250 (20 pads, 200 points).
``scripts/bump_sources.py`` writes these points from the routed DEF into
the sign-off configuration.

The specification's limit is 3% of 0.7 V, 21 mV on each rail, measured from
the M9 supply pins. The grid was sized before layout from the
architecture's power estimate: 3.0 mW for each 256x256 macro and 1.0 mW for
each 128x64 macro (32 mW in all, from the abstract SRAM models) and about
25 mW for the logic at the typical corner, so 57 mW over 0.059
mm\ :sup:`2`, about 1 W/mm\ :sup:`2` or 1.4 A/mm\ :sup:`2`. The budget
below is taken at 2 A/mm\ :sup:`2` from that estimate.

.. list-table:: IR budget for each rail (planning estimates at 2 A/mm\ :sup:`2`)
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Budget
     - Estimate
   * - M1 and M2 rails between M5 straps 5.4 um apart
     - 3 mV
     - 0.1 mV
   * - M5 straps between M6 straps, M6 straps between M7 straps
     - 4 mV
     - 1.0 mV
   * - M7 straps between M8 straps
     - 5 mV
     - 2.5 mV
   * - M8 and M9 grid to the supply points, and the via stacks
     - 7 mV
     - from the sign-off analysis
   * - Margin
     - 2 mV
     -

A strap or rail fed at both ends P apart, carrying i per unit length with
resistance r per unit length, drops i r P\ :sup:`2` / 8. For the M1 and M2
rails in parallel (r about 28 ohm/um) serving half-rows of 0.54 um at 2
A/mm\ :sup:`2` (i about 1.1 uA/um), 3 mV would allow P up to 28 um, and the
grid's 5.4 um gives 0.1 mV. The M6 straps (1.3 ohm/um, 11 uA/um) fed every
21.6 um drop 0.8 mV, and the M7 straps (0.74 ohm/um, 43 uA/um) fed every
25 um drop 2.5 mV. Each M7 to M8 crossing carries about 1.1 mA, so the via
arrays there hold several cuts.

The sign-off analysis takes the power of the sustained workload at the
typical corner in the func mode, with the simulated activity for the logic,
and charges each macro its Liberty power plus the specification's estimate
above. The activity comes from a simulation without cell delays, so glitch
power is not counted. Every figure but the standard cells' rests on the
SRAM models and is an estimate.

.. list-table:: Power and static drop at the typical corner (run r28)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - Standard cells (clock, sequential, combinational)
     - 11.7 mW (1.8, 4.5, 5.4)
     - 14.0 mW (2.1, 5.4, 6.4)
   * - Eight 128x64 macros (Liberty, and the estimate of 8 x 1.0 mW)
     - 21.8 mW (13.8 + 8.0), estimate
     - 24.3 mW (16.3 + 8.0), estimate
   * - Eight 256x256 macros (Liberty, and the estimate of 8 x 3.0 mW)
     - 29.1 mW (5.1 + 24.0), estimate
     - 29.9 mW (5.9 + 24.0), estimate
   * - Total
     - 62.5 mW, estimate, 1.1 W/mm\ :sup:`2` over the die
     - 68.2 mW, estimate, 1.2 W/mm\ :sup:`2` over the die
   * - Worst drop on VDD
     - 1.32% (9.2 mV), estimate, at (13.068, 146.34)
     - 1.55% (10.9 mV), estimate, at (13.068, 146.34)
   * - Worst drop on VSS
     - 1.50% (10.5 mV), estimate, at (12.609, 177.39)
     - 1.76% (12.3 mV), estimate, at (12.609, 177.39)

Release 1.1 drew 62.3 mW with a worst drop of 1.25% at 1.0 GHz (run r22).
Release 1.0, whose macros were clocked on every cycle, drew 111.3 mW with a
worst drop of 1.96% (run r18), because the macros' clock pins took 64.6 mW
of Liberty power (run r21).

In release 1.0 the total was about twice the architecture's estimate,
mostly because the macros' Liberty power (67.4 mW) came on top of the
specification's 32 mW, and the mean current density over the die, about
2.9 A/mm\ :sup:`2`, exceeded the 2 A/mm\ :sup:`2` of the budget. With each
macro clocked only in the cycles that access it, the macros' Liberty power
is 18.8 mW and the mean density about 1.6 A/mm\ :sup:`2`. A 128x64 macro
draws 2.4 to 3.0 mW and a 256x256 macro 3.6 mW on ten times the area, so
the densest current and the worst drop of each rail still lie at the
line-buffer macros. The first grid (1.6 um straps every 25 um on M8 and
M9, M7 every 21.6 um, one point for each bump) read 7.7% (run r09).

Vt mix
------

Synthesis maps to LVT and SLVT cells and uses no RVT. Registers and clock
gates are LVT. LVT is unrestricted, and SLVT cells are at most 28% of the
cells (the specification's limit). The paths expected to need SLVT are the
state read path, the fit lanes and the sharpness adders.


Budgets
=======

Timing
------

All budgets are at the slow corner for ``clk_core`` at 0.832 ns less 30 ps
of uncertainty, so 802 ps for a register to register path (970 ps at the
1.0 GHz grade). The port budgets outside the block are the neighbours'
wires and stay in ns at both grades, so the share inside shrinks by the
168 ps of the shorter period. Port budgets
count from the mean arrival of the port's clock at the block's registers,
so the insertion delay of the tree is not part of them, but a port
register's offset from that mean is. Figures that include a macro rest on
its typical-only model and are estimates.

.. list-table:: Timing budgets
   :header-rows: 1
   :widths: 24 52 24

   * - Path
     - Parts
     - Budget
   * - State read (estimate)
     - Macro clock to output 218 ps + 10% = 240, bypass mux, bank select
       and pair OR 60, up to 84 um in the channel (south row) and about 96
       um to the state update register (180 um of buffered wire, 180 ps),
       final OR and setup 60.
     - 540 of 802 ps
   * - State write (estimate)
     - Register 50, about 96 um to the channel and up to 84 um along it
       (180), fanout of the shared write bus to the eight macros and the
       collar mux 40, macro setup 50 ps + 10% = 55.
     - about 330 of 802 ps
   * - Fit lane stage
     - One restoring quotient bit (an 11-bit subtract and mux), one
       radix-4 divider step (three subtractions side by side and a
       select), four levels of carry-save adders, or one radix-4 digit
       multiple added to a sum of up to 30 bits; the last stage ends at the
       17 result entries through a buffer tree.
     - about 600 ps of logic
   * - ``pix_*`` inputs
     - 400 ps outside, then wire to a register beside the pin and its
       setup.
     - 402 ps (570 ps at 1.0 GHz)
   * - ``pix_tready``
     - Register, AND with the port's reset stage, wire to the pin, then
       400 ps outside.
     - 402 ps (570 ps at 1.0 GHz)
   * - ``res_*`` outputs
     - Output buffer entry, 2:1 multiplexer on its group's pointer copy,
       buffer and wire to the pin, then 550 ps outside.
     - 252 ps (420 ps at 1.0 GHz)
   * - ``res_tready``
     - 550 ps outside, then a buffer tree to the 31 pointer, count and
       credit registers of the output buffer and their setup.
     - 252 ps (420 ps at 1.0 GHz)
   * - ``ahb_*`` inputs
     - 1.8 ns outside, then address decode to the address-phase registers
       (``hclk``, 4.0 ns less 100 ps).
     - 2,100 ps
   * - ``ahb_*`` outputs
     - Register or read mux, wire, then 2.0 ns outside.
     - 1,900 ps
   * - ``hresetn`` to registers
     - 1.8 ns outside (release 1.4; 40% of the bus period before), the
       pin's buffer and a hold delay cell, then the address-phase
       registers and the two reset synchronizers. Into ``clk_core`` it is
       bounded by 1.8 ns plus one period.
     - 2,100 ps
   * - ``hresetn`` to ``ahb_hresp`` and ``ahb_hreadyout``
     - 1.8 ns outside, the pin's buffer and each output's reset gate with
       no delay cell, then 2.0 ns outside and 100 ps of uncertainty. The
       branch may be at most 100 ps late at SS (80 ps aimed) and must be at
       least its hold at FF plus 4 ps early.
     - 100 ps
   * - Test and BIST pins, ``rst_core_n``
     - 40% of the period outside on their clock.
     - 469 ps at 0.832 ns, 570 ps at 1.0 ns, 5,900 to 5,970 ps at 10 ns
   * - Credit loop
     - Reservation to result leaving, against the buffer depth.
     - T + 4 <= RESULT_DEPTH

The read path's 180 um of wire exceeds the 150 um that the architecture
allowed and still leaves 262 ps at 0.832 ns. As placed, the centre of the
read registers lies up to about 130 um from a channel mouth (section Macro
placement), more than the 96 um budgeted. The worst setup slack of a path
launched at a macro pin was +199 ps at SS at 1.0 ns (run r18), and is
+150.9 ps at 0.832 ns in release 1.2 (run r28), an estimate. The macro's hold
time of 50 ps (plus 10%) at every corner calls for hold repair on the short
paths from the collar to the macro, which the macro clock pins, no later
than the registers, keep small. With a minimum input delay of 0, the hold check
at an input register asks for a pin path longer than that register's offset
from the mean arrival plus its hold time, which the tree's skew bound of 40
ps keeps small.

Size
----

.. list-table:: Size (architecture estimate, checked at the first synthesis)
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Flops
   * - Input, sequencer, line buffer and color control, color registers
     - 2,000
     - 800
   * - Sharpness
     - 3,500
     - 800
   * - State update with bank mux
     - 5,000
     - 2,100
   * - 16 macro wrappers
     - 10,300
     - 300
   * - Fit lanes, 4 x 3,000
     - 12,000
     - 1,500
   * - Result buffer
     - 3,500
     - 2,800
   * - BIST controller
     - 800
     - 200
   * - Register file and crossings
     - 1,500
     - 500
   * - Total at synthesis
     - 38,600
     - 9,000
   * - First synthesis, FIT_LANES = 4
     - 25,401
     - 6,898

FIT_LANES is set after the first synthesis to come nearest 50,000 cells,
within 2 to 4. The first synthesis gave 25,401 standard cells with four
lanes, the most allowed, so FIT_LANES stays at 4 and the planned size is
25,401 cells and 6,898 flops. That is about half the requirement's estimate
of 50,000 cells: the fit lanes came out at about 1,300 cells each against
3,000, the wrappers at about 5,100 cells against 10,300, and synthesis gated
the result buffer's entries with clock gates instead of multiplexers. No
logic is added to reach the estimate. Scan, the clock tree and timing repair
bring the layout to about 34,000 cells.

RTL freeze
----------

The RTL is frozen at commit adac2e2. Its synthesis has 6,898 flops, as the
first synthesis, and sets the built outline of section Outline. A later
change of the RTL needs a reason from a report, a review or a failing test.
Release 1.1 changes the macro wrappers alone (commit 8dfae5e), for the
macro clock power that run r21 measured. Release 1.2 adds fit lane stages,
result entries and the two-entry output buffer for the 1.2 GHz grade (run
r25). Release 1.3 takes the pixel's color out of the fit lanes and the lane
to four register stages, with two result entries fewer, for the area that
run r30 measured.


Estimates
=========

These figures rest on the abstract, typical-only SRAM models and are
estimates: the macro clock-to-output and setup times in the state read and
write budgets, the macro powers (their Liberty power and the
specification's 3.0 and 1.0 mW), the total power and the static drop that
use them, and every timing slack of a path that starts or ends at a macro.
