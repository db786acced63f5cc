==========================
Smiltene-EPS Design Review
==========================

The plan was reviewed before design work by working concrete cases through it, and each fault found has a
failing case. The first nine came from that review and the last four from reading the plan again while the
specification was written. The plan and Smiltene-EPS Specification include all the fixes. The last column names
the testbench run (+test=NAME) or the run record (First synthesis, First layout, RTL freeze sign-off) that
shows each case handled.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With 11 taps an output pixel needs the input pixel five lines below. That pixel arrives one line (517
       cycles at 512-pixel lines) after the pixel from which the 14-cycle latency is counted, and the borders
       would need five idle cycles and five idle lines where the input gives four. A rule that chose the
       kernel length closest to 31,000 cells would have picked 11 taps whenever 9 taps came out below about
       27,000.
     - critical
     - TAPS stays 9. The first synthesis count is recorded, and the planned size is corrected if it is far
       from 31,000.
     - First synthesis, section Cell count
   * - 2
     - With the last compare level in a stage of its own, stage E6 uses about 2.95 ns of 8.333 ns and leaves
       65% of the period unused. The tail from a registered direction to the clamp, about 7.3 ns, is too
       long for one stage and too short for two.
     - critical
     - The last compare shares E6 with its buffer tree and the tap select. Five stages from the window to the
       output register, latency 8. The first synthesis reports each stage.
     - First synthesis, section Stage delays (69 to 73% used at E2 to E7), and RTL freeze sign-off, section
       Figures (80 to 87% used on the routed layout)
   * - 3
     - GAIN was copied at the input start of frame. At minimum blanking the next tuser comes one cycle after
       the last border slot, so the last 7 output pixels of a frame left with the next frame's gain. An AXI
       reset between frames did the same.
     - major
     - The output stage takes its gain with the start-of-frame marker of output pixel (0, 0). Every output
       flag travels as a marker with its pixel.
     - gain_timing
   * - 4
     - The end of a frame was found when no line started within a set time after the last. A legal gap of 5
       idle cycles after a gap of 4 then ended a frame after two lines, and a one-line frame gave no time to
       measure.
     - major
     - FRAME_LINES register. Four virtual lines of LINE_LENGTH + 4 cycles follow the last line.
     - geometry (random gaps of 4 cycles or more, frames of 1, 2, 4 and 5 lines)
   * - 5
     - A reset of one domain alone changed flops that the other domain samples between its own edges, so a
       start of frame could capture LINE_LENGTH as 0 or 768. STATUS could still be accessed while the core
       was in reset.
     - major
     - Flops read by the other domain take their domain's synchronized reset on both edges. A STATUS access
       during a core reset is answered SLVERR.
     - core_reset, axi_reset, both_resets (in mid-traffic, in each phase of the 2:1 clocks, with an access in
       the first cycle after each reset)
   * - 6
     - A STATUS write registered on axi_clk was seen by the core for two core cycles, so a flag set in the
       second cycle was cleared and lost.
     - major
     - A toggle on axi_clk clears the flags for one core cycle, and a set in that cycle wins.
     - status_clear (a flag set in each of the two core cycles after a STATUS write)
   * - 7
     - Metal1 followpins and Metal5 straps both run horizontally and never cross, so rails away from a strap
       would float and the grid and IR checks would fail.
     - major
     - The followpins join the vertical TopMetal1 straps through via stacks. Metal5 straps cross the SRAMs'
       Metal4 supply pins and join TopMetal1.
     - First layout, section Timing, and RTL freeze sign-off, section Figures (grid and ir passed, 0.08%
       drop)
   * - 8
     - The kit's Liberty allows a fanout of 8 on any net, which sign-off holds, so copies sized for the 16
       sinks of the requirements would leave buffers in the E3 paths.
     - minor
     - The copies of the center taps and the direction are sized for 8 sinks.
     - First layout, sections Checks (fanout check after placement) and Timing (sign-off electrical check)
   * - 9
     - The plan took 0.15 ns for the scan flop setup, where the slow corner gives about 0.30 ns, and counted
       75 window positions with squares where 77 are needed.
     - minor
     - Figures corrected. The SRAM read keeps about 1.0 ns.
     - First layout, section Timing (the SRAM read is the worst setup path, +1.013 ns after routing)
   * - 10
     - The output stage loaded GAIN from the register at output pixel (0, 0), four lines after the start of
       frame, so a GAIN write or an AXI reset in those four lines changed the frame in progress.
     - major
     - GAIN is copied at the input start of frame, and the output stage loads its own copy from it when the
       (0, 0) marker enters E2.
     - gain_timing
   * - 11
     - An asynchronous reset assertion in one domain could catch registers that the other domain reads in the
       middle of a write through their enables, so a LINE_LENGTH write from 0x200 to 0x100 could be captured
       as 0x300 or 0.
     - major
     - Every control flop of a domain and every flop that the other domain reads takes the reset synchronized
       on both edges, so assertion too falls on a clock edge.
     - core_reset, axi_reset, both_resets
   * - 12
     - An AXI reset alone after an odd number of STATUS writes returned the toggle to 0 while the core's copy
       held 1, so the core repeated the last clear and could lose a flag set since.
     - major
     - The AXI reset clears the mask with the toggle, so that difference clears nothing.
     - status_clear (an AXI reset after one to four STATUS writes)
   * - 13
     - A frame with more lines than FRAME_LINES sent its extra lines into the bottom flush, and the plan did
       not say which of the two won.
     - minor
     - Settled. The extra lines are dropped, the flush completes, and UNFRAMED records it.
     - input_errors

Speed grade 140 MHz
-------------------

The plan of the 140 MHz grade was reviewed against its budgets. It had no serious fault. The two minor ones
below are fixed in the plan and in section Speed grade 140 MHz of the specification. The cases for the SRAM
read with its clock lead, the SRAM inputs, hold at the fast corner, the logic stages, the transfers between
the clocks, scan shift, latency, the frame rate and the limits were worked through without a fault. The last
column names the run record (Speed grade 140 MHz) and the checks of the release run that cover each case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 14
     - The plan gave the port budgets before the uncertainty and the flop's setup, and against the wrong
       reference: 3.84 ns for a pixel input path. Counted from the mean register clock arrival with 0.25 ns of
       uncertainty and 0.35 ns of setup taken off, it is 3.24 ns, so a 3.5 ns input path that fits the plan
       fails sign-off by 0.26 ns. Pixel paths lose 1.19 ns and AXI paths 2.38 ns against their slack at
       120 MHz.
     - minor
     - The plan states 3.24, 3.14, 5.38 and 5.73 ns, and the grade's first timing run reads the port and
       axi_clk paths as well as the stages.
     - the grade's sign-off slack, and the port and cross-clock paths in Speed grade 140 MHz, section Timing
   * - 15
     - An RTL change made for the faster grade could add a register stage, which would move the 120 MHz grade
       from 8 to 9 cycles too, break the drop-in and move the compositor's fixed offset.
     - minor
     - An RTL change for the grade moves logic between the existing stages and adds none, so both grades keep
       8 cycles. None was needed.
     - netlist latency check of both grades' routed netlists (make signoff), 8 cycles each

Smoothing bypass (release 1.2)
------------------------------

The plan of the smoothing bypass and of its functional ECO on release 1.1's layouts was reviewed across
operation, limits and budgets. It had one major fault and two minor ones, all fixed in the plan. The bypassed
image at every border, frame boundaries at minimum blanking and in 1 by 1 frames, a CONTROL write at a start of
frame, each reset alone, the broken input rules, the 2:1 clock relation, the multiplexer's timing in the
released stage at 7.142 ns, the port budgets at 140 MHz, scan chains without a new lockup latch, a clock tree
that gains only sinks, an unchanged LEF, the frozen keys and the frame rate were worked through without a
fault. Row 19 is the finding of the review of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - Copying the whole fan-in cone of the output register from the new synthesis would replace the released,
       repaired output stage (the weighted sum, the gain product, the rounding and the clamp: a few hundred
       cells in the 140 MHz grade's critical region) by unrepaired cells, and the ECO has no sizing step, so
       the 1.0 ns of E7 slack would no longer hold.
     - major
     - A patch at fixed cut points. Every released E7 cell stays, eight 2:1 multiplexers go between the
       existing D nets of the output register and its D pins, and only cones that the layout lacks come from
       the new synthesis; dead gates are swept. The new nets are repaired for hold, slew and fanout.
     - the frozen check of both grades' sign-off (cells removed and new sinks, all excepted by name), the
       ECO run record's patch by kind and worst paths through the new logic
   * - 17
     - A reading of the plan took BYPASS at the input start of frame and GAIN when output pixel (0, 0)
       arrives, so GAIN and BYPASS written in one burst 1,000 cycles into frame n gave frame n smoothed with
       the new gain and only frame n + 1 bypassed.
     - minor
     - BYPASS is copied exactly where and when GAIN is: the framer's shadow at the input start of frame, the
       E1 marker, and the output stage's copy loaded with the gain copy.
     - bench run control_burst, in the sign-off bench's gain_timing group (GAIN and CONTROL written one after
       the other at each offset around a start of frame, each frame checked against the rule)
   * - 18
     - A committed routed database as the ECO's start would be a large generated file, and would not show that
       the released layout can be rebuilt.
     - minor
     - The start is rebuilt by make from release 1.1's commit, by its own RTL and scripts, and its DEF is held
       to committed digests.
     - eco-start-check in every ECO build, and eco-start-check-bad (a moved component fails it)
   * - 19
     - The scan capture check opened the AXI register clock gates in only 1 to 4 of its 32 patterns.
     - minor
     - The patterns are loaded so that every clock gate, and CONTROL's hold multiplexer, is seen open and closed
       in at least 8 of 48 patterns; the check prints the count for each and fails where one is short.
     - netlist-capture of both grades' routed netlists (make signoff)

The plan of the spare cells of release 1.3 was reviewed across operation, limits and budgets. It had two major
faults and two minor ones, all fixed in the plan. The cluster area, ties within the fanout of eight, the 85
clusters from the floorplan's channel and east region, the distance to a spare, the utilization, the placed
count, the unchanged synthesized count, the mix of kinds against release 1.2's needs and the held spare flop
were worked through without a fault. Row 24 is the finding of the review of release 1.2. Two faults of the
plan were found while it was built, and are listed in the run record Spare cells rather than here: its cluster
of 14 spares is 13 by its own table, and the tree of release 1.2 has room for too few flops on its leaves.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 20
     - Spare scan flops fail the project's own scan checks. With 85 spare sg13g2_sdfrbpq_1 the floorplan check
       finds 85 scan flops in no chain and 85 scan enables not from scan_en, the netlist chain check counts 85
       flops more than it shifts, and the capture check's chain order fails to trace, so make signoff fails
       on both grades while the sign-off command passes.
     - major
     - Spare flops are outside the function and outside full scan. The scan and setup checks leave out
       instances named spare_* by name, print how many, and still fail on any other unchained flop or
       unconstrained endpoint.
     - each check passing on both spare layouts with its count (make signoff), and make scan-checks-bad (one
       functional flop off its chain, or its data input open, fails each check)
   * - 21
     - The flow from RTL breaks with spares. With their clock pins tied low the setup check reports 85
       unclocked register pins and stops CI's placement step; placed before stitching, the spares join the
       chains and shift a constant 0 into each.
     - major
     - The spare flops' clocks are on the tree, and the grid is placed as the last step after global
       placement, after stitching and before the clock tree. The setup check passes spare_* endpoints by name
       with a count.
     - CI's placement step from RTL (both grades) with the spare check on the placed layout
   * - 22
     - A spare flop clocked only in a later metal-only change can break the clock slew limit with no
       metal-only repair, as a new flop away from its leaf's sinks did in release 1.2 (201 ps at the typical
       corner against 150 ps).
     - minor
     - Each spare flop sits beside the loads of a clock net with room and is on that net from release 1.3,
       so its slew is measured at sign-off and a change leaves the tree alone.
     - sign-off's clocks check and make spare-clock-slew (every corner) on both spare layouts, with each flop's
       net in the spare list
   * - 23
     - No digest of release 1.2's layout was kept, so a rebuilt start could not be shown equal to the released
       one by its DEF.
     - minor
     - The rebuild from release 1.2's commit passed a whole sign-off run in its own checkout, with its rebuilt
       and record checks, and its DEF digests are committed and hold every later rebuild.
     - spare-start-check in every spare build, and spare-start-check-bad (a moved component fails it)
   * - 24
     - Release 1.2 instantiated eight kit buffers directly in the output stage's RTL.
     - minor
     - They sit behind a wrapper module of their own (eps_keep_buffer), like the clock gate. Synthesis differs
       only in their eight instance paths.
     - sign-off's equivalence and rtl checks on both spare layouts, and the bench, coverage and mutant checks
   * - 25
     - Splicing only the changed nets back can short them to neighbours that the scratch route moved, and
       nothing kept the changed nets off Via4 and Metal5.
     - major
     - In the scratch route every other net's wiring is special wiring, and the changed nets route on Metal1 to
       Metal4 alone. Nets within 20 µm of a changed net's cells that lie wholly on Metal1 to Metal4 stay
       movable instead, and each one that moves is spliced back as a changed net (13 at 120 MHz, 16 at 140 MHz);
       the splice checks every other net against the start's DEF. A net wired above Metal4 is never changed.
     - sign-off's routing, drc, lvs and frozen checks (layers Via4 to TopMetal1) on both grades, and make
       gds-compare against release 1.3's GDS
   * - 26
     - A HOLD flop on a register's own gated axi_clk leaf takes no edge when HOLD alone is written.
     - major
     - HOLD is a spare on ungated axi_clk and settings_copied one on free core_clk, each traced from its clock
       pin to the port in the start database, with the path printed.
     - the plan's trace in make hold-final, and make netlist-hold on both grades' routed netlists
   * - 27
     - HOLD on the raw AXI reset could drop within the copies' setup window and split a frame's settings.
     - minor
     - HOLD takes the AXI reset that is synchronized on both edges, on the nearest net of that reset.
     - +test=hold_resets, and the reset check on both routed netlists
   * - 28
     - HOLD as CONTROL's bit 1 would be set by software of release 1.3 that writes CONTROL = 0xFFFFFFFF.
     - minor
     - HOLD is a register of its own at 0x18; 0x14 stays unmapped and CONTROL's bits are unchanged.
     - +test=hold_registers, +test=control_strobes and +test=registers
   * - 29
     - The used spares keep spare_* names, which might leave the equivalence check without a register match.
     - minor
     - The names stay. Both checks matched the used flops to the RTL's registers by function, and an unmatched
       point fails the check.
     - sign-off's equiv and rtl checks on both grades
   * - 30
     - The frozen section dropped placement.
     - minor
     - placement stays, with base_layers and an empty except list.
     - sign-off's frozen check on both grades (cells added, removed, resized and moved all 0)
   * - 31
     - The spare section counted 14 cells and 30 inputs a cluster where the built grid has 13 and 29.
     - minor
     - The specification gives the built grid.
     - the spare check's counts on the start and final layouts
   * - 32
     - Found while writing the RTL: the framer's test for a single-pixel line read LINE_LENGTH itself at a
       start of frame. Under HOLD a kept frame of one length would then start as a frame of the register's
       length when either is 1.
     - major
     - The test reads the kept copy when the copies do not load. In the layout it is a multiplexer between the
       released decode and a new decode of the kept copy.
     - +test=hold_settings and +test=hold_timing, which fail on RTL with release 1.3's test
   * - 33
     - Found in the 140 MHz layout: 12 copies have a select on three nets of the start of frame's tree that are
       wired on Metal5, so their selects can't be gated without changing Metal5.
     - major
     - Those copies keep their selects, and a spare multiplexer feeds each its own value in place of the
       register's bit while the settings are held. The late start of frame keeps its path.
     - sign-off's frozen and equiv checks on the 140 MHz grade, make netlist-hold, and +test=hold_settings
   * - 34
     - Found in the 140 MHz layout: a new wire ran beside the core_clk port net, which the scratch route saw as
       special wiring at the minimum spacing, and added 18 fF to it. Every core_clk sink came 34 ps later at
       the slow corner, and axi_clk's mean insertion fell to 0.072 ns under core_clk's, against 0.05 ns.
     - major
     - The clock tree's nets keep their non-default spacing from new wiring by obstructions in the scratch
       session. The offset is -0.046 ns again (release 1.3: -0.042 ns).
     - the clock report of make signoff on both grades

Power recovery (release 1.5)
----------------------------

The power recovery plan of release 1.5 was reviewed across operation, limits and budgets. It had four major
faults and two minor ones, all fixed in the plan and in section Power recovery of the specification. The SRAM
energies and the SRAM power of release 1.4, the bit mask as a write enable per bit in the SRAM model, the write
two columns behind the read for line lengths 1 to 512, window rows above the frame in rows 0 to 7, virtual rows
without writes for frames of 1, 3 and 5 rows and of multiples of 8, a start of frame in mid-line, in a border, in
a gap and in the flush, each reset alone and together, BYPASS and HOLD frames, the across term as the k = 1 pair
of direction (d + 4) mod 8 in all eight directions, the fanout of the pair sums, the stage rule at E2 and E6 in
both grades and the SRAM input setup with the 140 MHz lead were worked through without a fault. The plan's count
of flops saved in the delay line was also corrected, to 28 pairs and 588 flops.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 35
     - The cut was planned from the released layouts (71.84 and 83.71 mW), but the release is built by the flow
       from the RTL, whose layouts of the same RTL draw 72.21 and 84.61 mW, since the SRAM clock branch makes the
       insertion 0.3 ns longer at 120 MHz. With goals at 85% of the released figures the cut needed is 11.15 and
       13.46 mW, not 10.78 and 12.56 mW, and the new flops were not counted either.
     - major
     - Every before figure and the breakdown come from the layouts from the RTL, with the released layouts for
       comparison. The needed cut and the new flops are stated, and the measured breakdown decides any further
       step.
     - the run record Power recovery, with the breakdown on both bases (make power-breakdown) and each change's
       measured gain, and the power goal in each grade's sign-off configuration
   * - 36
     - The floorplan check held the starting utilization to 53.0 ± 1.5%. About 550 fewer flops and their tie
       cells leave about 50.6% in the frozen outline, so the check would fail a correct layout.
     - major
     - The outline stays frozen. The check holds the frozen die and core outline and reports the utilization
       against the 53.0% of RTL freeze, and no logic is added to reach a size.
     - the floorplan check (scripts/check_floorplan.tcl) on both grades, and make floorplan-check-bad, which
       fails it on a copy with a wider die
   * - 37
     - The plan lowered the 120 MHz setup target from +1.0 to +0.5 ns to pay for downsizing. The worst path in
       both grades is the SRAM read, which downsizing does not shorten, so the margin would be given up for
       nothing.
     - major
     - The targets stay +1.0 ns (120 MHz) and +0.3 ns (140 MHz). Downsizing acts only on paths above them, and
       the budget counts no saving from it.
     - sign-off's setup figure in both grades against the targets, in the run record Power recovery
   * - 38
     - A new base routes the wiring behind every pin again. The layouts from the RTL already differ from the
       released LEF in the antenna figures of most pins, the LEF compare left antenna figures out, and release
       1.4's integration notes told the chip that its antenna check was unchanged.
     - major
     - Outline, pin shapes and layers, obstructions and supply pins stay release 1.4's. The pins' antenna
       figures and the Liberty change, the compare lists every antenna change, and the integration notes tell
       the chip to take the new LEF for its antenna check and the new Liberty.
     - make views-compare (in make signoff) against release 1.4's LEF of each grade, with its antenna list, and
       Smiltene-EPS Release Notes, section Release 1.5
   * - 39
     - The 140 MHz goal was 71.16 mW. 85% of 83.714 mW is 71.157 mW, so 71.16 mW would pass a cut of 14.99%.
     - minor
     - The goal is 71.15 mW.
     - the power goal in the 140 MHz grade's sign-off configuration (signoff/smiltene_eps_140_rtl.toml)
   * - 40
     - A new net on eight pins also drives the next flop's scan input once the chains are stitched, a ninth load
       against the Liberty's fanout of 8. This holds for the new pixel on the eight A_DIN pins of a bit, a mask
       bit on the eight A_BM pins of its byte and a select code bit on eight gates.
     - minor
     - The scan input is counted. The new pixel reaches A_DIN through two copies of four pins each, each mask
       bit gets one repair buffer, and the specification lists every new net with its loads and its fix
       (section Power recovery, subsection New flops and fanout).
     - sign-off's electrical check on both grades
   * - 41
     - Found on the layouts, not in the review: sign-off's mutant check catches 25 of 30 mutants of the new RTL,
       one under its bar. Three survivors are new: the row count saturating at 9, the new-pixel input of window
       row 1 (used only in row 0 of a frame, where no output is formed) and a row source in a flush with a row
       count of zero (which a FRAME_LINES of at most 1,024 never gives). None moves an output port.
     - minor
     - None in the design, which follows the specification's row rule and is not changed to remove a mutant.
       White-box checks of the row sources catch the first two, and the check stays open in the pending list.
     - make mutant-survivors, signoff/pending, and run record Power recovery, section Mutants

Single-port derivative (release 1.6)
------------------------------------

The plan of the single-port derivative was reviewed across operation, limits and budgets. It had two major
faults and three minor ones, all fixed in the plan and in section Single-port derivative of the specification.
The macro areas, the outline arithmetic, the channel height, the pin edge with the R0 and MX placement, the gain
of about 1.2 ns in clock to A_DOUT with the read's slack, the energy per pixel, and the schedule at full rate,
with bubbles and at 512-pixel lines, where no read and write meet on one SRAM and every pair is written after
its word's read, were worked through without a fault. Row 47 was found in the layout and row 48 by sign-off.

``make compare-sp`` runs release 1.5's RTL and the derivative's side by side, in Verilator and in the four-state
simulator, under every run of the testbench with a fourth random seed and under the directed cases of
tests/compare/sp_cases_tb.sv (line lengths, line gaps, late and early tlast, bubbles, resets and register
traffic), and compares every output port in every cycle. ``make compare-sp-bad`` runs the same on a copy of the
derivative without the half-pair write and passes only when the comparison fails in both simulators.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 42
     - The plan gave no rule for the SRAMs and the capture flops in border cycles. With L = 5 at full rate the
       last pixel (column 4) is captured from A_DOUT while the holding register takes column 5, which no line
       wrote. Counted as cycles that await an even column, the border cycles read word 0 where the line's last
       pairs must be written. Counted as cycles that await an odd column, they move column 5 into the capture
       flops, which only the window's repeat of its own east column keeps from the outputs. Even lengths looked
       right only because the holding register then holds column L − 1.
     - major
     - In border cycles no SRAM reads, and the capture flops and the holding register keep their values. The
       wrapper asserts that no cycle reads while the framer's read enable is low.
     - make compare-sp (the lengths case, 1 to 7, 511 and 512 pixels, with no two lines alike) and the
       wrapper's assertions in every simulation
   * - 43
     - A line that starts inside the border meets the pending writes. With the next line's first pixel one
       cycle after tlast, the slot's SRAM would have to write the last pair while both SRAMs read word 0.
       Dropping the write leaves line n − 8's column 4 in the slot (40 wrong outputs), deferring it writes into
       the next line's slot, and after odd lines without idle cycles the backlog grows by one pair a line.
     - major
     - The specification states the interface's rule, which release 1.5 already keeps: a pixel with tuser = 0
       in the four border cycles is dropped and sets LINE_GAP, so the border cycles always happen, no read falls
       in them and no backlog builds. A tuser = 1 there starts a new frame and drops the pending writes, whose
       outputs are not produced.
     - make compare-sp (the gaps case: 0 to 3 idle cycles after rows 2, 8 and 11 of lines of 4 to 7 pixels,
       and after row 9 of lines of 511 and 512, each with tuser 0 and 1)
   * - 44
     - The single-port macro needs 1.05 ns of hold on A_DIN and A_BM at the slow corner and 0.41 ns at the
       fast corner, so hold is hardest at the slow corner, where the plan set no hold target.
     - minor
     - Hold at least +0.05 ns at both corners in both modes. The SRAM clock leads its registers by 0.6 to
       1.2 ns and pays most of the hold, and the hold buffers on those pins (66) are counted in the area and
       power figures.
     - sign-off's hold figures, +0.410 ns at the slow corner and +0.126 ns at the fast one in both modes
       (+0.478 and +0.174 ns at the SRAM inputs), and its power figure, 54.16 mW against 55.99 mW
   * - 45
     - The grid text placed the VDD straps over the SRAMs by the two-port macro's VDD! band, 47 µm from the pin
       edge. On the 256x64 macro VDD! reaches only 38.8 µm from the pin edge and VDDARRAY! runs from 45.5 to
       118.8 µm, so a strap in the gap between them would connect to neither.
     - minor
     - The Metal5 straps over each SRAM are placed from that SRAM's own VDD! and VDDARRAY! shapes, found by
       query, with at least two VDD straps wholly inside each band, and a check after the grid counts them.
     - the grid check of the floorplan stage (2 and 3 straps over gen_ram[0], 2 and 4 over gen_ram[1]), and
       sign-off's grid, IR (0.08%) and LVS checks on the derivative
   * - 46
     - The half pair of a line of odd length, written with the mask on its slot's 16 bits, would also write the
       odd byte of its word, column L, with whatever the odd-byte select carries in that cycle.
     - minor
     - The half pair is written with the mask on its one column's 8 bits.
     - make compare-sp (odd lengths, and the late_last case with tlast up to four pixels after LINE_LENGTH),
       and make compare-sp-bad
   * - 47
     - Found in the layout: the SRAM clock window first started at 0.7 ns. After the spare grid of the channel
       changed from 7 × 3 to 7 × 4, the clock tree stage found no level that put both SRAM clock pins 0.7 ns
       ahead of their capture flops, the best being 0.681 ns at level 0 with two root stages, and stopped.
     - minor
     - The window's near end is 0.6 ns, and hold repair covers what the shorter lead leaves. The clock report
       holds the routed layout to 0.5 to 1.2 ns.
     - the clock tree stage's leads (0.682 and 0.686 ns), the routed leads in the clock report (0.717 and
       0.719 ns), and sign-off's hold figures at both corners
   * - 48
     - Found by sign-off: the mutant check on the derivative catches 25 of 30 mutants, one under its bar of 26,
       and the control draw passes with 18 of 20. The survivors are 2 (the row count saturating at 9, which
       changes no row source), 7 (the core reset synchronizer's scan bypass inverted on the net that only
       enables the SRAM wrapper's assertions, and only with scan_mode = 1), 14 (the core gate's enable held
       high, so the filter clock never stops), 17 (bit 2 of the new pixel stuck at 0 at an input of the row
       select, where window rows 1 to 8 take the new pixel only in row 0 of a frame, which forms no output) and
       18 (the read enable high in the first border slot of each virtual row, where nothing writes and the
       window repeats its own east column), and in the control draw 94 (the half-pair condition true in every free cycle of an
       open pair, which writes the even byte early and the full pair after it) and 106 (column_op without its
       reset, which it takes at the first edge in reset from the cleared slot kind anyway). The check's list
       gives each as "survived". Its proof that a mutant changes no output ends with "No output failed in 7
       frames" and "Reached limit on the number of timeframes (8)" on 2, 17 and 18, and with "Networks are not
       equivalent" on 7 and 14 (frame 0) and on 94 and 106 (frame 3), from a start of zeros with every input
       free.
     - minor
     - None in the design, and the RTL was not changed to remove a survivor. 2, 14, 17 and 18 are release
       1.5's survivors 1, 14, 4 and 17 on the same lines of RTL, which moved no port there (make
       mutant-survivors). The RTL's own assertions forbid 18 (a read in a border slot) and 94 (a half pair
       meeting a full one): with 94 patched in, make compare-sp-patched stopped on that assertion in all 33
       Verilator runs. The check's mutated design leaves assertions out. 7 was not simulated, because the
       testbench never raises scan_mode. The check stays open in signoff/pending with its figures.
     - sign-off's mutant check on the derivative (its list and proof logs), and signoff/pending

Verification closure (release 1.7)
----------------------------------

The plan of the verification closure, which changes only the testbench, was reviewed across operation, limits
and budgets. It had three major faults and two minor ones, all fixed in the plan. The edge outcomes of the
interface's section Resets against the two-flop synchronizer, the STATUS answers around a core reset, the reason
for survivor 1, the bound behind survivor 30, the mapping of the survivors between the two draws, and that a
scan-mode run can pass on the netlists from random starts were worked through without a fault. Rows 54 to 56
were found while the tests were written.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 49
     - The plan read the derivative's survivor 7 as a change of the function-mode reset, which the edge tests in
       function mode would catch. The core_reset run already puts a start of frame at edges m and m + 1, which a
       reset taken straight from the port would accept, so the survivor changes only the bypass arm, which
       scan mode alone selects.
     - major
     - The mutant's change was read in the check's list and repeated from its run's command file (the bypass
       arm gives core_rst_n inverted with scan_mode at 1). The interface states what a reset does in scan mode,
       and a scan-mode run tests it.
     - +test=scan_resets in every level, make scan-reset-bad (a copy without the bypass fails it), and the
       derivative's mutant check, which catches 7 in that run
   * - 50
     - New runs as new entries of the design files would pass the command's limit of twelve bench runs, which
       every level already reaches.
     - major
     - New tests are appended to the names of existing entries, after the tests already there, so that their
       stimulus and random order stay.
     - sign-off's design check (12 runs in each level), and the earlier tests' end edges and mismatch counts,
       equal to release 1.6's in every entry
   * - 51
     - Some edge checks could not fail. A core reset with a single pixel at edge n and nothing in flight leaves
       every output at 0 whatever the design does, the STATUS clear was missing from the list, and the 2:1
       clock relation offers AXI handshakes only on every other core edge.
     - major
     - Each reset falls while output lines are valid from n − 1 to n + 2, each pixel is paired with a STATUS read
       at the next axi_clk edge, a STATUS clear crosses to the core at n, n + 1 and n + 2, the core reset runs in
       both phases, and a check that no design could fail is run but not counted.
     - +test=core_reset_edges, axi_reset_edges and both_reset_edges with their tallies, and make edges-bad
   * - 52
     - With the synchronizers bypassed, a reset port changed at the falling edge of axi_clk meets a rising edge of
       core_clk and races the core's start-of-frame copy of the registers, so the RTL and a netlist without
       delays may disagree.
     - minor
     - Every reset port changes at a falling edge of core_clk, and the interface calls resets in scan mode a
       test mode that is not timed.
     - the testbench's reset edge check, which fails any other change in every run, and sign-off's gate-level
       check of every run on the synthesized and final netlists
   * - 53
     - Two targets contradicted the plan or the owner's aims. Every level was to sign off PASS, though the plan
       expects none of the grades' survivors to be reachable, and CI was allowed 30 minutes against an aim of
       20.
     - minor
     - Only the derivative is expected to sign off PASS. The grades keep their pending row with each survivor's
       verdict and reason unless a new test reaches one, and CI is aimed at 20 minutes.
     - the release run and the CI record (run record Verification closure)
   * - 54
     - Found on the way: row 48 says that the derivative's survivor 7 inverts the bypass on a net that only
       enables the SRAM wrapper's assertions. The check's mutated design shows that the net, named after one of
       its loads, is the core's internal reset, which clears 69 of the design's 88 reset processes.
     - minor
     - None in the design. The record of the verification closure gives the net, and the scan-mode run catches
       the mutant.
     - the derivative's mutant check, which gives 7 as caught by the run that holds scan_resets
   * - 55
     - Found on the way: the grades' survivor 4 and the derivative's survivor 17 sit on window row 7's select,
       not row 1's as row 41 and the run record Power recovery say, so tests/mutants/survivor_4.patch patched
       another multiplexer than the check's.
     - minor
     - The patch is on row 7. The reason for the survivor holds for every row from 1 to 8, because those rows
       take the new pixel only in frame line 0.
     - make mutant-survivors
   * - 56
     - Found on the way: the four-state simulator prints a summary of its warnings after BENCH PASS, so the judge
       of make bench-sim failed every run, whatever its result.
     - minor
     - The simulator's warnings go to a file of their own, and a non-zero exit still adds a failure line.
     - make bench-sim

Hand-off documentation (release 1.7)
------------------------------------

The plan of the hand-off documents, which changes no design file, was reviewed against the requirements'
deliverables. It had three major faults and two minor ones, all fixed in the plan. That CI calls ``make ci`` and
no make step reads the README, that the lock holds only tb/ and the limits files, and that runs/layout_power.png
is the 120 MHz grade's current layout were checked without a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 57
     - The plan named the release run of 702b4fb as the source of every figure. That run only checked the
       recorded figures, which come from the record runs at 027802a (grades) and fa12136 (derivative), and
       other figures come from runs of their own.
     - major
     - The README's state names the record runs for the physical figures and the release run for verdicts,
       coverage and mutants, and each table row names its report or run.
     - the README's table and state against runs/signoff.csv and the release run at 3e289d7 (run record
       Hand-off documentation), which also found two wrong cells
   * - 58
     - The integration notes were stale since release 1.5 and the plan corrected only what release 1.7 had
       changed. They sent the grades' views to the top of views/, ``make views`` to build/views, and gave release
       1.4's spare use, SRAM lead, insertion table and densities, so an integrator would take release 1.4's LEF
       and Liberty.
     - major
     - The integration notes are written again for the three current view sets and read against views/rtl,
       views/sp and a new release run, and they state the open items that touch the chip.
     - the integration notes against the clock report, views check, spare check, fill report and density run
       at 3e289d7 (run record Hand-off documentation)
   * - 59
     - One target column for three levels would lose the 140 MHz grade's period, setup bar, power goal and
       frame rate and the derivative's area and power goals, and without its qualifier the IR figure would read
       as the total drop.
     - major
     - A target and a result cell for each level, from its own limits and goals, with the short qualifiers kept.
     - the README's table against each level's limits and sign-off configuration
   * - 60
     - Shortened pending rows could lose their figure and cause.
     - minor
     - A row keeps its figure against its bar, its 'tool:' cause, the check's verdict words and the section with
       each survivor's reason. The rows were kept whole.
     - signoff/pending read against the mutant check's report of the release run at 3e289d7
   * - 61
     - "The tools that the project needs" would name the team's own tools in the README and drop the pointer to
       tools/.
     - minor
     - The README names the sign-off command and the open tools, describes the others in general terms and
       points to tools/README.rst.
     - a search of the README for the tools' names (none found)

Virtual-row timing (release 1.8)
--------------------------------

The bottom four output lines left early whenever the input left more than four idle cycles after each line,
because the framer ran its virtual rows back to back at L + 4 cycles. The plan to run them at the input's line
period was reviewed by working its cases cycle by cycle in the reference model and in the RTL. It had one major
fault and three minor ones, all fixed. Gaps of 4, 5, 16 and 40 cycles with 1 to 512 lines of 1 to 512 pixels, the
cap of 65,535 cycles, the row sources of the virtual rows, the reads of both line buffers in the empty cycles and
a start of frame or pixel in each cycle of the flush were worked without a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 62
     - L = 16, R = 8, 40 idle cycles after each line: output (4, 0) left at edge 424 and (7, 0) at 484, against
       460 and 628 at the offset of the rows above (4·56 + 12 = 236 cycles after the input pixel). Output row
       R − 4 + k left k·(g − 4) cycles early.
     - major
     - The virtual rows follow one another at the frame's line period, with empty FLUSH cycles before a row
       that is not yet due.
     - testbench run line_period, which fails on the framer of release 1.7; netlist latency simulation with
       frames of 9 and 20 idle cycles per line
   * - 63
     - With the period of the last two lines, a stall of 1,000 cycles before the last 512-pixel line stretched
       the flush to e + 2,513, so a start of frame at e + 2,069, which keeps four idle lines of L + 4, cut it
       and lost output rows 9 to 11.
     - major
     - The period is the shortest of the frame, between the first pixels of two successive lines. The
       Interface and the integration notes state the blanking of four idle lines of that period.
     - the reference model's self-test (shortest period anywhere in the frame), testbench run line_period
       (last gaps longer and shorter than the rest)
   * - 64
     - A 10-cycle bubble in line R − 2 raised the last two lines' period to 526, and the bottom lines left up
       to 40 cycles after the fixed offset.
     - minor
     - The shortest period ignores a bubble in any line but one. The Interface lists bubbles and unequal
       periods as what shifts output lines.
     - the reference model's self-test, testbench run line_period (bubbles in the last line)
   * - 65
     - A 20-cycle bubble in the last line with 16 idle cycles after each line ends the flush at e + 2,104,
       before rule 5's edge e + 2,117, and a start of frame in between was taken without a flag.
     - minor
     - The Interface states that a start of frame after the flush has ended is taken without a flag and
       without loss.
     - the reference model's self-test, testbench run line_period
   * - 66
     - The derivative's section still said its function was release 1.5's cycle for cycle, its reads left out
       the empty FLUSH cycles, the FLUSH_CUT row named only the cycles between virtual rows, and the
       integration notes gave 4·P + 12 without its conditions.
     - minor
     - Each statement corrected.
     - make compare-sp against release 1.5 with the new timing patched into its framer
   * - 67
     - Found on the way: on the new netlist the SRAM clock branch missed its window in both grades. At 120 MHz
       the gate's own net gave leads of 0.305 to 0.411 ns against a far end of 0.3, and the smallest delay
       cell took them under 0.15 (FLW-0067). At 140 MHz two root stages gave at most 0.491 ns against 0.5
       (FLW-0066).
     - minor
     - The 120 MHz window is 0.15 to 0.6 ns, since the lead only costs setup at the SRAM inputs, and the 140
       MHz grade may take a third root stage. The clock report's routed bounds are unchanged.
     - the clock report of each grade's release run
