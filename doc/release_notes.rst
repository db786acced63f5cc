==========================
Smiltene-EPS Release Notes
==========================

Smiltene-EPS is the speckle smoother of the cardiac ultrasound SoC, a flat hard macro on IHP SG13G2 that is
delivered in up to three sign-off levels from one RTL: smiltene_eps at 120 MHz, smiltene_eps_140 at 140 MHz and,
from release 1.6, the single-port derivative smiltene_eps_sp. A release is one commit. ``make release`` on a clean
checkout of it rebuilds every level's layout and views and runs sign-off under the release bars, followed by the
project's own checks. Each release's run record gives the full reports and figures.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Levels
     - Sign-off under the release bars
     - Run record
   * - 1.8
     - d6799c2
     - smiltene_eps, smiltene_eps_140, smiltene_eps_sp
     - FAIL on the mutant check alone in every level (25 of 30, bar 26)
     - Virtual-row timing
   * - 1.7
     - 702b4fb
     - smiltene_eps, smiltene_eps_140, smiltene_eps_sp
     - smiltene_eps_sp SIGNOFF PASS, both grades FAIL on the mutant check alone (25 of 30, bar 26)
     - Verification closure
   * - 1.6
     - 027802a
     - smiltene_eps, smiltene_eps_140, smiltene_eps_sp
     - FAIL on the mutant check alone in every level (25 of 30, bar 26)
     - Release 1.6
   * - 1.5
     - bc26972
     - smiltene_eps, smiltene_eps_140
     - FAIL on the mutant check alone in both grades (25 of 30, bar 26)
     - Release 1.5
   * - 1.4
     - 4617742
     - smiltene_eps, smiltene_eps_140
     - SIGNOFF PASS
     - Release 1.4
   * - 1.3
     - 8af4d23
     - smiltene_eps, smiltene_eps_140
     - SIGNOFF PASS
     - Release 1.3
   * - 1.2
     - eb3b817
     - smiltene_eps, smiltene_eps_140
     - SIGNOFF PASS
     - Release 1.2
   * - 1.1
     - 12ce85c
     - smiltene_eps, smiltene_eps_140
     - SIGNOFF PASS
     - Release 1.1
   * - 1.0
     - bcc313b
     - smiltene_eps
     - SIGNOFF PASS
     - Release 1.0

Releases 1.0 to 1.4 were signed off on their own commit. Releases 1.5 and 1.6 were not, in release 1.7 only the
derivative is, and release 1.8 has no signed-off level, because each level's mutant check stays at 25 of 30. Its
survivors stay in signoff/pending with a 'tool:' reason, and under the release bars nothing may stay open.

Release 1.8
===========

Release 1.8 changes the timing of the bottom four output lines (run record Virtual-row timing). The framer now
runs its four virtual rows at the frame's line period, the fewest cycles between the first pixels of two
successive lines, where it ran them back to back at L + 4 cycles. With more than four idle cycles after each
line, the bottom four output lines used to leave up to 4·(g − 4) cycles early, and the compositor's overlay
landed shifted on them. Now every output pixel leaves 4·P + 12 cycles after its input pixel when the lines keep
one period P (Smiltene-EPS Interface, sections Pixel input and Pixel output). The chip must leave four idle lines
of its own line period after each frame, not of L + 4 cycles, or the flush is cut and FLUSH_CUT is set. Nothing
changes at full rate.

All three levels are new layouts from the RTL, so the chip takes every mask and view again, from views/rtl and
views/sp. The outlines, pins and supply pins are unchanged. The sign-off limits now plan the requirements' 31,000
cells, and the size check of 46,500 cells passes in every level.

``make -j3 release`` on a clean checkout of d6799c2 built the three levels side by side in 23 min 59 s. Every level
gave SIGNOFF FAIL on the mutant check alone, 25 of 30 against a bar of 26, and the derivative, signed off in
release 1.7, is not signed off in this one: the new RTL gave the check a new draw, whose survivors no allowed
input moves at a port (run record Virtual-row timing, section Mutants). Every project check passed, and every
final DEF and GDS file was equal to flow/release_1_8.sha256. The chip's power budget should take 56.14, 65.58 and
54.54 mW from the record runs.

The layouts are rebuilt by ``make -j3 release`` on a checkout of this release, and ``make GRADE=120|140|sp
layout-digests-check`` compares each level's final DEF and GDS with flow/release_1_8.sha256.

Release 1.7
===========

Release 1.7 changes the testbench alone (run record Verification closure). It adds a run of resets in scan mode
with the synchronizers bypassed, runs that place each kind of transfer at every reset edge in function mode, and a
check that every reset port changes at a falling edge of core_clk. Each mutant survivor of the three levels is
answered by a test or by a reason at the RTL lines. Smiltene-EPS Interface now describes resets in scan mode
(section Resets in scan mode). The RTL, netlists, layouts and views are those of release 1.6, and the chip takes
nothing new.

``make -j3 release`` on a clean checkout of 702b4fb built the three levels side by side in 21 min 54 s.
smiltene_eps_sp gave SIGNOFF PASS with 31 checks, because the scan-mode run now catches its survivor 7 and its
mutant check reaches 26 of 30. Both grades gave SIGNOFF FAIL on the mutant check alone, 25 of 30 against a bar of
26, with 30 checks passed each. For each of their survivors (1, 4, 14, 17 and 30) the RTL lines show why no
allowed input moves a port, and a search of about 66 million cycles each found no such input. Every project
check passed, and every final DEF and GDS file was equal to flow/release_1_6.sha256.

The layouts are rebuilt as for release 1.6, at 702b4fb.

Release 1.6
===========

Release 1.6 adds the single-port derivative smiltene_eps_sp beside release 1.5's two grades, whose layouts and
views are unchanged (run record Single-port derivative). It holds the same eight lines in two
RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs instead of four two-port ones, in a die of 1584.48 × 790.02 µm, which is
22.9% smaller, and it runs at 120 MHz only. Its ports, registers, port budgets, clocks, resets and latency are the
120 MHz grade's. Its views in views/sp are a third set whose cell is still named smiltene_eps. A chip must take
one of the three sets whole and never mix the LEF of one with the Liberty, netlist or GDS of another
(Smiltene-EPS Integration Notes, section Levels and views). The chip's power budget should take the
derivative's 54.16 mW from its record run (run record Single-port derivative).

``make -j3 release`` on a clean checkout of 027802a built the three levels side by side in 27 min 38 s (run
record Release 1.6). Every level gave SIGNOFF FAIL on the mutant check alone, 25 of 30, with 30 checks passed
each, the record check included. Every project check passed, and every final DEF and GDS file was equal to
flow/release_1_6.sha256.

Commits 027802a to 702b4fb rebuild these layouts. ``make -j3 release`` on a checkout of one builds all three
levels, and ``make signoff-sp`` (or signoff-120, signoff-140) builds one. ``make GRADE=sp layout-digests-check``
(or ``GRADE=120``, ``GRADE=140``) then compares that level's final DEF and GDS with flow/release_1_6.sha256. The
release run of 702b4fb matched them in all three levels (run record Verification closure).

Release 1.5
===========

Release 1.5 lowers the workload power of both grades from 71.84 to 55.99 mW at 120 MHz and from 83.71 to
65.52 mW at 140 MHz, 22.1% and 21.7% below release 1.4, against a goal of 15% (run record Power recovery). The
line buffer now writes one byte of one SRAM per slot instead of all four SRAMs, and the delay line carries 28
mirror-pair sums instead of 57 window pixels. The ports, registers, timing and latency are release 1.4's, and
``make compare`` found every port equal to release 1.4's RTL in 26 runs in each of two simulators.

Both grades are new bases built from the RTL. The chip must take every mask again, together with the new
Liberty models. The outline, pin shapes,
obstructions and supply pins equal release 1.4's, but the wiring behind every pin is new, and the chip's antenna
check must use the new LEF of its grade. The LEF compare lists 893 changed antenna statements on 113 pins at
120 MHz and 954 on 112 pins at 140 MHz, and the scan chains are stitched anew with 445 flops each and 444 in chain
7 (run record Power recovery).

``make -j2 release`` on a clean checkout of bc26972 built both grades side by side in 28 min 8 s (run record
Release 1.5). Both gave SIGNOFF FAIL on the mutant check alone, 25 of 30 against a bar of 26, with 30 checks
passed each. Every project check passed, and the final DEF and GDS files were equal to flow/release_1_5.sha256.

Commits bc26972 to 702b4fb build these two layouts, since releases 1.6 and 1.7 left them unchanged. Build each
grade as for release 1.6 at one of them and check it with ``make layout-digests-check
RELEASE_DIGESTS=flow/release_1_5.sha256``.

Release 1.4
===========

Release 1.4 adds the HOLD register at AXI offset 0x18 to both grades, by a metal-only change on release 1.3's
spare cells (run record HOLD register by metal alone). Software writes HOLD = 1, then the registers of a preset,
then HOLD = 0, and the first frame that starts after the last write takes every new value (Smiltene-EPS
Integration Notes, section Registers for software). 0x18 now answers OKAY where release 1.3 answered SLVERR, and a
probe of an unmapped offset should use 0x14. HOLD left at 1 freezes the settings of every later frame until an AXI
reset clears it.

Only seven masks change in both grades: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. The GDS layer
compare against release 1.3 found these shapes changed and no other layer, the fill shapes being metal fill taken
out within 1.5 µm of the new wiring, so the chip's fill need not change around the block:

.. list-table::
   :header-rows: 1

   * - Layer (GDS layer/datatype)
     - 120 MHz, shapes in the XOR
     - 140 MHz, shapes in the XOR
   * - Metal1 (8/0), and its fill (8/22)
     - 145, 111
     - 180, 135
   * - Via1 (19/0)
     - 287
     - 403
   * - Metal2 (10/0), and its fill (10/22)
     - 613, 609
     - 787, 999
   * - Via2 (29/0)
     - 672
     - 883
   * - Metal3 (30/0), and its fill (30/22)
     - 361, 1027
     - 523, 1658
   * - Via3 (49/0)
     - 194
     - 285
   * - Metal4 (50/0), and its fill (50/22)
     - 92, 897
     - 136, 1853

Each grade's LEF is equal to its release 1.3 LEF byte for byte, and nothing changes for the chip's floorplan, pins
or antenna check. The Liberty models are rebuilt from the new layouts, and the SDC files name another register
as the reference pin of the port budgets, which are unchanged. HOLD and the framer's settings_copied join
the scan chains, and the longest chain becomes 515 flops.

``make -j2 release`` on a clean checkout of 4617742 built both grades side by side in 31 min 36 s (run record
Release 1.4). Both gave SIGNOFF PASS with 32 checks, the frozen check included. Every project check passed, and
the final DEF and GDS files were equal to flow/release_1_4.sha256.

``make LAYOUT=hold hold-final`` rebuilds these layouts from release 1.3's, which it first rebuilds from commit
8af4d23, and ``make LAYOUT=hold layout-digests-check`` compares them with flow/release_1_4.sha256. Build the grades
one after the other. On a fresh clone of b7ed2ab both matched, in 4 min 29 s and 4 min 13 s (run record Power
recovery). In a ``make -j2 signoff`` at 98ee515 the 140 MHz grade came out different twice, and the cause was not
traced. Note that sign-off of these layouts compares them with the current RTL, which they no longer implement.

Release 1.3
===========

Release 1.3 puts 85 clusters of spare cells, 1,530 cells in all, into both grades' release 1.2 layouts for later
metal-only changes, and changes no function, pin or timing path (run record Spare cells). The outline, pins,
supply pins and obstructions are unchanged. In the 140 MHz grade's LEF the antenna figures of s_axi_wdata[0]
changed (the partial Metal2 area from 15.26 to 15.64 µm²), because the wire behind that pin was routed again
beside new spares, so the chip's antenna check had to take the new LEF. The
Liberty and SDC views were rebuilt from the new layouts. The workload power rose by 0.48 and 0.49 mW to 71.8 and
83.7 mW (run record Release 1.3), and 28 of the 140 MHz grade's spare flops sat on axi_clk to keep that rise
within 0.5 mW.

``make -j2 release`` on a clean checkout of 8af4d23 built both grades side by side in 25 min 51 s. Both gave
SIGNOFF PASS with 32 checks, the frozen check allowing the 85 spare flops. Every project check passed. An earlier
release run at 9b51d34 passed too, but the 140 MHz grade drew 0.57 mW over release 1.2, and this run replaced it.

``make hold-start`` (with ``GRADE=140`` for the 140 MHz grade) rebuilds release 1.3's layout from 8af4d23 by that
commit's own make in build/start13/src, and holds its final DEF to flow/release_1_3.sha256. No GDS digest was
kept. ``make LAYOUT=hold hold-final`` runs this step first, and the rebuild at b7ed2ab above passed it as well.
No record compares a ``LAYOUT=spare`` build of a later commit with release 1.3's layout.

Release 1.2
===========

Release 1.2 adds the CONTROL register at AXI offset 0x10 to both grades, as a functional ECO on each grade's
release 1.1 layout (run record Smoothing bypass by functional ECO). Its BYPASS bit passes whole frames through
unchanged with the same latency of 8 cycles. In release 1.1 a read or write of 0x10 was answered SLVERR, and now
it answers OKAY. Software that probes an unmapped offset for the error response must use 0x14 to 0xFC. CONTROL
resets to 0 (smoothing) with the AXI reset and, like GAIN, is copied at each start of frame, which keeps a frame
from being half bypassed (Smiltene-EPS Integration Notes, section Registers for software). The outline, pins,
supply pins and abstract are release 1.1's, and each grade's LEF compare against release 1.1 passed. The Liberty
and SDC views are new. The four new flops join the scan chains, and the longest chain becomes 514 flops.

``make -j2 release`` on a clean checkout of eb3b817 built both grades side by side in 18 min 20 s (run record
Release 1.2). Both gave SIGNOFF PASS with 32 checks, the frozen and equivalence checks included, and every project
check passed. The same run at 64867d7 on a replaced build machine gave SIGNOFF PASS again in 19 min 30 s, with the
lock check run apart.

``make spare-start`` (with ``GRADE=140`` for the 140 MHz grade) rebuilds release 1.2's layout from eb3b817 by that
commit's own make in build/start12/src, and holds its final DEF to flow/release_1_2.sha256. ``make LAYOUT=eco
eco-final`` no longer gives this layout, because it takes its patch from a synthesis of the current RTL.

Release 1.1
===========

Release 1.1 adds the 140 MHz grade, smiltene_eps_140, beside the 120 MHz grade from the same RTL, with release
1.0's outline and pins (run record Speed grade 140 MHz). The two grades' LEF views compare equal, and the chip can
take either grade's views. The 140 MHz views carry that name in their file names, and their cell is smiltene_eps.
The abstract now leaves the pins unobstructed, where release 1.0's obstructed the whole outline. A clock buffer for
each SRAM and the axi_clk balance in the ECO stage moved the 120 MHz grade's layout a little. The workload power is
71.3 mW at 120 MHz and 83.2 mW at 140 MHz (run record Release 1.1).

``make -j2 release`` on a clean checkout of 12ce85c built both grades side by side in 19 min 45 s. Both gave
SIGNOFF PASS with 31 checks, and every project check passed.

``make eco-start`` (with ``GRADE=140`` for the 140 MHz grade) rebuilds release 1.1's layout from 12ce85c by that
commit's own make in build/start/src, and holds its final DEF to flow/release_1_1.sha256, which also keeps the
digests of its synthesized netlists. The GDS files differ between builds only in their time stamps and have no
digest.

Release 1.0
===========

Release 1.0 is the 120 MHz layout that the closure left (run record Closure): the frozen RTL with its assertions,
the ECO stage on the routed database and the block's own metal fill, at the frozen outline. It has 27,555 placed
cells, a latency of 8 cycles, 450.7 frames per second and 71.3 mW on the workload run (run record Release 1.0).

``make release`` on a clean checkout of bcc313b took 13 min 45 s and gave SIGNOFF PASS with 31 checks, and every
project check passed.

No target of the current Makefile rebuilds release 1.0's layout, and no digest of it was kept.
