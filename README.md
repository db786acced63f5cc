# Smiltene-EPS

Smiltene-EPS is the directional edge-preserving speckle smoother of a handheld cardiac ultrasound SoC.
It sits between the scan converter and the display compositor, takes one 8-bit B-mode pixel per clock
over AXI4-Stream, and gives each pixel back smoothed along the direction of least variance, eight
directions over a 9x9 window, with a programmable edge gain. Latency is fixed at 8 cycles. The block
is a flat hard macro on IHP SG13G2 at 120 MHz, with 27,551 placed standard cells (23,666 synthesized)
and four RM_IHPSG13_2P_512x16_c2_bm_bist SRAMs holding eight lines.

![Final routed layout, registers coloured by block](runs/layout.png)

The picture shows the final routed layout at the frozen outline: the four SRAMs at the west end with the
window in the channel between them, the direction units in the middle and the select and output stage
towards the east pins. The grey between the wires is the block's metal fill.

## Status

This is release 1.0, and it is signed off. `make release` on a clean checkout of commit bcc313b
rebuilt the block from the RTL to GDS, through the ECO and fill stages, and the sign-off command gave
`SIGNOFF PASS` under the release bars, with every figure within the record in runs/signoff.csv. The
project's own checks passed on the same layout: floorplan and layers, fanout, scan shift through all
eight chains, the four-state reset check, netlist latency, stage balance, the clock report at both
corners and the check of the hand-off views (run record Release 1.0). The figures below come from that
run unless a row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | 8.333 ns (120 MHz) | +1.052 ns slack | sign-off |
| AXI clock, divided from the core clock | 16.666 ns (60 MHz) | met within the same slack | sign-off |
| Hold at the fast corner, 50 ps uncertainty | slack >= 0 | +0.120 ns, func and shift | sign-off |
| Scan shift mode at 25 MHz | slack >= 0 | +17.369 ns setup, +0.120 ns hold | sign-off |
| Pixel input delay (west), output delay (east) | 3.3 ns, 3.75 ns | met | sign-off |
| AXI4-Lite and scan ports (south) | 8.3 ns in and out | met | sign-off |
| Throughput | 450 frames/s at 512x512 | 450.7 frames/s | testbench workload run |
| Latency, every pixel the same | at most 14 core cycles | 8 cycles, constant | netlist simulation of the routed netlist |
| Outline about twice as wide as tall, 53% start | 2:1, 53% | 1805.28 x 899.64 um, 53.01% | frozen at RTL freeze, held by sign-off goals |
| Static IR drop per rail | 3% | 0.08% (block share, ideal TopMetal1 pins) | sign-off |
| Signal layers Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | as stated | met, no shape on TopMetal2 | sign-off routing, scripts/check_floorplan.tcl |
| Fanout of window, delay-line and direction flops after placement | at most 16 | 9 | scripts/check_fanout.tcl |
| Stage use from the window to the output register | no stage over 40% unused | 77 to 87% used | scripts/stage_report.tcl |
| DRC, LVS | clean | 0 markers, LVS clean | sign-off |
| Coverage | 90% lines and branches | 98.8%, 97.9% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | sign-off |
| Cells | about 31,000 | 27,551 placed, 23,666 synthesized | placement figures, synthesis |
| Hand-off views | GDS, LEF, netlist, Liberty at both corners, SPEF, SDC | built, checked against the layout | scripts/check_views.tcl |

## What is still open

- The kit's density rules, run once on the final layout, still fail two global minimums on the block
  alone: Activ at 30.4% (35%) and TopMetal2 at 0%, which belongs to the chip. The block carries its own
  fill on Metal1 to TopMetal1, and the integration notes say what the chip's fill must add. The density
  rules are not part of the signed-off run.
- The metal fill is not in sign-off's parasitics. Timed on the flow's own extraction, which counts it,
  the layout keeps +1.054 ns of setup and +0.134 ns of hold (runs/closure.rst, section Density).
- The kit's extra DRC rules are left out of the signed-off run, as a release of over 10,000 cells
  leaves them out. A drc run with them passed on the same final layout, fill included, in 57 minutes
  (runs/release_1_0.rst).
- The IR figure counts only the block's own drop from its TopMetal1 pins. The chip's grid adds its
  own share (doc/integration.rst).
- The sign-off rtl check proves all but 348 of 13,092 compare points; those rest on random cycles.
- The sign-off mutant check lists three survivors within its bars. Assertions in the RTL catch all three
  in the testbench, but that check reads the RTL without assertions (runs/closure.rst).
- The testbench never raises scan_mode, so the reset bypass is covered only by the scan shift check,
  and scan capture mode is not simulated.
- The LEF's TopMetal1 obstruction covers the whole outline, the supply pins included.
- The locked sign-off limits plan 62,000 cells, twice the 31,000 of the requirements, so the sign-off
  size bar is looser than the requirements' estimate. The count is compared with 31,000 in the
  specification.

## Use

    bash .ci/run        # CI: installs what it needs, then runs the test command
    make ci             # the test command: RTL lint, model test, bench, mutants and coverage,
                        # placement with its checks, equivalence, scan and reset checks, early sign-off
    make signoff        # clean build to GDS, the views, the sign-off command and the project's own checks
    make release        # the same under the sign-off command's release bars
    make views          # hand-off views in build/views: GDS, LEF, Liberty and SPEF at both corners,
                        # netlist, and the SDC of both modes
    make views-check    # the views against the final layout; views-check-bad shows each check failing

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD and KLayout, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and steps are in tools/README.rst.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench, twelve runs |
| model/, tests/ | reference model, its generated cases in tests/cases, netlist benches in tests/netlist |
| constraints/ | functional, scan shift and flow constraints |
| flow/ | floorplan, grid, scan, clock tree, repair, routing, ECO and fill settings and hooks |
| scripts/ | the project's own checks and reports, and the views |
| views/ | committed hand-off views: LEF, Liberty at both corners, SDC of both modes |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs, run records, the layout picture and the recorded sign-off figures |
