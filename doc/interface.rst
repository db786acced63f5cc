======================
Smiltene-EPS Interface
======================

Smiltene-EPS takes a stream of 8-bit pixels from the scan converter and gives the smoothed image to the display
compositor as a second stream, one pixel per core clock in each direction. An AXI4-Lite slave holds the line
length, the number of lines per frame, the gain, the bypass and hold bits and a status register. This document
gives what is seen at the ports and registers, fully enough to verify the block from. How each output value is computed is given in
Smiltene-EPS Specification, section Filter.


Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 120 MHz (8.333 ns), or 140 MHz (7.142 ns) in the 140 MHz grade
   * - axi_clk
     - in
     - 1
     -
     - register clock, 60 MHz (16.666 ns), or 70 MHz (14.284 ns) in the 140 MHz grade, divided from core_clk,
       rising on every other rising edge of core_clk
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - reset of the core domain, active low
   * - axi_rst_n
     - in
     - 1
     - asynchronous
     - reset of the AXI domain, active low
   * - s_axis_tvalid
     - in
     - 1
     - core_clk
     - input pixel valid
   * - s_axis_tdata
     - in
     - 8
     - core_clk
     - input pixel, unsigned
   * - s_axis_tuser
     - in
     - 1
     - core_clk
     - start of frame, marks pixel (0, 0)
   * - s_axis_tlast
     - in
     - 1
     - core_clk
     - end of line, checked against LINE_LENGTH only
   * - m_axis_tvalid
     - out
     - 1
     - core_clk
     - output pixel valid
   * - m_axis_tdata
     - out
     - 8
     - core_clk
     - output pixel, unsigned
   * - m_axis_tuser
     - out
     - 1
     - core_clk
     - marks output pixel (0, 0)
   * - m_axis_tlast
     - out
     - 1
     - core_clk
     - marks the last pixel of each output line
   * - s_axi_awvalid, s_axi_awaddr
     - in
     - 1, 8
     - axi_clk
     - write address
   * - s_axi_awready
     - out
     - 1
     - axi_clk
     - write address ready, the same signal as s_axi_wready
   * - s_axi_wvalid, s_axi_wdata, s_axi_wstrb
     - in
     - 1, 32, 4
     - axi_clk
     - write data and byte strobes
   * - s_axi_wready
     - out
     - 1
     - axi_clk
     - write data ready
   * - s_axi_bvalid, s_axi_bresp
     - out
     - 1, 2
     - axi_clk
     - write response
   * - s_axi_bready
     - in
     - 1
     - axi_clk
     - write response ready
   * - s_axi_arvalid, s_axi_araddr
     - in
     - 1, 8
     - axi_clk
     - read address
   * - s_axi_arready
     - out
     - 1
     - axi_clk
     - read address ready
   * - s_axi_rvalid, s_axi_rdata, s_axi_rresp
     - out
     - 1, 32, 2
     - axi_clk
     - read data and response
   * - s_axi_rready
     - in
     - 1
     - axi_clk
     - read data ready
   * - scan_mode
     - in
     - 1
     - static
     - 0 in functional use, 1 in scan
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable, 0 in functional use
   * - scan_in
     - in
     - 8
     - shift mode
     - scan chain inputs, unused in functional use
   * - scan_out
     - out
     - 8
     - shift mode
     - scan chain outputs, 0 in the RTL, the last flop of each chain in the netlist
   * - VDD, VSS
     - supply
     -
     -
     - TopMetal1 straps

That is 142 signal pins. Neither stream has tready, because neither has backpressure, and the AXI4-Lite slave
has no prot signals. In functional use scan_mode and scan_en are held at 0, and the value of scan_out is not
defined.


Pixel input
===========

A pixel is transferred at each rising edge of core_clk at which s_axis_tvalid is 1 and the core domain is out
of reset. There is no tready, so the block takes each such pixel. A frame must keep these rules, where L and R
are the values of LINE_LENGTH and FRAME_LINES that its start of frame copies (section Registers):

1. The first pixel of the frame has tuser = 1, and no other pixel of the frame has.
2. Each line has L pixels, with tlast = 1 on its last pixel and 0 on the others.
3. After the last pixel of a line at edge n, no pixel is transferred before edge n + 5 (at least four idle
   cycles).
4. The frame has R lines.
5. After the last pixel of the frame at edge n, no pixel is transferred before edge n + 5 + 4·P (four idle
   cycles and four idle lines of the frame's line period P, below).

s_axis_tvalid may be low inside a line. Such a bubble moves nothing, and the line continues with the next
transferred pixel. The gaps between lines may vary as long as each keeps rule 3. At full rate a frame of
512-pixel lines has a line every 516 cycles and a frame every 516 lines, 266,256 cycles.

The line period P of a frame is the fewest core cycles from the first pixel of one of its lines to the first
pixel of the next. In a frame of one line P is L + 4. The block counts P up to 65,535 cycles, and a longer period
is taken as 65,535. A scan converter that leaves g idle cycles after every line, with no bubbles, gives
P = L + g, and it must then leave four idle lines of L + g cycles after the frame.


Pixel output
============

The block gives R lines of L output pixels in raster order for each frame. Output pixel (r, c) is
transferred, with m_axis_tvalid = 1, 8 core cycles after the slot (r + 4, c + 4), so a slot at edge n gives
its output at edge n + 8. The slots are the following, with s_k the edge of the first pixel of input row k
and e_k that of its last:

- for c + 4 < L and r + 4 < R, the edge that transferred input pixel (r + 4, c + 4),
- for c + 4 ≥ L and r + 4 < R, edge e_k + 1 + (c + 4 − L) with k = r + 4 (a border slot of that row),
- for r + 4 ≥ R, edge v + (r + 4 − R)·P + (c + 4), with v the later of s_(R−1) + P and e_(R−1) + 5 (a slot of
  the virtual rows that the block makes after the last line).

The block makes the four virtual rows at the frame's line period, so they stand for the four idle lines that
follow the frame. Each output pixel therefore leaves 8 cycles after its slot, which is the input pixel, or the
border or idle cycle, four lines below and four columns right of it. Where every line of the frame starts P
cycles after the one before and has no bubble, output pixel (r, c) leaves 4·P + 12 cycles after input pixel
(r, c), the bottom four output lines included. At full rate with 512-pixel lines that is 2,076 cycles, at the
same place in the image. Lines of unequal periods, bubbles, or a period over 65,535 cycles shift output lines
against that fixed offset, while each pixel still leaves 8 cycles after its slot. Output lines keep the bubbles
of the input line from which they come.

m_axis_tuser is 1 on output pixel (0, 0) only, and m_axis_tlast is 1 on output pixel (r, L − 1) of every
output line. While m_axis_tvalid is 0, m_axis_tdata, m_axis_tuser and m_axis_tlast are 0. The receiver cannot
stall the output.


Broken input rules
==================

The block does not stop on a broken rule. It keeps to LINE_LENGTH and FRAME_LINES, as the table says, and sets a
sticky STATUS flag. When a new frame starts early, the old frame's outputs that are already in the pipeline (up
to 8 cycles of them) still leave with their own gain, and its outputs whose slots do not happen are not produced.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Flag
   * - tuser = 1 on a pixel in mid-line
     - The pixel starts a new frame as its pixel (0, 0). The rest of the old frame is not produced, and the
       output line in progress ends without tlast.
     - SOF_IN_LINE
   * - A line starts within four cycles of the last real line (a pixel at edge e_k + 1 to e_k + 4) with
       tuser = 0
     - The pixel is dropped and the border cycle happens as usual. The first pixel after the four border
       cycles becomes column 0 of the next line, so that line and the lines after it are framed from there.
     - LINE_GAP
   * - tuser = 1 within four cycles after a line
     - The pixel starts a new frame. The old frame's outputs that needed the rest of its border cycles and
       its later rows are not produced.
     - LINE_GAP
   * - tlast = 1 on a column other than L − 1, or tlast = 0 on column L − 1
     - The pixel is used as usual. Framing follows LINE_LENGTH only.
     - TLAST_ERR
   * - A frame with fewer lines than FRAME_LINES, followed by a new tuser
     - The block waits for the missing lines, with the frame's last four lines still inside and BUSY at 1.
       The new tuser starts a new frame, and the old frame's last output lines are not produced.
     - FRAME_SHORT
   * - A frame with more lines than FRAME_LINES
     - The bottom rows are produced from line R − 1 as usual, so the frame's output is complete. The extra
       pixels are dropped. A pixel in the four border cycles after line R − 1 sets LINE_GAP instead.
     - UNFRAMED
   * - A new frame (tuser = 1) during the bottom flush, which ends with the last border slot of virtual row
       R + 3, including the border cycles of the virtual lines and the empty cycles before each
     - The flush stops and the new frame starts. The bottom output lines not yet produced are dropped.
     - FLUSH_CUT
   * - Pixels with tuser = 0 during the bottom flush, its border cycles included, or while no frame is open, for
       example after a reset until the next tuser
     - The pixels are dropped.
     - UNFRAMED
   * - Pixels during a core reset
     - Ignored, as if tvalid were 0.
     - none

Rule 5 keeps a new frame clear of the bottom flush. A bubble in the frame's last line can end the flush before
the edge that rule 5 gives, and a start of frame after the flush has ended is then taken without a flag and
without loss.

Each flag of a pixel is set at the first core edge after the edge that transferred the pixel. The framer
registers the broken rule at the pixel's edge n, and the flag takes it at edge n + 1. TLAST_ERR is checked only
on pixels that are taken into a frame. A broken rule can lead to others, a short line giving
TLAST_ERR on the following lines, for example.


Registers
=========

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Contents
   * - 0x00
     - LINE_LENGTH
     - R/W
     - 9:0
     - 512 (0x200)
     - pixels per line, 1 to 512
   * - 0x04
     - FRAME_LINES
     - R/W
     - 10:0
     - 512 (0x200)
     - lines per frame, 1 to 1,024
   * - 0x08
     - GAIN
     - R/W
     - 5:0
     - 0x10
     - unsigned, two integer and four fraction bits (gain = value / 16)
   * - 0x0C
     - STATUS
     - R, W1C
     - 6:0
     - 0
     - BUSY and sticky flags, below
   * - 0x10
     - CONTROL
     - R/W
     - 0
     - 0
     - bit 0 BYPASS: 1 passes each frame through unchanged; bits 31:1 read 0 and ignore writes
   * - 0x18
     - HOLD
     - R/W
     - 0
     - 0
     - bit 0 HOLD: 1 makes a start of frame keep the settings of the frame before; bits 31:1 read 0 and
       ignore writes

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - BUSY
     - R
     - a frame is open, or an output pixel is still to leave
   * - 1
     - SOF_IN_LINE
     - R, W1C
     - a start of frame came in mid-line
   * - 2
     - LINE_GAP
     - R, W1C
     - a pixel came within four cycles after a line
   * - 3
     - FRAME_SHORT
     - R, W1C
     - a start of frame came before FRAME_LINES lines
   * - 4
     - FLUSH_CUT
     - R, W1C
     - a start of frame came during the bottom flush
   * - 5
     - UNFRAMED
     - R, W1C
     - a pixel came while no frame was open, or during the bottom flush
   * - 6
     - TLAST_ERR
     - R, W1C
     - tlast disagreed with LINE_LENGTH

The slave decodes address bits 7:2 and ignores bits 1:0. Bits above a register's field read 0 and are ignored
when written. Responses are OKAY (0b00) and SLVERR (0b10).

- A write honors wstrb by byte. The new field is taken from (old & ~mask) | (wdata & mask), where mask has
  the bytes whose strobe is 1. For example, a write of 0x10 with wstrb = 0b0001 to LINE_LENGTH holding 0x200
  gives 0x210, which is out of range.
- A LINE_LENGTH or FRAME_LINES write whose new field lies outside its range (0, or above 512 or 1,024) is
  answered SLVERR and changes nothing. Every GAIN value is legal.
- A STATUS write clears the flags whose wdata bit is 1, if wstrb[0] is 1. Bit 0 and the other bytes are
  ignored, so a write with wstrb[0] = 0 is answered OKAY and clears nothing.
- A CONTROL write takes wdata[0] into BYPASS if wstrb[0] is 1, and is answered OKAY whatever the strobes. With
  wstrb[0] = 0 it changes nothing. A CONTROL read returns BYPASS in bit 0 and 0 above, with OKAY.
- A HOLD write takes wdata[0] into HOLD if wstrb[0] is 1, and is answered OKAY whatever the strobes. With
  wstrb[0] = 0 it changes nothing. A HOLD read returns HOLD in bit 0 and 0 above, with OKAY. Bits 31:1 are
  ignored today but may gain a meaning in a later release, so software writes them 0.
- Offset 0x14 and offsets 0x1C to 0xFC are not mapped. A read returns 0 with SLVERR, and a write is answered
  SLVERR and has no effect.
- Change from release 1.1: offset 0x10 was not mapped there, and a read or write of it was answered SLVERR. From
  release 1.2 it is CONTROL and is answered OKAY. Software that probed 0x10 for an error must take 0x14.
- Change from release 1.3: offset 0x18 was not mapped there, and a read or write of it was answered SLVERR. From
  release 1.4 it is HOLD and is answered OKAY. Offset 0x14 stays unmapped, and CONTROL's bits are unchanged, so
  software of release 1.3 that writes CONTROL = 0xFFFFFFFF still sets only BYPASS.
- Release 1.5 changes nothing that is seen at the ports or registers. The ports, registers, timing, latency of 8
  cycles and behavior in every case, broken input rules included, are those of release 1.4. Only the contents
  of the line-buffer SRAMs differ, and they are not visible at the ports.
- Release 1.6 adds the single-port derivative, smiltene_eps_sp, with two single-port SRAMs in an outline of its
  own (Smiltene-EPS Specification, section Single-port derivative). It changes nothing at the ports or
  registers. Every statement of this document holds for it as it does for the 120 MHz grade, including the
  timing, the latency and the outcome of every broken input rule.
- rdata and rresp are defined while rvalid is 1, and bresp while bvalid is 1.

A write changes its register at the handshake edge, so a read with a later handshake returns the new value.
The core copies LINE_LENGTH, FRAME_LINES, GAIN and CONTROL's BYPASS when it accepts a start of frame, and the
frame keeps those copies to its last output pixel. A start of frame transferred at a core edge after a write's handshake edge
copies the new value, and one transferred at the handshake edge itself copies the old one, because the register
changes only after that edge. The gain of a frame, which every one of its output pixels uses, is therefore the
value that GAIN holds at the edge that transfers the frame's start of frame, and a frame is smoothed or passed
through as a whole by the value that BYPASS holds at that edge.

Every write handshake edge T is also a core edge, and the core edge after it, T + 1, falls between two axi_clk
edges. A write to GAIN or CONTROL with its handshake at T therefore reaches the core at T + 1, whichever phase of
the 2:1 relation the pixel stream keeps:

.. list-table::
   :header-rows: 1

   * - Start of frame transferred at core edge
     - Phase
     - The frame takes
   * - T − 4 to T − 1
     - either
     - the old value
   * - T (the handshake edge itself)
     - on an axi_clk edge
     - the old value
   * - T + 1 (the edge at which the write reaches the core)
     - between axi_clk edges
     - the new value
   * - T + 2 to T + 4
     - either
     - the new value

GAIN and CONTROL written one after the other, with their handshakes at T1 < T2, apply from the same frame,
the first whose start of frame is transferred after T2, unless a start of frame is transferred between them.
Two writes are at least three axi_clk cycles apart, so that window is the core edges T1 + 1 to T2, and
a frame that starts in it takes the new value of the first register written and the old value of the second,
as the table gives for each register. A master that must switch both at one frame writes them while no start of
frame can come, such as in the blanking after a frame's last line, or puts them between two writes of HOLD.

Frame settings hold
-------------------

HOLD lets a master change several settings at one frame without timing its writes to the stream. While HOLD
is 1, an accepted start of frame keeps the copies of LINE_LENGTH, FRAME_LINES, GAIN and BYPASS that the frame
before used, and the new frame runs with them exactly as that frame did. The registers themselves change at their
writes as usual and read back the new values. HOLD is read at the edge that transfers the start of frame, by
the same rule as GAIN and BYPASS: a HOLD write with its handshake at T reaches the core at T + 1.

A preset change is three or more writes:

1. HOLD = 1, handshake at T1.
2. The registers to change, CONTROL among them, in any order.
3. HOLD = 0, handshake at T3.

.. list-table::
   :header-rows: 1

   * - Start of frame transferred at core edge
     - The frame takes
   * - T1 or earlier
     - the registers as they stand at that edge, as without HOLD
   * - T1 + 1 to T3
     - the copies of the frame before, whatever was written in between
   * - T3 + 1 or later
     - the registers, so every value written in step 2 applies from this frame on

A start of frame at T1 itself sees HOLD at 0 and copies the registers, which step 2 has not changed yet. One at
T3 itself still sees HOLD at 1 and keeps the copies. The last register write of step 2 and the HOLD = 0 write
are at least three axi_clk cycles apart, like any two writes, so no start of frame can take some of the new
values and not others, unless a core reset comes between the writes, after which the first start of frame
copies the registers as they stand. A frame in progress is never changed by HOLD, since HOLD acts only at a start
of frame.

The first start of frame after a core reset copies the registers whatever HOLD is, because the core reset clears
the copies. An AXI reset alone clears HOLD and the registers at one time, so a start of frame at that time sees either
HOLD still at 1 and keeps the copies whole, or HOLD at 0 and copies the reset values (512, 512, 0x10,
BYPASS 0), never a mix. The core keeps its copies through an AXI reset, so a master that writes HOLD = 1 again before the
next start of frame keeps the settings from before the reset, while the registers read their reset values. A
core reset alone leaves HOLD as it is.

BUSY reads 1 in a read whose handshake edge follows the transfer of an accepted start of frame. It reads 0 from
the edge after the one that transfers the frame's last output pixel, if no new frame has started by then. A
frame with fewer lines than FRAME_LINES keeps BUSY at 1 until the next start of frame.

A flag set at core edge t is returned by a read whose handshake edge comes after t. A STATUS write with its
handshake at edge T clears at the next core edge, T + 1, so a read at the following axi_clk edge sees the
cleared flags. A flag set at edge T + 1 stays set, as does any flag set later.


AXI4-Lite transfers
===================

The slave handles one write and one read at a time, and the two are independent.

A write needs awvalid and wvalid together, in either order of arrival. At an axi_clk edge that finds both at 1,
with awready at 0, no write response pending and the AXI domain out of reset, awready and wready (one signal)
rise for one cycle. The next edge is the handshake edge. The write takes effect there, and bvalid rises with
bresp and stays at 1 until an edge at which bready is 1. A new write is not taken while bvalid is 1.

A read works alike with arvalid and arready. At the handshake edge rdata and rresp are captured and rvalid
rises, and it stays at 1 until an edge at which rready is 1.

For example, with bready held at 1, awvalid and wvalid seen at edge 1 give ready in the cycle after edge 1, the
handshake at edge 2, bvalid from edge 2 to edge 3, and for a second write held on the bus, ready after edge 4
and its handshake at edge 5. So a write or a read takes at least three axi_clk cycles. Masters must hold valid
until ready, as AXI requires. If a master drops valid early, ready can still rise for one cycle with no
transfer.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write handshake at one edge on one register
     - The read returns the value before the write.
   * - A read and a write on different registers, or at different edges
     - Independent. A read returns the effect of all writes whose handshake came at an earlier edge. The order
       in which a master issues them is free.
   * - A STATUS clear (write at edge T) and a hardware set of the same flag
     - The clear acts at core edge T + 1. A flag set at T + 1 or later stays set, one set at T or earlier is
       cleared.
   * - A STATUS read and a hardware set at its handshake edge
     - The read returns the flag as it stood before that edge, and the next read returns it set.
   * - A register write in mid-frame
     - The register changes at once. The frame in progress keeps its copies, and the next start of frame
       copies the new value.
   * - A register write and a start of frame at one edge
     - The start of frame copies the old value.
   * - A GAIN or CONTROL write or an AXI reset between frames at minimum blanking
     - The earlier frame keeps its gain and its BYPASS setting for all its output pixels, the 7 that leave after
       the next start of frame included.
   * - A CONTROL write whose effect reaches the core at the edge that transfers a start of frame (T + 1)
     - That frame takes the new BYPASS, in either phase of the pixel stream. One transferred at T takes the old
       value.
   * - A start of frame while the AXI domain is in reset
     - The frame copies the reset values (512, 512, 0x10, BYPASS 0), and is smoothed. HOLD is 0 in reset.
   * - A HOLD write and a start of frame at one edge T
     - The start of frame sees the old HOLD. At T + 1 it sees the new one.
   * - A register write and a start of frame at one edge while HOLD is 1
     - The start of frame keeps the copies of the frame before, as at any edge while HOLD is 1.
   * - A register write and the HOLD = 0 write at neighbouring handshakes (three axi_clk cycles apart)
     - A start of frame between them keeps the copies. The first after the HOLD = 0 handshake takes both.
   * - A start of frame while HOLD is 1 and LINE_LENGTH has been written with a new value
     - The frame keeps the old line length for every line, its first pixel and tlast check included.
   * - A STATUS access while the core alone is in reset
     - Answered SLVERR with rdata 0, and changes nothing. A write then clears nothing, now or after the reset.
   * - A LINE_LENGTH, FRAME_LINES, GAIN, CONTROL or HOLD access while the core alone is in reset
     - Answered as usual.
   * - An AXI reset during a transfer (port first sampled low at edge n, section Resets)
     - A transfer whose handshake comes at edge n + 1 or later is lost without a response. A write with its
       handshake at edge n or earlier took effect, a STATUS clear included, and its response reaches the
       master only if bready is 1 at edge n + 1. The reset then restores LINE_LENGTH, FRAME_LINES, GAIN, CONTROL
       and HOLD.


Resets
======

Each domain has its own reset port, sampled by a two-flop synchronizer on its own clock. The clocks must run
during a reset. Let n be the first rising edge of a domain's clock at which its port is sampled low.

- Up to edge n the domain works as usual.
- At edge n + 1 its flops still take their inputs, but the internal reset asserts right after that edge and
  clears them. A transfer at edge n + 1 (a pixel, an AXI handshake) is therefore lost, while a receiver that
  samples the outputs at edge n + 1 still sees the values of edge n. Outputs may pulse briefly in the cycle after
  edge n + 1, between the capture and the clear, which a receiver that samples on edges does not see.
- From edge n + 2 the domain is in reset.

Let m be the first rising edge at which the port is sampled high again. The internal reset releases right after
edge m + 1, and edge m + 2 is the first edge at which the domain works again. Where the port changes close to
an edge, the synchronizer may see the change one edge later.

Minimum length
--------------

A reset port must be low at two consecutive rising edges of its clock with the clock running, which takes at
least two periods (16.7 ns for core_rst_n and 33.3 ns for axi_rst_n). A low that starts close to an edge may be
missed at that edge, so the second edge gives one clean sample, and that sample asserts the internal reset for at
least one full cycle. One cycle is enough. Every control flop of the domain, and every flop that the other
domain reads, clears asynchronously as soon as the internal reset asserts. The framer, the pipeline markers, the
SRAM capture flops, the output register, the flags, the AXI handshake, the registers and the clear toggle and
mask are therefore all cleared at once, and no pipeline or handshake needs further cycles. The data flops of the
datapath (about 3,200) and the line buffers are not cleared and need not be. No output depends on the data flops
before valid data has passed, because the markers and the output register are reset, and the rows of a new frame
never read lines from before its row 0. The only state that passes between the clocks, the clear
toggle, is made harmless because the mask is cleared with it. A shorter low either resets the domain fully or is
not seen at all.

Core reset alone
----------------

- The pixel input is ignored, and m_axis_tvalid, tdata, tuser and tlast are 0.
- The frame in progress is abandoned, and its outputs still in the pipeline are lost.
- The STATUS flags and BUSY are 0, and a STATUS access is answered SLVERR.
- LINE_LENGTH, FRAME_LINES, GAIN, CONTROL and HOLD keep their values and answer as usual.
- A bypassed frame in progress is abandoned like any other. The next frame copies BYPASS afresh.
- The first start of frame after the reset copies the registers, even with HOLD at 1.
- After the reset no frame is open. The block waits for the next start of frame and drops other pixels
  (UNFRAMED).

AXI reset alone
---------------

axi_rst_n is the reset of the AXI4-Lite interface. Assert it together with the reset of the AXI master, or only
while no access to the block is outstanding and none starts. A transfer can lose its response to the reset
(section Requests that meet), and a master that is not reset then waits for it for ever. For example, awvalid
and wvalid rise after axi_clk edge 18, and axi_rst_n falls half a core cycle later and is first sampled low at
edge 19 (n). awready and wready are 1 at edge 20, the write handshakes there, and no edge sees bvalid at 1.

With core_rst_n high, an AXI reset does the following:

- awready, wready, bvalid, arready and rvalid are 0, and no transfer is accepted.
- LINE_LENGTH, FRAME_LINES, GAIN, CONTROL and HOLD return to 512, 512, 0x10, 0 and 0, and the clear toggle and
  mask to 0.
- The frame in progress goes on with its copies, its gain and its BYPASS setting, so a bypassed frame stays
  bypassed to its last pixel, and the STATUS flags are kept. The next frame is smoothed unless CONTROL is
  written again before its start of frame. With HOLD cleared, that frame copies the registers even if HOLD was 1
  before the reset.

Both resets together do both of these.

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1

   * - After
     - Access at the first working edge (m + 2)
     - Outcome
   * - core reset
     - pixel with tuser = 1
     - Starts a frame as pixel (0, 0). Its outputs follow at the usual latency.
   * - core reset
     - pixel with tuser = 0
     - Dropped, UNFRAMED set at edge m + 3.
   * - core reset
     - STATUS read with its handshake at core edge m + 2
     - OKAY, with the flags and BUSY 0. A handshake at edges n + 2 to m + 1 is answered SLVERR.
   * - core reset
     - m_axis
     - tvalid stays 0 until the first output of a new frame.
   * - AXI reset
     - write with awvalid and wvalid at 1
     - Ready rises after edge m + 2 and the write takes effect at edge m + 3.
   * - AXI reset
     - read with arvalid at 1
     - Handshake at edge m + 3, returning the reset values, or STATUS as the core holds it.
   * - AXI reset
     - CONTROL write or read
     - As any write or read: a write takes effect at edge m + 3, and a read returns BYPASS 0, with OKAY.
   * - core reset
     - CONTROL write or read at the first axi_clk edge after the core's edge m + 2
     - Answered OKAY as usual, since the AXI domain was not reset. BYPASS is kept, and the first frame after the
       reset takes it.
   * - AXI reset
     - HOLD write or read
     - As any write or read: a write takes effect at edge m + 3, and a read returns HOLD 0, with OKAY.
   * - core reset
     - HOLD write or read at the first axi_clk edge after the core's edge m + 2
     - Answered OKAY, and HOLD is kept. The first frame after the reset copies the registers whatever HOLD is.

Resets in scan mode
-------------------

Scan mode is a test mode, and its resets are not timed. With scan_mode at 1 the synchronizers are bypassed and
each reset port drives its domain's internal reset directly. The ports must then change at a falling edge of
core_clk, half a period away from every rising edge of either clock. A change at the falling edge of axi_clk
would meet a rising edge of core_clk, and the core's start-of-frame copy of the registers would race the AXI
domain's clear.

With scan_mode = 1 and scan_en = 0 the block works as in functional use, except at the resets:

- A domain is in reset from the fall of its port. Its outputs clear at once (m_axis_tvalid, tdata, tuser and
  tlast for the core, awready, wready, bvalid and arready and rvalid for the AXI domain), so a receiver sees 0
  at the next rising edge. A pixel or an AXI handshake at that edge and at every edge while the port is low is
  lost, and a response that was pending is lost too.
- A STATUS access whose handshake comes while only the core's port is low is answered SLVERR and changes
  nothing. The other registers answer as usual.
- The domain works from the first rising edge after its port rises. A pixel with tuser = 1 there starts a frame
  as pixel (0, 0), and its outputs follow at the usual latency. A pixel with tuser = 0 there is dropped and sets
  UNFRAMED. A STATUS read with its handshake at that edge, if it is an axi_clk edge, is answered OKAY with the
  flags and BUSY 0.
- After an AXI reset, a write or a read whose valid is at 1 when the port rises sees ready after the first
  axi_clk edge that the domain works, and its handshake at the next axi_clk edge, returning the reset values.

So a low port at a single rising edge resets its domain, where the synchronizer in functional use needs two.
What each reset clears and keeps is the same as in functional use.
