Verification closure
====================

Release 1.7 changes the testbench alone. The RTL, the netlists, the layouts, the views and the digests of
release 1.6 stay as they are. The testbench gains a run of resets in scan mode and runs of every reset edge in
function mode, and each mutant survivor of the three levels is answered, either by a test or by the reason at
the RTL lines why no input that the interface allows carries its change to a port. The derivative's survivor 7
is caught by the scan-mode run, so smiltene_eps_sp's mutant check passes at 26 of 30. The grades' survivors all
have such a reason, so the grades keep 25 of 30 and their pending row.

Testbench change
----------------

Against release 1.6's testbench (027802a), file by file:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Change and what it adds
   * - tb/smiltene_eps_tb.sv
     - A check that fails any change of core_rst_n or axi_rst_n other than at a falling edge of core_clk or
       1 ps after it, so never at the falling edge of axi_clk. This makes every run stricter, and every earlier
       run passes it unchanged. The comment on the scan ports now says that scan_mode rises in one run.
   * - tb/eps_tb_model.svh
     - In scan mode the model takes each domain's reset from its port: a low port clears the domain ahead of
       the next edge, and the AXI domain sees the core in reset from the core port. With scan_mode at 0, which
       every earlier run holds, nothing changes.
   * - tb/eps_tb_scan.svh
     - New: the scan_resets run (section Resets in scan mode below).
   * - tb/eps_tb_edges.svh
     - New: the core_reset_edges, axi_reset_edges and both_reset_edges runs (section Reset edges below).
   * - tb/eps_tb_tests.svh
     - The two includes and the four names in the list of runs.
   * - tb/bench.mk
     - The four names in the list of single runs of make bench.
   * - design.json, designs/\*.json
     - In every level, ``+test=core_reset`` becomes ``+test=core_reset,core_reset_edges``, ``+test=axi_reset``
       becomes ``+test=axi_reset,axi_reset_edges``, and the both-resets entry gets
       ``both_reset_edges,scan_resets`` after hold_resets. The levels still list twelve entries.

Every earlier run keeps its stimulus and its outcome: each test of each entry ends at the same edge with the
same mismatch count (0) as at 027802a, in Verilator, for all twelve entries of design.json. No change was made to
rtl/, the flow, the mutant draw or its seed, and no mutant keep, coverage exclusion or pending row was added.

Survivor 7 and resets in scan mode
----------------------------------

The derivative's mutants/mutants.csv (CI clone of 28f469c) gives::

    7,all,survived,,"rtl/eps_reset_sync.sv:19: u_core_reset_sync.reset_port_n inverted in 'scan_mode ?
    reset_port_n : second_stage', in the logic of u_line_buffer.gen_ram[0].u_ram.reset_n"

Its run's command file repeats the workload run with ``+signoff_mutant=7``, which passed again. In the check's
mutated design the change is ``core_rst_n ^ on[7]`` on the bypass arm of ``scan_mode ? ... : second_stage``. In
the RTL's own words, with scan_mode at 1 the core's internal reset is core_rst_n inverted, so the core is held in
reset while its port is high. The net is named after one of its loads, the SRAM wrapper's reset_n, but it is
the core's internal reset, which clears 69 of the design's 88 reset processes (design review, row 54). No run
raised scan_mode, so neither arm of the select was tested in scan mode, and release 1.6's coverage listed
rtl/eps_reset_sync.sv:19 (cond_then) as not reached.

The interface now states what a reset does in scan mode (Smiltene-EPS Interface, section Resets in scan mode).
scan_resets holds scan_mode at 1 and scan_en at 0 and changes the reset ports 1 ps after a falling edge of
core_clk, as the stream does, so that the output check of that edge still sees the values from before the
asynchronous clear. It runs the core reset alone, the AXI reset alone and both, each low for 1, 2 and 5 rising
edges and with the first working edge on either phase of the 2:1 relation, 18 cases. Each reset falls in a frame
whose output line is valid around the fall, and each case checks by name:

- the outputs of the domain at 0 right after the port's fall, where m_axis_tvalid was 1, or bvalid and rvalid
  were held at 1 by a master that had not taken its responses;
- a STATUS write with its handshake in the core's reset answered SLVERR;
- a STATUS read with its handshake at the first working axi_clk edge answered OKAY, after a core reset;
- a pixel with tuser = 1 at the first working edge or the one after starting a frame whose output (0, 0) leaves
  at the usual latency, and a pixel with tuser = 0 at the first working edge setting UNFRAMED;
- after an AXI reset, a write and a GAIN read whose valid is 1 as the port rises, with their handshakes at the
  second axi_clk edge after the rise, OKAY, and GAIN at its reset value 0x10.

The cycle model checks every port in every cycle besides. The run makes 107 named checks in 20,700 cycles and
passes on the RTL of every level, at 8.333 and 7.142 ns, in Verilator and in the four-state simulator, and in
sign-off's gate-level check on the synthesized and final netlists of the 120 MHz grade and the derivative from
random starts (``signoff run --only gatesim``, 24 of 24 items each, before the edge runs were added; the release
run below repeats it in every level). ``make scan-reset-bad`` builds the testbench on a copy of the RTL without
the bypass (the synchronizer's output in both modes, tests/scan_reset/bypass_bad.patch) and passes only when the
run fails on its scan-mode checks::

    BENCH FAIL at edge 120: scan mode: core reset of 1 edges from edge 121, working from 122: m_axis not cleared at the fall of core_rst_n
    BENCH FAIL at edge 124: scan mode: core reset of 1 edges from edge 121, working from 122: STATUS write at edge 121 answered 00, expected SLVERR
    BENCH FAIL at edge 125: scan mode: core reset of 1 edges from edge 121, working from 122: STATUS read at edge 123 answered 10, expected OKAY at 123
    scan-reset-bad: the copy without the bypass failed 4 scan-mode checks (the first 20 failures are printed)

It takes 36 s and is a CI step in the 140 MHz group. A copy with the bypass arm inverted on both synchronizers
failed the run as well. In the derivative's mutant check at 25f61e1 (``signoff run --only
lock,design,bench,mutants,coverage``), mutant 7 was "caught" by the run ``test=both_resets,bypass_resets,
hold_resets,scan_resets``, and the check passed with 26 of 30 and 18 of 20 in control. Coverage now reaches the
bypass arm (branches 98.94% in the derivative against 98.41%, and 98.80% against 98.19% in the grades).

Reset edges
-----------

Each of the three runs is a series of short cases with one reset and one transfer placed at one edge of the
list n − 1, n, n + 1, n + 2, m, m + 1, m + 2, m + 3 (core edges for the core reset, axi_clk edges for the AXI
reset, and both kinds in the run of both resets). The reset falls while output pixels are valid from n − 1 to
n + 2. The core reset is low for 2 or 5 edges, with n even and odd, so in both phases of the 2:1 relation. The
AXI reset is low for 2 or 4 axi_clk edges, with the port falling one or two core cycles before n. Both resets
fall together, the core's low for 2 or 5 edges and the AXI domain's for 2 or 3. The transfers are:

- the outputs, sampled at every edge of the list;
- a pixel with tuser = 1 and one with tuser = 0, each paired with a STATUS read at the next axi_clk edge that can
  show its effect, BUSY or its flag (SOF_IN_LINE, FRAME_SHORT, FLUSH_CUT, UNFRAMED or TLAST_ERR), and a later
  read where its effect shows only after the reset;
- a GAIN write (with a later read of GAIN), a GAIN read and a STATUS read, with their handshake edges and
  responses;
- a STATUS clear whose toggle crosses to the core at n, n + 1 or n + 2, and, after an AXI reset, a flag set
  after the clear that the reset of the mask must keep;
- write and read responses held open by the master into an AXI reset.

Each check names its edge and the interface's outcome, for example ``core n+1: output: m_axis_tvalid sampled 1,
the value of edge n``, ``axi n+1: write: handshake at its edge, lost without a response`` or ``core n+1: status
clear: handshake at its edge, OKAY, crossing at n+2, UNFRAMED of m+2 stays set``. A check that no design could
fail is run and not counted. Each run prints a tally of checks run and counted by length, phase, transfer kind
and edge. The totals, in Verilator and in the four-state simulator alike:

.. list-table::
   :header-rows: 1

   * - Run
     - Named checks
     - Counted
     - Cycles
   * - core_reset_edges
     - 1,856
     - 994
     - 24,446
   * - axi_reset_edges
     - 720
     - 688
     - about 27,700
   * - both_reset_edges
     - 2,344
     - 1,290
     - about 31,400

The edges that each transfer kind really tests, from the tallies:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Transfer
     - Core reset, alone or with the AXI reset
     - AXI reset alone
   * - outputs
     - n − 1 to n + 2, in both phases and both lengths
     - n − 1 to n + 2 (the stream and the held responses)
   * - pixel, tuser = 1
     - n − 1 (n even, or no frame in flight), n (no frame in flight, n even), m to m + 3
     - n − 1 to n + 2
   * - pixel, tuser = 0
     - n − 1 (n even), m to m + 3
     - all eight edges
   * - write, read, STATUS read
     - every axi_clk edge of the list, so all eight edges over the two phases
     - all eight edges
   * - STATUS clear
     - crossings at n, n + 1 and n + 2, and STATUS writes in reset that clear nothing afterwards
     - handshakes at n − 1, n and n + 1

Not counted, with the reason:

- A pixel at n + 1 or n + 2 in a core reset: the interface loses it, and a design that took it would see its
  effect cleared by the reset, which is the plan review's example.
- A pixel at n in a frame in flight, and at n − 1 where the paired read cannot return its flag: the flag is set
  at n + 1 or later, which only a read at n + 2 or later could show, and that read is answered SLVERR, while BUSY
  is already 1 from the frame in flight.
- The outputs at m to m + 3 after a core reset: m_axis_tvalid is 0 there whichever edge the core wakes at,
  since no frame is open.
- A start of frame at m to m + 3 after an AXI reset alone: it copies the reset values whether the AXI domain is
  awake or not, since no write can take effect before m + 3.
- The response lines at m to m + 3 after an AXI reset: 0 in every design that cleared them at all.

``make edges-bad`` builds the testbench on three bad copies of the RTL (tests/edges) and passes only when each
misses named edge checks. Run at 4520033 with ``make -j3 edges-bad`` in 1 min 38 s::

    sync_one_stage core_reset_edges: 1856 edge checks, 992 counted, 270 missed
    sync_one_stage axi_reset_edges: 720 edge checks, 688 counted, 172 missed
    sync_one_stage both_reset_edges: 2344 edge checks, 1290 counted, 571 missed
    sync_three_stages core_reset_edges: 1856 edge checks, 994 counted, 379 missed
    sync_three_stages axi_reset_edges: 720 edge checks, 688 counted, 180 missed
    sync_three_stages both_reset_edges: 2344 edge checks, 1290 counted, 631 missed
    clear_mask_kept core_reset_edges: 1856 edge checks, 994 counted, 0 missed
    clear_mask_kept axi_reset_edges: 720 edge checks, 688 counted, 16 missed
    clear_mask_kept both_reset_edges: 2344 edge checks, 1290 counted, 0 missed

The synchronizer of one stage enters and leaves reset an edge early and fails, among others, ``core n+1:
output: m_axis_tvalid sampled 1, the value of edge n`` and every counted pixel check at n − 1 and n; the one of
three stages fails ``core n+2: output: m_axis_tvalid sampled 0, in reset`` and the checks at m + 2. The clear
mask kept through an AXI reset is seen only by the AXI run, since a core reset clears the flags itself. A clear
toggle left unmasked after a core reset was not built, because it acts at m + 2, where the flags are 0 and no
flag can be due yet, so it cannot show at the ports. The step costs more than a minute and is not in CI.

Survivors
---------

For each survivor, an input sequence was looked for that the interface allows and that moves an output port,
including the stream outputs while tvalid is 0, the AXI outputs and STATUS. A side-by-side bench ran the check's
own unmutated top beside its flattened mutated design (mutants/rtl16.sv and mutants/mutated.v of the CI clone
of 28f469c), with the check's models and Verilator options, from different random contents in every flop
without a reset, under random input within the interface's rules: every broken input rule of the interface's
table, LINE_LENGTH and FRAME_LINES at and beyond their limits (1 to 3 and 508 to 512, 1 to 9 and 1,020 to 1,024,
and writes answered SLVERR), unmapped offsets, HOLD, BYPASS, STATUS clears, bubbles, and core, AXI and both resets
at random edges, half at the minimum length, plus runs in scan mode. Every output port was compared twice a
cycle. As a control, every one of the 44 mutants of the grades' draw and the 43 of the derivative's that the
testbench catches differed at the ports in this search, and with no mutant on no run differed. Each grade
survivor then ran 72 runs (66.4 million cycles) and each derivative survivor 64 runs (58.4 million cycles), with
counters showing that each change was driven, 30's excepted, whose condition never occurs. No survivor moved a
port. The derivative's make compare-sp-patched on each survivor's patch agreed in all 33 runs as well, with the
RTL's assertions off, since they stop the runs of 14, 18, 94 and 106 where the mutant acts. This bench was
written for the search and is not part of the project; its finding is that no test exists, so no run was added
for these survivors. The reasons below are from the RTL lines, and the search supports them but proves nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Survivor
     - Change
     - The check's proof
     - Why no allowed input moves a port
   * - grades 1, derivative 2
     - eps_framer.sv:113, the row count saturates at 9 instead of 8
     - "No output failed in 7 frames", "Reached limit on the number of timeframes (8)"
     - rows_clamped reaches only slot_rows (line 265), whose four readers give the same for 8 and 9: the row
       source bound (j < slot_rows) ? j : slot_rows for j up to 8 (line 309), slot_rows == 0 (line 311),
       slot_rows >= 4 (line 296) and slot_rows == 4 (line 336). This holds in every state.
   * - grades 4, derivative 17
     - eps_line_buffer.sv:60 and eps_line_buffer_sp.sv:185, bit 2 of the new pixel stuck at 0 at window row 7's
       select
     - the same limit of 8 time frames
     - Row 7 takes the new pixel only while slot_rows is 0 outside a flush (line 311), that is in frame line 0.
       No slot of line 0 forms an output (marker_valid needs slot_rows >= 4), every later line starts with a
       LOAD that fills window columns 4 to 8, and four shifts push line 0's data out before the first slot that
       outputs. The SRAMs store the write pixel, not the window's input.
   * - grades and derivative 14
     - smiltene_eps.sv:185, the core gate's enable held high
     - "Networks are not equivalent", frame 0
     - The extra filter_clk edges come only out of reset with BUSY at 0. Then column_op is HOLD, so the window
       holds, the markers and the output register take the zeros that they hold, the gain and BYPASS copies
       load only with a start-of-frame marker, and the free-running data registers are computed again long
       before a new frame's first valid marker. The capture flops take word 0 in idle, which the first line never
       selects. The proof's difference starts from zeros without a reset, which the interface excludes.
   * - grades 17, derivative 18
     - eps_framer.sv:112, the flush also reads in the first border slot
     - grades: "Networks are not equivalent", frame 7; derivative: limit of 8 time frames
     - One more read, at address LINE_LENGTH (0 for 512), whose data reaches the capture flops during the
       border slots of a virtual line. Border slots repeat the window's own column and never read the line
       buffer's, and the read of column 0 at the end of the border refreshes the capture before the next line.
       Virtual lines write nothing, so the read meets no write.
   * - grades 30
     - eps_framer.sv:311, row 6 takes the new pixel in a flush with a row count of 0
     - the limit of 8 time frames
     - slot_flush and slot_rows load at the same edge (lines 265 and 267), so the change needs FLUSH with row
       0. FLUSH rows run from the frame's FRAME_LINES to FRAME_LINES + 3, and the shadow copy comes from a
       register that holds 1 to 1,024 and refuses other writes, so rows_clamped is 1 to 8 in a flush.
   * - grades 104, derivative 106 (control draws)
     - eps_framer.sv:315, column_op is never reset
     - "Networks are not equivalent", frame 3
     - In the check's netlist the flop ignores its reset and takes its next value, which depends only on
       slot_kind, at every edge. slot_kind is cleared by the reset, so column_op is HOLD from the first edge
       inside the reset. Until then it reaches BUSY, which a STATUS read in the core's reset does not show
       (SLVERR with rdata 0), the clock gate's enable, already open in reset, and the window's data cells,
       which the next frame loads again before any output.
   * - derivative 94 (control draw)
     - eps_line_buffer_sp.sv:44, border_in_e1 stuck at 1
     - "Networks are not equivalent", frame 3
     - The half pair is written in any free cycle of an open pair, low byte only, with the even pixel. The
       full pair writes the same byte again with the same data before anything reads the word, and the write
       takes a cycle in which no full pair waits. Only the SRAM's pins differ.

The grades' control draw passes with 19 of 20 and has survivor 104, which release 1.6's records left out. The
check's list gives window row 7 for survivors 4 and 17, where release 1.5's records and
tests/mutants/survivor_4.patch gave row 1 (design review, row 55). The patch is now on row 7.

Mutant results of each level
----------------------------

``make -j3 release`` on a clean clone of commit 702b4fb, beside the locked files, so that the lock was compared:
release 1.1's sources taken out for the synthesis choices, synthesis of each level, the flow from the RTL to the
final layout, the views, the sign-off command under the release bars and the project's own checks, the three
levels side by side, 21 min 54 s. The sign-off reports gave::

    smiltene_eps_sp
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 686 s
    PASS  coverage     3 of 3 items passed, 690 s
    PASS  gatesim      24 of 24 items passed, 751 s
    PASS  mutants      2 of 2 items passed, 874 s
    SIGNOFF PASS smiltene_eps_sp: 31 passed; not applicable: frozen, levels, faults

    smiltene_eps_140-rtl
    FAIL  mutants      1 of 2 items passed, 978 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL smiltene_eps_140-rtl (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

    smiltene_eps-rtl
    FAIL  mutants      1 of 2 items passed, 1002 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL smiltene_eps-rtl (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The seconds count from the start of each sign-off run, whose checks run side by side. Every other check passed in
every level, the record check included, so no recorded figure moved and runs/signoff.csv stays as it was. The
gate-level check ran every run, the new ones included, on the synthesized and final netlists of each level from
three random starts and from all ones. Every project check passed on all three layouts in the same run, and
``make layout-digests-check`` then found every final DEF and GDS equal to flow/release_1_6.sha256 (2 of 2 in each
level). The layouts are release 1.6's.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors, with mutants/mutants.csv's verdict "survived"
     - Coverage, lines and branches
   * - smiltene_eps (120 MHz)
     - 25, fail, pending
     - 19, pass
     - 1, 4, 14, 17, 30; control 104
     - 98.95%, 98.80%
   * - smiltene_eps_140
     - 25, fail, pending
     - 19, pass
     - the same
     - the same
   * - smiltene_eps_sp
     - 26, pass
     - 18, pass
     - 2, 14, 17, 18; control 94, 106
     - 99.08%, 98.94%

The check's proofs give the same words as in release 1.6 for every survivor (section Survivors). 7 is "caught" by
the run that holds scan_resets. The first release run, at b7c42ff, stopped the 120 MHz grade before its
synthesis: the grade and the derivative made release 1.1's synthesis choices side by side in one folder, and one
removed the other's file. They are now made once before the levels start (702b4fb). The derivative and the 140 MHz
grade of that run gave the same verdicts.

The grades' check was run again at f2be5c0 on a newly started machine, each level alone with ``signoff run
signoff/NAME.toml --only mutants`` and the same command version (1.6d): 25 of 30 in each grade (254 s and 240 s),
with the same survivors 1, 4, 14, 17 and 30, control survivor 104, and the same changes in mutants/mutants.csv.
The pending rows stay.

Bench time and CI
-----------------

The bench's total seconds are sign-off's figure rtl_simulation_s, the sum of the twelve runs' simulation
times. Measured one after the other on this machine with ``signoff run --only design,bench`` of the 120 MHz
grade, release 1.6's testbench (027802a) took 4.68 s and this release's (4520033) 6.26 s, against the command's
limit of 40 s. In CI the three levels' runs, side by side, gave 7.05, 6.42 and 6.83 s at 28f469c, and 5.68, 5.87
and 5.75 s at 702b4fb, which shows how much the figure follows the machine's load. The bench check itself took
40 s and 74 s in the two runs one after the other, most of the difference in the C++ build of the edge runs.

CI (``bash .ci/run`` on a clean clone with an empty HOME, the three levels' groups side by side):

.. list-table::
   :header-rows: 1

   * - Commit
     - Steps
     - Total
     - signoff-function (120 / 140 / derivative)
   * - 28f469c (release 1.6)
     - 28 of 28 passed
     - 11 min 8 s (at a3e49c5)
     - 298 / 293 / 278 s
   * - 702b4fb (release 1.7)
     - 29 of 29 passed
     - 10 min 45 s
     - 307 / 310 / 288 s
   * - f2be5c0 (records only since 702b4fb), newly started machine
     - 29 of 29 passed
     - 22 min 51 s
     - 610 / 597 / 583 s
   * - c6f45a0 (the side-by-side simulations in a fourth group), the same machine
     - 29 of 29 passed
     - 17 min 16 s
     - 617 / 609 / 578 s

The new step scan-reset-bad took 52 s in the 140 MHz group, which was the shortest; the 120 MHz group still
sets the total. On the newly started machine every step took about twice as long as at 702b4fb (scan-reset-bad
111 s, the function steps 583 to 610 s), with 15 cores and about 5.6 of them busy on average, so CI passed its
limit of 180 minutes but not the aim of 20. The 120 MHz and derivative groups ended within a minute of each
other (about 1,300 s each), each with two side-by-side simulations after its function step. The four
side-by-side simulations need only the RTL and git's history, so at c6f45a0 they run as a fourth group beside the
three levels' groups, from the start: CI then took 17 min 16 s, the load peaked at 15.6 on the 15 cores for two
minutes, the function steps took as long as before, and the 140 MHz group (1,014 s of steps) sets the total.

What stays unchecked
--------------------

- The survivors' reasons are read from the RTL lines. The search simulation supports them and proves nothing, and
  the check's own proof stays undecided or finds its difference from a start that the interface excludes.
- The model does not compare scan_out, which the interface leaves undefined in functional use, nor rdata and
  bresp while their valid is 0. The mutant check counts every output in every cycle; the search compared these
  too and no survivor moved them, but a later mutant that changed only rdata between reads would pass the
  testbench.
- Scan mode is tested with scan_en at 0. Shift and capture stay with the netlist scan checks of tests/netlist.
- After an AXI reset alone, no pixel check at m to m + 3 counts, since a start of frame there copies the reset
  values whatever the design does. A test of those edges would need a register write that races the first frame
  after the reset, and none was written.
- A clear toggle left unmasked after a core reset was not built as a bad copy, since it cannot show at the
  ports (section Reset edges).
- The edge runs and the scan-mode run were run in the four-state simulator on the 120 MHz grade's RTL only
  (``make bench-sim``, all 26 single runs passed); on the derivative's RTL they ran in Verilator alone, at
  8.333 ns, besides sign-off's runs.
- The edge runs make the testbench slower to build: sign-off's bench check took 74 s at 4520033 against 40 s at
  027802a, run one after the other on this machine, most of it in the C++ build of the large edge case task.
  Every build of the bench in sign-off (bench, coverage, mutants and the two netlists of gatesim) pays it.
  At f2be5c0 the bench's C++ holds one file of 17 MB, the test tasks inlined into the initial process, which took
  75 s alone at sign-off's -O1 on the newly started machine. Marking the tasks not to be inlined, tried on a
  scratch copy, stops Verilator: it refuses a task that is not inlined and uses the module's variables
  (IMPURE), which every driver task does. The tasks were left as they are.
