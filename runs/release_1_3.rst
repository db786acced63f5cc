Release 1.3
===========

Release 1.3 puts 85 clusters of spare cells into both grades' release 1.2 layouts, smiltene_eps at 120 MHz
and smiltene_eps_140 at 140 MHz, and changes no function, pin or timing path (run record Spare cells). Both
grades keep release 1.2's outline, pins, supply pins and obstructions.

``make -j2 release`` on a clean clone of commit 8af4d23, beside the locked files, so that the lock was
compared: release 1.2's sources taken out of the repository and its layouts of both grades rebuilt by its
own make (which rebuilt release 1.1's in turn) and held to their digests, the RTL synthesized, the spare
stage, fill, final report and GDS, the views, the sign-off command under the release bars and the project's
own checks, for both grades side by side. 25 minutes 51 s in all. The sign-off reports ended::

    smiltene_eps
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 85 changes
            note: logic: frozen.except allows 85 changes
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 350 of 13104 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps: 32 passed; not applicable: levels, faults

    smiltene_eps_140
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smiltene_eps_140: 32 passed; not applicable: levels, faults

The lines for the other checks are left out here; all passed. The rebuilt start gave::

    spare-start-check: build/start12/src/build/eco/results/ihp-sg13g2/smiltene_eps/base/6_final.def is release 1.2's layout (b0b39de9db9f23ed060cd6e96fdef5440f13b33f650cccb2cd5e4c2213177602)
    spare-start-check: build/start12/src/build/140/eco/results/ihp-sg13g2/smiltene_eps/140/6_final.def is release 1.2's layout (a6e2e4b4f9c95dcfcdf8afbcb9469a2c2496f9875a52b52c32f774e4a82050e6)

The frozen figures were cells_added 1530, cells_removed 0, cells_resized 0, cells_moved 0 in both grades,
with nets_rerouted 719 (120 MHz) and 720 (140 MHz). The rebuilt check held the committed LEF, Liberty, SDC
and spare list of each grade equal to the ones built, and the final DEF of each grade was equal, byte for
byte, to that of the working build in run record Spare cells.

Every own check of the same run passed for both grades::

    check_floorplan: all passed                     (chains of 512 to 514, 85 spare flops left out by name)
    check_fanout: all passed                        (at most 9 sinks)
    CHECK PASS                                      (scan shift, 8 chains, 85 spare flops left out by name)
    RESET CHECK PASS                                (four states)
    latency of smoothed frames: 8 cycles, expected 8
    latency of bypassed frames: 8 cycles, expected 8
    CHECK PASS                                      (scan capture, 48 patterns: each AXI gate open in 10
                                                     or 11, the core gate in 32, CONTROL's hold in 9)
    STAGE CHECK PASS
    CLOCK CHECK PASS                                (slow and fast, with the SRAM clock lead)
    views check: all passed
    lef compare: all passed                         (each grade's LEF against its release 1.2 LEF)
    SPARE CHECK PASS                                (against the start; flops within 381.5 and 360.5 µm)
    SPARE CLOCK SLEW PASS                           (slow, typ and fast)

Figures
-------

The figures are those of the record runs at 543cd32 (120 MHz) and 661187e (140 MHz), in runs/signoff.csv,
which the record check held them to.

==========================================  ==========================  ==========================
Figure                                      smiltene_eps (120 MHz)      smiltene_eps_140 (140 MHz)
==========================================  ==========================  ==========================
Setup slack, func, slow                     +1.155 ns                   +0.437 ns
Setup slack, shift, slow                    +17.286 ns                  +17.037 ns
Hold slack, func and shift, fast            +0.101 ns                   +0.132 ns
Spare cells added, removed, resized, moved  1,530, 0, 0, 0              1,530, 0, 0, 0
Nets routed again (nets_rerouted)           719                         720
Spare flops on core_clk / axi_clk           82 / 3                      57 / 28
Placed standard cells                       28,905                      28,999
Synthesized cells                           23,638                      23,753
Utilization (cells and SRAMs over core)     54.3%                       54.4%
Power, workload                             71.8 mW (+0.48)             83.7 mW (+0.49)
IR drop, block share                        0.085%                      0.103%
Frames per second, workload                 450.7                       525.9
Latency                                     8 cycles                    8 cycles
Coverage, lines and branches                98.9%, 98.0%                98.9%, 98.0%
Mutants, all and control                    93.3%, 95.0%                93.3%, 95.0%
==========================================  ==========================  ==========================

A first release run at commit 9b51d34, with every spare flop of the 140 MHz grade on core_clk, passed both
grades in the same way (32 checks each, 22 minutes 7 s), but that grade's power was 0.57 mW over release
1.2's, against the 0.5 mW allowed. Its flops were moved for power (run record Spare cells, fault 7), and
this run replaced it.

What the release leaves out
---------------------------

As in release 1.2: the density rules and the kit's extra DRC rules (run apart, below), the metal fill in
sign-off's parasitics (our own estimate is in run record Spare cells), and 350 compare points of the rtl
check on random cycles. The spare flops miss the 130 µm aim; run record Spare cells gives the figures and
what limits them, and lists what the spare stage left unchecked.

Density and extra rules
-----------------------

The sign-off command's drc check was run again on both grades' layouts of the release run above, from a
scratch configuration that differs from the project's only in ``[decks] extra_rules = true`` and
``density = true`` (``signoff run ... --only drc``, each with its own output folder): 60 and 54 minutes.
Every extra rule passed, and in both grades only the two global minimums failed, as on release 1.2's and
1.1's layouts::

    FAIL  drc          3 of 5 items passed
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Activ density is 30.65% (120 MHz) and 30.67% (140 MHz), up from 30.41% and 30.42% with the spares, against
35%. TopMetal2 is empty and belongs to the chip. The integration notes (section Metal fill and density) say
what the chip's fill must add.
