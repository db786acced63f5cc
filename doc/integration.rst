==============================
Smiltene-EPS Integration Notes
==============================

Smiltene-EPS is the speckle smoother of the cardiac ultrasound SoC, a flat hard macro on IHP SG13G2 that sits
between the scan converter and the display compositor. It takes and gives one 8-bit pixel per core clock,
without backpressure, and has an AXI4-Lite slave for its registers. These notes give what the chip needs to
place, connect and time it. The ports and registers are specified in Smiltene-EPS Interface, and the function
and floorplan in Smiltene-EPS Specification.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
   * - core_clk
     - 120 MHz (8.333 ns)
     - 25 MHz (40 ns)
   * - axi_clk
     - 60 MHz (16.666 ns), divided from core_clk
     - 25 MHz (40 ns), in phase with core_clk

There are no asynchronous clocks. axi_clk must be divided from core_clk outside the block, so that each of its
rising edges meets every other rising edge of core_clk at the block's pins. The block times the paths between
the two clocks as ordinary single-cycle paths with both clocks in phase at the pins, and these paths do not
appear in the Liberty views. Any skew that the chip leaves between the two pins therefore has to fit in the
uncertainty that the block was timed with, 250 ps for setup and 50 ps for hold, jitter included.

Inside the block, core_clk runs up a trunk from the south edge to the middle of the die, and the axi_clk tree
is balanced to its insertion delay. The insertion delay of each clock is in the Liberty views.


Resets
======

core_rst_n and axi_rst_n are active low and asynchronous at the pins, one for each clock domain. Each is
synchronized inside the block, so the chip does not need to time them. The domains need no order. Either reset
may be asserted alone at any time, and the other domain goes on working. The clocks must run during a reset,
and each reset must be low for at least two rising edges of its own clock. Smiltene-EPS Interface, section
Resets, gives the lengths and the behavior cycle by cycle.

A simple power-up sequence is the following:

1. Start both clocks, and hold both resets low for at least two axi_clk periods.
2. Release the resets in either order.
3. Program LINE_LENGTH, FRAME_LINES and GAIN, and clear STATUS.
4. Start the pixel stream with a pixel that has tuser set.

The registers may also be written while frames run, and the next start of frame takes them up. After a core
reset the stream must restart with a start of frame. Pixels before it are dropped and set UNFRAMED, which
software may clear. In scan mode the synchronizers are bypassed, so both resets must be held high while the
chains shift.


Port timing
===========

The block is timed against these budgets. They count from the mean clock arrival at the block's registers, so
the insertion delay inside the block is in the Liberty views and not in the figures below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - s_axis_*
     - core_clk
     - 0, 3.3 ns
     -
   * - m_axis_*
     - core_clk
     -
     - 0, 3.75 ns
   * - s_axi_*
     - axi_clk
     - 0, 8.3 ns
     - 0, 8.3 ns
   * - scan_in, scan_out
     - both, shift mode
     - 0, 8.3 ns
     - 0, 8.3 ns
   * - core_rst_n, axi_rst_n
     - asynchronous
     -
     -

Inputs are timed with an sg13g2_buf_4 driving them, and outputs with 10 fF of load. scan_mode and scan_en are
static in each mode. In functional use scan_mode and scan_en are tied to 0, and scan_out carries no defined
value.


Pins and supplies
=================

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - pixel input (s_axis_*), at the height of the channel between the SRAMs, y 430.5 to 438.9 µm
     - 11
   * - East
     - pixel output (m_axis_*), near the output stage, y 430.5 to 438.9 µm
     - 11
   * - South
     - AXI4-Lite, clocks, resets and scan, east of the SRAM group, with core_clk at the middle (x 901.92 µm)
     - 120
   * - North
     - none
     - 0

The die is 1805.28 × 899.64 µm (Smiltene-EPS Specification, section Outline). It was frozen at RTL
freeze, and the LEF gives the final size and every pin.

Signals route on Metal1 to Metal5 inside the block. VDD and VSS are vertical TopMetal1 straps across the whole
block, 2.2 µm wide in pairs at a pitch of 75.6 µm, and they are the supply pins. The chip connects them from
its own grid by TopVia2 anywhere along their length. The block draws nothing on TopMetal2, so the chip may run
TopMetal2 over it freely. Those lines keep the kit's TM2.bR spacing of 5 µm wherever one is wider than 5 µm and
they run side by side for over 50 µm, power straps included.

The requirement is a static IR drop within 3% of the supply on each rail, counted from the chip's supply
down to the cells, and the drops of the two levels add. The block takes 1% of it from its TopMetal1 pins and
leaves 2% to the chip's grid down to those pins. At sign-off the block drew 71.2 mW on the full-rate workload
and dropped 0.08% on the worse rail, with its TopMetal1 pins taken as ideal sources (RTL freeze sign-off,
section Figures).


Hand-off views
==============

``make views`` builds the hand-off views from a clean checkout, running synthesis and the layout flow to the
final routed database on the way.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - final layout of the block, with the kit's SRAM and cell layouts merged
   * - LEF
     - abstract with the outline, the pins, the TopMetal1 supply straps and the obstructions
   * - Liberty
     - timing models of the block at the slow (1.08 V, 125 °C) and fast corners, with the clock insertion
       delays
   * - Netlist
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - constraints of the functional and scan shift modes

The latency is also measured on the final netlist in simulation, and the sign-off report records it.


Latency for the overlay
=======================

The output image has the same geometry as the input. Output pixel (r, c) lies at the same place as input pixel
(r, c), so the overlay needs no spatial offset, only a time offset. Output pixel (r, c) leaves 8 core cycles
after the input slot (r + 4, c + 4), for all pixels of the frame. The bottom four output lines come from
virtual lines that the block runs itself at the same line period.

With the input at full rate, lines of L pixels every L + 4 cycles, that puts each output pixel
4·(L + 4) + 12 core cycles after the input pixel at the same place. For 512-pixel lines this is 2,076 cycles,
four lines and 12 cycles. Where the input's line gaps are longer, the output keeps the same relation to the
input slots, and a compositor that aligns to m_axis_tuser and m_axis_tlast needs no count at all. The output
cannot be stalled, so the compositor must take each pixel as it comes.
