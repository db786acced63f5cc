# Smiltene-EPS

Smiltene-EPS is the directional edge-preserving speckle smoother of a handheld cardiac ultrasound SoC.
It sits between the scan converter and the display compositor, takes one 8-bit B-mode pixel per clock
over AXI4-Stream, and gives each pixel back smoothed along the direction of least variance, eight
directions over a 9x9 window, with a programmable edge gain. Its CONTROL register's BYPASS bit passes
whole frames through unchanged instead, with the same latency, which is fixed at 8 cycles, and its HOLD
register makes a preset of several settings apply from one frame. The block is a flat hard macro on IHP
SG13G2 in three sign-off levels from one RTL. Two speed grades hold eight lines in four
RM_IHPSG13_2P_512x16_c2_bm_bist SRAMs: smiltene_eps at 120 MHz (28,122 placed standard cells) and
smiltene_eps_140 at 140 MHz (28,583 placed), with one outline, pins and supply pins. Each line stays in one byte
of one SRAM, so a pixel writes one byte instead of all four SRAMs, and the delay line carries sums of opposite
window pixels instead of the pixels. The single-port derivative smiltene_eps_sp holds the same lines in two
RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs, reading a pair of columns at a time and writing in the cycles between,
in an outline 22.9% smaller (28,680 placed cells, 120 MHz). Every level has spare cells in its base layers.

![The single-port derivative's layout, with the line buffer's capture, holding and write registers and their nets marked](runs/layout_sp.png)

The picture shows the whole layout of the single-port derivative: its two SRAMs at the west end, the north one
and the mirrored south one with their pins facing the channel between them, the window and direction units in
the channel and east of it, and the output stage and AXI logic at the east and south edges. The line buffer's
capture flops, holding register and write registers are marked along the SRAMs' pin edges. The 120 MHz grade's
picture is runs/layout_power.png and the 140 MHz grade's runs/layout_power_140.png.

## Status

This is release 1.7, declared at commit 702b4fb. It changes the testbench alone (run record Verification
closure): a run of resets in scan mode, with the synchronizers bypassed (Smiltene-EPS Interface, section Resets
in scan mode), runs that place each kind of transfer at every reset edge in function mode in mid-traffic, a check
that every reset port changes at a falling edge of core_clk, and an answer to each mutant survivor of the three
levels. The RTL, the netlists, the layouts, the views and flow/release_1_6.sha256 are release 1.6's, so the chip
takes nothing new. This release's testbench is the one to lock again before the next change that pushes speed,
power or area. The levels are release 1.5's two grades, smiltene_eps at 120 MHz and smiltene_eps_140 at
140 MHz, and the single-port derivative smiltene_eps_sp of release 1.6 (Smiltene-EPS Specification, section
Single-port derivative).

`make -j3 release` on a clean checkout of 702b4fb beside the locked files, the three levels side by side in
21 min 54 s, gave SIGNOFF PASS for smiltene_eps_sp (31 checks passed), whose mutant check now catches 26 of 30,
and SIGNOFF FAIL for both grades on the mutant check alone (25 of 30, bar 26), with every other check and every
own check passing and all three final DEFs and GDS files equal to flow/release_1_6.sha256. The grades' five
survivors each have a reason at the RTL lines why no input that the interface allows moves a port, and a search
of about 66 million cycles each found none that does, so no test could be added for them. signoff/pending keeps
their mutant rows with a 'tool:' reason that gives each survivor's verdict and reason. The figures below are
release 1.6's, from the record runs (the grades' at 027802a and the derivative's at fa12136), since the layouts
are the same; the record check of the release run passed without a figure moving. CI (`bash .ci/run`, which calls
`make ci`, the three levels' steps side by side) passed 29 of 29 steps on a clean clone of 702b4fb with an
empty HOME, in 10 min 45 s, and at f2be5c0 on a newly started machine, where every step took about twice as
long, in 22 min 51 s; with the side-by-side simulations moved to a fourth group beside the levels', it passed
29 of 29 at c6f45a0 on that machine in 17 min 16 s. There the grades' mutant check, run again alone with the same command version, gave the
same 25 of 30 and the same survivors (run record Verification closure).

| Target | Specification, 120 MHz grade | Measured, 120 MHz | Specification, 140 MHz grade | Measured, 140 MHz | Specification, smiltene_eps_sp | Measured, smiltene_eps_sp | Source |
|---|---|---|---|---|---|---|---|
| Power, workload run | 61.06 mW, 85% of release 1.4's 71.84 mW | 55.99 mW (-22.1%) | 71.15 mW, 85% of release 1.4's 83.71 mW | 65.52 mW (-21.7%) | 55.99 mW, release 1.5's 120 MHz figure | 54.16 mW (-3.3%) | sign-off |
| Die area | 1805.28 x 899.64 um frozen at RTL freeze | 1.6241 mm2 | the same | the same | 53.0% starting utilization, aspect 1.9 to 2.1, at least 20% below 1.624 mm2 | 1584.48 x 790.02 um, 1.2518 mm2 (-22.9%), 53.01% at freeze | scripts/check_floorplan.tcl, sign-off goals |
| Core clock, setup at 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | at least +1.0 ns at 8.333 ns | +1.156 ns | at least +0.3 ns at 7.142 ns | +0.334 ns | at least +1.0 ns at 8.333 ns | +1.408 ns | sign-off |
| Hold, 50 ps uncertainty | at least +0.05 ns at the fast corner | +0.110 ns, func and shift | the same | +0.137 ns, func and shift | at least +0.05 ns at both corners | +0.126 ns fast, +0.410 ns slow, func and shift | sign-off |
| Setup and hold with the metal fill (own estimate) | above 0 | +0.892 / +0.114 ns | above 0 | +0.287 / +0.138 ns | above 0 | +1.240 / +0.132 ns | make fill-report |
| Scan shift mode at 25 MHz | slack >= 0 | +17.259 ns setup | slack >= 0 | +17.366 ns setup | slack >= 0 | +17.420 ns setup | sign-off |
| Function at the ports against the earlier RTL | every port, every cycle | equal to release 1.4's in 26 runs, two simulators | the same | the same | every port, every cycle, against release 1.5's | equal in 33 runs in each of two simulators | make compare, make compare-sp |
| Latency, every pixel the same, smoothed or bypassed | 8 cycles | 8 cycles, constant | 8 cycles | 8 cycles, constant | 8 cycles | 8 cycles, constant | netlist simulation of each routed netlist at its period |
| Stage use from the window to the output register | no stage over 40% unused | 79 to 86% used | no stage over 40% unused | 85 to 93% used (the SRAM capture 95%) | no stage over 40% unused | 78 to 83% used (the SRAM capture 73%) | scripts/stage_report.tcl |
| Fanout of window, delay-line and direction flops | at most 16 | 8 | at most 16 | 8 | at most 16 | 10 | scripts/check_fanout.tcl |
| SRAM clock lead over the capture flops, slow corner, the clock tree stage's window on the placement's estimate | 0.15 to 0.3 ns | met (flow/sram_clock.tcl) | 0.5 to 1.2 ns | met | 0.6 to 1.2 ns | 0.682 and 0.686 ns | the clock tree stage |
| SRAM clock lead over the capture flops, slow corner, routed | 0 to 1.2 ns | 0.252 to 0.340 ns | 0.4 to 1.2 ns | 0.581 to 0.646 ns | 0.5 to 1.2 ns | 0.717 to 0.719 ns | scripts/clock_report.tcl |
| axi_clk against core_clk mean insertion, slow / fast | within 0.05 ns | -0.041 / +0.005 ns | within 0.05 ns | +0.001 / +0.016 ns | within 0.05 ns | -0.025 / -0.019 ns | scripts/clock_report.tcl |
| Clock insertion, skew and port skew (sign-off figures) | port skew at most 0.5 ns | 1.332, 0.094 and 0.043 ns | the same | 1.490, 0.096 and 0.039 ns | the same | 1.495, 0.175 and 0.039 ns | sign-off |
| Clock pin slew, every corner | at most 150 ps | 95.3 ps (slow) | the same | 92.6 ps (slow) | the same | 90.8 ps (slow) | make spare-clock-slew |
| Abstract | outline, pins, layers, obstructions and supply pins of release 1.4 | equal; 893 antenna statements on 113 pins listed | the same | equal; 954 on 112 pins listed | its own, checked against its layout | 142 pins on their edges, 21 VDD and 21 VSS straps | make views-compare, make views-check |
| Static IR drop per rail | 3% | 0.08% (block share) | 3% | 0.09% (block share) | 3% | 0.08% (block share) | sign-off |
| DRC, LVS, router | clean | 0 markers, LVS clean, 0 router violations | clean | the same | clean | the same | sign-off |
| Scan shift and capture, reset | all chains | 8 chains of 444 to 445 flops, 48 capture patterns, reset check passed | all chains | the same | all chains | 8 chains of 458 to 459 flops, 48 capture patterns, reset check passed | netlist simulations (tests/netlist) |
| Spare cells | 85 clusters, flops on leaves, within 130 um | 85 of 85 flops on leaves, all kinds within 134.6 um | the same | within 134.1 um | 70 clusters at the same density, within 130 um | 70 of 70 flops on leaves, all kinds within 128.9 um | make spare-check |
| Coverage | 90% lines and branches | 98.95% lines, 98.80% branches | the same | the same | the same | 99.08% lines, 98.94% branches | sign-off (release run of 702b4fb) |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), control 95%; open, see above | the same | the same | the same | 86.7% (26 of 30), control 90%; passed | sign-off (release run of 702b4fb), make mutant-survivors |
| Reset edges and scan-mode resets (testbench) | every transfer at every edge that can show it | 2,972 counted edge checks and 107 scan-mode checks passed, on the RTL and both netlists | the same | the same | the same | the same | testbench, make edges-bad, make scan-reset-bad |
| Sign-off under the release bars | SIGNOFF PASS | FAIL on the mutant check alone | the same | the same | SIGNOFF PASS | PASS, 31 checks | sign-off (release run of 702b4fb) |
| Cells | about 31,000 | 28,122 placed, 23,490 synthesized | | 28,583 placed, 23,677 synthesized | | 28,680 placed, 24,200 synthesized | sign-off, synthesis |
| Throughput | 450 frames/s at 512x512 | 450.7 frames/s | 525 frames/s | 525.9 frames/s | 450 frames/s | 450.7 frames/s | testbench workload run |
| Hand-off views | GDS, LEF, netlist, Liberty at both corners, SPEF, SDC, spare list | views/rtl, checked against the layout | the same | the same | the same | views/sp, checked against the layout | scripts/check_views.tcl, sign-off rebuilt |
| Final DEF and GDS digests | release 1.6's | equal to flow/release_1_5.sha256 and flow/release_1_6.sha256 | the same | the same | release 1.6's | equal to flow/release_1_6.sha256 | make layout-digests-check |

## What is still open

- The grades' mutant check, as above: 25 of 30 against a bar of 26, which fails under the release bars and stays
  open in signoff/pending without them. Survivors 1
  (the row count saturating at 9 instead of 8), 4 (bit 2 of the new pixel at window row 7's select, used only in
  frame line 0, where no output is formed), 14 (the core gate's enable held high), 17 (one more flush read,
  which only border slots see) and 30 (a row source in a flush with a row count of zero, which a FRAME_LINES of
  at most 1,024 never gives) have their reasons at the RTL lines in the run record Verification closure. Three
  attempts in earlier releases (patience 4 and 16, our white-box checks, the side-by-side simulation of each
  survivor) and this release's search of about 66 million cycles each under the interface's rules found no port
  that moves. The derivative's 2, 14, 17 and 18 are the same lines and have the same reasons, and its check
  passes at 26. The RTL was not changed to remove a survivor.
- The bad copy that the derivative's side-by-side simulation was first to fail on, with the capture flops
  loading the holding register in border cycles, passes all 33 Verilator runs: the window repeats its own east
  column in a border slot and ignores the line buffer there. make compare-sp-bad drops an odd line's half-pair
  write instead, which fails in 29 of 33 runs of each simulator (run record Single-port derivative).
- The density rules and the kit's extra DRC rules are not part of the sign-off runs. Run apart on the
  derivative's final GDS (52 min), the extra rules found no error and only the same two global minimums failed
  as in the grades (run record Release 1.6).
- CI no longer builds release 1.4's layouts. `make LAYOUT=hold` still builds them from release 1.3's commit: on a
  fresh clone of b7ed2ab, hold-final of each grade, one after the other, gave DEFs and GDS files equal to
  flow/release_1_4.sha256 (4 min 29 s and 4 min 13 s). In a `make -j2 signoff` of both grades at 98ee515, run
  beside other jobs, the 140 MHz grade's came out different, twice from the same start database, though that
  start's DEF matched release 1.3's digests. Release 1.6's finding that the layout flow's own make is not safe
  under an outer -j does not explain it: the Makefile at 98ee515 already ran each grade's stages under -j1. The
  cause was not traced (run record Power recovery).
- Release 1.5's two RTL changes were measured one after the other only at 140 MHz (line buffer -11.90 mW, then
  delay line -7.20 mW); three of the four layouts of one change alone stopped in the clock tree stage on the
  SRAM clock branch's lead window, by 1 to 23 ps, so the 120 MHz gains are read per unit. The branch lands close
  to its window's edges on some netlists: the derivative's first window of 0.7 ns stopped the same way (best
  0.681 ns) after its spare grid changed, and its window starts at 0.6 ns.
- The levers that the plan held in reserve (the clock tree's buffer sizes by level, the SRAM branch's load on
  the core gate's net, cells sized up beyond need) were not taken, since both goals were met with about 5 mW to
  spare; the SRAM branch still clocks every register later than the tree alone would, and the insertion is
  1.33 and 1.49 ns.
- The 140 MHz grade's setup is +0.334 ns against the base's +0.395 ns, above its +0.3 ns target; its worst path
  is the SRAM read, and with the fill estimate the worst is +0.287 ns, in the window's sums.
- Spare reach misses the 130 um aim by up to 4.6 um in the grades (15 and 9 cells by the SRAMs' pin edges); the
  derivative's four rows of clusters in its channel keep every cell within 128.9 um.
- The density rules and the kit's extra DRC rules are not part of the sign-off runs. Run apart on both grades'
  final GDS (2 h 21 min and 2 h 27 min), the extra rules found no error and only the two global minimums
  failed, the Activ minimum of 35% and the TopMetal2 minimum of 25%, which belong to the chip's fill (run
  record Release 1.5). The grades' layouts are unchanged since.
- The metal fill is not in sign-off's parasitics; make fill-report is our own estimate.
- The sign-off rtl check proves all but about 355 of its compare points in each level; those rest on random
  cycles. It compares with scan_en low only; the scan capture check simulates capture mode on each routed
  netlist.
- The testbench tests scan mode with scan_en at 0 (resets with the synchronizers bypassed); shift and capture
  are covered only by the netlist scan checks.
- The testbench's model does not compare scan_out, nor rdata and bresp while their valid is 0, which the
  interface leaves undefined; a mutant that changed only those would pass it.
- After an AXI reset alone, no pixel at m to m + 3 is a counted test of its edge, since a start of frame there
  copies the reset values whatever the design does (run record Verification closure, section Reset edges).
- The reset-edge runs doubled the testbench's build in sign-off's bench check (74 s against 40 s), which every
  build of the bench in sign-off pays; their run adds about 1.6 s to the twelve runs' 4.7 s.
- The IR figure counts only the block's own drop from its TopMetal1 pins. The chip's grid adds its own share
  (doc/integration.rst).
- The locked sign-off limits plan 62,000 cells, twice the 31,000 of the requirements, so the sign-off size bar
  is looser than the requirements' estimate.

## Earlier releases

Release 1.6 is commit 027802a (the single-port derivative; not signed off on the mutant check alone in every
level), release 1.5 is bc26972 (the power recovery, a new base of both grades from the RTL; not signed off on the
mutant check alone), release 1.4 is 4617742 (the HOLD register by a metal-only change on release 1.3's spares),
release 1.3 is 8af4d23, release 1.2 eb3b817, release 1.1 12ce85c and release 1.0 bcc313b; each was signed off under
the release bars on its own commit up to release 1.4, and its run record in runs/ gives its figures. `make LAYOUT=hold signoff`
builds release 1.4's layouts from release 1.3's commit, but its sign-off compares them with the current RTL,
which they no longer implement.

## Use

    bash .ci/run        # CI: installs what it needs, then runs the test command
    make ci             # the test command: RTL lint, model test and the grade files, then four groups
                        # side by side: the side-by-side simulations against release 1.4's RTL (120 MHz)
                        # and release 1.5's (derivative) with their bad copies, and for each of the three
                        # levels bench, mutants and coverage,
                        # placement from the RTL with its checks and the spare check, the floorplan check on
                        # a wider outline, the clock tree with its SRAM lead check (120 MHz), the final
                        # layout with the floorplan, fanout, spare and netlist checks, equivalence, scan
                        # checks and early sign-off, and the scan-mode reset run on a copy without the
                        # reset bypass
    make signoff        # every level: synthesis, the flow from the RTL, the views, the sign-off command
                        # and the project's own checks (make -j3 signoff runs the levels side by side)
    make release        # the same under the sign-off command's release bars
    make compare        # release 1.4's RTL and the current RTL side by side; compare-bad fails on a
                        # copy with one slot mapped wrong
    make compare-sp     # release 1.5's RTL and the derivative's side by side, with directed cases;
                        # compare-sp-bad fails on a copy without the half-pair write
    make mutant-survivors   # the sign-off mutant check's survivors: ports and white-box checks
    make scan-reset-bad     # the scan-mode reset run failing on a copy without the reset bypass
    make edges-bad          # the reset-edge runs missing named checks on three bad copies
    make bench-sim          # every testbench run alone in the four-state simulator
    make power-breakdown    # power by group and by unit of every level's sign-off run
    make views          # hand-off views in build/views_rtl: GDS, LEF, Liberty and SPEF at both corners,
                        # netlist, the SDC of both modes and the spare list (committed in views/rtl)
    make views-check    # the views against the final layout; views-check-bad shows each check failing
    make spare-check    # the spare cells of the final layout; spare-check-bad and scan-checks-bad show
                        # the checks failing on bad copies
    make layout-digests-check    # the final DEF and GDS against flow/release_1_6.sha256 (with
                                 # RELEASE_DIGESTS=flow/release_1_5.sha256, a grade's against release
                                 # 1.5's); layout-digests-bad fails on a changed GDS
    make floorplan-check-bad     # the floorplan check failing on a wider outline
    make flow-cts-check          # the clock tree from the RTL and its SRAM clock lead;
                                 # flow-sram-clock-bad shows the branch stopping on a bad window
    make flow-tree-report        # the register tree level by level against each SRAM's window
    make fill-report             # setup and hold on the views' SPEF with the metal fill, our estimate
    make LAYOUT=hold signoff     # release 1.4's layouts, rebuilt from release 1.3's commit

Every target acts on the 120 MHz grade unless `GRADE=140` or `GRADE=sp` is given (`make GRADE=140 views`,
into build/140, and `make GRADE=sp views`, into build/sp, whose views are committed in views/sp). `make
signoff-120`, `make signoff-140` and `make signoff-sp` sign off one level; the derivative has only the layout
from the RTL. `LAYOUT=rtl`, the default, runs
the flow from the RTL, with the spare grid, into build/flow. The released layouts of release 1.4 are release
1.3's with the HOLD register put in by metal alone (`LAYOUT=hold`, flow/hold.mk, with make hold-report and
gds-compare): make takes release 1.3's commit into build/start13/src and rebuilds its layouts there by its own
make, which rebuilds release 1.2's and 1.1's in turn, checked against flow/release_1_3.sha256. `LAYOUT=spare`
builds release 1.3's spare stage and `LAYOUT=eco` release 1.2's functional ECO.

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD and KLayout (with its Python module in
`/opt/eda/bin/python3` or `$PYTHON_EXE`), and the team's synthesis, layout, simulation and equivalence
tools, whose versions and steps are in tools/README.rst.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench, 26 runs in the twelve groups that sign-off runs |
| model/, tests/ | reference model, its generated cases in tests/cases, netlist benches in tests/netlist, the side-by-side simulations against release 1.4's RTL and of the derivative against release 1.5's, with the derivative's directed cases, in tests/compare, the mutant survivors' check in tests/mutants, and the bad copies of the scan-mode and reset-edge runs in tests/scan_reset and tests/edges |
| constraints/ | functional, scan shift and flow constraints; the 140 MHz grade's are written by scripts/grade_files.py |
| designs/ | the 140 MHz grade's design description, written by scripts/grade_files.py, and the single-port derivative's, which defines EPS_SINGLE_PORT |
| flow/ | floorplan, pin table, grid, scan, clock tree, repair, routing, ECO and fill settings and hooks, per level (the derivative's in config_sp.mk, floorplan_sp.tcl and pdn_sp.tcl), the functional ECO of release 1.2 with release 1.1's digests, the spare stage with release 1.2's digests, the metal-only change with release 1.3's digests and release 1.4's, and release 1.5's and 1.6's digests |
| scripts/ | the project's own checks and reports, and the views |
| views/ | committed hand-off views (LEF, Liberty at both corners, SDC of both modes, spare list): the grades' of release 1.5 in views/rtl, the derivative's in views/sp, release 1.4's at the top |
| signoff/ | sign-off configurations of every level (the grades' layouts from the RTL: *_rtl.toml; the derivative: smiltene_eps_sp.toml), the settings that all levels share (block.toml) and that the grades share (grades.toml), the locked limits and the pending list |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs, run records, the layout picture and the recorded sign-off figures |
