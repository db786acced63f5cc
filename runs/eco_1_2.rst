Smoothing bypass by functional ECO (release 1.2)
================================================

Release 1.2 adds CONTROL and its BYPASS bit (Smiltene-EPS Specification, section Smoothing bypass) to both
grades, as a functional ECO on each grade's release 1.1 layout (same document, section Layout change of
release 1.2). This record gives the ECO's runs on the working build: the patch, the failures on the way
and their fixes, the frozen check, the figures before and after, and the worst paths through the new
logic. The figures come from ``make -j2 signoff`` at commit d23c76d and from ``make -j2 signoff
SIGNOFF_BARS=--record`` at commit 26023ab, which built the same layouts; the second ended ``SIGNOFF PASS``
for both grades, 31 checks each, frozen included, and wrote runs/signoff.csv.

.. figure:: layout_eco.png

   The 120 MHz grade's ECO layout, with the new cells and every net that they touch in the marking colour:
   the CONTROL logic by the AXI pins on the south edge, the output stage's multiplexers by the pixel
   output on the east edge, and the leaf, reset and scan enable nets that the new flops joined.
   runs/layout_eco_140.png is the 140 MHz grade's.

Start
-----

``make eco-start`` took commit 12ce85c into build/start/src and ran its own make, flow-place and
flow-final, for each grade; 1 minute 36 s and 1 minute 39 s side by side. ``eco-start-check`` then gave::

    eco-start-check: build/start/src/build/flow/results/ihp-sg13g2/smiltene_eps/base/6_final.def is release 1.1's layout (93a0329504b733a30f1c847c673c2bd5dfa58eb712840b222f9ddd3a7a3ba100)
    eco-start-check: build/start/src/build/140/flow/results/ihp-sg13g2/smiltene_eps/140/6_final.def is release 1.1's layout (2244176d5aae3f2e2aa77933bf0dfa5e0b0e3d8658b5afc9da0a3179923c59dc)

Both DEF files were equal, byte for byte, to those of the sign-off record run of release 1.1 (commit
133ec8d, whose layouts are release 1.1's), and so were the synthesized netlists; flow/release_1_1.sha256
holds their digests. The GDS files differ between builds only by their time stamps, so they carry no
digest. ``make eco-start-check-bad`` moves one component of a copy and fails it::

    eco-start-check: build/eco_bad/6_final.def differs from release 1.1's layout (d65d503b5ba6d9d7ead541f0aa718d0ad1b072790afa69b052f498ff099139ca, released 93a0329504b733a30f1c847c673c2bd5dfa58eb712840b222f9ddd3a7a3ba100)
    eco-start-check-bad: the changed layout failed, as it should

Patch
-----

scripts/eco_patch.py found, in both grades, 4 new registers (u_axi_regs.bypass, u_framer.bypass_shadow,
u_framer.marker_bypass, u_datapath.u_output_stage.bypass), 3 changed ones (u_axi_regs.s_axi_rdata[0],
s_axi_rresp[1] and s_axi_bresp[1]) and the 8 output register bits, which kept their cone at the cut point.
The 4,090 other registers' next states were equal on 16,384 random patterns.

=======================================  =====================  =====================
Cells added, by kind                     120 MHz                140 MHz
=======================================  =====================  =====================
Scan flops (sg13g2_sdfrbpq_1)            4                      4
2:1 multiplexers                         9 (8 at the cut point, 9 (the same)
                                         1 the shadow's hold)
AND of copy and valid marker             1                      1
Logic of the new and changed cones       30                     35
Inverters from complemented nets         3                      4
Scan link buffers (one per new flop)     4                      4
Buffer taking over a full net's load     1                      1
Tie cell (the copy's reset pin)          1                      1
Repair buffer on the select net          1                      1
Total (sign-off cells_added)             54                     60
Cells removed (cells_removed)            11                     14
=======================================  =====================  =====================

The logic and inverter rows add up to the patch log's cells less the flops and multiplexers; the log of
each grade is build/.../eco/results/.../eco_patch.log, and the layout stage's own list
build/.../eco/reports/.../5_eco_patch.txt. The removed cells are the parts of the three changed registers'
released cones that drove nothing once the new cones took over, hold and rebuffer cells among them; each is
in the grade's [frozen] except list with the register whose cone held it.

One start cell had to change in each grade: every copy of the centre register's bit 0 already had the kit's
8 loads, so a new buffer (eco_split_1) takes over the load nearest to the multiplexer and drives both. The
load is _20847_/B at 120 MHz and _21141_/B at 140 MHz, an output stage gate; its cell keeps its place, and its
path gains one buffer (worst paths below).

The new flops hang on leaves of their clock with room for a sink, beside the leaf's sinks, and join the
chains beside flops of their own clock: CONTROL in chain 3 among the axi_clk flops, the framer's shadow and
marker in chains 2 and 1, the copy in chain 5. The chains now hold 513, 514, 514, 514, 513, 513, 512 and 512
flops.

Failures on the way
-------------------

Each was found by a check and fixed at its cause before the next run.

1. The first patch placed a multiplexer cell and its output net under one name, which the netlist reader of
   sign-off refused. The patch now names every net apart from its cell.
2. Sign-off's equivalence check found s_axi_rresp[1] and s_axi_bresp[1] different from the new synthesis.
   The patch script had held scan_mode low beside scan_en, so it matched the core's internal reset to the
   synchronizer's output, which equals it only in functional mode; sign-off leaves scan_mode free. The
   script now holds only scan_en, as sign-off does.
3. The clock slew at the typical corner reached 190 and then 201 ps (against 150) on the leaf that took the
   output stage's copy, its 8 sinks all over the bar: the flop sat by its logic, far from the leaf's sinks.
   The new flops now go beside the sinks of the leaf they take, and the rest of the patch is placed around
   them. The clocks check then passed.
4. With the output stage's selection written as ``valid ? (bypass ? centre : clamped) : 0``, sign-off's
   equivalence check left all 8 output register bits undecided after 468 s (140 MHz); the 120 MHz run,
   still open on the same 8 bits after 9 minutes, was stopped. Synthesis had built the output stage's sum anew: of the new netlist's 703 nets in that
   cone, 330 had no equal in the layout. Synthesizing like release 1.1's run (tools/README.rst)
   built 50 of 51 operators as before, but not that one, and still left 330. Reading the centre pixel
   through kept kit buffers gave 51 of 51 and left 138; the check then passed in 33 s (120 MHz) and 46 s
   (140 MHz).
5. Hold repair at placement read -0.124 ns at the copy's scan input, where the link came straight from a
   start flop's output, a net that repair must not touch. Each new flop now takes its link through a buffer
   of its own, which repair may size; the report below has no hold path under +0.15 ns.
6. The project's floorplan check failed the chain balance, 512 to 516 flops against the flow's spread of one.
   The new flops now take the shortest chain that has a link of their clock. CONTROL can only join chain 3,
   and the framer's flops only chains 1 to 4, so 512 to 514 is the best that keeps them beside their
   neighbours, and the check takes a spread of 2 for ECO layouts.

Frozen check
------------

Both grades' sign-off, ``make -j2 signoff``::

    120 MHz  PASS  frozen       6 of 6 items passed
             note: placement: frozen.except allows 11 changes
             note: clock_tree: frozen.except allows 4 changes
             cells_added=54 cells_removed=11 cells_resized=0 cells_moved=0 nets_rerouted=168
    140 MHz  PASS  frozen       6 of 6 items passed
             note: placement: frozen.except allows 14 changes
             note: clock_tree: frozen.except allows 4 changes
             cells_added=60 cells_removed=14 cells_resized=0 cells_moved=0 nets_rerouted=181

The items placement, clock_tree, pins, pin_order and outline each found 0 changes beyond the except list,
and the item listed found no except name without a change.

Figures before and after
------------------------

=================================  ==============  ==============  ==============  ==============
Figure                             120 MHz, 1.1    120 MHz, 1.2    140 MHz, 1.1    140 MHz, 1.2
=================================  ==============  ==============  ==============  ==============
Setup slack, func, slow            +1.149 ns       +1.149 ns       +0.429 ns       +0.429 ns
Hold slack, func, fast             +0.098 ns       +0.098 ns       +0.131 ns       +0.131 ns
Hold slack, shift, fast            +0.098 ns       +0.098 ns       +0.131 ns       +0.131 ns
Power, workload                    71.3 mW         71.3 mW         83.2 mW         83.2 mW
IR drop, block share               0.085%          0.085%          0.103%          0.103%
Placed standard cells              27,332          27,375          27,423          27,469
Synthesized cells                  23,662          23,638          23,811          23,753
Flops                              4,101           4,105           4,101           4,105
Coverage, lines and branches       98.8%, 97.9%    98.9%, 98.0%    98.8%, 97.9%    98.9%, 98.0%
Stage use, E2 to E7                79 to 84%       79 to 86%       85 to 93%       87 to 93%
Mutants, all and control           93.3%, 95.0%    93.3%, 95.0%    93.3%, 95.0%    93.3%, 95.0%
=================================  ==============  ==============  ==============  ==============

The worst setup and hold paths of both grades did not move: they lie in release 1.1's logic, which the ECO
kept. Power moved by less than 0.1 mW, since the workload never sets BYPASS.

Worst paths through the new logic
---------------------------------

``make eco-report`` (in make signoff), the worst paths through the outputs of the new cells on sign-off's
parasitics. Slack, start, end, data path cells shortened:

120 MHz, setup at the slow corner::

    1.187   u_datapath.u_tap_select.centre[2]/Q  u_datapath.u_output_stage.out_data[0]/D
    1.194   u_datapath.u_tap_select.centre[2]/Q  u_datapath.u_output_stage.out_data[7]/D
    4.036   u_framer.column_op[1]/Q              u_axi_regs.s_axi_rdata[0]/D
    4.439   s_axi_wstrb[0]                       u_axi_regs.s_axi_bresp[1]/D
    6.063   s_axi_awaddr[2]                      u_axi_regs.bypass/D

140 MHz, setup at the slow corner::

    0.628   u_datapath.u_output_stage.gain[2]/Q  u_datapath.u_output_stage.out_data[4]/D
    0.644   u_datapath.u_output_stage.gain[2]/Q  u_datapath.u_output_stage.out_data[2]/D

Both grades, hold at the fast corner, func and shift alike::

    120 MHz  0.153  s_axi_arvalid   u_axi_regs.s_axi_rresp[1]/D
             0.182  s_axi_wstrb[0]  u_axi_regs.bypass/D
             0.209  u_framer.bypass_shadow/Q  u_framer.slot_rows[1]/SCD
    140 MHz  0.154  s_axi_wdata[0]  u_axi_regs.bypass/D
             0.180  s_axi_araddr[5] u_axi_regs.s_axi_rresp[1]/D

The worst path through the new cells in each grade is the output stage's, through its released gates and
one multiplexer: +1.187 ns at 120 MHz and +0.628 ns at 140 MHz, above each grade's worst path
(+1.149 ns, +0.429 ns), which lie elsewhere.

Own checks
----------

Every own check passed on both ECO layouts in the same run: floorplan and layers (chains within 2), fanout
(at most 9 sinks), scan shift through the 8 chains at their new lengths, scan capture (48 patterns, every
clock gate and CONTROL's hold multiplexer open and closed in at least 8), the four-state reset check,
netlist latency at each grade's period (8 cycles in smoothed and in bypassed frames, every bypassed pixel
equal to its input), stage balance, the clock report at both corners (SRAM lead and axi_clk offset), the
views check, and the LEF against release 1.1's (``lef compare: all passed``).

What failed or went unchecked
-----------------------------

- The run at d23c76d failed rebuilt (the committed Liberty and SDC views were still release 1.1's; the new
  ones were committed at 2af22e2) and record (634 excepted endpoints against 628 recorded, six more
  endpoints timed through the new logic). The record run at 26023ab passed both.
- The density rules and the kit's extra DRC rules are not part of these runs. A drc run of their own with
  both on the ECO layouts, rebuilt by the release run at 64867d7 (run record Release 1.2, section Run again
  on a replaced machine), failed only AFil.g and TM2.c, as release 1.1's layouts did.
- The metal fill is still not in sign-off's parasitics. Timed on the views' SPEF files (the flow's
  extraction, which counts the fill, with sign-off's corner factors; scripts/path_report.tcl, as for
  release 1.1), the ECO layouts keep, at 120 MHz, +0.915 ns of setup and +0.113 ns of hold, and at 140 MHz
  +0.264 ns and +0.133 ns, an estimate of our own. The 140 MHz figures are release 1.1's. At 120 MHz setup
  is 0.196 ns under release 1.1's +1.111 ns: the worst path with fill runs from u_framer.rows_since_sof[3]
  to u_datapath.u_window.square[366]. Its start's output net gained the scan buffer of the new E1 marker,
  which joined the chain behind that flop, and was routed again. Sign-off's own parasitics, without fill,
  give that path more than the worst +1.149 ns. Without fill, in the flow's nominal extraction, the worst
  path of the ECO layout is the output stage's through a new multiplexer, +1.084 ns against the start's
  +1.155 ns.
- The patch's random simulation is not a proof; sign-off's equivalence check is, and it passed in both
  grades. The [frozen] except lists are copied from the patch logs by hand: a different patch fails the
  frozen check, which lists any change that they do not name.
- The mutant check's default draw put only 1 to 2 of its mutants on the new logic (both caught); draws with
  seeds 2 to 9, outside sign-off, put 14 more there, all caught.
