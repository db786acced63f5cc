Release 1.6
===========

Release 1.6 adds the single-port derivative smiltene_eps_sp (run record Single-port derivative) beside release
1.5's two grades, smiltene_eps at 120 MHz and smiltene_eps_140 at 140 MHz, whose layouts stay as release 1.5
built them. All three are built by the flow from the RTL and signed off by signoff/smiltene_eps_rtl.toml,
signoff/smiltene_eps_140_rtl.toml and signoff/smiltene_eps_sp.toml.

``make -j3 release`` on a clean clone of commit 027802a, beside the locked files, so that the lock was compared:
release 1.1's sources taken out for the synthesis choices, synthesis of each level, the flow from the RTL to the
final layout, the views, the sign-off command under the release bars and the project's own checks, the three
levels side by side, 27 minutes 38 s. The sign-off reports gave::

    smiltene_eps-rtl
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    FAIL  mutants      1 of 2 items passed, 1130 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL smiltene_eps-rtl (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

    smiltene_eps_140-rtl
    FAIL  mutants      1 of 2 items passed, 1155 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL smiltene_eps_140-rtl (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

    smiltene_eps_sp
    PASS  lock         3 of 3 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 1135 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL smiltene_eps_sp (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The lines of the other checks are left out here; all passed, the record check included, and the figures were
release 1.5's in both grades (power 55.993 and 65.516 mW, setup +1.1557 and +0.33446 ns, hold +0.11031 and
+0.13715 ns) and the derivative's record run's (power 54.164 mW, setup +1.4076 ns, hold +0.12597 ns). The goals
include the power goals and the outline goals of each level. The one failing check is the mutant check, which
the pending list carries with a 'tool:' reason; under the release bars nothing may be open, so the release is
not signed off. Every project check passed on all three layouts in the same run: the floorplan and layer check,
the fanout check, the netlist scan shift, capture and reset checks, make netlist-latency and make netlist-hold
at each level's period, the stage report, the clock report at both corners, the views check, the grades' LEF
compare against release 1.4's LEF with its antenna list, the path report, the spare check, the SRAM path report
and the spare clock slew at three corners.

The release run's final DEF and GDS of every level equal the digests in flow/release_1_6.sha256
(``make GRADE=120|140|sp layout-digests-check`` in the release clone), whose grades' lines are release 1.5's::

    layout digests: build/flow/results/ihp-sg13g2/smiltene_eps/base/6_final.def matches
    layout digests: build/flow/results/ihp-sg13g2/smiltene_eps/base/6_final.gds matches
    layout digests: build/140/flow/results/ihp-sg13g2/smiltene_eps/140/6_final.def matches
    layout digests: build/140/flow/results/ihp-sg13g2/smiltene_eps/140/6_final.gds matches
    layout digests: build/sp/flow/results/ihp-sg13g2/smiltene_eps/sp/6_final.def matches
    layout digests: build/sp/flow/results/ihp-sg13g2/smiltene_eps/sp/6_final.gds matches

So the three layouts built side by side came out bit for bit as the digests, which were written from layouts
built one level at a time in the work tree. The earlier difference of release 1.4's 140 MHz layout in a ``make
-j2 signoff`` at 98ee515 (run record Power recovery) is not explained by this run, which builds no LAYOUT=hold
layout, and it stays listed. One cause of a parallel difference was found and removed on the way: under a
parallel make of the three CI groups, the layout flow's own make inherited the job server and failed on
2_1_floorplan.sdc; the release's signoff-% targets already run each level under -j1, and CI's steps now do too.

runs/signoff.csv holds every level's recorded figures. The derivative's rows were written by ``signoff run
signoff/smiltene_eps_sp.toml --record`` at fa12136 (SIGNOFF OPEN, the mutant check alone). Both grades were
recorded again at 027802a (``signoff run signoff/smiltene_eps_rtl.toml --record`` and the same for the 140 MHz
grade, SIGNOFF OPEN on the mutant check alone), which left their rows of release 1.5 unchanged, figure for figure.

The commits after 027802a change records, documents and the README only.

Density and extra rules
-----------------------

The sign-off command's drc check was run on the derivative's final GDS of the work tree (equal to the release
run's by the digests), from a scratch configuration that differs from signoff/smiltene_eps_sp.toml only in
``[decks] extra_rules = true`` and ``density = true`` and in taking copies of the layout files (``signoff run
... --only drc``, with its own output folder, beside the other runs of this release). It ran to completion in
3,112 s (52 min): the density deck took 6 min 10 s, and the kit's extra rules ran in six parts side by side, the
longest 49 min 16 s. 862 rules ran; the extra rules found no error, and only the two global minimums failed, as
in both grades at release 1.5::

    FAIL  drc          3 of 5 items passed, 3112 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (792.24, 395.01) in smiltene_eps
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (792.24, 395.01) in smiltene_eps
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

TopMetal2 is empty and belongs to the chip, and Activ is left to the chip's fill (Smiltene-EPS Integration
Notes, section Metal fill and density). The grades' layouts are release 1.5's, whose decks were run then (run
record Release 1.5). Neither deck is part of the release run.
