=====================================================
E1 ECO 1 on release 2.0's database, development run
=====================================================

Run
===

ECO 1 (specification, section 14; interface specification, sections 6 and
9.1.1) was built and signed off on the final database of run B26, release
2.0, in the development build folder, before the release run. The base
stages were not run again: the build's base results are those of B26, which
a clean run at a later commit repeats byte for byte through placement (run
B27). The flow and patches are those of commit decd77c for every stage from
``eco1-edit`` on; the stages ran through ``make eco1`` on 12 threads from
20:07 to 20:29 UTC while the release run and CI used the machine too, and
``make signoff-eco1 NUM_CORES=4`` then ran sign-off and the own checks on
the result.

Earlier passes of the same day on the same base are part of this record:
the first edit copied the synthesized netlist's buffers with the logic (58
cells) and started cells at the mean of every load of a release 2.0 net,
which put one inverter 30 um west of the port; it was stopped and the cone
now passes through buffers (29 cells). Sign-off's equivalence against the
patched RTL's own synthesis ran on the first complete layout (see below).

The ECO stages
==============

==========================  =========  ==============================================
Stage                       Time       Result
==========================  =========  ==============================================
cone and reference          3 s        2 registers, 29 cells, 25 boundary nets
edit (flow/eco1.tcl)        10 min 13  33 cells added, 2 removed, 62 nets routed again,
                                       0 router violations
hold at SS, read alone      1 min 29   no hold miss (+28.1 ps), passed on unchanged
hold at FF, read alone      1 min 30   no hold miss (+4.6 ps), passed on unchanged
judge at SS, TT and FF      1 min 6    setup +13.9 / +210.1 / +288.4 ps,
                                       hold +28.1 / +16.4 / +4.6 ps, no slew miss
gate via stage              9 s        0 vias, passed on unchanged
final report and GDS        3 min 19
views                       3 min 26   cross-ratio pairs as in B26
==========================  =========  ==============================================

The edit put the new registers beside their neighbours and the logic in the
north band (x 129 to 186 um, y 122 to 128 um), as the plan says. The
router's detailed route of the 62 open nets ended with no violation after
three passes.

Sign-off
========

``signoff run signoff/gfpm_eco1.toml -j 4`` (inside ``make signoff-eco1``)
gave::

    SIGNOFF FAIL gfpm_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` has no row for
gfpm_eco1 yet: the release run writes them with ``--record``. Every other
check passed, among them frozen, equiv, rtl, drc, lvs, slack, gatesim,
coverage, mutants and goals. The [frozen] figures against B26's final
database: cells_added 33, cells_removed 2 (the two listed tie cells),
cells_resized 0, cells_moved 0, nets_rerouted 64, within the goals (80, 2,
0 moved, 130).

Equivalence. The first form of the configuration took the patched RTL's own
synthesis as the reference. On the first complete layout sign-off's equiv
then gave ``10 of 13444 registers' next states are undecided``:
u_pkt_intake.fcs_state[7] and [14], u_sb_builder.a_crc_block[0], [3], [4] and
[10], and u_sb_builder.a_crc_tail[4], [5], [10] and [11], all CRC registers
that ECO 1 does not touch and whose logic synthesis mapped differently when
the RTL changed (65,379 cells against 65,331). The check's prover stops at
50,000 conflicts, and a run with patience 16 gave the same ten. With release
2.0's synthesized netlist and ECO 1's logic grafted in as the reference
(flow/eco1_reference.tcl) equiv passed, 6 of 6 items, in 26 s; the rtl
check, which compares the layout with the patched RTL, passed with 58 of
43,005 points on random cycles, as in release 2.0.

An early form of the bench's oversize traffic sent each channel a 64-byte
packet and then a 1,009-byte one with no ODU request between them; the RTL
counted the second frame in CNT_DROP where the bench expected CNT_OVERSIZE.
A directed simulation on a copy showed why: the frame reached buffer word 128,
whose row still held the unread 64-byte frame (release pointer 0), at its
packet word 118, before it passed 1,016 bytes, and the block specification,
section 5.5, counts that as a drop; the reference model gives the same. The
bench marks a packet oversize from its length alone, which holds only when
the frame starts next to the release pointer, so ECO 1's bench sends the
oversize frames into empty buffers. No RTL change followed.

Mutants on the patched RTL with ECO 1's bench: 28 of 30 over all modules
and 20 of 20 in control logic (release 2.0: 27 and 19). The survivors are 23
and 28 of row I16 and I27. Mutants 21 and 106 of release 2.0, which the
locked bench missed, are caught by the address-error part of the axi run.
Coverage passed (3 of 3).

Own checks on the layout, in the same target:

======================================  ==================================================
Check                                   Result
======================================  ==================================================
clock report func SS                    PASS; clk_core 299.0-338.6, clk_half 297.2-329.4,
                                        clk_quarter 355.4-394.0 ps
clock report func FF                    PASS; clk_half 183.7-213.8 ps
clock report shift SS, FF               PASS; scan_clk over all sinks 49.0 and 40.8 ps
SLVT share                              8.01% of logic cells (limit 28%)
scan shift                              PASS, 16 chains, 13,421 flops; chains 11 and 12
                                        of 805 flops, inverting
four-state reset                        PASS on the patched RTL, its synthesized netlist
                                        and the final netlist
scripts/eco1_paths.tcl                  func SS setup +1,390.9 hold +42.2 ps; func FF
                                        setup +1,621.8 hold +16.0 ps; shift SS and FF the
                                        same hold (8 register paths each way)
======================================  ==================================================

Figures against B26
===================

=============================================  =====================  =====================
Figure                                         B26, release 2.0       E1, ECO 1
=============================================  =====================  =====================
Setup WNS func SS / TT / FF (ps)               +13.9 / +210.1 /       +13.9 / +210.1 /
                                               +288.4                 +288.4
Hold WNS func SS / TT / FF (ps)                +28.1 / +16.4 / +7.6   +28.1 / +16.4 / +7.6
Hold WNS shift SS / TT / FF (ps)               +28.1 / +16.4 / +3.7   +28.1 / +16.4 / +4.6
clk_half insertion, SS (ps)                    297.2-328.6            297.2-329.4
Port register skew, clk_half func SS (ps)      13.6                   14.2 (u_regs.read_error)
Cross-ratio pairs over 80 ps, SS               0 (worst 74.6)         0 (worst 74.6)
Power at the workload, SS (mW)                 81.40                  81.40
Cell area, layout (um2)                        11,530                 11,533
Cells in the layout                            72,776                 72,807
IR drop VDD (%)                                2.57                   2.57
Coverage                                       pass                   pass
Mutants, all / control                         27 of 30 / 19 of 20    28 of 30 / 20 of 20
=============================================  =====================  =====================

The FF hold in shift mode moved from +3.7 to +4.6 ps, already in the hold
stage's first reading after the edit. B26's worst hold path at that corner
starts at the input pkt_data[62]; which wire of the 64 nets routed again
moved it was not traced.

What this run does not show
===========================

The base stages ran in run B26, not here, so this is not a release: release
2.1 is one ``make signoff`` of both configurations from a clean checkout (run
B27). The machine ran the release run and CI at the same time, so the stage
times above are longer than on an idle machine.
