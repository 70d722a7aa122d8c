=================================================
C6 Scan clock delayed ahead of the divided trees
=================================================

Cause
=====

In shift mode every tree carries scan_clk. It enters the clk_core tree at the
core mux, ahead of the four buffers that delay the clk_core root to the
divided clocks' mean in func mode (62.5 ps at SS), and it enters the divided
trees at their own muxes, where in func mode the divider flop and its buffer
come first. With the clock report holding the 80 ps skew limit over all
scan_clk sinks together (commit cdcc7f5), run B18's database fails it::

    clock_report: shift SS clk_core     scan_clk    8874      356.1      387.1     30.9          -       80 pass
    clock_report: shift SS clk_half     scan_clk    2418      237.4      253.4     16.0          -       80 pass
    clock_report: shift SS clk_quarter  scan_clk    2180      274.4      317.1     42.6          -       80 pass
    clock_report: shift SS all_trees    scan_clk   13472      237.4      387.1    149.7          -       80 FAIL skew
    clock_report: shift FF all_trees    scan_clk   13472      153.5      260.1    106.6          -       80 FAIL skew

No chain joins two trees, so the chains shifted, but 3,895 register pairs
across trees at SS and 3,566 at FF were more than 80 ps apart with scan_mode
high.

Choice
======

Two fixes were weighed. A second root mux for the clk_core tree behind its
delay buffers would take the clk_core tree's shift insertion down to about
325 ps, but it is a change to gfpm_clkgen and a full run from synthesis, it
puts two more NAND stages on the func clk_core path, whose latest sink is
2.2 ps under its limit, and the divided trees would still need about 60 ps
(clk_half) and 20 ps (clk_quarter) of delay ahead of their muxes. A chain of
clock buffers on scan_clk ahead of each divided tree's mux alone does it with
nothing on any func clock path, and was chosen. It is built after routing, on
the extracted layout, so that the repair passes and the clock pin stage give
the database that they give without it.

Change
======

A stage after the clock pin stage, ``make scanclk``
(``flow/scan_clock.tcl``), times the routed database at SS in shift mode on
its extraction, finds each tree's earliest and latest sink as the clock
report counts them, and puts a chain of BUFx12f on scan_clk ahead of the scan
input of the clk_half and clk_quarter muxes. The first buffer measures the
step, and the chain is made up to the count nearest the shift that brings the
middle of the tree's window to the middle of clk_core's. The new nets are
routed in a session of their own, and the layout is extracted again.

The chains move the divided trees' shift-mode sinks up to 135 ps later, while
the scan ports keep their reference at the register nearest the mean scan_clk
arrival, so hold from ports into those trees lost its margin. The repair
passes judge SS by setup only, so the hold step (``make alone``) now repairs
hold at SS and then at FF, each corner read alone.

Trial C6
========

On run B18's clock pin stage result (``5_5_clock_pins_SS.odb``) in a scratch
build, with the working tree of this change, on 4 threads: the scan clock
stage, the hold step at SS and FF, the judge, the final stage, the views,
``signoff run`` and the own checks. The stage's log::

    SCAN_CLOCK before all_trees                  237.4 to   387.1 ps, skew  149.7 ps
    SCAN_CLOCK clk_half     shift 126.2 ps needed, 9 buffers of 13.6 ps, 124.9 ps added before routing
    SCAN_CLOCK clk_quarter  shift 75.8 ps needed, 5 buffers of 15.0 ps, 70.6 ps added before routing
    SCAN_CLOCK SS routing violations 0 after 1 attempts
    SCAN_CLOCK after  clk_core      8874 sinks   356.7 to   387.6 ps, skew   30.9 ps
    SCAN_CLOCK after  clk_half      2418 sinks   372.3 to   388.3 ps, skew   16.0 ps
    SCAN_CLOCK after  clk_quarter   2180 sinks   349.9 to   392.6 ps, skew   42.7 ps
    SCAN_CLOCK after  all_trees                  349.9 to   392.6 ps, skew   42.7 ps

The hold step::

    ALONE before  SS setup      9.6 ps  hold     -8.0 ps  slew misses     0
    ALONE SS cells added 1, resized 0
    ALONE before  FF setup    321.4 ps  hold     -7.6 ps  slew misses     0
    ALONE FF cells added 13, resized 0
    ALONE after   FF setup    321.4 ps  hold      4.1 ps  slew misses     0

The SS miss was scan_in[10] to the first flop of chain 10
(u_pkt_intake.store[129]), the FF miss pkt_channel[0] to
u_pkt_intake.store[410], both into the clk_half tree. Sign-off gave
``SIGNOFF PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, and the own checks that read the layout passed: the clock
report in both modes at SS and FF, the SLVT share (7.89%), the scan shift
through 16 chains of 13,419 flops, and the four-state reset on the final
netlist. The four-state reset on the RTL and the synthesized netlist, which
the trial did not change, was not run again. Figures against run B18 are
listed below (SS unless named).

=========================================  ====================  ====================
Figure                                     B18                   Trial C6
=========================================  ====================  ====================
scan_clk sinks, all trees, SS (ps)         237.4-387.1 (149.7)   350.0-392.6 (42.7)
scan_clk sinks, all trees, FF (ps)         153.5-260.1 (106.6)   234.5-269.8 (35.3)
clk_core func insertion (ps)               347.8                 347.9
worst cross-ratio pair, func, SS, FF (ps)  78.3, 45.7            78.3, 45.7
setup func SS, TT, FF (ps)                 +9.6, +221.6, +299.8  +9.6, +240.1, +321.4
hold func SS, TT, FF (ps)                  +25.5, +17.4, +9.4    +31.1, +17.4, +9.4
hold shift SS, TT, FF (ps)                 +31.1, +11.2, +5.1    +31.1, +15.8, +3.7
port register skew, sign-off figure (ps)   94.3                  14.8
cells in the layout                        77,306                77,322
=========================================  ====================  ====================

The chains add 134.7 ps (clk_half) and 75.2 ps (clk_quarter) at SS and 90.3
and 50.2 ps at FF, about 15 ps a stage, with slews under 10 ps. Func clock
arrivals moved by 0.2 ps at most on the scan clock stage's database. The func
setup and hold figures that moved come from the hold step: in B18 it put its
cells on cli_* inputs, here on scan_in, pkt_*, axi_* and odu_* inputs, and the
cli_* paths that bound setup at TT and FF and hold at SS in B18 kept their
margin. The sign-off port skew figure of B18 was the scan_clk spread at the
shift-mode port registers.

A review of the change worked cases through the new root in both modes at SS
and FF (review row I21). Its further findings are taken up as follows: the
stage's own slack after the chains was read with the port reference chosen
before them (-22.0 ps, where a fresh reading gives -8.0 ps) and is no longer
printed; the stage stops on a database that already has chains or whose
divided tree is later than clk_core's, and passes a database that needs no
chain on unchanged; scan_mode may change only after scan_clk has been low for
0.2 ns (integration notes, section 8). Hold from shift-mode inputs at FF is
thin after the change: 670 of the 697 endpoints whose worst hold path starts
at an input port have less than 50 ps (B18: 102 of 125), the worst 3.7 ps
(pkt_valid to u_pkt_intake.write_pointer[0]).

Not done: a TT clock report (the report reads SS and FF), a simulation of a
runt pulse on scan_clk through the chains, and a run of the stage on a
database that needs no chain. The trial is not a release: it took over run
B18's database up to the clock pin stage.
