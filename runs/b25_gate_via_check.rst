=====================================================
B25 The gate via stage with the tech LEF's spacing
=====================================================

Run
===

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN_NAME="B25, release 2.0"``
ran at commit 4c89008 (B24's design and flow with the gate via stage of
``make gatevias`` added after the hold repair) in a fresh clone with an empty
build folder and an empty HOME and the locked limits beside it, from 08:32 to
11:02 UTC. Every stage ran. Sign-off gave ``SIGNOFF FAIL gfpm (not signed
off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, with the same two V1.S.2 markers as run B24, at
(29.27, 47.89) and (56.11, 77.39) um. ``signoff run --release`` was not run
on this build.

B25 repeated B24: the figures line of sign-off is the same (setup slack +13.902 ps, hold slack +4.529 ps,
power 81.399 mW, cell area 11,530 um2, 58,258 timed endpoints), and the
judge after the repair passes gave the same figures at SS, TT and FF.

Why the stage found nothing
===========================

The gate via stage (stamp 10:40:06, ten seconds after the hold repair) wrote
``GATEVIAS before: 0 vias`` and passed the database on unchanged. Its check,
``flow/gate_vias.py`` at 4c89008, listed a router cut only when it lay closer
to a cell's cut than the tech LEF's V1 spacing, 18 nm, measured as the
Euclidean gap between the rectangles. The pairs of record B24 stand 4 to 10
nm apart in x and 18 nm in y, 18.4 to 20.6 nm corner to corner, so none was
closer than 18 nm. The rule that sign-off's deck reports, V1.S.2, is a
corner-to-corner spacing of 23 nm between two V1 cuts that both carry a 5 nm
M2 end cap. The stage's own test had a touching pair only, which both rules
list.

The check was changed (commit 29c9af1): a router cut diagonal to a cell's
cut (apart in x and in y) is listed when closer than 23 nm corner to corner,
and a cut in line with one (apart in x or in y alone) when closer than 18
nm. On the DEF of B25's hold-repaired database (the stage's own
``before.def``) it lists three cuts, those of record B24:

==================================================  =======================  ==============================================
Gate copy (CLK pin)                                 VIA12 centre (um)        Net
==================================================  =======================  ==============================================
u_framer.g_state[10].u_gate.u_cell_copy_20          (29.277, 47.871)         clknet_2_2__leaf_clk_core_root_tap_west_split_1_6
u_framer.g_state[3].u_gate.u_cell_copy_5            (56.097, 77.409)         clknet_3_1_0_clk_core_root_tap_north_split_1_15
u_sb_builder.g_context[10].u_gate.u_cell_copy_2     (22.365, 114.831)        clknet_3_2_0_clk_core_root_tap_north_split_1_3
==================================================  =======================  ==============================================

The kit's wider corner rules were tried on the same DEF and not taken: with
27 nm the check lists 2,776 cuts, the three above and 2,773 beside the
obstruction (OBS) cuts of flops, a case that sign-off's deck reports as
V1.S.4 on the kit's own blocks too (815 markers in B25's deck run, not
judged). ``tests/gate_vias`` now has a diagonal pair 4 nm and 18 nm apart
(listed) and one 15 nm and 18 nm apart, 23.4 nm corner to corner (not
listed); the check of 4c89008 lists one via of the first layout instead of
two and so fails the test.

The stage also runs up to three rounds now, each on the result of the last,
in case the router takes another access point as near as the first; it fails
if vias remain after the third.

The stage on B25's layout
=========================

``make eco-gatevias NUM_CORES=3`` of commit 29c9af1 ran in B25's clone on its
hold-repaired database, from 14:55 to 15:29 UTC. Round 1 listed the three
vias above, put a V1 obstruction on each, routed their three clock nets
again (pin access and detailed routing took most of the 32 minutes on 3
threads), and the router left 0 violations; the three obstructions were
removed and none of the database's own was touched (0 before, 0 after). The
check on the result listed no via, so no second round ran. The judge gave:

======  =================  ===============  =================  ===============
Corner  Setup before (ps)  Setup after      Hold before (ps)   Hold after
======  =================  ===============  =================  ===============
SS      +13.9              +13.9            +28.1              +28.1
TT      +210.4             +210.1           +16.4              +16.4
FF      +288.6             +288.4           +4.5               +3.7
======  =================  ===============  =================  ===============

The FF hold figure of the judge after the stage is the worst of all groups:
a report of the worst hold paths at FF (``report_checks -path_delay min``,
the judge's libraries and constraints) on the hold-repaired database and on
the stage's result gives, for the worst endpoint of each group, clk_core
+9.91 to +7.61 ps (u_framer.working[34], a sink of a rerouted net), clk_half
and clk_quarter unchanged (+10.01), and scan_clk +4.53 to +3.67 ps (input
pkt_data[62] to u_pkt_intake.store[200]). The scan_clk endpoint is sign-off's
worst hold endpoint of B24 and B25 (+4.529 ps); its data arrival fell by
0.86 ps. Hold stays met at every corner.

``make final NUM_CORES=3`` then made the final database and GDS from the
stage's result in the same clone (its gate via stamp written by hand, since
the stage had run outside the stamp), and ``signoff run --only drc`` on it
passed with the default draw and with ``--seed 2`` and ``--seed 3``, each on
59 of the die's 294 windows: no V1.S.2 marker and no other judged rule.
These are probes on B25's build, not a sign-off run of 29c9af1.
