# Smiltene-EPS

Smiltene-EPS is the directional edge-preserving speckle smoother of a handheld cardiac ultrasound SoC.
It sits between the scan converter and the display compositor, takes one 8-bit B-mode pixel per clock
over AXI4-Stream, and gives each pixel back smoothed along the direction of least variance, eight
directions over a 9x9 window, with a programmable edge gain. Its CONTROL register's BYPASS bit passes
whole frames through unchanged instead, with the same latency, which is fixed at 8 cycles, and its HOLD
register makes a preset of several settings apply from one frame. The block is a flat hard macro on IHP
SG13G2 with four RM_IHPSG13_2P_512x16_c2_bm_bist SRAMs holding eight lines, in two speed grades from the
same RTL: smiltene_eps at 120 MHz (28,905 placed standard cells) and smiltene_eps_140 at 140 MHz (28,999
placed). Both grades carry 85 clusters of spare cells in their base layers, and HOLD went in by metal
alone on 48 and 58 of them. Both grades have the same outline, pins and supply pins, so the chip can take
either abstract, and both abstracts are equal to release 1.3's.

![Release 1.4's layout of the 120 MHz grade around the change, with the used spares and their nets marked](runs/layout_hold.png)

The picture shows the 120 MHz grade's final layout from x 450 to 1350 um and y 0 to 450 um: the south
edge with the AXI pins, the SRAM channel's east end at the left and the framer above the pins. The used
spares and the nets that they joined are marked: the decode of offset 0x18 and the HOLD flop by the
pins, the gates of the copies' selects and the kept line length's decode beside the framer. The 140 MHz
grade's picture is runs/layout_hold_140.png; release 1.3's whole layouts are runs/layout_spare.png and
runs/layout_spare_140.png.

## Status

This is release 1.4, commit 4617742, and both grades are signed off. It puts the HOLD register into both
grades' release 1.3 layouts by a metal-only change on the spares: no cell is added, removed, resized or
moved, and only Metal1 to Metal4 and Via1 to Via3 change (run record HOLD register by metal alone).
`make -j2 release` on a clean checkout of 4617742 took release 1.3's commit out of the repository,
rebuilt its layouts by its own make and held them to their digests, made the change and built the views,
in 31 minutes 36 s. The sign-off command gave `SIGNOFF PASS smiltene_eps: 32 passed` and
`SIGNOFF PASS smiltene_eps_140: 32 passed` under the release bars, with the lock, the rebuilt views, the
frozen check against release 1.3's layouts and every figure within the record in runs/signoff.csv, and the
project's own checks passed on both layouts in the same run, the rebuilt DEF and GDS equal to the digests
in flow/release_1_4.sha256 (run record Release 1.4). The figures below come from the record run at
4a7f1cb, which built the same layouts, and the release run gave the same. Release 1.3 is commit 8af4d23,
release 1.2 eb3b817, release 1.1 12ce85c and release 1.0 bcc313b.

| Target | Specification, 120 MHz grade | Measured, 120 MHz | Specification, 140 MHz grade | Measured, 140 MHz | Source |
|---|---|---|---|---|---|
| Core clock, setup at 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | 8.333 ns | +1.155 ns slack | 7.142 ns | +0.437 ns slack | sign-off |
| AXI clock, divided from the core clock | 16.666 ns | met within the same slack | 14.284 ns | met within the same slack | sign-off |
| Hold at the fast corner, 50 ps uncertainty | at least +0.05 ns | +0.101 ns, func and shift | at least +0.05 ns | +0.131 ns, func and shift | sign-off |
| Scan shift mode at 25 MHz | slack >= 0 | +17.260 ns setup | slack >= 0 | +16.917 ns setup | sign-off |
| Metal-only change on release 1.3's layout: cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 (125 nets routed again) | the same | 0, 0, 0, 0 (163 nets) | sign-off frozen check |
| Held layers: base layers, placement, clock tree, pins, outline, Via4 to TopMetal1 | unchanged | unchanged | unchanged | unchanged | sign-off frozen check |
| Masks that change | Metal1 to Metal4, Via1 to Via3 | those seven | the same | those seven | make gds-compare |
| Setup and hold of paths that the change does not touch, within 20 ps of release 1.3's | +1.155 / +0.101 ns | +1.155 / +0.101 ns | +0.437 / +0.132 ns | +0.437 / +0.131 ns | sign-off, make path-report |
| Setup and hold through the used spares, slow and fast corners | slack >= 0, hold at least +0.05 ns | setup +1.518 / +3.532 ns, hold +0.446 / +0.139 ns (func and shift) | the same | setup +0.483 / +2.376 ns, hold +0.515 / +0.159 ns | make hold-report |
| Power, workload run, within 0.1 mW of release 1.3's | 71.83 mW | 71.84 mW (+0.006) | 83.69 mW | 83.71 mW (+0.021) | sign-off |
| HOLD sequence and latency on the routed netlist | 8 cycles, every frame as the interface gives | passed, 8 cycles | the same | passed, 8 cycles | make netlist-hold, netlist-latency |
| Used spares listed with what each does; unused spares as in release 1.3 | all | 48 used, 1,057 left | all | 58 used, 1,047 left | make spare-check, the spare lists |
| Pixel input delay (west), output delay (east) | 3.3 ns, 3.75 ns | met | the same, in ns | met | sign-off |
| AXI4-Lite and scan ports (south) | 8.3 ns in and out | met | the same, in ns | met | sign-off |
| SRAM clock lead over the capture flops, slow corner | at or before | 0.17 to 0.20 ns | at least 0.4 ns | 0.70 to 0.74 ns | scripts/clock_report.tcl |
| axi_clk against core_clk mean insertion | within 0.05 ns | -0.006 / +0.015 ns (slow / fast) | within 0.05 ns | -0.046 / -0.021 ns | scripts/clock_report.tcl |
| Throughput | 450 frames/s at 512x512 | 450.7 frames/s | 525 frames/s | 525.9 frames/s | testbench workload run |
| Latency, every pixel the same, smoothed or bypassed | at most 14 cycles | 8 cycles, constant | 8 cycles, as release 1.0 | 8 cycles, constant | netlist simulation of each routed netlist at its period |
| Outline about twice as wide as tall, 53% start | 2:1, 53% | 1805.28 x 899.64 um, unchanged | the same outline | the same | held by sign-off goals and the frozen check |
| Pins and abstract | as release 1.3 | LEF equal to release 1.3's | as release 1.3 | LEF equal to release 1.3's | scripts/check_views_compare.tcl, byte compare |
| Static IR drop per rail | 3% | 0.09% (block share) | 3% | 0.10% (block share) | sign-off |
| Signal layers Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | as stated | met | as stated | met | sign-off routing, scripts/check_floorplan.tcl |
| Fanout of window, delay-line and direction flops | at most 16 | 9 | at most 16 | 9 | scripts/check_fanout.tcl |
| Stage use from the window to the output register | no stage over 40% unused | 79 to 86% used | no stage over 40% unused | 87 to 93% used (the SRAM capture 94%) | scripts/stage_report.tcl |
| Scan shift and capture, reset | all chains | 8 chains of 512 to 515 with both used flops chained, 83 unused spare flops left out by name, 48 capture patterns, reset check passed | all chains | the same | netlist simulations (tests/netlist) |
| DRC, LVS | clean | 0 markers, LVS clean | clean | 0 markers, LVS clean | sign-off |
| Coverage | 90% lines and branches | 98.9%, 98.1% | the same | 98.9%, 98.1% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0%, no survivor on the new logic | the same | the same | sign-off |
| Cells | about 31,000 | 28,905 placed, 23,654 synthesized | | 28,999 placed, 23,807 synthesized | sign-off, synthesis |
| Hand-off views | GDS, LEF, netlist, Liberty at both corners, SPEF, SDC, spare list | built from the final layouts, checked against them | the same | the same | scripts/check_views.tcl, sign-off rebuilt |
| Final DEF and GDS digests for the next change | committed | flow/release_1_4.sha256, held by make signoff | the same | the same | make layout-digests-check |

## Layouts from the RTL

The flow from the RTL (`make LAYOUT=rtl`) signs off again in both grades, as a new base and not a release: the
released layouts stay the ECO chain above. Its SRAM clock pins get a branch of their own from the register tree
(flow/sram_clock.tcl; specification, section SRAM clock branch), in place of the search for a tree net with room
that stopped the flow since release 1.2's RTL (run record Flow from RTL). `make -j2 LAYOUT=rtl signoff` on a clean
checkout of 34cbd03 beside the locked files rebuilt synthesis, the layouts and their views in 26 min 21 s, gave
`SIGNOFF PASS smiltene_eps-rtl: 31 passed` and `SIGNOFF PASS smiltene_eps_140-rtl: 31 passed` (frozen not
applicable to a new base) with the record and the committed views/rtl, and every own check passed on both.

![The 120 MHz grade's layout from the RTL, with the SRAM clock branch marked](runs/layout_rtl.png)

| Figure | 120 MHz, from the RTL | 120 MHz, released | 140 MHz, from the RTL | 140 MHz, released |
|---|---|---|---|---|
| Setup, slow corner (target +1.0 / +0.3 ns) | +1.078 ns | +1.155 ns | +0.395 ns | +0.437 ns |
| Hold, fast corner, func and shift (at least +0.05 ns) | +0.117 ns | +0.101 ns | +0.125 ns | +0.131 ns |
| SRAM clock lead over the capture flops, slow corner | 0.262 to 0.337 ns | 0.17 to 0.20 ns | 0.648 to 0.718 ns | 0.70 to 0.74 ns |
| SRAM clock branch | from the core gate's net, a delay cell by each SRAM, the free clock's registers behind a buffer that follows the tap's load | | from the core gate's net, two root stages, the free clock's registers behind buffers that follow them | |
| axi_clk against core_clk mean insertion, slow / fast | -0.019 / +0.015 ns | -0.006 / +0.015 ns | -0.030 / -0.009 ns | -0.046 / -0.021 ns |
| Port skew on core_clk (bar 0.5 ns) | 0.046 ns | 0.027 ns | 0.036 ns | 0.452 ns |
| Power, workload run | 72.21 mW | 71.84 mW | 84.61 mW | 83.71 mW |
| Placed cells, utilization | 29,083, 54.4% | 28,905, 54.3% | 29,159, 54.5% | 28,999, 54.4% |
| Clock insertion, sign-off figure | 1.507 ns | 1.208 ns | 1.674 ns | 1.643 ns |
| Wire length | 1,264,449 um | 1,268,680 um | 1,277,167 um | 1,313,620 um |
| Spare cells: flops on leaves, farthest spare of any kind | 85 of 85, 136.0 um | 14 of 85, 381.5 um | 85 of 85, 134.6 um | 15 of 85, 360.5 um |

The figures of the layouts from the RTL come from the record run of 9993892 with the views of 9451a4f, which
the clean checkout above repeated. CI takes the 120 MHz grade's flow from the RTL through the clock tree and
holds the SRAM lead there to the window that the layout settings aim at, and axi_clk to core_clk within 0.05 ns
(make flow-cts-check), and sees the branch stop on a window that no level of the tree can meet (make
flow-sram-clock-bad). On a clean clone of a537bc9 with an empty HOME, CI passed 18 steps in 34 min 40 s,
the cts step taking 37 s, beside a sign-off run of the released layouts on the same machine.

## What is still open

- The change uses more spares than the plan's estimate of two flops, one multiplexer and 10 to 16 gates:
  46 gates in the 120 MHz grade and 56 in the 140 MHz grade. Offset 0x18 had to be decoded from the address
  nets with gates of two inputs (the slave had no decode of index 6), the copies' selects sit on a tree that
  also feeds the framer's state, so each group of selects needed a gate of its own, and the single-pixel line
  test needed a decode of the kept line length (run record HOLD register by metal alone).
- In the 140 MHz grade 12 of the 28 copies have their selects on three start-of-frame nets wired on Metal5,
  which a metal-only change of Metal1 to Metal4 cannot touch. Each takes a spare multiplexer at its register
  data input instead, and the framer's flop is the grade's only spare flop on free core_clk, 693 um from the
  framer, behind two spare buffers.
- The scratch route does not hold every unchanged net as special wiring, as planned: nets within 20 um of a
  changed net's cells that lie wholly on Metal1 to Metal4 stay movable, and the 13 and 16 that moved count as
  changed nets. With every net held, the router could not close the route at the AXI logic. Every other net
  is checked equal to release 1.3's DEF, and the frozen check and the GDS compare hold the rest.
- Spare reach after the change: the clusters by the AXI logic and the framer gave up most of their gates, so
  the nearest unused gate of a kind is up to 238.5 um (120 MHz) and 222.9 um (140 MHz) from a logic cell there,
  against 131 um in release 1.3, and 1,484 and 5,973 logic cells lie more than 130 um from an unused spare of
  some kind (331 and 5,182 in release 1.3, nearly all for the flop).
- The spare flops do not reach the 130 um aim, as in release 1.3: 71 and 70 of the 85 hang one level above the
  leaves, and logic cells lie up to 382 um (120 MHz) and 361 um (140 MHz) from the nearest spare flop.
- In the 140 MHz grade 28 of the spare flops are on axi_clk, for power (release 1.3); one of them now holds
  HOLD.
- The kit's density rules fail two global minimums on the block alone: Activ (30.65% and 30.67%, against 35%)
  and TopMetal2 at 0%, which belongs to the chip. A drc run of our own with the density rules on both release
  1.4 layouts failed these two and nothing else, with 2,644 and 4,645 fill shapes taken out on Metal1 to Metal4
  near the new wiring. Its deck of the kit's extra rules had not finished after 85 minutes when release 1.4 was
  recorded, so those rules are not known for it (run record Release 1.4). Neither deck is part of the
  signed-off runs.
- The metal fill is not in sign-off's parasitics. Timed on the views' SPEF files (make fill-report, an estimate
  of our own), the layouts keep +0.911 ns of setup and +0.117 ns of hold (120 MHz) and +0.254 ns and +0.132 ns
  (140 MHz), against release 1.3's +0.910 / +0.117 ns and +0.254 / +0.134 ns.
- Layouts from the RTL (run record Flow from RTL): the SRAM branch clocks every register later than the tree
  alone, 0.13 ns at 120 MHz (the tap's load on the core gate's net) and 0.2 ns at 140 MHz (two root stages), so
  the insertion is 1.51 and 1.67 ns against the released 1.21 and 1.64 ns. The axi_clk chain's figure at the
  clock tree stage and on the routed layout differ by up to 0.05 ns, and the routed layout is balanced again.
  The spare cells miss the 130 um aim by up to 6 um (18 and 13 cells by the SRAMs' pin edges). Which change of
  release 1.2's netlist swung the tree builder to inverters was not traced. The density and extra DRC rules were
  not run on these layouts.
- The sign-off rtl check proves all but about 350 of 13,110 compare points in each grade; those rest on random
  cycles. It compares with scan_en low only; the scan capture check simulates capture mode on each routed
  netlist, against the netlist's own next state.
- The sign-off mutant check lists three survivors within its bars, release 1.1's, none on the new logic.
- The testbench never raises scan_mode, so the reset bypass and capture are covered only by the netlist scan
  checks.
- The IR figure counts only the block's own drop from its TopMetal1 pins. The chip's grid adds its own share
  (doc/integration.rst).
- The locked sign-off limits plan 62,000 cells, twice the 31,000 of the requirements, so the sign-off size bar
  is looser than the requirements' estimate.

## Use

    bash .ci/run        # CI: installs what it needs, then runs the test command
    make ci             # the test command: RTL lint, model test, the grade files, and for both grades
                        # bench, mutants and coverage, placement from the RTL with its checks and the
                        # spare check, the clock tree from the RTL with its SRAM lead check (120 MHz),
                        # equivalence, scan checks, early sign-off, and the metal-only change
                        # with its frozen, equivalence and spare checks and the GDS layer compare; the bad
                        # copies of those checks once
    make signoff        # both grades: release 1.3's layouts rebuilt from their commit, the metal-only
                        # change, the views, the sign-off command and the project's own checks (make -j2
                        # signoff runs the grades side by side)
    make release        # the same under the sign-off command's release bars
    make views          # hand-off views in build/views: GDS, LEF, Liberty and SPEF at both corners,
                        # netlist, the SDC of both modes and the spare list
    make views-check    # the views against the final layout; views-check-bad shows each check failing
    make hold-report    # the worst setup and hold paths through the used spares, both corners and modes
    make gds-compare    # the final GDS against release 1.3's, layer by layer; gds-compare-bad fails
    make spare-check    # the spare cells of the final layout; spare-check-bad, scan-checks-bad,
                        # hold-start-check-bad and layout-digests-bad show the checks failing on bad copies
    make LAYOUT=rtl signoff     # the layouts from the RTL, both grades, with their own sign-off
                                # configurations (signoff/*_rtl.toml) and every own check
    make LAYOUT=rtl flow-cts-check       # the clock tree from the RTL and its SRAM clock lead;
                                         # flow-sram-clock-bad shows the branch stopping on a bad window
    make LAYOUT=rtl flow-tree-report     # the register tree level by level against each SRAM's window

Every target acts on the 120 MHz grade unless `GRADE=140` is given (`make GRADE=140 views`, into
build/140). `make signoff-120` and `make signoff-140` sign off one grade. The released layouts of
release 1.4 are release 1.3's with the HOLD register put in by metal alone (`LAYOUT=hold`, the default;
flow/hold.mk): make takes release 1.3's commit into build/start13/src and rebuilds its layouts there by
its own make, which rebuilds release 1.2's and 1.1's in turn, checked against flow/release_1_3.sha256.
`LAYOUT=spare` builds release 1.3's spare stage, `LAYOUT=eco` release 1.2's functional ECO, and
`LAYOUT=rtl` runs the flow from the RTL, with the spare grid, into build/flow.

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD and KLayout (with its Python module in
`/opt/eda/bin/python3` or `$PYTHON_EXE`), and the team's synthesis, layout, simulation and equivalence
tools, whose versions and steps are in tools/README.rst.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench, 22 runs in the twelve groups that sign-off runs |
| model/, tests/ | reference model, its generated cases in tests/cases, netlist benches in tests/netlist |
| constraints/ | functional, scan shift and flow constraints; the 140 MHz grade's are written by scripts/grade_files.py |
| designs/ | the 140 MHz grade's design description, written by scripts/grade_files.py |
| flow/ | floorplan, pin table, grid, scan, clock tree, repair, routing, ECO and fill settings and hooks, per grade, the functional ECO of release 1.2 with release 1.1's digests, the spare stage with release 1.2's digests, and the metal-only change with release 1.3's digests and release 1.4's |
| scripts/ | the project's own checks and reports, and the views |
| views/ | committed hand-off views of both grades: LEF, Liberty at both corners, SDC of both modes, spare list |
| signoff/ | sign-off configurations of both grades, their shared settings and the locked limits |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs, run records, the layout picture and the recorded sign-off figures |
