Runs
====

Every run that decided something, newest first. Timing is at the slow corner (1.08 V, 125 C) for setup
and at the fast corner (1.32 V, -40 C) for hold, with 5% derates and the specification's uncertainty.
Overflow is the global router's last figure, DRC the count of the kit's deck (router markers in
brackets). Area is the standard-cell area without fill, and utilization counts the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Commit
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area um2 (utilization)
   * - CI (.ci/run) on a clean clone with an empty HOME (Virtual-row timing)
     - 60b534d
     - 29 of 29 steps passed in 12 min 18 s; signoff-function 420 / 433 / 438 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make -j3 release on a clean clone, not beside the locked files, three levels side by side (Virtual-row timing)
     - d6799c2
     - every level SIGNOFF FAIL on the mutant check alone (25 of 30), 29 checks passed each, record check included; every own check passed; final DEF and GDS of all three equal to flow/release_1_8.sha256; 23 min 59 s
     - +1.348 / +0.434 / +1.400
     - 0
     - +0.137 / +0.128 / +0.123
     - not read
     - 0
     - 463,824 / 465,604 / 471,579
   * - signoff run --only lock,design,bench,mutants,coverage of each level, side by side, with the frame over the period cap (Virtual-row timing)
     - 1931bd6
     - mutants 25 of 30 in every level (open in the grades, fail in the derivative before its pending row), control 19 / 19 / 18 of 20; 413 to 429 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make -j3 release on a clean clone, not beside the locked files, three levels side by side (Virtual-row timing)
     - fe30598
     - every level SIGNOFF FAIL on the mutant check alone (24 of 30), 29 checks passed each; every own check passed; final DEF and GDS of all three equal to those of a335698 (flow/release_1_8.sha256); 31 min 52 s
     - +1.348 / +0.434 / +1.400
     - 0
     - +0.137 / +0.128 / +0.123
     - not read
     - 0
     - 463,824 / 465,604 / 471,579
   * - signoff run --only drc with the density rules, the final GDS of each level, side by side (Virtual-row timing)
     - a335698
     - only AFil.g and TM2.c (global minimums) failed in each level; Activ 30.28 / 30.29 / 30.34%; 755, 771 and 699 s
     - not timed
     - not timed
     - not timed
     - not read
     - 2 global density rules
     - not read
   * - make fill-report on the final layouts, each level (Virtual-row timing)
     - a335698
     - own estimate with the metal fill: setup +1.121 / +0.226 / +1.205 ns, hold +0.140 / +0.130 / +0.129 ns
     - +1.121 / +0.226 / +1.205
     - not read
     - +0.140 / +0.130 / +0.129
     - not read
     - not run
     - not read
   * - signoff run --record, each level in a clone of its own on the layouts of a335698 (Virtual-row timing)
     - 583fef1
     - SIGNOFF FAIL in each level on the design check alone (13 bench runs, at most 12) and mutants open or failed; figures recorded in runs/signoff.csv
     - +1.348 / +0.434 / +1.400
     - 0
     - +0.137 / +0.128 / +0.123
     - not read
     - 0
     - 463,824 / 465,604 / 471,579
   * - make signoff-120 signoff-140 again from the clock tree stage, with the SRAM branch's 120 MHz window at 0.15 to 0.6 ns and a third root stage at 140 MHz (Virtual-row timing)
     - a335698
     - GDS in both grades; physical checks passed; bench, coverage, mutants and gatesim failed on the testbench of release 1.7, views and record not yet renewed
     - +1.348 / +0.434
     - 0
     - +0.137 / +0.128
     - not read
     - 0
     - 463,824 / 465,604
   * - make -j3 signoff on a clean clone of the shortest-period framer (Virtual-row timing)
     - f9e73cd
     - both grades stopped at the clock tree (FLW-0067 at 120 MHz, leads 0.305 to 0.411 ns against 0.15 to 0.3; FLW-0066 at 140 MHz, 0.491 ns against 0.5); the derivative reached GDS with +1.400 ns
     - +1.400 (derivative)
     - 0
     - +0.123 (derivative)
     - not read
     - 0
     - 471,579 (derivative)
   * - CI (.ci/run) on a clean clone with an empty HOME, after the documents changed (Hand-off documentation)
     - 4a63f6e
     - 29 of 29 steps passed in 17 min 20 s; signoff-function 622 / 625 / 588 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - signoff run --only drc with the density rules, the final GDS of each level of the release run below, side by side (Hand-off documentation)
     - 3e289d7
     - only AFil.g and TM2.c (global minimums) failed in each level; Activ 30.21 / 30.29 / 30.27%; 34 min 38 s, 34 min 46 s and 29 min 29 s
     - not timed
     - not timed
     - not timed
     - not read
     - 2 global density rules
     - not read
   * - make -j3 release on a clean clone, not beside the locked files, three levels side by side, with the clock report, views check, fanout check and fill report read again per level (Hand-off documentation)
     - 3e289d7
     - smiltene_eps_sp SIGNOFF PASS (30 checks, lock not applicable); both grades FAIL on the mutant check alone (25 of 30), 29 checks passed each; every own check passed; final DEF and GDS of all three equal to flow/release_1_6.sha256; 39 min 28 s
     - +1.156 / +0.334 / +1.408
     - 0
     - +0.110 / +0.137 / +0.126
     - not read
     - 0
     - 459,736 / 464,274 / 468,317
   * - CI (.ci/run) on a clean clone with an empty HOME, the side-by-side simulations as a fourth group beside the levels' groups, newly started machine (Verification closure)
     - c6f45a0
     - 29 of 29 steps passed in 17 min 16 s; signoff-function 617 / 609 / 578 s, compare group 705 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - signoff run --only mutants of each grade alone, again, on a newly started machine (Verification closure)
     - f2be5c0
     - 25 of 30 in each grade, the same survivors 1, 4, 14, 17, 30 and control 104; 254 s and 240 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - CI (.ci/run) on a clean clone with an empty HOME, the three levels' groups side by side, newly started machine (Verification closure)
     - f2be5c0
     - 29 of 29 steps passed in 22 min 51 s; signoff-function 610 / 597 / 583 s, scan-reset-bad 111 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - CI (.ci/run) on a clean clone with an empty HOME, the three levels' groups side by side (Verification closure)
     - 702b4fb
     - 29 of 29 steps passed in 10 min 45 s; signoff-function 307 / 310 / 288 s, scan-reset-bad 52 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make -j3 release on a clean checkout beside the locked files, three levels side by side (Verification closure)
     - 702b4fb
     - smiltene_eps_sp SIGNOFF PASS (31 checks, mutants 26 of 30); both grades FAIL on the mutant check alone (25 of 30, pending with a 'tool:' reason), 30 checks passed each with record; every own check passed; final DEF and GDS of all three equal to flow/release_1_6.sha256; 21 min 54 s
     - +1.156 / +0.334 / +1.408
     - 0
     - +0.110 / +0.137 / +0.126
     - not read
     - 0
     - 459,736 / 464,270 / 468,317
   * - make -j3 release on a clean checkout (Verification closure)
     - b7c42ff
     - the 120 MHz grade stopped before synthesis (the synthesis choices made by two levels side by side in one folder); the derivative PASS and the 140 MHz grade FAIL on the mutant check alone, as in the run above
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - make mutant-survivors, survivor 4 on window row 7 (Verification closure)
     - dc6981a
     - ports the same for 1, 4, 14, 17 and 30; the row checks catch 1 and 4; 437 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - make -j3 edges-bad (Verification closure)
     - 4520033
     - the one-stage and three-stage synchronizers and the clear mask kept through an AXI reset miss 16 to 631 named edge checks each; 1 min 38 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - signoff run --only lock,design,bench,mutants,coverage, the derivative and the 120 MHz grade side by side (Verification closure)
     - 25f61e1
     - the derivative's mutants 26 of 30 (7 caught by the run with scan_resets) and 18 of 20, PASS; the grade's 25 of 30, unchanged; coverage of the bypass arm reached
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - signoff run --only gatesim, the 120 MHz grade and the derivative (Verification closure)
     - e2702d5
     - 24 of 24 items passed in each, the scan-mode run included, on the synthesized and final netlists
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - CI (.ci/run) on a clean clone with an empty HOME, the three levels' groups side by side (Release 1.6)
     - a3e49c5
     - 28 of 28 steps passed in 11 min 8 s; final 102 s, final-140 126 s, final-sp 111 s, compare-sp 106 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - signoff run --record of both grades, one after the other, beside the release run (Release 1.6)
     - 027802a
     - SIGNOFF OPEN on the mutant check alone in both grades; runs/signoff.csv unchanged, figure for figure
     - +1.156 / +0.334
     - 0
     - +0.110 / +0.137
     - not read
     - 0
     - 459,736 / 464,270
   * - signoff run --only drc with the density rules and the kit's extra rules, the derivative's final GDS (Release 1.6)
     - c4f9523
     - completed in 3,112 s; extra rules 0 errors; only AFil.g and TM2.c (global minimums) failed
     - not timed
     - not timed
     - not timed
     - not read
     - 2 global density rules
     - not read
   * - make -j3 release on a clean checkout beside the locked files, three levels side by side (Release 1.6)
     - 027802a
     - sign-off FAIL on the mutant check alone in each level (25 of 30, pending with a 'tool:' reason), 30 checks passed each with record, every own check passed, final DEF and GDS of all three equal to flow/release_1_6.sha256; 27 min 38 s
     - +1.156 / +0.334 / +1.408
     - 0
     - +0.110 / +0.137 / +0.126
     - not read
     - 0
     - 459,736 / 464,270 / 468,317
   * - CI (.ci/run) on a clean clone with an empty HOME, the three levels' groups side by side, beside the derivative's record sign-off and density decks (Release 1.6)
     - 71da987
     - 28 of 28 steps passed in 14 min 53 s; final 129 s, final-140 161 s, compare-sp 141 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - CI (.ci/run) on a clean clone, first run with the level groups side by side (Release 1.6)
     - c4f9523
     - stopped by hand: every placement step failed at once, the layout flow's make under the groups' -j3 finding no rule for 2_1_floorplan.sdc; fixed at 71da987 by -j1 for each step
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make GRADE=sp signoff-sp, the derivative's first full sign-off with the own checks (Single-port derivative)
     - ab361ea
     - sign-off FAIL on mutants (25 of 30) and record (no row yet), 29 checks passed; the clock report failed on its two-pins-per-SRAM count, fixed at 8f536a5, every other own check passed
     - +1.408
     - 0
     - +0.126 (fast), +0.410 (slow)
     - not read
     - 0
     - 468,317 (54.5%)
   * - make GRADE=sp flow-final, the derivative with a 7 x 4 spare grid and the SRAM clock window at 0.6 to 1.2 ns (Single-port derivative)
     - e23a0d7
     - final; SRAM leads 0.682 and 0.686 ns at the tree stage, ECO setup +1.328 / hold +0.129 ns
     - +1.328
     - 0
     - +0.129
     - 0
     - 0 router
     - not read
   * - make GRADE=sp flow-final with the 7 x 4 spare grid and the window at 0.7 to 1.2 ns (Single-port derivative)
     - work tree before e23a0d7
     - stopped in the clock tree stage, FLW-0066, best lead 0.681 ns with 2 root stages
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make GRADE=sp flow-final and views with a 7 x 3 spare grid in the channel (Single-port derivative)
     - work tree before e23a0d7
     - final; spare check failed, all kinds within 147.8 um and 312 cells beyond the 130 um aim, and the check's grades' grid
     - +1.442
     - 0
     - +0.128
     - 0
     - 0 router
     - not read
   * - make GRADE=sp flow-place, the derivative's first placement (Single-port derivative)
     - work tree before e23a0d7
     - placed; floorplan and scan checks passed, 52.89% starting utilization, SRAM input hold -0.453 ns (slow) before the tree
     - +1.150
     - 0
     - -0.191 (fast), -0.453 (slow), ideal clocks
     - not read
     - not run
     - 455,030 (53.43%)
   * - make LAYOUT=hold hold-final and layout-digests-check, release 1.4's layouts, each grade in turn, on a fresh clone (Power recovery)
     - b7ed2ab
     - both grades' final DEF and GDS equal to flow/release_1_4.sha256; 4 min 29 s and 4 min 13 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - CI (.ci/run) on a clean clone with an empty HOME (Release 1.5)
     - f319795
     - 20 of 20 steps passed in 22 min 20 s, final 109 s and final-140 149 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - signoff run --only drc with the density rules and the kit's extra rules, final GDS of both grades (Release 1.5)
     - 7562f71
     - completed in 8,471 s and 8,847 s; extra rules 0 errors; only AFil.g and TM2.c (global minimums) failed
     - not timed
     - not timed
     - not timed
     - not read
     - 2 global density rules
     - not read
   * - CI (.ci/run) on a clean clone with an empty HOME (Release 1.5)
     - 7643b04
     - 20 of 20 steps passed in 21 min 53 s, final 118 s and final-140 150 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make -j2 release on a clean checkout beside the locked files, both grades (Release 1.5)
     - bc26972
     - sign-off FAIL on the mutant check alone (25 of 30, pending with a 'tool:' reason), 30 checks passed each with record, every own check passed, final DEF and GDS equal to flow/release_1_5.sha256; 28 min 8 s
     - +1.156 / +0.334
     - 0
     - +0.110 / +0.137
     - not read
     - 0 (0)
     - 459,736 (52.0%) / 464,274 (52.3%)
   * - CI (.ci/run) on a clean clone with an empty HOME, before the pending list (Power recovery)
     - c0769e6
     - 17 of 20 steps passed in 23 min 51 s; signoff-function and signoff-function-140 failed on the mutant check, place on a stopped process
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - signoff run --only mutants with patience 4, 120 MHz (Power recovery)
     - 9161b54
     - the same five survivors, 25 of 30
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make -j2 LAYOUT=rtl signoff SIGNOFF_BARS=--record, both grades (Power recovery)
     - 7562f71
     - sign-off FAIL on the mutant check alone, record rows written, every own check passed; power 55.99 / 65.52 mW
     - +1.156 / +0.334
     - 0
     - +0.110 / +0.137
     - not read
     - 0 (0)
     - 459,736 (52.0%) / 464,274 (52.3%)
   * - make -j2 LAYOUT=rtl signoff, the first layouts of the new RTL, both grades (Power recovery)
     - 4521009
     - sign-off FAIL on mutants, rebuilt and record (views and record not yet renewed); power 55.99 / 65.52 mW
     - +1.156 / +0.334
     - 0
     - +0.110 / +0.137
     - not read
     - 0 (0)
     - 459,736 / 464,274
   * - make LAYOUT=rtl flow-final and signoff run --only power, the delay line change alone on 98ee515, both grades (Power recovery)
     - 98ee515 with 4521009
     - stopped in the clock tree stage: 120 MHz FLW-0069, SRAM leads 0.166 to 0.313 ns against 0.150 to 0.300 ns; 140 MHz FLW-0066, best lead 0.499 ns against 0.500 ns
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make LAYOUT=rtl flow-final and signoff run --only power, the line buffer change alone, both grades (Power recovery)
     - 7597c30
     - 120 MHz stopped in the clock tree stage, FLW-0069: SRAM leads 0.205 to 0.323 ns against 0.150 to 0.300 ns; 140 MHz routed, power 72.713 mW
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make -j2 signoff, release 1.4's released layouts for the breakdown, both grades (Power recovery)
     - 98ee515
     - 120 MHz sign-off PASS, 32 checks, digests matched; 140 MHz failed rebuilt, and its DEF and GDS differed from flow/release_1_4.sha256; power 71.84 / 83.71 mW
     - +1.155 / +0.437
     - 0
     - +0.101 / +0.131
     - not read
     - 0 (0)
     - not read
   * - make -j2 LAYOUT=rtl signoff, the base for the breakdown, both grades (Power recovery)
     - 98ee515
     - layouts of release 1.4's RTL; sign-off failed the rtl check only, since the new RTL entered the work tree during the run; power 72.21 / 84.61 mW
     - +1.078 / +0.395
     - 0
     - +0.117 / +0.125
     - not read
     - 0 (0)
     - 498,095 / 499,307
   * - CI (.ci/run) on a clean clone with an empty HOME
     - a537bc9
     - 18 of 18 steps passed in 34 min 40 s, cts 37 s, beside the sign-off run of the released layouts
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make -j2 signoff on a clean checkout beside the locked files, the released layouts of release 1.4, both grades, with the source trees taken out before the grades (Release 1.4)
     - a537bc9
     - sign-off PASS, 32 checks each with frozen and record, every own check passed, release 1.3's DEFs and the final DEF and GDS equal to the committed digests; 30 min 6 s
     - +1.155 / +0.437
     - 0
     - +0.101 / +0.131
     - not read
     - 0 (0)
     - 495,683 (54.3%) / 497,039 (54.4%)
   * - make -j2 signoff on a clean checkout beside the locked files, the released layouts of release 1.4, both grades (Release 1.4)
     - 34cbd03
     - the 140 MHz grade stopped before its layout: both grades' runs of release 1.3's make extracted release 1.2's sources in the same tree at once ('Directory not empty'); the 120 MHz grade signed off (SIGNOFF PASS, 32 passed)
     - +1.155 / not run
     - 0
     - +0.101 / not run
     - not read
     - 0 (0)
     - 495,683 (54.3%) / not run
   * - make -j2 LAYOUT=rtl signoff on a clean checkout beside the locked files, layouts from the RTL, both grades (Flow from RTL)
     - 34cbd03
     - sign-off PASS, 31 checks each with record, every own check passed, figures equal to the record run; SRAM lead 0.262 to 0.337 / 0.648 to 0.718 ns; 26 min 21 s
     - +1.078 / +0.395
     - 0
     - +0.117 / +0.125
     - not read
     - 0 (0)
     - 498,095 (54.4%) / 499,307 (54.5%)
   * - CI (.ci/run) on a clean clone with an empty HOME (Flow from RTL)
     - 9451a4f
     - 18 of 18 steps passed in 32 min 30 s; cts 31 s: SRAM leads 0.207 to 0.283 ns, axi_clk 0.033 / 0.003 ns on the stage's estimate, FLW-0066 on the bad window
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make LAYOUT=rtl signoff-grade SIGNOFF_BARS=--record, both grades, flow of 9993892: first with the views of the earlier layouts, then with the new views of 9451a4f (Flow from RTL, fault 7)
     - 9993892, 9451a4f
     - first: sign-off FAIL on rebuilt only (views out of date), every own check passed; then sign-off PASS, 30 checks each, record rows written; axi_clk -0.019 / +0.015 and -0.030 / -0.009 ns
     - +1.078 / +0.395
     - 0
     - +0.117 / +0.125
     - not read
     - 0 (0)
     - 498,095 (54.4%) / 499,307 (54.5%)
   * - CI (.ci/run) on a clean clone with an empty HOME (Flow from RTL, fault 7)
     - 213be30
     - 17 of 18 steps passed in 34 min 19 s; the cts step failed: axi_clk 0.063 ns after core_clk on the clock tree stage's estimate
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make LAYOUT=rtl signoff-grade SIGNOFF_BARS=--record, both grades, ECO with the axi_clk chain step (Flow from RTL, faults 6 and 7)
     - 0e87b96
     - sign-off PASS, 30 checks each (the 120 MHz grade after its new views), every own check passed; port skew 0.075 / 0.037 ns
     - +1.110 / +0.391
     - 0
     - +0.123 / +0.123
     - not read
     - 0 (0)
     - 498,107 (54.4%) / 499,323 (54.5%)
   * - make LAYOUT=rtl signoff-grade SIGNOFF_BARS=--record, both grades, with the tap's drift compensated (Flow from RTL, faults 6 and 7)
     - 366793d
     - sign-off PASS, 30 checks each; own clock report failed at 120 MHz: axi_clk 0.048 / 0.059 ns after core_clk (bar 0.05)
     - +1.108 / +0.391
     - 0
     - +0.123 / +0.123
     - not read
     - 0 (0)
     - 498,214 (54.4%) / 499,323 (54.5%)
   * - make -j2 LAYOUT=rtl signoff on a clean checkout beside the locked files, layouts from the RTL, both grades (Flow from RTL)
     - a3f4fb0
     - sign-off PASS, 31 checks each with record, every own check passed; SRAM lead 0.270 to 0.353 / 0.645 to 0.711 ns
     - +1.102 / +0.393
     - 0
     - +0.122 / +0.127
     - not read
     - 0 (0)
     - 501,184 (54.6%) / 497,632 (54.4%)
   * - make LAYOUT=rtl signoff-grade SIGNOFF_BARS=--record, both grades, working tree before 126b166 (Flow from RTL, faults 4 and 5)
     - working tree after 1116c25
     - sign-off PASS, 30 checks each, record rows written; own clock report failed at 120 MHz (leads up to 0.353 ns against a far end of 0.3 ns)
     - +1.102 / +0.393
     - 0
     - +0.122 / +0.127
     - not read
     - 0 (0)
     - 501,184 (54.6%) / 497,632 (54.4%)
   * - first sign-off of the layouts from the RTL with the SRAM clock branch, both grades (Flow from RTL, faults 3 and 4)
     - working tree after 1116c25
     - sign-off FAIL on record only (no rows); setup +0.952 ns at 120 MHz under the +1.0 ns target; core_clk port skew 0.317 ns at 140 MHz
     - +0.952 / +0.397
     - 0
     - +0.115 / +0.127
     - not read
     - 0 (0)
     - 498,015 (54.4%) / 499,014 (54.5%)
   * - clock tree stage from the RTL with the search for room, both grades (Flow from RTL)
     - 1116c25
     - 120 MHz found nets in the window on the second round; 140 MHz stopped with FLW-0048 (inverter tree)
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - make -j2 release on a clean checkout beside the locked files, both grades (Release 1.4)
     - 4617742
     - sign-off PASS under the release bars, 32 checks each, every own check passed, DEF and GDS equal to the
       committed digests
     - +1.155 / +0.437
     - 0
     - +0.101 / +0.131
     - none on the routed nets (scratch route)
     - 0 (0)
     - 495,683 (54.3%) / 497,039 (54.4%)
   * - make -j2 signoff SIGNOFF_BARS=--record on the layouts with HOLD, both grades (HOLD register by metal alone)
     - 4a7f1cb
     - sign-off PASS, 31 checks each, every own check passed; frozen 10 of 10, cells added, removed, resized and
       moved 0, 125 / 163 nets routed again
     - +1.155 / +0.437
     - 0
     - +0.101 / +0.131
     - none on the routed nets (scratch route)
     - 0 (0)
     - 495,683 (54.3%) / 497,039 (54.4%)
   * - make -j2 signoff on the layouts with HOLD before the clock spacing fix, both grades (HOLD register by metal alone, fault 7)
     - fd3ec32
     - sign-off PASS but record (excepted endpoints 638 against 634), own clock report failed at 140 MHz: axi_clk
       0.072 ns under core_clk
     - +1.155 / +0.437
     - 0
     - +0.101 / +0.125
     - none on the routed nets
     - 0 (0)
     - 495,683 / 497,039
   * - frozen, equiv, slack and electrical on the first 140 MHz layout with HOLD (HOLD register by metal alone, faults 3 to 5)
     - working tree after facabc2
     - frozen failed (Via4 and Metal5 on net4900 and net4908), setup -0.963 ns on s_axis_tvalid to the copies, and
       later the held term's fanout of 16
     - -0.963
     - -15.9
     - +0.134
     - none on the routed nets
     - not run
     - 497,039
   * - scratch routes of the first plans, 120 MHz (HOLD register by metal alone, faults 1 and 2)
     - working tree after facabc2
     - the router left 400 to 1,200 violations at cluster c07r00, global route 40 to 80 gcell edges short
     - not timed
     - not timed
     - not timed
     - 40 to 80 edges
     - 400 to 1,200 (router)
     - 495,683
   * - whole sign-off of release 1.3 rebuilt from 8af4d23 in its own checkout, both grades (HOLD register by metal alone, section Start)
     - 8af4d23 (rebuilt)
     - sign-off PASS, 31 checks each, rebuilt 6 of 6 and record 17 of 17
     - +1.155 / +0.437
     - 0
     - +0.101 / +0.132
     - not read
     - 0 (0)
     - 495,683 / 497,039
   * - drc with the density rules and the kit's extra rules on the layouts of the run below, both grades (Release 1.3)
     - 8af4d23
     - drc only: every extra rule passed; AFil.g (Activ 30.65% / 30.67%) and TM2.c (TopMetal2 empty) failed
     - not timed
     - not timed
     - not timed
     - not read
     - 2 global density rules
     - 495,683 / 497,039
   * - make -j2 release on a clean checkout beside the locked files, both grades (Release 1.3)
     - 8af4d23
     - sign-off PASS under the release bars, 32 checks each, every own check passed
     - +1.155 / +0.437
     - 0
     - +0.101 / +0.132
     - not read
     - 0 (0)
     - 495,683 (54.3%) / 497,039 (54.4%)
   * - make signoff-140 SIGNOFF_BARS=--record, 28 spare flops on axi_clk, 140 MHz (Spare cells)
     - 661187e
     - sign-off PASS, 31 checks, every own check passed; power 83.69 mW (+0.49)
     - +0.437
     - 0
     - +0.132
     - not read
     - 0 (0)
     - 497,039 (54.4%)
   * - make -j2 release on a clean checkout beside the locked files, both grades, before the 140 MHz grade's flops moved (Release 1.3)
     - 9b51d34
     - sign-off PASS under the release bars, 32 checks each, every own check passed; 140 MHz power +0.57 mW
     - +1.155 / +0.437
     - 0
     - +0.101 / +0.131
     - not read
     - 0 (0)
     - 495,683 (54.3%) / 497,039 (54.4%)
   * - make -j2 signoff SIGNOFF_BARS=--record on the spare layouts, both grades (Spare cells)
     - 543cd32
     - sign-off PASS, 31 checks each, every own check passed
     - +1.155 / +0.437
     - 0
     - +0.101 / +0.131
     - not read
     - 0 (0)
     - 495,683 (54.3%) / 497,039 (54.4%)
   * - make -j2 signoff, first run on the spare layouts, both grades (Spare cells)
     - ba9c41e
     - sign-off, failed parasitics (120 MHz, one tie net read as open) and record (cell area)
     - +1.155 / +0.437
     - 0
     - +0.101 / +0.131
     - not read
     - 0 (0)
     - 495,683 / 497,039
   * - Sign-off of release 1.2's layouts rebuilt from commit eb3b817 in their own checkout, both grades (Spare cells)
     - eb3b817
     - sign-off PASS, 31 checks each, rebuilt and record passed, lock not applicable
     - +1.149 / +0.429
     - 0
     - +0.098 / +0.131
     - not read
     - 0 (0)
     - 477,176 / 478,532
   * - drc with the density rules and the kit's extra rules on the ECO layouts of the run below, both grades (Release 1.2)
     - 64867d7
     - drc only: every extra rule passed; AFil.g (Activ 30.41% / 30.42%) and TM2.c (TopMetal2 empty) failed
     - not timed
     - not timed
     - not timed
     - not read
     - 2 global density rules
     - 477,176 / 478,532
   * - make -j2 release on a clean checkout, run again on the replaced machine, both grades (Release 1.2)
     - 64867d7
     - the same as the release run; SIGNOFF PASS for both, lock compared by a run of its own
     - +1.149 / +0.429
     - 0
     - +0.098 / +0.131
     - not read (incremental route)
     - 0 (0)
     - 477,176 (53.1%) / 478,532 (53.2%)
   * - make -j2 release on a clean checkout, release 1.2, 120 MHz grade (Release 1.2)
     - eb3b817
     - release 1.1's layout rebuilt and checked, ECO, sign-off under the release bars, views and own checks, SIGNOFF PASS
     - +1.149
     - 0
     - +0.098
     - not read (incremental route)
     - 0 (0)
     - 477,176 (53.1%)
   * - The same run, 140 MHz grade (Release 1.2)
     - eb3b817
     - the same, with the LEF against release 1.1's, SIGNOFF PASS
     - +0.429
     - 0
     - +0.131
     - not read (incremental route)
     - 0 (0)
     - 478,532 (53.2%)
   * - make -j2 signoff with --record on the ECO layouts, 120 MHz grade (Smoothing bypass by functional ECO)
     - 26023ab
     - release 1.1's layout rebuilt, functional ECO, sign-off with frozen, views and own checks, SIGNOFF PASS
     - +1.149
     - 0
     - +0.098
     - not read (incremental route)
     - 0 (0)
     - 477,176 (53.1%)
   * - The same run, 140 MHz grade (Smoothing bypass by functional ECO)
     - 26023ab
     - the same, SIGNOFF PASS
     - +0.429
     - 0
     - +0.131
     - not read (incremental route)
     - 0 (0)
     - 478,532 (53.2%)
   * - make -j2 signoff on the first complete ECO layouts, both grades (Smoothing bypass by functional ECO)
     - d23c76d
     - functional ECO, sign-off and own checks; SIGNOFF FAIL on rebuilt (views not yet committed) and record
     - +1.149 / +0.429
     - 0
     - +0.098 / +0.131
     - not read (incremental route)
     - 0 (0)
     - 477,176 / 478,532
   * - Functional ECO attempts, both grades, sign-off frozen, equiv, slack, electrical and clocks only (Smoothing bypass by functional ECO)
     - before d3cfc71
     - ECO layouts; failed in turn on a cell and net of one name, equiv (scan_mode held in the patch), clock slew 201 ps at typ, equiv undecided on the 8 output bits
     - +1.152 / +0.429
     - 0
     - +0.098 / +0.131
     - not read (incremental route)
     - not run
     - not recorded
   * - make -j2 release on a clean checkout, release 1.1, 120 MHz grade (Release 1.1)
     - 12ce85c
     - sign-off under the release bars, views and own checks, SIGNOFF PASS
     - +1.149
     - 0
     - +0.098
     - 4 tracks
     - 0 (0)
     - 476,501 (53.0%)
   * - The same run, 140 MHz grade (Release 1.1)
     - 12ce85c
     - sign-off under the release bars, views, LEF comparison and own checks, SIGNOFF PASS
     - +0.429
     - 0
     - +0.131
     - 13 tracks
     - 0 (0)
     - 477,857 (53.1%)
   * - make -j2 signoff with --record, both grades, 120 MHz grade (Speed grade 140 MHz)
     - 133ec8d
     - sign-off, SIGNOFF PASS, record written, own checks passed
     - +1.149
     - 0
     - +0.098
     - 4 tracks
     - 0 (0)
     - 476,501 (53.0%)
   * - The same run, 140 MHz grade (Speed grade 140 MHz, run 5)
     - 133ec8d
     - sign-off, SIGNOFF PASS, record written, own checks passed
     - +0.429
     - 0
     - +0.131
     - 13 tracks
     - 0 (0)
     - 477,857 (53.1%)
   * - 140 MHz grade, pins from the table but not firm (Speed grade 140 MHz, run 4)
     - before 0b349d4
     - timing only, axi_clk offset failed the clock report
     - +0.397
     - 0
     - +0.117
     - n/a
     - not run
     - n/a
   * - 140 MHz grade, both corners balanced in the tree script (Speed grade 140 MHz, run 3)
     - 944a7af
     - sign-off, 30 passed but the record; views-compare failed on the pins
     - +0.328
     - 0
     - +0.117
     - n/a
     - 0 (0)
     - n/a
   * - 140 MHz grade, a clock buffer for each SRAM (Speed grade 140 MHz, run 2)
     - c93b4db
     - timing only, fast-corner axi_clk offset failed the clock report
     - +0.336
     - 0
     - +0.132
     - n/a
     - not run
     - n/a
   * - 140 MHz grade, first layout (Speed grade 140 MHz, run 1)
     - 639f732
     - timing only, SRAM lead and axi_clk offset failed the clock report
     - +0.109
     - 0
     - +0.120
     - n/a
     - not run
     - n/a
   * - make release on a clean checkout, release 1.0 (Release 1.0)
     - bcc313b
     - sign-off under the release bars, views and own checks, SIGNOFF PASS
     - +1.052
     - 0
     - +0.120
     - 1 track
     - 0 (0)
     - 477,786 (53.1%)
   * - Sign-off with the figures recorded, clean build (Release 1.0)
     - aba19bb
     - sign-off, SIGNOFF PASS, record written
     - +1.052
     - 0
     - +0.120
     - 1 track
     - 0 (0)
     - 477,786 (53.1%)
   * - Density rules with the fill stage (Closure, section Density)
     - a06ad0a
     - drc with density, 2 global rules failed
     - n/a
     - n/a
     - n/a
     - n/a
     - AFil.g, TM2.c
     - n/a
   * - Layout checks with the ECO and fill stages (Closure)
     - a06ad0a
     - sign-off without the bench checks, layout checks passed
     - +1.052
     - 0
     - +0.120
     - 1 track
     - 0 (0)
     - 477,786 (53.1%)
   * - Density rules without fill (Closure, section Density)
     - b0313ce
     - drc with density, 13 rules failed
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 density rules
     - n/a
   * - Release bars on the RTL freeze layout (Closure, section Release bars)
     - fa0b4e8
     - sign-off under the release bars, SIGNOFF PASS
     - +1.052
     - 0
     - +0.020
     - 1 track
     - 0 (0)
     - 476,458 (53.0%)
   * - make signoff on a clean checkout (RTL freeze sign-off)
     - fd858b5
     - sign-off and own checks, SIGNOFF PASS
     - +1.052
     - 0
     - +0.020
     - 1 track
     - 0 (0)
     - 476,458 (53.0%)
   * - Sign-off at RTL freeze, figures recorded (RTL freeze sign-off)
     - 756af42
     - sign-off, SIGNOFF PASS
     - +1.052
     - 0
     - +0.020
     - 1 track
     - 0 (0)
     - 476,458 (53.0%)
   * - Same layout, sign-off without a figure record (RTL freeze sign-off)
     - 2205d42
     - sign-off, failed record only
     - +1.052
     - 0
     - +0.020
     - 1 track
     - 0 (0)
     - 476,458 (53.0%)
   * - First layout (First layout)
     - bb75bff
     - GDS, partial sign-off
     - +1.013
     - 0
     - +0.083
     - 10 tracks
     - 0, extra rules too (0)
     - 52.99% routed
   * - First synthesis (First synthesis)
     - 83ef7ae
     - synthesis
     - +0.14 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 384,134 logic and flops

The sign-off run's figures are kept in signoff.csv beside this file, which the sign-off command
compares with every later run.
