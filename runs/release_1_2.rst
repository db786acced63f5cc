Release 1.2
===========

Release 1.2 adds the CONTROL register and its BYPASS bit to both grades, smiltene_eps at 120 MHz and
smiltene_eps_140 at 140 MHz, as a functional ECO on each grade's release 1.1 layout (run record Smoothing
bypass by functional ECO). Both grades keep release 1.1's outline, pins, supply pins and abstract.

``make -j2 release`` on a clean clone of commit eb3b817, beside the locked files, so that the lock was
compared: release 1.1's sources taken out of the repository, its layouts of both grades rebuilt by its own
make and held to their digests, the choices of its synthesis run again and held to its netlist's digest, the
new RTL synthesized like it, the ECO, fill, final report and GDS, the views, the sign-off command under the
release bars and the project's own checks, for both grades side by side. 18 minutes 20 s in all. The
sign-off reports ended::

    smiltene_eps
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  frozen       6 of 6 items passed, 132 s
    PASS  rtl          7 of 7 items passed, 624 s
            note: not a full proof: 350 of 13104 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 557 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps: 32 passed; not applicable: levels, faults

    smiltene_eps_140
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  frozen       6 of 6 items passed, 226 s
    PASS  rtl          7 of 7 items passed, 685 s
            note: not a full proof: 350 of 13104 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 656 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps_140: 32 passed; not applicable: levels, faults

The lines for the other checks are left out here; all passed. The rebuilt start gave::

    eco-start-check: build/start/src/build/flow/results/ihp-sg13g2/smiltene_eps/base/6_final.def is release 1.1's layout (93a0329504b733a30f1c847c673c2bd5dfa58eb712840b222f9ddd3a7a3ba100)
    eco-start-check: build/start/src/build/140/flow/results/ihp-sg13g2/smiltene_eps/140/6_final.def is release 1.1's layout (2244176d5aae3f2e2aa77933bf0dfa5e0b0e3d8658b5afc9da0a3179923c59dc)

Every own check of the same run passed for both grades::

    check_floorplan: all passed                     (final layout, chains within 2)
    check_fanout: all passed                        (at most 9 sinks)
    CHECK PASS                                      (scan shift, 8 chains of 512 to 514 flops)
    RESET CHECK PASS                                (four states)
    latency of smoothed frames: 8 cycles, expected 8
    latency of bypassed frames: 8 cycles, expected 8
    CHECK PASS at a core_clk period of 8333 ps      (7142 ps for the 140 MHz grade)
    CHECK PASS                                      (scan capture, 48 patterns, gates and CONTROL's hold below)
    STAGE CHECK PASS
    CLOCK CHECK PASS                                (slow and fast, with the SRAM clock lead)
    views check: all passed
    lef compare: all passed                         (each grade's LEF against its release 1.1 LEF)

The scan capture check's counts, patterns open (loading) and closed (holding) of 48::

    kind        enable                                 120 MHz    140 MHz
    clock gate  u_axi_regs.u_frame_lines_gate.u_cell   11 / 37    10 / 38
    clock gate  u_axi_regs.u_gain_gate.u_cell          10 / 38    10 / 38
    clock gate  u_axi_regs.u_line_length_gate.u_cell   10 / 38    10 / 38
    clock gate  u_core_gate.u_cell                     32 / 16    32 / 16
    hold        u_axi_regs.bypass                       9 / 39     9 / 39

The figures are those of the record run at 26023ab (runs/signoff.csv), which the record check held them to.

Figures
-------

==========================================  ==========================  ==========================
Figure                                      smiltene_eps (120 MHz)      smiltene_eps_140 (140 MHz)
==========================================  ==========================  ==========================
Setup slack, func, slow                     +1.149 ns                   +0.429 ns
Setup slack, shift, slow                    +17.292 ns                  +17.038 ns
Hold slack, func and shift, fast            +0.098 ns                   +0.131 ns
Worst setup through the ECO's new cells     +1.187 ns                   +0.628 ns
Worst hold through the ECO's new cells      +0.153 ns                   +0.154 ns
ECO cells added, removed, resized, moved    54, 11, 0, 0                60, 14, 0, 0
Nets routed again (nets_rerouted)           168                         181
Placed standard cells                       27,375                      27,469
Synthesized cells                           23,638                      23,753
Utilization (cells and SRAMs over core)     53.1%                       53.2%
Power, workload                             71.3 mW                     83.2 mW
IR drop, block share                        0.085%                      0.103%
Frames per second, workload                 450.7                       525.9
Latency                                     8 cycles                    8 cycles
Coverage, lines and branches                98.9%, 98.0%                98.9%, 98.0%
Mutants, all and control                    93.3%, 95.0%                93.3%, 95.0%
==========================================  ==========================  ==========================

What the release leaves out
---------------------------

As in release 1.1: the density rules and the kit's extra DRC rules (run apart, below), the metal fill in
sign-off's parasitics (our own estimate is in run record Smoothing bypass by functional ECO), and 350
compare points of the rtl check on random cycles. Run record Smoothing bypass by functional ECO lists what
the ECO itself left unchecked.

Run again on a replaced machine
-------------------------------

The build machine was replaced after the release, with the same versions of the team's tools
(tools/README.rst) and sign-off command 1.6d. ``make -j2 release`` on a clean clone of commit 64867d7,
which differs from eb3b817 only in records and documents, took 19 minutes 30 s and ended::

    SIGNOFF PASS smiltene_eps: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS smiltene_eps_140: 31 passed; not applicable: lock, levels, faults

The clone stood away from the locked files, so lock was not applicable there; ``signoff run --only lock``
on a clean clone of the same commit beside them passed for both grades (2 of 2 items). The record check
passed in both grades, every own check passed, and the figures were those of the release run: frozen
54, 11, 0, 0, 168 (120 MHz) and 60, 14, 0, 0, 181 (140 MHz); setup +1.149 ns and +0.429 ns in func at the
slow corner, hold +0.098 ns and +0.131 ns in func and shift at the fast corner.

Density and extra rules
~~~~~~~~~~~~~~~~~~~~~~~

On the layouts of that run, a drc run of their own for each grade, from a scratch copy of the grade's
configuration with ``density`` and ``extra_rules`` on and its own out folder, 4 jobs each, side by side::

    120 MHz  FAIL  drc          3 of 5 items passed, 3035 s
               fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (902.64, 449.82) in smiltene_eps
               fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (902.64, 449.82) in smiltene_eps
    140 MHz  FAIL  drc          3 of 5 items passed, 3218 s
               (the same two rules)

Every extra rule passed. Activ is at 30.406% (120 MHz) and 30.418% (140 MHz) of the outline, 0.0746 and
0.0744 mm² short of 35%; TopMetal2 is empty, as the block leaves it to the chip. These are the two global
minimums that release 1.0's and 1.1's layouts failed too, and the integration notes (section Metal fill
and density) say what the chip's fill must add.
