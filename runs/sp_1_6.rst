Single-port derivative
======================

Release 1.6 adds smiltene_eps_sp, the block with two RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs in place of the four
two-port ones, as a third sign-off level at 120 MHz (Smiltene-EPS Specification, section Single-port
derivative). Its RTL is release 1.5's with the single-port line buffer (rtl/eps_line_buffer_sp.sv,
rtl/eps_line_ram_sp.sv), which EPS_SINGLE_PORT in designs/smiltene_eps_sp.json selects. It is laid out by the
flow from the RTL with its own settings (flow/config_sp.mk), floorplan, grid and build folder (make GRADE=sp),
and signed off by signoff/smiltene_eps_sp.toml. The figures below come from the sign-off run of make GRADE=sp
signoff-sp at 13:00 UTC on 2026-12-27, on the layout that the files of commit ab361ea build, unless a line names
another run.

Outline
-------

The outline comes from the derivative's first synthesis (24,202 cells, 3,668 registers) by scripts/outline.tcl,
which counts every flop at its scan twin's area and a tie cell for each tied pin::

    cells 27692 (flops 3668), cell area 449904.1 um2 with scan flops, macro area 186361.1 um2
    core 1564.32 x 767.34 um (203 rows of 3259 sites), die 1584.48 x 790.02 um, aspect 2.006, utilization 53.01%

(449,904 + 186,361) / 0.53 = 1,200,500 µm² of core, at an aspect of 2 with the grades' margins of 10.08 and
11.34 µm, gives 203 rows and 3,259 sites. The die is 1,251,771 µm², 22.9% below the grades' 1,624,102 µm². The
outline is frozen in flow/config_sp.mk, in the configuration's goals and in the floorplan check, which fails a
floorplan with the die 0.48 µm wider (make GRADE=sp floorplan-check-bad). The placed layout starts at 52.89%.

Layout
------

The two SRAMs lie at the west end, gen_ram[0] (slots 0 to 3) R0 against the north core edge and gen_ram[1] MX
against the south edge, with a channel of 529.78 µm between them. The 120 MHz grade's pin table is mapped to the
outline by the floorplan script: the pixel input at the channel's middle, the output at the die's middle, and the
south pins in their order from the south SRAM's halo to the east end, the gaps between groups scaled by 0.820.
The Metal5 straps over the SRAMs were placed from their own supply shapes: the VDD! band lies 38.8 µm deep from
the pin edge and the VDDARRAY! band from 45.5 µm on, and a common offset puts 2 and 3 VDD straps into the bands
of gen_ram[0] and 2 and 4 into those of gen_ram[1], which the check after the grid counts.

Three runs went wrong on the way:

- The spare grid first had the grades' three rows in the channel (7 x 3 and 7 x 6, 63 clusters). The spare
  check found every kind within 147.8 µm and 312 cells beyond the 130 µm aim, all in the channel, whose rows
  were 163 µm tall. Four rows (7 x 4, 70 clusters) give 128.9 µm with none beyond.
- The SRAM clock window started at 0.7 ns. With the new spare grid the clock tree stage stopped with FLW-0066:
  "the best lead was 0.681 ns, at level 0 with 2 root stages". The window now starts at 0.6 ns and hold repair
  takes the rest.
- The project's checks held two-port figures: the floorplan check the grades' outline and four SRAMs, the spare
  check their grid, and the clock report two clock pins per SRAM ("2 SRAM clock pins with a lead, not 4"). Each
  now reads the level's figures, and the grades' results are unchanged.

At the clock tree stage the branch left the SRAM clock pins 0.682 and 0.686 ns ahead of their 64 capture flops
each, from level 0 of the core gate's tree with two root stages. After routing the ECO gave::

    [INFO FLW-0060] After the ECO, slow corner: setup slack 1.328 ns, hold slack 0.406 ns.
    [INFO FLW-0060] After the ECO, fast corner: setup slack 2.969 ns, hold slack 0.129 ns.

Sign-off
--------

The sign-off run gave SIGNOFF FAIL on two checks. The mutant check is below. The record check failed because
runs/signoff.csv had no row of the new level yet; a run with --record at commit fa12136 wrote them. Every other
check passed::

    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
            pass total 54.16 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           2 of 2 items passed
            pass drop/VDD 0.081583 % (at most 3), 0.979 mV
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        13 of 13 items passed
    figures: setup_slack_ns=1.4076 hold_slack_ns=0.12597 power_mw=54.164 die_area_um2=1.2518e+06

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5, 120 MHz
     - smiltene_eps_sp
   * - Die area
     - 1,624,102 µm²
     - 1,251,771 µm² (-22.9%)
   * - Standard-cell area, placed cells
     - 459,736 µm², 28,122
     - 468,317 µm², 28,680
   * - SRAM area
     - 353,926 µm²
     - 186,361 µm²
   * - Power, workload run
     - 55.99 mW
     - 54.16 mW (-3.3%)
   * - Setup, slow corner
     - +1.156 ns
     - +1.408 ns
   * - Hold, fast / slow corner
     - +0.110 ns / not a target
     - +0.126 / +0.410 ns
   * - Setup and hold with the fill (make fill-report)
     - +0.892 / +0.114 ns
     - +1.240 / +0.132 ns
   * - Clock insertion, skew (sign-off)
     - 1.332, 0.094 ns
     - 1.495, 0.175 ns
   * - IR drop
     - 0.08%
     - 0.08%

The worst setup path runs from a window square into a direction unit's square sum (+1.408 ns); the SRAM read
keeps +2.264 ns and the SRAM inputs +3.716 ns. Hold at the SRAM inputs is +0.478 ns at the slow corner and
+0.174 ns at the fast one, where the routed clock pins lead their capture flops by 0.717 and 0.719 ns (slow) and
0.303 and 0.304 ns (fast). 66 of the block's 263 hold buffers sit on the SRAM inputs (54 on A_DIN, 12 on A_BM).
The stage report (scripts/stage_report.tcl on sign-off's parasitics)::

    E1   capture           64      6.954     2.264    6.069     73%  u_line_buffer.gen_ram[0].u_ram.u_macro/A_DOUT[4]
    E2   window          2178      7.741     1.446    6.887     83%  u_framer.row_source[13]$_DFF_PP0_/Q
    E3   sums             293      7.827     1.408    6.925     83%  u_datapath.u_window.square[738]$_DFFE_PP_/Q
    E4   variance         193      7.687     1.561    6.772     81%  u_datapath.gen_direction[5].u_direction_unit.sum[0]$_DFF_P_/Q
    E5   compare           71      7.733     1.485    6.848     82%  u_datapath.gen_direction[3].u_direction_unit.variance[1]$_DFF_P_/Q
    E6   select            61      7.625     1.611    6.722     81%  u_datapath.u_min_select.high_variance[1]$_DFF_P_/Q
    E7   output            11      7.399     1.865    6.468     78%  u_datapath.u_output_stage.gain[4]$_DFFE_PP_/Q
    STAGE CHECK PASS

The own checks of make signoff-sp all passed: the floorplan and scan check (8 chains of 458 and 459 flops), the
fanout check (window at most 10 sinks, delay line 5, direction 7), the netlist scan, reset and capture checks,
latency 8 cycles for every pixel of smoothed and bypassed frames in netlist simulation, the HOLD sequence, the
clock report at both corners (axi_clk -0.025 and -0.019 ns against core_clk), the views check, the spare check
(70 clusters, every kind within 128.9 µm), the spare clock slew (39.1 ps at the fast corner) and the SRAM path
report.

Power by unit
-------------

make GRADE=sp power-breakdown-grade, on the sign-off run, against release 1.5's 120 MHz grade (run record Power
recovery):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.5 (mW)
     - smiltene_eps_sp (mW)
   * - SRAMs
     - 10.162
     - 7.412
   * - Line buffer logic
     - 1.220
     - 2.668
   * - Window
     - 17.843
     - 17.721
   * - Delay line
     - 6.096
     - 6.112
   * - Direction units
     - 9.777
     - 9.606
   * - Compare and select
     - 1.411
     - 1.449
   * - Output stage
     - 0.485
     - 0.476
   * - Clock tree
     - 7.020
     - 7.067
   * - AXI registers and framer
     - 1.550
     - 1.300
   * - Spare cells
     - 0.426
     - 0.350
   * - Total
     - 55.993
     - 54.164

The SRAMs save 2.75 mW, close to the estimate from the typical Liberty (81.4 against 101.8 pJ a pixel, about 2.4
mW less), and the line buffer's logic, with the holding register, the pair registers and the hold buffers on
the SRAM inputs, costs 1.45 mW more. The block ends 1.83 mW under release 1.5, against the plan's 1.1 to 1.6 mW.

Function
--------

make compare-sp runs release 1.5's RTL, taken from bc26972 by git, and the derivative's side by side and compares
every output port in every cycle, in Verilator and in the four-state simulator: 27 runs of the locked testbench
(every run of its twelve groups, random at seeds 1 to 4, both_resets and geometry at two) and six directed runs of
tests/compare/sp_cases_tb.sv (lines of 1 to 7, 511 and 512 pixels with rows unlike each other, 0 to 3 idle
cycles after even and odd lines with tuser 0 and 1, tlast late, bubbles at many columns, each reset alone and
both in mid-line, border and flush, BYPASS and HOLD). All 66 runs agreed, 1.94 million cycles compared in each
simulator, in 144 s at 4 threads. make compare-sp-bad drops an odd line's half-pair write and fails in 29 of 33
runs of each simulator.

The copy asked for first, with the capture flops loading the holding register in border cycles, passes all 33
Verilator runs (make compare-sp-patched): the window repeats its own east column in a border slot and ignores the
column select, and the next line's gap cycles read word 0 before its first pixel. The capture rule in border
cycles is therefore not visible at the ports of this RTL, and the bad copy drops the half-pair write instead.

The four-state runs first failed on the wrapper's own assertions before the first reset, where the testbench
releases the resets for three cycles and the gated clock and the SRAM pins are unknown. The checks now judge only
cycles with a pin high, which leaves the netlist unchanged.

The locked testbench passes all its runs on the derivative by its design file, with coverage of 99.1% of lines and
98.4% of branches.

Mutants
-------

Sign-off's mutant check catches 25 of 30, one under its bar of 26; the control draw passes with 18 of 20. The
survivors are 2, 7, 14, 17 and 18, and 94 and 106 in the control draw. 2, 14, 17 and 18 are release 1.5's 1, 14,
4 and 17 on the same lines of RTL. The check's proof stops at its limit of 8 time frames on 2, 17 and 18, and
finds the networks not equivalent on 7 and 14 (frame 0) and 94 and 106 (frame 3), from a start of zeros with
every input free. With survivor 94 patched in (the half-pair condition true in every free cycle of an open pair)
make compare-sp-patched stopped on the line buffer's assertion that a half pair never meets a full one in all 33
Verilator runs. Survivor 7 inverts the core reset synchronizer's scan bypass, which the testbench never selects;
it was not simulated. The RTL was not changed to remove a survivor, and signoff/pending carries the check.

For release 1.5's grades the check was run again with patience 16 (signoff run --only mutants): the same 25 of
30, and the proofs of 1, 4 and 30 again "Reached limit on the number of timeframes (8)", as with patience 4.

What was not checked
--------------------

- The density deck and the kit's extra-rule deck on the derivative's GDS (run record Release 1.6).
- Survivor 7 in any simulation, and the side-by-side simulation of survivors 2, 14, 17 and 18 on the derivative.
- The SRAM energies are the typical Liberty's; the power figure is sign-off's on the workload run.

The picture runs/layout_sp.png shows the routed layout with the line buffer's capture flops, holding register,
write data, slot and word registers and their nets marked, along the SRAMs' pin edges and in the channel between
them.
