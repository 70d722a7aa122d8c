===============================================
B23 The gated design routed and signed off once
===============================================

Run
===

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN_NAME="B23, release 2.0"``
ran at commit a3c2839 (107 clock gates over 7,985 flops, specification
section 11.1, and the tree of record C9) in a fresh clone with an empty build
folder and an empty HOME and the locked limits beside it, from 21:52 to
00:36 (2 h 43 min). Every stage ran, from synthesis to the views, sign-off and
the project's own checks. It is not a release:

- sign-off gave ``SIGNOFF FAIL gfpm (not signed off): 26 passed; failed: ir,
  drc; not applicable: frozen, antenna, rebuilt, levels, faults, record``
  (excerpt in ``runs/b23_signoff.txt``);
- the project's clock report failed in func mode at SS on clk_core's
  insertion, 361.8 ps against 350 ps; every other own check passed.

The ``runs/signoff.csv`` that ``--record`` wrote in the clone is not taken
over: the file keeps release 1.2's figures. The layout picture is
``runs/routed_b23.png``.

The two sign-off failures
=========================

ir: the die came out 201.286 x 127.304 um instead of the outline of section
9.1 (206.187 x 130.367 um), because the floorplan derived the core from 56%
utilization of the netlist at each run, and the gated netlist is smaller. The
bump points that the IR check feeds are set on that outline's M9 straps and
fell off the shrunk grid ("power.sources: ['M9', 15.594, 40.183] lies on no
wire of VDD"). Die area 25,625 um2 meets its goal, but the outline is not the
frozen one, so this layout is no base for a release. The outline is now set
in ``flow/config.mk`` (DIE_AREA, CORE_AREA), and ``scripts/check_floorplan.tcl``
checks the die and core against section 9.1: on B23's floorplan it fails
("die 201.286 x 127.304 um ... not the outline of section 9.1"), on B21's it
passes.

drc: one V1.S.2 marker (V1 corner-to-corner spacing with M2 end caps) at
(158.06, 108.71) um, in the deck's 55 sampled windows of 273. Its cause was
not traced.

Figures against release 1.2
===========================

Release 1.2 is run B21 (commit 4446327). B23 figures are sign-off's
(extracted, each corner alone) and the project's scripts in the same target.
IR drop was not measured (see above).

=============================================  ==========================  ==========================
Target                                         B21, release 1.2            B23
=============================================  ==========================  ==========================
Setup WNS func SS / TT / FF (ps)               +9.6 / +240.1 / +321.4      +25.5 / +190.4 / +275.9
Setup WNS shift SS / TT / FF (ps)              +6,393 / +6,574 / +6,638    +6,457 / +6,632 / +6,683
Hold WNS func SS / TT / FF (ps)                +31.1 / +17.4 / +9.4        +25.0 / +15.0 / +8.4
Hold WNS shift SS / TT / FF (ps)               +31.1 / +15.8 / +3.7        +25.0 / +15.0 / +5.4
Output hold shift SS / TT / FF (ps)            +92.1 / +64.5 / +48.1       +90.8 / +61.7 / +46.4
clk_core insertion, SS, limit 350 ps           316.9-347.9                 320.5-361.8 (miss)
clk_half insertion, SS, limit 420 ps           320.2-336.1                 299.5-334.4
clk_quarter insertion, SS, limit 420 ps        357.3-400.0                 377.0-395.8
Skew clk_core / clk_half / clk_quarter, SS     30.9 / 16.0 / 42.7          41.3 / 34.9 / 18.8
scan_clk over all sinks, shift, SS / FF (ps)   42.7 / 35.3                 50.8 / 44.1
Cross-ratio pairs over 80 ps, SS / FF          0 / 0 (worst 78.3 / 45.8)   0 / 0 (worst 68.2 / 59.5)
Clock-pin slew, TT (limit 60 ps)               27.1                        27.6
Port register skew, SS, clk_core (47 ps)       13.9                        10.4
Signal slew, worst at SS (limit 320 ps)        317                         315.9
SLVT share of logic cells (limit 28%)          7.89%                       8.26%
Static IR drop VDD / VSS, SS (limit 3%)        2.83% / 2.34%               not measured (ir error)
Die area (goal 26,880 um2)                     26,880                      25,625 (outline wrong)
DRC, LVS, routing                              pass                        DRC 1 marker; LVS, routing pass
Cells after synthesis                          73,486                      65,331
Standard-cell area after synthesis (um2)       9,722                       9,037
Cells in the layout, buffers and ties aside    n/a                         58,518
Power at the workload, SS (mW)                 88.91                       81.82
Standard-cell power (less register files)      29.66                       22.56
Client payload at 79% load (Gb/s)              53.605                      53.605
Mutants caught, all / control                  28 of 30 / 20 of 20         27 of 30 / 19 of 20
gatesim, equiv, rtl, structure (sign-off)      pass                        pass
Scan shift, 16 chains                          pass, 13,419 flops          pass, 13,419 flops
Four-state reset, RTL / synth / final          pass                        pass
Counter saturation bench                       pass                        pass
=============================================  ==========================  ==========================

Power before and after
======================

``scripts/power_split.sh`` read sign-off's power step of each run (SS, the
workload's gate-level activity); its instance powers equal sign-off's
instance table in both runs (no difference over 172,879 and 155,744
instances). The register files' figure rests on the kit's typical-only view
and is an estimate.

==================================================  ===========  ===========
Part (mW)                                           B21          B23
==================================================  ===========  ===========
register files (16), estimate                       59.256       59.259
clock tree cells, internal and leakage              6.032        4.194
clock gates (731 copies), internal and leakage      0            1.881
dummy loads, divider flops                          0.159        0.128
clock nets, switching into wire                     1.137        0.730
clock nets, switching into flop clock pins          2.066        0.830
clock nets, switching into register file pins       0.211        0.211
clock nets, switching into tree and gate inputs     0.806        2.129
flop clock pins, internal power of the clock alone  10.864       4.356
flops, other internal and output switching          1.574        1.854
combinational, internal and switching               6.008        5.469
leakage of flops and logic                          0.802        0.774
total (sign-off's figure)                           88.914       81.816
standard cells (total less register files)          29.658       22.557
==================================================  ===========  ===========

Standard-cell power fell by 7.10 mW, 23.9%: past the 20% floor (23.73 mW),
0.32 mW short of the specification's 25% target (22.24 mW). The flops' clock
pins and the charge into them fell by 7.74 mW. The gates cost 1.88 mW of
their own, 0.42 mW of it leakage, and the charge into tree and gate inputs
rose by 1.32 mW, most of it into the gates' clock pins (5.9 fF each against
2.3 fF for a leaf buffer); the tree cells fell by 1.84 mW.

Flop clock-pin power by unit (internal power of the clock alone, mW):

==============  =====  ======  ======
Unit            Flops  B21     B23
==============  =====  ======  ======
u_framer        3,923  4.018   1.502
u_wr_ctrl       2,441  2.514   1.091
u_rabuf         1,280  1.174   0.107
u_regs          1,944  1.099   0.158
u_pkt_intake    1,001  0.723   0.465
u_sb_builder    521    0.529   0.226
u_rd_ctrl       1,764  0.444   0.444
others          568    0.365   0.366
==============  =====  ======  ======

By clock, the clk_core flops' clock pins went from 9.035 to 3.726 mW and the
clk_half flops' from 1.288 to 0.089 mW; clk_quarter's (ungated) stayed at
0.543 mW.

The clock limit missed
======================

The tree stage of B23 read as in record C9 gave clk_core 321.6 to 360.9 ps;
the routed layout gives 320.5 to 361.8 ps, so unlike release 1.2 (364.8 ps at
its tree stage, 347.9 ps routed) the routed tree is no earlier than the
estimate. Its worst cross-ratio pair came out at +68.2 ps against +76.3 ps at
the tree stage. On the routed database after the repair passes, with its SS
extraction, 603 clk_core registers lie over 350 ps (u_framer.upi_q 96,
u_wr_ctrl.release_word 93, commit_partial 87, pub_partial 79, and others).
Along the north tap's paths the tree cells' own delays spread by 7 to 11 ps a
level, but the wires from the level-1 branch buffer
clkbuf_1_1_0_clk_core_root_tap_north to the split copies of
clkbuf_3_4_0_clk_core_root_tap_north take 30.2 to 32.4 ps, against 5.9 ps on
the shortest level-3 wires: the split copies stand at the centres of their
own loads, far from the buffer that feeds them. Moving clk_core 11.7 ps
earlier would meet 350 ps with the worst pair at about 80 ps, so a root delay
step alone cannot close both limits; the core tree's skew has to fall.

Tree-stage probes on B23's placement (3 threads, ``make cts``, read as in
record C9, SS):

=====  =================================================  ====================  ======  ========
Trial  Change against B23's flow                          clk_core (ps)         Worst   Hold
                                                          min-max (skew)        pair    buffers
=====  =================================================  ====================  ======  ========
B23    none                                               321.6-360.9 (39.4)    +76.3   38
G10    branch split limit 12 leaf inputs (34.0 fF)        319.6-359.5 (39.9)    n/a     n/a
G11    branch split limit 10 leaf inputs (28.3 fF)        324.6-363.9 (39.4)    n/a     n/a
G12    split copies halfway between the split buffer      327.6-362.4 (34.8)    +71.3   4,587
       and the centre of their loads
G13    split copies at the split buffer                   325.5-369.7 (44.1)    +60.7   3,351
=====  =================================================  ====================  ======  ========

No pair exceeded 80 ps in any of them. The worst pair and hold buffer count
of G10 and G11 were not kept (their folders were reused for G12 and G13).
The hold counts are the hold step's after the tree; why G12 and G13 needed
about a hundred times B23's was not traced. A tighter split limit does not
reduce the skew, and moving the split copies trades the level-3 wire for
the copies' own: G12 narrows the skew by 4.6 ps but does not lower the
latest register, and none of the trials meets 350 ps at this stage.

Two more probes ran on a placement of the head's fixed outline (the flow of
commit 1cc2b2b with G12's split copy placement, ``make cts`` from synthesis
on 6 threads, then the tree alone again on 4 threads), with 674 gate copies:

=====  =================================================  ====================  ======  ========
Trial  Root delay of the core tree                        clk_core (ps)         Worst   Hold
                                                          min-max (skew)        pair    buffers
=====  =================================================  ====================  ======  ========
G14    four buffers (313.1 ps for a target of 304.5)      328.1-361.0 (32.8)    +71.1   9
G15    three buffers (299.7 ps for 304.5)                 312.9-345.7 (32.8)    +85.9   99
=====  =================================================  ====================  ======  ========

clk_quarter ended at 402.4 and 402.0 ps, with 33.1 ps of skew. G15 had 31
cross-ratio pairs over 80 ps, G14 none. On the full outline the core tree's
skew comes to 32.8 ps, near release 1.2's 30.9 ps, but one root buffer moves
clk_core by 15.3 ps, and between G15 and G14 no position meets both limits
even at this stage: 350 ps allows at most 4.3 ps more than G15, and the pairs
need at least 5.9 ps more. Closing both needs either the core tree's skew
below about 28 ps or clk_quarter's latest registers earlier, and the next
run has to show the routed figure, since on B23 the routed tree matched its
estimate to 1 ps.

Every core-to-quarter pair over 70 ps in G15 is launched by a register that
the read side samples: the published registers (pub_commit 956 pairs,
pub_flush 409, pub_partial 180) and core_reset_q (288). Of the 31 pairs over
80 ps, 27 come from u_wr_ctrl.pub_flush (315.9 ps). G15's 805 published
registers lie at 314.4 to 337.9 ps (median 326.8) within clk_core's 312.9 to
345.7 ps, so about 8 ps more delay on the publish gate's copies and on
core_reset_q alone would bring G15's worst pair to about 78 ps with the
latest clk_core register still at about 346 ps at this stage. This was not
tried: it is the lead for the next run, with the routed figure to decide it.

A last probe, G16, added one BUFx12f delay buffer ahead of each of the
publish gate's 54 copies and of core_reset_q's clock pin to G15's tree
(after the core root delay). The published registers moved to 327.5 to
354.7 ps, 13 to 17 ps later, and became clk_core's latest (354.7 ps); the
worst core-to-quarter pair fell to +72.1 ps, but the pair
u_rst_quarter.history[0] to quarter_reset_c came to -80.0 ps (two pairs over
the limit), and clk_core's earliest register moved 3 ps earlier, since the
copies' parent nets now carry a 2.3 fF buffer input instead of a 5.9 fF gate
clock pin. A whole buffer is too long a step here; about half of it would
meet both limits at this stage, with a few ps of margin.

Probe G17 did the same as G16 with finer steps: on G15's tree, each of the
publish gate's 54 copies was swapped to the DC variant of the kit's clock
gate (same footprint and clock pin) that brought its clock output nearest
8 ps later than the ICGx8DC (28 took ICGx2p67DC, 20 ICGx4DC, 6 kept
ICGx8DC), and core_reset_q got one delay buffer ahead of its clock pin. At
the tree stage clk_core came to 312.9 to 350.0 ps, just over its limit, with
7 pairs over 80 ps (worst +82.1 ps, u_wr_ctrl.pub_partial[264] at 314.4 ps,
behind a copy that kept its ICGx8DC) and the quarter-to-core pair at
-74.0 ps. A fixed delay step per copy leaves the early published registers
early; choosing each copy's variant by the arrival of its registers against
one target is the refinement that G18 below tries. G10 to G18 ran in trial
clones and their code is not in the flow.

Probe G18 chose each copy's variant by arrival instead: the target was the
latest clock output among the publish gate's copies on G15's tree, and each
copy took the variant nearest that target without passing it by more than
1 ps (41 took ICGx2p67DC, 6 ICGx4DC, 7 kept ICGx8DC). At the tree stage
clk_core came to 312.9 to 345.8 ps, within its limit, the published
registers to 314.4 to 345.8 ps, and 4 pairs exceeded 80 ps (worst +82.1 ps),
each launched by one of four pub_partial registers at 314.4 to 314.5 ps into
u_rd_ctrl.lookup; the quarter-to-core pair stayed at -74.0 ps. Why those
four registers stayed early was not traced. This is the closest the gated
tree has come to both limits at once, at the tree stage only.

G18's four early registers were traced on its database: all four hang on
u_wr_ctrl.u_publish_gate.u_cell_copy_36, which drives 4 registers and kept
its ICGx8DC. At that load the five DC variants differ by 3 ps (310.1 to
313.0 ps), so no variant could move them. Two faults of G17's and G18's
sizing were found on the way: the arrival that they read was the pin's
arrival property, which takes the latest clock at the pin, and the flow's
constraints carry scan_clk on the same trees (core_reset_q read 371.9 ps by
it against 339.7 ps of clk_core); and arrivals read right after replace_cell,
without new parasitics, were 4 ps off (310.1 against 314.1 ps at copy 36).

Probe G19 is the flow of commit 16717ac (``make cts`` on 8 threads on the
fixed outline's placement, as G14 and G15, read by the clock report on placement
parasitics at SS and FF). After the core root delay, which now stops within
half a buffer's step of its target, the flow finds the 903 core registers in
the fan-in or fan-out of a clk_quarter register (804 published registers
behind the publish gate, 96 u_wr_ctrl.release_word, pub_flush, core_reset_q
and quarter_reset_c) and brings each to a window: no earlier than the
latest clk_quarter register less 66 ps (335.0 ps here) and no later than
clk_core's latest other register (344.5 ps). Arrivals are clk_core's own, at
the slow corner, read after new parasitics. The publish gate's copies took
34 ICGx2p67DC, 7 ICGx5p33DC and 13 ICGx4DC; 33 got a BUFx12f ahead of their
clock pin and 2 of those lost it again, since every variant then passed the
ceiling. core_reset_q and quarter_reset_c share one buffer on their leaf net;
the 96 release_word registers sit on five leaf nets of their own, and the
buffers on three of them took their registers to 345.8 to 349.1 ps and came
out again, so 56 of them stayed at 328 to 331 ps.

==============================  ===========  ===========  ===========
G19, tree stage                 SS           FF           G18 SS
==============================  ===========  ===========  ===========
clk_core insertion, ps          309.8-346.7  205.8-243.5  312.9-345.8
clk_core skew, ps               36.9         37.7         33.0
clk_half insertion, ps          301.9-341.7  186.7-223.5  301.9-341.7
clk_quarter insertion, ps       368.9-402.0  244.0-268.2  368.9-402.0
pairs over 80 ps of 47,044      0            0            4
worst core-to-quarter pair, ps  +67.7        +45.2        +82.1
worst quarter-to-core pair, ps  -71.6        -41.4        -74.0
==============================  ===========  ===========  ===========

The worst core-to-quarter pair is core_reset_q (334.2 ps) into
u_rd_ctrl.release_word[6][6] (401.9 ps); the worst quarter-to-core pair is
u_rd_ctrl.release_word[8][4] (401.4 ps) into u_wr_ctrl.release_word[68]
(329.8 ps), one of the 56 left early. The tree's setup repair and the hold
step followed as in the flow: 109 hold buffers, and the flow's last figures
at this stage were setup -1.32 ps and hold +3.38 ps with both corners
loaded. scripts/gate_tree.tcl now counts the flow's delay buffers apart from
the tree's stages (478 registers lie behind one); the script of commit
4e5d1fb failed G19's database on the five channel and east taps, whose
buffered copies stand one stage below the free registers, and the new one
fails a copy of G19's database with a plain buffer added ahead of copy 40
(clk_core_root_tap_channel2: gated registers 3 stages below the tap, free
ones 2). Run B24 is the full ``make signoff`` of this commit.
