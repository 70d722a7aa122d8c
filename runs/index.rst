====================
Implementation runs
====================

Every run below was made with ``make`` from the commit named in its record, on
8 threads. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates
and 30 ps setup uncertainty, placement parasitics and ideal clocks, read one
mode per session by ``scripts/report_timing.tcl``. Area is the placed standard-
cell area without taps. Overflow and DRC apply from global and detailed routing
on. Run B4 gives its tree timing at SS (setup) and FF (hold) with placement
parasitics, its global-route overflow and the violations after the first
detailed-routing iteration, which did not converge. Runs B8, B9, B11, B13, B14, B16, B17, B18, B20 and B21 give sign-
off's figures (extracted parasitics, each corner alone), and their DRC column
is sign-off's deck. Run B15 was stopped in its repair after routing and gives
only its routing. Trials T0 to T9, C2, C3, C4, C5, C6 and G1 and the grid estimates P1 and P2
were made on copies of a database, not by ``make`` (C6 on 4 threads), and G1 and B10 give their
placement WNS after setup repair. Run B12 is ``make eco`` alone on the routed
database of B11, on a side branch, and gives the repair stage's own figures. Run B6 was routed from the B4 tree database
by a trial script rather than ``make``, and its DRC figure is the count left at
the end of detailed routing. Record P3 splits the power of run B21 and
measures its registers' load share in the workload test, on B21's database.
Run C7 is ``make cts`` on 4 threads for a trial netlist that is not
committed, and its slack is the tree stage's worst over every clock with both
corners loaded. Record C8 gives run G2 in the same way (``make cts`` of commit
09e1bac on 8 threads) with its probes G3 and G4, and runs G5 and G6 of its
tree stage alone on G2's placement (G6 is the flow of the record's commit).
Record C9 gives run B22, ``make signoff`` of commit 2241213 on 8 threads in a
clean clone, which stopped in the hold step after the tree, and trials G8 and
G9, ``make cts`` on 3 threads on copies of B22's placement; their slack is
the worst after the tree's setup repair, and the hold column is empty since
the hold step did not finish.
Run B23 is ``make signoff`` of commit a3c2839 on 12 threads in a clean clone;
it gives sign-off's figures, and trials G10 to G13 are ``make cts`` on 3
threads on copies of its placement (record B23); G14 and G15 are ``make
cts`` on a placement of the fixed outline, and their slack is the hold step's
after the tree; G16 to G18 changed G15's tree after its root delay. G19 is
``make cts`` of commit 16717ac on 8 threads on that placement, its slack the
hold step's after the tree. Run B24 is ``make signoff`` of commit 16717ac on
12 threads in a clean clone; it gives sign-off's figures (record B24). Run
B25 is ``make signoff`` of commit 4c89008 on 12 threads in a clean clone
(record B25). Run B26 is ``make signoff`` of commit 29c9af1 on 12 threads in
a clean clone, release 2.0 (record B26). Run E1 is ECO 1 (``make eco1`` and
``make signoff-eco1``) of commit decd77c on B26's final database in the
development build (record E1); its stage is the ECO's final database. Run
B27 is ``make signoff`` of commit decd77c on 12 threads in a clean clone,
release 2.1; its row gives ECO 1's database (record B27).

The table below lists every run that decided something.

====  ======  ===========  ===========  ============  =========  ========  =======  ==========  =============================
Run   Stage   Channels     clk_core     clk_core      Hold       Overflow  DRC      Cell area   Record
                           WNS (ps)     TNS (ps)      WNS (ps)                      (um2)
====  ======  ===========  ===========  ============  =========  ========  =======  ==========  =============================
S1    synth   16 and 12    n/a          n/a           n/a        n/a       n/a      9,975 and   s1_first_synthesis.rst
                                                                                    8,488
R1    place   16           -295.3       -28,619       -8.7       n/a       n/a      n/a         r1_first_placement.rst
R2    place   12           -280.6       -50,184       9.0        n/a       n/a      n/a         r2_twelve_channels.rst
R3    place   12           28.8         0             8.4        n/a       n/a      n/a         r3_write_side.rst
R5    place   12           11.3         0             9.0        n/a       n/a      n/a         r5_tied_clock_gates.rst
R6    place   12           8.8          0             8.5        n/a       n/a      n/a         r6_placement.rst
B1    cts     12           n/a          n/a           n/a        n/a       n/a      n/a         b1_clock_tree_probes.rst
B4    route   12           -292.6       -12,363       +9.5 FF    0         45,644   n/a         b4_first_tree_and_route.rst
B6    route   12           n/a          n/a           n/a        0         0        n/a         b5_routing_rule.rst
B7    final   12           -288.6       n/a           -134.7     0         0        10,769      b7_first_signoff.rst
T0-9  cts     12           n/a          n/a           n/a        n/a       n/a      n/a         c1_clock_tree_trials.rst
P1    grid    12           n/a          n/a           n/a        n/a       n/a      n/a         p1_power_grid.rst
B8    final   12           -175.3       -9,527        -41.0 FF   0         M9.W.5   11,509      b8_second_signoff.rst
B9    final   12           -175.5       -9,540        -41.2 FF   0         0        11,509      b8_second_signoff.rst
G1    grt     12           0.0          0             n/a        392       n/a      n/a         g1_write_side_region.rst
C2    cts     12           n/a          n/a           n/a        n/a       n/a      n/a         c2_branch_buffers.rst
P2    grid    12           n/a          n/a           n/a        n/a       n/a      n/a         p2_grid_pitch.rst
B10   grt     12           0.6          0             n/a        677       n/a      n/a         b10_global_route_overflow.rst
B11   final   12           -14.6        -163          -120.8 FF  0         0        11,598      b11_release_run.rst
C3    cts     12           n/a          n/a           n/a        n/a       n/a      n/a         c3_region_taps.rst
B12   eco     12           -97.1        n/a           +4.2 FF    n/a       0        n/a         b12_repair_after_routing.rst
B13   final   12           -10.2        -19           +2.7 FF    0         0        11,687      b13_region_trees.rst
C4    cts     12           n/a          n/a           n/a        n/a       n/a      n/a         c4_root_distribution.rst
B14   final   12           -9.2         -93           -31.4 SS   0         0        11,635      b16_root_spine.rst
B15   route   12           n/a          n/a           n/a        0         0        n/a         c4_root_distribution.rst
B16   final   12           -15.0        -284          +6.1 FF    0         0        11,642      b16_root_spine.rst
W1    route   12           -26.4        -1,063        -5.4 SS    0         0        n/a         w1_resistance_aware_routing.rst
B17   final   12           +9.6         0             +5.1 FF    0         0        11,601      w1_resistance_aware_routing.rst
C5    pins    12           +9.6         0             +5.1 FF    n/a       0        n/a         c5_clock_pins.rst
B18   final   12           +9.6         0             +5.1 FF    0         0        11,601      c5_clock_pins.rst
C6    final   12           +9.6         0             +3.7 FF    0         0        11,605      c6_scan_clock.rst
B20   final   12           +9.6         0             +5.1 FF    0         0        11,601      b20_release_1_1.rst
B21   final   12           +9.6         0             +3.7 FF    0         0        11,605      b21_release_1_2.rst
P3    power   12           n/a          n/a           n/a        n/a       n/a      n/a         p3_power_split.rst
C7    cts     12           -0.5         n/a           +3.8       n/a       n/a      n/a         c7_clock_gates.rst
C8    cts     12           -0.8         n/a           -20.7      n/a       n/a      n/a         c8_gated_tree.rst
G6    cts     12           -6.3         n/a           -21.6      n/a       n/a      n/a         c8_gated_tree.rst
B22   cts     12           +1.2         n/a           n/a        n/a       n/a      n/a         c9_narrowed_gating.rst
G8    cts     12           +2.0         n/a           n/a        n/a       n/a      n/a         c9_narrowed_gating.rst
G9    cts     12           +2.0         n/a           n/a        n/a       n/a      n/a         c9_narrowed_gating.rst
B23   final   12           +25.5        0             +5.4 FF    0         1        11,583      b23_gated_routed.rst
G10   cts     12           n/a          n/a           n/a        n/a       n/a      n/a         b23_gated_routed.rst
G11   cts     12           n/a          n/a           n/a        n/a       n/a      n/a         b23_gated_routed.rst
G12   cts     12           n/a          n/a           n/a        n/a       n/a      n/a         b23_gated_routed.rst
G13   cts     12           n/a          n/a           n/a        n/a       n/a      n/a         b23_gated_routed.rst
G14   cts     12           -2.9         n/a           -6.8       n/a       n/a      n/a         b23_gated_routed.rst
G15   cts     12           -1.3         n/a           +3.4       n/a       n/a      n/a         b23_gated_routed.rst
G16   cts     12           n/a          n/a           n/a        n/a       n/a      n/a         b23_gated_routed.rst
G17   cts     12           n/a          n/a           n/a        n/a       n/a      n/a         b23_gated_routed.rst
G18   cts     12           n/a          n/a           n/a        n/a       n/a      n/a         b23_gated_routed.rst
G19   cts     12           -1.3         n/a           +3.4       n/a       n/a      n/a         b23_gated_routed.rst
B24   final   12           +13.9        0             +4.5 FF    0         2        11,530      b24_gated_signoff.rst
B25   final   12           +13.9        0             +4.5 FF    0         2        11,530      b25_gate_via_check.rst
B26   final   12           +13.9        0             +3.7 FF    0         0        11,530      b26_release_2_0.rst
E1    eco     12           +13.9        0             +4.6 FF    0         0        11,533      e1_eco1_development.rst
B27   eco     12           +13.9        0             +4.6 FF    0         0        11,533      b27_release_2_1.rst
====  ======  ===========  ===========  ============  =========  ========  =======  ==========  =============================

The picture ``routed_e1.png`` shows ECO 1's database of run E1, with the
ECO's cells marked, and run B27, release 2.1, too: the picture written from
B27's ECO database is byte for byte E1's. The picture ``routed_b24.png``
shows run B24, and run B26, release 2.0,
too: the picture written from B26's final database is byte for byte B24's.
``routed_b21.png`` shows run B21, release 1.2, whose cells are
those of release 1.1 (run B20, whose picture it replaces) with 14 chain
buffers added and two more hold cells, ``routed_b16.png`` run B16, ``routed_b13.png`` run B13 and ``routed_b11.png`` run B11,
release 1.0 (all four have the placement of B11).
``routed_b8.png`` shows run B9 (its cells are those of B8), and
``placed_r6.png`` shows run R6, with cells coloured by unit and the register
files in dark grey. It is written by ``scripts/layout_picture.py``.