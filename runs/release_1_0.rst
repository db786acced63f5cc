Release 1.0
===========

Release 1.0 is the layout that the closure left (run record Closure): the frozen RTL with its assertions,
the ECO stage on the routed database and the block's own metal fill, at the frozen outline. Two runs made
it, each on a clean checkout with its build folder empty.

1. Sign-off with ``--record`` on a clean build of commit aba19bb (12 minutes for the command, on 4
   jobs). The figures had moved since the RTL freeze record, so this run wrote runs/signoff.csv anew, and
   commit bcc313b holds it. It ended ``SIGNOFF PASS smiltene_eps: 30 passed; not applicable: frozen,
   levels, faults, record``, with the locked limits compared.
2. ``make release`` on a clean checkout of commit bcc313b, which runs ``make signoff`` under the release
   bars: synthesis, the layout flow with the ECO and fill stages, the views, the sign-off command and the
   project's own checks. 13 minutes 45 s in all on 4 jobs. Its sign-off report ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        39 of 39 items passed, 240 s
    PASS  lvs          10 of 10 items passed, 391 s
    PASS  drc          3 of 3 items passed, 526 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  gatesim      24 of 24 items passed, 560 s
    PASS  mutants      2 of 2 items passed, 626 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps: 31 passed; not applicable: frozen, levels, faults

Every own check of the same run passed::

    check_floorplan: all passed                     (placed and final layout)
    check_fanout: all passed
    CHECK PASS                                      (scan shift, 8 chains)
    RESET CHECK PASS                                (four states)
    CHECK PASS                                      (netlist latency, 8 cycles)
    STAGE CHECK PASS                                (77 to 87% of the period used)
    CLOCK CHECK PASS                                (slow and fast)
    views check: all passed

The figures of both runs are the same, since the second rebuilt the same layout.

Figures
-------

================================  ========================
Figure                            Release 1.0
================================  ========================
Setup slack, func, slow           +1.052 ns
Setup slack, shift, slow          +17.369 ns
Hold slack, func and shift, fast  +0.120 ns
Hold slack, func, slow            +0.358 ns
Clock latency, core_clk, slow     1.207 ns
Clock skew, clock slew            81 ps, 59 ps
Port skew                         28 ps
Power (workload run)              71.3 mW, 20.5 of it in the SRAMs
Static IR drop, worse rail        0.08% (0.99 mV)
Placed cells (sign-off's count)   27,555, with 4 antenna diodes
Cell area without fill            477,786 um2, 53.13% of the core with the SRAMs
Wire length, vias                 1,249,009 um, 196,638
Router markers, DRC markers       0, 0
Line and branch coverage          98.8%, 97.9%
Mutants caught, all and control   93.3%, 95.0%
Latency, frames per second        8 cycles, 450.7
================================  ========================

Coverage fell from 99.4% and 98.5% at RTL freeze because the new assertions add lines and branches that
the tests reach only on a fault.

The five worst setup paths at the slow corner (func) are all SRAM reads into the capture flops, the path
that sets the period. The SRAM is clocked at 1.087 ns and gives its data 6.72 ns later::

    1.0524 u_line_buffer.gen_ram[1].u_ram.u_macro -> u_line_buffer.captured[27]
    1.0640 u_line_buffer.gen_ram[1].u_ram.u_macro -> u_line_buffer.captured[28]
    1.0642 u_line_buffer.gen_ram[1].u_ram.u_macro -> u_line_buffer.captured[30]
    1.0656 u_line_buffer.gen_ram[1].u_ram.u_macro -> u_line_buffer.captured[31]
    1.0659 u_line_buffer.gen_ram[3].u_ram.u_macro -> u_line_buffer.captured[52]

The five worst hold paths at the fast corner (func; shift gives the same to within 1 ps)::

    0.1196 u_line_buffer.captured[3]              -> u_line_buffer.gen_ram[1].u_ram.u_macro (A_DIN[11])
    0.1310 u_line_buffer.captured[5]              -> u_line_buffer.gen_ram[1].u_ram.u_macro (A_DIN[13])
    0.1332 u_axi_regs.s_axi_rdata[23]             -> scan_lockup_3
    0.1334 s_axi_arvalid                          -> u_axi_regs.read_ready
    0.1334 u_line_buffer.captured[12]             -> u_line_buffer.gen_ram[0].u_ram.u_macro (A_DIN[4])

Views
-----

``make views`` built the views in 11 s and ``make views-check`` passed all 21 rows. The timing models
agree with the block's own timing at every timed port::

    corner clock     worst setup difference    worst hold difference     insertion, model / layout
    slow   core_clk  -0.006 ns s_axis_tuser    -0.037 ns s_axis_tvalid   0.9207 to 1.1329 / 0.9206 to 1.1328 ns
    slow   axi_clk   -0.004 ns s_axi_awaddr[7] -0.038 ns s_axi_wstrb[1]  1.1573 to 1.1933 / 1.1571 to 1.1932 ns
    fast   core_clk  -0.003 ns s_axis_tuser    -0.015 ns s_axis_tvalid   0.3777 to 0.4682 / 0.3778 to 0.4682 ns
    fast   axi_clk   -0.004 ns s_axi_wdata[0]  -0.016 ns s_axi_wstrb[1]  0.4970 to 0.5130 / 0.4970 to 0.5130 ns

The allowance is 2% of the period, 0.167 ns on core_clk ports and 0.333 ns on axi_clk ports. The models'
insertion delays leave out the derates, so they are smaller than the clock report's. ``make
views-check-bad`` ran the checks on 15 bad copies of the views (a pin moved, a shape on TopMetal2, a
Liberty arc removed, an SDC that sources a file, and others) and each one failed, in about a minute. The
committed LEF, Liberty and SDC files in views/ are held equal to the built ones by the sign-off's rebuilt
check (5 of 5).

What was not checked
--------------------

- The density rules, which the release does not run. Their one run is in run record Closure.
- The kit's extra DRC rules, which a release of over 10,000 cells leaves out, are outside the release
  run. A drc run with them, from a scratch copy of the configuration with its own out folder, passed on
  the final layout of the working build, whose DEF is byte for byte the release run's, in 57 minutes
  (``PASS  drc  3 of 3 items passed, 3431 s``).
- The GDS and netlist views are checked only as the sign-off's layout and netlist, not as copies.
- The fill's coupling, which sign-off's parasitics leave out. An estimate with the flow's extraction is in
  run record Closure, section Density.
