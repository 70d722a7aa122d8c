==========================================================
B14 to B16 Root nets above the band, repair after routing
==========================================================

Runs B14, B15 and B16 are ``make signoff`` from the tree stage on, each in a
clean clone with synthesis, floorplan and placement taken over from run B13's
build by their content stamps (so all three have the placement of run B11).
B14 (8 threads) and B16 (7 threads) build trial rt7's trees of record C4:
root nets rebuilt above the macro band with a spine buffer on each side and a
drop buffer above each band, west and east tap. B16 adds the register file
pin change of record C4 (leaf of the pin's own region, buffer at the pin).
B15 built rt9 and was stopped in its repair after routing (record C4).

Every stage input of B16's build equals commit 73b1676: the tree stage to
detailed routing ran from commit 6dd2913, and the repair after routing, the
only stage input changed since, was taken up at commit fc7dbad before that
stage started. B14's stage inputs are those of commit cf45047; its repair after routing had a
setup margin of 10 ps and no second hold repair. B14 was started three times:
the first two stopped in the tree stage on script errors (EST-0104 after the
far-register moves, and a variable name shared with the register file join),
fixed by commits ab033ff and cf45047.

Tree and routing (B16)
======================

The far-register step moved u_rst_quarter.sync_first from a branch buffer
84.3 um away to a leaf 26.4 um away. The regions of each clock took four
rounds of delay buffers, and the clk_core root four delay buffers (mean
arrival 318.0 ps for a target of 312.7 ps in the flow's own measure). Hold
repair after the tree inserted 11 buffers (359 in B14, 1,708 in B13).

The repair on global-route parasitics::

    GRT before  setup   -343.6 ps  tns  -153373.2 ps  slew misses  1351  cap misses   0
    GRT design  setup   -107.4 ps  tns   -24711.7 ps  slew misses    64  cap misses   0
    GRT setup   setup    -22.0 ps  tns     -121.9 ps  slew misses    56  cap misses   0

Detailed routing ended with no violations.

Repair after routing
====================

=========================  =====================  =====================
Database                   B14                    B16
=========================  =====================  =====================
routed, before repair      setup -21.1 ps,        setup -31.1 ps,
                           hold -34.8 ps,         hold -12.5 ps,
                           117 slew pins (SS)     65 slew pins (SS)
SS pass, on its estimate   setup +10.8 ps         setup +26.9 ps
SS pass, after its route   setup -9.2 ps,         setup -15.0 ps,
                           hold -31.3 ps, 0 slew  hold +12.2 ps, 0 slew
judged at SS, both passes  setup -9.2 ps,         setup -15.0 ps,
                           hold -31.4 ps          hold +28.8 ps
judged at TT               setup +229.1 ps,       setup +217.7 ps,
                           hold -19.6 ps          hold +14.7 ps
judged at FF               setup +269.9 ps,       setup +289.9 ps,
                           hold -17.5 ps          hold +6.1 ps
=========================  =====================  =====================

The figures are the repair stage's own (extracted parasitics, the repair's
constraints of both modes, one corner a session). In both runs the SS pass put
a buffer beside the loads over the slew limit of each net whose driver stood
more than 20 um from them (28 nets in B14, 13 in B16, among them net14162 of
record B13 in B14), and no slew miss was left after its route.

In B14 the hold repair inserted nothing on the shift-mode input path from
scan_in[8] to u_rabuf.write_data_q[666]/SI (-31.3 ps at SS), which has 296.5
ps of setup slack in functional mode, and reported only RSZ-0064; on a copy
of the database, allowed to move setup, it fixed the path with two buffers.
B16's SS pass repairs what the first hold repair leaves that way; in B16 the
first repair fixed every SS endpoint, and hold closed at every corner.

Setup at SS is the one miss of the repair: the pass reached +10.8 ps on its
estimate with a 10 ps margin and -9.2 ps after its route in B14, and +26.9 ps
with a 25 ps margin and -15.0 ps in B16. The worst path in both runs starts
at u_framer.prep_take_last and ends at u_framer.committed (about 900 ps of
logic at SS); its nets of 27 and 44 loads give their far loads 100 to 110 ps
of wire after routing, which the pass times on placement estimates once it
has touched them. A wider margin made the pass change more and lose more.

Clock trees
===========

The project's clock report (``scripts/clock_report.tcl``, late arrivals with
the SDC derates, func mode) on each run's final database and sign-off's
parasitics:

=====  ======  ==========================  ==========================  ==========================  ==========
Run    Corner  clk_core (ps)               clk_half (ps)               clk_quarter (ps)            Pairs over
                                                                                                   80 ps
=====  ======  ==========================  ==========================  ==========================  ==========
B13    SS      312.1 to 423.6 (111.5)      320.0 to 337.5 (17.6)       347.0 to 555.4 (208.4)      5,346
B14    SS      316.2 to 360.6 (44.4)       320.7 to 337.6 (16.9)       357.1 to 469.0 (111.9)      0
B16    SS      332.0 to 366.0 (34.0)       319.9 to 337.1 (17.2)       375.3 to 421.7 (46.3)       23
B16    FF      223.4 to 259.9 (36.5)       200.8 to 214.3 (13.4)       251.2 to 289.4 (38.2)       0
=====  ======  ==========================  ==========================  ==========================  ==========

In B16 the register file pins no longer stand out (u_ram_12's rclk was
469.0 ps in B14): the latest clk_quarter sinks are read-side registers,
and the latest clk_core sinks the wclk pins of the register files in the
band's upper row. clk_core then misses its 350 ps limit by 16.0 ps and
clk_quarter its 420 ps by 1.7 ps, with the skew within each clock inside 80 ps
and 23 of the 47,052 cross-ratio pairs between 80 and 82.0 ps at SS (none
at FF; the summary is ``b16_skew_summary.rst``). Moving clk_core earlier, which its root's delay buffers
allow, would bring the clk_core to clk_quarter pairs over 80 ps, whose worst
already stands at 82.0 ps: the two clocks' ranges (34 and 46 ps wide) do not
fit between the limits of 350 and 420 ps and the 80 ps pair limit at once
while clk_quarter starts about 107 ps after clk_core at its root (review row
I19).

In shift mode the report holds each tree to its functional insertion limit
with scan_clk at its root: at SS the clk_core tree came out at 367.8 to
401.8 ps (limit 350 ps), clk_half at 233.3 to 250.6 ps and clk_quarter at
288.7 to 335.0 ps; the scan_clk path into clk_core passes the root's four
delay buffers, while in shift mode the divided trees skip their dividers.

Sign-off
========

The sign-off run inside ``make signoff`` of B16 gave::

    SIGNOFF OPEN gfpm (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Its one open item is setup at SS in func mode (-15.0 ps, 38 of 28,140
endpoints, 0.284 ns in all), which stands on the pending list; the pending
list had been rewritten from B14's sign-off and the repair stage's judge of
B16 before the command ran. Its excerpt is ``b16_signoff.txt``. The command
was run a second time on the same build with ``--record``
(``SIGNOFF OPEN gfpm (not signed off): 27 passed; open: slack``, the record
check not applicable while it records), which wrote ``runs/signoff.csv``. ``signoff run --release``
was not run on this build.

B14's sign-off gave ``SIGNOFF FAIL gfpm (not signed off): 25 passed; failed:
slack, clocks, electrical, record``: slack on setup at SS (-9.2 ps) and on
hold in shift mode at every corner (scan_in[8], -31.4 ps at SS); clocks and
electrical only on pending rows for signal slew, the scan_clk port buffer,
port-register skew and clock-pin slew, which all passed and left the list;
record on the hold figure.

The project's own checks on B16: ``clock_report.tcl`` fails in func mode at
SS (insertion of clk_core and clk_quarter, 23 cross-ratio pairs) and in shift
mode at SS (clk_core insertion) and passes at FF in both modes;
``slvt_share.tcl`` passes at 7.90% of logic cells; the scan shift simulation
passes through 16 chains of 13,419 flops on the final netlist; the four-state
reset test passes on the RTL, the synthesized and the final netlists.
