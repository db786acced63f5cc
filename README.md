# Smiltene-EPS

Smiltene-EPS is the directional edge-preserving speckle smoother of a handheld cardiac ultrasound SoC.
It sits between the scan converter and the display compositor, takes one 8-bit B-mode pixel per clock
over AXI4-Stream, and gives each pixel back smoothed along the direction of least variance, eight
directions over a 9x9 window, with a programmable edge gain. Its CONTROL register's BYPASS bit passes
whole frames through unchanged instead, with the same latency, which is fixed at 8 cycles. The block is
a flat hard macro on IHP SG13G2 with four RM_IHPSG13_2P_512x16_c2_bm_bist SRAMs holding eight lines, in
two speed grades from the same RTL: smiltene_eps at 120 MHz (28,905 placed standard cells) and
smiltene_eps_140 at 140 MHz (28,999 placed). Both grades carry 85 clusters of spare cells in their base
layers (1,105 spares and 425 tie cells), so that a later change of function can be a metal-only ECO.
Both grades have the same outline, pins and supply pins, so the chip can take either abstract, and both
abstracts have release 1.2's and 1.1's outline, pins and obstructions.

![Release 1.3's layout of the 120 MHz grade, with the spare cells and their nets marked](runs/layout_spare.png)

The picture shows the 120 MHz grade's final routed layout at the frozen outline: the four SRAMs at the
west end with the window in the channel between them, the direction units in the middle and the select
and output stage towards the east pins. The spare clusters are marked on their grid over the channel
and the region east of the SRAMs, and each spare flop beside the clock net that it joined. The 140 MHz
grade's picture is runs/layout_spare_140.png; release 1.2's layouts are runs/layout_eco.png and
runs/layout_eco_140.png.

## Status

This is release 1.3, commit 8af4d23, and both grades are signed off. It puts the spare cells into both
grades' release 1.2 layouts by a scripted ECO stage and changes no function, pin or timing path (run
record Spare cells). `make -j2 release` on a clean checkout of 8af4d23 took release 1.2's commit out of
the repository, rebuilt its layouts by its own make and held them to their digests, put the spares in and
built the views, in 25 minutes 51 s. The sign-off command gave `SIGNOFF PASS smiltene_eps: 32 passed` and
`SIGNOFF PASS smiltene_eps_140: 32 passed` under the release bars, with the lock, the frozen check against
release 1.2's layouts and every figure within the record in runs/signoff.csv, and the project's own checks
passed on both layouts in the same run (run record Release 1.3). The figures below come from the record
runs at 543cd32 (120 MHz) and 661187e (140 MHz), which built the same layouts. The distance aim for the
spare flops is missed and listed below. The released layouts are the spare layouts (`LAYOUT=spare`);
release 1.2 is commit eb3b817, release 1.1 commit 12ce85c, release 1.0 commit bcc313b.

| Target | Specification, 120 MHz grade | Measured, 120 MHz | Specification, 140 MHz grade | Measured, 140 MHz | Source |
|---|---|---|---|---|---|
| Core clock, setup at 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | 8.333 ns | +1.155 ns slack | 7.142 ns | +0.437 ns slack | sign-off |
| AXI clock, divided from the core clock | 16.666 ns | met within the same slack | 14.284 ns | met within the same slack | sign-off |
| Hold at the fast corner, 50 ps uncertainty | slack >= 0 | +0.101 ns, func and shift | at least +0.05 ns | +0.132 ns, func and shift | sign-off |
| Scan shift mode at 25 MHz | slack >= 0 | +17.286 ns setup | slack >= 0 | +17.037 ns setup | sign-off |
| Spare ECO on release 1.2's layout: cells added, removed, resized, moved | spares and ties, 0, 0, 0 | 1,530, 0, 0, 0 (719 nets routed again) | the same | 1,530, 0, 0, 0 (720 nets) | sign-off frozen check |
| Setup and hold within 20 ps of release 1.2's | +1.149 / +0.098 ns | +1.155 / +0.101 ns | +0.429 / +0.131 ns | +0.437 / +0.132 ns | sign-off |
| Spare clusters: kinds per cluster, ties, open outputs, flops on the tree and on no chain, start cells unmoved | 85 clusters | passed | 85 clusters | passed | make spare-check |
| Distance from any logic cell to the nearest spare of each kind | aim 130 um | gates 121 to 131 um, flops 382 um (331 cells beyond 130 um) | aim 130 um | gates 123 to 131 um, flops 361 um (5,182 cells beyond 130 um) | make spare-check |
| Clock slew at the spare flops' clock pins, typical (slow, fast) | 150 ps | at most 54.5 ps (83.7, 37.1) | 150 ps | at most 54.0 ps (82.8, 36.5) | sign-off clocks, make spare-clock-slew |
| Power, workload run, within 0.5 mW of release 1.2's | 71.35 mW | 71.83 mW (+0.48) | 83.21 mW | 83.69 mW (+0.49, 28 spare flops on axi_clk) | sign-off |
| Pixel input delay (west), output delay (east) | 3.3 ns, 3.75 ns | met | the same, in ns | met | sign-off |
| AXI4-Lite and scan ports (south) | 8.3 ns in and out | met | the same, in ns | met | sign-off |
| SRAM clock lead over the capture flops, slow corner | at or before | 0.17 to 0.20 ns | at least 0.4 ns | 0.71 to 0.74 ns | scripts/clock_report.tcl |
| axi_clk against core_clk mean insertion | within 0.05 ns | -0.007 / +0.015 ns (slow / fast) | within 0.05 ns | -0.032 / -0.016 ns | scripts/clock_report.tcl |
| Throughput | 450 frames/s at 512x512 | 450.7 frames/s | 525 frames/s | 525.9 frames/s | testbench workload run |
| Latency, every pixel the same, smoothed or bypassed | at most 14 cycles | 8 cycles, constant | 8 cycles, as release 1.0 | 8 cycles, constant | netlist simulation of each routed netlist at its period |
| Outline about twice as wide as tall, 53% start | 2:1, 53% | 1805.28 x 899.64 um, 54.27% with the spares | the same outline | the same, 54.36% | frozen at RTL freeze, held by sign-off goals and the frozen check |
| Pins and abstract | as release 1.2 | LEF equal to release 1.2's | as release 1.2 | outline, pins and obstructions equal to release 1.2's, one pin's antenna figures changed | scripts/check_views_compare.tcl |
| Static IR drop per rail | 3% | 0.09% (block share) | 3% | 0.10% (block share) | sign-off |
| Signal layers Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | as stated | met | as stated | met | sign-off routing, scripts/check_floorplan.tcl |
| Fanout of window, delay-line and direction flops | at most 16 | 9 | at most 16 | 9 | scripts/check_fanout.tcl |
| Stage use from the window to the output register, the multiplexer in E7 | no stage over 40% unused | 79 to 86% used | no stage over 40% unused | 87 to 93% used (the SRAM capture 94%) | scripts/stage_report.tcl |
| Scan shift and capture, reset | all chains | 8 chains of 512 to 514, 85 spare flops left out by name, 48 capture patterns with every gate open and closed in 8 or more, reset check passed | all chains | the same | netlist simulations (tests/netlist) |
| DRC, LVS | clean | 0 markers, LVS clean | clean | 0 markers, LVS clean | sign-off |
| Coverage | 90% lines and branches | 98.9%, 98.0% | the same | 98.9%, 98.0% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | the same | 93.3%, 95.0% | sign-off |
| Cells | about 31,000 | 28,905 placed, 23,638 synthesized | | 28,999 placed, 23,753 synthesized | sign-off, synthesis |
| Hand-off views | GDS, LEF, netlist, Liberty at both corners, SPEF, SDC, spare list | built from the spare layouts, checked against them | the same | the same | scripts/check_views.tcl, sign-off rebuilt |

## What is still open

- The spare flops do not reach the 130 um aim. Release 1.2's tree had room for only 49 flops on its
  leaves, so 71 and 70 of the 85 hang one level above the leaves, about 0.17 to 0.19 ns ahead of their
  neighbours at the slow corner, and logic cells lie up to 382 um (120 MHz) and 361 um (140 MHz) from
  the nearest spare flop. The gates stay on their grid, within 131 um of every logic cell; one kind in
  each grade misses 130 um by about 1 um.
- The spare flops draw power at every clock edge, 0.49 mW for 85 of them on core_clk at 140 MHz, where
  the plan expected well under 0.1 mW. To keep the 140 MHz grade within 0.5 mW of release 1.2's, 28 of
  its spare flops are on axi_clk, which has room only by the AXI logic at the south edge; the power bar
  has 13 uW to spare, and 5,182 logic cells of that grade are farther than 130 um from a spare flop (420
  with every flop on core_clk). Run record Spare cells gives the figures.
- The kit's density rules still fail two global minimums on the block alone: Activ (30.65% and 30.67%
  on the spare layouts, against 35%) and TopMetal2 at 0%, which belongs to the chip. The block carries its
  own fill on Metal1 to TopMetal1, and the integration notes say what the chip's fill must add. The
  density rules and the kit's extra DRC rules are not part of the signed-off runs. A drc run of their own
  with them on both grades' layouts of the release run at 8af4d23 failed these two rules and nothing else
  (runs/release_1_3.rst).
- The metal fill is not in sign-off's parasitics. Timed on the views' SPEF files, the flow's own
  extraction with the fill and sign-off's corner factors (make fill-report), the spare layouts keep
  +0.910 ns of setup and +0.117 ns of hold (120 MHz) and +0.254 ns and +0.134 ns (140 MHz), an estimate
  of our own, against release 1.2's +0.915 / +0.113 ns and +0.264 / +0.133 ns.
- One tie net of the 120 MHz grade is routed a second time on its own, because sign-off's extraction
  read its first route as open where LVS found it connected (run record Spare cells).
- The flow from the RTL (`LAYOUT=rtl`) had stopped at the clock tree since release 1.2's RTL, with or
  without spares. It now reaches a routed layout in both grades with every spare flop on a leaf, but
  with the SRAMs on the core gate's own net and more clock lead than their window; that layout is not
  signed off.
- The chains hold 512 to 514 flops, where the flow stitches them within one flop of each other: release
  1.2's new flops could only join chains that hold flops of their own clock.
- In each grade one start cell of release 1.2's output stage changed: a load of the centre register's
  bit 0 hangs behind a buffer (runs/eco_1_2.rst).
- The sign-off rtl check proves all but about 350 of 13,104 compare points in each grade; those rest on
  random cycles. It compares with scan_en low only; the scan capture check simulates capture mode on each
  routed netlist, against the netlist's own next state, not against the RTL.
- The sign-off mutant check lists three survivors within its bars, release 1.1's. Assertions in the RTL
  catch all three in the testbench, but that check reads the RTL without assertions (runs/closure.rst).
- The testbench never raises scan_mode, so the reset bypass and capture are covered only by the netlist
  scan checks.
- GAIN and CONTROL written one after the other take effect from different frames when a start of frame
  falls between their two handshakes (at most five core edges apart); the interface says so and the
  control_burst run checks it.
- The IR figure counts only the block's own drop from its TopMetal1 pins. The chip's grid adds its
  own share (doc/integration.rst).
- In the 140 MHz grade the pixel input register sits on core_clk ahead of the clock gate and is clocked
  0.60 ns before the registers' mean arrival, so the pixel input keeps only +0.49 ns (runs/grade_140.rst).
- The locked sign-off limits plan 62,000 cells, twice the 31,000 of the requirements, so the sign-off
  size bar is looser than the requirements' estimate. The count is compared with 31,000 in the
  specification.

## Use

    bash .ci/run        # CI: installs what it needs, then runs the test command
    make ci             # the test command: RTL lint, model test, the grade files, and for both grades
                        # bench, mutants and coverage, placement from the RTL with its checks and the
                        # spare check, equivalence, scan checks, early sign-off, and the spare ECO with
                        # its frozen, equivalence and spare checks; the bad copies of those checks once
    make signoff        # both grades: release 1.2's layouts rebuilt from their commit, the spare ECO,
                        # the views, the sign-off command and the project's own checks (make -j2 signoff
                        # runs the grades side by side)
    make release        # the same under the sign-off command's release bars
    make views          # hand-off views in build/views: GDS, LEF, Liberty and SPEF at both corners,
                        # netlist, the SDC of both modes and the spare list
    make views-check    # the views against the final layout; views-check-bad shows each check failing
    make spare-check    # the spare cells of the final layout; spare-check-bad, scan-checks-bad and
                        # spare-start-check-bad show the checks failing on bad copies

Every target acts on the 120 MHz grade unless `GRADE=140` is given (`make GRADE=140 views`, into
build/140). `make signoff-120` and `make signoff-140` sign off one grade. The released layouts of
release 1.3 are release 1.2's with the spare cells put in (`LAYOUT=spare`, the default; flow/spare.mk):
make takes release 1.2's commit into build/start12/src and rebuilds its layouts there by its own make,
which rebuilds release 1.1's in turn, checked against flow/release_1_2.sha256. `LAYOUT=eco` builds
release 1.2's functional ECO on release 1.1's layouts, and `LAYOUT=rtl` runs the flow from the RTL,
with the spare grid, into build/flow.

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD and KLayout, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and steps are in tools/README.rst.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench, 18 runs in the twelve groups that sign-off runs |
| model/, tests/ | reference model, its generated cases in tests/cases, netlist benches in tests/netlist |
| constraints/ | functional, scan shift and flow constraints; the 140 MHz grade's are written by scripts/grade_files.py |
| designs/ | the 140 MHz grade's design description, written by scripts/grade_files.py |
| flow/ | floorplan, pin table, grid, scan, clock tree, repair, routing, ECO and fill settings and hooks, per grade, the functional ECO of release 1.2 with release 1.1's digests, and the spare stage with release 1.2's digests |
| scripts/ | the project's own checks and reports, and the views |
| views/ | committed hand-off views of both grades: LEF, Liberty at both corners, SDC of both modes, spare list |
| signoff/ | sign-off configurations of both grades, their shared settings and the locked limits |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs, run records, the layout picture and the recorded sign-off figures |
