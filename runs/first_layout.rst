First layout
============

The first layout took the netlist of the first synthesis (RTL of commit 66df9d8, 23,579 cells) through
the flow of commit bb75bff to GDS on 6 threads. ``make flow-place``, the CI target, runs from the
netlist through detailed placement and its checks in 35 s. The clock tree, routing, fill and the GDS
take another 35 s. No setting was swept: each change below answers a report line.

Outline
-------

``make flow-outline`` sizes the core from the netlist. Every flop is counted at the area of its scan
twin and every tied pin with a tie cell of its own, because the floorplan gives each one its own
(3,813 flops have no reset, and their clear pins are tied high). With the SRAMs that is
829,031 um2, which at 53% needs a core of 1,564,216 um2.

======  ================================  ========================
Item    Value (um)                        Rule
======  ================================  ========================
Die     1803.84 x 899.64                  width 2.005 x height
Core    (10.08, 11.34) (1793.76, 888.30)  232 rows of 3716 sites
Margin  10.08 in x, 11.34 in y            21 sites, 3 rows
======  ================================  ========================

The first pin of the outline counted one tie cell for all flops. The floorplan check then read a
starting utilization of 55.01%, the 4,397 tie cells that the floorplan adds (31,900 um2) made up the
difference, and the count was corrected. It now reads 52.90%.

Floorplan
---------

======================  ===========  ================  ==============
SRAM                    Orientation  Lower left (um)   Place
======================  ===========  ================  ==============
gen_ram[0] (lines 1-2)  R0           (10.08, 668.53)   north-west
gen_ram[1] (lines 3-4)  R0           (422.88, 668.53)  north-east
gen_ram[2] (lines 5-6)  MX           (422.88, 11.34)   south-east
gen_ram[3] (lines 7-8)  MX           (10.08, 11.34)    south-west
======================  ===========  ================  ==============

Each SRAM writes into the next, so the four go round the group in that order. All 216 signal pins of each SRAM face the channel between the pairs, which is 437.4 um tall
(y 231.11 to 668.53). Rows stop 20 um short of the pin edges and 5 um beside the SRAMs, and hard
blockages cover the same halos. The pixel input sits on the west edge at y 430.5 to 438.9, the output
on the east edge at the same height, and core_clk at the middle of the south edge (x 901.92), with
axi_clk, the resets, scan_mode and scan_en east of it, the AXI4-Lite pins at x 975 to 1068 and the
sixteen scan pins spread from x 1297 to 1758.

Placement put the window into the channel beside the capture flops, the direction units north of the
middle, the delay line and the select east of them next to the output pins, and the register slave
at the south edge by its pins (runs/layout.png shows the registers by block). The channel mouths
needed no blockage: global routing ended with an overflow of 10 tracks on 10 gcell edges, and
detailed routing with no violation.

Scan
----

The floorplan swapped the 4,101 flops for their scan twins. After global placement the stitcher built
eight chains in west-to-east stripes of the die, each going north in its west half and back south in
its east half. The 76 axi_clk flops open chain 3, followed by the lockup latch.

==========  =====  ===================================
Chains      Flops  Clocks
==========  =====  ===================================
0, 1, 2, 4  513    core_clk
3           513    76 on axi_clk, the latch, core_clk
5, 6, 7     512    core_clk
==========  =====  ===================================

Timing
------

All figures are at the slow corner (1.08 V, 125 C) unless marked, with 5% derates and 250 ps of
setup and 50 ps of hold uncertainty, from constraints/flow.sdc.

==========================  ============  ===========  ===========  ===========
Stage                       Setup WNS ns  Setup TNS    Hold WNS ns  Hold fast
==========================  ============  ===========  ===========  ===========
Placed, ideal clocks        +0.699        0            -0.216       -0.094
Routed, extracted           +1.013        0            +0.214       +0.083
==========================  ============  ===========  ===========  ===========

The worst setup path runs from an SRAM's read data to its capture flop. The core clock gate was
moved to the die centre before the tree, so the tree builder ran a trunk up from the south pin and
built the gated tree from the middle: 680 buffers, latency 1.47 to 1.51 ns, skew 40 ps. axi_clk
received eight buffers at its root and reaches its registers at 1.540 ns on average, against
1.572 ns for core_clk. Each SRAM is clocked 130 to 180 ps ahead of its earliest capture flop.

The first routed run failed the electrical check on one clock buffer with a fanout of 9
(``clkbuf_6_10__f__00132_/X 9 (at most 8)``): the SRAM clock pins had been added to a full net.
They now go to the nearest tree net with room that switches 80 to 300 ps ahead of the capture flops.
``signoff run --only slack,electrical,clocks,grid,routing,antenna,macros`` then passed on the routed
layout (setup slack 1.004 ns, hold slack 0.072 ns), and ``signoff run --early`` passed on the placed
DEF.

Checks
------

=========================  ========================================  =====================
Check                      Result on this run                        Seen to fail on
=========================  ========================================  =====================
flow/checks.tcl            SDC clean, setup clean, placement legal,  unconnected supplies of
                           supplies connected                        the stitcher's cells
scripts/check_floorplan    37 items passed                           see below
scripts/check_fanout       window 9, delay line 5, direction 5       a limit of 8
                           sinks at most
=========================  ========================================  =====================

check_floorplan failed as it should on a DEF with one south SRAM turned to R0, the pixel valid pin
moved to the east edge and Metal5 replaced by TopMetal1 as the top layer (16 failures), and on a DEF
with one scan data pin cut (chain 3 broken, 513 flops in no chain). It also failed once on a good
layout, where it followed a functional buffer on a flop's output and lost chain 3; the trace now
searches each link breadth first.

``signoff run --only drc`` passed on the GDS with the main and the extra rules in 58 minutes
(the SRAMs checked as black boxes, density not checked). Not run: the IR check of the sign-off
command, which needs the testbench's workload, and LVS. The flow's own IR estimate reads 0.99% on
VDD and 1.17% on VSS at 135 mW.
