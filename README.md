# Smiltene-EPS

Smiltene-EPS is the directional edge-preserving speckle smoother of a handheld cardiac ultrasound SoC.
It sits between the scan converter and the display compositor, takes one 8-bit B-mode pixel per clock
over AXI4-Stream, and gives each pixel back smoothed along the direction of least variance, eight
directions over a 9x9 window, with a programmable edge gain. Its CONTROL register's BYPASS bit passes
whole frames through unchanged instead, with the same latency, which is fixed at 8 cycles. The block is
a flat hard macro on IHP SG13G2 with four RM_IHPSG13_2P_512x16_c2_bm_bist SRAMs holding eight lines, in
two speed grades from the same RTL: smiltene_eps at 120 MHz (27,375 placed standard cells) and
smiltene_eps_140 at 140 MHz (27,469 placed). Both grades have the same outline, pins and supply pins,
so the chip can take either abstract, and both abstracts are equal to release 1.1's.

![Release 1.2's layout of the 120 MHz grade, with the ECO's new cells and their nets marked](runs/layout_eco.png)

The picture shows the 120 MHz grade's final routed layout at the frozen outline: the four SRAMs at the
west end with the window in the channel between them, the direction units in the middle and the select
and output stage towards the east pins. The ECO's new cells and every net that they touch are marked:
CONTROL's logic by the AXI pins on the south edge, the output stage's multiplexers by the east pins. The
140 MHz grade's picture is runs/layout_eco_140.png, and release 1.1's layouts are runs/layout.png and
runs/layout_140.png.

## Status

This is release 1.2, commit eb3b817, and both grades are signed off. It adds CONTROL and its BYPASS
bit to both grades as a functional ECO on each grade's release 1.1 layout (run record Smoothing bypass by
functional ECO). `make -j2 release` on a clean checkout of eb3b817 took release 1.1's commit out of the
repository, rebuilt its layouts by its own make and held them to their digests, synthesized the new RTL
like release 1.1's synthesis, applied the ECO and built the views, in 18 minutes 20 s. The sign-off
command gave `SIGNOFF PASS smiltene_eps: 32 passed` and `SIGNOFF PASS smiltene_eps_140: 32 passed`
under the release bars, with the frozen check against release 1.1's layout and every figure within the
record in runs/signoff.csv. The project's own checks passed on both layouts in the same run (run record
Release 1.2). The figures below come from that run. On a replaced build machine, the same make on a clean
checkout of 64867d7 (records and documents changed since eb3b817) gave the same verdicts and figures (run
record Release 1.2, section Run again on a replaced machine). The released layouts are the ECO layouts
(`LAYOUT=eco`); release 1.1 is commit 12ce85c, release 1.0 commit bcc313b.

| Target | Specification, 120 MHz grade | Measured, 120 MHz | Specification, 140 MHz grade | Measured, 140 MHz | Source |
|---|---|---|---|---|---|
| Core clock, setup at 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | 8.333 ns | +1.149 ns slack | 7.142 ns | +0.429 ns slack | sign-off |
| AXI clock, divided from the core clock | 16.666 ns | met within the same slack | 14.284 ns | met within the same slack | sign-off |
| Hold at the fast corner, 50 ps uncertainty | slack >= 0 | +0.098 ns, func and shift | at least +0.05 ns | +0.131 ns, func and shift | sign-off |
| Scan shift mode at 25 MHz | slack >= 0 | +17.292 ns setup | slack >= 0 | +17.038 ns setup | sign-off |
| ECO on release 1.1's layout, cells added, removed, resized, moved | under 150 added, none moved | 54, 11, 0, 0 | the same | 60, 14, 0, 0 | sign-off frozen check |
| Setup and hold within 50 ps of release 1.1's | +1.149 / +0.098 ns | +1.149 / +0.098 ns | +0.429 / +0.131 ns | +0.429 / +0.131 ns | sign-off |
| Worst setup through the ECO's new cells | slack >= 0 | +1.187 ns | slack >= 0 | +0.628 ns | make eco-report |
| Pixel input delay (west), output delay (east) | 3.3 ns, 3.75 ns | met | the same, in ns | met | sign-off |
| AXI4-Lite and scan ports (south) | 8.3 ns in and out | met | the same, in ns | met | sign-off |
| SRAM clock lead over the capture flops, slow corner | at or before | 0.16 to 0.19 ns | at least 0.4 ns | 0.69 to 0.74 ns | scripts/clock_report.tcl |
| axi_clk against core_clk mean insertion | within 0.05 ns | -0.007 / +0.015 ns (slow / fast) | within 0.05 ns | -0.034 / -0.017 ns | scripts/clock_report.tcl |
| Throughput | 450 frames/s at 512x512 | 450.7 frames/s | 525 frames/s | 525.9 frames/s | testbench workload run |
| Latency, every pixel the same, smoothed or bypassed | at most 14 cycles | 8 cycles, constant | 8 cycles, as release 1.0 | 8 cycles, constant | netlist simulation of each routed netlist at its period |
| Outline about twice as wide as tall, 53% start | 2:1, 53% | 1805.28 x 899.64 um, 53.01% | the same outline | the same | frozen at RTL freeze, held by sign-off goals and the frozen check |
| Pins and abstract | as release 1.1 | LEF equal to release 1.1's | as release 1.1 | LEF equal to release 1.1's | scripts/check_views_compare.tcl |
| Static IR drop per rail | 3% | 0.09% (block share) | 3% | 0.10% (block share) | sign-off |
| Power, workload run | no budget | 71.3 mW | no budget | 83.2 mW | sign-off |
| Signal layers Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | as stated | met | as stated | met | sign-off routing, scripts/check_floorplan.tcl |
| Fanout of window, delay-line and direction flops | at most 16 | 9 | at most 16 | 9 | scripts/check_fanout.tcl |
| Stage use from the window to the output register, the multiplexer in E7 | no stage over 40% unused | 79 to 86% used | no stage over 40% unused | 87 to 93% used (the SRAM capture 94%) | scripts/stage_report.tcl |
| Scan shift and capture, reset | all chains | 8 chains of 512 to 514, 48 capture patterns with every gate open and closed in 8 or more, reset check passed | all chains | the same | netlist simulations (tests/netlist) |
| DRC, LVS | clean | 0 markers, LVS clean | clean | 0 markers, LVS clean | sign-off |
| Coverage | 90% lines and branches | 98.9%, 98.0% | the same | 98.9%, 98.0% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | the same | 93.3%, 95.0% | sign-off |
| Cells | about 31,000 | 27,375 placed, 23,638 synthesized | | 27,469 placed, 23,753 synthesized | sign-off, synthesis |
| Hand-off views | GDS, LEF, netlist, Liberty at both corners, SPEF, SDC | built from the ECO layouts, checked against them | the same | the same | scripts/check_views.tcl |

## What is still open

- The kit's density rules still fail two global minimums on the block alone: Activ (30.41% and 30.42%
  on release 1.2's layouts, against 35%) and TopMetal2 at 0%, which belongs to the chip. The block
  carries its own fill on Metal1 to TopMetal1, and the integration notes say what the chip's fill must
  add. The density rules and the kit's extra DRC rules are not part of the signed-off runs. A drc run of
  their own with them on both grades' ECO layouts, rebuilt at 64867d7, failed these two rules and nothing
  else, as on release 1.1's layouts (runs/release_1_2.rst).
- The metal fill is not in sign-off's parasitics. Timed on the views' SPEF files, the flow's own
  extraction with the fill and sign-off's corner factors, release 1.2's layouts keep +0.915 ns of setup
  and +0.113 ns of hold (120 MHz) and +0.264 ns and +0.133 ns (140 MHz), an estimate of our own
  (runs/eco_1_2.rst). At 120 MHz that is 0.196 ns less than release 1.1's +1.111 ns: the worst path with
  fill now starts at u_framer.rows_since_sof[3], whose output net the ECO routed again when the framer's
  new E1 marker joined the chain behind that flop.
- The ECO's chains hold 512 to 514 flops, where the flow stitches them within one flop of each other:
  CONTROL and the framer's new flops can only join chains that hold flops of their own clock.
- In each grade one start cell of the output stage changed: a load of the centre register's bit 0 now
  hangs behind a new buffer, because every copy of that net had the kit's 8 loads (runs/eco_1_2.rst).
- The sign-off rtl check proves all but about 350 of 13,092 compare points in each grade; those rest on
  random cycles. It compares with scan_en low only; the scan capture check simulates capture mode on each
  routed netlist, against the netlist's own next state, not against the RTL.
- The sign-off mutant check lists three survivors within its bars, release 1.1's. Assertions in the RTL
  catch all three in the testbench, but that check reads the RTL without assertions (runs/closure.rst).
  Its draw put only one or two mutants on the new logic.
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
                        # bench, mutants and coverage, placement from the RTL with its checks,
                        # equivalence, scan checks, early sign-off, and the ECO with its frozen and
                        # equivalence checks
    make signoff        # both grades: release 1.1's layouts rebuilt from their commit, the ECO, the
                        # views, the sign-off command and the project's own checks (make -j2 signoff
                        # runs the grades side by side)
    make release        # the same under the sign-off command's release bars
    make views          # hand-off views in build/views: GDS, LEF, Liberty and SPEF at both corners,
                        # netlist, and the SDC of both modes
    make views-check    # the views against the final layout; views-check-bad shows each check failing

Every target acts on the 120 MHz grade unless `GRADE=140` is given (`make GRADE=140 views`, into
build/140). `make signoff-120` and `make signoff-140` sign off one grade. The released layouts of
release 1.2 are the functional ECOs on release 1.1's (`LAYOUT=eco`, the default; flow/eco.mk): make
takes release 1.1's commit into build/start/src and rebuilds its layouts there by its own make, checked
against flow/release_1_1.sha256. `LAYOUT=rtl` runs the flow from the RTL instead, into build/flow, for a
later full release.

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
| flow/ | floorplan, pin table, grid, scan, clock tree, repair, routing, ECO and fill settings and hooks, per grade, and the functional ECO of release 1.2 with release 1.1's digests |
| scripts/ | the project's own checks and reports, and the views |
| views/ | committed hand-off views of both grades: LEF, Liberty at both corners, SDC of both modes |
| signoff/ | sign-off configurations of both grades, their shared settings and the locked limits |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs, run records, the layout picture and the recorded sign-off figures |
