==============================
Smiltene-EPS Integration Notes
==============================

Smiltene-EPS is the speckle smoother of the cardiac ultrasound SoC, a flat hard macro on IHP SG13G2 that sits
between the scan converter and the display compositor. It takes and gives one 8-bit pixel per core clock,
without backpressure, and has an AXI4-Lite slave for its registers. These notes give what the chip needs to
place, connect and time it. The ports and registers are specified in Smiltene-EPS Interface, and the function
and floorplan in Smiltene-EPS Specification.

Release 1.2 adds the CONTROL register at AXI offset 0x10, whose bit BYPASS passes frames through unchanged with
the same latency (Smiltene-EPS Interface, section Registers). The chip's software must know two things:

- 0x10 now answers OKAY. In release 1.1 a read or write of 0x10 was answered SLVERR; software that probes an
  unmapped offset for the error response must use 0x14 to 0xFC, which still answer SLVERR.
- CONTROL resets to 0 (smoothing) with the AXI reset, and is copied at each start of frame like GAIN, so a write
  takes effect from the next frame whose start of frame comes after it, and a frame is never half bypassed.

Release 1.3 adds 85 clusters of spare cells for later metal-only changes and changes no function, pin or
timing path (section Spare cells). Release 1.3's layouts are release 1.2's with the spares put in, and release
1.2's were functional ECOs on release 1.1's (Smiltene-EPS Specification, sections Layout change of release 1.2
and Layout change of release 1.3). Outline, pins, supply pins and obstructions are unchanged, and each grade's
LEF has the outline, pins and obstructions of its release 1.2 and release 1.1 LEF, so the block drops into a
floorplan made for release 1.1. In the 140 MHz grade's LEF the antenna figures of s_axi_wdata[0] changed (the
partial Metal2 area from 15.26 to 15.64 µm²), because the wire behind that pin was routed again beside new
spares, and the chip's antenna check must take the new LEF.

Release 1.4 adds the HOLD register at AXI offset 0x18 (section HOLD for software) and changes only the masks
Metal1 to Metal4 and Via1 to Via3 of both grades (section Changed masks of release 1.4). Each grade's LEF is equal
to its release 1.3 LEF byte for byte, so nothing changes for the chip's floorplan, pins or antenna check.

Release 1.5 lowers the block's power and changes nothing at the ports or registers. Its layouts are new, so the
chip takes all masks, the new LEF for its antenna check and the new Liberty (section New layouts of release 1.5).

Release 1.6 adds a single-port derivative, smiltene_eps_sp, with the same function, ports and registers in a
smaller outline at 120 MHz. Its views are a third set, with the same cell name smiltene_eps, and a chip takes
one set whole (section Single-port derivative). The two grades' views are unchanged.


Clocks
======

The block comes in two speed grades from the same RTL, with the same outline, pins and supply pins. The chip
can take either grade's views. The 140 MHz grade is signed off as smiltene_eps_140 and its views carry that
name (section Hand-off views).

.. list-table::
   :header-rows: 1

   * - Port
     - 120 MHz grade
     - 140 MHz grade
     - Scan shift, both grades
   * - core_clk
     - 120 MHz (8.333 ns)
     - 140 MHz (7.142 ns)
     - 25 MHz (40 ns)
   * - axi_clk
     - 60 MHz (16.666 ns), divided from core_clk
     - 70 MHz (14.284 ns), divided from core_clk
     - 25 MHz (40 ns), in phase with core_clk

There are no asynchronous clocks. axi_clk must be divided from core_clk outside the block, so that each of its
rising edges meets every other rising edge of core_clk at the block's pins. The block times the paths between
the two clocks as ordinary single-cycle paths with both clocks in phase at the pins, and these paths do not
appear in the Liberty views. The block was timed with 250 ps of uncertainty for setup and 50 ps for hold,
which the chip's jitter may use. Skew that the chip leaves between the two pins comes on top, and the end of
this section gives how much the block allows.

Inside the block, core_clk runs up a trunk from the south edge to the middle of the die, and the axi_clk tree
is balanced to its insertion delay. The SRAM clock pins take an earlier branch than the registers, ahead of
the flops that capture their read data: by about 0.17 ns at the slow corner in the 120 MHz grade, and by
0.69 to 0.74 ns in the 140 MHz grade, whose SRAM read needs at least 0.4 ns. The table gives the insertion
delay from each clock pin to the registers and SRAMs, as the release sign-off run's parasitics give it with
the 5% derates (``make signoff``, clock report). The Liberty views carry the same trees as min and max clock
tree paths, without the derates.

.. list-table::
   :header-rows: 1

   * - Grade
     - Corner
     - core_clk, registers and SRAMs (min, mean, max)
     - axi_clk, registers (min, mean, max)
   * - 120 MHz
     - slow (1.08 V, 125 °C)
     - 1.059, 1.265, 1.303 ns
     - 1.246, 1.258, 1.286 ns
   * - 120 MHz
     - fast (1.32 V, −40 °C)
     - 0.438, 0.532, 0.551 ns
     - 0.538, 0.546, 0.558 ns
   * - 140 MHz
     - slow (1.08 V, 125 °C)
     - 0.999, 1.717, 1.780 ns
     - 1.664, 1.683, 1.725 ns
   * - 140 MHz
     - fast (1.32 V, −40 °C)
     - 0.422, 0.727, 0.746 ns
     - 0.693, 0.710, 0.730 ns

The minimum of core_clk is an SRAM clock pin in both grades. The registers alone spread over about 0.25 ns at
the slow corner.

The transfers between the two clocks leave room for skew between their pins. Their worst hold slacks, at the
fast corner where they are smallest, bound how far axi_clk may reach its pin after or before core_clk, with
the 50 ps uncertainty kept.

.. list-table::
   :header-rows: 1

   * - Grade
     - axi_clk after core_clk, at most
     - axi_clk before core_clk, at most
     - Setup across the clocks, worst
   * - 120 MHz
     - 0.19 ns
     - 0.17 ns
     - 4.8 ns
   * - 140 MHz
     - 0.18 ns
     - 0.24 ns
     - 3.4 ns

The clock report of ``make signoff`` prints these bounds for each grade and corner.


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
leaves 2% to the chip's grid down to those pins. At the release 1.1 sign-off, on the full-rate workload with
the TopMetal1 pins taken as ideal sources, the 120 MHz grade drew 71.3 mW and dropped 0.09% on the worse rail,
and the 140 MHz grade drew 83.2 mW and dropped 0.10% (run record Release 1.1). Release 1.5's layouts draw 55.99
and 65.52 mW and drop 0.08% and 0.09% (run record Power recovery).


Metal fill and density
======================

The LEF obstructs Metal1 to TopMetal1 over the whole block, except over each pin shape and its spacing on
the pin's own layer, so the chip's fill cannot reach inside it. The block therefore carries its own fill on Metal1 to Metal5 and TopMetal1, in the fill datatype of each layer,
inserted by the flow's fill stage from the rules in flow/fill.json. It carries no Activ, GatPoly or TopMetal2
fill. The kit's density rules were run on release 1.0's final layout (run record Closure, section Density), and again on both grades' layouts of releases 1.1, 1.2 and 1.3, which failed the same two global rules and no other (run records Release 1.1, Release 1.2 and Release 1.3). Release 1.3's Activ density is 30.65% (120 MHz) and 30.67% (140 MHz), and its GatPoly density 18.5%. The other densities below are release 1.0's.

.. list-table::
   :header-rows: 1

   * - Layer
     - Block density
     - Kit's global range
     - What the chip's fill must add
   * - Activ
     - 30.7%
     - 35 to 55%
     - Activ elsewhere on the die, about 0.071 mm² more than 35% of the rest of the die would hold, so that
       the die as a whole reaches 35%
   * - GatPoly
     - 18.5%
     - at least 15%
     - nothing
   * - Metal1 to Metal5
     - 43.2 to 47.2%
     - 35 to 60%
     - nothing over the block
   * - TopMetal1
     - 44.5%
     - 25 to 70%
     - nothing over the block
   * - TopMetal2
     - 0%
     - 25 to 70%
     - TopMetal2 fill over the block as over the rest of the die, keeping the TM2.bR spacing

Every 800 × 800 µm window inside the block meets the kit's window rules for Metal1 to Metal5. The block's fill
stays inside its core, 10 µm or more from its edge.


Hand-off views
==============

``make views`` builds the hand-off views of the 120 MHz grade in build/views from a clean checkout, running
synthesis and the layout flow to the final routed database on the way, and ``make views-check`` checks them
(below). ``make GRADE=140 views`` does the same for the 140 MHz grade in build/140/views, where every file
name starts with smiltene_eps_140 in place of smiltene_eps. The cell in every view is smiltene_eps in both
grades. The LEF, Liberty, SDC and spare list files of both grades are also committed in views/, and each grade's sign-off
run holds them equal to the built ones. The GDS, the netlist and the SPEF are built only.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - smiltene_eps.gds
     - final layout, with the kit's SRAM and cell layouts merged and the block's metal fill
   * - LEF
     - smiltene_eps.lef
     - outline, pins, the TopMetal1 supply straps as pins, and obstructions on Metal1 to TopMetal1 that
       leave each pin shape and its spacing open on the pin's layer
   * - Liberty
     - smiltene_eps_slow.lib, smiltene_eps_fast.lib
     - timing models at the slow (1.08 V, 125 °C) and fast (1.32 V, −40 °C) corners, each written in a
       session with only its corner loaded and timed on its own parasitics, with the clock insertion delays
   * - Netlist
     - smiltene_eps.v
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - smiltene_eps_slow.spef, smiltene_eps_fast.spef
     - parasitics of the final layout, with the wire capacitance at 1.12 and 0.88 times the nominal
       extraction, as sign-off times the two corners
   * - SDC
     - smiltene_eps_func.sdc, smiltene_eps_shift.sdc
     - constraints of the functional and scan shift modes, with the port budgets resolved against the
       block's clock arrival, so that neither file sources anything
   * - Spare list
     - smiltene_eps_spares.txt
     - each spare cluster's place, and its flop's place, clock and clock net, and the spares that release 1.4
       uses, with what each does (section Spare cells)

In release 1.4 the Liberty models are rebuilt from the new layouts, and the SDC files name another register
as the reference pin of the port budgets. That pin is picked at the mean clock arrival of the block's registers,
and the two flops that the change put to use now count in the mean; the budgets themselves are unchanged.

The models count from the block's clock pins with the insertion delay inside them. Time the chip with
propagated clocks: with ideal clocks the timer takes the models' insertion delay off every arc, and the port
timing moves by about 1.1 ns.

The view check compares the LEF with the final layout (outline, every port's edge, layer and position, the
supply pins, the obstructions, that no obstruction lies on or within spacing of a pin of its layer, and an
empty TopMetal2), times one instance of each Liberty model against the grade's own timing of its netlist and
parasitics with the interface's budgets, and reads both SDC files on the netlist. At release 1.1 the model and
the layout agreed within 8 ps for setup and 39 ps for hold at every port in both grades, against the 2% of
each grade's period that the check allows (run record Release 1.1). From release 1.5 each grade's LEF is also
compared with release 1.4's LEF of the same grade (``make views-compare``, in ``make signoff``): the footprint,
every pin shape and every obstruction are equal, and the pins' antenna figures, which differ, are listed apart
(section New layouts of release 1.5). ``make views-check-bad`` runs the checks on 18 bad copies of the views, one
fault each, and on one unchanged copy, and passes when every bad copy fails and the unchanged one passes.

The latency is also measured on the final netlist in simulation, in smoothed and in bypassed frames, and the
sign-off report records it. It is 8 core cycles in both grades and both settings of BYPASS, so 66.7 ns at
120 MHz and 57.1 ns at 140 MHz.


Spare cells
===========

Release 1.3 carries 85 clusters of spare cells in both grades, for later metal-only changes (Smiltene-EPS
Specification, section Spare cells). Each cluster holds 13 spares and five tie-low cells, 1,530 cells in all.

.. list-table:: Spares in each grade
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - In all
   * - flop
     - sg13g2_sdfrbpq_1
     - 1
     - 85
   * - mux
     - sg13g2_mux2_1
     - 2
     - 170
   * - nand
     - sg13g2_nand2_1
     - 2
     - 170
   * - nor
     - sg13g2_nor2_1
     - 2
     - 170
   * - xor
     - sg13g2_xor2_1
     - 1
     - 85
   * - aoi
     - sg13g2_a21oi_1
     - 1
     - 85
   * - oai
     - sg13g2_o21ai_1
     - 1
     - 85
   * - inv
     - sg13g2_inv_1
     - 2
     - 170
   * - buf
     - sg13g2_buf_2
     - 1
     - 85
   * - tie
     - sg13g2_tielo
     - 5
     - 425

Spares are named spare_<cluster>_<kind><n> (spare_c09r04_nand1), with the cluster's grid column and row, and
the ties spare_<cluster>_tie<n> on nets spare_<cluster>_low<n>. tie0 holds the flop's four inputs and sits
beside the flop. tie1 to tie4 hold the 25 gate inputs and sit with the gates at the cluster's grid point. Every
input is on a tie, and every output is open. The flop is held in reset, on no scan chain, and its clock pin is
on the clock tree.

In the 140 MHz grade 28 of the spare flops are on axi_clk, all by the AXI logic at the south edge, because
a flop draws power at every edge of its clock and the spares' power had to stay within 0.5 mW of release
1.2's (Smiltene-EPS Specification, section Spare flops and the clock tree).

Each grade's spare list is a hand-off view (smiltene_eps_spares.txt, smiltene_eps_140_spares.txt), written by
the spare check from the final layout and held equal to the committed one by sign-off. It gives, for each
cluster, the centre of its cells, the flop's place, the flop's clock (core_clk, core_clk_gated behind u_core_gate,
or axi_clk) and its clock net, and whether that net is a leaf of the tree or one level above the leaves.
Places are in µm from the block's origin.

.. include:: ../views/smiltene_eps_spares.txt
   :literal:

.. include:: ../views/smiltene_eps_140_spares.txt
   :literal:

Release 1.4 uses 48 spares in the 120 MHz grade and 58 in the 140 MHz grade. Each list above ends with them, one
a line with its kind, what it now does and the net it drives, and with the spares left of each kind:

.. list-table:: Spares left after release 1.4
   :header-rows: 1

   * - Grade
     - flop
     - mux
     - nand
     - nor
     - xor
     - aoi
     - oai
     - inv
     - buf
   * - 120 MHz
     - 83
     - 167
     - 159
     - 158
     - 85
     - 79
     - 81
     - 162
     - 83
   * - 140 MHz
     - 83
     - 156
     - 162
     - 159
     - 85
     - 79
     - 80
     - 162
     - 81

The roles name the HOLD logic: hold and settings_copied are the two flops, write_hit and read_hit the decode of
0x18, bresp, rresp and rdata the response and read data bits, held and held_n the held condition, load and load_n
the gates of the copies' selects, copy_held the multiplexers of the 140 MHz grade's copies with selects on Metal5,
kept the decode of the kept line length and single_column its multiplexer, and branch and split buffers of a net
at its fanout limit. The clusters by the AXI logic and the framer (columns 7 to 9 of rows 0 to 2) gave up most of
their gates, so the nearest spare of a kind is now further from the logic there (reach of the unused spares in
the spare check of make signoff).

A metal-only change on these spares must keep every base layer as released: no cell is added, removed, moved or
resized, and the tree keeps its cells and its sinks apart from the spare flops already on it. It may cut a
spare input's tie wire and route the pin, route a spare's output, and route a used flop's data, reset and scan
pins. A used flop joins a scan chain of its own clock between two flops of that clock, and its SCE goes onto a
scan enable net with room. Every net stays within the kit's fanout of eight, clock nets too. A flop on a net one
level above the leaves gets its clock about one buffer earlier than its neighbours (a median of 0.19 ns at
120 MHz and 0.17 ns at 140 MHz, at the slow corner), and the change must time that skew. A flop of another domain needs its clock pin moved to a leaf of that domain, whose slew must then be
measured again. A change that needs a new clock gate or clock buffer is not metal-only.


HOLD for software
=================

HOLD (0x18, bit 0, reset 0 with the AXI domain) makes a preset change apply at one frame. Write HOLD = 1, write
the registers of the preset (LINE_LENGTH, FRAME_LINES, GAIN, CONTROL in any order), then write HOLD = 0. Frames
that start before the last write's handshake keep the settings of the frame before the sequence, and the first
frame that starts after it takes every new value. The registers read back their new values at once. HOLD's
other bits read 0; write them 0. The timing of each edge, the resets and the first frame after a core reset are
given in Smiltene-EPS Interface, section Frame settings hold.

Two things change for software of release 1.3:

- 0x18 now answers OKAY, where it answered SLVERR. Offsets 0x14 and 0x1C to 0xFC still answer SLVERR, so a probe
  of an unmapped offset should use 0x14.
- Leaving HOLD at 1 freezes the settings of every later frame. An AXI reset clears HOLD.

Changed masks of release 1.4
============================

Release 1.4's layouts are release 1.3's with spares joined to the logic by metal alone (Smiltene-EPS
Specification, section Layout change of release 1.4). The GDS layer compare of each grade's final GDS against its
release 1.3 GDS found these layers changed, and no other:

.. list-table::
   :header-rows: 1

   * - Layer (GDS layer/datatype)
     - 120 MHz, shapes in the XOR
     - 140 MHz, shapes in the XOR
   * - Metal1 (8/0), and its fill (8/22)
     - 145, 111
     - 180, 135
   * - Via1 (19/0)
     - 287
     - 403
   * - Metal2 (10/0), and its fill (10/22)
     - 613, 609
     - 787, 999
   * - Via2 (29/0)
     - 672
     - 883
   * - Metal3 (30/0), and its fill (30/22)
     - 361, 1027
     - 523, 1658
   * - Via3 (49/0)
     - 194
     - 285
   * - Metal4 (50/0), and its fill (50/22)
     - 92, 897
     - 136, 1853

So the change needs seven masks in both grades: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. Activ,
GatPoly, the implants, Cont, Via4, Metal5, TopVia1 and TopMetal1 are unchanged, and TopVia2 and TopMetal2 stay
empty. The fill shapes in the table are metal fill taken out within 1.5 µm of the new wiring; the chip's fill
need not change around the block.

New layouts of release 1.5
==========================

Release 1.5 lowers the block's power with a line buffer that writes one SRAM byte a slot and a narrower delay line
(Smiltene-EPS Specification, section Power recovery). The ports, registers, timing and latency are release 1.4's
(Smiltene-EPS Interface, section Registers). Both grades' layouts are new bases built from the RTL, so every mask
changes and the chip takes all of them again.

The outline, the pin shapes and their layers, the obstructions and the supply pins are those of release 1.4, and
``make views-compare`` (in ``make signoff``) holds each grade's new LEF to its release 1.4 LEF in all of them. The
wiring behind every pin is new, so the pins' antenna figures change, and the compare lists each changed figure.
The chip must therefore run its antenna check with the new LEF of its grade. The Liberty models change with the
layouts too, and the chip must time the block with the new ones.

The power goal on the workload run is at most 61.06 mW at 120 MHz and 71.15 mW at 140 MHz, 85% of release 1.4's
71.84 and 83.71 mW. Sign-off's power check gives 55.99 mW at 120 MHz and 65.52 mW at 140 MHz, of which the four
SRAMs draw 10.16 and 11.85 mW and the clock tree 7.02 and 8.30 mW (run record Power recovery). The chip's power
budget should take these figures for the block.

The scan chains are stitched anew over 548 fewer flops, and section Scan gives their new lengths. The SRAM
capture flops to mask are the same. The spare
grid of section Spare cells is placed again in the new layouts, with every spare unused, and each grade's spare
list gives its places and clock nets. HOLD and the framer's settings_copied are ordinary logic there, not spares.

Single-port derivative
======================

Release 1.6 adds smiltene_eps_sp, a derivative for the chip's low-cost variant. It has two single-port SRAMs in
place of the four two-port ones and a die 22.9% smaller (Smiltene-EPS Specification, section Single-port
derivative). It runs at 120 MHz only. Its ports, registers, port budgets, clocks, resets, scan ports and latency
are those of the 120 MHz grade, so everything in Smiltene-EPS Interface and in the other sections of these notes
holds for it, apart from the outline, the pin places, the figures below and the scan masks. The cell in its
views is still smiltene_eps, with another footprint and other timing. A chip must therefore take one of the
three view sets (120 MHz, 140 MHz or the derivative) whole, and never mix the LEF of one with the Liberty, the
netlist or the GDS of another.

.. list-table::
   :header-rows: 1

   * - Item
     - Single-port derivative
     - 120 MHz grade
   * - Die
     - 1584.48 × 790.02 µm
     - 1805.28 × 899.64 µm
   * - West, pixel input (Metal3)
     - y 379.58 to 388.18 µm, at the height of the channel between the SRAMs
     - y 430.5 to 438.9 µm
   * - East, pixel output (Metal3)
     - y 375.38 to 383.98 µm
     - y 430.5 to 438.9 µm
   * - South, AXI4-Lite, clocks, resets and scan (Metal2)
     - core_clk at x 819.36 µm, the AXI4-Lite pins at x 880.8 to 973.9 µm, the scan pins at x 1160.2 to
       1535.5 µm, all east of the south SRAM
     - core_clk at x 901.92 µm, the AXI4-Lite pins at x 975 to 1068 µm, the scan pins at x 1297 to 1758 µm
   * - Supply pins (TopMetal1)
     - 21 VDD and 21 VSS straps
     - 25 VDD and 25 VSS straps

The 142 pins keep the 120 MHz grade's edges, layers, shapes and order, and only their places move with the
outline. The supply pins are the same vertical TopMetal1 straps as in the grades, 2.2 µm wide in pairs at a
pitch of 75.6 µm over the whole block, and the chip connects them by TopVia2 anywhere along their length. The
block draws nothing on TopMetal2, and the chip's TopMetal2 over it keeps the TM2.bR spacing, as for the grades.

The committed views are in views/sp: the LEF (smiltene_eps_sp.lef), the Liberty models at the slow and fast
corners (smiltene_eps_sp_slow.lib, smiltene_eps_sp_fast.lib), the SDC of both modes (smiltene_eps_sp_func.sdc,
smiltene_eps_sp_shift.sdc) and the spare list (smiltene_eps_sp_spares.txt). ``make GRADE=sp views`` builds them
in build/sp/views with the GDS, the netlist and the SPEF of both corners, and the derivative's sign-off run holds
the committed files equal to the built ones. The view check passed on them: the LEF's outline, its 142 ports
(west 11, east 11, south 120) and its 21 VDD and 21 VSS straps match the layout, and the models agree with the
layout's own timing within 0.041 ns at every port.

The SRAM clock pins lead their capture flops by 0.72 ns at the slow corner, because the single-port macro needs
the lead for the hold of its inputs. The table gives the insertion delay from each clock pin to the registers
and SRAMs, by the clock report on the sign-off run's parasitics with the 5% derates. The minimum of core_clk is
an SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk, registers and SRAMs (min, mean, max)
     - axi_clk, registers (min, mean, max)
   * - slow (1.08 V, 125 °C)
     - 0.848, 1.569, 1.597 ns
     - 1.531, 1.544, 1.574 ns
   * - fast (1.32 V, −40 °C)
     - 0.369, 0.672, 0.686 ns
     - 0.647, 0.654, 0.668 ns

axi_clk may reach its pin at most 0.19 ns after core_clk and at most 0.17 ns before it, by the worst hold slacks
of the transfers between the clocks at the fast corner, and the worst setup across the clocks is 4.8 ns.

.. list-table:: Sign-off of release 1.6 (run record Single-port derivative)
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Power, workload run, typical corner
     - 54.16 mW (SRAMs 7.41 mW, clock tree 7.07 mW)
     - at most 55.99 mW
   * - Setup, slow corner, func
     - +1.408 ns
     - at least +1.0 ns
   * - Hold, slow and fast corners, func and shift
     - +0.410 and +0.126 ns
     - at least +0.05 ns
   * - Static IR drop, worse rail, TopMetal1 pins as ideal sources
     - 0.98 mV, 0.08% (VDD)
     - the block's 1% of the 3%
   * - DRC and LVS
     - no violation, LVS clean
     - clean
   * - Latency in netlist simulation, smoothed and bypassed
     - 8 cycles
     - 8 cycles
   * - Frames per second on the workload run
     - 450.7
     - at least 450
   * - Placed cells
     - 28,680
     -

The chip's power budget should take 54.16 mW for the derivative. The run ends in SIGNOFF FAIL on two checks,
which do not touch the views: the mutant check, which catches 25 of 30 mutants against a bar of 26
(Smiltene-EPS Design Review, row 48), and the record check, since runs/signoff.csv had no row for the derivative
yet.

All 3,668 flops are scan flops in eight chains of 459 (chains 0 to 3) and 458 flops (chains 4 to 7), so the
shift of one pattern is 459 cycles, and chain 3 starts with the 78 axi_clk flops and their lockup latch. The
flops that take A_DOUT are the capture flops and the holding register, u_line_buffer.captured[31:0] and
holding[31:0] for gen_ram[0] and captured[63:32] and holding[63:32] for gen_ram[1], 128 in all. The test
patterns must mask them until the SRAMs hold data. The scan capture check of the derivative's final netlist
masked 112 of them in its 48 patterns and passed.

Scan
====

In release 1.5 all 3,559 flops of the RTL are scan flops, in eight chains between scan_in[7:0] and
scan_out[7:0]. The chains hold 445 flops each, and chain 7 holds 444, in both grades, so the longest chain, and
the shift of one pattern, is 445 cycles. Chain 3 starts with the 78 axi_clk flops and holds one lockup latch
after the last of them, as in earlier releases. The 85 spare flops of section Spare cells are on no chain, with
scan enable and scan data tied low.

In release 1.4 all 4,105 functional flops are scan flops, in eight chains between scan_in[7:0] and scan_out[7:0], and so are
the two spare flops that release 1.4 uses, HOLD and the framer's settings_copied. Each joined a chain of its own
clock behind the nearest flop of that clock. The chains now hold 513, 514, 515, 515, 513, 513, 512 and 512 flops
in the 120 MHz grade and 513, 515, 514, 515, 513, 513, 512 and 512 in the 140 MHz grade (chains 0 to 7), so the
longest, and the shift of one pattern, is 515 cycles. The other 83 spare flops (section Spare cells) are on no
chain, with scan enable and scan data tied low. In release 1.2 the
chains hold 513, 514, 514, 514, 513, 513, 512 and 512 flops (chains 0 to 7), in both grades: the ECO put each
of its four new flops into a chain beside flops of its own clock, CONTROL into chain 3, the framer's BYPASS
shadow and E1 marker into chains 2 and 1 and the output stage's copy into chain 5. In release 1.1 chains 0 to 4
held 513 and chains 5 to 7 held 512. Chain 3 starts with the 77 axi_clk flops and holds one lockup latch
(sg13g2_dllrq_1, open while axi_clk is low) after the last of them. The others hold core_clk flops only. In
release 1.2 and 1.3 the longest chain, and so the shift of one pattern, was 514 cycles.

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture and functional use
   * - scan_mode
     - 1
     - 1 in capture, 0 in functional use
   * - scan_en
     - 1
     - 0
   * - core_clk, axi_clk
     - 25 MHz (40 ns), in phase
     - as in functional use
   * - core_rst_n, axi_rst_n
     - held high
     - held high in capture

With scan_mode at 1 the resets bypass their synchronizers, so the tester controls every clear pin from the reset
ports. The clock gates take scan_en as their test enable, so they are open in shift, and in capture each gate
follows its own functional enable: the three register gates of the AXI slave stay closed unless the captured
state writes their register, and the core gate follows the datapath's busy state. Shift is timed with 8.3 ns
budgets on the scan ports against core_clk. The scan shift check of ``make signoff`` shifts a pattern through
all eight chains of the final netlist.

The scan capture check of ``make signoff`` loads 48 states through the chains of each grade's final netlist,
gives each one capture cycle (scan_mode 1, scan_en 0, both clocks pulsing once in phase), unloads, and compares
every flop with the next state that the netlist gives from the loaded state. The states and the AXI inputs are
chosen in turn so that each register gate's write is accepted in some patterns and the datapath is idle in
others, and the check counts, at each clock gate's enable pin and at CONTROL's hold multiplexer, the patterns in
which it is open (loading) and closed (holding). It fails where any count is under 8. It is a zero-delay
simulation at 40 ns, so it shows the chains, the scan multiplexers, the gates and the resets in capture, not the
logic function (which the equivalence check covers) or capture at speed. Every unmasked flop matched.

The only unknown next states belong to the 64 SRAM capture flops, which take B_DOUT[15:0] of the four line
RAMs while the read port has not yet read a written word. The test patterns must mask them until the SRAMs
hold data.

.. list-table::
   :header-rows: 1

   * - SRAM read port
     - Capture flops to mask
   * - u_line_buffer.gen_ram[0].u_ram.u_macro B_DOUT[15:0]
     - u_line_buffer.captured[15:0]
   * - u_line_buffer.gen_ram[1].u_ram.u_macro B_DOUT[15:0]
     - u_line_buffer.captured[31:16]
   * - u_line_buffer.gen_ram[2].u_ram.u_macro B_DOUT[15:0]
     - u_line_buffer.captured[47:32]
   * - u_line_buffer.gen_ram[3].u_ram.u_macro B_DOUT[15:0]
     - u_line_buffer.captured[63:48]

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
