Release 1.5
===========

Release 1.5 rebuilds both grades, smiltene_eps at 120 MHz and smiltene_eps_140 at 140 MHz, from the RTL of the
power recovery (run record Power recovery), by the flow from the RTL with the sign-off configurations
signoff/smiltene_eps_rtl.toml and signoff/smiltene_eps_140_rtl.toml. It is a new base, not a change of release
1.4's layouts, so those configurations have no [frozen] section.

``make -j2 release`` on a clean clone of commit bc26972, beside the locked files, so that the lock was compared:
release 1.1's sources taken out for the synthesis choices, synthesis at each grade's clock, the flow from the RTL
to the final layout, the views, the sign-off command under the release bars and the project's own checks, both
grades side by side, 28 minutes 8 s. The sign-off reports gave::

    smiltene_eps-rtl
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    FAIL  mutants      1 of 2 items passed, 1191 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL smiltene_eps-rtl (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

    smiltene_eps_140-rtl
    FAIL  mutants      1 of 2 items passed, 1210 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL smiltene_eps_140-rtl (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The lines of the other checks are left out here; all passed, and every figure lay within the record of
runs/signoff.csv (power 55.993 and 65.516 mW, setup +1.1557 and +0.33446 ns, hold +0.11031 and +0.13715 ns).
The goals include the power goals of 61.06 and 71.15 mW. The one failing check is the mutant check, which the
pending list carries with a 'tool:' reason; under the release bars nothing may be open, so the release is not
signed off (run record Power recovery, section Mutants). Every project check passed on both layouts in the same
run: the floorplan and layer check, the fanout check, the netlist scan shift, capture and reset checks, make
netlist-latency and make netlist-hold at each grade's period, the stage report, the clock report at both corners,
the views check and the LEF compare against release 1.4's LEF with its antenna list, the path report, the spare
check, the SRAM path report and the spare clock slew at three corners.

The release run's final DEF and GDS of both grades equal the digests in flow/release_1_5.sha256, which were
written from the record run at 7562f71 (``make LAYOUT=rtl layout-digests-check`` in the release clone)::

    layout digests: build/flow/results/ihp-sg13g2/smiltene_eps/base/6_final.def matches
    layout digests: build/flow/results/ihp-sg13g2/smiltene_eps/base/6_final.gds matches
    layout digests: build/140/flow/results/ihp-sg13g2/smiltene_eps/140/6_final.def matches
    layout digests: build/140/flow/results/ihp-sg13g2/smiltene_eps/140/6_final.gds matches

The commits after bc26972 change records, documents, the digests file and the README only.

Density and extra rules
-----------------------

The sign-off command's drc check was run on both grades' final GDS of the record run (equal to the release run's
by the digests), from scratch configurations that differ from the project's only in ``[decks] extra_rules =
true`` and ``density = true`` and in taking copies of the layout files (``signoff run ... --only drc``, each with
its own output folder, side by side beside the other runs of this release). Both ran to completion: 8,471 s
(2 h 21 min) at 120 MHz and 8,847 s (2 h 27 min) at 140 MHz, of which the kit's extra rules took 8,314 and
8,475 s. 862 rules ran; the extra rules found no error, and only the two global minimums failed, as on every
earlier release::

    FAIL  drc          3 of 5 items passed
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    Number of DRC errors for maximum rule set: 0

TopMetal2 is empty and belongs to the chip, and Activ is left to the chip's fill (Smiltene-EPS Integration
Notes, section Metal fill and density). Neither deck is part of the release run.
