==============================
Smiltene-EPS Integration Notes
==============================

Smiltene-EPS is the speckle smoother of the cardiac ultrasound SoC, a flat hard macro on IHP SG13G2 that sits
between the scan converter and the display compositor. It takes and gives one 8-bit pixel per core clock,
without backpressure, and has an AXI4-Lite slave for its registers. These notes give what the chip needs to
place, connect and time it. The ports and registers are specified in Smiltene-EPS Interface, and the function
and floorplan in Smiltene-EPS Specification. What each release changed for the chip is in Smiltene-EPS Release
Notes.


Levels and views
================

The block comes as three view sets from one RTL. The two speed grades hold eight lines in four two-port SRAMs
and share one outline, pin table and supply pins. The single-port derivative holds the same lines in two
single-port SRAMs in a smaller outline (Smiltene-EPS Specification, section Single-port derivative). Ports,
registers, port budgets, resets and latency are the same in all three.

.. list-table::
   :header-rows: 1

   * - Level
     - 120 MHz grade
     - 140 MHz grade
     - Single-port derivative
   * - Sign-off name
     - smiltene_eps-rtl
     - smiltene_eps_140-rtl
     - smiltene_eps_sp
   * - Core clock
     - 120 MHz
     - 140 MHz
     - 120 MHz
   * - Die
     - 1805.28 × 899.64 µm
     - 1805.28 × 899.64 µm
     - 1584.48 × 790.02 µm
   * - SRAMs
     - 4 × RM_IHPSG13_2P_512x16_c2_bm_bist
     - 4 × RM_IHPSG13_2P_512x16_c2_bm_bist
     - 2 × RM_IHPSG13_1P_256x64_c2_bm_bist
   * - Committed views
     - views/rtl, named smiltene_eps
     - views/rtl, named smiltene_eps_140
     - views/sp, named smiltene_eps_sp
   * - Built by
     - ``make views``
     - ``make GRADE=140 views``
     - ``make GRADE=sp views``
   * - Build folder
     - build/views_rtl
     - build/140/views_rtl
     - build/sp/views
   * - Layout built in
     - release 1.8
     - release 1.8
     - release 1.8

The cell in every view is smiltene_eps, with another footprint or other timing in each set. A chip must take one
set whole and never mix the LEF of one with the Liberty, netlist or GDS of another. These views are release 1.8's,
laid out from its RTL, and every final DEF and GDS is equal to the digests in flow/release_1_8.sha256.

The LEF, Liberty, SDC and spare list files of the top of views/ are release 1.4's of the two grades. They stay
because the LEF compare of each grade reads them (section Hand-off views), and no chip should take them.

No level is signed off. Each passes all checks of sign-off but the mutant check, a measure of the testbench that
does not touch the views, which catches 25 of 30 mutants in each level against a bar of 26 (run record
Virtual-row timing, section Mutants).


Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - 120 MHz grade and derivative
     - 140 MHz grade
     - Scan shift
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
is balanced to the insertion delay of core_clk's registers. The SRAM clock pins take a branch of their own off
the register tree (Smiltene-EPS Specification, section SRAM clock branch), so that they are clocked ahead of
the flops that capture their read data. The routed leads at the slow corner are 0.410 to 0.473 ns at 120 MHz,
0.695 to 0.771 ns at 140 MHz and 0.660 to 0.670 ns in the derivative (clock report of the release run at
fe30598, run record Virtual-row timing).

The table gives the insertion delay from each clock pin to the registers and SRAMs, on sign-off's parasitics
with the 5% derates (clock report of the release run at fe30598, run record Virtual-row timing). The
Liberty views carry the same trees as min and max clock tree paths, without the derates. The minimum of
core_clk is an SRAM clock pin in every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - core_clk, registers and SRAMs (min, mean, max)
     - axi_clk, registers (min, mean, max)
   * - 120 MHz grade
     - slow (1.08 V, 125 °C)
     - 0.997, 1.475, 1.515 ns
     - 1.405, 1.451, 1.472 ns
   * - 120 MHz grade
     - fast (1.32 V, −40 °C)
     - 0.460, 0.635, 0.658 ns
     - 0.599, 0.616, 0.629 ns
   * - 140 MHz grade
     - slow
     - 0.950, 1.712, 1.748 ns
     - 1.647, 1.674, 1.738 ns
   * - 140 MHz grade
     - fast
     - 0.419, 0.724, 0.740 ns
     - 0.685, 0.704, 0.727 ns
   * - Derivative
     - slow
     - 0.842, 1.528, 1.558 ns
     - 1.493, 1.508, 1.539 ns
   * - Derivative
     - fast
     - 0.368, 0.648, 0.667 ns
     - 0.632, 0.638, 0.654 ns

The transfers between the two clocks leave room for skew between their pins. Their worst hold slacks, at the
fast corner where they are smallest, bound how far axi_clk may reach its pin after or before core_clk, with
the 50 ps uncertainty kept (same clock report).

.. list-table::
   :header-rows: 1

   * - Level
     - axi_clk after core_clk, at most
     - axi_clk before core_clk, at most
     - Setup across the clocks, worst
   * - 120 MHz grade
     - 0.206 ns
     - 0.165 ns
     - 2.930 ns
   * - 140 MHz grade
     - 0.180 ns
     - 0.167 ns
     - 2.115 ns
   * - Derivative
     - 0.190 ns
     - 0.167 ns
     - 4.621 ns

The clock report of ``make signoff`` prints these bounds for each level and corner.


Resets
======

core_rst_n and axi_rst_n are active low and asynchronous at the pins, one for each clock domain. Each is
synchronized inside the block, so the chip does not need to time them. The domains need no order. Either reset
may be asserted without the other, and the other domain goes on working. The clocks must run during a reset,
and each reset must be low for at least two rising edges of its own clock. Smiltene-EPS Interface, section
Resets, gives the lengths and the behavior cycle by cycle.

core_rst_n may be asserted at any time. axi_rst_n is the reset of the AXI4-Lite interface. Assert it together
with the reset of the AXI master, or only while no access to the block is outstanding and none starts. A
transfer that meets the AXI reset can lose its response, and a master that is not reset would then wait for it
for ever (Smiltene-EPS Interface, section AXI reset alone).

A simple power-up sequence is the following:

1. Start both clocks, and hold both resets low for at least two axi_clk periods.
2. Release the resets in either order.
3. Program LINE_LENGTH, FRAME_LINES and GAIN, and clear STATUS.
4. Start the pixel stream with a pixel that has tuser set.

The registers may also be written while frames run, and the next start of frame takes them up. After a core
reset the stream must restart with a start of frame. Pixels before it are dropped and set UNFRAMED, which
software may clear.

In scan mode the synchronizers are bypassed, and each reset port clears its domain's flops directly
(Smiltene-EPS Interface, section Resets in scan mode). Both resets must be held high while the chains shift.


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
     - core_clk, shift mode
     - 0, 8.3 ns
     - 0, 8.3 ns
   * - core_rst_n, axi_rst_n
     - asynchronous
     -
     -

Inputs are timed with an sg13g2_buf_4 driving them, and outputs with 10 fF of load. scan_mode and scan_en are
static in each mode. In functional use scan_mode and scan_en are tied to 0, and scan_out carries no defined
value. The functional SDC still times the chain ports with the pixel stream's budgets, so that no endpoint is
left without a constraint.


Pins and supplies
=================

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Ports
     - Pins
     - Grades (1805.28 × 899.64 µm)
     - Derivative (1584.48 × 790.02 µm)
   * - West, Metal3
     - pixel input (s_axis_*)
     - 11
     - y 430.5 to 438.9 µm, at the height of the channel between the SRAMs
     - y 379.58 to 388.18 µm, at the height of the channel between the SRAMs
   * - East, Metal3
     - pixel output (m_axis_*)
     - 11
     - y 430.5 to 438.9 µm, near the output stage
     - y 375.38 to 383.98 µm
   * - South, Metal2
     - AXI4-Lite, clocks, resets and scan
     - 120
     - core_clk at x 901.92 µm, the AXI4-Lite pins at x 975 to 1068 µm, the scan pins at x 1297 to 1758 µm
     - core_clk at x 819.36 µm, the AXI4-Lite pins at x 880.8 to 973.9 µm, the scan pins at x 1160.2 to
       1535.5 µm, all east of the south SRAM
   * - North
     - none
     - 0
     -
     -
   * - Supply, TopMetal1
     - VDD, VSS
     - 2
     - 24 VDD and 24 VSS straps
     - 21 VDD and 21 VSS straps

The derivative's pins keep the grades' edges, layers, shapes and order, and only their places move with the
outline. The outlines were frozen at RTL freeze (Smiltene-EPS Specification, sections Outline and Single-port
derivative), and the LEF gives the final size and every pin.

Signals route on Metal1 to Metal5 inside the block. VDD and VSS are vertical TopMetal1 straps across the whole
block, 2.2 µm wide in pairs at a pitch of 75.6 µm, and they are the supply pins. The chip connects them from
its own grid by TopVia2 anywhere along their length. The block draws nothing on TopMetal2, so the chip may run
TopMetal2 over it freely. Those lines keep the kit's TM2.bR spacing of 5 µm wherever one is wider than 5 µm and
they run side by side for over 50 µm, power straps included.

The requirement is a static IR drop within 3% of the supply on each rail, counted from the chip's supply
down to the cells, and the drops of the two levels add. The block takes 1% of it from its TopMetal1 pins and
leaves 2% to the chip's grid down to those pins. Sign-off's IR check, on the workload run with the TopMetal1
pins taken as ideal sources, gives the block's own share only:

.. list-table::
   :header-rows: 1

   * - Level
     - Power, workload run
     - Of which SRAMs, clock tree
     - Static IR drop, worse rail (block's share)
     - Run
   * - 120 MHz grade
     - 56.14 mW
     - 10.16, 7.04 mW
     - 0.09% (1.12 mV, VDD)
     - release run at fe30598, run record Virtual-row timing
   * - 140 MHz grade
     - 65.58 mW
     - 11.85, 8.24 mW
     - 0.11% (1.34 mV, VSS)
     - release run at fe30598, run record Virtual-row timing
   * - Derivative
     - 54.54 mW
     - 7.42, 7.04 mW
     - 0.08% (0.91 mV, VDD)
     - release run at fe30598, run record Virtual-row timing

The power is sign-off's on the testbench's workload run (full rate, 512 × 512 frames) at the typical corner
(1.20 V, 25 °C), and the SRAMs' share rests on the kit's typical Liberty. The chip's power budget should take
these figures for the block.


Metal fill and density
======================

The LEF obstructs Metal1 to TopMetal1 over the whole block, except over each pin shape and its spacing on the
pin's own layer, so the chip's fill cannot reach inside it. The block therefore carries its own fill on Metal1
to Metal5 and TopMetal1, in the fill datatype of each layer, inserted by the flow's fill stage from the rules
in flow/fill.json. It carries no Activ, GatPoly or TopMetal2 fill. The block's fill stays inside its core,
10 µm or more from its edge.

The kit's density deck was run on the three final layouts with sign-off's drc check, density on (the density run
on release 1.8's layouts, run record Virtual-row timing). Every 800 × 800 µm window inside the block meets the
kit's window rules, and only the two global minimums fail, Activ (AFil.g) and TopMetal2 (TM2.c).

.. list-table::
   :header-rows: 1

   * - Layer
     - 120 MHz grade
     - 140 MHz grade
     - Derivative
     - Kit's global range
     - What the chip's fill must add
   * - Activ
     - 30.28%
     - 30.29%
     - 30.34%
     - 35 to 55%
     - Activ elsewhere on the die, about 0.077, 0.077 or 0.058 mm² more than 35% of the rest of the die
       would hold, so that the die as a whole reaches 35%
   * - GatPoly
     - 18.68%
     - 18.66%
     - 18.26%
     - at least 15%
     - nothing
   * - Metal1 to Metal5
     - 44.1 to 47.4%
     - 44.0 to 46.8%
     - 39.7 to 43.7%
     - 35 to 60%
     - nothing over the block
   * - TopMetal1
     - 44.48%
     - 44.48%
     - 44.55%
     - 25 to 70%
     - nothing over the block
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 25 to 70%
     - TopMetal2 fill over the block as over the rest of the die, keeping the TM2.bR spacing

Activ can only be raised where no cell stands, which inside the block leaves the die margin and the SRAM halos,
too little to reach 35% (run record Closure, section Density).


Hand-off views
==============

``make views`` builds the hand-off views of the level that GRADE names (section Levels and views) from a clean
checkout, running synthesis and the layout flow to the final routed database on the way. Every file name
starts with the level's name (smiltene_eps, smiltene_eps_140 or smiltene_eps_sp). The LEF, Liberty, SDC and
spare list files are also committed, and each level's sign-off run holds them equal to the built ones. The GDS,
the netlist and the SPEF are built only.

.. list-table::
   :header-rows: 1

   * - View
     - File (120 MHz grade)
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
     - each spare cluster's place, and its flop's place, clock and clock net (section Spare cells)

The models count from the block's clock pins with the insertion delay inside them. Time the chip with
propagated clocks: with ideal clocks the timer takes the models' insertion delay off every arc, and the port
timing moves by the mean insertion of core_clk, 1.48 to 1.71 ns at the slow corner (section Clocks).

``make views-check`` compares the LEF with the final layout (outline, every port's edge, layer and position, the
supply pins, the obstructions, that no obstruction lies on or within spacing of a pin of its layer, and an empty
TopMetal2), times one instance of each Liberty model against the level's own timing of its netlist and parasitics
with the interface's budgets, and reads both SDC files on the netlist. It allows the model and the layout 2% of
the level's period apart at each port. In the release run at fe30598 (run record Virtual-row timing) the models
and the layout agreed within 8 ps for setup and 41 ps for hold at each of the 111 ports with a path, in every
level and at both corners. ``make views-check-bad`` runs the checks on 18 bad copies of the views, one fault
each, and on one unchanged copy, and passes when every bad copy fails and the unchanged one passes.

Each grade's LEF is also compared with release 1.4's LEF of the same grade at the top of views/ (``make
views-compare``, in ``make signoff``). The footprint, the 144 pins with their 190 shapes, and the 206
obstruction shapes are equal. The pins' antenna figures differ, because the wiring behind every pin is new since
release 1.5, so the chip must run its antenna check with the LEF of the set that it takes. The compare lists the
changed figures in build/reports/smiltene_eps-rtl/lef_antenna.txt and its 140 MHz counterpart, 922 statements on
112 pins at 120 MHz and 921 on 112 pins at 140 MHz (release run at fe30598, run record Virtual-row timing). The
derivative has no earlier LEF and is held to its own layout only.

The latency is also measured on each final netlist in simulation, in smoothed and in bypassed frames. It is 8
core cycles in every level and both settings of BYPASS, so 66.7 ns at 120 MHz and 57.1 ns at 140 MHz.


Spare cells
===========

Every level carries a grid of spare-cell clusters for later metal-only changes (Smiltene-EPS Specification,
section Spare cells). Each cluster holds 13 spares and five tie-low cells: 85 clusters and 1,530 cells in each
grade, 70 clusters and 1,260 cells in the derivative, whose channel takes four rows of clusters. In the current
layouts every spare is unused.

.. list-table:: Spares in each level
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - Each grade
     - Derivative
   * - flop
     - sg13g2_sdfrbpq_1
     - 1
     - 85
     - 70
   * - mux
     - sg13g2_mux2_1
     - 2
     - 170
     - 140
   * - nand
     - sg13g2_nand2_1
     - 2
     - 170
     - 140
   * - nor
     - sg13g2_nor2_1
     - 2
     - 170
     - 140
   * - xor
     - sg13g2_xor2_1
     - 1
     - 85
     - 70
   * - aoi
     - sg13g2_a21oi_1
     - 1
     - 85
     - 70
   * - oai
     - sg13g2_o21ai_1
     - 1
     - 85
     - 70
   * - inv
     - sg13g2_inv_1
     - 2
     - 170
     - 140
   * - buf
     - sg13g2_buf_2
     - 1
     - 85
     - 70
   * - tie
     - sg13g2_tielo
     - 5
     - 425
     - 350

Spares are named spare_<cluster>_<kind><n> (spare_c09r04_nand1), with the cluster's grid column and row, and
the ties spare_<cluster>_tie<n> on nets spare_<cluster>_low<n>. tie0 holds the flop's four inputs and sits
beside the flop. tie1 to tie4 hold the 25 gate inputs and sit with the gates at the cluster's grid point. Every
input is on a tie, and every output is open. The flop is held in reset, on no scan chain, and its clock pin is
on a leaf net of the clock tree.

Each level's spare list is a hand-off view, written by the spare check from the final layout and held equal to
the committed one by sign-off. It gives, for each cluster, the centre of its cells, the flop's place, the flop's
clock (core_clk, core_clk_gated behind u_core_gate, or axi_clk) and its clock net, and whether that net is a
leaf of the tree. Places are in µm from the block's origin. In the current lists every flop is on a leaf. The
last column is the reach that the spare check found in the release run at fe30598, run record Virtual-row timing:

.. list-table::
   :header-rows: 1

   * - Level
     - core_clk_gated
     - core_clk
     - axi_clk
     - Farthest logic cell from the nearest spare of a kind
   * - 120 MHz grade
     - 76
     - 8
     - 1
     - 136.0 µm (12 cells beyond 130 µm, 10 of them tie cells on the SRAMs' unused pins)
   * - 140 MHz grade
     - 78
     - 6
     - 1
     - 137.4 µm (24 cells beyond 130 µm, 14 of them tie cells on the SRAMs' unused pins)
   * - Derivative
     - 61
     - 8
     - 1
     - 132.7 µm (1 cell beyond 130 µm, a tie cell on an SRAM's unused pins)

.. include:: ../views/rtl/smiltene_eps_spares.txt
   :literal:

.. include:: ../views/rtl/smiltene_eps_140_spares.txt
   :literal:

.. include:: ../views/sp/smiltene_eps_sp_spares.txt
   :literal:

A metal-only change on these spares must keep every base layer as released: no cell is added, removed, moved or
resized, and the tree keeps its cells and its sinks. It may cut a spare input's tie wire and route the pin,
route a spare's output, and route a used flop's data, reset and scan pins. A used flop joins a scan chain of its
own clock between two flops of that clock, and its SCE goes onto a scan enable net with room. Every net stays
within the kit's fanout of eight, clock nets too. A flop that must run on another clock needs its clock pin
moved to a leaf of that clock, whose slew must then be measured again. A change that needs a new clock gate or
clock buffer is not metal-only. Release 1.4 was a metal-only change of this kind on release 1.3's layouts
(Smiltene-EPS Release Notes, section Release 1.4).


Registers for software
======================

The registers are specified in Smiltene-EPS Interface, section Registers. Three points matter for the chip's
software:

- Offsets 0x00 to 0x10 and 0x18 hold registers. Offset 0x14 and offsets 0x1C to 0xFC are not mapped and answer
  SLVERR, so a probe of an unmapped offset should use 0x14. Software written for release 1.1 or 1.3 must know
  that 0x10 (CONTROL) and 0x18 (HOLD) answered SLVERR there.
- CONTROL resets to 0 (smoothing) with the AXI reset, and is copied at each start of frame like GAIN, so a write
  takes effect from the next frame whose start of frame comes after it, and a frame is never half bypassed.
- HOLD (0x18, bit 0, reset 0 with the AXI domain) makes a preset change apply at one frame. Write HOLD = 1,
  write the registers of the preset (LINE_LENGTH, FRAME_LINES, GAIN, CONTROL in any order), then write HOLD = 0.
  Frames that start before the last write's handshake keep the settings of the frame before the sequence, and
  the first frame that starts after it takes every new value. A core reset between the writes breaks this,
  because the first start of frame after it copies the registers as they stand. The registers read back their
  new values at once. Leaving HOLD at 1 freezes the settings of every later frame, and an AXI reset clears it.
  The timing of each edge is given in Smiltene-EPS Interface, section Frame settings hold.


Scan
====

All flops of the RTL are scan flops, in eight chains between scan_in[7:0] and scan_out[7:0]. Chain 3 starts
with the 78 axi_clk flops and holds one lockup latch (sg13g2_dllrq_1, open while axi_clk is low) after the last
of them. The other chains hold core_clk flops only. The spare flops are on no chain, with scan enable and scan
data tied low.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains 0 to 7
     - Shift of one pattern
   * - 120 MHz and 140 MHz grades
     - 3,591
     - 449 each, chain 7 448
     - 449 cycles
   * - Derivative
     - 3,700
     - 463 (chains 0 to 3) and 462 (chains 4 to 7)
     - 463 cycles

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

The scan capture check of ``make signoff`` loads 48 states through the chains of each level's final netlist,
gives each one capture cycle (scan_mode 1, scan_en 0, both clocks pulsing once in phase), unloads, and compares
every flop with the next state that the netlist gives from the loaded state. The states and the AXI inputs are
chosen in turn so that each register gate's write is accepted in some patterns and the datapath is idle in
others, and the check fails where a clock gate's enable or CONTROL's hold multiplexer is open or closed in fewer
than 8 patterns. It is a zero-delay simulation at 40 ns, so it shows the chains, the scan multiplexers, the
gates and the resets in capture, not the logic function (which the equivalence check covers) or capture at
speed. Every unmasked flop matched in every level in the release run at fe30598, run record Virtual-row timing.

The only unknown next states belong to the flops that take the SRAMs' read data while the read port has not
yet read a written word. The test patterns must mask them until the SRAMs hold data.

.. list-table::
   :header-rows: 1

   * - Level
     - SRAM read port
     - Flops to mask
   * - Grades
     - u_line_buffer.gen_ram[0..3].u_ram.u_macro B_DOUT[15:0]
     - u_line_buffer.captured[63:0], 16 for each SRAM in order (64 flops)
   * - Derivative
     - u_line_buffer.gen_ram[0..1].u_ram.u_macro A_DOUT[63:0]
     - u_line_buffer.captured[63:0] and holding[63:0], bits 31:0 for gen_ram[0] and 63:32 for gen_ram[1]
       (128 flops)


Latency for the overlay
=======================

The output image has the same geometry as the input. Output pixel (r, c) lies at the same place as input pixel
(r, c), so the overlay needs no spatial offset, only a time offset. Output pixel (r, c) leaves 8 core cycles
after the input slot (r + 4, c + 4), for all pixels of the frame. The bottom four output lines come from
virtual lines that the block runs itself at the frame's line period P, the fewest cycles from the first pixel of
one line to the first pixel of the next (Smiltene-EPS Interface, section Pixel output).

When every line of L pixels starts P cycles after the one before, with no bubbles and P at most 65,535, each
output pixel leaves 4·P + 12 core cycles after the input pixel at the same place, the bottom four lines
included. At full rate P is L + 4, and for 512-pixel lines this is 2,076 cycles, four lines and 12 cycles. With
16 idle cycles after each 512-pixel line P is 528, and the offset is 2,124 cycles. A compositor that aligns to
m_axis_tuser and m_axis_tlast needs no count at all. The output cannot be stalled, so the compositor must take
each pixel as it comes.

The scan converter must leave four idle lines of the frame's own line period after each frame, not of L + 4
cycles (Smiltene-EPS Interface, section Pixel input, rule 5). With 16 idle cycles after each 512-pixel line,
the next start of frame may come 2,117 cycles after the frame's last pixel at the earliest. One that comes
sooner cuts the flush, sets FLUSH_CUT and loses the end of the bottom output lines.


Open items for the chip
=======================

These items are left to the chip or are known limits of the figures above:

- The grades' current views are in views/rtl. The top of views/ still holds release 1.4's, because the LEF
  compare reads them, so a chip that copies views/ whole takes two sets of one name.
- Activ and TopMetal2 density are left to the chip's fill (section Metal fill and density). The block's Activ
  density is 30.3%, so the chip's fill must add about 0.06 to 0.08 mm² of Activ elsewhere on the die.
- The block's metal fill is not in sign-off's parasitics. ``make fill-report`` times the worst paths on the
  views' SPEF, which the flow extracts with the fill, as our own estimate: setup and hold stay at +1.121 and
  +0.140 ns at 120 MHz, +0.226 and +0.130 ns at 140 MHz and +1.205 and +0.129 ns in the derivative (the fill
  report on release 1.8's layouts, run record Virtual-row timing).
- The IR figures are the block's share from its TopMetal1 pins (section Pins and supplies). The chip's grid down
  to those pins must stay within the remaining 2%.
- The derivative has its own outline and pin places (section Pins and supplies), so a floorplan made for the
  grades does not take it.
- The kit's density rules and extra DRC rules are not part of the sign-off runs. The density rules were run apart
  on every current layout and found no error beyond the two global minimums above (the density run on release
  1.8's layouts, run record Virtual-row timing). The extra rules were last run on the layouts of releases 1.5
  and 1.6, where they found no error (run records Release 1.5 and Release 1.6), and have not been run on
  release 1.8's.


Make targets
============

Every target acts on the 120 MHz grade unless ``GRADE=140`` or ``GRADE=sp`` is given, and on the layout from the
RTL (``LAYOUT=rtl``) unless LAYOUT names an earlier release's layout. The targets of a chip integrator come
first.

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds or checks
   * - ``ci``
     - the test command of CI: RTL lint, the model's cases and the grade files, then four groups side by side
       (the side-by-side simulations, and for each level the testbench, mutants and coverage, placement from the
       RTL with its checks, the final layout with its checks, equivalence, the scan checks and early sign-off)
   * - ``signoff``
     - every level from a clean checkout: synthesis, the flow to the final layout, the views, the sign-off
       command and the project's own checks; ``make -j3 signoff`` runs the levels side by side, and
       ``signoff-120``, ``signoff-140`` and ``signoff-sp`` one level
   * - ``release``
     - the same under the sign-off command's release bars (``release-120``, ``release-140``, ``release-sp``)
   * - ``views``
     - the hand-off views of one level (section Hand-off views)
   * - ``views-check``
     - the views against the final layout
   * - ``layout-digests-check``
     - the final DEF and GDS against flow/release_1_8.sha256 (``RELEASE_DIGESTS=`` names another file)
   * - ``synth``, ``place``
     - synthesis with its stage delays, and the layout through placement with the chains stitched
   * - ``flow-floorplan``, ``flow-place``, ``flow-cts``, ``flow-route``, ``flow-eco``, ``flow-final``
     - one stage of the layout flow and the stages before it; ``flow-redo-STEP`` runs one step again from the
       database before it
   * - ``flow-cts-check``, ``flow-tree-report``
     - the clock tree with its SRAM clock lead check, and the register tree level by level against each SRAM's
       window
   * - ``flow-checks``, ``flow-pins``, ``flow-outline``
     - the flow's checks of the placed design, the pin table of the final layout, and the outline from a netlist
   * - ``equiv``, ``equiv-place``, ``equiv-netlist``
     - equivalence of the RTL with the synthesized netlist, the placed netlist, or the netlist that ``NETLIST=``
       names
   * - ``netlist-scan``, ``netlist-capture``, ``netlist-reset``, ``netlist-latency``, ``netlist-hold``
     - simulations of the netlist that ``NETLIST=`` names, which ``make signoff`` runs on the final netlist: scan
       shift through every chain, scan capture, the four-state run in which no control output may be unknown
       after reset, the latency, and the HOLD sequence
   * - ``stage-report``, ``path-report``, ``sram-path-report``
     - the stage use from the window to the output register, the worst paths, and each SRAM's inputs and read at
       both corners on sign-off's parasitics
   * - ``fill-report``
     - the worst setup and hold on the views' SPEF with the metal fill (our estimate)
   * - ``spare-check``, ``spare-clock-slew``
     - the spare cells of the final layout and their list, and the clock slew at the spare flops
   * - ``scan-checks``
     - the chain trace, the netlist scan checks and the setup check together
   * - ``power-breakdown``
     - power by group and by unit of every level's sign-off run
   * - ``bench``, ``bench-one``, ``bench-sim``
     - the testbench in Verilator (every run, or one with ``TEST=`` and ``SEED=``), and every run alone in the
       four-state simulator
   * - ``model-test``, ``cases``
     - the reference model against its committed cases, and the cases written again
   * - ``compare``, ``compare-sp``
     - the side-by-side simulations of the RTL against release 1.4's (grades) and of the derivative against
       release 1.5's, in both simulators
   * - ``mutant-survivors``
     - each survivor of sign-off's mutant check patched into a copy of the RTL, with the ports compared and the
       white-box checks run
   * - ``grade-files``, ``grade-files-check``
     - the 140 MHz grade's constraints and design description, written from the 120 MHz grade's
   * - ``views-compare``
     - a grade's LEF against release 1.4's
   * - ``compare-bad``, ``compare-sp-bad``, ``edges-bad``, ``scan-reset-bad``, ``floorplan-check-bad``,
       ``flow-sram-clock-bad``, ``views-check-bad``, ``views-compare-bad``, ``spare-check-bad``,
       ``scan-checks-bad``, ``netlist-capture-bad``, ``layout-digests-bad``, ``power-breakdown-bad``,
       ``gds-compare-bad``
     - each of the project's checks failing on a bad copy of its input
   * - ``compare-patched``, ``compare-sp-patched``
     - a change that the ports must not show, compared side by side (``COMPARE_PATCH=``, ``COMPARE_SP_PATCH=``)
   * - ``hold-final``, ``hold-report``, ``gds-compare``
     - release 1.4's layouts (``LAYOUT=hold``), rebuilt from release 1.3's commit, with the paths through the
       used spares and the changed GDS layers
   * - ``spare-final``, ``eco-final``
     - release 1.3's spare stage (``LAYOUT=spare``) and release 1.2's functional ECO (``LAYOUT=eco``)

