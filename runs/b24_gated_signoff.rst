==========================================================
B24 The gated design on the frozen outline, one DRC short
==========================================================

Run
===

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN_NAME="B24, release 2.0"``
ran at commit 16717ac (107 clock gates over 7,985 flops, specification
section 11.1; the outline of section 9.1 set in ``flow/config.mk``; the tree
of probe G19, record B23) in a fresh clone with an empty build folder and an
empty HOME and the locked limits beside it, ``git status`` clean, from 03:59
to 06:35 UTC (2 h 35 min). Every stage ran, from synthesis to the views,
sign-off and the project's own checks. It is not a release:

- sign-off gave ``SIGNOFF FAIL gfpm (not signed off): 27 passed; failed:
  drc; not applicable: frozen, antenna, rebuilt, levels, faults, record``
  (excerpt in ``runs/b24_signoff.txt``);
- every one of the project's own checks passed: the clock report in func
  and shift mode at SS and FF, SLVT share, scan shift through 16 chains, the
  four-state reset on the RTL, synthesized and final netlists, and the
  counter saturation bench.

``signoff run --release`` was not run on this build, since the sign-off run
failed. The ``runs/signoff.csv`` that ``--record`` wrote in the clone is not
taken over: the file keeps release 1.2's figures. The layout picture is
``runs/routed_b24.png``, the skew summary of the views
``runs/b24_skew_summary.rst``.

The DRC failure
===============

Sign-off's deck ran on 59 of the die's 294 windows and found two V1.S.2
markers (corner-to-corner spacing of 23 nm between two V1 cuts that both
have a 5 nm M2 end cap), at (29.27, 47.89) and (56.11, 77.39) um. Read from
the DEF of B24's final database, each is a VIA12 that the router dropped on
the clock input of a gate copy:

==========================================  ======  =================================================  =================
Gate copy (ICGx8DC_ASAP7_75t_SL)            Orient  Net of the VIA12                                   VIA12 centre (um)
==========================================  ======  =================================================  =================
u_framer.g_state[10].u_gate.u_cell_copy_20  FS      clknet_2_2__leaf_clk_core_root_tap_west_split_1_6  (29.277, 47.871)
u_framer.g_state[3].u_gate.u_cell_copy_5    N       clknet_3_1_0_clk_core_root_tap_north_split_1_15    (56.097, 77.409)
==========================================  ======  =================================================  =================

The kit's LEF gives the gate's CLK pin an M2 strip and six V1 cuts of its
own, one of them at x 2.332 to 2.350 and y 0.144 to 0.162 um in the cell,
beside the M1 shape at x 2.281 to 2.350 and y 0.171 to 0.189 um. The
router's access point on that M1 shape puts its VIA12 at x 2.313 um of the
cell (copy 5, N) or, on the copy at FS, 0.279 um from the cell's left edge,
and its cut stands 10 nm (copy 5) and 4 nm (copy 20) in x and 18 nm in y
from a cut of the pin itself, on the same net. The router counted no
violation, and sign-off's deck does. B23's marker was the same case, on the
clk_half gate copy u_regs.g_counter[7].g_kind[3].u_gate.u_cell (record B23,
pending row drc).

A scan of all 674 gate copies against all 225,531 VIA12 cuts of B24's final
database (corner gaps computed from the LEF and the DEF, not sign-off's
deck) found 3 VIA12 cuts diagonal to a pin cut of a gate closer than 23 nm:
the two above and one at (22.365, 114.831) um on
u_sb_builder.g_context[10].u_gate.u_cell_copy_2, in a window that the deck
did not sample. Eight more stand 18 nm from a pin cut in line with it, which
V1.S.1 allows. So the fault is few and the same each time: a repair after
routing that moves these cuts, or keeps the router off that access point,
should clear it, and the next run has to show it.

Figures against release 1.2
===========================

Release 1.2 is run B21 (commit 4446327). B24's figures are sign-off's
(extracted, each corner alone) and the project's scripts in the same target.

=============================================  ==========================  ==========================  ==========================
Target                                         B21, release 1.2            B23                         B24
=============================================  ==========================  ==========================  ==========================
Setup WNS func SS / TT / FF (ps)               +9.6 / +240.1 / +321.4      +25.5 / +190.4 / +275.9     +13.9 / +210.4 / +288.6
Setup WNS shift SS / TT / FF (ps)              +6,393 / +6,574 / +6,638    +6,457 / +6,632 / +6,683    +6,362 / +6,565 / +6,675
Hold WNS func SS / TT / FF (ps)                +31.1 / +17.4 / +9.4        +25.0 / +15.0 / +8.4        +28.1 / +16.4 / +9.9
Hold WNS shift SS / TT / FF (ps)               +31.1 / +15.8 / +3.7        +25.0 / +15.0 / +5.4        +28.1 / +16.4 / +4.5
Output hold shift SS / TT / FF (ps)            +92.1 / +64.5 / +48.1       +90.8 / +61.7 / +46.4       +101.5 / +73.1 / +54.2
clk_core insertion, SS, limit 350 ps           316.9-347.9                 320.5-361.8 (miss)          299.0-338.6
clk_half insertion, SS, limit 420 ps           320.2-336.1                 299.5-334.4                 297.2-328.6
clk_quarter insertion, SS, limit 420 ps        357.3-400.0                 377.0-395.8                 355.4-394.0
Skew clk_core / clk_half / clk_quarter, SS     30.9 / 16.0 / 42.7          41.3 / 34.9 / 18.8          39.6 / 31.4 / 38.7
scan_clk over all sinks, shift, SS / FF (ps)   42.7 / 35.3                 50.8 / 44.1                 48.2 / 40.1
Cross-ratio pairs over 80 ps, SS / FF          0 / 0 (worst 78.3 / 45.8)   0 / 0 (worst 68.2 / 59.5)   0 / 0 (worst 74.6 / 44.7)
Clock-pin slew, TT (limit 60 ps)               27.1                        27.6                        45.2
Port register skew, SS, clk_core (47 ps)       13.9                        10.4                        13.3
Signal slew, worst at SS (limit 320 ps)        317                         315.9                       314
SLVT share of logic cells (limit 28%)          7.89%                       8.26%                       8.01%
Static IR drop VDD / VSS, SS (limit 3%)        2.83% / 2.34%               not measured (ir error)     2.57% / 2.25%
Die area (goal 26,880 um2)                     26,880                      25,625 (outline wrong)      26,880
DRC, LVS, routing                              pass                        DRC 1 marker; LVS, routing  DRC 2 markers; LVS,
                                                                           pass                        routing pass
Cells after synthesis                          73,486                      65,331                      65,331
Standard-cell area after synthesis (um2)       9,722                       9,037                       9,037
Cells in the layout (placed, with buffers)     77,322                      72,573                      72,776
Layout cell area (um2)                         11,605                      11,583                      11,530
Power at the workload, SS (mW)                 88.91                       81.82                       81.40
Standard-cell power (less register files)      29.66                       22.56                       22.14
Client payload at 79% load (Gb/s)              53.605                      53.605                      53.605
Mutants caught, all / control                  28 of 30 / 20 of 20         27 of 30 / 19 of 20         27 of 30 / 19 of 20
Coverage, lines / branches                     100% / 99.2%                99.8% / 98.9%               99.8% / 98.9%
gatesim, equiv, rtl, structure (sign-off)      pass                        pass                        pass
Scan shift, 16 chains                          pass, 13,419 flops          pass, 13,419 flops          pass, 13,419 flops
Four-state reset, RTL / synth / final          pass                        pass                        pass
Counter saturation bench                       pass                        pass                        pass
=============================================  ==========================  ==========================  ==========================

The worst cross-ratio pair at SS is u_rd_ctrl.release_word[8][4] (388.3 ps)
into u_wr_ctrl.release_word[68] (313.7 ps), -74.6 ps, one of the 56
release_word registers that the tree's exchange step left early (record B23,
probe G19); the worst core-to-quarter pair is core_reset_q into
u_rd_ctrl.release_word[7][7], +67.2 ps. The clock-pin slew of 45.2 ps at TT
is at u_wr_ctrl.pub_partial[407], behind a publish gate copy that the
exchange step sized to the weakest DC variant (ICGx2p67DC) for its delay.
The mutant survivors are those of B23 (21, 23, 28 and 106, review row I27).

From the tree stage to the routed layout
========================================

The tree of B24 repeats probe G19 line for line (same exchange step: 903
registers, 34 ICGx2p67DC, 7 ICGx5p33DC and 13 ICGx4DC publish copies, 31
copy delay buffers, core_reset_q and quarter_reset_c on one buffer, 56
release_word registers left at 328 to 331 ps). Routing took every tree
earlier: clk_core's latest register from 346.7 to 338.6 ps (-8.1 ps),
clk_quarter's from 402.0 to 394.0 ps (-8.0 ps), and the worst pairs moved
from +67.7 and -71.6 ps to +67.2 and -74.6 ps. Release 1.2 moved the same
way (-11.6 and -7.6 ps); B23 did not move. After the first repair pass,
clk_core already read 298.7 to 338.4 ps and no pair exceeded 80 ps.

Power before and after
======================

``scripts/power_split.sh`` read sign-off's power step (SS, the workload's
gate-level activity); its instance powers equal sign-off's instance table
(161,085 instances, no difference). The register files' figure rests on the
kit's typical-only view and is an estimate.

==================================================  ===========  ===========  ===========
Part (mW)                                           B21          B23          B24
==================================================  ===========  ===========  ===========
register files (16), estimate                       59.256       59.259       59.261
clock tree cells, internal and leakage              6.032        4.194        4.265
clock gates, internal and leakage                   0            1.881        1.707
dummy loads, divider flops                          0.159        0.128        0.121
clock nets, switching into wire                     1.137        0.730        0.746
clock nets, switching into flop clock pins          2.066        0.830        0.830
clock nets, switching into register file pins       0.211        0.211        0.211
clock nets, switching into tree and gate inputs     0.806        2.129        1.982
flop clock pins, internal power of the clock alone  10.864       4.356        4.360
flops, other internal and output switching          1.574        1.854        1.854
combinational, internal and switching               6.008        5.469        5.306
leakage of flops and logic                          0.802        0.774        0.757
total (sign-off's figure)                           88.914       81.816       81.399
standard cells (total less register files)          29.658       22.557       22.138
==================================================  ===========  ===========  ===========

Standard-cell power fell by 7.52 mW against release 1.2, 25.4%: past the
20% floor (23.73 mW) and within the specification's 25% target (22.24 mW),
by 0.10 mW. Against B23 the 674 gate copies (731 in B23, whose placement
differed) cost 0.17 mW less and charged 0.15 mW less into tree and gate
inputs.

Flop clock-pin power by unit (internal power of the clock alone, mW):

==============  =====  ======  ======  ======
Unit            Flops  B21     B23     B24
==============  =====  ======  ======  ======
u_framer        3,923  4.018   1.502   1.502
u_wr_ctrl       2,441  2.514   1.091   1.094
u_rabuf         1,280  1.174   0.107   0.107
u_regs          1,944  1.099   0.158   0.158
u_pkt_intake    1,001  0.723   0.465   0.465
u_sb_builder    521    0.529   0.226   0.226
u_rd_ctrl       1,764  0.444   0.444   0.444
others          568    0.365   0.366   0.367
==============  =====  ======  ======  ======

By clock domain, B24's clock network costs 8.204 mW on clk_core, 0.856 mW on
clk_half and 0.787 mW on clk_quarter (tree, gate and dummy cells and all
clock-net switching).

Stage times
===========

From the stage logs: synthesis 03:59 to 04:02, floorplan to 04:03, placement
to 04:10, trees and their setup repair to 04:23 (the exchange step took
about 10 minutes of it), hold at the tree to 04:28, global route to 04:52,
detailed route to 05:13, two repair passes to 05:47, clock pins to 05:48,
scan clock chains to 05:59, hold at SS and at FF to 06:13, final to 06:17,
then views, sign-off (12 jobs) and the own checks to 06:35.
