# Smiltene-EPS

Smiltene-EPS is the directional edge-preserving speckle smoother of a handheld cardiac ultrasound SoC.
It sits between the scan converter and the display compositor, takes one 8-bit B-mode pixel per clock
over AXI4-Stream, and gives each pixel back smoothed along the direction of least variance, eight
directions over a 9x9 window, with a programmable edge gain. Latency is fixed at 8 cycles. The block
is a flat hard macro on IHP SG13G2 at 120 MHz, with 23,666 synthesized cells and four
RM_IHPSG13_2P_512x16_c2_bm_bist SRAMs holding eight lines.

![Placed layout, registers coloured by block](runs/layout.png)

The picture shows the placed layout at the frozen outline: the four SRAMs at the west end with the
window in the channel between them, the direction units in the middle and the select and output stage
towards the east pins.

## Status

The layout of the frozen RTL (commit af619c3) is signed off. `make signoff` on a clean checkout of
commit fd858b5 rebuilt it from the RTL to GDS, the sign-off command gave SIGNOFF PASS with every figure
equal to the record in runs/signoff.csv (written at commit 756af42), and the project's own checks
passed on the same layout (runs/rtl_freeze_signoff.rst). The figures below come from that run unless a
row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | 8.333 ns (120 MHz) | +1.052 ns slack | sign-off, fd858b5 |
| AXI clock, divided from the core clock | 16.666 ns (60 MHz) | met within the same slack | sign-off, fd858b5 |
| Hold at the fast corner, 50 ps uncertainty | slack >= 0 | +0.020 ns | sign-off, fd858b5 |
| Scan shift mode at 25 MHz | slack >= 0 | +17.384 ns setup, +0.020 ns hold | sign-off, fd858b5 |
| Pixel input delay (west), output delay (east) | 3.3 ns, 3.75 ns | met | sign-off, fd858b5 |
| AXI4-Lite and scan ports (south) | 8.3 ns in and out | met | sign-off, fd858b5 |
| Throughput | 450 frames/s at 512x512 | 450.7 frames/s | testbench workload run |
| Latency, every pixel the same | at most 14 core cycles | 8 cycles, constant | netlist simulation of the routed netlist |
| Outline about twice as wide as tall, 53% start | 2:1, 53% | 1805.28 x 899.64 um, 53.01% | flow-outline at RTL freeze |
| Static IR drop per rail | 3% | 0.08% (block share, ideal TopMetal1 pins) | sign-off, fd858b5 |
| Signal layers Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | as stated | met, no shape on TopMetal2 | sign-off routing, scripts/check_floorplan.tcl |
| Fanout of window, delay-line and direction flops after placement | at most 16 | 9 | scripts/check_fanout.tcl |
| Stage use from the window to the output register | no stage over 40% unused | 80 to 87% used | scripts/stage_report.tcl, routed |
| DRC, LVS | clean | 0 markers, LVS clean | sign-off, fd858b5 |
| Coverage | 90% lines and branches | 99.4%, 98.5% | sign-off, fd858b5 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | sign-off, fd858b5 |
| Cells | about 31,000 | 23,666 synthesized | RTL freeze synthesis |

## What is still open

- The kit's extra DRC rules are left out of the signed-off run, as a release of over 10,000 cells
  leaves them out. A separate drc run with them passed on the same layout (runs/rtl_freeze_signoff.rst).
  Metal density was not checked.
- Hold at the fast corner has 20 ps to spare, so a later change of the layout may need hold repair.
- The IR figure counts only the block's own drop from its TopMetal1 pins. The chip's grid adds its
  own share (doc/integration.rst).
- The sign-off rtl check proves all but 351 of 13,092 compare points; those rest on random cycles.
- Three mutants survive, within the bars; each is read in runs/rtl_freeze_signoff.rst.
- The testbench never raises scan_mode, so the reset bypass is covered only by the scan shift check,
  and scan capture mode is not simulated.
- The locked sign-off limits plan 62,000 cells, twice the 31,000 of the requirements, so the sign-off
  size bar is looser than the requirements' estimate. The count is compared with 31,000 in the
  specification.

## Use

    bash .ci/run        # CI: installs what it needs, then runs the test command
    make ci             # the test command: RTL lint, model test, bench, mutants and coverage,
                        # placement with its checks, equivalence, scan and reset checks, early sign-off
    make signoff        # clean build to GDS, the sign-off command and the project's own checks
    make views          # hand-off views in build/views: GDS, LEF, Liberty at both corners, netlist,
                        # SPEF and SDC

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
| flow/ | floorplan, grid, scan, clock tree, repair and routing settings and hooks |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs, run records, the layout picture and the recorded sign-off figures |
