RTL freeze sign-off
===================

The RTL of commit af619c3 was declared frozen, synthesized again (23,666 cells) and given its outline
by ``make flow-outline``: die 1805.28 x 899.64 um, 53.01% starting utilization. ``make signoff`` then
built the layout from the netlist to GDS in 72 s on 8 threads and ran the sign-off command on 8 jobs
(8 minutes) and the project's own checks.

The first run failed one check, ``record``, because runs/signoff.csv did not exist yet. A second run
of the sign-off command with ``--record`` on the same layout, at commit 756af42, wrote the file and
ended::

    SIGNOFF PASS smiltene_eps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Then ``make signoff`` ran on a clean checkout of commit fd858b5 (4 jobs, 12 minutes in all). It rebuilt
the same layout from the RTL, the sign-off command compared its figures with the record and ended with
``SIGNOFF PASS smiltene_eps: 30 passed``, and every check of the project's own passed: the floorplan
and layer check on the placed and on the final layout, the fanout check, the three netlist simulations,
the stage report and the clock report at both corners. Lines of that run's sign-off report::

    PASS  electrical   19 of 19 items passed, 250 s
    PASS  slack        39 of 39 items passed, 250 s
    PASS  lvs          10 of 10 items passed, 332 s
    PASS  routing      6 of 6 items passed, 343 s
    PASS  clocks       16 of 16 items passed, 423 s
    PASS  coverage     3 of 3 items passed, 457 s
    PASS  ir           2 of 2 items passed, 563 s
    PASS  drc          3 of 3 items passed, 571 s
    PASS  gatesim      24 of 24 items passed, 578 s
    PASS  mutants      2 of 2 items passed, 639 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

================================  ==================  ==================
Figure                            Sign-off            First layout
================================  ==================  ==================
Setup slack, func, slow           +1.052 ns           +1.013 ns
Setup slack, shift, slow          +17.384 ns          not run
Hold slack, func and shift, fast  +0.020 ns           +0.083 ns
Hold slack, func, slow            +0.200 ns           +0.214 ns
Clock latency, core_clk, slow     1.207 ns            1.47 to 1.51 ns
Clock arrival, axi_clk, slow      1.200 ns            1.540 ns
Clock skew                        81 ps               40 ps
Port skew                         28 ps               not run
Power (workload run)              71.2 mW             135 mW (flow's own)
Of which SRAMs                    20.5 mW
Static IR drop, worse rail        0.08% (0.99 mV)     1.17% (flow's own)
Utilization                       53.04%              52.99%
Cell area (no fill)               476,458 um2
Wire length                       1,247,318 um
Router markers, DRC markers       0, 0                0, 0
Line and branch coverage          99.4%, 98.5%        not run
Mutants caught, all and control   93.3%, 95.0%        not run
Latency, frames per second        8 cycles, 450.7     not run
================================  ==================  ==================

The project's checks on the final netlist passed in the same ``make signoff``: the scan shift through
all eight chains (4,101 flops), the four-state reset check, the netlist latency of 8 cycles on both
stream cases, and the stage report::

    E3   sums             295      7.848     1.052    7.281     87%
    E4   variance         198      7.407     1.455    6.878     83%
    E5   compare           68      7.147     1.690    6.643     80%
    E6   select            62      7.333     1.551    6.782     81%
    E7   output            11      7.441     1.442    6.891     83%

Every stage from the window register to the output register uses 80 to 87% of the period. The stage
report fails a stage that leaves over 40% unused; it was seen to fail with all five stages on the same
layout timed at a 16.666 ns core clock. The clock report gave a mean insertion delay of 1.226 ns for
core_clk and 1.255 ns for axi_clk at the slow corner (0.527 and 0.545 ns at the fast one), against its
bound of 50 ps between the two; it was seen to fail with 0.2 ns of source latency added to axi_clk.

What the sign-off leaves out
----------------------------

- The signed-off run leaves the kit's extra DRC rules out (``[decks] extra_rules = false``, as at a
  release of over 10,000 cells). They were run on the same final layout afterwards, by the sign-off
  command's drc check alone from a copy of the configuration with ``extra_rules = true``, and passed
  (``PASS  drc  3 of 3 items passed, 2934 s``). Density was not checked.
- The SRAMs are the kit's black boxes in DRC and LVS.
- The IR check feeds each rail over its 24 TopMetal1 pin shapes as ideal sources, so its 0.08% holds
  the block's own share only. The chip's TopMetal2 grid adds its drop on top; the specification shares
  the 3% out between the levels.
- The rtl check rests 351 of 13,092 compare points (the square sums of the direction units) on
  20,000 random cycles, not on a proof. The equiv check between the synthesized and the final netlist
  is a full proof.
- Hold at the fast corner has 20 ps left. It passed, with no margin for a later change of the layout.
- Three mutants survived, within the bars. We read each of them and found no output that can show it,
  so no test was added:
  ``!core_reset_n`` stuck at 1 in the core clock gate's enable only keeps the clock running, which
  the HOLD op already makes harmless; ``!last_pixel`` stuck at 1 in the flush read enable adds SRAM
  reads in border slots of the flush, whose data no window op uses; ``column_op`` without a reset can give
  one window op after reset, and every output follows a LOAD and four more ops.
