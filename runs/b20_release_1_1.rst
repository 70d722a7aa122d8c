==============================================
B20 Release 1.1 from one clean build
==============================================

Run B20 is the ``make signoff`` of release 1.1, at commit d07a42a, on 8
threads. The repository was cloned fresh from that commit into a folder with
the locked limits beside it, as beside the working checkout, so that the
sign-off's lock check ran. Its ``build/`` was a link to a new, empty folder,
HOME was a new, empty folder, and ``git status`` was clean when the run
started. The command line was::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

Nothing was copied into the build or taken over from another one, and no
other work ran in that clone. The run ended with exit code 0.

Stages
======

The run started at 04:03:11 UTC and ended at 08:26:01 UTC, 4 h 22 min 50 s in
all. Each stage's time is taken from its stamp file, written when it ended,
and from the log.

==========================================  ==========
Stage                                       Time
==========================================  ==========
synthesis                                   3 min 35 s
floorplan                                   1 min 23 s
placement                                   10 min 36 s
clock trees and hold at the tree stage      15 min 22 s
global routing with repair                  30 min 55 s
detailed routing and fill                   41 min 21 s
repair after routing, three passes          82 min 6 s
register file clock pins                    19 min 10 s
hold at FF read alone                       20 min 39 s
final stage and GDS                         4 min 44 s
views                                       6 min 8 s
sign-off command                            18 min 21 s
own checks                                  8 min 30 s
==========================================  ==========

The repair passes gave run B17's judge lines to the digit::

    JUDGE FF setup 321.0 hold -2.9 slew 0 cap 0
    JUDGE SS setup 9.6 hold 25.5 slew 0 cap 0
    JUDGE TT setup 240.1 hold 8.3 slew 0 cap 0

and the clock pin stage's log equals run B18's line for line.

Verdicts
========

The sign-off command, inside ``make signoff`` (excerpt in
``b20_signoff.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gfpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the record check writes ``runs/signoff.csv`` and does not
compare, which is why it counts as not applicable here; the file in ``runs/``
is now this run's. The project's own checks in the same target::

    clock_report: func SS PASS
    clock_report: func FF PASS
    clock_report: shift SS PASS
    clock_report: shift FF PASS
    slvt_share: SLVT share of logic cells                7.88%  (limit 28%)
    scan_shift: PASS, 16 chains, 13419 flops
    XRESET PASS, 256 core cycles checked after the last reset release

The last line came three times: on the RTL, on the synthesized netlist and
on the final netlist. ``signoff run --release`` on the same build, with its
own output folder, gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 15 min 9 s (08:29:32 to 08:44:41 UTC); its record check compared the
figures with the ``runs/signoff.csv`` that B20 had just written.

Comparison with run B18
=======================

Every figure that sign-off reports (slack per mode and corner, clock
arrivals, port skew, clock slew, IR drop, power, cells, area, wire, vias,
coverage and mutants) is the same as run B18's, as is the text of every item
of every check but for the folder names in it, and so are the own checks'
reports (clock trees, arrivals at every sink, cross-ratio pairs, SLVT share,
scan shift). The synthesized netlist, the placed and tree databases, the
final netlist, the abstract LEF and the three Liberty views are byte for byte
B18's. The routed and final databases are not: their bytes differ, at the
same size, in the order of objects inside the file, while the DEF written
from each is byte for byte B18's. The GDS differs in its time stamps only,
and a klayout comparison of the two found the same geometry. The SPEF
differs in its date line only. Beside B18's ``runs/signoff.csv``, which held
B17's figures, the new one moves setup slack from 9.595 to 9.598 ps, power
from 88.90 to 88.91 mW, cell area from 11,600.9 to 11,601.1 um2 and wire
from 628,822 to 628,846 um, which are B18's own figures.

==========================================  ==================================
Figure (SS unless named)                    Run B20, as run B18
==========================================  ==================================
setup WNS func, SS, TT, FF                  +9.6, +221.6, +299.8 ps
setup WNS shift, SS, TT, FF                 +6,273, +6,508, +6,579 ps
hold WNS func, SS, TT, FF                   +25.5, +17.4, +9.4 ps
hold WNS shift, SS, TT, FF                  +31.1, +11.2, +5.1 ps
clk_core insertion, SS                      316.8 to 347.8 ps
clk_half and clk_quarter insertion, SS      320.1 to 336.0, 357.2 to 399.8 ps
skew within each clock, SS                  30.9, 16.0, 42.6 ps
cross-ratio pairs over 80 ps                none of 47,052 (worst 78.3 SS, 45.7 FF)
scan_clk sinks in shift mode, SS and FF     237.4 to 387.1, 153.5 to 260.1 ps
clock-pin slew, TT                          27.1 ps
static IR drop, VDD and VSS                 2.83%, 2.34%
SLVT share                                  7.88%
power at the workload                       88.9 mW
cells, synthesis and layout                 73,486 and 77,306
==========================================  ==================================

The views were written by this run. Their manifest names commit d07a42a, not
dirty, and the final database by its hash (sha256 324602af...); the run name
was added to the manifest after release 1.1. ``b20_skew_summary.rst`` is the
views' cross-ratio skew summary of this run. Its layout picture,
``routed_b20.png``, was replaced by release 1.2's.

Unchecked
=========

The scan_clk sinks spread 149.7 ps at SS over the three trees in shift mode,
which the clock report at d07a42a shows and does not judge. The report was
later changed to hold the 80 ps limit over all scan_clk sinks, and release
1.1's database fails it (record C6).
