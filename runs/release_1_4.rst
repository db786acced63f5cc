Release 1.4
===========

Release 1.4 puts the HOLD register into both grades' release 1.3 layouts, smiltene_eps at 120 MHz and
smiltene_eps_140 at 140 MHz, by a metal-only change on the spare cells (run record HOLD register by metal
alone). Only Metal1 to Metal4 and Via1 to Via3 change, and both grades' LEFs are equal to release 1.3's.

``make -j2 release`` on a clean clone of commit 4617742, beside the locked files, so that the lock was
compared: release 1.3's sources taken out of the repository and its layouts of both grades rebuilt by its own
make (which rebuilt release 1.2's and 1.1's in turn) and held to their digests, the RTL synthesized, the plan,
the connections, the scratch route, the splice, the final report and GDS, the views, the sign-off command under
the release bars and the project's own checks, for both grades side by side. 31 minutes 36 s in all. The start
and the sign-off reports gave::

    hold-start-check: build/start13/src/build/spare/results/ihp-sg13g2/smiltene_eps/base/6_final.def is release 1.3's layout (1c4e1c15d422406df43d494701d89b9b8236a37c7d5507f85e9aa74d389c16b7)
    hold-start-check: build/start13/src/build/140/spare/results/ihp-sg13g2/smiltene_eps/140/6_final.def is release 1.3's layout (e2c2f636632ef77a37f6a4b18443c69174ad9ffae8c52827cc3614dc6958241a)

    smiltene_eps
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 350 of 13110 compare points rest on 20000 random cycles
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps: 32 passed; not applicable: levels, faults

    smiltene_eps_140
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 351 of 13110 compare points rest on 20000 random cycles
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps_140: 32 passed; not applicable: levels, faults

The lines of the other checks are left out here; all passed. The frozen figures were cells added, removed,
resized and moved 0 in both grades, with 125 and 163 nets routed again, and setup, hold and power were those of
the record run (+1.1548 / +0.10068 ns and 71.838 mW; +0.43663 / +0.13091 ns and 83.714 mW). Every project check
passed on both layouts in the same run, among them the floorplan and layer check, the fanout check, the netlist
scan shift, capture and reset checks, make netlist-latency and make netlist-hold at each grade's period, the
stage report, the clock report at both corners, the views check and the LEF compare, the spare check with the
used spares listed, the spare clock slew, and::

    changed masks: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4
    verdict: PASS, no layer outside the allowed list differs
    layout digests: PASS, 2 of 2 match

in each grade: the clean rebuild came out equal, DEF and GDS, to the digests committed in
flow/release_1_4.sha256, which the next change starts from.

CI on a clean clone of the same commit, with an empty HOME and an empty environment, ran .ci/run: 17 passed, 0 failed, in 35 min 7 s, the new hold, hold-bad and hold-140 steps among them.

Later, ``make -j2 signoff`` on a clean clone of 34cbd03 stopped in the 140 MHz grade before its layout: both grades
ran release 1.3's make in build/start13/src at once, both found release 1.2's sources there missing, and one's removal of
the tree failed on the other's files ('Directory not empty'). The release run above had the same make structure and
passed: whether the two makes collide depends on their timing. From a537bc9 on, those trees, and release 1.1's
below release 1.2's, come out once before the grades start (make hold-start-sources, a prerequisite of signoff-*
and release-*), and ``make -j2 signoff`` on a clean clone of a537bc9 signed off both grades again (32 passed each,
with the frozen check and the record, the same figures, every own check passed, the digests matched) in 30 min 6 s.
The released layouts did not change.

Left open, and why, is listed in the README, section What is still open, and in run record HOLD register by
metal alone, section What failed or went unchecked. The density rules and the kit's extra DRC rules are run
apart (below).

Density and extra rules
-----------------------

The sign-off command's drc check was run again on both grades' release 1.4 layouts (the same DEF and GDS
by their digests), from a scratch configuration that differs from the project's only in ``[decks]
extra_rules = true`` and ``density = true`` (``signoff run ... --only drc``, each with its own output folder).
The density deck finished in 7 minutes and failed, in both grades, only the two global minimums of release 1.3,
whose figures the change did not move::

    AFil.g  Global Density Violation  ratio_percent 30.654 (120 MHz), 30.667 (140 MHz), limit 35.000 (min)
    TM2.c   Global Density Violation  (TopMetal2 is empty and belongs to the chip)

Every window rule on Metal1 to Metal5 passed, with the 2,644 and 4,645 fill shapes taken out near the new
wiring. The deck of the kit's extra rules had not finished after 85 minutes on one core each, beside the release
and CI runs, when this record was written, so the extra rules are not known for release 1.4.
