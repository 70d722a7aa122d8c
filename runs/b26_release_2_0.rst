==============================================
B26 Release 2.0 from one clean build
==============================================

Run B26 is the ``make signoff`` of release 2.0, at commit 29c9af1, on 12
threads. Release 2.0 has release 1.2's function, ports, outline and targets,
with 7,985 of the 13,442 flops behind 107 clock gates (specification,
section 11.1; 674 gate copies in the layout), the trees of probe G19 (record
B23) and the gate via stage after the hold repair (record B25). The
repository was cloned fresh from that commit into a folder with the locked
limits beside it, so that the sign-off's lock check ran. Its ``build/`` was a
link to a new, empty folder, HOME was a new, empty folder, and ``git status``
was clean when the run started. The command line was::

    make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN_NAME="B26, release 2.0"

Nothing was copied into the build or taken over from another one, and no
other work ran in that clone. The run ended with exit code 0.

Stages
======

The run started at 14:55:09 UTC and ended at 17:39:44 UTC, 2 h 44 min 35 s
in all. Each stage's time is taken from its stamp file, written when it
ended, and from the log, the views' manifest and sign-off's report.

==========================================  ==========
Stage                                       Time
==========================================  ==========
synthesis                                   2 min 8 s
floorplan                                   55 s
placement                                   6 min 10 s
clock trees and hold at the tree stage      17 min 21 s
global routing with repair                  20 min 20 s
detailed routing and fill                   20 min 21 s
repair after routing                        34 min 50 s
register file clock pins                    1 min 10 s
scan clock delay chains                     11 min 38 s
hold at SS and then FF, each read alone     14 min 59 s
gate vias                                   11 min 29 s
final stage and GDS                         3 min 39 s
views                                       3 min 30 s
sign-off command                            10 min 2 s
own checks                                  6 min 3 s
==========================================  ==========

Up to the hold repair the run repeats run B25 (commit 4c89008): the judge
after the hold stage gave B25's lines::

    JUDGE FF setup 288.6 hold 4.5 slew 0 cap 0
    JUDGE SS setup 13.9 hold 28.1 slew 0 cap 0
    JUDGE TT setup 210.4 hold 16.4 slew 0 cap 0

The gate via stage then listed the three router vias of record B24 on the
clock inputs of gate copies, routed their three nets again in one round and
left none, as on B25's layout (record B25)::

    GATEVIAS before: 3 vias
    GATEVIAS obstructions 3, nets routed again 3
    GATEVIAS routing violations 0 after 1 attempts
    GATEVIAS obstructions removed 3, 0 kept
    GATEVIAS after: 0 vias; finished after 595 s
    JUDGE FF setup 288.4 hold 3.7 slew 0 cap 0
    JUDGE SS setup 13.9 hold 28.1 slew 0 cap 0
    JUDGE TT setup 210.1 hold 16.4 slew 0 cap 0

Verdicts
========

The sign-off command, inside ``make signoff`` (excerpt in
``b26_signoff.txt``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 546 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gfpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the record check writes ``runs/signoff.csv`` and does not
compare; the file in ``runs/`` is now this run's. The deck ran on 59 of the
die's 294 windows, the default draw, as in runs B24 and B25 (107,439 markers
in the 17 rules that stock blocks break too, not judged). The project's own checks in
the same target::

    clock_report: func SS PASS
    clock_report: func FF PASS
    clock_report: shift SS all_trees    scan_clk   13472      327.8      376.0     48.2          -       80 pass
    clock_report: shift SS PASS
    clock_report: shift FF all_trees    scan_clk   13472      214.4      254.5     40.1          -       80 pass
    clock_report: shift FF PASS
    slvt_share: SLVT share of logic cells                8.01%  (limit 28%)
    scan_shift: PASS, 16 chains, 13419 flops
    XRESET PASS, 256 core cycles checked after the last reset release
    run_saturation: 109 deposits, see build/owncheck/saturation/run.log
    BENCH PASS

The XRESET line came three times: on the RTL, on the synthesized netlist and
on the final netlist. ``signoff run signoff/gfpm.toml -D variant=base -j 10
--release --out build/signoff/gfpm_release`` on the same build gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 11 min 22 s (17:35:08 to 17:46:30 UTC), started while the own checks
were still running; its record check compared the figures with the
``runs/signoff.csv`` that B26 had just written. Its deck ran on 59 windows
and counted the same 107,439 stock markers.

Before this run, sign-off's drc was run alone (``--only drc``) on the final
database that B25's build made after the same gate via stage, with the
default draw and with ``--seed 2`` and ``--seed 3``; all three passed
(record B25). These were probes on another build, not part of this release.

Figures against release 1.2
===========================

Release 1.2 is run B21 (commit 4446327). B26's figures are sign-off's
(extracted, each corner alone) and the project's scripts in the same target.
B24's are given too: B26 differs from it only by the gate via stage.

=============================================  ==========================  ==========================  ==========================
Target                                         B21, release 1.2            B24                         B26, release 2.0
=============================================  ==========================  ==========================  ==========================
Setup WNS func SS / TT / FF (ps)               +9.6 / +240.1 / +321.4      +13.9 / +210.4 / +288.6     +13.9 / +210.1 / +288.4
Setup WNS shift SS / TT / FF (ps)              +6,393 / +6,574 / +6,638    +6,362 / +6,565 / +6,675    +6,360 / +6,565 / +6,674
Hold WNS func SS / TT / FF (ps)                +31.1 / +17.4 / +9.4        +28.1 / +16.4 / +9.9        +28.1 / +16.4 / +7.6
Hold WNS shift SS / TT / FF (ps)               +31.1 / +15.8 / +3.7        +28.1 / +16.4 / +4.5        +28.1 / +16.4 / +3.7
Output hold shift SS / TT / FF (ps)            +92.1 / +64.5 / +48.1       +101.5 / +73.1 / +54.2      +103.2 / +73.0 / +55.1
clk_core insertion, SS, limit 350 ps           316.9-347.9                 299.0-338.6                 299.0-338.6
clk_half insertion, SS, limit 420 ps           320.2-336.1                 297.2-328.6                 297.2-328.6
clk_quarter insertion, SS, limit 420 ps        357.3-400.0                 355.4-394.0                 355.4-394.0
Skew clk_core / clk_half / clk_quarter, SS     30.9 / 16.0 / 42.7          39.6 / 31.4 / 38.7          39.6 / 31.4 / 38.7
scan_clk over all sinks, shift, SS / FF (ps)   42.7 / 35.3                 48.2 / 40.1                 48.2 / 40.1
Cross-ratio pairs over 80 ps, SS / FF          0 / 0 (worst 78.3 / 45.8)   0 / 0 (worst 74.6 / 44.7)   0 / 0 (worst 74.6 / 44.7)
Clock-pin slew, TT (limit 60 ps)               27.1                        45.2                        45.2
Port register skew, SS, clk_core (47 ps)       13.9                        13.3                        13.3
Signal slew, worst at SS (limit 320 ps)        317                         314                         314
SLVT share of logic cells (limit 28%)          7.89%                       8.01%                       8.01%
Static IR drop VDD / VSS, SS (limit 3%)        2.83% / 2.34%               2.57% / 2.25%               2.57% / 2.25%
Die area (goal 26,880 um2)                     26,880                      26,880                      26,880
DRC, LVS, routing                              pass                        DRC 2 markers; LVS,         pass
                                                                           routing pass
Cells after synthesis                          73,486                      65,331                      65,331
Standard-cell area after synthesis (um2)       9,722                       9,037                       9,037
Cells in the layout (placed, with buffers)     77,322                      72,776                      72,776
Layout cell area (um2)                         11,605                      11,530                      11,530
Power at the workload, SS (mW)                 88.91                       81.40                       81.40
Standard-cell power (less register files)      29.66                       22.14                       22.14
Client payload at 79% load (Gb/s)              53.605                      53.605                      53.605
Mutants caught, all / control                  28 of 30 / 20 of 20         27 of 30 / 19 of 20         27 of 30 / 19 of 20
Coverage, lines / branches                     100% / 99.2%                99.8% / 98.9%               99.8% / 98.9%
gatesim, equiv, rtl, structure (sign-off)      pass                        pass                        pass
Scan shift, 16 chains                          pass, 13,419 flops          pass, 13,419 flops          pass, 13,419 flops
Four-state reset, RTL / synth / final          pass                        pass                        pass
Counter saturation bench                       pass                        pass                        pass
=============================================  ==========================  ==========================  ==========================

The clock report's lines are B24's to the digit. The three nets that the
gate via stage routed again are clk_core leaf nets; on them the FF hold of
func mode fell from +9.9 to +7.6 ps (u_framer.working[905] to
u_framer.working[34], a sink of one of these nets), and the worst hold of
shift mode at FF from +4.5 to +3.7 ps (input pkt_data[62] to
u_pkt_intake.store[200], the endpoint of B24). The worst cross-ratio pair
at SS is still u_rd_ctrl.release_word[8][4] (388.6 ps) into
u_wr_ctrl.release_word[68] (314.0 ps), -74.6 ps, one of the 56 release_word
registers that the tree's exchange step left early (record B23, probe G19);
the skew summary of the views is ``runs/b26_skew_summary.rst``. The mutant
survivors are those of B23 and B24 (21, 23, 28 and 106, review row I27). The
layout picture of B26, written by ``scripts/layout_picture.py`` from its
final database, is byte for byte ``runs/routed_b24.png``, so it is not
committed again; the gate via stage moves wires and vias, no cell.

Power before and after
======================

``scripts/power_split.sh`` read sign-off's power step (SS, the workload's
gate-level activity); its instance powers equal sign-off's instance table
(161,085 instances, no difference). The register files' figure rests on the
kit's typical-only view and is an estimate. B26's split equals B24's in
every part of the table below to the digit shown (record B24); of the
figures by domain, only clk_core's clock network moved, by 1 uW.

==================================================  ===========  ===========
Part (mW)                                           B21          B26
==================================================  ===========  ===========
register files (16), estimate                       59.256       59.261
clock tree cells, internal and leakage              6.032        4.265
clock gates, internal and leakage                   0            1.707
dummy loads, divider flops                          0.159        0.121
clock nets, switching into wire                     1.137        0.746
clock nets, switching into flop clock pins          2.066        0.830
clock nets, switching into register file pins       0.211        0.211
clock nets, switching into tree and gate inputs     0.806        1.982
flop clock pins, internal power of the clock alone  10.864       4.360
flops, other internal and output switching          1.574        1.854
combinational, internal and switching               6.008        5.306
leakage of flops and logic                          0.802        0.757
total (sign-off's figure)                           88.914       81.399
standard cells (total less register files)          29.658       22.138
==================================================  ===========  ===========

Standard-cell power fell by 7.52 mW against release 1.2, 25.4%: past the
20% floor (23.73 mW) and within the specification's 25% target (22.24 mW),
by 0.10 mW. The clock network and flop clock pins cost 14.22 mW in release
2.0 against 21.27 mW in release 1.2; the gates add 1.71 mW of their own and
1.18 mW more charge into tree and gate inputs, and the combinational logic
costs 0.70 mW less.

Flop clock-pin power by unit (internal power of the clock alone, mW):

==============  =====  ======  ======
Unit            Flops  B21     B26
==============  =====  ======  ======
u_framer        3,923  4.018   1.502
u_wr_ctrl       2,441  2.514   1.094
u_rabuf         1,280  1.174   0.107
u_regs          1,944  1.099   0.158
u_pkt_intake    1,001  0.723   0.465
u_sb_builder    521    0.529   0.226
u_rd_ctrl       1,764  0.444   0.444
others          568    0.365   0.367
==============  =====  ======  ======

By clock domain, B26's clock network costs 8.205 mW on clk_core, 0.856 mW on
clk_half and 0.787 mW on clk_quarter (tree, gate and dummy cells and all
clock-net switching).

What is left
============

Nothing of the requirements' targets is open in release 2.0, and
``signoff/pending`` lists no row. Weaknesses that stand: the deck checks 59
of 294 windows at each draw, so three draws on B25's layout with the stage
(record B25) and the release draw cover part of the die only; the gate via
check compares router cuts with the cells' cuts alone and applies V1.S.2's
23 nm, not the kit's wider corner rules for cuts without end caps (record
B25); hold at FF in shift mode stands at +3.7 ps, as in release 1.2; the
register files' power is an estimate on a typical-only view.
