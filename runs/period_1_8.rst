Virtual-row timing
==================

Release 1.8 mends the timing of the bottom four output lines. The framer ran the four virtual rows after a
frame's last line back to back, L + 4 cycles each, whatever the input's line period. With g idle cycles after
each line, output row R − 4 + k therefore left k·(g − 4) cycles before the offset of the rows above it, and an
overlay placed at that offset landed shifted on the bottom lines. The numbers below come from runs on this
machine on 2026-12-28.

The case
--------

L = 16, R = 8, GAIN 0x10, 40 idle cycles after each line, start of frame at edge 0. Rows 0 to 3 left 236 cycles
after their input pixel (4 × 56 + 12). Output (4, 0) left at edge 424, 200 cycles after its input at edge 224,
and output (7, 0) at edge 484, 92 cycles after its input, where 460 and 628 were due. The framer went from
BORDER to FLUSH after the fourth border slot of row R − 1 and made a slot in every FLUSH cycle. The documents
stated the same fixed timing, so neither the testbench's model nor the netlist latency simulation, which both
counted from the slot, could see it.

The fix
-------

The framer now times the rows with a 16-bit row timer, cleared at the first slot of each row, and a 16-bit
period register that keeps the frame's shortest line period (rtl/eps_framer.sv, section Row timing). In FLUSH
at column 0 it makes the virtual row's first slot once the timer plus one reaches the period and waits with
empty cycles otherwise. The first version (8170e96) took the period of the last two lines. Its review
(Smiltene-EPS Design Review, rows 62 to 67) showed that a stall before the last line then stretched the flush
into a start of frame that keeps the old blanking, and that a bubble in the second-last line moved the bottom
lines, so f9e73cd takes the shortest period of the frame. The change adds 32 flops and about 240 cells.

Tests
-----

The testbench's new run line_period plays frames of 1 to 6 lines of 1 to 512 pixels with 4, 5, 16 and 40 idle
cycles after each line and checks every output against its slot and against input + 4·P + 12, at rule 5's
earliest next frame and after four idle lines, with longer and shorter last gaps, bubbles in the last line,
and a stray pixel and starts of frame in the empty FLUSH cycles. On the framer of release 1.7 it fails from the
first frame with 5 idle cycles::

    BENCH FAIL at edge 12534: line period: output (0, 0) 33 edges after its input pixel, expected 36
    BENCH FAIL: 37153 mismatches

and on the current RTL it passes (17,640 outputs checked against their slots, 17,522 also against
input + 4·P + 12). The reference model and its self-test, the stream cases, the testbench's cycle model and the
netlist latency bench follow the new timing. The netlist latency bench now plays three frames of its own after
each case, one at full rate and two with 9 and 20 idle cycles after each line, and holds every output to
input + 4·P + 12. It failed on the RTL of release 1.7 (bottom lines up to 56 cycles early) and passed on the
final netlists of the release run::

    period frame 24x8 with 20 idle cycles after each line (P = 44): output (r, c) due at input (r, c) + 188
    period frames: 414 of 414 outputs seen, 0 off their slot

make compare and make compare-sp patch the framer's new timing into the release trees that they compare
against (tests/compare/virtual_rows.patch) and add line_period: 27 runs in each simulator agreed with release
1.4 in 125 s, and 68 runs agreed with release 1.5 in 238 s. compare-bad failed in 20 of 27 runs of each
simulator and compare-sp-bad in 30 of 34, as they must.

Layout
------

The first layout run of the new RTL stopped at the clock tree in both grades::

    [ERROR FLW-0067] u_line_buffer.gen_ram\[0\].u_ram.u_macro leads by 0.305 ns, over 0.300, and every delay cell takes it under 0.150.
    [ERROR FLW-0066] No level of the tree puts every SRAM clock pin 0.500 ns ahead of its capture flops, with up to 2 root stages: the best lead was 0.491 ns, at level 0 with 2 root stages.

At 120 MHz the gate's own net was the only level that reached the window's near end, and there the four SRAMs'
leads spread from 0.305 to 0.411 ns, so no delay cell could bring the first under 0.3 ns without taking it below
0.15 ns. At 140 MHz two root stages fell 9 ps short. The window's far end at 120 MHz is now 0.6 ns, since the lead
costs only setup at the SRAM inputs, and the 140 MHz grade may take a third root stage (a335698). The clock
report's routed bounds stayed. The derivative's branch was inside its window and its layout did not change with
these settings.

The layouts of a335698, rebuilt from the clock tree stage, and those of the clean release build at fe30598 are
the same files, whose digests are flow/release_1_8.sha256.

.. figure:: layout_period.png

   The 120 MHz grade's final layout, the framer's row timer and period registers marked. runs/layout_period_140.png
   and runs/layout_period_sp.png show the other levels.

Sign-off
--------

Figures of sign-off's record run (``signoff run --record``) on these layouts, against release 1.7's rows of
runs/signoff.csv:

==========================  ==================  ==================  ==================
Figure                      120 MHz             140 MHz             Derivative
==========================  ==================  ==================  ==================
Setup slack, ns             +1.156 → +1.348     +0.334 → +0.434     +1.408 → +1.400
Hold slack, ns              +0.110 → +0.137     +0.137 → +0.128     +0.126 → +0.123
Power, mW                   55.99 → 56.14       65.52 → 65.58       54.16 → 54.54
Synthesized cells           23,490 → 23,730     23,677 → 23,842     24,200 → 24,431
Cell area, µm²              459,736 → 463,824   464,274 → 465,604   468,317 → 471,579
Wire length, mm             1,217 → 1,206       1,234 → 1,217       1,197 → 1,244
Placed cells                28,122 → 28,357     28,583 → 28,639     28,680 → 28,817
==========================  ==================  ==================  ==================

The size check, now at 46,500 cells with the planned 31,000, passed in every level. Every other target of the
levels' limits and goals was met. The 32 new flops have asynchronous resets, so the reset ports' exceptions
reach 64 more endpoints (830 against 766, 1,048 against 984 in the derivative). The fill report, our estimate
with the metal fill, gives +1.121 / +0.140 ns at 120 MHz, +0.226 / +0.130 ns at 140 MHz and +1.205 / +0.129 ns in
the derivative (setup / hold). At 140 MHz the fill costs 0.21 ns of setup on a window-square to direction-sum
path, against 0.05 ns on release 1.7's layout. The density deck (sign-off's drc check with density on, 12 to 13
min a level) failed only the global minimums AFil.g and TM2.c, as at every release, with Activ at 30.28, 30.29
and 30.34%.

Release runs
------------

``make -j3 release`` on a clean clone of fe30598, the three levels side by side, took 31 min 52 s::

    SIGNOFF FAIL smiltene_eps-rtl (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults
    SIGNOFF FAIL smiltene_eps_140-rtl (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults
    SIGNOFF FAIL smiltene_eps_sp (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults

Every project check passed. Coverage was 99% of lines and 98.3% of branches in the grades and 99.1% and 98.5% in
the derivative. The same command on a clean clone of d6799c2, whose testbench has the frame over the period cap
and whose pending rows carry the new survivors, took 23 min 59 s. It gave the same three verdicts with 25 of 30
mutants caught in every level, rebuilt all six layout files equal to flow/release_1_8.sha256, passed every project
check and the record check, and raised branch coverage to 98.86% in the grades and 99.00% in the derivative. The lines left are the framer state machine's default branch, which no state code reaches, the
period register's cap, which the testbench reached only later (section Mutants), and the core gate's assertion,
whose condition only scan shift meets. Sign-off's rtl check proved the next state of all but 360 of 11,562
compare points in each grade and 356 of 11,717 in the derivative, which rest on 20,000 random cycles, against
476, 475 and 481 on release 1.7's RTL::

    note: not a full proof: 360 of 11562 compare points rest on 20000 random cycles (u_datapath.gen_direction[0].u_direction_unit.square_sum[10], ...)

Mutants
-------

The changed RTL gave sign-off's mutant check a new draw. In the release run it caught 24 of 30 in every level,
with survivors 1, 4, 14, 17, 20 and 26 in the grades (control 19 of 20, survivor 106) and 2, 14, 17, 18, 21 and 27
in the derivative (control 18 of 20, survivors 94 and 108). 1, 4, 14 and 17 (2, 17, 14 and 18 in the derivative)
are release 1.7's survivors on the same lines, with the reasons of run record Verification closure, section
Survivors. Two are new:

- 20 (21): the row timer's + 1 becomes + 0. The period register then holds P − 1 and the row is due at timer ≥
  P − 1, the same condition, so the two differ only at the 65,535-cycle cap, which no run reached. The testbench's
  run line_period gained a frame of two lines 65,600 edges apart, whose virtual rows must follow one another
  65,535 edges apart (327,764 edges). With the mutant as a patch (tests/mutants/survivor_20.patch) it fails::

      BENCH FAIL at edge 325174: line period: output (0, 0) at edge 325175, due at 325172

  and make compare-sp-patched with the same patch differs at core cycle 325,170. make mutant-survivors now
  requires line_period to pass on the RTL and fail on this patch.
- 26 (27): the case match of the read enable's FLUSH item is inverted, so the enable is 1 in every FLUSH cycle and
  follows the FLUSH expression in every other state. The extra reads fall in the border slots of virtual rows,
  whose column the window ignores (REPEAT), and port B reads column 0 again before the next slot. The reads that
  are lost (a bubble at column L − 1, GAP with L = 1, IDLE) leave the same address's data on DOUT, since the
  row's own write goes to another column and DOUT holds. In the derivative the extra border reads load the
  capture and holding registers only for REPEAT slots, and no pair waits to be written in FLUSH, because the last
  real line finishes its writes in its border slots. The comparison with release 1.4 agreed in all runs with the
  patch, with the RTL's assertions off, and so did all 27 testbench runs and random seeds 2 to 9; the derivative's
  34 compare-sp runs agreed as well. The framer's own read checks stop every run with the assertions on. The
  check's proof gives "Networks are not equivalent", frame 1, from a start that the reset excludes.

Sign-off's function checks at 1931bd6, with the new frame (``signoff run --only lock,design,bench,mutants,coverage``,
each level with its own output folder, 413 to 429 s) caught 25 of 30 in every level, one below the bar, with
the survivors above less 20 and 21. signoff/pending carries the three levels' rows with a 'tool:' reason, so the
derivative, signed off in release 1.7 at 26 of 30, is no longer signed off: its new draw has two new survivors,
21 and 27, of which the new frame catches 21. make mutant-survivors::

    unpatched RTL: every row check holds in random geometry input_errors filter
    unpatched RTL: run line_period passed
    survivor 20: run line_period failed: BENCH FAIL at edge 325172: output (0, 0) 0x00 missing at edge 325172
    survivor 1: ports same, white-box caught (by random geometry input_errors filter)
    survivor 4: ports same, white-box caught (by random geometry input_errors filter)
    survivor 14: ports same, white-box not caught, RTL assertion in random:smiltene_eps.sv:200 ...
    survivor 17: ports same, white-box not caught, RTL assertion in random:eps_framer.sv:327 ...
    survivor 26: ports same, white-box not caught, RTL assertion in random:eps_framer.sv:327 ...

CI
--

``bash .ci/run`` on a clean clone of 60b534d with an empty HOME passed 29 of 29 steps in 12 min 18 s, the
function sign-off of the three levels taking 420, 433 and 438 s with the mutant check open on the pending rows.

What failed or went unchecked
-----------------------------

- The first layout run stopped at the clock tree in both grades (section Layout).
- The first period rule, the last two lines', failed the review and was replaced before any layout was kept.
- The sign-off bench takes at most 12 runs, and the first record run failed its design check with line_period as
  a thirteenth; it now runs with cases.
- The 65,535-cycle cap was first checked only in the reference model's self-test, and mutant 20 survived the
  release run for it.
- The release run at fe30598 had the testbench before the cap frame. Its layouts and physical figures hold for
  the later commits, whose changes lie in the testbench, tests/mutants, signoff/pending and documents.
- make compare-sp-patched has no variable for the testbench's plusargs, so the derivative's runs of survivor 27
  with the assertions off were started by hand.
- The fill report's 140 MHz setup of +0.226 ns is our estimate, and sign-off's extraction does not see the fill.
- The kit's extra DRC rules were not run on these layouts.
