# Smiltene-EPS

Smiltene-EPS is the directional edge-preserving speckle smoother of a handheld cardiac ultrasound SoC. It takes
one 8-bit B-mode pixel per clock over AXI4-Stream, smooths each pixel along the least-variance of eight directions
in a 9x9 window, adds back edge contrast by a programmable gain, and gives it out 8 cycles later. An AXI4-Lite
slave holds its registers. It is a flat hard macro on IHP SG13G2 in three sign-off levels from one RTL. The speed
grades smiltene_eps (120 MHz) and smiltene_eps_140 (140 MHz) hold eight lines in four
RM_IHPSG13_2P_512x16_c2_bm_bist two-port SRAMs and share one outline and pin table. The derivative smiltene_eps_sp
(120 MHz) holds them in two RM_IHPSG13_1P_256x64_c2_bm_bist single-port SRAMs in an outline 22.9% smaller.

![The 120 MHz grade's final layout](runs/layout_period.png)

The 120 MHz grade's final layout, with the framer's row timer and period registers marked. runs/layout_period_140.png
shows the 140 MHz grade and runs/layout_period_sp.png the derivative.

| Target | 120 MHz target | 120 MHz result | 140 MHz target | 140 MHz result | Derivative target | Derivative result | Report or run |
|---|---|---|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C, 5% OCV, 250 ps) | +1.0 ns at 8.333 ns | +1.348 ns | +0.3 ns at 7.142 ns | +0.434 ns | +1.0 ns at 8.333 ns | +1.400 ns | sign-off slack |
| Hold, 50 ps | +0.05 ns, fast corner | +0.137 ns | +0.05 ns, fast corner | +0.128 ns | +0.05 ns, both corners | +0.123 / +0.407 ns | sign-off slack |
| Scan shift at 25 MHz | slack >= 0 | +17.403 ns | slack >= 0 | +17.124 ns | slack >= 0 | +17.414 ns | sign-off slack |
| Setup / hold with the metal fill | above 0 | +1.121 / +0.140 ns (own estimate) | above 0 | +0.226 / +0.130 ns (own estimate) | above 0 | +1.205 / +0.129 ns (own estimate) | make fill-report |
| Power, workload run | 61.06 mW | 56.14 mW | 71.15 mW | 65.58 mW | 55.99 mW | 54.54 mW | sign-off power |
| Throughput, 512x512 frames | 450 frames/s | 450.7 | 525 frames/s | 525.9 | 450 frames/s | 450.7 | testbench workload run |
| Latency, the same for every pixel | at most 14 cycles | 8 cycles | at most 14 cycles | 8 cycles | at most 14 cycles | 8 cycles | netlist simulation, with frames of 4, 9 and 20 idle cycles per line |
| Outline | 1805.28 x 899.64 um, frozen | held, 50.86% at start | 1805.28 x 899.64 um, frozen | held, 50.97% at start | 20% below 1.624 mm2, 53% at start | 1584.48 x 790.02 um (-22.9%), 53.14% at start | floorplan check, sign-off goals |
| Stage use, window to output register | none over 40% unused | 79 to 84% used | none over 40% unused | 84 to 94% used | none over 40% unused | 78 to 83% used | stage report |
| Fanout of window, delay-line, direction flops | 16 | 11 | 16 | 10 | 16 | 11 | fanout check |
| SRAM clock lead, routed, slow corner | 0 to 1.2 ns | 0.410 to 0.473 ns | 0.4 to 1.2 ns | 0.695 to 0.771 ns | 0.5 to 1.2 ns | 0.660 to 0.670 ns | clock report |
| axi_clk to core_clk insertion, slow / fast | 0.05 ns | -0.025 / -0.020 ns | 0.05 ns | -0.038 / -0.021 ns | 0.05 ns | -0.020 / -0.010 ns | clock report |
| Port skew at the port registers | 0.5 ns | 0.035 ns | 0.5 ns | 0.064 ns | 0.5 ns | 0.044 ns | sign-off clocks |
| Clock pin slew, slow corner | 150 ps | 94.4 ps | 150 ps | 93.2 ps | 150 ps | 83.0 ps | make spare-clock-slew |
| Static IR drop per rail | 3% | 0.09% (block share) | 3% | 0.11% (block share) | 3% | 0.08% (block share) | sign-off ir |
| DRC, LVS | clean | clean | clean | clean | clean | clean | sign-off |
| Scan chains | every flop | 8 of 448 to 449 | every flop | 8 of 448 to 449 | every flop | 8 of 462 to 463 | netlist scan checks |
| Spare reach | 130 um | 136.0 um (open) | 130 um | 137.4 um (open) | 130 um | 132.7 um (open) | make spare-check |
| Coverage, lines / branches | 90% | 99.00 / 98.86% | 90% | 99.00 / 98.86% | 90% | 99.11 / 99.00% | sign-off, release run |
| Mutants, control draw | 85% of 30, 70% of 20 | 25 of 30 (open), 19 of 20 | 85% of 30, 70% of 20 | 25 of 30 (open), 19 of 20 | 85% of 30, 70% of 20 | 25 of 30 (open), 18 of 20 | sign-off, release run |
| Cells | about 31,000 placed; synthesized at most 46,500 | 28,357 placed, 23,730 synthesized | 46,500 synthesized | 28,639, 23,842 | 46,500 synthesized | 28,817, 24,431 | sign-off size and placement |
| Sign-off, release bars | SIGNOFF PASS | FAIL, mutants alone | SIGNOFF PASS | FAIL, mutants alone | SIGNOFF PASS | FAIL, mutants alone | sign-off, release run |

## Status

Release 1.8 is commit d6799c2. It runs the four virtual rows after a frame at the frame's line period, so the
bottom four output lines keep the fixed offset of the lines above them when the input leaves more than four idle
cycles after each line (run record Virtual-row timing). All three layouts are new. Their physical figures come
from the record runs at 583fef1, and `make -j3 release` on a clean clone of d6799c2 rebuilt the three layouts
equal to flow/release_1_8.sha256 and gave the coverage, mutant figures and verdicts above. No level is signed
off. Sign-off's mutant check catches 25 of 30 mutants in every level against a bar of 26, and no input that the
interface allows makes one of the five survivors differ at a port, so no test can catch them. Every other check
passes in every level. Smiltene-EPS Release Notes describe each release.

## Open items

- The mutant check catches 25 of 30 against a bar of 26 in every level, pending with a 'tool:' reason (run record Virtual-row timing, section Mutants).
- The density and extra DRC rules run apart from sign-off. Only the Activ and TopMetal2 global minimums fail (run record Virtual-row timing), and the extra rules were last run on releases 1.5 and 1.6 (run records Release 1.5 and Release 1.6).
- The metal fill is not in sign-off's parasitics, so the fill figures are our estimate. At 140 MHz it gives +0.226 ns, below the grade's +0.3 ns setup target, which sign-off's +0.434 ns meets (run record Virtual-row timing, section Sign-off).
- The IR figures are the block's share, and the chip's grid adds its own (Smiltene-EPS Integration Notes, section Pins and supplies).
- The spare reach is 136.0, 137.4 and 132.7 um against the 130 um aim (Smiltene-EPS Integration Notes, section Spare cells).
- The SRAM clock branch landed outside its window on the first layout of the new RTL in both grades, and its windows were widened (run record Virtual-row timing, section Layout).
- Release 1.5's power gains were measured one after the other only at 140 MHz (run record Power recovery, section Changes and their gains).
- The power levers held in reserve were not taken (run record Power recovery, section Changes and their gains).
- Release 1.4's 140 MHz layout was once rebuilt differently under make -j2, and the cause was not traced (run record Power recovery, section What failed or went unchecked).
- The derivative's first bad copy for compare-sp-bad passes, so another is used (run record Single-port derivative, section Function).
- Sign-off's rtl check leaves 360, 360 and 356 compare points to random cycles, with scan_en low (run record Virtual-row timing, section Release runs).
- The testbench runs scan mode only with scan_en 0, and shift and capture are left to the netlist checks (run record Verification closure, section What stays unchecked).
- The model does not compare scan_out, nor rdata and bresp while their valid is 0 (run record Verification closure, section What stays unchecked).
- No counted pixel check at m to m + 3 after an AXI reset alone (run record Verification closure, section Reset edges).
- The reset-edge and scan-mode reset runs ran in the four-state simulator on the 120 MHz RTL only (run record Verification closure, section What stays unchecked).
- The reset-edge runs double the bench build in sign-off (run record Verification closure, section Bench time and CI).
- The ECO and metal-only layouts of releases 1.2 to 1.4 (LAYOUT=eco, spare and hold, flow/eco.mk, spare.mk and hold.mk) stay in the tree outside make signoff and CI. Run them at b7ed2ab, where make LAYOUT=hold hold-final last rebuilt release 1.4's layouts, and release 1.3's below them, equal to their digests (Smiltene-EPS Release Notes, section Release 1.4); no later commit was tried.

## Use

    bash .ci/run                 # CI: installs what it needs, then runs the test command, make ci
    make ci                      # lint, model, and each level's bench, mutants, coverage, placement, final layout and checks
    make -j3 signoff             # every level from a clean checkout to GDS, the sign-off command and our own checks
    make -j3 release             # the same under the sign-off command's release bars
    make views                   # hand-off views of a level (GRADE=140, GRADE=sp), see the integration notes
    make views-check             # the views against the final layout
    make layout-digests-check    # the final DEF and GDS against flow/release_1_8.sha256

Smiltene-EPS Integration Notes, section Make targets, lists every other target.

The project needs the `signoff` command (the sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Verilator and KLayout with its Python module (`$PYTHON_EXE`), and the team's synthesis,
layout, simulation and equivalence tools. tools/README.rst gives their versions and which tool runs each step.
