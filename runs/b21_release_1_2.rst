==============================================
B21 Release 1.2 from one clean build
==============================================

Run B21 is the ``make signoff`` of release 1.2, at commit 4446327, on 8
threads. Release 1.2 adds the delay chains on scan_clk ahead of the divided
trees' muxes (``make scanclk``, record C6, review row I21), the hold step at
SS before FF, the clock report's shift-mode limit over all scan_clk sinks
and the counter saturation bench. The repository was cloned fresh from that
commit into a folder with the locked limits beside it, so that the sign-off's
lock check ran. Its ``build/`` was a link to a new, empty folder, HOME was a
new, empty folder, and ``git status`` was clean when the run started. The
command line was::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record RUN_NAME="B21, release 1.2"

Nothing was copied into the build or taken over from another one, and no
other work ran in that clone. The run ended with exit code 0.

Stages
======

The run started at 09:58:43 UTC and ended at 14:53:20 UTC, 4 h 54 min 37 s in
all. Each stage's time is taken from its stamp file, written when it ended,
and from the log and the views' manifest.

==========================================  ==========
Stage                                       Time
==========================================  ==========
synthesis                                   3 min 52 s
floorplan                                   1 min 14 s
placement                                   9 min 34 s
clock trees and hold at the tree stage      16 min 43 s
global routing with repair                  35 min 32 s
detailed routing and fill                   41 min 58 s
repair after routing, three passes          74 min 59 s
register file clock pins                    18 min 51 s
scan clock delay chains                     19 min 7 s
hold at SS and then FF, each read alone     37 min 2 s
final stage and GDS                         5 min 5 s
views                                       6 min 16 s
sign-off command                            16 min 30 s
own checks                                  7 min 54 s
==========================================  ==========

Up to the repair passes the run repeats release 1.1: the synthesized netlist
and the floorplan, placed and tree databases are byte for byte run B20's, the
global-route log differs only in folder names and times, and the passes gave
B20's judge lines to the digit::

    JUDGE FF setup 321.0 hold -2.9 slew 0 cap 0
    JUDGE SS setup 9.6 hold 25.5 slew 0 cap 0
    JUDGE TT setup 240.1 hold 8.3 slew 0 cap 0

The scan clock stage then gave trial C6's lines::

    SCAN_CLOCK before all_trees                  237.4 to   387.1 ps, skew  149.7 ps
    SCAN_CLOCK clk_half     shift 126.2 ps needed, 9 buffers of 13.6 ps, 124.9 ps added before routing
    SCAN_CLOCK clk_quarter  shift 75.8 ps needed, 5 buffers of 15.0 ps, 70.6 ps added before routing
    SCAN_CLOCK SS routing violations 0 after 1 attempts
    SCAN_CLOCK after  all_trees                  349.9 to   392.6 ps, skew   42.7 ps

and the hold step added one cell at SS and 13 at FF (release 1.1: 12 at FF),
ending on::

    JUDGE FF setup 321.4 hold 3.7 slew 0 cap 0
    JUDGE SS setup 9.6 hold 31.1 slew 0 cap 0
    JUDGE TT setup 240.1 hold 15.8 slew 0 cap 0

Verdicts
========

The sign-off command, inside ``make signoff`` (excerpt in
``b21_signoff.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gfpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the record check writes ``runs/signoff.csv`` and does not
compare; the file in ``runs/`` is now this run's. The project's own checks in
the same target::

    clock_report: shift SS all_trees    scan_clk   13472      350.0      392.6     42.7          -       80 pass
    clock_report: shift FF all_trees    scan_clk   13472      234.5      269.8     35.3          -       80 pass
    clock_report: func SS PASS
    clock_report: func FF PASS
    clock_report: shift SS PASS
    clock_report: shift FF PASS
    slvt_share: SLVT share of logic cells                7.89%  (limit 28%)
    scan_shift: PASS, 16 chains, 13419 flops
    XRESET PASS, 256 core cycles checked after the last reset release
    run_saturation: 109 deposits, see build/owncheck/saturation/run.log
    BENCH PASS

The XRESET line came three times: on the RTL, on the synthesized netlist and
on the final netlist. ``signoff run --release`` on the same build, with its
own output folder, gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 14 min 19 s (14:47:55 to 15:02:14 UTC), started while the own checks
were still running; its record check compared the figures with the
``runs/signoff.csv`` that B21 had just written.

Comparison with release 1.1
===========================

The scan_clk sinks in shift mode now lie within 42.7 ps at SS and 35.3 ps at
FF, against 149.7 and 106.6 ps in release 1.1, and each tree keeps its own
skew. Func clock arrivals moved by 0.1 to 0.2 ps later. No func clock cell
changed, so the change lies in the parasitics around the new wires, which
were not traced further. The worst cross-ratio pair stays at
78.3 ps at SS (45.8 ps at FF, 45.7 in B20). The func setup and hold figures
that moved come from the hold step, which now puts its cells on the inputs
into the later divided trees (trial C6). Sign-off's port register skew
figure, which B20 took from the scan_clk spread at the shift-mode port
registers, fell from 94.3 to 14.8 ps. Every figure in trial C6's table,
which ran the same stages on run B18's database on 4 threads, recurs here but
the worst func cross-ratio pair at FF (45.7 ps in C6, 45.8 ps here).

==========================================  =======================  =======================
Figure (SS unless named)                    Release 1.1, run B20     Release 1.2, run B21
==========================================  =======================  =======================
scan_clk sinks, all trees, shift, SS        237.4 to 387.1 (149.7)   350.0 to 392.6 (42.7)
scan_clk sinks, all trees, shift, FF        153.5 to 260.1 (106.6)   234.5 to 269.8 (35.3)
scan_clk tree skews, shift, SS              30.9, 16.0, 42.6         30.9, 16.0, 42.7
cross-tree pairs over 80 ps, shift, SS, FF  3,895 and 3,566          none (worst 31.2, 26.3)
clk_core insertion, func                    316.8 to 347.8           316.9 to 347.9
clk_half insertion, func                    320.1 to 336.0           320.2 to 336.1
clk_quarter insertion, func                 357.2 to 399.8           357.3 to 400.0
cross-ratio pairs over 80 ps, func          none (worst 78.3, 45.7)  none (worst 78.3, 45.8)
setup WNS func, SS, TT, FF (ps)             +9.6, +221.6, +299.8     +9.6, +240.1, +321.4
setup WNS shift, SS, TT, FF (ps)            +6,273, +6,508, +6,579   +6,393, +6,574, +6,638
hold WNS func, SS, TT, FF (ps)              +25.5, +17.4, +9.4       +31.1, +17.4, +9.4
hold WNS shift, SS, TT, FF (ps)             +31.1, +11.2, +5.1       +31.1, +15.8, +3.7
port register skew, sign-off figure         94.3                     14.8
SLVT share                                  7.88%                    7.89%
power at the workload                       88.91 mW                 88.91 mW
cells in the layout                         77,306                   77,322
cell area                                   11,601.1 um2             11,605.0 um2
wire                                        628,846 um               628,886 um
==========================================  =======================  =======================

The cross-tree counts in shift mode are read from the clock report's pair
lists, which list those pairs in shift mode without holding them to the
limit, since no scan path crosses trees. Static IR drop (2.83% and 2.34%),
clock-pin slew (27.1 ps), coverage, mutants and the bench's carried payload
are unchanged. The 16 more cells are the 14 chain buffers and two more hold
cells. Sign-off's DRC deck counted 105,608 markers in rules that stock blocks
break too (B20: 105,598), none judged.

The views were written by this run. Their manifest names commit 4446327, the
run name and the final database by its hash (sha256 eaee9828...).
``b21_skew_summary.rst`` is the views' cross-ratio skew summary of this run,
and ``routed_b21.png`` is drawn from its final database.

Unchecked
=========

Hold from shift-mode inputs at FF is thin (worst 3.7 ps, pkt_valid into
u_pkt_intake), as in trial C6. The clock report reads SS and FF only, a runt
pulse on scan_clk through the chains was not simulated, and the scan clock
stage has not been run on a database that needs no chain.
