HOLD register by metal alone (release 1.4)
==========================================

Release 1.4 puts the HOLD register into both grades' release 1.3 layouts by joining spare cells to the logic in
Metal1 to Metal4 and Via1 to Via3 (Smiltene-EPS Specification, sections Frame settings hold and Layout change of
release 1.4). This record gives the start and how it was held, the change as built in each grade, the faults of
the first runs and their fixes, the frozen check, the masks, and the figures before and after. The figures come
from ``make -j2 signoff SIGNOFF_BARS=--record`` at commit 4a7f1cb, which ended ``SIGNOFF PASS smiltene_eps: 31 passed`` and ``SIGNOFF PASS smiltene_eps_140: 31 passed``, with every
project check passing and wrote
both grades' lines of runs/signoff.csv.

.. figure:: layout_hold.png

   The 120 MHz grade around the change (x 450 to 1350 µm, y 0 to 450 µm), with the used spares and their nets in
   the marking colour: the AXI decode and the HOLD flop by the south pins, the copies' gates and the kept line
   length's decode beside the framer. runs/layout_hold_140.png is the 140 MHz grade's, where the framer's flop
   sits at (513, 393) and its two nets run up the marked path to the north-west.

Start
-----

``make hold-start`` took commit 8af4d23 into build/start13/src and ran its own make there (spare-final), which
rebuilt release 1.2's and release 1.1's layouts in turn: 195 s for the 120 MHz grade and 189 s for the 140 MHz
grade. Release 1.3's make takes release 1.2's commit from the .git beside its sources, so hold-start links that
folder to this clone's. Release 1.3 kept no digest of its DEF, so the rebuild was held to what it committed. A
whole sign-off run in the rebuilt checkout passed in both grades::

    PASS  rebuilt      6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS smiltene_eps: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS smiltene_eps_140: 31 passed; not applicable: lock, levels, faults

The rebuilt check held its LEF, Liberty, SDC and spare list views to release 1.3's committed ones, and the record
check held its figures to release 1.3's runs/signoff.csv (setup +1.1548 / +0.43676 ns, hold +0.10069 /
+0.13196 ns, power 71.832 / 83.693 mW). Its DEF files were equal, byte for byte, to those of this clone's own
release 1.3 build, and their digests are in flow/release_1_3.sha256::

    hold-start-check: build/start13/src/build/140/spare/results/ihp-sg13g2/smiltene_eps/140/6_final.def is release 1.3's layout (e2c2f636632ef77a37f6a4b18443c69174ad9ffae8c52827cc3614dc6958241a)
    hold-start-check: build/hold_bad/6_final.def differs from release 1.3's layout (179d660d..., rebuilt 1c4e1c15...)
    hold-start-check-bad: the changed layout failed, as it should

The GDS files of two builds differ only in their dates. scripts/layout_digest.py digests a GDS with its dates set
to zero, and gave the same digest for both builds of each grade.

The change as built
-------------------

The plan (``build/hold/hold/plan.log``) found every net by query and by simulation of the start netlist:

=========================================  ==========================================  ==========================================
Found                                      120 MHz                                     140 MHz
=========================================  ==========================================  ==========================================
HOLD, a spare on ungated axi_clk           spare_c09r00_flop0, 81 µm from the slave    spare_c08r01_flop0, 37 µm
  clock path                               clkbuf_leaf_4_axi_clk, clkbuf_1_1__f,       clkbuf_leaf_2_axi_clk, clkbuf_2_2__f,
                                           clkbuf_0, 8 balance buffers, port axi_clk   clkbuf_0, balance buffers, port axi_clk
settings_copied, on free core_clk          spare_c07r00_flop0, 89 µm from the framer   spare_c04r01_flop0, 693 µm (the only one)
  clock path                               clkbuf_leaf_9_core_clk up the trunk to      clkbuf_leaf_1_core_clk up the trunk to
                                           port core_clk, no gate                      port core_clk, no gate
Scan chain                                 HOLD after s_axi_rdata[26], before [29];    HOLD after clear_toggle, before
                                           settings_copied after line_length_shadow[9] clear_mask[1]; settings_copied after
                                                                                       rows_since_sof[1]
Copy selects on the start of frame         13 + 19 pins, 2 buffers serving only them   14 + 10 pins
Copies held at their register data         none                                        12 (selects on Metal5 nets net4900,
                                                                                       net8169, net4902)
LINE_LENGTH = 1 decode                     net _05828_ (inverted), one load            net _04380_ (inverted), one load
Index 6, write address                     _00623_, _00630_, awaddr[2], awaddr[5]      _00340_, eco_net_00317_, awaddr[2], [5]
Index 6, read address                      eco_inv_1_out, eco_net_05201_, araddr[2],   _06022_, _06024_, eco_net_05353_,
                                           [6], [7] (araddr[2] split by a buffer)      araddr[5]
Spares used                                48                                          58
=========================================  ==========================================  ==========================================

The used spares, each with its role and net, are at the end of each grade's spare list. The changed nets were
routed in the scratch session until no violation was left on them, and spliced back:

=========================================  ==================  ==================
Route and splice                           120 MHz             140 MHz
=========================================  ==================  ==================
Nets held as special wiring                26,513              25,481
Nets near the change left movable          1,429               2,532
Clock wire pieces kept at their spacing    193                 557
Changed nets spliced                       124 (13 moved)      162 (16 moved)
Other nets equal to the start's DEF        27,929              27,997
Fill shapes taken out, Metal1 to Metal4    111, 609, 1027, 897 135, 999, 1658, 1853
=========================================  ==================  ==================

Faults of the first runs
------------------------

1. Congestion at one cluster. With the AXI decode in cluster c07r00, the global route overflowed on 50 to 80
   gcell edges and the router left 400 to 1,200 violations, all within 20 µm of that cluster: it sits in the
   fan-out of the SRAMs' bottom-edge pins, where Metal1 to Metal4 had no room. Capping the used cells of a cluster
   at six and later nine, decoding index 6 from the fewest nets with the slave's own decodes taken first, and
   keeping c07r00's gates out of use (HOLD_AVOID_CLUSTERS) brought it to a handful. The last violations were
   with the start's metal fill, which the scratch session now removes; the final step takes out only the fill
   near the new wiring.
2. The router stops a call that falls too slowly; the scratch route calls it again, up to six times, and counts
   only violations that touch a net it may change.
3. Timing at 140 MHz. The first plan gated the start of frame once, in an and-or-invert spare, and buffered it
   out to the copies: the pixel input path to the copies missed setup by 0.963 ns. Each group of up to four
   copy selects now takes its own gate beside it, with the held term on its other input: +0.368 ns.
4. Held layers at 140 MHz. The frozen check failed layers Via4 and Metal5, because two start-of-frame nets
   that the plan changed were wired on Metal5 (net4900, net4908). The plan now refuses any change to a net with
   wiring above Metal4, and the 12 copies whose selects sit on such nets are held at their register data input
   by a spare multiplexer each.
5. Fanout. The held term drove 16 pins at 140 MHz; a net of the change at its fanout limit now gets a spare
   buffer branch.
6. Order of the database. A final database read from the spliced DEF listed the supply pins first, which
   reordered the LEF and the views. The final step now makes the connections on the start database again and
   writes the spliced wiring into it, and both LEFs are equal to release 1.3's byte for byte.
7. Clock coupling at 140 MHz. The clock report failed: axi_clk's mean insertion came 0.072 ns under core_clk's
   at the slow corner, against 0.05 ns. A new wire ran beside the core_clk port net, which the scratch route
   held as special wiring at the minimum spacing, and added 18 fF to it, so every core_clk sink came 34 ps
   later. The scratch route now keeps every net with a non-default rule at that rule's spacing from new
   wiring: -0.046 ns (release 1.3 -0.042 ns).

Frozen
------

Sign-off's frozen check compares each grade's final DEF with release 1.3's rebuilt one. Both grades::

    PASS  frozen       10 of 10 items passed
    items: placement, base_layers, clock_tree, pins, pin_order, outline, layer/Via4, layer/Metal5, layer/TopVia1,
           layer/TopMetal1
    120 MHz: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 125
    140 MHz: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 163

The except list is empty. The check counts one rerouted net more than the DEF shows in each grade: 124 and 162
net entries differ from the start's DEF, the changed nets of the splice exactly, against 125 and 163. We did not
trace which net the check counts in addition.

Masks
-----

``make gds-compare`` XORs each layer of the final GDS with release 1.3's. Both grades changed Metal1, Via1,
Metal2, Via2, Metal3, Via3 and Metal4 only, with drawn shapes and fill shapes (datatype 22) on the metals; the
counts are in Smiltene-EPS Release Notes, section Release 1.4. ``make gds-compare-bad`` adds
one Activ shape to a copy, which fails::

    Activ 1/0 changed 1 0.250
    verdict: FAIL, layers outside the allowed list differ: Activ

Before and after
----------------

=============================================  ===================  ===================  ===================  ===================
Figure                                         120 MHz, release 1.3 120 MHz, release 1.4 140 MHz, release 1.3 140 MHz, release 1.4
=============================================  ===================  ===================  ===================  ===================
Setup, slow corner, func (ns)                  +1.1548              +1.1548              +0.43676             +0.43663
Hold, fast corner, func and shift (ns)         +0.10069             +0.10068             +0.13196             +0.13091
Setup through the used spares, slow (ns)       n/a                  +1.518               n/a                  +0.483
Hold through the used spares, fast (ns)        n/a                  +0.139               n/a                  +0.159
Scan shift setup, slow (ns)                    +17.286              +17.260              +17.037              +16.917
Power, workload run (mW)                       71.832               71.838               83.693               83.714
axi_clk minus core_clk mean insertion, slow    -0.007               -0.006               -0.042               -0.046
Timed endpoints                                17,438               17,450               17,438               17,450
Wire length (um)                               1,259,550            1,268,700            1,295,000            1,313,600
Static IR drop, block share                    0.09%                0.09%                0.10%                0.10%
Scan chains (flops)                            512 to 514           512 to 515           512 to 514           512 to 515
Spares used / left                             0 / 1,105            48 / 1,057           0 / 1,105            58 / 1,047
Fill estimate, setup / hold (ns)               +0.910 / +0.117      +0.911 / +0.117      +0.254 / +0.134      +0.254 / +0.132
=============================================  ===================  ===================  ===================  ===================

Timed endpoints rose by 12 and excepted endpoints by 4 in each grade, with the two flops that the change put to
use; we did not list them one by one. The worst setup and hold paths are the same paths as in release 1.3, within
1 ps; the 140 MHz grade's worst hold path is still s_axi_wdata[4] to gain[4]. The worst paths through the used
spares are printed by ``make hold-report`` at both corners, func and shift.

What failed or went unchecked
-----------------------------

- The plan expected two flops, a multiplexer and 10 to 16 gates. The change used 46 gates in the 120 MHz grade
  and 56 in the 140 MHz grade, for the reasons in fault 3 and 4 above and because the slave had no decode of
  index 6 to build on.
- The scratch route leaves nets near the change that lie wholly on Metal1 to Metal4 movable, which the plan did
  not: with every net held, the route did not close at the AXI logic. The splice checks every other net
  against the start's DEF, and the frozen check and the GDS compare hold the rest.
- Cluster c07r00's gates are left out by a setting (HOLD_AVOID_CLUSTERS), found by reading the violations of
  the first routes, not by a measure of congestion that the plan computes.
- The change took out 2,644 (120 MHz) and 4,645 (140 MHz) fill shapes on Metal1 to Metal4, within 1.5 µm of its
  wiring. The density deck passed every window rule and failed only the two global minimums of release 1.3; the
  deck of the kit's extra rules did not finish in the session (run record Release 1.4).
- The unused spares' reach got worse by the AXI logic and the framer (README, section What is still open).
- Equivalence: sign-off's equiv check proved every compare point with the used flops under their spare_*
  names (its list of unproved points is empty), and its rtl check left the same 350 datapath points to random
  cycles as before, none of the new logic among them.
