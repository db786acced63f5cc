# Smiltene-EPS

Smiltene-EPS is the directional edge-preserving speckle smoother of a handheld cardiac ultrasound SoC. It takes
one 8-bit B-mode pixel per clock over AXI4-Stream, smooths each pixel along the least-variance of eight directions
in a 9x9 window, adds back edge contrast by a programmable gain, and gives it out 8 cycles later. An AXI4-Lite
slave holds its registers. It is a flat hard macro on IHP SG13G2 in three sign-off levels from one RTL. The speed
grades smiltene_eps (120 MHz) and smiltene_eps_140 (140 MHz) hold eight lines in four
RM_IHPSG13_2P_512x16_c2_bm_bist two-port SRAMs and share one outline and pin table. The derivative smiltene_eps_sp
(120 MHz) holds them in two RM_IHPSG13_1P_256x64_c2_bm_bist single-port SRAMs in an outline 22.9% smaller.

![The 120 MHz grade's final layout](runs/layout_power.png)

The 120 MHz grade's final layout. runs/layout_power_140.png shows the 140 MHz grade and runs/layout_sp.png the
derivative.

| Target | 120 MHz target | 120 MHz result | 140 MHz target | 140 MHz result | Derivative target | Derivative result | Report or run |
|---|---|---|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C, 5% OCV, 250 ps) | +1.0 ns at 8.333 ns | +1.156 ns | +0.3 ns at 7.142 ns | +0.334 ns | +1.0 ns at 8.333 ns | +1.408 ns | sign-off slack |
| Hold, 50 ps | +0.05 ns, fast corner | +0.110 ns | +0.05 ns, fast corner | +0.137 ns | +0.05 ns, both corners | +0.126 / +0.410 ns | sign-off slack |
| Scan shift at 25 MHz | slack >= 0 | +17.259 ns | slack >= 0 | +17.366 ns | slack >= 0 | +17.420 ns | sign-off slack |
| Setup / hold with the metal fill | above 0 | +0.892 / +0.114 ns (own estimate) | above 0 | +0.287 / +0.138 ns (own estimate) | above 0 | +1.240 / +0.132 ns (own estimate) | make fill-report |
| Power, workload run | 61.06 mW | 55.99 mW | 71.15 mW | 65.52 mW | 55.99 mW | 54.16 mW | sign-off power |
| Throughput, 512x512 frames | 450 frames/s | 450.7 | 525 frames/s | 525.9 | 450 frames/s | 450.7 | testbench workload run |
| Latency, the same for every pixel | at most 14 cycles | 8 cycles | at most 14 cycles | 8 cycles | at most 14 cycles | 8 cycles | netlist simulation |
| Outline | 1805.28 x 899.64 um, frozen | held, 50.59% at start | 1805.28 x 899.64 um, frozen | held | 20% below 1.624 mm2, 53% at start | 1584.48 x 790.02 um (-22.9%), 53.01% | floorplan check, sign-off goals |
| Stage use, window to output register | none over 40% unused | 79 to 86% used | none over 40% unused | 85 to 93% used | none over 40% unused | 78 to 83% used | stage report |
| Fanout of window, delay-line, direction flops | 16 | 11 | 16 | 10 | 16 | 10 | fanout check |
| SRAM clock lead, routed, slow corner | 0 to 1.2 ns | 0.252 to 0.340 ns | 0.4 to 1.2 ns | 0.581 to 0.646 ns | 0.5 to 1.2 ns | 0.717 to 0.719 ns | clock report |
| axi_clk to core_clk insertion, slow / fast | 0.05 ns | -0.041 / +0.005 ns | 0.05 ns | +0.001 / +0.016 ns | 0.05 ns | -0.025 / -0.019 ns | clock report |
| Port skew at the port registers | 0.5 ns | 0.043 ns | 0.5 ns | 0.039 ns | 0.5 ns | 0.039 ns | sign-off clocks |
| Clock pin slew, slow corner | 150 ps | 92.6 ps | 150 ps | 95.3 ps | 150 ps | 90.8 ps | make spare-clock-slew |
| Static IR drop per rail | 3% | 0.08% (block share) | 3% | 0.09% (block share) | 3% | 0.08% (block share) | sign-off ir |
| DRC, LVS | clean | clean | clean | clean | clean | clean | sign-off |
| Scan chains | every flop | 8 of 444 to 445 | every flop | 8 of 444 to 445 | every flop | 8 of 458 to 459 | netlist scan checks |
| Spare reach | 130 um | 134.6 um (open) | 130 um | 134.1 um (open) | 130 um | 128.9 um | make spare-check |
| Coverage, lines / branches | 90% | 98.95 / 98.80% | 90% | 98.95 / 98.80% | 90% | 99.08 / 98.94% | sign-off, release run |
| Mutants, control draw | 85% of 30, 70% of 20 | 25 of 30 (open), 19 of 20 | 85% of 30, 70% of 20 | 25 of 30 (open), 19 of 20 | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | sign-off, release run |
| Placed cells | about 31,000 | 28,122 | | 28,583 | | 28,680 | sign-off |
| Sign-off, release bars | SIGNOFF PASS | FAIL, mutants alone | SIGNOFF PASS | FAIL, mutants alone | SIGNOFF PASS | PASS | sign-off, release run |

## Status

Release 1.7 is commit 702b4fb. Its physical figures come from the record runs of its layouts, at 027802a for the
grades and fa12136 for the derivative. `make -j3 release` at 702b4fb rebuilt all three layouts equal to
flow/release_1_6.sha256, passed its record check without a figure moving, and gave the coverage, mutant figures
and verdicts above (run record Verification closure). The same run at 3e289d7, whose design files are the same,
gave the same verdicts and the figures that the integration notes read (run record Hand-off documentation).
smiltene_eps_sp is signed off. The 120 MHz and 140 MHz grades are not signed off, because sign-off's mutant check
catches 25 of their 30 mutants against a bar of 26, and no input that the interface allows makes one of the five
survivors differ at a port, so no test can catch them. Every other check passes in every level. Smiltene-EPS
Release Notes describe each release.

## Open items

- The grades' mutant check catches 25 of 30 against a bar of 26, pending with a 'tool:' reason (run record Verification closure, section Survivors).
- The density and extra DRC rules run apart from sign-off, and only the Activ and TopMetal2 global minimums fail (run records Release 1.5 and Release 1.6).
- The metal fill is not in sign-off's parasitics, so the fill figures are our estimate (Smiltene-EPS Integration Notes, section Open items for the chip).
- The IR figures are the block's share, and the chip's grid adds its own (Smiltene-EPS Integration Notes, section Pins and supplies).
- The grades' spare reach is 134.6 and 134.1 um against the 130 um aim (run record Hand-off documentation, section Spare reach).
- The 140 MHz setup is +0.334 ns, and +0.287 ns with the fill estimate, both above +0.3 ns (run record Power recovery, section Timing, clocks and floorplan).
- Release 1.5's power gains were measured one after the other only at 140 MHz, and the SRAM clock branch lands close to its lead window on some netlists (run records Power recovery, section Changes and their gains, and Single-port derivative, section Layout).
- The power levers held in reserve were not taken, and the grades' clock insertion stays at 1.33 and 1.49 ns (run record Power recovery, section Changes and their gains).
- Release 1.4's 140 MHz layout was once rebuilt differently under make -j2, and the cause was not traced (run record Power recovery, section What failed or went unchecked).
- The derivative's first bad copy for compare-sp-bad passes, so another is used (run record Single-port derivative, section Function).
- Sign-off's rtl check leaves 475 to 481 compare points to random cycles, with scan_en low (run record Hand-off documentation, section Equivalence).
- The testbench runs scan mode only with scan_en 0, and shift and capture are left to the netlist checks (run record Verification closure, section What stays unchecked).
- The model does not compare scan_out, nor rdata and bresp while their valid is 0 (run record Verification closure, section What stays unchecked).
- No counted pixel check at m to m + 3 after an AXI reset alone (run record Verification closure, section Reset edges).
- The reset-edge and scan-mode reset runs ran in the four-state simulator on the 120 MHz RTL only (run record Verification closure, section What stays unchecked).
- The reset-edge runs double the bench build in sign-off, 74 s against 40 s (run record Verification closure, section Bench time and CI).

## Use

    bash .ci/run                 # CI: installs what it needs, then runs the test command, make ci
    make ci                      # lint, model, and each level's bench, mutants, coverage, placement, final layout and checks
    make -j3 signoff             # every level from a clean checkout to GDS, the sign-off command and our own checks
    make -j3 release             # the same under the sign-off command's release bars
    make views                   # hand-off views of a level (GRADE=140, GRADE=sp), see the integration notes
    make views-check             # the views against the final layout
    make layout-digests-check    # the final DEF and GDS against flow/release_1_6.sha256

Smiltene-EPS Integration Notes, section Make targets, lists every other target.

The project needs the `signoff` command (the sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Verilator and KLayout with its Python module (`$PYTHON_EXE`), and the team's synthesis,
layout, simulation and equivalence tools. tools/README.rst gives their versions and which tool runs each step.
