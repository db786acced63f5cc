Closure
=======

The RTL freeze layout passed sign-off with +0.020 ns of hold at the fast corner and no metal fill. This
record covers the work that took it to the release: the release bars, the hold margin and the ECO stage
that restores it, the placed size, the density rules and the block's own fill, and the tests that the
mutant survivors asked for. The outline and the RTL's logic are as frozen. The figures of the final layout
are those of the release run (run record Release 1.0), which rebuilt the same layout from a clean checkout.

Release bars
------------

``make release`` runs ``make signoff`` with the sign-off command's ``--release`` option. The first such run,
on the RTL freeze layout (commit fa0b4e8, with the locked limits copied again, which now hold the outline as
a goal on the die area), raised nothing::

    PASS  drc          3 of 3 items passed, 371 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its two notes are the only gaps that the release leaves. The density rules were run on their own (section
Density), and the extra rules passed on a separate run, first on the RTL freeze layout (RTL freeze
sign-off) and again on the filled release layout (run record Release 1.0).

Hold at the fast corner
-----------------------

``scripts/path_report.tcl`` (then hold_report.tcl) lists the worst hold endpoints of each path group on the final DEF, timed
with sign-off's parasitics of the fast corner, with the clock arrival at both ends and the cells on the
data path. On the RTL freeze layout the ten worst, the same in func and in shift, were all SRAM inputs
(lines shortened, cell names without the library prefix)::

    slack  startpoint               endpoint                   launch capture  data path cells
    0.020  u_framer.column[3]       gen_ram[3] B_ADDR[3]        0.460   0.464  rebuffer4817:inv_4 rebuffer4820:inv_1
    0.028  u_framer.column[3]       gen_ram[0] B_ADDR[3]        0.460   0.461  rebuffer4817:inv_4 rebuffer4821:inv_1
    0.040  u_framer.column[1]       gen_ram[3] B_ADDR[1]        0.460   0.464  fanout6379:buf_1 rebuffer4806:inv_4 ...
    0.047  u_line_buffer.captured[23] gen_ram[2] A_DIN[15]      0.483   0.451  rebuffer5086:buf_1
    0.054  u_framer.column[1]       gen_ram[0] B_ADDR[1]        0.460   0.461  fanout6379:buf_1 rebuffer4806:inv_4 ...
    0.064  u_framer.write_address[3] gen_ram[1] A_ADDR[3]       0.458   0.452  rebuffer4904:buf_4 load_slew6601:buf_1 hold7936:dlygate4sd1_1
    0.067  u_framer.write_address[4] gen_ram[1] A_ADDR[4]       0.458   0.452  rebuffer4911:buf_4 load_slew6602:buf_1 hold7933:dlygate4sd1_1
    0.069  u_line_buffer.captured[21] gen_ram[2] A_DIN[13]      0.483   0.451  rebuffer6189:buf_8 hold8160:buf_1
    0.070  u_framer.column[3]       gen_ram[2] B_ADDR[3]        0.460   0.453  rebuffer4817:inv_4 _20084_:inv_1 hold8133:buf_1 hold8135:buf_1
    0.074  u_line_buffer.captured[38] gen_ram[3] A_DIN[14]      0.481   0.464  rebuffer5108:buf_1 hold7943:dlygate4sd1_1

The SRAM's hold time at the fast corner is 0.31 ns, far above a flop's, and these paths are short: a
counter flop and one or two of setup repair's inverters. The report rules out most candidates. The
SRAM clocks arrive with or before the launching flops (capture 0.451 to 0.464 ns against launch 0.458 to
0.483 ns), so the SRAM clock lead costs no hold. No path runs through a lockup latch, a port or a scan
input among the worst ten. On the worst five, repair had added no hold cell at all, because at global
route it saw them at its 0.1 ns margin or above (the flow's global-route report gives +0.10 ns as the
worst hold). Two steps then took the margin away:

- Detailed routing. The flow's own extraction of the final layout put the worst path at +0.051 ns.
- Corner parasitics. The flow times both corners with one nominal wire capacitance. Sign-off takes
  1.12 times nominal at the slow corner and 0.88 times at the fast one (its note on the extraction
  rules, and the capacitance unit of its SPEF files), so at the fast corner the data wires were faster
  than the flow had seen. The same path read +0.020 ns there.

The fix is an ECO stage on the routed database (flow/eco.tcl, ``make flow-eco``), which make runs between
detailed routing and the final stage, and which later fixes of a routed layout will use. It reads the
routed and filled database, extracts it with the kit's rules, reads each corner's SPEF with sign-off's
capacitance factor (ECO_CAPACITANCE_FACTORS in flow/config.mk), and repairs hold to the flow's
HOLD_SLACK_MARGIN of 0.1 ns. The flow's SDC leaves scan_en and scan_mode free, so one repair covers the
paths of both modes. Cells that stand already are locked while the new ones are legalized, every net on a
new, resized or moved cell loses its wires and is routed again, antennas are checked, the fill cells go
back in, and the result replaces the routed database that the final stage reads. The stage takes about a
minute. Its log on the release run::

    [INFO FLW-0060] Before the ECO, slow corner: setup slack 1.062 ns, hold slack 0.193 ns.
    [INFO FLW-0060] Before the ECO, fast corner: setup slack 2.947 ns, hold slack 0.032 ns.
    [INFO RSZ-0046] Found 38 endpoints with hold violations.
    [INFO FLW-0061] ECO added 182 cells and routes 333 nets again.
    [INFO FLW-0060] After the ECO, slow corner: setup slack 1.062 ns, hold slack 0.358 ns.
    [INFO FLW-0060] After the ECO, fast corner: setup slack 2.943 ns, hold slack 0.111 ns.

The stage's own figure before the ECO (+0.032 ns) is 12 ps above sign-off's, since it times the routed
database before the final stage. After the ECO the SRAM inputs are no longer the worst. The ten worst in
func on the release layout (shift differs only in the last digit of one row)::

    slack  startpoint                        endpoint                          launch capture  data path cells
    0.120  u_line_buffer.captured[3]         gen_ram[1] A_DIN[11]               0.490   0.452  rebuffer6193:buf_1 load_slew6630:buf_4
    0.131  u_line_buffer.captured[5]         gen_ram[1] A_DIN[13]               0.490   0.452  rebuffer6195:buf_8 hold8151:dlygate4sd1_1 hold8270:buf_1
    0.133  u_axi_regs.s_axi_rdata[23]        scan_lockup_3/D                    0.498   0.547
    0.133  u_line_buffer.captured[12]        gen_ram[0] A_DIN[4]                0.483   0.456  rebuffer5063:buf_1 hold7931:dlygate4sd2_1
    0.135  s_axi_arvalid                     u_axi_regs.read_ready/D            port    0.544  _39135_:inv_1 _39136_:nor3_1 hold7969:buf_1
    0.136  u_line_buffer.captured[14]        gen_ram[0] A_DIN[6]                0.480   0.456  rebuffer5069:buf_1 hold7974:buf_1 hold7937:dlygate4sd2_1
    0.137  u_framer.new_pixel[1]             u_window.square[761]/SCD           0.464   0.532
    0.139  u_delay_line.delayed_e3[406]      u_delay_line.delayed_e4[406]/D     0.478   0.541
    0.139  s_axi_awvalid                     u_axi_regs.write_ready/D           port    0.547  _39138_:and4_1 hold8245:buf_1
    0.140  u_framer.slot_column[3]           u_window.square[1185]/SCD          0.461   0.523

The lockup latch and the scan inputs now appear among the worst ten, at 0.13 to 0.14 ns, well clear of
the target. The full lists are build/signoff/hold_func.txt and hold_shift.txt of ``make signoff``.

Placed size
-----------

``make flow-figures FLOW_FIGURES_DATABASE=6_final`` counts the placed cells of the final layout by kind:

======================================  ========  ===========
Kind                                    Cells     Area um2
======================================  ========  ===========
Scan flops                              4,101     260,506
Logic                                   16,784    165,221
Buffers and inverters                   4,905     32,891
Clock tree buffers                      624       10,778
Clock gates, lockup latch               5         152
Tie cells                               1,132     8,216
Placed standard cells                   27,551    477,764
SRAMs                                   4         353,926
Fill cells                              193,572   690,557
Antenna diodes                          4         22
Tap cells (the kit has none)            0         0
======================================  ========  ===========

The 27,551 placed standard cells are 11% below the requirements' 31,000. The specification (section Cells)
now takes the measured count as the size, since 9 taps is the only kernel length that the latency rule
allows (Smiltene-EPS Design Review, row 1), and nothing was added or removed to move it.

The tie cells were already shared. The floorplan gives every tied pin its own tie cell (4,397 cells,
31,900 um2: 3,949 tie-high, most on the clear pins of the 3,813 registers without a reset, and 448
tie-low). Placement's repair then lets neighbouring pins share a tie cell up to the library's fanout limit
of 8 (``Removed 3258 tie cells whose loads a neighbour serves``), and scan stitching frees the eight that
fed scan_out. That leaves 1,132 tie cells and 8,216 um2, 3,265 cells and 23,700 um2 fewer, and 453 of the
tie-high cells drive eight clear pins each. The specification says why the shared form is kept.

Density
-------

The kit's density rules had never run. They ran once on the final layout without fill, with the sign-off
command's drc and ``density = true`` from a scratch copy of the configuration (``--only drc`` with an out
folder of its own). Every metal layer failed its global minimum, and several 800 x 800 um windows failed
theirs. The block's abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip's fill
cannot reach inside the block, and the block must carry its own.

Fill is now a stage of the flow: the flow's density fill step with the project's rules (flow/fill.json),
on Metal1 to Metal5 and TopMetal1, in each layer's fill datatype, with squares of up to 5 um (10 x 5 um on
TopMetal1) kept 0.5 to 0.8 um from other metal (3 um on TopMetal1), inside the core. The density run was
repeated on the filled layout:

=========  ==============  ==============  =========  ===========================
Layer      Without fill    With fill       Rule       Rules still failing
=========  ==============  ==============  =========  ===========================
Activ      30.40%          30.40%          35 - 55%   AFil.g (global minimum)
GatPoly    18.61%          18.61%          >= 15%
Metal1     25.29%          43.95%          35 - 60%
Metal2     12.79%          43.19%          35 - 60%
Metal3     15.21%          45.79%          35 - 60%
Metal4     13.38%          46.50%          35 - 60%
Metal5     7.80%           47.18%          35 - 60%
TopMetal1  5.71%           44.48%          25 - 70%
TopMetal2  0.00%           0.00%           25 - 70%   TM2.c (global minimum)
=========  ==============  ==============  =========  ===========================

The run without fill failed 13 rules: AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h (windows), TM1.c and TM2.c.
With fill only AFil.g and TM2.c fail. Both are global minimums over the die. TopMetal2 belongs to the chip,
and Activ can only be raised where no cell stands, which inside the block leaves the die margin and the
SRAM halos, too little to reach 35%. The integration notes say what the chip's fill must add. The sign-off
run with fill passes DRC, LVS and the routing checks as before, and its parasitics are unchanged to the last
digit, so sign-off does not count the fill. The flow's own extraction does: with fill the final SPEF holds
192.3 pF of wire capacitance against 174.6 pF without it. We timed the final DEF in OpenROAD with the
functional SDC on the views' SPEF files, which are that extraction with sign-off's corner factors. Setup at
the slow corner came out at +1.054 ns and hold at the fast corner at +0.134 ns, against sign-off's +1.052
and +0.120 ns, so the fill costs no margin that this estimate can see.

Tests for the mutant survivors
------------------------------

The three survivors of the RTL freeze sign-off could not be caught from the ports. A testbench probe of the
gated clock caught the first, but the sign-off's design check refuses a bench that reaches inside the design
(``bench/inside``), and its mutant check builds the bench against a flattened design without those names. The
checks therefore stand as assertions in the RTL beside the logic (commit 341b642), written from the
specification's rules. The netlist is unchanged (23,666 cells, the same file).

- Survivor 14 holds the core clock gate's enable at 1. An assertion allows a gated edge with BUSY at 0 only
  in scan shift, and another wants the gate open while a frame is open. The mutant fails all twelve runs
  in Verilator and in the team's simulator. The gated flops only take idle values while the gate should be
  closed, so no port shows the mutant.
- Survivor 16 adds a read of the line buffer in the first border slot after each virtual row. An assertion
  allows no read in a border slot and wants one in every pixel and virtual pixel slot, and the mutant fails
  all twelve runs. Border slots repeat the edge column, so the extra data reaches no output.
- Survivor 99 drops the reset of the framer's column operation. An assertion wants every framer control
  flop at its reset value while the core reset is held (Smiltene-EPS Interface, section Resets, Minimum
  length), and the mutant fails the core_reset, both_resets and random runs. The extra window operation
  touches only data flops, which no output reads before valid data.

The sign-off's mutant check reads the RTL without assertions (its help says so, and its mutated design has
none), so it still lists the three as survivors: 93.3% of all mutants and 95.0% of control mutants caught,
within its bars. That figure is the sign-off's. The kills above come from building the bench by hand on a
mutated copy of the RTL.

The simulator bench rule passed a run whose simulator had stopped on a failed assertion, because only the
bench's own failure lines were judged. It now adds a failure line when the simulator exits with an error,
and a run on the mutated RTL of survivor 14 fails as it should.

Before and after
----------------

==========================================  =====================  =====================
Figure                                      RTL freeze (fd858b5)   Release layout
==========================================  =====================  =====================
Setup slack, func, slow                     +1.052 ns              +1.052 ns
Setup slack, shift, slow                    +17.384 ns             +17.369 ns
Hold slack, func and shift, fast            +0.020 ns              +0.120 ns
Hold slack, func, slow                      +0.200 ns              +0.358 ns
Placed standard cells (sign-off's count)    27,373                 27,555
Cell area without fill                      476,458 um2            477,786 um2
Power, workload run                         71.2 mW                71.3 mW
Metal1 to Metal5 density                    7.8 to 25.3%           43.2 to 47.2%
DRC and router markers                      0, 0                   0, 0
Mutants caught, all and control             93.3%, 95.0%           93.3%, 95.0%
Line and branch coverage                    99.4%, 98.5%           98.8%, 97.9%
==========================================  =====================  =====================

Sign-off's placed count includes the four antenna diodes, which the table of the placed size counts apart.

What failed or was not checked
------------------------------

- The density rules fail AFil.g and TM2.c on the block alone. They are left to the chip's fill.
- The fill is not in sign-off's parasitics. Its effect rests on the estimate above, with the flow's own
  extraction, which counts the fill.
- The release leaves the extra DRC rules out at this size. A run of its own with them passed on the
  filled layout (run record Release 1.0).
- The sign-off's mutant figure does not count the new assertions, so its three survivors stay listed.
- The ECO stage repairs hold only. Setup had 1.05 ns to spare and was left alone.
