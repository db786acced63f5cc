Release 1.1
===========

Release 1.1 adds the 140 MHz grade, smiltene_eps_140 (run record Speed grade 140 MHz), beside the 120 MHz
grade, smiltene_eps, from the same RTL. Both grades have release 1.0's outline and pins, and their LEF views
compare equal. The release also brings the abstract with its pins left unobstructed, the scan capture check
on the routed netlists, a clock buffer for each SRAM in the tree script and the balance of the axi_clk tree
in the ECO stage, which moved the 120 MHz grade's layout a little. Two runs made it.

1. ``make -j2 signoff`` with ``--record`` on the working build at commit 133ec8d, which built both grades
   and wrote runs/signoff.csv with both names' figures (17 minutes 43 s). Both ended ``SIGNOFF PASS``, 30
   checks, and every own check passed.
2. ``make -j2 release`` on a clean checkout of commit 12ce85c, beside the locked files, so that the lock
   was compared: synthesis, the layout flow with the ECO and fill stages, the views, the sign-off command
   under the release bars and the project's own checks, for both grades side by side, on 6 flow threads
   and 4 sign-off jobs each. 19 minutes 45 s in all. The sign-off reports ended::

    smiltene_eps
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 432 s
            note: not a full proof: 351 of 13092 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 692 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps: 31 passed; not applicable: frozen, levels, faults

    smiltene_eps_140
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 677 s
            note: not a full proof: 350 of 13092 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 759 s
    PASS  slack        39 of 39 items passed, 766 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps_140: 31 passed; not applicable: frozen, levels, faults

Every own check of the same run passed for both grades::

    check_floorplan: all passed                     (placed and final layout)
    check_fanout: all passed                        (at most 9 sinks)
    CHECK PASS                                      (scan shift, 8 chains)
    RESET CHECK PASS                                (four states)
    CHECK PASS at a core_clk period of 8333 ps      (netlist latency, 8 cycles; 7142 ps for the 140 MHz grade)
    CHECK PASS                                      (scan capture, 32 patterns, 64 SRAM capture flops masked)
    STAGE CHECK PASS
    CLOCK CHECK PASS                                (slow and fast, with the SRAM clock lead)
    views check: all passed
    lef compare: all passed                         (the 140 MHz grade's LEF against the committed 120 MHz one)

The figures of both runs are the same, since the second rebuilt the same layouts.

Figures
-------

================================  ==========================  ==========================
Figure                            smiltene_eps (120 MHz)      smiltene_eps_140 (140 MHz)
================================  ==========================  ==========================
Setup slack, func, slow           +1.149 ns                   +0.429 ns
Setup slack, shift, slow          +17.351 ns                  +17.048 ns
Hold slack, func and shift, fast  +0.098 ns                   +0.131 ns
SRAM clock lead, slow             0.164 to 0.193 ns           0.694 to 0.740 ns
axi_clk offset, slow / fast       −0.007 / +0.015 ns          −0.034 / −0.017 ns
Clock latency, core_clk, slow     1.205 ns                    1.636 ns
Power (workload run)              71.3 mW                     83.2 mW
Static IR drop, worse rail        0.085%                      0.103%
Placed cells (sign-off's count)   27,332                      27,423
Cell area without fill            476,501 um2                 477,857 um2
Router markers, DRC markers       0, 0                        0, 0
Line and branch coverage          98.8%, 97.9%                98.8%, 97.9%
Mutants caught, all and control   93.3%, 95.0%                93.3%, 95.0%
Latency, frames per second        8 cycles, 450.7             8 cycles, 525.9
================================  ==========================  ==========================

The 120 MHz grade's setup slack rose from +1.052 ns (release 1.0) to +1.149 ns with the new SRAM clock
buffers, and its hold slack fell from +0.120 ns to +0.098 ns, at an SRAM data input (u_line_buffer.captured[3]
to A_DIN[11] of gen_ram[1]), which the ECO repairs to its 0.1 ns margin on the flow's extraction.

The five worst paths of each grade are in run record Speed grade 140 MHz, section Timing, and in
build/reports/NAME/ of the run (``make path-report``). The 120 MHz grade's five worst setup paths are SRAM reads
of gen_ram[1] at +1.149 to +1.155 ns, and its worst hold paths are the SRAM data inputs and AXI inputs from
+0.098 ns.

Views
-----

``make views-check`` passed every row for both grades. The timing models agree with each grade's own timing
within 8 ps for setup and 39 ps for hold at every timed port, against 2% of the period::

    smiltene_eps
    slow   core_clk  -0.003 ns s_axis_tuser    0.001 ns s_axis_tlast   0.9023 to 1.1372 / 0.9021 to 1.1374 ns
    slow   axi_clk   -0.004 ns s_axi_wdata[5] -0.039 ns s_axi_awaddr[6] 1.1763 to 1.2122 / 1.1761 to 1.2121 ns
    smiltene_eps_140
    slow   core_clk  -0.008 ns s_axis_tvalid  -0.002 ns m_axis_tdata[3] 0.8193 to 1.5714 / 0.8193 to 1.5712 ns
    slow   axi_clk   -0.007 ns s_axi_araddr[2] -0.035 ns s_axi_awaddr[3] 1.6021 to 1.6509 / 1.6019 to 1.6506 ns

``make views-check-bad`` and ``make GRADE=140 views-check-bad``, run on the working build of the same
layouts, caught all 18 bad copies each (among them the old whole-outline obstruction and a pin moved in the
compared LEF), and the unchanged copy passed.

What was not checked
--------------------

- The density rules and the kit's extra DRC rules, which the release does not run. After the release, a drc
  run of their own on each grade's final layout of the working build (the same layouts), from a scratch copy
  of the grade's configuration with both turned on and its own out folder, took 68 and 69 minutes on 4 jobs.
  Every extra rule passed. Only the two global minimums that the block leaves to the chip failed, as on
  release 1.0's layout (run record Closure, section Density)::

    FAIL  drc          3 of 5 items passed, 4145 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (902.64, 449.82) in smiltene_eps
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (902.64, 449.82) in smiltene_eps

  (the 140 MHz grade; the 120 MHz grade's run gave the same two rules in 4050 s)
- The fill's coupling, which sign-off's parasitics leave out. We timed each grade's final DEF in OpenROAD
  with the functional SDC on its views' SPEF files, which are the flow's extraction with the fill and with
  sign-off's corner factors (``scripts/path_report.tcl``). The 120 MHz grade keeps +1.111 ns of setup at the
  slow corner and +0.113 ns of hold at the fast one, and the 140 MHz grade +0.264 ns and +0.133 ns. In both
  the worst setup path moves to the sums stage (u_datapath.u_window.square to square_sum[18] of
  gen_direction[7]), whose long wires the fill loads most. This is an estimate of our own, not a sign-off
  figure.
- The GDS and netlist views are checked only as the sign-off's layout and netlist, not as copies.
- The scan capture check compares with the netlist's own next state, at zero delay, so it does not check
  the logic function in capture or capture at speed.
