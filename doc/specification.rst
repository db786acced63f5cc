==========================
Smiltene-EPS Specification
==========================

Smiltene-EPS smooths speckle in B-mode ultrasound images along the local edge direction. In the handheld
cardiac ultrasound SoC it sits between the scan converter, which sends it 8-bit log-compressed pixels at one
per clock, and the display compositor, which takes the smoothed image at a fixed delay and draws overlay
graphics on it. The chip has one smoother, so the block is built at its full size. It is a flat hard macro
on IHP SG13G2, clocked at 120 MHz, with about 23,600 cells at its first synthesis and four two-port SRAMs.
A 140 MHz grade of the same design, with the same outline and pins, is described in section Speed grade
140 MHz, and a derivative with two single-port SRAMs in a smaller outline in section Single-port derivative.

For each pixel the block measures how much the image varies along eight lines through it, picks the line
with the least variance and averages along that line. Speckle along an edge is smoothed while the edge itself
stays sharp. A term across the chosen line, scaled by a programmable gain, adds back contrast at the edge.

The ports, registers and the rules of the pixel streams are given in Smiltene-EPS Interface.


Data flow
=========

Pixels move through the block from west to east. The framer places each arriving pixel in its frame and
decides what each core cycle stands for (section Slots and borders). Four SRAMs hold the previous eight
lines, and in each slot they return the column of the arriving pixel. The row select gives each of the nine
window rows its pixel of that column, and the nine pixels are squared once and enter the east column of a 9x9
window register together with their squares. Eight directional units take nine taps each from the window and
form the variance along their line. A compare tree picks the direction with the smallest variance. A delay
line carries the sums of opposite window positions and the center, and the chosen direction selects its four
pair sums and its across pair from it for the output stage, which forms the output pixel.

Line buffers
------------

The line buffers are four RM_IHPSG13_2P_512x16_c2_bm_bist, addressed by column. Each SRAM holds two lines,
one in each byte, so the four give eight byte slots. Row k of a frame is written to slot k mod 8 and stays
there until row k + 8 takes its place. Slot s is the upper byte (bits 15:8) of SRAM s/2 for even s and the
lower byte (bits 7:0) for odd s. Section Power recovery gives the slots in a table, with examples.

For the slot of column c at edge n, port B of every SRAM reads column c at edge n, and the data is captured at
edge n + 1 in flops with no logic before them. Port A writes the new pixel into column c of its row's slot at
edge n + 2, in one byte of one SRAM. The new pixel is the arriving pixel, held in framer flops at E1 (new_pixel
for the row select and two copies in write_pixel for A_DIN). Both bytes of A_DIN carry it, the bit mask A_BM
enables the byte of the slot, and the three other SRAMs keep A_MEN and A_WEN low. A virtual slot writes nothing.

The row select then gives window row j either the new pixel or one of the eight slots, by a 4-bit source code
that the framer registers at E1 for each row (bit 3 selects the new pixel, bits 2:0 name the slot). Section
Slots and borders gives the rule. Row 8 of frame row k reads the slot that row k is about to write, and still
gets row k − 8, because the write of a column trails its read by two edges.

A read is enabled in every cycle in which a pixel or a virtual pixel can arrive (framer in LINE, GAP or IDLE,
in a virtual pixel slot, or waiting in FLUSH for a virtual row) and never in a border slot. The SRAMs are on the gated clock, so in IDLE with BUSY at 0
no read takes place. The only slot that can follow is pixel (0, 0) of a new frame, which uses no SRAM data.

In traffic that keeps the input rules, port A writes a column two edges after port B read it, when the reads have
moved on to a later column or, at the end of a row, paused for its four border slots. A read and a write
therefore never meet on one address. A start of frame at the edge right after the pixel slot of column 1 (in
mid-line, which breaks the rules) makes port B read and port A write column 1 at one edge. Only data that the
new frame never uses is involved. The read belongs to row 0 of the new frame, which takes no line from the
SRAMs, the write goes to the old row's slot, and no row of a frame reads lines from before its row 0. Virtual
slots write nothing, so a start of frame in mid-flush meets no write.

Both ports run on the gated core clock. Port B only reads and port A only writes. The pins are tied as
follows: A_DLY = B_DLY = 1, B_BM = 0xFFFF, A_REN = 0, B_WEN = 0, all BIST inputs 0 and
B_MEN = B_REN = read enable. A_MEN and A_WEN take the SRAM's own write enable, A_BM[15:8] and A_BM[7:0] the
masks of its two slots, and A_DIN the new pixel in both bytes. The SRAMs sit behind the wrapper eps_line_ram.

Release 1.4 and earlier kept the lines moving instead. Every slot wrote all four SRAMs with A_BM tied to 0xFFFF,
each word moved down by one line, so that line 8 dropped out and the new pixel became line 1, and RAM0's upper
write byte passed a 2:1 multiplexer that wrote line 1 again in a virtual slot. Section Power recovery gives the
reason for the change.


Filter
======

Window coordinates
------------------

A tap is named by its offset (dx, dy) from the center, with dx and dy from −4 to 4. Positive dx points right
(later columns) and positive dy points up (earlier rows), as seen on the display. Offset (dx, dy) of output
pixel (r, c) is input pixel (r − dy, c + dx), clamped to the frame as section Slots and borders describes.
In the window register, column p = dx + 4 and row j = dy + 4. Column p = 8 is the newest (east) column, row
j = 0 is the newest row (the arriving pixel) and row j = 8 the oldest, eight rows above it.

Directions and taps
-------------------

Direction d (0 to 7) lies at 22.5°·d counterclockwise from the line direction, so positive angles point right
and up. Tap k (k = −4 … 4) of direction d is k·v rounded to the nearest pixel, where
v = (cos 22.5°·d, sin 22.5°·d) is scaled so that its larger component is 1. No rounding tie occurs. The
across taps x_a and x_b of direction d are the taps k = +1 and k = −1 of direction (d + 4) mod 8. The table
gives the taps as (dx, dy). Together the taps use 57 window positions, and the across taps are among them.

.. list-table:: Taps of the eight directions
   :header-rows: 1
   :stub-columns: 1

   * - d
     - k = −4
     - −3
     - −2
     - −1
     - 0
     - +1
     - +2
     - +3
     - +4
     - x_a
     - x_b
   * - 0
     - (−4, 0)
     - (−3, 0)
     - (−2, 0)
     - (−1, 0)
     - (0, 0)
     - (1, 0)
     - (2, 0)
     - (3, 0)
     - (4, 0)
     - (0, 1)
     - (0, −1)
   * - 1
     - (−4, −2)
     - (−3, −1)
     - (−2, −1)
     - (−1, 0)
     - (0, 0)
     - (1, 0)
     - (2, 1)
     - (3, 1)
     - (4, 2)
     - (0, 1)
     - (0, −1)
   * - 2
     - (−4, −4)
     - (−3, −3)
     - (−2, −2)
     - (−1, −1)
     - (0, 0)
     - (1, 1)
     - (2, 2)
     - (3, 3)
     - (4, 4)
     - (−1, 1)
     - (1, −1)
   * - 3
     - (−2, −4)
     - (−1, −3)
     - (−1, −2)
     - (0, −1)
     - (0, 0)
     - (0, 1)
     - (1, 2)
     - (1, 3)
     - (2, 4)
     - (−1, 0)
     - (1, 0)
   * - 4
     - (0, −4)
     - (0, −3)
     - (0, −2)
     - (0, −1)
     - (0, 0)
     - (0, 1)
     - (0, 2)
     - (0, 3)
     - (0, 4)
     - (1, 0)
     - (−1, 0)
   * - 5
     - (2, −4)
     - (1, −3)
     - (1, −2)
     - (0, −1)
     - (0, 0)
     - (0, 1)
     - (−1, 2)
     - (−1, 3)
     - (−2, 4)
     - (1, 0)
     - (−1, 0)
   * - 6
     - (4, −4)
     - (3, −3)
     - (2, −2)
     - (1, −1)
     - (0, 0)
     - (−1, 1)
     - (−2, 2)
     - (−3, 3)
     - (−4, 4)
     - (1, 1)
     - (−1, −1)
   * - 7
     - (4, −2)
     - (3, −1)
     - (2, −1)
     - (1, 0)
     - (0, 0)
     - (−1, 0)
     - (−2, 1)
     - (−3, 1)
     - (−4, 2)
     - (0, 1)
     - (0, −1)

Variance and direction choice
-----------------------------

For each direction, S1 is the sum of its nine taps (12 bits), S2 the sum of their squares (20 bits), and

::

    V_d = 9·S2 − S1²

is the exact variance times 81, from 0 to 1,300,500, which fits 21 bits. The chosen direction is the one with
the smallest V_d, and a tie goes to the lower d. A flat window ties all eight directions and picks d = 0.

The compare tree works on 21 bits, which is exact for the following reason. By Lagrange's identity
9·S2 − S1² equals the sum of (x_i − x_j)² over the 36 pairs of taps, so V_d is never negative. As a
function of any one tap it is a convex quadratic, so its largest value over taps in 0 … 255 is taken with
every tap at 0 or 255. With m taps at 255 and 9 − m at 0 it is m·(9 − m)·255², largest at m = 4 or 5:
20 · 65,025 = 1,300,500, below 2²¹ = 2,097,152. An assertion in eps_direction_unit checks the full-width
result against this bound in every simulation.

Output pixel
------------

With x_k the taps of the chosen direction (k = −4 … 4), x_c = x_0 the center, x_a and x_b its across taps and
g the frame's GAIN (6 bits, unsigned, two integer and four fraction bits, so g = 16 is a gain of 1.0):

::

    N   = Σ w[k+4]·x_k + 16·g·(2·x_c − x_a − x_b)      w = 1, 8, 28, 56, 70, 56, 28, 8, 1
    out = clamp(floor((N + 128) / 256), 0, 255)

N is a signed integer from −514,080 to 579,360. It is rounded once, half up, and then clamped to 8 bits. The
weighted sum and the gain term are not rounded on their own. Some examples:

- A flat area of value 100 gives N = 25,600 and out = 100 at any gain.
- Line taps all 120, x_a = 100, x_b = 110 and g = 8 (0.5) give N = 30,720 + 3,840 = 34,560 and out = 135.
- N = 128 gives 1, N = −128 gives 0, and N = −129 gives −1, which is clamped to 0.

The gain of a frame is the value that the GAIN register holds at the edge that transfers the frame's start of
frame (Smiltene-EPS Interface, section Registers), and every output pixel of the frame uses it. A register write
or an AXI reset after the start of frame leaves the frame in progress unchanged. Section Pipeline gives the
copies that carry it. With BYPASS set, out = x_c instead (section Smoothing bypass).


Slots and borders
=================

Row k of a frame runs from 0 to R − 1 and column c from 0 to L − 1, where L and R are the copies of
LINE_LENGTH and FRAME_LINES taken at the frame's start. Each core cycle at the input register is one of the
following:

- a pixel slot, an accepted pixel at (k, c),
- a border slot, one of the four cycles right after the last pixel slot of a row, real or virtual, numbered
  c = L … L + 3,
- a virtual pixel slot, in rows R … R + 3 at c < L, which the block makes itself,
- an empty cycle, in which nothing moves.

Output pixel (r, c) comes from slot (r + 4, c + 4). So the slots of rows 0 to 3 and of columns 0 to 3 produce
no output, and the border slots and virtual rows produce the right and bottom edges of the image.

Borders replicate the edge pixel. Each tap (dx, dy) of output pixel (r, c) reads input pixel
(clamp(r − dy, 0, R − 1), clamp(c + dx, 0, L − 1)). The window does this with four column operations,
chosen at E1 and applied at E2:

.. list-table::
   :header-rows: 1

   * - Operation
     - Slot
     - Window
   * - HOLD
     - empty cycle
     - nothing shifts
   * - SHIFT
     - pixel or virtual pixel slot with c > 0
     - shifts one column west, the new column enters at p = 8
   * - LOAD
     - slot with c = 0
     - columns p = 4 to 8 take the new column, pixels and squares, and columns 0 to 3 shift as usual
   * - REPEAT
     - border slot
     - shifts one column west, and the east column enters again

The first output of a row comes from its slot c = 4, four shifts or repeats after the LOAD, and by then columns
0 to 3 hold the new column as well. The outputs are therefore those of loading all nine columns, and the four
west columns need no load input.

Rows are handled by the row select (section Line buffers). In a slot of row k, window row j takes row
max(k − j, 0) of the frame from its slot, and window row 0, like every window row in row 0 of the frame, takes
the new pixel. Rows before row 0 therefore repeat row 0. A virtual row takes at most row R − 1, so rows after
R − 1 repeat row R − 1, and its window row 0 takes slot (R − 1) mod 8. Release 1.4 and earlier had a vertical
multiplexer here instead, in which window row j took line min(j, min(k, 8)) of the moving lines.

Virtual rows
------------

The framer counts rows against R, so it knows the last row of a frame when it starts. Virtual rows R to R + 3
each have L virtual pixel slots and four border slots, and they follow one another at the frame's line period
P, the fewest cycles from the first pixel of one row to the first pixel of the next (Smiltene-EPS Interface,
section Pixel input). So they stand in for the four idle lines that the input leaves after a frame, and the
bottom four output lines keep the offset of the lines above them. Virtual row R starts P cycles after the first
pixel of row R − 1, or in the cycle after its fourth border slot if that comes later, and each further virtual
row starts P cycles after the one before. In between, the framer stays in FLUSH with empty cycles. At full rate
P is L + 4, and the four rows then follow back to back, each right after the border slots of the row before.
After the last border slot of row R + 3 the framer is idle, at edge e_(R−1) + 4 + 4·P at the latest, so the
next start of frame may come 5 + 4·P cycles after the last pixel of a frame. We take the shortest period rather
than the last one, so that a line that comes late, or a bubble, cannot stretch the flush beyond the idle lines
that the rest of the frame's timing promises. Virtual pixel slots read the SRAMs
but write nothing, since their window rows take row R − 1 and the rows above it through the row select.

A timer and a register of 16 bits time the rows. The row timer counts the cycles since the first slot of the current row,
real or virtual, and stops at 65,535. When a real row starts after row 0, the framer copies the timer plus one
(at most 65,535) into the period register if that is shorter than the register or the register is clear. A
start of frame clears the register, and a clear register lets a one-row frame run its virtual rows back to back
at L + 4. In FLUSH at column 0 the framer makes the virtual row's first slot
once the timer plus one reaches the period, and waits otherwise. The SRAMs are read in each of these waiting
cycles, as in GAP.

Framer
------

The framer acts in each core cycle according to its state before the cycle. Its states are IDLE (no frame
open), LINE (row k in progress, 1 to L − 1 pixels received), BORDER (one of the four border slots after a
real row), GAP (row k < R − 1 has ended with its border slots, and row k + 1 has not begun) and FLUSH (virtual
rows, their pixel and border slots, and the empty cycles before each virtual row). The border slots of the
virtual rows and the empty cycles before each belong to FLUSH, so a tuser there sets FLUSH_CUT and a pixel
without tuser sets UNFRAMED. A cycle without an accepted pixel is a bubble in LINE, waits in GAP and IDLE, and is
a slot in BORDER. In FLUSH it is a slot, or an empty cycle before a virtual row that is not yet due.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - State
     - Accepted pixel with tuser = 1
     - Accepted pixel with tuser = 0
     - Next state after the slot
   * - IDLE
     - new frame
     - dropped, UNFRAMED
     -
   * - LINE
     - new frame, SOF_IN_LINE
     - next column of row k
     - BORDER after column L − 1
   * - BORDER
     - new frame, LINE_GAP
     - dropped, LINE_GAP, and the border slot still happens
     - after the fourth, GAP if k < R − 1, else FLUSH
   * - GAP
     - new frame, FRAME_SHORT
     - column 0 of row k + 1
     - LINE, or BORDER if L = 1
   * - FLUSH
     - new frame, FLUSH_CUT
     - dropped, UNFRAMED
     - IDLE after the last border slot of row R + 3

A new frame takes the pixel as (0, 0), copies LINE_LENGTH, FRAME_LINES, GAIN and BYPASS in that cycle unless HOLD
keeps the copies of the frame before (section Frame settings hold), and goes to LINE (BORDER if L = 1, with L the
line length that the frame runs with). Whatever the old frame still had (the rest of its line, its border slots, its rows or its
flush) is abandoned. Its outputs already in the pipeline still leave, and outputs whose slots do not happen are
not produced. Framing follows LINE_LENGTH only. On each pixel that is taken into a frame, TLAST_ERR is set when
tlast is 1 on a column other than L − 1, or 0 on column L − 1. Dropped pixels are not checked. The flags are
STATUS bits (Smiltene-EPS Interface, section Registers), and that document gives their timing and the outcome of
each broken rule as seen at the ports.


Pipeline
========

Edges are counted from the edge n at which the input register takes the slot.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before the edge
     - Estimate, slow corner
   * - E0, n
     - input register, framer state and shadows, SRAM read address (presented before n)
     - pixel from the port, column counter
     -
   * - E1, n + 1
     - SRAM capture flops at the macro pins, framer markers, column operation, row source codes and SRAM
       write pins
     - SRAM access
     - 7.33 ns (next section)
   * - E2, n + 2
     - window east column
     - row select, nine squares, shift or load, wire across the channel
     - 6.0 ns, plus about 0.5 ns of wire
   * - E3, n + 3
     - directional sums, pair sums of the delay line
     - S1 (12 bits) and S2 (20 bits) over nine taps, in each unit, and the 28 pair sums (9 bits)
     - 5 ns
   * - E4, n + 4
     - variance
     - S1² and 9·S2 − S1² in one carry-save tree
     - 5 to 6 ns
   * - E5, n + 5
     - least variance of directions 0 to 3 and of 4 to 7, with their directions
     - two levels of compare and select
     - 5 ns
   * - E6, n + 6
     - four pair sums of the chosen direction, the center and 2·x_c − x_a − x_b
     - last compare, 4-to-1 selects of both candidates' pair sums and across pairs and a 2-to-1 select
       between them, one subtraction for the across term
     - 5.3 ns
   * - E7, n + 7
     - output register
     - weighted sum, gain term, final add, rounding and clamp
     - 6.2 ns

The estimates are totals of a stage at the slow corner, clock-to-output, setup, uncertainty and derate
included, from the kit's gate delays with short wires. The first synthesis (run record First synthesis, section
Stage delays) used 7.13 ns at E1 and 5.60 to 6.07 ns at E2 to E7 without wires, which keeps the split.
Release 1.5's synthesis uses 86% of the period at E1 and 60% to 72% at E2 to E7 before layout (section Power
recovery, subsection Synthesis).

The output register is transferred at E8, n + 8, so the latency is 8 cycles against the bound of 14, with six
cycles to spare. Every output flag (tvalid, tuser, tlast) travels as a marker beside its pixel, set at E1 and
carried to E7. The framer copies GAIN at each accepted start of frame and presents its copy at E1. The output
stage loads its own copy from it when the (0, 0) marker enters E2 and uses that copy for the whole frame. The
next frame's marker comes at least four rows of L + 4 slots after that frame's start, when every output of the
frame before has left, so one copy suffices.

The tail from a registered direction to the clamp is about 7.3 ns of logic, too long for one stage and too
short for two. With the last compare in a stage of its own, E6 would use about 2.95 ns and leave 65% of the
period unused, so the last compare shares E6 with the select. To keep E6 short, the pair sums of both candidates
are selected while the last compare settles, and the compare only picks one of the two. The center tap is the
same in every direction and needs no select.

The window register holds only the 77 positions that a tap uses or that shift into one, from the westmost
used column of each row to p = 8, and each keeps its pixel and its square. The output stage needs the taps only
as sums of opposite pairs, so the delay line adds the 56 used positions around the center in their 28 mirror
pairs at E3 and carries the 28 sums of 9 bits and the center pixel through E3, E4 and E5 (3 × 260 = 780 flops in
the RTL, 756 after synthesis) to the select at E6 (section Power recovery, subsection Pair-sum delay line). Each
stage moved ahead of the select would save 260 flops. Release 1.4 and earlier carried the 57 used pixels
(3 × 456 = 1,368 flops) and selected 11 taps of 8 bits at E6, where the pair sums and x_a + x_b were formed.

A center pixel bit feeds eight units, its shift multiplexer, the delay line and a scan input. After placement
no flop in the window, the delay line or the direction select may drive more than 16 sinks, and the kit's
Liberty allows a fanout of 8 on any net. The center pixel and its square therefore have three copies in the
RTL, and each candidate direction of E5 has five, placed from timing and kept by synthesis. After the first
placement no such flop drove more than 9 sinks (run record First layout, section Checks).


Timing budgets
==============

Budgets are at the slow corner (1.08 V, 125 °C) with 5% derate early and late, 250 ps setup uncertainty and
50 ps hold uncertainty. Flop figures are those of sg13g2_sdfrbp_1 in the kit's slow Liberty.

SRAM read
---------

The read from the B_CLK edge to the capture flops sets the period. The clock-to-DOUT arc of the slow Liberty
runs from 6.36 ns to 6.67 ns over its range of clock slew and load, and the rising output is the slower. At a
clock slew of 0.15 ns and 10 fF of load (a flop's D pin and a few tens of microns of wire) it is 6.43 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 8.333
   * - Clock to DOUT, rising
     - 6.43
   * - Derate, 5% of the access
     - 0.32
   * - Setup uncertainty
     - 0.25
   * - Setup of the capture flop, 0.08 ns data slew, 0.15 ns clock slew
     - 0.33
   * - Left for the DOUT wire and clock skew
     - 1.00

Each further 10 fF on DOUT costs about 0.02 ns, so a short wire is cheap. Logic before the capture flops or a
late SRAM clock would not fit. The capture flops therefore sit within a few tens of microns of the DOUT pins,
and the SRAM clock pins must not be clocked later than their capture flops.

The SRAM inputs have a small setup (negative for the address, up to about 0.5 ns for B_MEN at moderate slews)
and a hold of about 0.34 ns for the address at the fast corner. An SRAM clock that arrives early also helps
this hold.

Register stages
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 8.333
   * - Setup uncertainty
     - 0.25
   * - Clock to Q at 23 fF and 0.15 ns clock slew (0.45), derated
     - 0.48
   * - Setup at 0.2 ns data slew
     - 0.35
   * - Derate of the clock branches below their common point (estimate)
     - 0.05
   * - Left for logic and wire, derated
     - 7.20
   * - The same before derate
     - 6.86

No stage between the window register and the output register (E2 to E3 up to E6 to E7) may leave more
than 40% of the period unused. We measure this as the worst setup slack of each stage at the
slow corner, so each such slack lies between 0 and 3.333 ns, and each stage needs at least 3.87 ns of derated
logic and wire (3.69 ns before derate).

Stage E1 to E2 also carries the column from the capture flops, which line the SRAM pin edges, to the window at
the east mouth of the channel (section Floorplan). From the westmost DOUT bits this is about 0.8 mm of
buffered wire, estimated at 0.5 ns.

Ports
-----

Port budgets count from the mean clock arrival at the block's registers, so the insertion delay cancels and
each budget below is what the block has from its register clock pins to the pin, or back.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
   * - s_axis_*
     - core_clk, 8.333 ns
     - 3.3 ns input delay
     - 4.43 ns from the pin to the input register's setup
   * - m_axis_*
     - core_clk, 8.333 ns
     - 3.75 ns output delay
     - 4.33 ns for clock to Q and the wire to the pin
   * - s_axi_* inputs
     - axi_clk, 16.666 ns
     - 8.3 ns input delay
     - 7.77 ns
   * - s_axi_* outputs
     - axi_clk, 16.666 ns
     - 8.3 ns output delay
     - 8.12 ns
   * - scan_*
     - shift mode, 40 ns
     - 8.3 ns in and out
     - 31.1 ns in, 31.45 ns out

The input register sits at the west pins and the output register at the east pins, so the pixel ports keep
most of their budget. Minimum input and output delays are 0.

Every input, the clock ports included, is taken as driven by an sg13g2_buf_4, a buffer of middle strength
such as the neighbouring block's output would have. Every output drives 10 fF, which stands for the inputs of
the next block and a short wire to them. The kit's Liberty counts capacitance in pF, so the constraints write
this load as 0.01.


Throughput and latency
======================

The block takes one pixel per clock and gives one per clock. A frame at the input's minimum blanking, with
four idle cycles after each line and four idle lines after the frame, takes (L + 4)·(R + 4) cycles. For a
512x512 frame that is 516 × 516 = 266,256 cycles, so 120 MHz carries 450.7 frames per second, which covers the
multi-plane cardiac mode. The output stream has the same frame period. The workload run of the testbench
measures the rate, and the latency is measured in netlist simulation.

The latency is 8 core cycles from each slot to its output (section Pipeline), the same for all pixels. With
lines of one period P, the virtual rows included (section Virtual rows), this puts output pixel (r, c) 4·P + 4 + 8
cycles after input pixel (r, c). At full rate P is L + 4, which gives 2,076 cycles for 512-pixel lines. For example, with the start of frame at edge 0, output pixel (0, 0) leaves at edge
2,076 and the last output pixel (511, 511) at edge 266,263, seven cycles after the next frame's start at edge
266,256.


Size
====

Kernel length
-------------

The owner's sizing parameter is the kernel length, 9 to 11 taps. Only 9 taps meets the other requirements.
An 11-tap output needs the input pixel five lines below, which arrives one line (517 cycles at 512-pixel
lines) after the pixel from which the 14-cycle latency is counted, so no pipeline could meet the bound. Its
borders would also need five idle cycles after each line and five idle lines after each frame, where the input
guarantees four. TAPS therefore stays 9. It is held in the package eps_pkg that the RTL, the reference model
and the testbench share.

Cells
-----

The plan estimated 24,000 to 31,000 cells with about 4,600 flops, roughly two thirds of the cells in the
directional units. The first synthesis (run record First synthesis, section Cell count) counted 23,579 cells
with 4,101 flops, before scan replacement and layout repair. That is 24% below the plan's 31,000 and near its
lower end, so this count replaces the planned size. No logic was added or removed to reach it.

.. list-table:: Size, TAPS = 9
   :header-rows: 1

   * - Part
     - Plan (estimate)
     - First synthesis
     - Release 1.5 synthesis
   * - Window
     - 81 × 8 pixel bits and 77 × 16 square bits, 1,880 flops
     - 77 positions with pixel and square, and two center copies, 1,896 flops
     - 1,896 flops
   * - Delay line, 3 stages
     - 57 × 8 bits, 1,370 flops
     - 57 × 8 bits, 1,368 flops
     - 28 pair sums of 9 bits and the center, 756 flops
   * - Directional units, 8
     - 12,000 to 20,000 cells, 600 flops
     - 424 flops
     - 424 flops
   * - Squarers, compare tree, select, output stage
     - 3,000 cells
     - not counted by part
     - not counted by part
   * - Line buffer control, AXI4-Lite slave, resets
     - 1,500 cells
     - not counted by part
     - not counted by part, 64 framer flops more than release 1.4
   * - Total
     - 24,000 to 31,000 cells, about 4,600 flops
     - 23,579 cells, 4,101 flops
     - 23,494 cells, 3,559 flops

Release 1.5's RTL synthesizes to 23,494 cells and 3,559 flops, against 23,658 cells and 4,107 flops for release
1.4's RTL, which has 6 flops more than the first synthesis for BYPASS and HOLD (section Power recovery). The framer's
row timer and period register (section Virtual rows) add 32 flops, and the current RTL synthesizes to 23,730
cells with 3,591 flops at 120 MHz, 23,842 cells at 140 MHz and 24,431 cells with 3,700 flops in the derivative.
The sign-off limits plan the requirements' 31,000 cells, and sign-off's size check holds the synthesized netlist
to 1.5 times that, 46,500 cells, which every level meets.

The final layout (run record Closure) holds 27,551 placed standard cells. That is 11% below the 31,000 of the
plan, and it replaces the planned size. The kernel length sets the size, and 9 taps is the only length that the
latency rule allows (Smiltene-EPS Design Review, row 1), so nothing was added or removed to move the count.

.. list-table:: Placed cells of the final layout
   :header-rows: 1

   * - Kind
     - Cells
     - Area (µm²)
   * - Scan flops
     - 4,101
     - 260,506
   * - Logic
     - 16,784
     - 165,221
   * - Buffers and inverters from repair and the ECO
     - 4,905
     - 32,891
   * - Clock tree buffers, clock gates and the lockup latch
     - 629
     - 10,930
   * - Tie cells
     - 1,132
     - 8,216
   * - Placed standard cells
     - 27,551
     - 477,764
   * - SRAMs, counted apart
     - 4
     - 353,926
   * - Fill cells and antenna diodes, counted apart
     - 193,572 and 4
     - 690,579

The kit has no tap cells, so none are placed. The 3,813 registers without a reset, most of them in the window and
the delay line, have their clear pins tied high. The floorplan gives every tied pin a tie cell of its own (4,397
cells, 31,900 µm²), which is what the outline was sized with. Placement then lets neighbouring pins share one
tie cell up to the library's fanout limit of 8, which leaves 1,132 tie cells (692 tie-high and the 440 tie-low
cells of the SRAMs' unused pins, 8,216 µm²). Sharing is the better design here, because a tie cell holds a
constant and its wire to eight clear pins nearby costs no timing, and the 3,265 cells saved leave room for the
repair buffers.

The table is release 1.0's layout. At release 1.1 the 120 MHz grade held 27,332 placed cells and the 140 MHz
grade 27,423, by sign-off's count with the antenna diodes (run record Speed grade 140 MHz, section Figures).
The clock tree's SRAM buffers and the balance of the axi_clk chain moved the count, and the logic was the same.
From release 1.5 the grades are built from the RTL of section Power recovery. The 120 MHz grade's layout holds
28,122 placed cells, 9% below the 31,000 of the plan, and the derivative's 28,680 (run record Single-port
derivative, section Sign-off).

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Registers
   * - core_clk
     - core_clk
     - 8.333 ns
     - framer, line buffers, datapath, STATUS flags, clear toggle copy
   * - axi_clk
     - axi_clk
     - 16.666 ns
     - AXI4-Lite slave, LINE_LENGTH, FRAME_LINES, GAIN, CONTROL, clear toggle and mask

axi_clk is divided from core_clk outside the block, and its rising edges meet every other rising edge of
core_clk at the pins. The constraints create both clocks on their ports in phase and time them together, so a
transfer between them is an ordinary synchronous path of one core period in either direction, with no
synchronizer. These paths are few and short:

- from axi_clk to core_clk, LINE_LENGTH, FRAME_LINES, GAIN and BYPASS, which the framer copies at an accepted
  start of frame, HOLD, which decides whether it copies them, and the clear toggle and clear mask, which the core
  samples in each cycle,
- from core_clk to axi_clk, the STATUS flags, BUSY and the core's internal reset, which the slave samples at a
  STATUS access.

A STATUS write stores the written flags in the clear mask and inverts the clear toggle on axi_clk. The core
keeps a copy of the toggle, updated in each core cycle, and in the one core cycle in which copy and toggle
differ it clears the flags of the mask. A write therefore clears once in either phase of the 2:1 relation, and
a flag set in that same cycle stays set. An AXI reset zeroes the toggle and the mask at one edge, so the
difference that it causes clears nothing. After a core reset the copy may also differ for one cycle, which is
harmless because the flags are then zero and a set wins.

Resets
------

Each domain has one active-low reset port (core_rst_n, axi_rst_n), asynchronous at the pin. A two-flop
synchronizer in the domain (wrapper eps_reset_sync) samples the port, and its flops have no asynchronous clear,
so the internal reset both asserts and releases on a clock edge. The internal reset drives the asynchronous clear
of every control flop of its domain and of every flop that the other domain reads. A reset of one domain alone
therefore leaves the other domain's flops alone, and the flops that the other domain samples change only on clock
edges. The flops that reset to 1 (LINE_LENGTH bit 9, FRAME_LINES bit 9 and GAIN bit 4) are held inverted in flops
with a clear, because the kit's Liberty bars its only flop with a set pin.

The data flops of the datapath (the window, the delay line, the sums, the variances, the compare and select
registers and the output stage's gain and BYPASS copies, about 3,200 flops) have no reset. No output depends on them before
valid data has passed, because the markers, the SRAM capture flops and the output register are reset, and
m_axis_tdata is 0 while m_axis_tvalid is 0.

While the core alone is in reset, a STATUS access is answered SLVERR, because the slave reads the core's internal
reset directly. The timing of assertion and release, the minimum lengths and what each reset does at the ports
are given in Smiltene-EPS Interface, section Resets.

In scan mode (scan_mode = 1) the synchronizers are bypassed inside the wrapper, so the internal resets come
straight from the ports. What that gives at the ports, as a test mode that is not timed, is given in
Smiltene-EPS Interface, section Resets in scan mode.

Clock gates
-----------

The clock gates are sg13g2_slgcp_1 behind the wrapper eps_clock_gate, with scan_en on the test enable (SCE).

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enabled
   * - core
     - the SRAMs, the capture flops and the datapath after them
     - while BUSY is 1 or the core reset is asserted
   * - LINE_LENGTH, FRAME_LINES, GAIN
     - one register each on axi_clk
     - by an accepted write with a legal field to that register, or while the AXI reset is asserted

BUSY is 1 while a frame is open, a slot is at E0 or E1, or an output pixel is in E2 to E7. The framer, with the
E1 markers, the column operation, the row source codes and the SRAM write address, enables, masks and data, runs
on the ungated clock. Only the capture flops and everything after them are on the gated clock.

Each gate is also open while its domain's internal reset is asserted. A gated register then takes its reset
value even in a simulation that starts in reset, where an asynchronous clear acts only at a clock edge.

SRAM clock branch
-----------------

The SRAMs' clock pins (A_CLK and B_CLK; the BIST clocks are tied low) are on the core gate's clock, as their
capture flops are, but they must be clocked ahead of those flops: at or before them at 120 MHz (section SRAM
read) and at least 0.4 ns before them at 140 MHz (section SRAM read and clock lead). The tree builder balances
every sink that it is given, so the SRAM pins are taken off the gate's net before the tree is built, and after
it they get a branch of their own:

- a tap buffer (sg13g2_buf_16) on one net of the register tree, beside that net's driver, which drives the
  branch net;
- on the branch net, one buffer (sg13g2_buf_16) by each SRAM's clock pins, 25 µm beyond the SRAM's pin edge in
  the channel, which drives that SRAM's two pins on a net of their own, so that the pins see a sharp edge;
- delay cells in front of an SRAM's buffer, by its pins, where the branch would lead by more than the window
  allows.

The tree's levels are counted from the gate's own net (level 0). The branch goes on the latest level whose
branch puts every SRAM within the lead window, measured from the SRAM's earliest capture flop at the slow corner
on the placement's wire estimate: 0.15 to 0.6 ns at 120 MHz, where the read binds setup and the lead adds to
its slack, and 0.5 to 1.2 ns at 140 MHz, whose near end leaves 0.1 ns for the routed tree to differ from the
estimate. Where the branch then leads by more than the far end, delay cells go in front of an SRAM's buffer, each
the one that brings the lead nearest to the window's middle. Where even the gate's own net is too late, a root
stage goes in: a buffer between the gate and its tree, at the gate, which clocks every gated register later by
its delay while the gate's net keeps its time, and a buffer of the size that keeps the two groups' mean arrivals
apart as before in front of the registers of the free core_clk. The tap's own load slows the net that it hangs
on; where that moves the gated registers' mean arrival against the free core_clk registers' by more than
0.03 ns, as on the gate's own net, the free registers get such a buffer too. The axi_clk tree is balanced to the
later insertion like any other, and the port budgets count from the registers' mean clock arrival, so no budget
moves. The clock tree script finds the SRAMs, their capture flops and the tree's levels by query, prints each
level that it tried with the leads that its branch gave, and stops with an error where no level within the root
stages allowed (two, and three at 140 MHz) reaches the window.

The tree builder is given buffers only. Left to its own choice it took inverters for most of the tree of some
netlists, and a net below an odd number of inverters carries the clock inverted, which the branch cannot take.

The branch was designed for the flow from the RTL of release 1.4 (run record Flow from RTL), where the search for
a tree net with room in the window, which release 1.1's layouts used, found none. Release 1.4 and earlier were
ECOs on release 1.1's base and kept that release's SRAM clock buffers. From release 1.5 every level is built from
the RTL with this branch. On release 1.5's routed layouts the SRAM clock pins lead their capture flops by 0.252 to
0.340 ns at 120 MHz and 0.581 to 0.646 ns at 140 MHz at the slow corner, inside the clock report's bounds of 0 to
1.2 ns and 0.4 to 1.2 ns (run record Power recovery, section Timing, clocks and floorplan).

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - core_clk 8.333 ns, axi_clk 16.666 ns
     - scan_mode = 0, scan_en = 0
   * - shift
     - both 40 ns (25 MHz), in phase
     - scan_mode = 1, scan_en = 1

All functional flops are scan flops, in eight chains from scan_in[7:0] to scan_out[7:0], and the spare flops
are on no chain (section Spare cells). A chain that passes from
axi_clk flops to core_clk flops gets a lockup latch, and no chain ends on the first stage of a synchronizer.
The scan ports stand in the RTL with scan_out tied low, and the chains are stitched in the layout.


Floorplan
=========

The die is about twice as wide as tall. The four SRAMs form a 2x2 group at the west end. The north pair is
placed R0 against the north core edge and the south pair MX against the south edge, so the pins of all four
face a horizontal channel between them. The pixel input enters the west edge at the height of this channel.
The SRAM capture flops and write registers line the two pin edges, and the window sits at the east mouth of
the channel. The directional units fill the middle of the die, fed from the window on the west. The compare
tree, the tap select and the output stage lie east of them, next to the output pins on the east edge. The delay
line runs beside the units from the window to the select. The AXI4-Lite slave sits at the south edge east of
the SRAMs, where its pins, the clocks and the scan ports arrive.

Outline
-------

The core holds the standard-cell area of the synthesized netlist, with each flop at the area of its scan twin
and a tie cell for each tied pin, plus the four SRAMs (4 × 88,481.6 µm² = 353,926 µm², each 402.61 × 219.77 µm),
at a starting utilization of 53% that counts the SRAMs. The die is twice as wide as tall, with a margin of 21
sites in x and 3 rows in y, and the core is whole rows (3.78 µm) and sites (0.48 µm). The plan's estimate of
4,600 scan flops and about 230,000 µm² of logic gave a core of about 1.65 mm².

From the first synthesis netlist this gives 829,031 µm², which needs a core of 1,564,216 µm² (run record First
layout, section Outline). The outline below was derived from the RTL freeze netlist and is frozen (section RTL freeze).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1805.28 × 899.64 µm, width 2.007 × height
   * - Core
     - (10.08, 11.34) to (1795.20, 888.30) µm, 232 rows of 3719 sites
   * - Margin
     - 10.08 µm in x, 11.34 µm in y

SRAMs
-----

The four SRAMs keep the places of release 1.4, in which each SRAM wrote into the next and the four went round
the group in the order of the line shift. From release 1.5 no SRAM writes another, and the places stay so that
the floorplan, the grid and the channel stay as released.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Slots
     - Orientation
     - Lower left (µm)
     - Place
   * - gen_ram[0]
     - 0, 1
     - R0
     - (10.08, 668.53)
     - north-west
   * - gen_ram[1]
     - 2, 3
     - R0
     - (422.88, 668.53)
     - north-east
   * - gen_ram[2]
     - 4, 5
     - MX
     - (422.88, 11.34)
     - south-east
   * - gen_ram[3]
     - 6, 7
     - MX
     - (10.08, 11.34)
     - south-west

All signal pins of the SRAMs are on the channel between the pairs, which is 437.4 µm tall (y 231.11 to 668.53).
The SRAMs block Metal1 to Metal4. Rows stop 20 µm short of their pin edges, so that the pins can be reached,
and 5 µm beside them, and hard blockages cover the same halos. The channel mouths get soft blockages if the
placer fills them, which the first layout did not need. Signals route on Metal1 to Metal5.

core_clk enters on the south edge and is taken up a trunk to the middle of the die. The SRAM clock pins hang
on the register tree at or before the arrival of their capture flops (section SRAM clock branch). The small axi_clk tree is balanced to
the insertion delay of core_clk: a chain of buffers at its root, by the port, built on the placement's estimate
after the tree, and balanced again after the stage's timing repair and on the routed layout's extracted
parasitics, each time taking one buffer out or adding one where both corners' offsets lie on the same side,
then sizing each cell, until the larger of the two offsets is smallest.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Place (µm)
   * - West
     - s_axis_tvalid, s_axis_tdata[7:0], s_axis_tuser, s_axis_tlast
     - 11
     - y 430.5 to 438.9, at the height of the channel
   * - East
     - m_axis_tvalid, m_axis_tdata[7:0], m_axis_tuser, m_axis_tlast
     - 11
     - y 430.5 to 438.9
   * - South
     - AXI4-Lite (98), core_clk, axi_clk, core_rst_n, axi_rst_n (4), scan_mode, scan_en, scan_in[7:0],
       scan_out[7:0] (18)
     - 120
     - core_clk at the middle (x 901.92), then axi_clk, the resets, scan_mode and scan_en, the AXI4-Lite pins
       at x 975 to 1068 and the scan pins at x 1297 to 1758
   * - North
     - none
     - 0
     -

That is 142 signal pins. The south pins lie east of the SRAM group, which ends at x 825.5 and leaves about
970 µm of edge for 120 pins. VDD and VSS are the TopMetal1 straps of the grid.

Power grid
----------

The grid uses Metal5 and TopMetal1, and TopMetal2 is left to the chip, so the block draws nothing on it.

- Metal1 followpins run horizontally along the rows.
- TopMetal1 straps run vertically across the whole core, over the SRAMs too, in VDD and VSS pairs, 2.2 µm
  wide at a pitch of 75.6 µm (20 rows). They are the block's supply pins.
- Metal5 runs horizontally like the followpins, so the two never cross. The followpins join the TopMetal1
  straps through via stacks where they cross them.
- Over each SRAM, horizontal Metal5 straps cross its Metal4 supply pins and join the TopMetal1 straps above.
  One VDD strap lies inside the VDD! band, which reaches 47 µm from the pin edge, and further VDD and VSS
  straps lie over VDDARRAY! and VSS!, which cover the array. VDD! and VDDARRAY! both join VDD.

The IR limit is a static drop of 3% of the supply on each rail (36 mV at the nominal 1.2 V). The drop of the
chip's grid down to the block's pins and the block's own drop add, so we share the 3% out: the block keeps
within 1% (12 mV) from its TopMetal1 pins, and the chip's grid above it gets the other 2%. The sign-off run
at RTL freeze (RTL freeze sign-off, section Figures) measured 71.2 mW on the workload, 20.5 mW of it in the
SRAMs, and a drop of 0.99 mV (0.08%) on the worse rail, with every TopMetal1 pin shape taken as an ideal
source. A followpin between two straps 75.6 µm apart drops well under 1 mV, so the strap pitch is set by the
routing taken by the via stacks and by the chip's access to the pins, not by the drop.


Speed grade 140 MHz
===================

The block also comes in a 140 MHz grade, signed off as smiltene_eps_140, for products that need 525 frames
per second at 512x512. It is the same RTL, function and latency (8 cycles), with the same outline, pins and
supply pins, so the chip can take either grade's abstract. Only the clocks change. The corners, derates and
uncertainties are those of section Timing budgets, and the shift mode keeps its 40 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - 120 MHz grade
     - 140 MHz grade
   * - core_clk, func
     - 8.333 ns
     - 7.142 ns
   * - axi_clk, func (core_clk divided by 2, in phase)
     - 16.666 ns
     - 14.284 ns
   * - Frames per second at 512x512 (266,256 cycles)
     - 450.7
     - 525.9
   * - Latency
     - 8 cycles
     - 8 cycles, 57.1 ns

Port budgets
------------

The chip's neighbours keep their delays in ns, so the outside budgets stay as they are and the block's
share of each cycle shrinks. Counted as in section Ports, from the mean clock arrival at the registers with
the 0.25 ns uncertainty and the flop's 0.35 ns setup taken off, the block keeps the following.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside at 120 MHz
     - Inside at 140 MHz
   * - s_axis_*
     - 3.3 ns input delay
     - 4.43 ns
     - 3.24 ns
   * - m_axis_*
     - 3.75 ns output delay
     - 4.33 ns
     - 3.14 ns
   * - s_axi_* inputs
     - 8.3 ns input delay
     - 7.77 ns
     - 5.38 ns
   * - s_axi_* outputs
     - 8.3 ns output delay
     - 8.12 ns
     - 5.73 ns

A pixel path loses 1.19 ns and an AXI path 2.38 ns against the 120 MHz grade. Every such path had more than
1.05 ns of slack at 120 MHz, and the input and output registers sit at their pins, so the port paths keep
slack, but the first timing run of the grade must read them as well as the logic stages.

SRAM read and clock lead
------------------------

At 7.142 ns the read does not fit behind an SRAM clock that arrives with its capture flops.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 7.142
   * - Clock to DOUT, rising
     - 6.43
   * - Derate, 5% of the access
     - 0.32
   * - Setup uncertainty
     - 0.25
   * - Setup of the capture flop
     - 0.33
   * - Left for the DOUT wire and clock skew, without a lead
     - −0.19

The SRAM clock pins are therefore clocked ahead of their capture flops by at least 0.4 ns at the slow corner,
which leaves about 0.2 ns for the DOUT wire and the skew among the capture flops. The flow from the RTL gives
the SRAM clock pins a branch of their own (section SRAM clock branch) and asks for a lead of 0.5 ns, so that the
routed tree may come out 0.1 ns off its estimate, and accepts at most 1.2 ns; the 120 MHz grade asks for 0.15
to 0.6 ns. In release 1.4 and earlier, built on release 1.1's base, each SRAM had a clock buffer of its own beside
the driver of a net high in the tree, picked by the lead measured with the buffer and its wire in place, within
the same windows. From release 1.5 the layouts are built from the RTL with the branch.

The lead moves three other budgets:

- The SRAM inputs (address, data, enables) are captured by the early clock, so their setup loses the lead.
  They had about 5 ns of slack at 120 MHz and keep about 2 ns at 140 MHz with the largest lead allowed.
- Hold at the SRAM inputs gains the lead, scaled to the fast corner (about 0.25 ns for 0.6 ns at the slow
  corner), so the hold repair that the 120 MHz grade needed at those pins shrinks.
- The capture flops see DOUT earlier by the same amount, but the fast corner's clock to DOUT is over 2 ns, so
  their hold keeps ample slack.

Register stages and transfers
-----------------------------

Counted as in section Register stages, a stage has 6.01 ns of derated logic and wire at 7.142 ns. The worst
stages used up to 7.25 ns of 8.333 ns at 120 MHz after placement, so synthesis for the 7.142 ns clock, the
tree and placement must take 0.15 to 0.2 ns off them. A stage between the window register and the output
register may still leave at most 40% of the period unused, that is 2.857 ns. The copies of the center taps
and of the direction keep their fanout of 8, and no window, delay-line or direction-select flop may drive more
than 16 sinks.

Transfers between core_clk and axi_clk are timed over one core_clk period, so their setup loses 1.19 ns. At
120 MHz they had 4.9 ns (core_clk to axi_clk) and 5.8 ns (axi_clk to core_clk) of setup slack, so they keep
over 3.5 ns. Their hold does not depend on the period, and the axi_clk tree is balanced to core_clk's mean
insertion as in the 120 MHz grade, within the 50 ps hold uncertainty at both corners.

Power rises with the clock, by about 17% at the same activity. The requirements set no budget for it, and the
sign-off run records it. From release 1.5 the chip's power budget sets a goal in both grades (section Power
recovery).


Smoothing bypass
================

CONTROL (offset 0x10, Smiltene-EPS Interface, section Registers) holds one bit, BYPASS, reset 0. With BYPASS
set, a frame passes through unchanged: the output image is the input image, every pixel equal, with the same
latency of 8 cycles and the same m_axis_tvalid, tuser and tlast as a smoothed frame. The display path uses it
to switch the smoother off without moving its overlay, which the compositor places at a fixed offset from the
input. GAIN 0 does not do this, since it still smooths along the chosen direction. Line and frame handling,
the borders, BUSY, the STATUS flags and the outcome of every broken input rule are the same in both settings.

Copies
------

BYPASS is copied exactly where and when GAIN is, so that a frame is smoothed or passed through as a whole and
GAIN and BYPASS written in one burst apply from the same frame:

.. list-table::
   :header-rows: 1

   * - Copy
     - Clock
     - Loaded
     - Reset
   * - CONTROL (u_axi_regs.bypass)
     - axi_clk, free-running
     - by an accepted write to 0x10 with wstrb[0] = 1, from wdata[0]
     - 0, by the AXI reset
   * - framer shadow (u_framer.bypass_shadow)
     - core_clk, free-running
     - at the core edge that accepts a start of frame, beside the GAIN shadow
     - 0, by the core reset
   * - E1 marker (u_framer.marker_bypass)
     - core_clk, free-running
     - at every core edge, from the shadow, beside marker_gain
     - 0, by the core reset
   * - output stage copy (u_datapath.u_output_stage.bypass)
     - gated core clock
     - as the frame's start-of-frame marker enters the datapath (marker_sof at E1), beside the gain copy
     - none, as the gain copy

The output stage loads its copy when the frame's start-of-frame marker enters at E1. The next frame's marker
enters at least four rows after that frame's first pixel, by which time every output of the frame before has
left (section Pipeline), so one copy serves, as for the gain. A write in mid-frame applies from the next frame,
and a frame whose start of frame is transferred at the write's handshake edge still takes the old value, since
CONTROL changes only after that edge. An AXI reset alone returns CONTROL to 0 and leaves the frame in progress
as it was. A core reset clears the shadow and the marker, so the next frame copies CONTROL afresh.

Output in bypass
----------------

With the frame's copy set, the output register takes x_c, the center pixel that the output stage already
receives for the weighted sum (E6, section Pipeline), in place of the clamped result:

::

    out = x_c                                 BYPASS copy = 1
    out = clamp(floor((N + 128) / 256), 0, 255)   BYPASS copy = 0

x_c is the pixel at the slot's own position, which lies inside the frame at every border, so the output is the
input pixel for pixel. m_axis_tdata stays 0 while m_axis_tvalid is 0. In the layouts of releases 1.2 to 1.4 the
selection was eight 2:1 multiplexers between the clamp and the output register, selected by the copy AND the E6
valid marker, so that a pixel slot took x_c and every other cycle kept the released stage's 0. The AND gate, not
the copy, drove the eight selects, and the copy drove only that gate and its own hold multiplexer, so no net of
the change had more than the kit's 8 loads. From release 1.5 synthesis builds the selection from the RTL. In the
RTL x_c reaches the selection through kept kit buffers (section Layout change of release 1.2).

Hold multiplexer, not a clock gate
----------------------------------

LINE_LENGTH, FRAME_LINES and GAIN each have a clock gate of their own (section Clock gates). CONTROL does not: it is a single flop on the free-running axi_clk with a hold multiplexer. A clock gate would
add a cell and a branch to the clock tree of a layout that the change otherwise keeps as released (section
Layout change of release 1.2), and for one flop it saves no power, since the multiplexer costs less than the
gate. The framer shadow and the output stage copy also take hold multiplexers, as the GAIN shadow and gain copy
do. The clock tree thus gains four sinks and no cells.

Layout change of release 1.2
----------------------------

Release 1.2's layouts are functional ECOs on release 1.1's, one for each grade, so that everything but the
change stays as signed off. The flow from the RTL (LAYOUT=rtl) stays runnable for a later full release.

Start. make eco-start takes release 1.1's commit (12ce85c) out of the repository into build/start/src and runs
its own make there, which rebuilds that grade's layout from release 1.1's RTL and scripts. eco-start-check holds
the final DEF to the digest committed in flow/release_1_1.sha256, and fails on any other (eco-start-check-bad
moves one component and sees it fail). The rebuild is byte for byte: the DEF of each grade came out equal to
the one that release 1.1's sign-off record run had built.

Reference. The new RTL is synthesized for each grade at its own clock, and that netlist is what sign-off's
equivalence check compares the final netlist with. Synthesis builds its operators as release 1.1's synthesis
did, from the choices of a run of release 1.1's own synthesis script on its own sources, whose netlist is held
to the released one's digest. The bypass pixel reaches the output stage's selection through eight kit buffers
that synthesis keeps: read straight from the centre register, which also feeds the weighted sum, it made
synthesis build that sum anew, and the equivalence of the released output stage with the new one could not be
decided.

Patch. scripts/eco_patch.py simulates the routed netlist of the start and the new synthesis on the same random
values of ports, register outputs and SRAM outputs, with scan_en low, and gives every net a signature. A
register whose next state differs is changed, and one that only the new netlist has is new. For each, the new
cone is taken back only to the first nets whose function the layout already has, and only the cells in between
are copied; a net whose every copy in the layout is at the kit's fanout limit of 8 is reached by an inverter
from a complemented copy, or else a buffer takes over the nearest load of one copy and drives both. The output
register keeps its released cone: eight 2:1 multiplexers go between its present D nets and its D pins, with the
centre pixel on the other input, selected by an AND of the output stage's BYPASS copy and the E6 valid marker.
The released cells that then drive nothing are swept. The patch comes out as 4 new registers (CONTROL, the
framer shadow, the E1 marker and the output stage copy) and 3 changed ones (s_axi_rdata[0], s_axi_rresp[1] and
s_axi_bresp[1]).

Layout. flow/functional_eco.tcl applies the patch by query on the start database. Every start cell keeps its
master and place and is locked while the new cells are legalized next to the cells that they connect to. Each
new flop is a scan flop on a leaf of the tree that clocks its neighbours in the new netlist, one with room for
a sink, and sits beside that leaf's sinks; no tree cell is added, moved or resized. It joins the chain behind
the nearest flop of the same clock, through a buffer of its own, with no new lockup latch. Repair of slew,
fanout and hold at 0.1 ns margin acts only on nets that new cells drive; start cells and their nets are held.
Only nets whose pins changed lose their wires and are routed again, followed by antenna repair, fill cells, and
the flow's own metal fill, final report and GDS. Sign-off's frozen check compares each grade's final layout
with its start, keeping placement, clock tree, pins, pin order and outline; its except list names each removed
cell, with the register whose old cone held it, and each new clock sink.

Frame settings hold
===================

HOLD (offset 0x18, Smiltene-EPS Interface, sections Registers and Frame settings hold) lets the chip's software
change several settings at one frame. While HOLD is 1, an accepted start of frame keeps the four copies of the
frame before (LINE_LENGTH, FRAME_LINES, GAIN, BYPASS) instead of copying the registers, so a preset written
between HOLD = 1 and HOLD = 0 applies whole from the first start of frame after the HOLD = 0 handshake.

Logic
-----

HOLD is one flop on the free-running axi_clk with a hold multiplexer, like CONTROL, for the reason given in
section Hold multiplexer, not a clock gate, and for one more: a HOLD flop behind another register's gate would
take no edge when HOLD alone is written. It takes the AXI reset that is synchronized on both edges, as the
registers that the core copies do, so an AXI reset clears HOLD and those registers at one time and a start of
frame never sees some of them cleared and others not. The decode of index 6 adds a write enable for HOLD and
turns SLVERR into OKAY for that offset alone, in the write response, the read response and the read data.

The framer gains one flop on its own free-running core_clk, settings_copied, which the core reset clears and the
first start of frame after it sets. The copies load on start AND NOT (HOLD AND settings_copied), so the first
frame after a core reset always copies the registers, because the reset cleared the copies. The framer's test
for a single-pixel line at a start of frame read LINE_LENGTH itself in release 1.3, which was the copied value
whenever the copies loaded. It now reads the kept copy when the copies do not load, so a kept frame keeps its
line length in every respect (Smiltene-EPS Design Review, row 32).

HOLD reaches the copies' load enable as GAIN reaches its copy, by a synchronous path of one core period.

Layout change of release 1.4
----------------------------

Release 1.4 puts HOLD into both grades' release 1.3 layouts by metal alone, as a chip in production would take
it: the spares of release 1.3 (section Spare cells) are joined to the logic in Metal1 to Metal4 and Via1 to Via3,
and every base layer, cell, place, clock net and clock cell stays as released. The masks that change are those
seven. The flow from the RTL (LAYOUT=rtl) synthesizes the same change as ordinary logic and leaves its spares
unused.

Start. make hold-start takes release 1.3's commit (8af4d23) into build/start13/src and runs its own make, which
rebuilds release 1.2's and release 1.1's layouts in turn. Release 1.3 kept no digest of its final DEF, so the
rebuild was held to what it committed: a whole sign-off run in the rebuilt checkout passed in both grades with
its rebuilt check (LEF, Liberty, SDC and spare list views equal to the committed ones) and its record check.
The DEF digests of that rebuild are committed in flow/release_1_3.sha256, and hold-start-check holds every
later rebuild to them (hold-start-check-bad changes one wire's coordinate in a copy and sees it fail). From
this release on, each release with new layouts commits the digests of its final DEF and GDS
(flow/release_1_4.sha256, with the GDS's dates set to zero). make signoff holds release 1.4's final layouts to
them, and make layout-digests-check holds the layouts from the RTL to release 1.6's digests, whose grades' lines
are release 1.5's.

Plan. scripts/hold_eco_plan.py reads the start's DEF and the cells' Liberty and finds every net by query. It
simulates the start netlist on biased random values of its ports, register outputs and SRAM outputs and gives
each net a signature, so that the nets that carry the start of frame, the write and read accepts, the reset of
each domain and a register bit are found by function, and the net that decodes LINE_LENGTH = 1 by every value of
the register. It traces each spare flop's clock pin to its port and takes HOLD from a spare on ungated axi_clk
and settings_copied from one on free core_clk, the nearest to their logic; a grade without such a spare would
stop the plan. Gates come from the clusters nearest their inputs, at most nine used cells a cluster, and a NAND or
NOR may be an and-or-invert spare with one input left on its tie. A net with wiring above Metal4 is never given
or relieved of a pin, since its wiring could not change.

- The copies' load enable. The copy selects sit on a tree of buffers and inverters of the start of frame, which
  also feeds the framer's state logic. Each group of up to four copy selects takes a gate of its own beside
  it: a NOR of the inverted start of frame and HOLD AND settings_copied for the selects that want the start of
  frame, and a NAND of the start of frame and NOT (HOLD AND settings_copied) for those that want its inverse,
  so that the late start of frame passes one gate only. A copy whose select sits on a net wired above Metal4 keeps its select, and a multiplexer
  feeds it its own value in place of the register's while the settings are held.
- The single-pixel test takes a multiplexer between the released LINE_LENGTH = 1 decode and a new decode of the
  kept line length, selected by HOLD AND settings_copied.
- Offset 0x18 is decoded from the fewest nets that together are true for index 6 alone, decodes that the slave
  already has taken first, and the response and read data flops take the change at their D pins.
- Each used flop joins a scan chain of its own clock behind the nearest flop of that clock, with SCE on that
  flop's scan enable net, and its RESET_B on the nearest net of its domain's synchronized reset.

Route. flow/hold_eco.tcl makes the connections on the start database and takes the wires off every net whose
pins changed. flow/hold_route.tcl reads that layout in a scratch session from DEF and turns every other net's
wiring into special wiring, shape by shape, which the router can neither move nor rip; nets within 20 µm of a
changed net's cells that lie wholly on Metal1 to Metal4 stay as they are, so that the router may move them, and
each one that moves becomes a changed net. The clock tree's nets keep their non-default spacing from the new
wiring by obstructions in the scratch session. The changed nets are routed on Metal1 to Metal4 alone, until the
router leaves no violation on them. scripts/hold_splice.py takes the wiring of the changed and moved nets from
the scratch route and checks that every other net is exactly as in the start's DEF. flow/hold_final.tcl makes
the connections again on the start database, writes the spliced wiring into it, and takes out the metal fill on
Metal1 to Metal4 that lies within 1.5 µm of the new wiring; fill on the other layers stays. The flow's final
report and GDS follow. There is no timing repair, since no cell changes.

.. list-table:: The change in each grade
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 140 MHz
   * - spares used
     - 48 (2 flop, 3 mux, 11 nand, 12 nor, 6 aoi, 4 oai, 8 inv, 2 buf)
     - 58 (2 flop, 14 mux, 8 nand, 11 nor, 6 aoi, 5 oai, 8 inv, 4 buf)
   * - HOLD
     - spare_c09r00_flop0, leaf clknet_leaf_4_axi_clk
     - spare_c08r01_flop0, leaf clknet_leaf_2_axi_clk
   * - settings_copied
     - spare_c07r00_flop0, leaf clknet_leaf_9_core_clk
     - spare_c04r01_flop0, leaf clknet_leaf_1_core_clk, 693 µm from the framer, behind spare buffers both ways
   * - copies held at their register data
     - none
     - 12, whose selects sit on three nets wired on Metal5
   * - nets routed again
     - 124, 13 of them moved neighbours
     - 162, 16 of them moved neighbours
   * - fill shapes taken out (Metal1 to Metal4)
     - 111, 609, 1027, 897
     - 135, 999, 1658, 1853

Release 1.4's spare list of each grade (views/smiltene_eps_spares.txt and views/smiltene_eps_140_spares.txt)
names every used spare and what it does.

Frozen. Sign-off's frozen check compares each grade's final layout with release 1.3's and keeps
placement, base_layers, clock_tree, pins, pin_order and outline, and the layers Via4, Metal5, TopVia1 and
TopMetal1, with an empty except list. The GDS layer compare (make gds-compare) XORs every layer of the final GDS
against release 1.3's and fails if a layer outside Metal1 to Metal4 and Via1 to Via3 differs.


Spare cells
===========

Releases 1.0 to 1.2 carry no spare cells, so any change of function after tape-out would need new base
layers. The chip keeps the block's base layers for later metal-only changes, so release 1.3 puts a grid of spare
cells into both grades' release 1.2 layouts. It changes no function, pin or timing path. The next change of
function is then planned as a metal-only ECO that connects these spares.

Clusters
--------

Each cluster holds the 13 spares below (181 µm²) and five tie-low cells, 210 µm² with four of the ties. The
mix follows what release 1.2's change needed: four flops, nine multiplexers and a few gates.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - Use
   * - flop
     - sg13g2_sdfrbpq_1
     - 1
     - a new register bit, with reset and scan pins
   * - mux
     - sg13g2_mux2_1
     - 2
     - select and hold multiplexers
   * - nand, nor
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - decode and gating, and with the inverters any function of two inputs
   * - xor, aoi, oai
     - sg13g2_xor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - compares, and the and-or forms that synthesis favours
   * - inv
     - sg13g2_inv_1
     - 2
     - polarity
   * - buf
     - sg13g2_buf_2
     - 1
     - a load split or a long new net

The plan counted 14 spares and four ties per cluster. Its table of kinds, which is what is built, sums to 13
cells and 181 µm² with 29 inputs. The flop's four inputs get a tie of their own beside it (section Spare flops
and the clock tree), and the 25 gate inputs take four more, so a cluster has five ties.

Every spare input is held low by a sg13g2_tielo of its own cluster, at most eight inputs per tie, which is the
kit's fanout limit. No input is tied to a rail directly, because a metal-only change must be able to cut the
tie's wire and reconnect the pin. Outputs are left open. Reset, scan enable, scan data and data of the spare
flop are tied low, so it is held in reset and its output is 0.

Spares are named spare_<cluster>_<kind><n>, such as spare_c09r04_nand1, and their ties spare_<cluster>_tie<n>
on nets spare_<cluster>_low<n>. A metal-only ECO finds them by query, and sign-off's frozen check names them.

Grid
----

The clusters sit on a regular grid over the two regions of the core that hold logic. Both regions are taken
from the SRAMs' hard keep-outs and the core, so the ECO on a released layout and the flow from RTL find the
same points.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (µm)
     - Grid
     - Pitch (µm)
     - Names
   * - channel between the SRAM rows
     - x 10.08 to 830.49, y 251.11 to 648.53
     - 7 × 3
     - 117.2 × 132.5
     - c00 to c06, r00 to r02
   * - east of the SRAMs
     - x 830.49 to 1795.20, y 11.34 to 888.30
     - 8 × 8
     - 120.6 × 109.6
     - c07 to c14, r00 to r07

Each cluster sits at the centre of its grid cell, so a point of the region is at most half a pitch in x plus
half a pitch in y from a grid point: 125 µm in the channel and 115 µm east of the SRAMs. That is 85 clusters,
1,105 spares and 425 ties, 1,530 cells and about 18,500 µm², 1.2% of the core. In release 1.3 utilization rose
from 53.1% to 54.3% (120 MHz) and 54.4% (140 MHz), inside the frozen outline.

Spare flops and the clock tree
------------------------------

A spare flop's clock pin is on the clock tree from the start. A later metal-only change then connects data,
reset and scan pins only and leaves the tree as signed off, and the flop's clock slew is measured in this
release's sign-off rather than found out in the ECO. In release 1.2 a new flop placed away from its leaf's
sinks raised the clock slew at the typical corner to 201 ps against 150 ps, and only moving the flop, which a
metal-only change can't do, mended it.

The tree of release 1.2 is built with up to eight sinks per leaf, the kit's fanout limit, and few nets have
room left. In the 120 MHz layout, leaves have room for 18 flops, and the nets one level above the leaves,
which drive the leaf buffers, for 91. So each cluster's flop takes either a leaf or a net one level above the
leaves, counting the latter as 60 µm (half a pitch) farther. In release 1.3's layouts 14 flops of the 120 MHz
grade were on leaves and 71 one level above, and 15 and 70 in the 140 MHz grade. The assignment keeps the
largest distance from a grid point to its flop's net as small as it can be and then shortens the others. The
flop and its tie sit beside the loads of that net. A flop on a net one level above the leaves gets its clock one
buffer earlier than the flops around it, by about 0.1 ns at the typical corner and 0.2 ns at the slow one. A
change that uses it times that difference like any other skew. The layouts from the RTL, from release 1.5 on,
build the tree with the spare flops among its sinks, and every spare flop is on a leaf. In each grade 78 are on
the gated core_clk, 6 on the free core_clk and 1 on axi_clk, by the spare lists of release 1.5's layouts.

A spare flop draws power at every clock edge even with its inputs tied, about 5.9 µW on core_clk at
140 MHz by sign-off's power per instance, and half that on axi_clk. With all 85 on core_clk the spares
raised the 140 MHz grade's power by 0.57 mW, over the 0.5 mW allowed, so in release 1.3's layouts 28 flops of that
grade took nets of axi_clk first (SPARE_AXI_FLOPS), the clusters nearest to them, and the block's power then rose
by 0.49 mW over release 1.2's. The axi_clk tree had room only by the AXI logic at the south edge, so those flops
sat there. The 120 MHz grade's power rose by 0.48 mW with every flop on core_clk. The flow from the RTL does not
apply SPARE_AXI_FLOPS. In release 1.5's layouts the spare cells draw 0.426 mW at 120 MHz and 0.496 mW at
140 MHz (run record Power recovery, section Changes and their gains).

The flop's clock is the free core_clk, core_clk behind the core gate, or the free axi_clk. Nets behind a
register's clock gate, the SRAMs' clock nets and the axi_clk balancing chain are left alone. Each flop's clock
and net are listed in the spare list of each grade (Smiltene-EPS Integration Notes, section Spare cells). A change that
needs a flop of another domain moves the clock pin to a leaf of that domain and must measure that leaf again.

In release 1.3's layouts the rest of the cluster stays at its grid point. Built around their flops, clusters moved
up to 335 µm off the grid, because the nets with room lie where the tree had a remainder, and logic cells were
left up to 380 µm from every kind of spare. At the grid points the gates cover the block as planned, and only the
flops follow the tree. The flops' own coverage is limited by where the tree has room (run record Spare cells). In
the layouts from the RTL the whole cluster sits at its grid point.

Spare flops are outside the function and outside full scan. They are on no chain, and the project's scan and
setup checks leave out instances named spare_* by name, print how many they left out (85 flops) and still fail
on any other unchained flop or unconstrained endpoint. A spare flop that a change uses joins a chain of its own
clock in that change, as release 1.2's new flops did. No spare drives a clock: a change that needs a new clock
gate or clock buffer is not a metal-only change.

Metal-only changes
------------------

A metal-only change connects spare pins and leaves every base layer, every cell and every other net as
released. It cuts a spare input's tie wire and routes the pin to its new driver, routes a spare's output to its
loads, and for a used flop, connects D, RESET_B (to the reset of its domain, or high through a spare inverter
of the tie) and the scan pins: SCE onto the nearest scan enable net with room and SCD into a chain of its
clock, between two flops of that clock. Every net it touches must stay within the fanout of eight. It can't add
a clock gate or clock buffer, change a cell's size or place, or give a flop a clock of another domain without
measuring that leaf.

Layout change of release 1.3
----------------------------

Release 1.3's layouts are release 1.2's with the spares put in, one for each grade, so that everything else
stays as signed off.

Start. make spare-start takes release 1.2's commit (eb3b817) out of the repository into build/start12/src and
runs its own make there, which rebuilds release 1.1's layout from its commit in turn and applies release 1.2's
functional ECO. Release 1.2 kept no digest of its DEF, so the rebuild was held to what release 1.2 did commit: a
whole sign-off run in the rebuilt checkout passed in both grades, with its rebuilt check (LEF, Liberty and SDC
views equal to the committed ones) and its record check (the figures of its committed sign-off record). The
DEF digests of that rebuild are committed in flow/release_1_2.sha256, and spare-start-check holds every later
rebuild to them (spare-start-check-bad moves one component and sees it fail).

Spares. flow/spare_eco.tcl works by query on the start database. It removes the metal fill and the fill cells,
finds the SRAM keep-outs and the core for the grid, and finds the clock nets that can take a flop by tracing the
tree from the clock ports. Every start cell is locked while the new cells are legalized into free sites, and is
compared with the start afterwards. Spares other than the flops are set dont_touch against any later repair;
the flops stay free, because the tree builder stops at a held flop. Only the clock nets that gained a flop and
the new tie nets lose their wires and are routed, followed by antenna repair, fill cells, and the flow's own
metal fill, final report and GDS. There is no timing repair, because no timing path changes.

Frozen. Sign-off's frozen check compares each grade's final layout with its start and keeps placement, clock
tree, pins, pin order, outline and logic. Its except list names the 85 spare flops as new clock sinks (and new
registers, for the logic item). The spare gates and ties drive nothing and need no entry.

Flow from RTL. flow/spare_place.tcl places the same grid as the last step after the first global placement,
after the scan chains are stitched and before the clock tree, so that a new base built from RTL carries the
spares and the tree builder takes their clock pins. There each spare flop takes the clock net of the functional
flop nearest to its grid point, and the whole cluster sits at the grid point. CI's placement step runs the
spare check on the placed layout.


Power recovery
==============

Both grades close timing with room, and the chip's power budget is now the tighter limit. Release 1.4 draws
71.84 mW at 120 MHz and 83.71 mW at 140 MHz on the workload run, 20.5 and 23.9 mW of it in the four SRAMs.
Release 1.5 takes at least 15% off both, to at most 61.06 and 71.15 mW on the same workload (85% of release
1.4's figures). The ports see release 1.4's function cycle for cycle, with the same latency, outline, pins and
targets. We get there with two changes of the RTL, a line buffer whose rows stay where they were written and a
delay line that carries pair sums, and both grades are built as new bases from the RTL (LAYOUT=rtl), so the chip
takes all masks again.

``make compare`` runs release 1.4's RTL and the new RTL side by side under the 22 tests that the testbench had at
release 1.5 (random traffic, broken input rules, each reset alone and together, register access, BYPASS, HOLD and
the workload), 26 runs in all, and compares every output port in every cycle. The reset-edge and scan-mode runs
that release 1.7 added to the testbench are not among them. The SRAM contents differ and are not compared.

Line buffer slots
-----------------

In release 1.4 the eight lines moved down by one line through the SRAMs at every write, so every slot wrote all
four SRAMs. The kit's typical Liberty gives 23.5 pJ for a write on A_CLK and 19.6 pJ for a read on B_CLK, so a
slot cost 4 × (23.5 + 19.6) pJ, and at full rate the SRAMs are busy in 512 of every 516 cycles. That is
4 × 43.1 pJ × 120 MHz × 0.99 = 20.5 mW, as measured. Now each row of a frame stays in the byte slot that it was
written to, and row k + 8 later takes the place of row k. Every slot still reads all four SRAMs but writes one
byte of one SRAM, 4 × 19.6 + 23.5 pJ a slot.

.. list-table:: Slots of the line buffer
   :header-rows: 1

   * - Slot
     - SRAM
     - Byte (A_DIN and A_BM bits)
     - Rows of the frame
   * - 0
     - gen_ram[0]
     - 15:8
     - 0, 8, 16, …
   * - 1
     - gen_ram[0]
     - 7:0
     - 1, 9, 17, …
   * - 2
     - gen_ram[1]
     - 15:8
     - 2, 10, 18, …
   * - 3
     - gen_ram[1]
     - 7:0
     - 3, 11, 19, …
   * - 4
     - gen_ram[2]
     - 15:8
     - 4, 12, 20, …
   * - 5
     - gen_ram[2]
     - 7:0
     - 5, 13, 21, …
   * - 6
     - gen_ram[3]
     - 15:8
     - 6, 14, 22, …
   * - 7
     - gen_ram[3]
     - 7:0
     - 7, 15, 23, …

The vertical border multiplexer of release 1.4 becomes the row select. In a slot of row k, window row j takes row
max(k − j, 0) from its slot, and window row 0, like every window row of row 0, takes the new pixel. A virtual row
takes at most the last row R − 1, so its window row 0 takes slot (R − 1) mod 8. The framer registers the source
code of each window row at E1 (bit 3 for the new pixel, bits 2:0 for the slot). It computes the codes from four
figures that it registers at E0: slot_line (k mod 8), slot_rows (min(k, 8)), slot_flush (high in a virtual row)
and slot_past (the index of the virtual row, 0 to 3). The codes therefore change only at the start of a row, and
the select's path starts at a flop. Row 8 already chose among nine sources in release 1.4, so the deepest select
keeps its depth.

The table gives the codes for a few rows, as the slot that each window row takes or new for the new pixel. In
row 3 the window rows 3 to 8 all take slot 0, which holds row 0, so row 0 is repeated upward. In row 10, window
row 8 takes slot 2, which still holds row 2 when it is read, because row 10's write to that column comes two
edges later. In a frame of R = 5 rows, the last row 4 lies in slot 4, and the four virtual rows take it for every
window row that would lie below the frame.

.. list-table:: Row sources
   :header-rows: 1
   :stub-columns: 1

   * - Row k
     - Writes
     - j = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - 3
     - slot 3
     - new
     - 2
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 10
     - slot 2
     - new
     - 1
     - 0
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
   * - 5, virtual, R = 5
     - nothing
     - 4
     - 4
     - 3
     - 2
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 6, virtual
     - nothing
     - 4
     - 4
     - 4
     - 3
     - 2
     - 1
     - 0
     - 0
     - 0
   * - 7, virtual
     - nothing
     - 4
     - 4
     - 4
     - 4
     - 3
     - 2
     - 1
     - 0
     - 0
   * - 8, virtual
     - nothing
     - 4
     - 4
     - 4
     - 4
     - 4
     - 3
     - 2
     - 1
     - 0

Write
-----

Port A still writes a column two edges after port B read it. Beside the write address the framer registers at E1 a
write enable for each SRAM, which drives its A_MEN and A_WEN, a mask bit for each slot, and two copies of the new
pixel for A_DIN (copy 0 for gen_ram[0] and gen_ram[1], copy 1 for gen_ram[2] and gen_ram[3]). In a pixel slot of
row k only the enable of the SRAM that holds slot k mod 8 is high, and the mask of that slot sets the eight A_BM
bits of its byte, so the SRAM writes that byte and keeps the other. Both bytes of A_DIN carry the new pixel. The
other three SRAMs keep A_MEN and A_WEN low, because an idle clock edge with A_WEN high still costs 0.53 pJ. The
masks follow the row and stay constant over it, while the enables rise only in pixel slots, so border and virtual
slots write nothing. For example, in each pixel slot of row 10, gen_ram[1] sees A_MEN = A_WEN = 1 and
A_BM = 0xFF00, and the other three see both enables low.

Pair-sum delay line
-------------------

The output stage uses the taps of the chosen direction only as the pair sums x(−k) + x(+k), k = 1 to 4, and the
center, and its across term needs only x_a + x_b. The 57 used window positions are numbered 0 to 56 by row, from
dy = −4 upward, and by column within a row (eps_pkg holds the list), so position 0 is (−4, −4), 28 is the center
and 56 is (4, 4). The used positions are symmetric about the center, so position p at (dx, dy) and position 56 − p
at (−dx, −dy) lie opposite each other, and pair p (p = 0 to 27) is their sum. Every direction's taps k and −k form
such a pair, and so do its across taps, which are the k = ±1 taps of direction (d + 4) mod 8.

.. list-table:: Pairs of each direction, as pair p with the offset of position p
   :header-rows: 1
   :stub-columns: 1

   * - d
     - k = ±1
     - k = ±2
     - k = ±3
     - k = ±4
     - x_a + x_b
   * - 0
     - 27 (−1, 0)
     - 26 (−2, 0)
     - 25 (−3, 0)
     - 24 (−4, 0)
     - 20 (0, −1)
   * - 1
     - 27 (−1, 0)
     - 18 (−2, −1)
     - 17 (−3, −1)
     - 10 (−4, −2)
     - 20 (0, −1)
   * - 2
     - 19 (−1, −1)
     - 11 (−2, −2)
     - 5 (−3, −3)
     - 0 (−4, −4)
     - 21 (1, −1)
   * - 3
     - 20 (0, −1)
     - 12 (−1, −2)
     - 6 (−1, −3)
     - 1 (−2, −4)
     - 27 (−1, 0)
   * - 4
     - 20 (0, −1)
     - 13 (0, −2)
     - 7 (0, −3)
     - 2 (0, −4)
     - 27 (−1, 0)
   * - 5
     - 20 (0, −1)
     - 14 (1, −2)
     - 8 (1, −3)
     - 3 (2, −4)
     - 27 (−1, 0)
   * - 6
     - 21 (1, −1)
     - 15 (2, −2)
     - 9 (3, −3)
     - 4 (4, −4)
     - 19 (−1, −1)
   * - 7
     - 27 (−1, 0)
     - 22 (2, −1)
     - 23 (3, −1)
     - 16 (4, −2)
     - 20 (0, −1)

The delay line forms the 28 pair sums (9 bits) at E3, beside the directional units' sums, which add the same
pixels, and carries them with the center pixel through E3, E4 and E5. That is 28 × 9 + 8 = 260 bits a stage and
780 flops, where the 57 pixels took 3 × 456 = 1,368, so the RTL has 588 flops fewer. Synthesis also leaves out
bit 0 of the eight pairs that serve only as k = ±4 (pairs 0 to 4, 10, 16 and 24) in all three stages. Their
weight is 1 and every other term of N is even, so that bit never reaches the rounded output, and 756 flops
remain. At E6 the select takes five sums of 9 bits (the four pair sums and the across pair) where it took 11
taps of 8 bits, and forms 2·x_c − (x_a + x_b) with one subtraction. Pairs 20 and 27 each feed six select inputs,
the most of any pair. The E6 register (pair_sums, centre and across) and the output stage are unchanged.

New flops and fanout
--------------------

The changes add 70 flops, all in the framer on the free core_clk, and remove 6 (rows_since_sof, virtual_slot
and the single write enable) with RAM0's write-data multiplexer. The kit's Liberty allows 8 loads on a net, and
once the chains are stitched each flop also drives the scan input of the next flop in its chain, so we count
that input as a load. Gate counts marked at synthesis are those of the synthesized netlist, before scan
stitching and repair.

.. list-table::
   :header-rows: 1

   * - Flops
     - Edge
     - Bits
     - Loads of each bit
     - Loads with the scan input
     - Fanout fix
   * - row_source
     - E1
     - 9 × 4
     - the select of one window row, 2 to 6 gate inputs at synthesis
     - 3 to 7
     - none
   * - write_mask
     - E1
     - 8
     - the eight A_BM pins of one byte
     - 9
     - one repair buffer, which draws almost nothing because the net changes only at the start of a row
   * - write_enable
     - E1
     - 4
     - A_MEN and A_WEN of one SRAM
     - 3
     - none
   * - write_pixel
     - E1
     - 2 × 8
     - four A_DIN pins, both bytes of two SRAMs
     - 5
     - two copies, where one would drive eight pins and the scan input
   * - new_pixel, kept from release 1.4
     - E1
     - 8
     - the selects of the nine window rows, 5 to 8 gate inputs at synthesis
     - 6 to 9
     - one repair buffer on a bit with nine loads
   * - slot_line, slot_flush, slot_past
     - E0
     - 3, 1, 2
     - the row source, mask and enable logic, 5 to 8 gate inputs at synthesis
     - 6 to 9
     - one repair buffer on a bit with nine loads

The repair buffers come from the flow's own repair, which holds the Liberty's fanout of 8, and sign-off's
electrical check holds every net to that limit in both grades.

Synthesis
---------

.. list-table:: Synthesis at 120 MHz, before layout
   :header-rows: 1

   * - Figure
     - Release 1.4's RTL
     - Release 1.5's RTL
   * - Cells
     - 23,658
     - 23,494
   * - Flops
     - 4,107
     - 3,559
   * - E1 capture (SRAM read)
     - 86%
     - 86%
   * - E2 window
     - 64%
     - 60%
   * - E3 sums
     - 70%
     - 71%
   * - E4 variance
     - 65%
     - 67%
   * - E5 compare
     - 71%
     - 72%
   * - E6 select
     - 64%
     - 69%
   * - E7 output
     - 66%
     - 64%
   * - Latency
     - 8 cycles
     - 8 cycles

The stage figures are the share of the 8.333 ns period that each stage's worst path uses, by the stage report on
the synthesized netlist with ideal clocks and wires estimated by fanout. The flops fall by 548, 612 in the delay
line less the 64 that the framer gains. Because the codes are registered, E2's worst path now starts at a row
source flop. E6 rises from 64% to 69%, and the stages between the window register and the output register use
64% to 72%, above the 60% that the stage rule needs. These are synthesis figures, which the stage reports of the
layouts replace.

Layout
------

Each grade's layout is built from the RTL by the flow that signs off today, with the same outline, floorplan, pin
table, grid, SRAM places and spare grid. About 550 flops and their tie cells go, so the starting utilization
falls from 53.0% to about 50.6% inside the frozen outline. The floorplan check holds the frozen die and core
outline and reports the utilization against the 53.0% of RTL freeze, and no logic is added to reach a size. The
channel beside the SRAMs changes most, where the write data that ran from the capture flops to A_DIN becomes the
new pixel's two copies and the masks. The LEF keeps release 1.4's outline, pin shapes and layers, obstructions
and supply pins, while the pins' antenna figures and the Liberty change (Smiltene-EPS Release Notes, section
Release 1.5). Release 1.4's layouts stay buildable by their make target.

On the routed layouts the stages from the window register to the output register use 79% to 86% of the period at
120 MHz and 85% to 93% at 140 MHz, by the stage report on sign-off's slow-corner parasitics, and the SRAM read
into the capture flops uses 85% and 95%. Setup is +1.156 ns at 120 MHz and +0.334 ns at 140 MHz, against
+1.078 and +0.395 ns on the base, and hold +0.110 and +0.137 ns (run record Power recovery).

Budget
------

The goals are at most 61.06 mW at 120 MHz and 71.15 mW at 140 MHz, 85% of the figures of release 1.4's layouts.
Release 1.5 is built by the flow from the RTL, whose layouts of release 1.4's RTL draw more than release 1.4's own,
because the SRAM clock branch loads the core gate's net and makes the insertion 0.3 ns longer at 120 MHz. Those
layouts are the base, so the cut must be taken from them: 11.15 mW at 120 MHz and 13.46 mW at 140 MHz.

The plan was made from the kit's typical Liberty. The SRAMs were to save 3 × 23.5 pJ a slot in 512 of every 516
cycles, about 8.4 mW at 120 MHz and 9.8 mW at 140 MHz, the delay line about 4 mW for its 588 flops, and about 70
new flops were to cost about 0.4 mW, for a cut of about 12.0 and 14.1 mW. The measured figures below are
sign-off's power per instance on the workload run, summed by unit with ``make power-breakdown``, on the base and on
release 1.5's layouts (run record Power recovery gives the whole breakdown).

.. list-table:: Measured power on the workload run (mW)
   :header-rows: 1

   * - Item
     - 120 MHz
     - 140 MHz
   * - Release 1.4, released layouts
     - 71.84
     - 83.71
   * - Goal, 85% of release 1.4
     - 61.06
     - 71.15
   * - Release 1.4's RTL, layouts from the RTL (the base)
     - 72.21
     - 84.61
   * - SRAMs
     - −10.36
     - −12.09
   * - Delay line
     - −4.82
     - −5.65
   * - Clock tree, with the SRAM branch
     - −0.96
     - −1.48
   * - Window, compare and select, line buffer logic
     - −0.89
     - −0.79
   * - Direction units
     - +0.31
     - +0.35
   * - AXI registers and framer (the new flops)
     - +0.50
     - +0.56
   * - Release 1.5
     - 55.99
     - 65.52
   * - Cut from release 1.4's released layouts
     - 22.1%
     - 21.7%

The SRAMs save more than the plan expected: they draw 10.16 mW at 120 MHz, about 86 pJ a pixel slot, against the plan's
4 × 19.6 + 23.5 = 101.9 pJ, and we have not traced which of the macro's power tables gives the difference. The
delay line loses 612 flops in the netlist and saves about 7.9 µW for each, twice the plan's estimate. The clock tree loses 87 cells at 120 MHz and 232 at 140 MHz.
The direction units gain a little, since the pair adders now hang on the window positions beside them. The setup
targets stay at +1.0 ns (120 MHz) and +0.3 ns (140 MHz) at the slow corner, no downsizing was applied, and the
power figure does not count glitches, so no glitch saving is claimed. The cut meets both goals with about 5 mW to
spare, so the further steps that the plan held in reserve (the clock tree's buffer sizes by level, the SRAM
branch's load on the core gate's net, cells that repair sized up beyond need) were not taken in release 1.5.


Single-port derivative
======================

The chip's low-cost variant needs a smaller block with the same function. Release 1.6 adds it as a third
sign-off level, smiltene_eps_sp, at 120 MHz only and in an outline of its own. Two single-port
RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 × 118.78 µm, 93,181 µm² each) replace the four two-port SRAMs, so the
macros take 186,361 µm² where they took 353,926 µm². The ports, clocks, modes, port budgets, registers, function
and latency (8 cycles) are those of the 120 MHz grade at the same commit, cycle for cycle, and the rest of this
specification holds for the derivative except where this section says otherwise. The two grades are unchanged and build from the same
commit.

Only the line buffer and its SRAM wrapper differ (eps_line_buffer_sp and eps_line_ram_sp). smiltene_eps
instantiates them in place of eps_line_buffer where EPS_SINGLE_PORT is defined, and only the derivative's design
file (designs/smiltene_eps_sp.json) defines it. The grades' design files do not, so their RTL elaborates as
before, and the synthesized netlist of the 120 MHz grade came out byte for byte the same after the change. The
top module and the cell name stay smiltene_eps, and the locked testbench runs on the derivative unchanged. The
framer is unchanged too. The new line buffer takes its read enable and read address, its E1 write outputs
(enables, slot mask, column and the two pixel copies) and its column operation, and keeps one flop of its own
for a start of frame at E0.

Slots and words
---------------

SRAM h (gen_ram[h], h = 0 north and 1 south) holds slots 4h to 4h + 3, and slot 4h + k takes bits 16k to
16k + 15 of every word. Word w holds columns 2w and 2w + 1, the even column in bits 16k to 16k + 7 and the odd
column in bits 16k + 8 to 16k + 15. Row k of a frame still goes to slot k mod 8, and the row select and its
codes are those of release 1.5 (section Power recovery). For example, pixel (10, 7) lies in slot 2, so in word 3
of gen_ram[0] at bits 47:40, beside pixel (10, 6) at bits 39:32. A slot's two bytes sit on adjacent pins, so
the select between them at the capture flops stays local, although the 64 A_DOUT pins spread over 763 µm of the
pin edge.

Reads
-----

Before each edge the framer presents its read enable and the next possible column c, as it did for the
two-port SRAMs (section Line buffers). While c is even and the read is enabled, both SRAMs read word c/2 at the
edge, with A_MEN and A_REN high and A_WEN low. At the next edge the capture flops take the even column's byte of
every slot and the 64-bit holding register takes the odd column's. While c is odd no SRAM reads, and at the next
edge the capture flops take the holding register. A slot's column is thus in the capture flops at E1, as before.
Two flops record what the edge before did (read_done after a read, odd_next after an odd column) and drive the
selects, so each capture flop has two levels of select in front of it and each holding bit one.

In a bubble the next column stays the same, so an even column reads its word again in every bubble cycle (no
write touches that word meanwhile) and an odd one copies the holding register again. The framer's read enable
is low in every border slot of a real or virtual row, and then no SRAM reads and neither the capture flops nor
the holding register load. The window repeats its own east column in a border slot, so their values are not
used there. After a line of odd length L the holding register holds column L, which no line wrote, and it never
reaches the capture flops, because the next odd column comes only after a read of word 0. The framer also
enables the read in gap cycles, in the empty FLUSH cycles before a virtual row and in IDLE, so both SRAMs read
word 0 in every such cycle, as port B of the grades reads column 0, and in IDLE until the core gate stops their
clock.

Writes
------

A cycle in which no SRAM reads is free, and only free cycles write. An even pixel at E1 is kept in two copies
(even_pixel, one for each SRAM) with its word and slot (pair_word, pair_slot), and its pair is open (unpaired).
When the odd pixel of the pair is at E1 the pair is complete. If that cycle is free, the pair is written at its
end, straight from the framer's copy of the odd pixel. Otherwise the odd pixel goes into odd_pixel, odd_pending
is set, and the pair is written in the next free cycle from that copy. The SRAM of the slot writes word w with
A_MEN and A_WEN high and A_REN low. A_DIN carries the pair in the bits of all four slots, and A_BM enables the
16 bits of the pair's slot. The other SRAM keeps A_MEN, A_REN and A_WEN low, because an idle edge with A_WEN high
still costs 0.53 pJ.

At full rate the framer already holds pixel 2w + 2 at E0 while pixel 2w + 1 is at E1, and names column 2w + 3 as
the next, which is odd, so the cycle is free and pair w is written while column 2w + 3 is awaited. A pair waits
only when pixel 2w + 2 has not yet come, since the next column is then 2w + 2, which reads in every cycle. The
cycle after pixel 2w + 2 is taken names column 2w + 3, or a border slot at the end of a line, so it is free. The
waiting pair is written in it, before pixel 2w + 2 reaches E1 and replaces even_pixel, and so at most one pair
ever waits.

A line of odd length ends with a half pair, its last column, whose odd partner never comes. Its even pixel
reaches E1 with the first border slot at E0, and it is written in the next cycle, with the first border slot at
E1 and A_BM on the even column's 8 bits alone, so the odd byte of that word keeps its value. The last full pair
of a line is written at the latest at its second border edge and a half pair at its third, so the four border
cycles always leave room. Virtual rows read like real rows and never write, because the framer's write enables
are low in virtual slots.

The two examples below give, for each edge, the slot that the input register takes, the column that the framer
names before the edge (a dash where the read is disabled), what the SRAMs do at the edge, and the columns that
the capture flops and the holding register hold after it. A line of 5 pixels at full rate, with the first pixel
of the next line at edge 9, shows the half pair and the unwritten column 5 in the holding register:

::

    edge  input register   read  SRAMs at the edge                capture  holding
     0    pixel 0          0     read word 0                      0        1
     1    pixel 1          1     -                                0        1
     2    pixel 2          2     read word 1                      1        1
     3    pixel 3          3     write pair 0, from E1            2        3
     4    pixel 4, last    4     read word 2                      3        3
     5    border slot 5    -     write pair 1, from E1            4        5
     6    border slot 6    -     -                                4        5
     7    border slot 7    -     write column 4, even byte only   4        5
     8    border slot 8    -     -                                4        5
     9    next pixel 0     0     read word 0                      4        5

In a line of 6 pixels in which pixel 2 comes two cycles late, pair 0 is complete at edge 3, but edges 3 and 4
read word 1, so the pair waits in odd_pixel and goes out at edge 5, the one after pixel 2 is taken. The line's last
pair goes out at its second border edge.

::

    edge  input register   read  SRAMs at the edge                capture  holding
     0    pixel 0          0     read word 0                      0        1
     1    pixel 1          1     -                                0        1
     2    bubble           2     read word 1                      1        1
     3    bubble           2     read word 1, pair 0 waits        2        3
     4    pixel 2          2     read word 1                      2        3
     5    pixel 3          3     write pair 0, from odd_pixel     2        3
     6    pixel 4          4     read word 2                      3        3
     7    pixel 5, last    5     write pair 1, from E1            4        5
     8    border slot 6    -     -                                5        5
     9    border slot 7    -     write pair 2, from E1            5        5
    10    border slot 8    -     -                                5        5
    11    border slot 9    -     -                                5        5

Starts of frame, early lines and resets
---------------------------------------

A pixel with tuser = 1 starts a new frame in any state (section Framer). The line buffer keeps its own flop of
that condition (start_in_e0), high while the start of frame is at E0, and in that cycle it writes nothing and
drops the open pair, the waiting pair and the half pair. Those pixels belong to lines that no row of the new
frame reads, since no row of a frame reads lines from before its row 0, and the old frame's outputs that needed
them are not produced (Smiltene-EPS Interface, section Broken input rules). A core reset clears the same flops.

A pixel with tuser = 0 in the four border cycles of a line is dropped and sets LINE_GAP, a rule that release 1.5
already kept. The border cycles of every line therefore happen, no read falls in them, and the writes of one
line never pile up behind those of the next.

Assertions check the schedule in every simulation of the RTL. The wrapper eps_line_ram_sp asserts that no cycle
both reads and writes, that no cycle reads while the framer's read enable is low (which covers every border
cycle), and that A_MEN is high exactly when the SRAM reads or writes. The line buffer asserts that an odd pixel
at E1 never finds a pair waiting, that a waiting pair is written before the next even pixel reaches E1, that a
half pair never meets a full one, that the cycle of a half pair is free, and that an odd pixel at E1 finds its
even partner unless a start of frame is at E0.

New flops and fanout
--------------------

The line buffer gains 109 flops, all on the gated core clock: the holding register (64), even_pixel (2 × 8),
odd_pixel (8), pair_word (8), pair_slot (8), and start_in_e0, unpaired, odd_pending, read_done and odd_next. The
derivative's RTL synthesizes to 24,202 cells and 3,668 flops, against 23,494 cells and 3,559 flops for release
1.5's. As in section Power recovery, the scan input of the next flop in a chain counts as a load against the
Liberty's fanout of 8. The table gives the loads in the synthesized netlist and what the routed netlist of the
final layout has on the same nets.

.. list-table::
   :header-rows: 1

   * - Net
     - Loads at synthesis
     - With the scan input
     - Final layout
   * - even_pixel, each bit of each copy
     - four A_DIN pins (the even byte of one SRAM's four slots) and the flop's own hold select
     - 6
     - no fanout repair. Timing, slew and hold repair put 3 to 10 cells between the flop and the pins, and no
       net of that tree has more than 4 loads
   * - odd byte select (odd_pixel or the E1 copy), 8 gates
     - eight A_DIN pins, the odd byte of four slots in both SRAMs, through one inverter
     - 8, since a gate has no scan input
     - 7 to 11 repair cells, no net over 4 loads
   * - pair_slot, each bit
     - the eight A_BM pins of its slot's even byte, the odd-byte mask gate, the SRAM select and its own hold
       select, 11
     - 12
     - over the limit, so repair splits each net with 2 to 6 cells (up to 4 of them hold buffers), and no net
       of that tree has more than 6 loads
   * - odd-byte mask (pair_slot and a full pair), 8 gates
     - the eight A_BM pins of its slot's odd byte
     - 8
     - 1 to 4 repair cells, one net still at 8 loads
   * - address, read and write selects
     - an address bit on one A_ADDR pin of each SRAM (2), the read select on A_REN of both SRAMs, both A_MEN
       gates, read_done and the address selects (8), each SRAM's write enable on A_WEN and its A_MEN gate (2)
     - the same, all gates
     - 1 or 2 repair cells on each address bit and 6 on the read select, whose nets keep at most 7 loads, and
       none on the enables
   * - read_done, odd_next, odd_pending
     - the selects of the capture flops, holding register and odd byte through synthesis's buffer trees, 8, 7
       and 6 on the flops' own nets
     - 9, 8 and 7
     - read_done's net has 4 loads (it ends chain 2 and drives the scan output buffer), and no net of the
       three trees has more than 8

The other new flops (holding, odd_pixel, pair_word, start_in_e0, unpaired) have 1 to 3 loads and at most 4 with
the scan input. Sign-off's electrical check holds every net of the final layout to the fanout of 8, and its
worst net has exactly 8 loads (the inverter after odd_pending).

SRAM timing
-----------

The single-port macro is faster to read and harder to hold than the two-port one. Its slow Liberty gives
5.15 ns from A_CLK to A_DOUT at the smallest slew and load of its table, against 6.36 ns for the two-port macro.
Counted as in section SRAM read, the read then leaves 8.333 − 5.15 − 0.26 (derate) − 0.25 (uncertainty) − 0.33
(setup) = 2.34 ns for the select in front of the capture flops, the A_DOUT wire and clock skew, without any
clock lead.

Hold is the harder side. The macro needs 1.05 ns of hold on A_DIN and A_BM and 0.85 ns on A_ADDR at the slow
corner with sharp slews, and 0.41 ns on A_DIN and A_BM at the fast corner, where a register's clock to Q and a
short wire give about 0.4 ns at the slow corner. With the SRAM clocked together with its registers, each of the
128 A_DIN and A_BM pins of a macro would need about 0.7 ns of delay cells. We therefore clock the SRAMs ahead of
their registers, so the lead pays most of the hold and hold repair adds the rest. The cost falls on the inputs'
setup, which loses the lead, but A_MEN and A_WEN need only 0.32 to 0.97 ns of setup over the slow table, and the
address, data and mask less.

The SRAM clock branch of section SRAM clock branch serves two clock pins (A_CLK of each macro) instead of eight,
and its window is 0.6 to 1.2 ns ahead of the earliest capture flop at the slow corner on the placement's
estimate. The clock report holds the routed layout to 0.5 to 1.2 ns, so the routed tree may come out 0.1 ns off
the estimate, and 1.2 ns is the report's far end in all three levels. The tree stage put the branch on level 0
of the core gate's tree with two root stages, which gave 0.682 ns (gen_ram[0], clock pins at 0.906 ns, capture
flops at 1.587 to 1.615 ns) and 0.686 ns (gen_ram[1]). The window first started at 0.7 ns, and after the spare
grid of the channel changed the best level gave 0.681 ns, so the stage stopped (Smiltene-EPS Design Review, row
47).

On the routed layout the SRAM clock pins lead their capture flops by 0.717 and 0.719 ns at the slow corner and
by 0.303 and 0.304 ns at the fast corner (clock report on sign-off's parasitics). The flow's hold repair put 66
buffers in front of the SRAM inputs, 54 on A_DIN and 12 on A_BM, of the block's 263 hold buffers. The table gives
the worst slack of each kind of SRAM path over both SRAMs, in the sign-off run of release 1.6 (run record
Single-port derivative). The block's worst setup is +1.408 ns at the slow corner (a window square into a direction
unit's sum) and its worst hold +0.410 and +0.126 ns at the slow and fast corners (s_axi_wdata[0] into HOLD), in
both modes. By the stage report on the slow corner's parasitics the SRAM read into the capture flops uses 73% of
the period, and the stages from the window register to the output register use 78% to 83%.

.. list-table:: SRAM paths of the final layout, worst slack (ns)
   :header-rows: 1

   * - Path
     - Slow corner
     - Fast corner
   * - Read, A_CLK to the capture flops and holding register (setup)
     - 2.264
     - 5.983
   * - Read (hold)
     - 4.363
     - 1.543
   * - Inputs, setup (worst at A_MEN)
     - 3.716
     - 6.420
   * - Inputs, hold (worst at A_DIN)
     - 0.478
     - 0.174

Floorplan
---------

The derivative keeps the owner's rules for the outline: a rectangle about twice as wide as tall at 53% starting
utilization, fixed at the derivative's own RTL freeze. By the method of section Outline, its first synthesis
has 449,904.1 µm² of standard cells (with scan flops and a tie cell for each tied pin) and 186,361.1 µm² of
SRAMs, 636,265.2 µm² in all, which needs 1,200,500 µm² of core at 53%. With the die twice as wide as tall and
margins of 10.08 µm and 11.34 µm, the core height h solves (2(h + 22.68) − 20.16)·h = 1,200,500, so h = 768.5 µm,
which rounds to 203 rows of 3.78 µm (767.34 µm). The width is then 1,200,500 / 767.34 = 1,564.5 µm, or 3,259
sites of 0.48 µm (1,564.32 µm). The core runs from (10.08, 11.34) to (1574.40, 778.68) µm at a starting
utilization of 53.01%, and the die is 1584.48 × 790.02 µm (width 2.006 × height, 1,251,771 µm²), 22.9% less
than the grades' 1805.28 × 899.64 µm (1,624,102 µm²).

The outline is pinned in flow/config_sp.mk and held by goals on the die and core sizes in the derivative's
sign-off configuration. The floorplan check reads 52.89% on the placed netlist (634,855 µm² of cells and SRAMs),
0.11 points from the freeze figure.

The SRAMs lie at the west end, as the grades' pairs do, both starting at the west core edge (x 10.08 µm).
gen_ram[0] is placed R0 against the north core edge (lower left at y 659.90 µm) and gen_ram[1] MX against the
south edge (y 11.34 µm), so that all 346 signal pins of each face a channel 529.78 µm tall (y 130.12 to 659.90). The 20 µm halos on the
pin edges leave 489.8 µm of rows, where the capture flops, the holding register and the write registers line
the pins and the window sits at the channel's east mouth. East of the SRAMs and their 5 µm side halo
(x 799.56 µm) the directional units, the compare tree, the select and the output stage follow the data flow as in
the grades.

The pins come from the 120 MHz grade's pin table, with the same edges, layers, shapes and order, mapped by the
floorplan script. The pixel input keeps its spacing and is centred on the channel (west edge, y 379.58 to
388.18 µm), and the pixel output on the die's middle (east edge, y 375.38 to 383.98 µm), both moved by whole
tracks. The 120 south pins keep their order east of the south SRAM. Buses keep their pitch, and the gaps between
groups shrink by a factor of 0.820 to fit between the SRAM's halo and the east end: core_clk at x 819.36 µm,
then axi_clk, the resets, scan_mode and scan_en up to x 868.32 µm, the AXI4-Lite pins at x 880.8 to 973.9 µm and
the scan pins at x 1160.2 to 1535.5 µm.

The grid keeps the grades' layers and pitch: Metal1 followpins, and vertical TopMetal1 straps in VDD and VSS
pairs, 2.2 µm wide at a pitch of 75.6 µm (21 of each), which are the supply pins. Over each SRAM, horizontal
Metal5 straps cross its Metal4 supply pins and join TopMetal1. On this macro VDD! reaches only 38.8 µm from the
pin edge and VDDARRAY! covers the far 73.3 µm, with a gap between them, so the grid script reads each SRAM's own
VDD! and VDDARRAY! shapes by query and picks the one strap offset that puts at least two VDD straps wholly inside
every band. It found 6.4 µm, with every such strap 5.4 µm or more inside its band, and the check after the grid
counts 2 and 3 VDD straps over gen_ram[0]'s VDD! and VDDARRAY! bands and 2 and 4 over gen_ram[1]'s. The static
IR drop is 0.98 mV (0.08%) on the worse rail, within the block's 1% share.

Spares and scan
---------------

The spare clusters of section Spare cells sit on a grid of 7 × 4 in the channel and 7 × 6 east of the SRAMs, 70
clusters and 1,260 cells, about one cluster per 17,000 µm² of core, near the grades' 18,400 µm². The channel is
490 µm tall between the halos, and with three rows there, as in the grades, 312 logic cells lay up to 147.8 µm
from the nearest spare of some kind. With four rows every logic cell has every kind within 128.9 µm, against the
aim of 130 µm. Each spare flop sits on a leaf of the clock tree (68 of the gated core_clk, one of core_clk and
one of axi_clk), and the spare list names them.

All 3,668 flops are scan flops, in eight chains of 459 (chains 0 to 3) and 458 flops (chains 4 to 7), so the
shift of one pattern is 459 cycles. Chain 3 starts with the 78 axi_clk flops and holds one lockup latch after
them. The 70 spare flops are on no chain.

Power
-----

The plan's figures come from the kit's typical Liberty and are estimates. A read of the single-port macro costs
49.63 pJ and a write 63.44 pJ, so a pair of columns costs 2 × 49.63 + 63.44 = 162.7 pJ, or 81.35 pJ a pixel,
where release 1.5's four macros cost 4 × 19.57 + 23.47 = 101.7 pJ a pixel. Release 1.5's SRAMs measured
10.16 mW on the workload run, so at the same ratio the two macros should draw about 8.1 mW. The 109 new flops add
about 0.6 mW at 5.9 µW each, and the block should draw about 54.4 to 54.9 mW against release 1.5's 55.99 mW,
before the hold buffers on the SRAM inputs. The goal in the derivative's sign-off configuration is at most
55.99 mW.

Measured, the sign-off run of release 1.6 (run record Single-port derivative) gives 54.16 mW on the workload run,
1.83 mW under the goal. The table sums sign-off's power per instance by unit with scripts/power_breakdown.py,
beside release 1.5's 120 MHz figures (run record Power recovery, make GRADE=sp power-breakdown-grade). The SRAM
row equals sign-off's macro group.

.. list-table:: Measured power on the workload run (mW)
   :header-rows: 1

   * - Unit
     - Release 1.5, 120 MHz
     - Single-port derivative
     - Difference
   * - SRAMs
     - 10.162
     - 7.412
     - −2.750
   * - Line buffer logic
     - 1.220
     - 2.668
     - +1.448
   * - AXI registers and framer
     - 1.550
     - 1.300
     - −0.250
   * - Clock tree
     - 7.020
     - 7.067
     - +0.047
   * - Window, delay line, direction units, compare and select, output stage, spare cells and the rest
     - 36.038
     - 35.717
     - −0.321
   * - Total
     - 55.993
     - 54.164
     - −1.829

The SRAMs save 27%, more than the 20% of the estimate, and as in release 1.5 we have not traced which of the
macro's power tables gives the difference. The line buffer logic gains 1.45 mW, more than the 0.6 mW planned for
the new flops, since it now also holds the selects in front of the capture flops, the write data and mask
selects and the 66 hold buffers on the SRAM inputs. The framer draws 0.25 mW less, which we have not traced
either. The power figure counts no glitches.

The other figures of the sign-off run and its verdict are given in run record Single-port derivative, section
Sign-off, and the derivative's views in Smiltene-EPS Integration Notes, section Levels and views.


RTL freeze
==========

RTL freeze is declared at the RTL of commit af619c3. The synthesized netlist of that RTL (23,666 cells,
4,101 flops) gives, by the method in section Outline, a core of 1785.12 × 876.96 µm and a die of
1805.28 × 899.64 µm at a starting utilization of 53.01%. These figures are pinned in flow/config.mk and
held by goals on the die and core size in the sign-off configuration. Later RTL changes need a reason from
a report, a review or a failing test. The first, at commit 341b642, adds assertions for the clock gate, the
line-buffer reads and the framer's reset values, for three mutants that the sign-off report left (run record
Closure); synthesis ignores them, and the netlist is the same. Later releases changed the RTL for CONTROL and
BYPASS (release 1.2), the bypass pixel's kept buffers (release 1.3), HOLD (release 1.4) and power (release 1.5,
section Power recovery), each from a reviewed plan. Release 1.6 adds the single-port line buffer beside the
two-port one, selected by the derivative's design file alone, and the derivative's outline is frozen at its own
RTL freeze (section Single-port derivative). The stage estimates with wires, the power and the IR drop in this document are estimates until the
sign-off run gives them.