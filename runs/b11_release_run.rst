==============================================
B11 Release run from a clean checkout
==============================================

Run B11 is the ``make signoff`` of release 1.0, on 8 threads, in the clone of
run B10 with its empty build folder. Synthesis and the floorplan of B10 were
kept, since their inputs are unchanged (the stage stamps compare content). The
run was started again at commit 6c20877 from placement, and the repair stage
was started again three times after faults in its own script (commits 9354e0e,
37d5f10 and 6b07cd7), each time from the routed database of the stage before.
Every stage input of the finished build equals commit 6b07cd7.

Placement, tree and routing
===========================

Without the wire length limit, global routing converged after 11 extra
iterations, as in run B9. The repair on global-route parasitics did what the
repair after routing had failed to do in B9::

    GRT before  setup   -447.7 ps  slew misses  1563  cap misses   0
    GRT design  setup   -143.0 ps  slew misses    42  cap misses   0
    GRT setup   setup    -17.6 ps  slew misses    39  cap misses   0

Detailed routing ended with no violations after 5 iterations (31 minutes).
The routed database timed, on extracted parasitics, as listed below.

=======  ==========  =========  ===========
Corner   Setup (ps)  Hold (ps)  Slew misses
=======  ==========  =========  ===========
SS       -14.6       -49.7      25
TT       +194.4      -88.2      13
FF       +233.4      -120.8     13
=======  ==========  =========  ===========

Against B9's routed database before its repair (-315.5 ps, 2,095 slew misses
at SS), setup and slew are nearly closed by the repair at global routing.

Repair after routing
====================

The first SS pass repaired setup to +10.3 ps, slew to 19 misses and hold to
+11.3 ps on 87 new and 32 resized cells, but its incremental route stopped::

    [ERROR DRT-1231] Pin u_rd_ctrl.fmt_window\[157\]$_DFFE_PP_/SE does not have access point

A second route on the partly routed database, with that cell's wires destroyed,
kept 729 violations through 64 iterations. The pass was then changed to drop
itself and pass its input on when the router stops, and new cells were
legalized with one free site on each side. The SS pass and the FF pass (1,151
hold cells) both stopped on the same pin and were dropped, so the final
database is the routed database without repair. The same pin fails whether or
not cells were resized, so the cause is not a resized neighbour. Not found in
the time of this run.

The worst hold paths at FF are register file inputs in shift mode, where the
register file clock pins arrive about 190 ps after the flops that drive them
(u_rabuf.u_ram_12 wclk at 409.6 ps against 213.5 ps for
u_rabuf.write_data_q[783]). The register file pins hang on buffers beside
their nearest leaf buffer, fed from that leaf's input net. Why they come out
this late was not analysed in this run.

Sign-off
========

The first ``signoff run`` of the build (commit 6b07cd7, 13 minutes) gave::

    SIGNOFF FAIL gfpm (not signed off): 24 passed; failed: ir, slack; open: clocks, electrical

ir failed only because its pending row no longer had anything to hold (the
drop passed at 2.88%), and slack because the shift-mode output hold items
(-11.7 ps at FF on 33 axi_rdata ports) had no pending row. Commit f2e8bca
changed only signoff/pending, and ``make signoff`` was run again in the same
clone, which found every stage up to date and rebuilt the views and ran the
command and the project's scripts again.

=====================================  ===================  ===================
Figure                                 B9                   B11
=====================================  ===================  ===================
setup WNS func SS                      -175.5 ps (232)      -14.6 ps (41)
hold WNS FF                            -41.2 ps (5)         -120.8 ps (428)
slew pins over at SS                   898                  25
IR drop, worst rail                    4.28% (old limits)   2.88%
clk_core insertion / skew, SS          450.2 / 147.7 ps     492.6 / 188.5 ps
clk_quarter insertion / skew, SS       465.2 / 139.0 ps     517.1 / 181.8 ps
cross-ratio pairs over 80 ps, SS       18,873               19,425
port register skew                     72 ps                97.5 ps
scan outputs unknown after reset       8 of 16              none
power at the workload                  112.7 mW (old)       88.7 mW
=====================================  ===================  ===================

The hold misses grew because no hold pass ran after routing, and the clock
trees routed worse than B9's even though the tree stage estimate was better
(clk_quarter 462.7 ps estimated at placement): the late sinks are the channel
registers and register file pins, whose branch nets cross the band on M5 and
M6. The repair stage is the next work: find why DRT-1231 appears on a pin that
the repair did not touch, so that the SS and FF passes can be kept.

``signoff run signoff/gfpm.toml --release`` ran on the same build (4 cores,
23 minutes, at commit 6b07cd7, whose pending list still held the IR row)::

    SIGNOFF FAIL gfpm (not signed off): 25 passed; failed: ir, slack, clocks, electrical

Under the release bars every open item fails, as it must while the design is
not signed off.
