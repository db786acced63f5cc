Hand-off documentation
======================

Release 1.7 stays the release, and no design file changed. The README, the integration notes and the
specification had kept figures and folders of earlier releases in the present tense, so we read them against a
fresh build of the current layouts and wrote the hand-off documents again: a short README, integration notes for
the three view sets, and Smiltene-EPS Release Notes with the history that left the README. The figures that the
integration notes take from a report name the runs below.

Release run at 3e289d7
----------------------

``make -j3 release`` on a clean clone of 3e289d7, whose RTL, testbench, constraints, flow and sign-off
configurations are those of 702b4fb, the three levels side by side, 39 min 28 s on this machine (21 min 54 s
for the same run at 702b4fb on the faster machine of that session). The clone was not beside the locked files,
so the lock check had nothing to compare; ``signoff lock`` in the work tree passed (LOCK PASS, 14 files)::

    SIGNOFF PASS smiltene_eps_sp: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF FAIL smiltene_eps-rtl (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults
    SIGNOFF FAIL smiltene_eps_140-rtl (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults

The mutant check gave 25 of 30 in both grades (control 19 of 20) with survivors 1, 4, 14, 17 and 30, and 26 of
30 in the derivative (control 18 of 20), as at 702b4fb. Coverage was 98.95% of lines and 98.80% of branches in
the grades and 99.08% and 98.94% in the derivative. Every own check of ``make signoff`` passed in every level,
and ``make GRADE=120|140|sp layout-digests-check`` in the clone found every final DEF and GDS equal to
flow/release_1_6.sha256. Every figure of the record check was within the record of runs/signoff.csv.

Figures read for the integration notes
--------------------------------------

The clock report (scripts/clock_report.tcl, as ``make signoff`` runs it, on sign-off's parasitics of the release
run) gives the insertion tables, the SRAM clock leads and the skew that the chip may leave between the clock
pins. At the slow corner::

    120 MHz   core_clk 3573 sinks  1.059  1.395  1.438   axi_clk 80 sinks  1.337  1.355  1.388
              axi_clk may reach its pin up to 0.660 ns after core_clk and 0.427 ns before it
    140 MHz   core_clk 3573 sinks  0.902  1.561  1.595   axi_clk 80 sinks  1.549  1.562  1.589
    sp        core_clk 3661 sinks  0.848  1.569  1.597   axi_clk 80 sinks  1.531  1.544  1.574

and at the fast corner, which bounds the skew::

    120 MHz   axi_clk may reach its pin up to 0.207 ns after core_clk and 0.168 ns before it
    140 MHz   axi_clk may reach its pin up to 0.214 ns after core_clk and 0.160 ns before it
    sp        axi_clk may reach its pin up to 0.195 ns after core_clk and 0.173 ns before it

The worst setup across the two clocks is 3.210, 3.044 and 4.762 ns (core_clk to axi_clk, slow corner). The
integration notes had carried release 1.4's insertion table, 0.17 ns of SRAM lead, 0.19 and 0.17 ns of skew and
4.8 ns for the grades. ``make views-check`` in the clone agreed with the layout within 10 ps for setup and 41 ps
for hold at each of the 111 ports with a path, in every level, and counted 24 VDD and 24 VSS straps in the
grades' LEF and 21 each in the derivative's; the notes had said 25 for the grades. ``make fill-report`` gave
+0.892 / +0.114 ns, +0.287 / +0.138 ns and +1.240 / +0.132 ns, the figures that the README already gave.

Before and after, for the statements of the integration notes that were stale:

============================================  ==========================================  ==========================================
Statement                                     Before                                      Now
============================================  ==========================================  ==========================================
Committed views of the grades                 views/ (release 1.4's)                      views/rtl; views/sp for the derivative
Build folder of ``make views``                build/views, build/140/views                build/views_rtl, build/140/views_rtl, build/sp/views
Spares used                                   48 and 58 (release 1.4)                     none in any level
Spare flops on axi_clk (140 MHz)              28                                          1 in each level
SRAM clock lead, slow corner                  about 0.17 ns (120 MHz)                     0.252–0.340 / 0.581–0.646 / 0.717–0.719 ns
Shift of one pattern                          515 cycles (release 1.4)                    445 (grades), 459 (derivative)
Densities                                     release 1.0's and 1.3's                     this run's, every level
Port timing moved by ideal clocks             about 1.1 ns                                1.40 to 1.57 ns
============================================  ==========================================  ==========================================

Two figures of the README's table were wrong. The clock pin slew at the slow corner is 92.6 ps at 120 MHz and
95.3 ps at 140 MHz (make spare-clock-slew, which reads every register's clock pin), where the README had the two
grades swapped. The fanout check on the final layouts finds at most 11 sinks on a window flop at 120 MHz and 10
at 140 MHz (delay line 5, direction select 8), where the README gave 8, the figure of run record Power recovery
for the layouts of 9161b54; the limit is 16. The derivative's 10 was right.

Density
-------

The sign-off command's drc check was run on the three final GDS files of the release run, from scratch
configurations that differ from the project's only in ``[decks] density = true`` and in taking copies of the GDS
(``signoff run ... --only drc``, each with its own output folder, side by side): 34 min 38 s, 34 min 46 s and
29 min 29 s. Only the two global minimums failed, as at every release::

    FAIL  drc          3 of 5 items passed, 2075 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (902.64, 449.82) in smiltene_eps
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (902.64, 449.82) in smiltene_eps

The density deck's table, in %:

=========  =======  =======  ==========  ==========
Layer      120 MHz  140 MHz  Derivative  Kit's range
=========  =======  =======  ==========  ==========
Activ      30.21    30.29    30.27       35 to 55
GatPoly    18.69    18.67    18.28       15 or more
Metal1     44.12    44.04    43.68       35 to 60
Metal2     44.13    44.02    39.77       35 to 60
Metal3     46.63    46.34    41.46       35 to 60
Metal4     46.86    46.07    45.14       35 to 60
Metal5     47.17    46.95    43.56       35 to 60
TopMetal1  44.48    44.48    44.55       25 to 70
TopMetal2  0.00     0.00     0.00        25 to 70
=========  =======  =======  ==========  ==========

The kit's extra rules were not run here; they were run on the same layouts for releases 1.5 and 1.6 (run records
Release 1.5 and Release 1.6).

Spare reach
-----------

The spare check of the release run finds every kind of spare within 134.6 µm of every logic cell at 120 MHz (15
cells beyond the aim of 130 µm) and within 134.1 µm at 140 MHz (9 cells), against 128.9 µm and none in the
derivative. Seven of the 15 and seven of the 9 are the tie cells that hold the SRAMs' unused pins, and the
farthest at 120 MHz is one of them (u_line_buffer.gen_ram[3].u_ram.u_macro_348, 134.6 µm from the nearest spare
flop). The derivative reached 128.9 µm only with four rows of clusters in its channel, where the grades' three
rows had left 312 cells beyond the aim (run record Single-port derivative, section Layout). A denser grid in the
grades would mean new layouts of both grades, which this release does not make, so the aim stays missed there.

Equivalence
-----------

Sign-off's rtl check proves every output, clock, reset and SRAM input of the final netlist equal to the RTL, and
the next state of all but 476 of 3,560 registers at 120 MHz, 475 at 140 MHz and 481 of 3,669 in the derivative::

    note: compared only with scan_en = 0
    note: not a full proof: 476 of 11466 compare points rest on 20000 random cycles (u_datapath.gen_direction[0].u_direction_unit.square_sum[10], ...)

The unproved points are arithmetic registers: at 120 MHz the direction units' square sums (152 points),
variances (136) and sums (88), the window's squares and centre squares (92) and 8 bits of the output register. They rest on 20,000
random cycles. The README had said about 355, the figure of releases 1.1 and 1.2 (run records
Release 1.1 and Release 1.2). Capture with scan_en high is covered by the netlist scan capture check instead.

Other reads
-----------

- The README names no tool of tools/ (a search for the four names found none outside tools/), and points to
  tools/README.rst.
- signoff/pending keeps both grades' mutant rows with 25 of 30 against the bar of 26, the 'tool:' cause, the
  check's verdict words and run record Verification closure, section Survivors. Read against this run's
  mutants.csv, the survivors and the control survivor 104 are the ones that the rows give.
- The README's table takes each level's targets from its own limits and goals: the periods, the frame rates
  (450 and 525 frames/s), the power goals (61.06, 71.15 and 55.99 mW) and the outlines.

CI (``bash .ci/run`` on a clean clone of 4a63f6e with an empty HOME) passed 29 of 29 steps in 17 min 20 s, as
before the documents changed, since no make step reads them.

What was not run
----------------

- The kit's extra DRC rules on these layouts (run before, at releases 1.5 and 1.6).
- The lock check in the release clone, which was not beside the locked files.
- No figure of the specification's past sections was rebuilt; those sections now say which release they
  describe.
