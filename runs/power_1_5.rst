Power recovery
==============

Release 1.5 takes the block's workload power from 71.84 to 55.99 mW at 120 MHz and from 83.71 to 65.52 mW at
140 MHz, 22.1% and 21.7% below release 1.4's released layouts, against a goal of 15%. Two RTL changes do it: the
line buffer keeps each line in the SRAM byte that it was written to, so a slot writes one byte of one SRAM
instead of all four, and the delay line carries 28 mirror-pair sums instead of 57 pixels (Smiltene-EPS
Specification, section Power recovery). Both grades are new bases built by the flow from the RTL (``make
LAYOUT=rtl``), with release 1.4's outline, floorplan, pin table, grid, SRAM places, SRAM clock branch and spare
grid. The function at the ports is release 1.4's, cycle for cycle.

The figures come from the sign-off runs of the layouts of commit 9161b54's RTL (``make -j2 LAYOUT=rtl signoff``,
and the record run ``make -j2 LAYOUT=rtl signoff SIGNOFF_BARS=--record`` that wrote runs/signoff.csv), and the
breakdowns from ``scripts/power_breakdown.py`` on those runs' power per instance. The release run is in run record
Release 1.5.

.. figure:: layout_power.png

   The 120 MHz grade's layout of release 1.5. The framer's write data copies, slot masks, SRAM enables and row
   sources, with their nets, are marked: they sit in the channel between the four SRAMs, whose pins face it.
   runs/layout_power_140.png is the 140 MHz grade's.

Breakdown before the change
---------------------------

The base is the flow from the RTL on release 1.4's RTL (commit 98ee515), whose layouts draw 72.21 and 84.61 mW,
more than the released layouts because the SRAM clock branch adds 0.3 ns of insertion at 120 MHz. The released
layouts were built and signed off again at 98ee515 for comparison (``make -j2 signoff`` with LAYOUT=hold, which was
the default there). Sign-off's groups (mW)::

    group            released 120   base 120   released 140   base 140
    total                  71.838     72.214         83.712     84.610
    internal               57.791     58.042         67.382     68.106
    switching              14.040     14.166         16.323     16.498
    leakage                 0.007      0.007          0.007      0.007
    clock                   7.651      7.982          9.032      9.774
    sequential             33.734     33.711         39.216     39.311
    combinational           9.934      9.999         11.527     11.587
    macro                  20.518     20.522         23.938     23.939

By unit (``make power-breakdown``; logic without a hierarchical name goes to the unit whose registers it feeds,
repair buffers to the unit of their driver, and every cell whose output reaches a clock pin to the clock tree)::

    unit                       released 120   base 120   released 140   base 140
    SRAMs                            20.518     20.522         23.938     23.939
    window                           18.236     18.314         21.321     21.352
    delay line                       10.941     10.915         12.742     12.761
    direction units                   9.500      9.470         11.076     11.102
    compare and select                1.659      1.686          1.925      1.939
    output stage                      0.496      0.485          0.589      0.562
    line buffer logic                 1.369      1.364          1.444      1.459
    clock tree                        7.651      7.982          9.032      9.774
    AXI registers and framer          1.043      1.050          1.225      1.224
    spare cells                       0.421      0.423          0.418      0.497

The clock tree's sum equals sign-off's clock group, and the SRAMs its macro group, in every run. The SRAMs are the
largest unit, then the window (1,896 flops that shift every cycle), then the delay line (1,368 flops), which
drew 10.9 mW where the plan had estimated about 4 mW. The needed cut from the base was 11.15 and 13.46 mW.

Changes and their gains
-----------------------

Both changes went in as commits of their own (7597c30, the line buffer, and 4521009, the delay line), and each
was also built alone by the flow from the RTL, the line buffer on its own commit and the delay line cherry-picked
onto 98ee515. Three of those four layouts stopped in the clock tree stage, on the SRAM clock branch's lead
window: the line buffer at 120 MHz with FLW-0069 (leads after legalisation 0.205 to 0.323 ns, outside the
stage's 0.150 to 0.300 ns), the delay line at 120 MHz with FLW-0069 (0.166 to 0.313 ns) and at 140 MHz with
FLW-0066 (the best lead 0.499 ns, against 0.500 ns). The line buffer alone at 140 MHz routed, and sign-off's
power check on it (``signoff run --only power``) gave 72.713 mW, so in that grade the two gains were measured
one after the other::

    unit                          base 140   line buffer   both     first step   second step
    SRAMs                           23.939      11.853     11.854     -12.085       +0.001
    window                          21.352      21.338     20.804      -0.014       -0.534
    delay line                      12.761      12.746      7.108      -0.015       -5.638
    direction units                 11.102      11.145     11.450      +0.043       +0.305
    compare and select               1.939       1.921      1.686      -0.018       -0.235
    line buffer logic                1.459       1.403      1.470      -0.056       +0.067
    clock tree                       9.774       9.451      8.299      -0.323       -1.152
    AXI registers and framer         1.224       1.795      1.786      +0.571       -0.009
    total                           84.610      72.713     65.516     -11.897       -7.197

At 120 MHz the gains are read per unit from the layouts with both changes, where each change acts on units of its
own: the SRAMs, the framer and the line buffer logic for the line buffer, the delay line and the compare and
select for the pair sums. Base against release 1.5 (mW)::

    unit                          base 120   1.5 120     diff   base 140   1.5 140     diff
    SRAMs                           20.522    10.162  -10.360     23.939    11.854  -12.085
    window                          18.314    17.843   -0.471     21.352    20.804   -0.548
    delay line                      10.915     6.096   -4.819     12.761     7.108   -5.653
    direction units                  9.470     9.777   +0.307     11.102    11.450   +0.349
    compare and select               1.686     1.411   -0.275      1.939     1.686   -0.253
    output stage                     0.485     0.485   +0.000      0.562     0.560   -0.002
    line buffer logic                1.364     1.220   -0.143      1.459     1.470   +0.011
    clock tree                       7.982     7.020   -0.962      9.774     8.299   -1.475
    AXI registers and framer         1.050     1.550   +0.499      1.224     1.786   +0.562
    spare cells                      0.423     0.426   +0.003      0.497     0.496   -0.001
    total                           72.214    55.993  -16.221     84.610    65.516  -19.094

- Line buffer: the SRAMs save 10.36 and 12.09 mW, half their power, more than the plan's 8.4 and 9.8 mW. The
  framer's 70 new flops (row sources, masks, enables, write data copies) cost 0.50 and 0.56 mW, about 7 µW
  each, and the line buffer logic changes little. Net gain about 9.9 mW at 120 MHz by unit, and 11.90 mW
  measured alone at 140 MHz.
- Delay line: 612 flops fewer in the netlist (756 remain, since synthesis drops bit 0 of the eight pairs that
  only k = ±4 uses), 4.82 and 5.65 mW, and the select at E6 works on five sums instead of eleven taps (−0.28 and
  −0.25 mW). The pair adders at E3 load the window positions beside the direction units, which gain 0.31 and
  0.35 mW. Net gain about 4.8 mW at 120 MHz by unit; at 140 MHz, as the second step, 7.20 mW with the clock
  tree's share.
- The clock tree loses 87 cells at 120 MHz and 232 at 140 MHz, 0.96 and 1.48 mW, with 548 fewer sinks.

By group, the macro group falls by 10.36 and 12.08 mW, sequential by 4.48 and 5.26 mW and clock by 0.96 and 1.48
mW. The levers that the plan held in reserve (the tree's buffer sizes by level, the SRAM branch's load on the
core gate's net, cells sized up beyond need) were not taken: both grades met their goals with about 5 mW to spare
on the first layouts, and each of those levers is at most a part of the clock tree's 7.0 and 8.3 mW.

Side-by-side simulation
-----------------------

``make compare`` takes release 1.4's RTL out of the repository (commit 4617742), renames both trees' modules, and
runs the locked testbench on a wrapper that drives both and compares every output port at every falling core
clock edge (AXI response data only while its valid is high, as the interface leaves it free otherwise). 26 runs
(all 22 testbench runs, random at seeds 1 to 3, both_resets and geometry at seeds 1 and 2) in Verilator and in
the four-state simulator, each passing only with the testbench's own verdict, no difference and at least a floor
of compared cycles. On 4521009 every run agreed, for example::

    run              Verilator  four-state  (compared core cycles)
    random              120538      121358
    both_resets          26832       32731
    geometry             24639       24490
    bypass_frames       314668      319282
    hold_resets          38932       38943
    workload            532558      532560

``make compare-bad`` runs the same on a copy of the new RTL whose slot 5 reads the upper byte of SRAM 2 (slot 4's)
and passes only when both simulators see a difference: 19 of 26 runs differed in each, the first with
``COMPARE FAIL at 26173.953 ns, core cycle 3140: m_axis_tdata is 'h0 in release 1.4 and 'h97 in the current RTL``.
Both run in CI.

Stage report, latency and fanout
--------------------------------

On sign-off's slow-corner parasitics (``scripts/stage_report.tcl`` in make signoff), share of the period used::

    stage          base 120   1.5 120   base 140   1.5 140
    E1 capture          87%       85%        94%       95%
    E2 window           83%       85%        87%       89%
    E3 sums             84%       86%        93%       93%
    E4 variance         81%       84%        89%       90%
    E5 compare          83%       83%        85%       85%
    E6 select           81%       83%        91%       85%
    E7 output           81%       79%        86%       85%

No stage from the window register to the output register leaves more than 40% unused. E6 lost its pair adders
but keeps the across subtraction after the select, so it stays at 83% and 85%. The latency is 8 cycles in the
netlist simulation of each routed netlist, smoothed and bypassed, and the fanout check found at most 8 sinks on a
window, delay line or direction select flop.

Timing, clocks and floorplan
----------------------------

============================================  ================  ================  ================  ================
Figure                                        base 120          1.5 120           base 140          1.5 140
============================================  ================  ================  ================  ================
Setup, slow corner (target +1.0 / +0.3 ns)    +1.078 ns         +1.156 ns         +0.395 ns         +0.334 ns
Hold, fast corner (at least +0.05 ns)         +0.117 ns         +0.110 ns         +0.125 ns         +0.137 ns
SRAM clock lead, slow corner                  0.262..0.337 ns   0.252..0.340 ns   0.648..0.718 ns   0.581..0.646 ns
Cell area                                     498,090 µm²       459,740 µm²       499,310 µm²       464,270 µm²
Wire length                                   1,264,449 µm      1,217,400 µm      1,277,167 µm      1,234,400 µm
Timed endpoints                               17,450            15,514            17,450            15,514
Starting utilization                          53.0%             50.59%            53.0%             50.59%
============================================  ================  ================  ================  ================

The 140 MHz grade's setup fell by 0.061 ns to +0.334 ns, still above its target; its worst path is the SRAM read
into the capture flops, as before. The floorplan check held the frozen die (1805.28 × 899.64 µm) and core, and
reported ``starting utilization 50.59% (cells and SRAMs 792031 um2), -2.41 points from 53.0% at RTL freeze``;
``make floorplan-check-bad`` failed the check on a copy with the die 0.48 µm wider (``FAIL die 0 0 1805.76 899.64
differs from the frozen 0 0 1805.28 899.64``). The scan chains hold 445 flops (chain 7: 444) in both grades.

Abstract
--------

``make views-compare`` holds each grade's new LEF to release 1.4's of the same grade. Outline, the 144 pins with
their 190 shapes, layers, direction and use, and the 206 obstruction shapes are equal in both grades. The pins'
antenna figures differ, and the compare lists them (runs/lef_antenna.txt and runs/lef_antenna_140.txt)::

    120 MHz: 893 antenna statements differ on 113 pins (257 only in new, 241 only in old)
    140 MHz: 954 antenna statements differ on 112 pins (271 only in new, 265 only in old)

For example axi_clk's gate area now stands on Metal4 (0.7254 µm²) where release 1.4's stood on Metal3 (0.1807
µm²). ``make views-compare-bad`` sees the compare fail on a copy with one pin rectangle moved 2 µm and on one with
an antenna statement that it cannot read.

Mutants
-------

Sign-off's mutant check drew 30 mutants over the new RTL and the locked testbench caught 25, one under the bar of
26 (the 20 in control logic passed). The survivors, in its words, and what ``make mutant-survivors`` found for
each (a patch makes the change in a copy of the RTL, the side-by-side simulation looks for a port difference in
26 Verilator runs, and the testbench runs with white-box checks of the specification bound into the framer and
the line buffer)::

    survivor  change                                                     ports  white-box  RTL assertions
     1        rows_clamped saturates at 9 instead of 8                   same   caught     -
     4        new_pixel[2] stuck at 0 at window row 1's select           same   caught     -
    14        the filter clock's enable stuck high, so it never stops    same   -          stop the run
    17        the flush reads the SRAMs in a border slot                 same   -          stop the run
    30        take_new of window row 6 ignores slot_flush                same   -          -

None moves an output port. Row 1 takes the new pixel only in line 0 of a frame, where no output is formed, so
survivor 4 is invisible at the ports; a row count of 9 changes no row source; survivor 30 needs a row count of
zero in a flush, which only a FRAME_LINES above 1,024 could give, and the register refuses those. 14 and 17 were
release 1.1's survivors too, and the RTL's own assertions catch them in the testbench, but the check's mutated
design is flattened and leaves assertions out, and no white-box check can be bound into it either. At a release
only the locked testbench counts. The check was also run with patience 4, which gave the same verdicts. The RTL
was not changed to remove a survivor. signoff/pending lists the check in both grades with a 'tool:' reason, and
``make mutant-survivors`` stands in (313 s; it fails if the unpatched RTL fails a white-box check or if 1 or 4
is not caught, both seen).

What failed or went unchecked
-----------------------------

- Mutants: sign-off's mutant check caught 25 of 30 (83.3%, bar 85%) on the new RTL. Its five survivors change no
  output port in any run of the testbench (section Mutants), and at a release only the locked testbench counts,
  so the bar is open (pending, with a 'tool:' reason) and the release is not signed off.
- Three of the four layouts of one change alone stopped in the clock tree stage on the SRAM clock branch's lead
  window, by 1 to 23 ps (above), so the 120 MHz gains are read per unit. The branch's choice of level lands
  close to its window's edges on some netlists, a weakness of flow/sram_clock.tcl that a future netlist may meet
  again; the release's own netlists pass in both grades.
- Release 1.4's layouts were rebuilt at 98ee515 on this machine for the comparison above: the 120 MHz grade
  matched its committed digests and signed off; the 140 MHz grade's DEF and GDS differed from flow/release_1_4.sha256
  and its views from the committed ones, so its breakdown is of that rebuild, whose power (83.712 mW) equals
  the recorded 83.714 mW within 0.01%. Its start matched release 1.3's digests, and a second run of the
  metal-only change from that start gave the same DEF as the first (50071c19...). Later, on a fresh clone of
  b7ed2ab, ``make LAYOUT=hold hold-final`` of each grade, one after the other, gave DEFs and GDS files equal to
  the committed digests in both grades, so the difference came with that one build of the start in the parallel
  run. Its cause was not traced.
- The density rules and the kit's extra DRC rules were run apart to completion: no extra-rule error, and only
  the global minimums AFil.g and TM2.c failed (run record Release 1.5).
