Flow from RTL
=============

The released layouts are ECOs on release 1.1's base. The flow from the RTL (``make LAYOUT=rtl``), which every
change that is not an ECO starts from, had not reached a signed-off layout since release 1.2's RTL: it stopped at
the clock tree with 'No clock net with room' for an SRAM's lead, and after a fallback it routed with the SRAMs
on the core gate's own net and more lead than their window (run record Spare cells, fault 6). This record reads
the tree on the current RTL (release 1.4's, commit 4617742 and later), gives the cause, the SRAM clock branch
that replaces the search for room (Smiltene-EPS Specification, section SRAM clock branch), the faults of the
first runs, and the signed-off layouts of both grades with their comparison to the released ones.

The sign-off figures come from ``make LAYOUT=rtl signoff-grade SIGNOFF_BARS=--record`` in each grade with the flow
of commit 9993892 and the views of 9451a4f, which wrote the record rows of runs/signoff.csv (smiltene_eps-rtl,
smiltene_eps_140-rtl), committed in 34cbd03; ``make -j2 LAYOUT=rtl signoff`` on a clean clone of 34cbd03 gave the
same figures (section Sign-off). The stage logs quoted below come from the same flow.

.. figure:: layout_rtl.png

   The 120 MHz grade's layout from the RTL, with the SRAM clock branch marked: the tap by the core gate at the
   die centre, the branch net west to the channel, and a buffer by each SRAM's clock pins, with a delay cell in
   front of each. runs/layout_rtl_140.png is the 140 MHz grade's, with the two root stages by the gate.

The tree on the current RTL
---------------------------

``make LAYOUT=rtl flow-tree-report`` (run on the working tree with the scripts of commit 25d4efa) builds the clock tree in a scratch variant from the grade's placed database
and reads it before the stage's own hook (scripts/clock_tree_report.tcl). Times are slow-corner arrivals on the
flow's placement estimate; a net below an odd number of inverters is marked inverted, and its driver's rising
arrival is that of the falling clock edge, half a period later. ``TREE_SETTINGS='CTS_BUF_LIST='`` leaves the
choice of cells to the tree builder, as every flow up to release 1.4 did.

120 MHz, the tree builder's own choice (the same tree as with buffers only)::

    tree of u_core_gate.u_cell at (1015.2, 449.8) um, 3979 sinks, 6 levels; fanout limit 8
    level    nets  buffers  inverters   inverted      loads       room        driver_ns
    0           1        0          0          0    1..1             1   0.521..0.521
    1           1        1          0          0    3..3             1   0.732..0.732
    2           3        3          0          0    4..5             3   0.937..0.958
    3          13       13          0          0    4..7            13   1.117..1.143
    4          79       79          0          0    4..7            79   1.272..1.299
    5         498      498          0          0    4..8             2   1.436..1.495
    u_line_buffer.gen_ram\[0\].u_ram.u_macro: 16 capture flops clocked at 1.442 to 1.491 ns on 8 leaf nets with 8 loads
      drivers switching within its window 1.142 to 1.362 ns: level 3: 1 nets, 1 with room and the clock uninverted; level 4: 79 nets, 79 with room and the clock uninverted
    u_line_buffer.gen_ram\[1\].u_ram.u_macro: 16 capture flops clocked at 1.463 to 1.480 ns on 7 leaf nets with 8 loads
    u_line_buffer.gen_ram\[2\].u_ram.u_macro: 16 capture flops clocked at 1.463 to 1.488 ns on 9 leaf nets with 8 loads
    u_line_buffer.gen_ram\[3\].u_ram.u_macro: 16 capture flops clocked at 1.466 to 1.482 ns on 6 leaf nets with 4,8 loads

140 MHz, the tree builder's own choice::

    tree of u_core_gate.u_cell at (893.3, 446.0) um, 3981 sinks, 7 levels; fanout limit 8
    level    nets  buffers  inverters   inverted      loads       room        driver_ns
    0           1        0          0          0    1..1             1   0.345..0.345
    1           1        0          1          1    1..1             1   3.944..3.944
    2           1        1          0          1    4..4             1   4.103..4.103
    3           4        4          0          4    3..3             4   4.291..4.306
    4          12        0         12          0    6..7            12   0.899..0.917
    5          79        0         79         79    3..7            79   4.543..4.565
    6         498        0        498          0    5..8             1   1.112..1.145
    u_line_buffer.gen_ram\[0\].u_ram.u_macro: 16 capture flops clocked at 1.133 to 1.144 ns on 6 leaf nets with 8 loads
      drivers switching within its window -0.067 to 0.633 ns: level 0: 1 nets, 1 with room and the clock uninverted

Read against each SRAM's lead window:

- No leaf lies in any window: the leaves switch with the capture flops, and the capture flops' leaves are full
  (8 loads, the Liberty's fanout limit; one leaf of gen_ram[3] has 4). The nets in the window are one or two
  levels up, where every net has room (120 MHz: 79 nets of level 4, one of level 3).
- The old search hung a buffer on a net whose driver switched in the window, beside that driver, and let it drive
  the wire to the SRAM. The buffer and the wire put the pins 0.2 to 0.4 ns after the driver (the branch figures
  below), so the pins fell behind the window's near end; the search then looked again within a band that the
  shortfall shifted, about as wide as one level's spacing (0.15 to 0.2 ns), and found a net or not by the chance
  of where the levels fell.
- The old search walked the tree through buffers only. In the 140 MHz grade's tree the builder took inverters
  for four of the seven levels, the walk stopped at the gate's own net, and that net was its only candidate:
  the stage stopped with FLW-0048 on the first run of this work (commit 1116c25).

Release 1.1's and release 1.2's netlists went through the same flow and settings (``FLOW_WORK=build/tree_r11``
and ``build/tree_r12``, 120 MHz, each release's own netlist and layout constraints from its rebuilt checkout, the
tree builder's own choice). With release 1.1's the tree had 3,977 sinks in 6 levels, buffers on every level, and
79 nets of level 4 with room in each SRAM's window. With release 1.2's::

    tree of u_core_gate.u_cell at (894.2, 446.0) um, 3978 sinks, 7 levels; fanout limit 8
    level    nets  buffers  inverters   inverted      loads       room        driver_ns
    0           1        0          0          0    1..1             1   0.340..0.340
    1           1        0          1          1    1..1             1   4.556..4.556
    2           1        0          1          0    3..3             1   0.513..0.513
    3           3        3          0          0    4..5             3   0.697..0.719
    4          13       13          0          0    1..7            13   0.912..0.932
    5          73        0         73         73    4..7            73   5.128..5.171
    6         498        0        498          0    7..8             6   1.125..1.162
      drivers switching within its window 0.831 to 1.051 ns: level 4: 13 nets, 13 with room and the clock uninverted

With release 1.2's netlist the tree builder took inverters below the gate, and the nets with room in the window
(level 4) lie behind the first inverter, out of reach of a walk through buffers. The only difference in the input
is the netlist: with release 1.2's bypass cone and CONTROL register the tree below the gate counts 3,978 sinks
against 3,977 and the placement moved, and the builder's choice of cells and depth changed with them; its own log on release 1.2's checkout
(commit eb3b817, flow of that release) gave a tree of 10 levels against release 1.1's 7, and stopped with
'No clock net with room for u_line_buffer.gen_ram\[1\].u_ram.u_macro, 0.037 ns short of its lead' after one move.
Which part of the bypass cone swung the builder was not traced. The finding is that the search depended on a
chance net of the right time and kind, and that a small change of the netlist took it away.

The SRAM clock branch
---------------------

flow/sram_clock.tcl gives the eight SRAM clock pins a branch of their own: a tap buffer on one net of the tree,
beside its driver, a branch net, and a buffer by each SRAM's clock pins (sg13g2_buf_16, 25 µm into the channel),
which drives that SRAM's two pins on a net of their own. It tries each level from the leaves up, takes the latest
level whose branch puts every SRAM at least the near end of the window ahead of its earliest capture flop, adds
delay cells where a lead passes the far end, and puts root stages between the gate and its tree where no level is
early enough. The tree builder now takes buffers only (CTS_BUF_LIST), and the script walks inverters too,
keeping to nets that carry the clock uninverted. Its output on the final run:

120 MHz, window 0.15 to 0.3 ns::

      level 2: clknet_2_0_0__00132_, driver 156 um from the centre of the pins: leads 0.082 to 0.143 ns
      level 1: clknet_0__00132_, driver 634 um from the centre of the pins: leads 0.148 to 0.262 ns
      level 0: _00132_, driver 607 um from the centre of the pins: leads 0.396 to 0.511 ns
        sram_clock_tap           sg13g2_buf_16          at (1016.8,  449.8) um: in 0.603 ns, out 0.801 ns, slew 0.077 ns, load 4 pins
        sram_clock_0             sg13g2_buf_16          at ( 205.4,  641.6) um: in 0.952 ns, out 1.172 ns, slew 0.044 ns, load 2 pins
      u_line_buffer.gen_ram\[0\].u_ram.u_macro: sg13g2_buf_1 in front of its buffer, lead 0.220 ns
      u_line_buffer.gen_ram\[1\].u_ram.u_macro: sg13g2_dlygate4sd1_1 in front of its buffer, lead 0.187 ns
      u_line_buffer.gen_ram\[2\].u_ram.u_macro: sg13g2_dlygate4sd1_1 in front of its buffer, lead 0.231 ns
      u_line_buffer.gen_ram\[3\].u_ram.u_macro: sg13g2_buf_1 in front of its buffer, lead 0.272 ns
      the branch moved the gated registers 0.128 ns against the free clock's: sram_clock_free_tap_18061 sg13g2_buf_4, now -0.002 ns
    [INFO FLW-0068] u_line_buffer.gen_ram\[0\].u_ram.u_macro clock pins at 1.329 ns, 0.244 ns ahead of its earliest capture flop (window 0.150 to 0.300).
    [INFO FLW-0070] SRAM clock branch from level 0 of u_core_gate.u_cell's tree, with 0 root stages.

Level 1 missed the near end by 2 ps at gen_ram[0], the farthest SRAM, so the branch hangs on the gate's own net
and each SRAM takes one delay cell, chosen for the window's middle; after legalisation the leads were 0.207 to
0.284 ns. The tap's load on the gate's own net clocks the gated registers 0.128 ns later than before it, and the
free core_clk registers follow them behind a buffer of their own (fault 6).

140 MHz, window 0.5 to 1.2 ns::

      level 0: _00132_, driver 629 um from the centre of the pins: leads 0.367 to 0.480 ns
      no level reaches the near end: a root stage goes in, and every register is clocked later
      root stage 1: sram_clock_root_17716 below u_core_gate.u_cell, sram_clock_free_1_17717 sg13g2_buf_8: 3981 gated registers 1.484 to 1.587 ns, 132 on the free clock 1.484 to 1.592 ns
      level 0: sram_clock_root_1_net7715, driver 626 um from the centre of the pins: leads 0.465 to 0.580 ns
      no level reaches the near end: a root stage goes in, and every register is clocked later
      root stage 2: sram_clock_root_27718 below u_core_gate.u_cell, sram_clock_free_2_17719 sg13g2_buf_8: 3981 gated registers 1.587 to 1.686 ns, 132 on the free clock 1.592 to 1.691 ns
      level 0: sram_clock_root_2_net7717, driver 629 um from the centre of the pins: leads 0.566 to 0.680 ns
      the branch moved the gated registers 0.116 ns against the free clock's: sram_clock_free_tap_17720 sg13g2_buf_2, now -0.004 ns
    [INFO FLW-0070] SRAM clock branch from level 0 of u_core_gate.u_cell's tree, with 2 root stages.

The gate's own net switches 0.94 ns before the capture flops, and the branch takes 0.45 to 0.57 ns to the pins
(0.08 ns of the gate's net, the tap with its 600 to 900 µm of wire, the buffer by the pins), so no level of the
tree reaches 0.5 ns; the core gate (sg13g2_slgcp_1) alone takes 0.3 ns. Two root stages put every register
about 0.2 ns later, the free clock's registers by the same amount (the mean offset of the two groups stayed
within 5 ps), and the axi_clk chain at the port followed. Names of the root stages carry the number that the
buffer command appends.

``make flow-sram-clock-bad`` runs the stage on a window of 3.0 to 3.5 ns, which no level can meet::

    [ERROR FLW-0066] No level of the tree puts every SRAM clock pin 3.000 ns ahead of its capture flops, with up to 2 root stages: the best lead was 0.592 ns, at level 0 with 2 root stages.
    SRAM clock branch with a lead window of 3.0 3.5 ns: stopped, as it should

``make flow-cts-check`` runs the clock report on the clock tree stage through the flow's run target, on the
flow's own estimate, against the window of the layout settings (120 MHz)::

    axi_clk mean insertion minus core_clk's: 0.033 ns (at most 0.050)
    SRAM clock lead window at the slow corner: 0.150 to 0.3 ns
    slow   u_line_buffer.gen_ram[0].u_ram.u_macro/A_CLK        1.329       16    1.571    0.243
    slow   u_line_buffer.gen_ram[1].u_ram.u_macro/A_CLK        1.361       16    1.589    0.228
    slow   u_line_buffer.gen_ram[2].u_ram.u_macro/A_CLK        1.386       16    1.593    0.207
    slow   u_line_buffer.gen_ram[3].u_ram.u_macro/A_CLK        1.312       16    1.595    0.283
    CLOCK CHECK PASS
    axi_clk mean insertion minus core_clk's: 0.003 ns (at most 0.050)
    CLOCK CHECK PASS

(the fast corner's SRAM rows left out). ``make LAYOUT=rtl GRADE=140 flow-cts-check``, which CI does not run,
read 0.572 to 0.680 ns of lead against the 140 MHz grade's window of 0.5 to 1.2 ns, and axi_clk at 0.024 and
-0.016 ns.

The same report on the stage's DEF, with the open tool's own estimate, gave 0.045 to 0.190 ns and failed; the
two tools estimate the clock wires differently, so the stage check runs on the estimate that the branch was
built on.

Faults on the way
-----------------

1. A first branch ran tap, repeaters, a hub buffer at the centre of the pins and a buffer by each SRAM. At
   0.12 to 0.15 ns a buffer stage, the four stages needed 0.6 ns, and at 140 MHz no level came within 0.3 ns of
   the near end. The hub and repeaters went; the tap drives the four buffers by the pins on one net.
2. The 140 MHz grade's tree was mostly inverters (level table above), and the script first found no tree below
   the gate. The tree builder now takes buffers only, and the script walks inverters and keeps polarity.
3. The first root stage delayed only the gated registers: the sign-off clocks check then read a port skew of
   0.317 ns on core_clk at 140 MHz (the framer's free-clock registers 0.3 ns ahead of the mean). Each root stage
   now puts a buffer in front of the free clock's branches too, sized for the groups' offset: 0.141 ns.
4. The first layouts from the RTL signed off but for the record, with setup +0.952 ns at 120 MHz, under the
   target of +1.0 ns. The worst path was the SRAM read of gen_ram[0], which led by 0.118 ns at a window of 0.08
   to 0.3 ns; the near end went to 0.15 ns. With that, the worst path became a datapath stage at +0.947 ns
   (u_window.square[592] to square_sum[18]), whose capture flop sat on another branch of the tree 0.158 ns
   earlier than its launch flop. The ECO stage now repairs setup toward ECO_SETUP_MARGIN (1.05 ns at 120 MHz,
   0.35 ns at 140 MHz) on the routed layout before hold: at 120 MHz it worked on 97 endpoints and the flow's
   figure went from +0.771 to +1.062 ns (the flow's constraints, which time scan mode too); at 140 MHz no
   endpoint was under the margin.
5. The clock report's far end of 0.3 ns at 120 MHz failed the routed layout (leads 0.270 to 0.353 ns): routing
   made the branch 0.06 to 0.1 ns faster than its estimate. The routed layout is now held to the
   specification's bounds (at or ahead at 120 MHz, 0.4 ns at 140 MHz, at most 1.2 ns in both), and the clock tree
   stage to the flow's window (above). The report also counted 15 capture flops of gen_ram[0], where repair had
   put an inverter pair on one read data net; it follows inverters now.
6. The tap hangs on the top net of the tree in both grades (the gate's own net at 120 MHz, the last root
   stage's at 140 MHz) and raises its load: the gated registers came 0.128 ns after the free core_clk
   registers at 120 MHz and 0.116 ns at 140 MHz (on the estimate), and the sign-off clocks
   check read a core_clk port skew of 0.171 and 0.141 ns (bar 0.5 ns; released layouts 0.027 and 0.452 ns) on
   the layouts of commit a3f4fb0. The root stages already put a buffer in front of the free clock's branches;
   the tap now does the same where the two groups' mean arrivals drift apart by more than 0.03 ns
   (CTS_SRAM_CLOCK_FREE_DRIFT), which left -0.002 and -0.004 ns on the estimate (branch output above).
7. With the free clock moved, the 120 MHz layout routed with axi_clk's mean insertion 0.048 ns (slow) and
   0.059 ns (fast) after core_clk's, and the clock report failed on the 0.05 ns bar. The chain at axi_clk's root
   was balanced only before the clock tree stage's timing repair, which resized about 2,000 cells and moved the
   offset from 0.048 to 0.063 ns on the estimate (the CI step of the clock tree failed on it, at commit 213be30),
   and the ECO could only size the chain, which shortened it by 11 ps. The balance is now one procedure
   (flow/axi_balance.tcl), run after the stage's repair and again on the routed layout's extracted parasitics:
   where both corners' offsets lie on one side, the chain's first buffer leaves or one more joins, then each
   cell takes the size or delay cell that leaves the smallest offset.

Sign-off
--------

``make -j2 LAYOUT=rtl signoff`` on a clean clone of 34cbd03 beside the locked files rebuilt synthesis, the whole
flow and the views of both grades and ran sign-off with the committed record, then every own check::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps-rtl: 31 passed; not applicable: frozen, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps_140-rtl: 31 passed; not applicable: frozen, levels, faults

The run took 26 min 21 s. Lock and rebuilt (the committed views/rtl against the views built in the clone) passed
in both grades, and frozen is not applicable (no [frozen] section: a new base, not a change). The record rows
come from ``make LAYOUT=rtl signoff-grade SIGNOFF_BARS=--record`` in each grade on the same layouts. Every own
check passed on both layouts: floorplan and layers, fanout, scan shift through 8 chains (513 to 514 flops), scan
capture (48 patterns; at 140 MHz the 64 SRAM capture flops are masked as unknown in 132 next states, as in
release 1.1; none at 120 MHz), the reset check, netlist latency (8 cycles, smoothed and bypassed), netlist-hold
(42 frames, 9 kept their settings under HOLD), stage balance, the clock report at both corners, the views check,
the path report, the SRAM path report, the spare check and the spare clock slew. Clock report (lead window at or
ahead at 120 MHz, 0.4 ns at 140 MHz, at most 1.2 ns)::

    120 MHz
    slow   core_clk      4120    1.217    1.582    1.615    0.398
    slow   axi_clk         81    1.545    1.562    1.589    0.044
    axi_clk mean insertion minus core_clk's: -0.019 ns (at most 0.050)
    slow   u_line_buffer.gen_ram[0].u_ram.u_macro/A_CLK        1.218       16    1.547    0.330
    slow   u_line_buffer.gen_ram[1].u_ram.u_macro/A_CLK        1.316       16    1.578    0.262
    slow   u_line_buffer.gen_ram[2].u_ram.u_macro/A_CLK        1.295       16    1.591    0.296
    slow   u_line_buffer.gen_ram[3].u_ram.u_macro/A_CLK        1.226       16    1.563    0.337
    CLOCK CHECK PASS
    fast   core_clk      4120    0.524    0.655    0.671    0.147
    fast   axi_clk         81    0.662    0.670    0.680    0.018
    axi_clk mean insertion minus core_clk's: 0.015 ns (at most 0.050)
    CLOCK CHECK PASS
    140 MHz
    slow   core_clk      4121    1.030    1.756    1.791    0.760
    slow   axi_clk         80    1.684    1.726    1.750    0.067
    axi_clk mean insertion minus core_clk's: -0.030 ns (at most 0.050)
    slow   u_line_buffer.gen_ram[0].u_ram.u_macro/A_CLK        1.076       16    1.724    0.648
    slow   u_line_buffer.gen_ram[1].u_ram.u_macro/A_CLK        1.030       16    1.746    0.715
    slow   u_line_buffer.gen_ram[2].u_ram.u_macro/A_CLK        1.041       16    1.759    0.718
    slow   u_line_buffer.gen_ram[3].u_ram.u_macro/A_CLK        1.069       16    1.727    0.658
    CLOCK CHECK PASS
    fast   core_clk      4121    0.454    0.744    0.757    0.303
    fast   axi_clk         80    0.716    0.734    0.746    0.030
    axi_clk mean insertion minus core_clk's: -0.009 ns (at most 0.050)
    CLOCK CHECK PASS

The core_clk rows count the SRAM clock pins, so their minimum and skew include the lead. The B_CLK pins read the
same as A_CLK. At the fast corner the leads were 0.100 to 0.126 ns (120 MHz) and 0.244 to 0.283 ns (140 MHz).
Stage balance (slow corner, slack and use of the period)::

    120 MHz   E1 capture +1.078 87%   E2 window +1.377 83%   E3 sums +1.348 84%   E4 variance +1.572 81%
              E5 compare +1.436 83%   E6 select +1.557 81%   E7 output +1.575 81%
    140 MHz   E1 capture +0.395 94%   E2 window +0.903 87%   E3 sums +0.496 93%   E4 variance +0.797 89%
              E5 compare +1.075 85%   E6 select +0.663 91%   E7 output +1.014 86%

The worst path of both grades is the SRAM read into its capture flops (E1): gen_ram[0]'s B_DOUT[10] at 120 MHz,
gen_ram[0]'s B_DOUT[7] at 140 MHz. Spare check: every spare flop on a leaf (85 of 85), every kind within
136.0 µm (120 MHz, the flop) and 134.6 µm (140 MHz, the flop) of every logic cell; 18 and 13 cells lie beyond
the aim of 130 µm, all by the SRAMs' pin edges (the last layout from the RTL gave 136 µm).

SRAM inputs and read at both corners
------------------------------------

``make LAYOUT=rtl sram-path-report`` (scripts/sram_paths.tcl, on sign-off's parasitics of the same layouts)
reads, for each SRAM, the worst slack into its functional inputs (address, data, enables) and the worst slack of
its read into the capture flops, setup and hold at both corners. Worst of the four SRAMs, ns:

============================  =================  =================  =================  =================
Check                         120 MHz inputs     120 MHz read       140 MHz inputs     140 MHz read
============================  =================  =================  =================  =================
Setup, slow corner            +5.499 (ram[0])    +1.078 (ram[0])    +3.909 (ram[1])    +0.395 (ram[0])
Setup, fast corner            +7.081 (ram[0])    +5.491 (ram[0])    +5.742 (ram[1])    +4.506 (ram[0])
Hold, slow corner             +0.517 (ram[2])    +5.699 (ram[3])    +0.483 (ram[1])    +5.347 (ram[2])
Hold, fast corner             +0.155 (ram[0])    +2.063 (ram[3])    +0.150 (ram[1])    +1.913 (ram[1])
============================  =================  =================  =================  =================

The lead costs the inputs' setup and pays into the read, as the specification's budget has it: the inputs keep
over 3.9 ns at the slow corner in both grades, and their hold, which the lead helps, is at least +0.150 ns at
the fast corner. The report stops with a failure where it finds no SRAM or no timed path; it judges no slack,
which sign-off does. It is part of ``make LAYOUT=rtl signoff``; the figures above come from the record run.

Compared with the released layouts
----------------------------------

Figures of sign-off (slow corner for setup, fast for hold, workload power), against the released layouts of
release 1.4 (record run at 4a7f1cb). Setup and hold hold in both modes; the shift mode's hold equals func's.

=====================================  ==============  ==============  ==============  ==============
Figure                                 120 MHz, RTL    120 MHz, 1.4    140 MHz, RTL    140 MHz, 1.4
=====================================  ==============  ==============  ==============  ==============
Setup slack, func (target)             +1.078 (+1.0)   +1.155          +0.395 (+0.3)   +0.437
Setup slack, shift                     +17.086         +17.260         +17.011         +16.917
Hold slack, func and shift (+0.05)     +0.117          +0.101          +0.125          +0.131
Power, mW                              72.21           71.84           84.61           83.71
Placed cells                           29,083          28,905          29,159          28,999
Logic cells (synthesis)                22,832          22,832          22,987          22,987
Cell area, µm²                         498,095         495,683         499,307         497,039
Utilization                            54.43%          54.27%          54.50%          54.36%
Clock skew (sign-off figure), ns       0.083           0.220           0.206           0.512
Clock insertion (sign-off figure), ns  1.507           1.208           1.674           1.643
Port skew on core_clk, ns (bar 0.5)    0.046           0.027           0.036           0.452
Wire length, µm                        1,264,449       1,268,680       1,277,167       1,313,620
SRAM lead, slow corner, ns             0.262 to 0.337  0.17 to 0.20    0.648 to 0.718  0.70 to 0.74
axi_clk offset, slow / fast, ns        -0.019 / 0.015  -0.006 / 0.015  -0.030 / -0.009 -0.046 / -0.021
=====================================  ==============  ==============  ==============  ==============

The 120 MHz grade's layout from the RTL has 178 more placed cells than the released one; its ECO stage added
295, setup repair 109 buffers (and resized 6 cells) and hold repair 186 (tools/logs/flow_rtl.txt). Its insertion
is 0.30 ns longer; 0.13 ns of that comes from the tap's load on the core gate's net, which the free clock's
registers follow (capture flops at 1.44 to 1.49 ns on the estimate before the branch, 1.57 to 1.62 ns after
it), the rest from the tree as built for this netlist. The 140 MHz grade's keeps 0.042 ns less setup than the
released one, on the same kind of path (the SRAM read) with 0.02 to 0.05 ns less lead, and 0.03 ns more
insertion, with its two root stages. Both
pictures (runs/layout_rtl.png, runs/layout_rtl_140.png) show the floorplan of the released layouts
(runs/layout_spare.png, runs/layout_spare_140.png): the SRAMs in two pairs at the west with the capture logic in
the channel, the datapath east of them, the AXI logic by the south pins.

What failed or went unchecked
-----------------------------

- At 120 MHz the tap hangs on the core gate's own net, whose load it raises, and every register is clocked
  0.13 ns later than the tree alone would clock it (the free clock's behind a buffer that follows the gated
  ones, fault 6); the insertion is 1.51 ns against the released layout's 1.21 ns.
- At 140 MHz every register is clocked 0.2 ns later than the tree alone would clock it, by two root stages of
  the SRAM branch; the insertion is 1.67 ns against the released layout's 1.64 ns.
- The axi_clk chain is balanced on each stage's own estimate, and the routed trees came out up to 0.05 ns
  from the clock tree stage's figure (fault 7, tools/logs/flow_rtl.txt); the balance on the routed layout
  brings them back. The flow's clock tree check (CI) holds the stage's figure to the same 0.05 ns.
- The branch's estimate and the routed layout differ by up to 0.1 ns (fault 5); the flow's window keeps 0.1 ns
  for it at 140 MHz, and the routed leads stayed within the specification's bounds in both grades.
- Which change of release 1.2's netlist swung the tree builder to inverters was not traced.
- The spare flops reach every logic cell within 136.0 um (120 MHz) and 134.6 um (140 MHz), against the aim of
  130 um: 18 and 13 cells, by the SRAMs' pin edges, lie beyond it.
- The density rules and the kit's extra DRC rules were not run on these layouts, as for the releases.
- The flow from the RTL is signed off, but it is not released: the released layouts stay the ECO chain.
