Speed grade 140 MHz
===================

The 140 MHz grade, smiltene_eps_140, is the released RTL synthesized for 7.142 ns and laid out in its own
flow variant (flow/config_140.mk over flow/config.mk, build folder build/140), at release 1.0's outline. It
met timing on its first routed run. The work went into the clock tree, for the SRAM clock lead that the read
needs and the balance of the two clocks, and into the pins, so that the abstract is a drop-in for the 120 MHz
grade's. The RTL is unchanged, so both grades keep 8 cycles of latency. The figures below are those of the
``make -j2 signoff`` run with ``--record`` at commit 133ec8d, which built and signed off both grades; the
release run (run record Release 1.1) rebuilt the same layouts.

Synthesis and stages
--------------------

Synthesis for 7.142 ns gave 23,815 cells (23,666 at 8.333 ns) and met the clock by its own layout estimate
with 0.03 ns to spare. Its latest path was the SRAM read, with ideal clocks. No stage needed an RTL change.
On the final layout, at the slow corner, every stage from the window to the output register uses 85 to 93%
of the period::

    edge stage      registers arrival_ns  slack_ns  used_ns    used  startpoint
    E1   capture           64      7.765     0.429    6.713     94%  u_line_buffer.gen_ram[3].u_ram.u_macro/B_DOUT[9]
    E2   window          2179      7.644     0.497    6.645     93%  u_framer.virtual_slot$_DFF_PP0_/Q
    E3   sums             294      7.773     0.488    6.654     93%  u_datapath.u_window.square[817]$_DFFE_PP_/Q
    E4   variance         196      7.300     0.907    6.235     87%  u_datapath.gen_direction[7].u_direction_unit.sum[1]$_DFF_P_/Q
    E5   compare           73      7.204     0.962    6.180     87%  u_datapath.gen_direction[2].u_direction_unit.variance[2]$_DFF_P_/Q
    E6   select            59      7.451     0.763    6.379     89%  u_datapath.u_min_select.high_variance[1]$_DFF_P_/Q
    E7   output            11      7.106     1.092    6.050     85%  u_datapath.u_output_stage.gain[2]$_DFFE_PP_/Q
    STAGE CHECK PASS

Runs
----

Each run went from synthesis, or from the stage that changed, to the routed and filled layout, and was timed
by the sign-off command on its own parasitics. The offsets are the mean insertion delay of axi_clk minus that
of core_clk, which the clock report bounds at 0.05 ns at both corners, and the lead is the SRAM clock's lead
over its capture flops at the slow corner, which must be 0.4 ns at least.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Change
     - Setup ns
     - Hold ns
     - SRAM lead ns
     - axi_clk offset ns, slow / fast
     - Result
   * - 1 (639f732)
     - release 1.0's tree script with a lead of 0.5 to 0.9 ns, SRAM clock pins hung straight on tree nets
     - +0.109
     - +0.120
     - 0.304 to 0.673
     - +0.149 / +0.103
     - lead and offset fail the clock report
   * - 2 (c93b4db)
     - a clock buffer of each SRAM's own, hung by measured lead, the clock gate's net a candidate, lead up
       to 1.2 ns
     - +0.336
     - +0.132
     - 0.554 to 0.710
     - +0.031 / +0.056
     - fast offset fails
   * - 3 (944a7af)
     - axi_clk chain grown and sized for the smaller of both corners' offsets
     - +0.328
     - +0.117
     - 0.548 to 0.707
     - +0.013 / +0.044
     - sign-off 30 passed but the record, own checks passed, views-compare failed on 224 pin shapes
   * - 4 (working tree before 0b349d4)
     - pins from the table of release 1.0's layout; ECO sizes the axi_clk chain on extracted parasitics
     - +0.397
     - +0.117
     - not read
     - −0.066 / −0.059
     - the flow's later pin placement moved the pins again, offset fails
   * - 5 (133ec8d)
     - pins firm; the ECO may take a delay cell and sizes in two passes
     - +0.429
     - +0.131
     - 0.694 to 0.740
     - −0.034 / −0.017
     - SIGNOFF PASS, every own check passed

Run 1 showed the two faults of release 1.0's tree script at this speed. Hung straight on a tree net, an SRAM's
pins and their few hundred microns of wire slowed that net, and the lead that the script had chosen on the
driver's arrival shrank by up to 0.25 ns. One more try, the SRAM pins on the clock gate's own net, loaded the
gate so much that the whole tree came 1 ns later (2.44 ns of insertion) and axi_clk needed 20 buffers to
follow. It was not routed. From run 2 on, each SRAM has its own sg13g2_buf_16 beside the driver of its net.
The script measures the lead again with the buffer and its wire in place, and moves a short SRAM to an
earlier net. All four now hang on the clock gate's net, 0.69 to 0.74 ns ahead of their capture flops.

The axi_clk tree is a chain of buffers at its root, which speeds up more towards the fast corner than the
core_clk tree, which is more wire, so a chain balanced at the slow corner alone came 0.056 ns late at the
fast one (run 2). From run 3 on, the chain is grown and sized for the smaller of both corners' offsets. The
routed trees still came out up to 0.2 ns from that estimate (run 4, before the ECO). The ECO stage now sizes
the chain once more on the extracted parasitics, with a delay cell among the choices, before it repairs
hold. Run 3 also tried an estimate of the clock wires from the routed tree's layer mix, which the layout tool
ignores, because it prices clock trunks by their routing layers. The layouts with and without it were the
same, and the setting was taken out (commit 6b3a59d).

Run 3 passed every timing check, but its pins were not release 1.0's. The floorplan places pins under
constraints that leave their exact places to the netlist, and the 140 MHz netlist put them elsewhere. Both
grades now read flow/pins.txt, written by ``make flow-pins`` from the 120 MHz grade's final layout, whose
pins equal release 1.0's. The pins are firm, since the flow's pin placement after global placement moves any
that are not (run 4). The 120 MHz grade's layout up to the ECO stayed the same.

Timing
------

The five worst setup paths at the slow corner (func) are SRAM reads into the capture flops. The SRAM is
clocked at about 1.02 ns and its capture flops at 1.56 ns (``make GRADE=140 path-report``)::

    slack   startpoint                                        endpoint                                 launch capture arrival
    0.429   u_line_buffer.gen_ram[3].u_ram.u_macro/B_DOUT[9]  u_line_buffer.captured[57]$_DFF_PP0_/D   1.023   1.558   7.765
    0.430   u_line_buffer.gen_ram[3].u_ram.u_macro/B_DOUT[8]  u_line_buffer.captured[56]$_DFF_PP0_/D   1.023   1.558   7.765
    0.432   u_line_buffer.gen_ram[3].u_ram.u_macro/B_DOUT[10] u_line_buffer.captured[58]$_DFF_PP0_/D   1.023   1.558   7.762
    0.435   u_line_buffer.gen_ram[0].u_ram.u_macro/B_DOUT[0]  u_line_buffer.captured[0]$_DFF_PP0_/D    1.027   1.567   7.772
    0.437   u_line_buffer.gen_ram[1].u_ram.u_macro/B_DOUT[15] u_line_buffer.captured[31]$_DFF_PP0_/D   0.999   1.532   7.729

The five worst hold paths at the fast corner (func, and the same in shift) are AXI inputs and the lockup
latch, no longer the SRAM inputs, which the lead has moved out of the way::

    slack   startpoint                               endpoint                                 launch capture arrival
    0.131   s_axi_wdata[4]                           u_axi_regs.gain[4]$_DFFE_PP1P_/D          port   0.730   0.808
    0.133   s_axi_wdata[0]                           u_axi_regs.gain[0]$_DFFE_PP0P_/D          port   0.730   0.818
    0.133   u_axi_regs.s_axi_rdata[29]$_DFFE_PP0P_/Q scan_lockup_3/D                           0.646   0.711   0.782
    0.135   s_axi_araddr[3]                          u_axi_regs.s_axi_rresp[1]$_DFFE_PP0P_/D   port   0.711   0.800
    0.136   s_axi_bready                             u_axi_regs.s_axi_bvalid$_DFFE_PP0P_/D     port   0.715   0.807

The SRAM clock lead, from the clock report of ``make signoff`` at both corners (B_CLK; A_CLK is on the same
buffer and within 1 ps)::

    corner SRAM clock pin                                   clock_ns    flops   min_ns  lead_ns
    slow   u_line_buffer.gen_ram[0].u_ram.u_macro/B_CLK        1.027       16    1.731    0.704
    slow   u_line_buffer.gen_ram[1].u_ram.u_macro/B_CLK        0.999       16    1.693    0.694
    slow   u_line_buffer.gen_ram[2].u_ram.u_macro/B_CLK        0.999       16    1.739    0.740
    slow   u_line_buffer.gen_ram[3].u_ram.u_macro/B_CLK        1.023       16    1.722    0.699
    fast   u_line_buffer.gen_ram[0].u_ram.u_macro/B_CLK        0.439       16    0.729    0.291
    fast   u_line_buffer.gen_ram[1].u_ram.u_macro/B_CLK        0.422       16    0.711    0.288
    fast   u_line_buffer.gen_ram[2].u_ram.u_macro/B_CLK        0.423       16    0.728    0.306
    fast   u_line_buffer.gen_ram[3].u_ram.u_macro/B_CLK        0.434       16    0.728    0.294

As the review asked (design review, row 14), the port and cross-clock paths were read too. Their worst setup
slacks at the slow corner, timed on sign-off's parasitics with the functional constraints, against the 120 MHz
grade's:

.. list-table::
   :header-rows: 1

   * - Paths
     - 140 MHz grade
     - 120 MHz grade
   * - s_axis_* inputs
     - +0.493 ns (s_axis_tvalid to u_framer.read_enable)
     - +2.039 ns
   * - m_axis_* outputs
     - +1.883 ns
     - +3.253 ns
   * - s_axi_* inputs
     - +2.745 ns
     - +4.498 ns
   * - s_axi_* outputs
     - +5.048 ns
     - +7.459 ns
   * - core_clk to axi_clk
     - +3.449 ns
     - +4.798 ns
   * - axi_clk to core_clk
     - +4.125 ns
     - +5.816 ns
   * - Into the SRAM inputs (address, data, enables)
     - +3.322 ns (A_ADDR[2] of gen_ram[3])
     - +5.571 ns

The pixel input lost 1.55 ns, more than the 1.19 ns of the period. Its register (u_framer.read_enable) is
clocked from core_clk ahead of the clock gate, at 1.13 ns, while the port budget counts from the mean
arrival of 1.73 ns, most of it behind the gate. The gated tree is later than in the 120 MHz grade because the
four SRAM clock buffers (sg13g2_buf_16) load the gate's net. The register is 0.60 ns early here and 0.13 ns
in the 120 MHz grade. The input keeps 0.49 ns. A try of the tree step with sg13g2_buf_8 as the SRAM
clock buffer brought the gated registers 0.2 ns earlier by the estimate, with leads of 0.51 to 0.62 ns, and
was not taken further, since the layout above meets every bar. The SRAM inputs lost 2.25 ns, the period and
the lead.

Figures
-------

================================  ==========================  ==========================
Figure                            140 MHz grade               120 MHz grade, same run
================================  ==========================  ==========================
Setup slack, func, slow           +0.429 ns                   +1.149 ns
Setup slack, shift, slow          +17.048 ns                  +17.351 ns
Hold slack, func and shift, fast  +0.131 ns                   +0.098 ns
Clock latency, core_clk, slow     1.636 ns                    1.205 ns
Clock skew, clock slew            520 ps, 59 ps               76 ps, 59 ps
Power (workload run)              83.2 mW, 23.9 in the SRAMs  71.3 mW, 20.5 in the SRAMs
Static IR drop, worse rail        0.10% (1.24 mV)             0.09% (1.02 mV)
Placed cells (sign-off's count)   27,423                      27,332
Cell area without fill            477,857 um2                 476,501 um2
Wire length, vias                 1,275,074 um, 199,387       1,239,830 um, 196,354
Router markers, DRC markers       0, 0                        0, 0
Latency, frames per second        8 cycles, 525.9             8 cycles, 450.7
================================  ==========================  ==========================

The clock skew of the 140 MHz grade is the SRAM clock lead, which sign-off counts among the sinks. The
registers alone spread over 0.25 ns, as in the other grade. Power rose 16.6% with the clock, at the same
activity.

The project's own checks on the grade's final layout all passed in the same run: floorplan and layers,
fanout (at most 9 sinks, against 16), scan shift through the eight chains, scan capture (32 patterns, 64
SRAM capture flops masked), the four-state reset check, the netlist latency at 7.142 ns (8 cycles), the stage
check, the clock report at both corners with the SRAM lead, the views check and the comparison of the
grade's LEF with the 120 MHz one.

.. image:: layout_140.png

The routed layout of the grade: the same floorplan as the 120 MHz grade, with the SRAMs at the west end.

What failed or went unchecked
-----------------------------

- Runs 1, 3 and 4 failed as the table says. None of them was released.
- The clock offset is within the bar at sign-off, but its estimate before routing was up to 0.2 ns off, so
  the ECO stage's sizing is what holds it. A layout change that moves the trees needs the clock report read
  again.
- The port and cross-clock slacks above come from our own timing runs on sign-off's parasitics, not from the
  sign-off report, which gives only the worst slack of each mode and corner.
- The kit's extra DRC rules and the density rules were not run on this grade. The metal fill follows the
  same rules as in the 120 MHz grade.
