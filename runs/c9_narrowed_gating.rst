=======================================
C9 Narrowed gating and an even tree
=======================================

Runs
====

Run B22 is ``make signoff`` of commit 2241213 (the read side's 24 gates
removed, specification section 11.1) in a clean clone with an empty build
folder and HOME, on 8 threads. It stopped in the hold step after the tree:
``check_placement`` found the divider flops u_clkgen.quarter_q and
u_clkgen.half_q overlapping (DPL-0033). Both are swapped to DFFHQNx2 in place
ahead of the tree and then locked, so no later legalization moved them; in
release 1.2's placement they happened not to touch. Trials G8 and G9 ran
``make cts`` on 3 threads on copies of B22's synthesis and placement, each
with the flow changes named below, and stopped at the same check.

All figures are late rising-edge arrivals with the SDC's derates on
placement parasitics, read by ``scripts/clock_report.tcl`` from a SPEF of the
placement estimate, as in record C8, so they are estimates for comparison.
Run B21's tree stage (release 1.2) read the same way gives clk_core up to
364.8 ps, and its final layout 347.9 ps.

Tree stage
==========

==========  =====================  =====================  =====================  =========  ==========
Run         clk_core (ps)          clk_half (ps)          clk_quarter (ps)       Pairs      Worst
            min-max (skew)         min-max (skew)         min-max (skew)         over 80    pair (ps)
==========  =====================  =====================  =====================  =========  ==========
B21, SS     334.0-364.8 (30.9)     327.1-344.5 (17.4)     367.4-408.1 (40.7)     0          +64.6
G6, SS      327.2-373.9 (46.6)     315.4-342.7 (27.3)     386.5-420.1 (33.6)     113        +83.2
B22, SS     293.3-351.9 (58.7)     302.1-338.7 (36.5)     383.6-405.4 (21.8)     718        +98.6
G8, SS      306.4-345.7 (39.4)     308.5-346.8 (38.3)     383.6-405.4 (21.8)     466        +91.0
G9, SS      321.6-360.9 (39.4)     309.0-347.3 (38.3)     384.0-405.8 (21.8)     0          +76.3
B21, FF     223.0-251.7 (28.7)     206.0-219.5 (13.5)     242.1-273.5 (31.4)     0          +37.2
G9, FF      210.5-252.4 (41.8)     189.6-224.6 (35.0)     250.6-268.8 (18.2)     0          +53.4
==========  =====================  =====================  =====================  =========  ==========

The hold step after the tree took 11 buffers in B21, 3,052 in B22, 589 in G8
and 37 in G9. The worst setup slack after the tree's repair was +2.0 ps in G8
and G9 (B22: +1.2 ps).

What each change did
====================

Read side ungated (B22 against G6). The 888 clk_quarter registers of the read
side lost their gates and 40 copies. clk_quarter's east region, the one that
every other clk_quarter region is delayed to, came to a mean of 340.5 ps
before the core delay (G6: 352.1 ps, release 1.2: 343.5 ps), and clk_quarter
ended at 405.4 ps (G6: 420.1 ps). The core tree's root target, the mean of
the two divided clocks, fell from 313.6 to 305.4 ps, and three root delay
buffers left clk_core 4.3 ps short of it, so clk_core's mean came out 18 ps
earlier than in G6.

Branch splits cut by load (G8 against B22). The split of record C8 cut a
buffer's loads at the median count, and since a gate copy loads 5.9 fF
against 2.3 fF for a leaf buffer, the halves came out uneven:
clkbuf_1_0_0_clk_core_root_tap_north_split_2_2 drove 40.0 fF in 50.7 ps and
clkbuf_1_1_0_clk_core_root_tap_north_split_2_2 29.1 fF in 30.8 ps, one level
below the same tap. The split now makes as few clusters as the limit allows
and cuts each bisection where each side gets its share of the pin load.

Small gate clusters merged (G8 against B22). The publish gate drove
u_wr_ctrl.pub_flush alone, in 15.9 ps against 22.8 ps for the leaf buffer
beside it, and that register launched 430 of B22's 718 pairs over 80 ps. A
cluster of fewer than four registers now joins the nearest cluster of its
gate and region that stays within 20 registers and 30 um: 731 copies instead
of 790. Together the two changes took clk_core's skew from 58.7 to 39.4 ps and
the hold buffers from 3,052 to 589.

Root delay reaching its target (G9 against G8). With three root delay
buffers clk_core stood 4.4 ps short of its target, and 466 pairs, all but
three launched by u_wr_ctrl.pub_flush (311.8 ps) or core_reset_q (315.5 ps)
into the read side's clk_quarter registers (up to 405.4 ps), exceeded 80 ps.
The fourth buffer moved clk_core 15.2 ps later: no pair over 80 ps, the
worst +76.3 ps (pub_flush into u_rd_ctrl.release_word[6][7]), and the latest
clk_core register at 360.9 ps, below release 1.2's 364.8 ps at this stage.
The hold buffers fell to 37.

Divider flops legalized. The swapped clock generator cells are legalized
before they are locked (with the flow's detail placement padding of 0 sites,
only u_clkgen.quarter_q moved, by 0.1 um, on B22's placement).

Margins and risk
================

From the tree stage to the final layout, release 1.2's clk_core fell by 16.9
ps at its latest register and by 17.1 ps at its earliest, while clk_quarter
fell by 8.1 ps at its latest, and its worst cross-ratio pair grew from +64.6
to +78.3 ps. If G9's tree moves the same way, clk_core ends near 344 ps and
the worst pair near 90 ps, over the 80 ps limit; the two launch registers
above decide it. This is not known until a routed run: commit a3c2839 holds
every change above and its ``make signoff`` is run B23.
