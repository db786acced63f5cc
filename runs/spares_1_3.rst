Spare cells (release 1.3)
=========================

Release 1.3 puts 85 clusters of spare cells into both grades' release 1.2 layouts by a scripted ECO stage
(Smiltene-EPS Specification, sections Spare cells and Layout change of release 1.3). This record gives the
runs on the working build: the start and how it was held to release 1.2, the spares as built, the faults
of the plan and of the first runs and their fixes, the frozen check, the figures before and after, and the
spare check. The figures come from ``make -j2 signoff SIGNOFF_BARS=--record`` at commit 543cd32 for the
120 MHz grade and ``make signoff-140 SIGNOFF_BARS=--record`` at commit 661187e for the 140 MHz grade, after
its flops were moved for power (fault 7 below). Each ended ``SIGNOFF PASS``, 31 checks with lock, frozen and
rebuilt among them, passed every project check, and wrote its grade's lines of runs/signoff.csv.

.. figure:: layout_spare.png

   The 120 MHz grade's spare layout, with the spare cells and their nets in the marking colour: the 85
   clusters on their grid over the SRAM channel (7 × 3) and the region east of the SRAMs (8 × 8), and
   each spare flop beside the loads of the clock net that it joined. runs/layout_spare_140.png is the
   140 MHz grade's.

Start
-----

``make spare-start`` took commit eb3b817 into build/start12/src and ran its own make there (eco-final),
which took release 1.1's commit 12ce85c out in turn, rebuilt its layout and applied release 1.2's ECO:
about three minutes for both grades side by side. Release 1.2 kept no digest of its DEF, so the rebuild
was held to what it did commit. A whole sign-off run in the rebuilt checkout, away from the locked files,
passed in both grades::

    PASS  rebuilt      5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS smiltene_eps: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS smiltene_eps_140: 31 passed; not applicable: lock, levels, faults

The rebuilt check held its LEF, Liberty and SDC views equal to release 1.2's committed ones, and the
record check held its figures to release 1.2's runs/signoff.csv. The rebuilt DEF files were also equal,
byte for byte, to those of the release 1.2 run on the replaced machine (run record Release 1.2). Their
digests are in flow/release_1_2.sha256, and CI's clean clone rebuilt both to the same digests::

    spare-start-check: build/start12/src/build/eco/results/ihp-sg13g2/smiltene_eps/base/6_final.def is release 1.2's layout (b0b39de9db9f23ed060cd6e96fdef5440f13b33f650cccb2cd5e4c2213177602)
    spare-start-check: build/start12/src/build/140/eco/results/ihp-sg13g2/smiltene_eps/140/6_final.def is release 1.2's layout (a6e2e4b4f9c95dcfcdf8afbcb9469a2c2496f9875a52b52c32f774e4a82050e6)

``make spare-start-check-bad`` moves one component of a copy and fails it::

    spare-start-check: build/spare_bad/6_final.def differs from release 1.2's layout (833dfec8..., rebuilt b0b39de9...)
    spare-start-check-bad: the changed layout failed, as it should

Spares as built
---------------

Each grade carries 85 clusters of 13 spares and five ties: 85 flops, 170 multiplexers, 170 NAND, 170 NOR,
85 XOR, 85 AOI, 85 OAI, 170 inverters, 85 buffers and 425 tie-low cells, 1,530 cells. The grid is the
same in both grades: columns c00 to c06 and rows r00 to r02 in the channel (117.2 × 132.5 µm pitch),
columns c07 to c14 and rows r00 to r07 east of the SRAMs (120.6 × 109.6 µm). Each cluster's place, its
flop's place, clock and net are in the spare list of each grade (Smiltene-EPS Integration Notes, section
Spare cells).

=========================================  ==================  ==================
Spare flops                                120 MHz             140 MHz
=========================================  ==================  ==================
Clock nets with room (leaf / one above)    18 / 91 flops       26 / 115 flops
On a leaf                                  14                  15
On a net one level above the leaves        71                  70
Clock: gated core_clk / core_clk / axi     74 / 8 / 3          56 / 1 / 28
Largest distance, grid point to its net    335 µm              606 µm
Clock pin slew, typical (limit 150 ps)     at most 54.5 ps     at most 54.0 ps
Clock pin slew, slow / fast                83.7 / 37.1 ps      82.8 / 36.5 ps
Clock arrival ahead of the mean, slow      median 187 ps       median 166 ps
=========================================  ==================  ==================

The slews and arrivals come from ``make spare-clock-slew`` on sign-off's parasitics of each corner, one
corner a session; sign-off's clocks check passed in both grades as well. A flop one level above the leaves
is clocked about one buffer ahead of the flops around it. In the 140 MHz grade the free core_clk tree, which
clocks the framer, runs up to 0.46 ns ahead of the mean, and so does a spare flop on it.

Faults of the plan, and of the first runs
-----------------------------------------

Each was found by a check or a count and fixed before the next run.

1. The plan's cluster has 14 spares and four ties for 30 inputs, but its own table of kinds, which is what
   is built, holds 13 cells (181 µm²) with 29 inputs. The table is built as it stands.
2. Release 1.2's tree was built with up to eight sinks per leaf, and its leaves have room for only 18 more
   flops at 120 MHz and 26 at 140 MHz (49 in all on leaves of the three allowed clocks), too few for 85.
   The nets one level above the leaves, which drive the leaf buffers, have room for 91 and 115. The stage
   takes those too, counted 60 µm farther than a leaf, and assigns flops so that the largest distance
   from a grid point to its net is as small as it can be.
3. Built around their flops, as the plan has it, the clusters moved up to 335 µm off the grid, and logic
   cells were left up to 380 µm from every kind of spare (274 cells beyond 130 µm), because the nets with
   room lie where the tree had a remainder. With all 109 places used, logic cells were still up to 391 µm
   from the nearest one. The clusters now stay at their grid points and only the flops follow the tree,
   which brings the gates within 131 µm.
4. With the flops away from their clusters, the flops' tie net ran up to 335 µm back to the cluster. The
   flop now has a tie of its own beside it, so a cluster has five ties (425 in all).
5. Sign-off's parasitics check failed the 120 MHz grade: it read one tie net, spare_c07r04_low3, as open
   (inv0's input cut off from the rest of its RC network). LVS found it connected, and the flow's own
   extraction gave a whole network; the router had joined four Metal2 segments at one point. The stage now
   routes the nets in SPARE_REROUTE_NETS again on their own after the first route (this one net, at 120
   MHz), and the check passed.
6. The flow from RTL stopped at the clock tree with 'No clock net with room' for an SRAM's lead, with the
   spares and also without them, and on release 1.2's own checkout (commit eb3b817) alike: release 1.2's
   RTL had never been taken past placement. The tree script now takes the latest net with room ahead of
   the lead window where none lies within it. Both grades then reached a routed layout from RTL, with the
   four SRAMs on the core gate's own net, and every spare flop on a leaf (spare check below). Putting the
   spare flops on the free core_clk there instead was tried first and did not help, so they keep the
   clock of the nearest functional flop.
7. The 140 MHz grade's power rose by 0.57 mW over release 1.2's, against 0.5 mW allowed (0.48 mW at
   120 MHz). Sign-off's power per instance gave the 85 spare flops 0.488 mW, 5.9 µW each on core_clk and
   2.9 µW on axi_clk, and the other spares under 0.2 µW together; the plan's estimate of well under 0.1 mW
   had counted only the clock pin's load, not the flop's own power at each edge. Only a slower clock
   lowers it. In that grade 28 flops now take axi_clk nets first (SPARE_AXI_FLOPS), the clusters nearest
   to them, and ``signoff --only power`` then read 83.69 mW, +0.49 mW. The axi_clk tree has room only by
   the AXI logic at the south edge, so those 28 flops sit there, and the grade's remaining 57 spare flops
   cover the rest of the block less well (below). The 120 MHz grade is unchanged.

Frozen check
------------

Both grades' sign-off, and CI's spare steps on a clean clone::

    PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 85 changes
          note: logic: frozen.except allows 85 changes
    120 MHz  cells_added=1530 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=719
    140 MHz  cells_added=1530 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=720

The except list is the pattern spare_*_flop0, the 85 spare flops, which the clock tree item counts as new
sinks and the logic item as new registers. Placement, pins, pin order and outline found no change, and no
spare gate or tie needed an entry. The stage itself routed 502 nets again at 120 MHz (77 clock nets, which
took the 85 flops, and 425 tie nets) and 487 at 140 MHz (62 clock nets); sign-off counts 719 and 720 nets
whose wires changed, the rest being neighbours that the router touched.

Figures before and after
------------------------

================================  ============  ============  ============  ============
Figure                            120, 1.2      120, 1.3      140, 1.2      140, 1.3
================================  ============  ============  ============  ============
Setup slack, func, slow           +1.149 ns     +1.155 ns     +0.429 ns     +0.437 ns
Hold slack, func and shift, fast  +0.098 ns     +0.101 ns     +0.131 ns     +0.132 ns
Scan shift setup, slow            +17.292 ns    +17.286 ns    +17.038 ns    +17.037 ns
Power, workload                   71.35 mW      71.83 mW      83.21 mW      83.69 mW
Clock slew, sign-off figure       59.2 ps       59.3 ps       58.7 ps       58.7 ps
Placed standard cells             27,375        28,905        27,469        28,999
Utilization                       53.09%        54.27%        53.18%        54.36%
Cell area                         477,176 µm²   495,683 µm²   478,532 µm²   497,039 µm²
IR drop, block share              0.085%        0.085%        0.103%        0.103%
Setup with fill (own estimate)    +0.915 ns     +0.910 ns     +0.264 ns     +0.254 ns
Hold with fill (own estimate)     +0.113 ns     +0.117 ns     +0.133 ns     +0.134 ns
================================  ============  ============  ============  ============

Setup and hold moved by at most 8 ps, inside the 20 ps allowed: the worst paths are release 1.2's, and
the leaf loads and wires near them changed little. The estimate with fill is ``make fill-report``, the
worst paths timed on the views' SPEF files, which are the flow's extraction with the metal fill and
sign-off's corner factors, as for release 1.2.

Power rose by 0.48 mW at 120 MHz and 0.49 mW at 140 MHz, inside the 0.5 mW allowed, with 28 of the 140 MHz
grade's flops on axi_clk (fault 7). With every flop on core_clk the 140 MHz grade had risen by 0.57 mW.

Spare check
-----------

``make spare-check`` (in make signoff, against the start), 120 MHz::

    PASS 85 clusters: 85 flop, 170 mux, 170 nand, 170 nor, 85 xor, 85 aoi, 85 oai, 170 inv, 85 buf, 425 tie
    PASS 2465 spare inputs on tie-low nets of their own cluster, at most 8 per tie
    PASS 1105 spare outputs drive nothing
    PASS 85 spare flop clocks on the tree of core_clk, gated core_clk or axi_clk (71 above_leaf, 14 leaf)
    PASS 85 spare flops on no scan chain (SCD and SCE tied low, Q open)
    PASS 27374 placed start cells kept in place, master and orientation
    reach: 27370 logic cells, aim 130 um
      flop    381.5 um  from scan_out_buffer_7 to cluster c14r00
      mux     122.9 um    nand    121.4 um    nor     124.7 um    xor     127.7 um
      aoi     126.8 um    oai     131.1 um    inv     126.1 um    buf     129.2 um
    WARN 331 logic cells are farther than 130 um from a spare of some kind
    SPARE CHECK PASS

140 MHz: the same counts, 27,470 start cells kept, flop 360.5 µm, the gates 122.7 to 131.3 µm, and 5,182
cells beyond 130 µm. Of the gates, one kind in each grade misses the aim by about 1 µm (oai at 120 MHz, xor
at 140 MHz), at an SRAM tie or a buffer on the channel's edge; the grid's own bound is 125 µm, and the
legalizer put the nearest spare of that kind a few sites from its grid point. Every other cell beyond the
aim is so only for the flop. At 120 MHz that is 331 cells, by the SRAMs' south-west edge (cluster c01r00),
along the north edge (c08r07, c09r07) and the east edge (c14), where the tree has no net with room. At
140 MHz it is 5,182 cells spread over the block, because 28 of the grade's flops sit by the AXI logic for
power; with every flop on core_clk it had been 420. In the flow from RTL, where the tree is built with the
spares, every kind lies within 136 µm.

``make spare-check-bad`` fails both bad copies::

    FAIL cluster c00r00 is missing
    FAIL 84 clusters, not 85: 84 flop, 168 mux, ...
    spare check on the copy with the cluster fault: failed, as it should
    FAIL spare_c00r00_aoi0/A1 is open
    spare check on the copy with the open fault: failed, as it should

Scan and setup checks
---------------------

On both spare layouts the chain trace, the netlist chain and capture checks and the setup check passed and
printed what they left out (``make scan-checks``): ``pass 85 spare flops left out of the chain trace, by
name``, ``85 spare flops (spare_*) left out by name``, and ``0 unconstrained endpoints of 0 spare cells
(spare_*) passed by name, of 1530 spare cells in the layout``, since the timer takes the tied inputs as
constants and reports none of them. ``make scan-checks-bad`` takes one functional flop off
its chain (and, for the setup check, leaves its data input open), and each check fails on it::

    FAIL 1 of 4105 scan flops are in no chain
    the chains hold 4104 flops, the netlist 4105
    1 flops are on no chain, such as u_line_buffer.captured[12]$_DFF_PP0_
    FAIL setup: unconstrained endpoint u_line_buffer.captured[12]$_DFF_PP0_/D
    scan-checks-bad: every check failed on the copies, as it should

Own checks
----------

Every own check passed on both spare layouts in the same run: floorplan and layers (chains 513, 514, 514,
514, 513, 513, 512, 512), fanout (at most 9 sinks), scan shift through the 8 chains, scan capture (48
patterns, each AXI gate open in 10 and the core gate in 32, CONTROL's hold multiplexer in 9), the reset
check, netlist latency (8 cycles in smoothed and in bypassed frames), stage balance, the clock report at
both corners (SRAM lead 0.17 to 0.20 ns at 120 MHz and 0.71 to 0.74 ns at 140 MHz, slow corner; axi_clk offset -0.007
and +0.015 ns at 120 MHz, -0.032 and -0.016 ns at 140 MHz), the views check, the LEF against release 1.2's
(``lef compare: all passed``), the spare check and the spare clock slew at every corner.

What failed or went unchecked
-----------------------------

- Power at 140 MHz is within its bar only because 28 spare flops are on axi_clk by the AXI logic; the bar
  has 13 µW to spare.
- The spare flops do not reach the 130 µm aim: logic cells lie up to 382 µm (120 MHz) and 361 µm (140 MHz)
  from the nearest spare flop, 331 and 5,182 cells beyond 130 µm, because release 1.2's tree has no room
  near them and, at 140 MHz, because of the flops moved for power.
- 71 and 70 of the 85 spare flops hang one level above the leaves, not on a leaf as the plan has it, and are
  clocked ahead of their neighbours (median 0.19 and 0.17 ns at the slow corner). A change that uses one
  times that.
- The flow from RTL reaches a routed layout in both grades, with every SRAM on the core gate's own net and
  more lead than its window; that layout was checked by the spare check only, not signed off.
- The density rules and the kit's extra DRC rules are not part of these runs. A drc run of their own with
  them on the release layouts failed only AFil.g (Activ 30.65% and 30.67%) and TM2.c (run record Release
  1.3).
- The netlist chain check leaves out every spare_* flop, chained or not, so after a metal-only change
  that chains a spare without renaming it, that check will count one flop too many and fail.
