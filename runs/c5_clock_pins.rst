=================================================
C5 Register file clock pins fed from higher up
=================================================

Cause
=====

In run B17 clk_core missed its 350 ps insertion limit at SS by 1.5 ps on two
sinks only: the wclk pins of u_ram_1 and u_ram_3 in the macro band's upper
row, at 351.5 and 351.3 ps; the latest register was at 347.8 ps (record W1).
The clock path of u_ram_1's wclk on B17's final database with sign-off's SS
parasitics (``report_checks -format full_clock_expanded`` to a wdata input,
launch side, by a scratch script, not committed)::

    Fanout  Cap   Slew  Delay   Time   Description
         1  11.0  17.4   20.7  203.9 ^ clk_core_root_tap_channel0_drop_buffer/Y (BUFx12f)
         1   2.5   8.8   22.3  226.2 ^ clk_core_root_tap_channel0_delay_buffer14204/Y (BUFx12f)
         1   2.4   7.8   14.4  240.6 ^ clk_core_root_tap_channel0_delay_buffer14212/Y (BUFx12f)
         1   2.6   8.0   14.2  254.8 ^ clk_core_root_tap_channel0_buffer/Y (BUFx12f)
         2  11.0  15.7   22.8  277.6 ^ clkbuf_0_clk_core_root_tap_channel0/Y (BUFx24)
        11  38.1  32.7   31.5  309.1 ^ clkbuf_1_1__f_clk_core_root_tap_channel0/Y (BUFx24)
         1  25.4  31.1   33.2  ...   ^ u_rabuf_u_ram_1_u_macro_wclk_buffer/Y (BUFx12f)

Each register file pin has a buffer of its own, placed at the pin and fed from
the net of the leaf buffer nearest to it (``flow/clock_join.tcl``). For the
four wclk pins of channel 0 that net is the output of
clkbuf_1_1__f_clk_core_root_tap_channel0 at (60.8, 44.5) um, which drives
eleven loads and 38 fF; the buffers of u_ram_1 and u_ram_3 stand at y 67.5 um,
23 um above it, at the far end of its wire. Trial W7 showed that no other
size of the pin buffer is faster. The two balance delay buffers on the
channel 0 tap serve every sink of the region, and the whole clk_core tree
cannot move earlier by more than 1.7 ps without a cross-ratio pair over
80 ps, so neither can change.

Change
======

A step after the repair passes, ``make pins`` (``flow/clock_pins.tcl``),
times the routed database at SS in func mode on its extraction, as the clock
report reads it (late rising arrival less the clock's edge). Each register
file clock pin within 5 ps of its tree's insertion limit has its buffer fed
from a new BUFx12f placed at the branch buffer that drove it, and fed from that
branch buffer's input net, so that it skips the branch buffer and its loaded
net. The new and changed nets are routed again in a session of their own and
the layout extracted again. The steps that it shares with the repair passes
and the hold step at FF (legalization, routing of changed nets with the retry
on pins without access, extraction) moved into ``flow/eco_common.tcl``, which
removes the repetition that record W1 listed.

Trial C5
========

On run B17's repaired database (``5_4_eco.odb``) in a scratch build, with the
scripts of commit 5530aae, then the hold step at FF and the judge. A first
start stopped with STA-0341 (incomplete command at end of file) because the
script file was replaced while the session was reading it; it was started
again unchanged.

Arrivals at SS by the step's own timing, before and after (ps):

===================  ======  ======
Pin                  Before  After
===================  ======  ======
u_ram_0 wclk         344.7   340.6
u_ram_1 wclk         351.5   335.6
u_ram_2 wclk         345.6   333.2
u_ram_3 wclk         351.3   334.5
other 28 pins        -       within 0.3 ps of before
===================  ======  ======

The step chose u_ram_1, u_ram_2 and u_ram_3 (all three behind
clkbuf_1_1__f_clk_core_root_tap_channel0), placed one feed buffer, routed
three nets again with no violation in one attempt and took 1,297 s. u_ram_0's
pin, left on the branch net, gained 4.1 ps from the lighter net. Setup and hold
at SS stayed at +9.6 and +25.5 ps. The hold step at FF then added the same 12
buffers as in B17, and the judge read SS +9.6 and +25.5 ps, TT +221.6 and
+11.2 ps, FF +299.8 and +5.1 ps, no slew pin.

The clock report on that database with the step's own extraction, func mode
at SS: clk_core 316.8 to 347.8 ps (skew 30.9 ps), clk_half 320.1 to 336.0 ps,
clk_quarter 357.2 to 399.8 ps, none of 47,052 cross-ratio pairs over 80 ps
(worst 78.3 ps), PASS.

Clock report in shift mode
==========================

In shift mode the three trees carry scan_clk, and the clk_core tree's path
from scan_clk runs through the scan_clk root buffer and the four buffers that
delay the clk_core root to the divided trees' mean in func mode (62.5 ps at SS
in run B17). The report had held its insertion to the 350 ps limit (B17:
356.1 to 390.8 ps, a miss). The requirements count that limit from the
clk_core pin, which carries no clock in shift mode, and at the 10 ns shift
period the insertion enters only the scan ports' budgets, which sign-off's
shift-mode slack checks. From commit b4ef737 the report gives the shift-mode
insertion without a limit and holds each tree to the 80 ps skew limit in both
modes (specification, section 10). Run on B17's database it still fails in
func mode at SS (clk_core 351.5 ps) and passes in shift mode.

Run B18
=======

Run B18 was built in a copy of the working tree whose flow, constraints and
scripts equal commit b4ef737, on 8 threads. Synthesis to detailed routing were
taken over from B17's build by their content stamps. ``make eco`` ran the
repair after routing again, with the shared steps now in
``flow/eco_common.tcl``, and its passes gave B17's figures to the last digit
(judge after pass 3: SS +9.6 and +25.5 ps, TT +240.1 and +8.3 ps, FF +321.0
and -2.9 ps). ``make signoff`` then ran the clock pin stage and the hold step
and stopped at the final stage::

    [ERROR STA-0340] cannot open '.../results/asap7/gfpm/base/5_route.sdc'.

The route stage's ``5_route.sdc`` had been left out when B17's build was
taken over. It was copied from that build and ``make signoff`` started again;
every stage before the final one was up to date.

=============================  =========================================================
Step                           Result
=============================  =========================================================
Clock pin stage, SS            as trial C5: one feed buffer for the wclk pins of u_ram_1,
                               u_ram_2 and u_ram_3 (335.6, 333.2 and 334.5 ps after),
                               three nets routed again, no violation; setup +9.6 ps,
                               hold +25.5 ps; 1,297 s in the trial
Hold at FF alone               -2.9 ps before; 12 hold buffers, 24 nets routed again
                               in one attempt, no violation; +5.1 ps after; 783 s
Judge after it                 SS setup +9.6 ps, hold +25.5 ps; TT +221.6 and +11.2 ps;
                               FF +299.8 and +5.1 ps; no slew pin at any corner
=============================  =========================================================

The project's clock report on B18's final database and sign-off's parasitics:

=====  ======  ==========================  ==========================  ==========================  ==========
Run    Corner  clk_core (ps)               clk_half (ps)               clk_quarter (ps)            Pairs over
                                                                                                   80 ps
=====  ======  ==========================  ==========================  ==========================  ==========
B17    SS      316.8 to 351.5 (34.7)       320.1 to 336.0 (16.0)       357.2 to 399.8 (42.6)       0
B18    SS      316.8 to 347.8 (30.9)       320.1 to 336.0 (16.0)       357.2 to 399.8 (42.6)       0
B18    FF      211.6 to 237.6 (26.0)       200.9 to 213.0 (12.1)       233.2 to 266.4 (33.1)       0
=====  ======  ==========================  ==========================  ==========================  ==========

The worst cross-ratio pair is unchanged at 78.3 ps at SS (u_wr_ctrl.pub_commit
to u_rd_ctrl.rd_row) and 45.7 ps at FF (summary ``b20_skew_summary.rst`` of release 1.1, which equals B18's). In
shift mode the clk_core tree reads 356.1 to 387.1 ps at SS and 234.1 to
260.1 ps at FF from scan_clk; every tree's skew is within 80 ps in both modes.

Reproduction. ``make ci`` on a fresh clone of commit b4bd7c7 with an empty
HOME passed (6 passed, 0 failed); its ``1_2_yosys.v`` and ``3_place.odb`` are
byte for byte those of B17's build, with the same content stamps. In a second
fresh clone, given that placement, ``make route`` wrote ``4_cts.odb``,
``5_2_route.odb`` and ``5_3_fillcell.odb`` byte for byte equal to B17's;
``5_1_grt.odb`` differs in its bytes and was not read further.

Sign-off
========

The sign-off run inside ``make signoff`` of B18 gave::

    SIGNOFF PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared B18's figures with run B17's ``runs/signoff.csv``
and passed 18 of 18 (wire length 628,846 um against 628,822 um). Slack 36 of
36 items: setup at SS +9.6 ps in func mode, hold at FF +5.1 ps in shift mode
and +9.4 ps in func mode the narrowest. The project's own checks in the same
target all passed: the clock report in func and shift mode at SS and FF, the
SLVT share (7.88% of logic cells), the scan shift through 16 chains of 13,419
flops on the final netlist, and the four-state reset test on the RTL, the
synthesized and the final netlists. The excerpt is ``b18_signoff.txt``.

``signoff run --release`` on the same build afterwards, with its own output
folder, gave::

    SIGNOFF PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
