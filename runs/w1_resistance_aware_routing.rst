==================================================
W1 Resistance-aware routing, sizing-only last pass
==================================================

Cause
=====

Run B16's one open sign-off item was setup at SS (-15.0 ps). Its worst paths
ran through nets of many loads routed on M2 and M3. Read on B16's routed
database with sign-off's extracted parasitics, at SS in func mode, by a
scratch script (not committed):

- net10442 (BUFx10 place10444, 44 loads within 7 to 33 um of it): about 87 um
  of wire, mostly M2 and M3; 65 to 70 ps of wire delay to the far loads, whose
  input slew was 0.20 ns.
- net13189 (BUFx5 place13191, 27 loads): 19 loads 11 to 19 um west of the
  driver and 8 loads 65 to 82 um east of it, among them the path's
  _071217_ (-15.0 ps) and _071205_ (-3.7 ps); 35 to 38 ps of wire delay to
  them.

In the kit's layer table M2 and M3 have two to four times the resistance per
unit length of M4 to M7. The global router had assigned layers by congestion
alone.

Trials
======

Each trial started from B16's databases, in a scratch build, with the
project's scripts of the commit named; the figures are the scripts' own
(setup and hold at SS in func mode and the count of pins over the slew limit).

======  ===========================================  ====================================================
Trial   Change                                       Result
======  ===========================================  ====================================================
W1      Global route of B16's tree with              Global route, before its repair: setup -49.6 ps,
        ``ENABLE_RESISTANCE_AWARE = 1`` (the stock   total -12,198 ps, 999 slew pins (B16: -343.6 ps,
        stage; the repair hook's incremental         -153,373 ps, 1,351). After the repair: +0.4 ps,
        routes without it), then detailed routing    0 ps, 33 (B16: -22.0 ps, -122 ps, 56). Routed and
        (commit 994ebd8 and the setting)             extracted: setup -26.4 ps, total -1,063 ps, hold
                                                     -5.4 ps, 65 slew pins (B16: -31.1 ps, -496 ps,
                                                     -12.5 ps, 65).
W2      The repair after routing's SS pass on W1's   +25.5 ps on its estimate, -2.8 ps after its route
        routed database (commit 563f0e5)             (4 endpoints, total -9.1 ps), hold +10.4 ps,
                                                     1 slew pin; 64 cells added, 60 resized, 168 nets
                                                     routed again.
W3      As W2, with the placement estimate's wire    +28.1 ps on its estimate, -2.4 ps after its route;
        resistance raised by 0.4 (see below)         71 cells added, 181 resized, 200 nets routed again.
                                                     Not taken into the flow: the same result for three
                                                     times the changes.
W4      As W2, with a full global route in the       Stopped: after pin_access, insert_buffer (the far
        session and global-route parasitics for      load buffers) ended with a floating point exception
        the nets that the repair changes             in Opendp::pointOffMacro, called from legalCellPos.
                                                     Met again in a small session: pin_access, the
                                                     start of an incremental route, the global-route
                                                     estimate, then one insert_buffer. Not taken into
                                                     the flow.
W5      A second SS pass sizing cells only           +25.3 ps on its estimate, +17.4 ps after its route,
        (``-skip_buffering -skip_gate_cloning``)     hold +10.4 ps, no slew pin; 2 cells added, 8
        on W2's database (commit fe51ba0)            resized, 6 nets routed again, no router violation
                                                     in one attempt.
W6      Hold repair at FF read alone (margin 5 ps)   Hold at FF -2.9 ps before (cli_ctrl[0] to
        on run B17's FF pass database (commit        u_cli_intake.char_ctrl[0], shift mode), +5.1 ps
        8120e4a's ``flow/eco_alone.tcl``)            after its route; 12 hold buffers, 24 nets routed
                                                     again, no router violation; setup at FF 321.0 to
                                                     299.0 ps.
======  ===========================================  ====================================================

Estimate against extraction (W3's reason). On W1's routed database, with
ideal clocks so that only the data nets differ, the slack of the 3,000 worst
setup endpoints at SS was read once with the extracted parasitics and once
with the placement estimate at several wire resistances (difference of the
estimate from the extraction, ps):

===================  ======  ========  ======  ========
Wire resistance      Mean    10th      Median  90th
                             centile           centile
===================  ======  ========  ======  ========
kit value            +18.7   -26.5     +18.3   +63.1
1.5 times            -5.0    -40.8     -10.7   +46.8
2.0 times            -34.0   -77.1     -40.5   +30.2
===================  ======  ========  ======  ========

The estimate is optimistic by about 19 ps on average, with a spread of about
90 ps between the tenth and ninetieth centiles; a pass that stops on its
estimate at the margin keeps the paths whose estimate is most optimistic.
W3 removed the bias and lost as much after its route as W2 (30.5 ps against
28.3 ps): the loss follows the spread and the nets that the pass routes again,
not the bias. W5 changed eight cells and lost 7.9 ps.

Hold at FF read alone (W6's reason). The FF pass of the repair reads the
slow corner too, so that its hold buffers respect setup at SS. The port
constraints take as reference the register nearest the mean clock arrival
(sign-off's ``at_mean_arrival``), and with both corners loaded that register
is chosen over both; the passes' judge and sign-off read one corner a session
and choose it at that corner alone. In run B17 the FF pass read its worst hold
as +9.6 ps while the judge at FF found -2.9 ps on the shift-mode input path
from cli_ctrl[0], referenced to u_rd_ctrl.residue_word[9][15] at FF alone.

What the flow takes
===================

- Resistance-aware global routing in the stock stage, in the repair hook's
  incremental routes and in the repair after routing's incremental route
  (``flow/backend.mk``, ``flow/grt_repair.tcl``, ``flow/eco.tcl``).
- A third pass of the repair after routing, to the first corner that still
  fails; an SS pass after the first sizes cells only (``flow/eco.tcl``,
  ``flow/eco_passes.mk``).
- A stage after the repair passes, ``make alone``, that reads FF alone,
  repairs hold short there by up to 5 ps, routes the changed nets again and
  judges the result at SS, TT and FF (``flow/eco_alone.tcl``). Its legalization
  and routing repeat those of ``flow/eco.tcl`` (about 60 lines), which is left
  for a later change to share.

Not taken: the raised estimate resistance (W3) and global-route parasitics in
the repair after routing (W4).

Run B17
=======

Run B17 is ``make signoff`` on 7 threads in a clean clone. Synthesis,
floorplan and placement were taken over from run B16's build by their content
stamps (release 1.0's placement); the tree stage ran again, since its inputs
include ``flow/backend.mk``, and built the same trees as B16 (the same root
delay and the same global-route figures as W1 on B16's tree). The tree stage,
global and detailed routing ran from commit 563f0e5. The repair after routing
was started at that commit, stopped after its first extraction and started
again at commit fe51ba0. It then ran under the older Makefile, which had no
``alone`` stage: that stage and the final stage ran from commit 8120e4a, and
the repair stage's result, which 8120e4a's recipe copies to
``5_4_eco.odb``, was copied there by hand from ``5_route.odb`` (the same
file). Every stage input of the build equals commit 8120e4a.

The repair on global-route parasitics (B16's figures in brackets)::

    GRT before  setup   -49.6 ps  tns  -12198.2 ps  slew misses  999   (-343.6, -153373.2, 1351)
    GRT design  setup   -42.1 ps  tns   -7213.9 ps  slew misses    0   (-107.4,  -24711.7,   64)
    GRT setup   setup     0.0 ps  tns       0.0 ps  slew misses    0   ( -22.0,    -121.9,   56)

Detailed routing ended with no violations and 630,207 um of wire (B16:
654,756 um).

The repair after routing and the stage after it (each pass's own figures on
extracted parasitics; the judge reads one corner a session):

=============================  =========================================================
Step                           Result
=============================  =========================================================
Routed, before repair          SS setup -18.8 ps, hold -5.2 ps, 7 slew pins (B16: -31.1,
                               -12.5, 65)
Pass 1, SS                     +25.3 ps on its estimate; after its route setup -0.7 ps,
                               hold +10.4 ps, 1 slew pin; 44 cells added, 35 resized, 104
                               nets routed again (second attempt, after a pin without
                               access point)
Pass 2, FF (slow corner        hold -14.7 ps before, +10.0 ps on its estimate; 249 cells
loaded)                        added, 498 nets routed again; setup at SS -0.9 ps after
Judge after pass 2             SS setup -0.9 ps, hold +25.3 ps, 1 slew pin; TT +231.5 and
                               +8.3 ps; FF +321.0 and -2.9 ps
Pass 3, SS, sizing only        +25.8 ps on its estimate; after its route +9.6 ps, hold
                               +25.3 ps, no slew pin; 1 cell added, 6 resized, 6 nets
Judge after pass 3             SS +9.6 and +25.5 ps; TT +240.1 and +8.3 ps; FF +321.0
                               and -2.9 ps
Hold at FF alone               -2.9 ps before; 12 hold buffers, 24 nets routed again
                               in one attempt; +5.1 ps after
Judge after it                 SS setup +9.6 ps, hold +25.5 ps; TT +221.4 and +11.2 ps;
                               FF +299.0 and +5.1 ps; no slew pin at any corner
=============================  =========================================================

Clock trees
===========

The project's clock report (``scripts/clock_report.tcl``, late arrivals with
the SDC derates) on B17's final database and sign-off's parasitics:

=====  ======  ==========================  ==========================  ==========================  ==========
Run    Corner  clk_core (ps)               clk_half (ps)               clk_quarter (ps)            Pairs over
                                                                                                   80 ps
=====  ======  ==========================  ==========================  ==========================  ==========
B16    SS      332.0 to 366.0 (34.0)       319.9 to 337.1 (17.2)       375.3 to 421.7 (46.3)       23
B17    SS      316.8 to 351.5 (34.7)       320.1 to 336.0 (16.0)       357.2 to 399.8 (42.6)       0
B17    FF      211.6 to 238.0 (26.4)       200.9 to 213.0 (12.1)       233.2 to 266.4 (33.1)       0
=====  ======  ==========================  ==========================  ==========================  ==========

The trees are B16's (the tree stage gave the same root delay and the same
global-route figures); the routed arrivals moved, clk_quarter by 21.9 ps at
its latest sink and clk_core by 14.5 ps. Which nets gave the gain was not
read. clk_quarter's insertion and every cross-ratio pair now pass; the worst
pair (clk_core to clk_quarter, u_wr_ctrl.pub_commit[117] to
u_rd_ctrl.rd_row[106]) stands at 78.3 ps (summary ``b17_skew_summary.rst``).
clk_core misses its 350 ps limit by 1.5 ps on two sinks only, the wclk pins of
u_ram_1 and u_ram_3 in the band's upper row (351.3 and 351.5 ps, each behind
its pin buffer on the channel 0 tap's tree); the next sink is at 347.8 ps.
Moving the whole clk_core tree earlier at its root would take the worst pair
over 80 ps once the move passes 1.7 ps, so only those sinks may move. In
shift mode the clk_core tree carries scan_clk at 356.1 to 390.8 ps at SS.

Trial W7 (timing only, no route): on B17's final database with sign-off's SS
parasitics, the two pins' buffers (BUFx12f, SLVT) were swapped for six other
sizes and the late rising arrival at the wclk pins read again (u_ram_1,
u_ram_3, ps):

============  ==============
Pin buffer    Arrival (ps)
============  ==============
BUFx12f       351.5, 351.3
BUFx16f       352.9, 352.6
BUFx24        356.7, 356.3
BUFx12        358.5, 358.2
BUFx10        357.5, 357.1
BUFx8         362.5, 362.1
BUFx6f        358.4, 358.2
BUFx4f        368.0, 367.7
============  ==============

No other size is faster: a larger buffer loads the leaf net of
clkbuf_1_1__f_clk_core_root_tap_channel0 (11 loads, 38 fF) more than it
gains, a smaller one drives the pin's 25 fF more slowly. What is left is the
channel 0 tap's tree above the pins, whose tap carries two balance delay
buffers (about 27 ps).

Sign-off
========

The sign-off run inside ``make signoff`` of B17 gave::

    SIGNOFF FAIL gfpm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed: slack 36 of 36 items (setup at SS +9.6 ps
in func mode, hold at FF +5.1 ps in shift mode the narrowest), electrical,
clocks, IR drop (2.83% and 2.34%), DRC, LVS, routing, equivalence, the RTL
comparison, gate simulation, the bench, coverage and mutants. The record check
failed on two of 18 figures, which had moved from run B16's
``runs/signoff.csv``: setup slack (+0.009595 ns against -0.015026 ns, beyond
2% of the period) and wire length (628,822 um against 653,004 um, beyond 2%).
The excerpt is ``b17_signoff.txt``.

The command was then run a second time on the same build with ``--record``::

    SIGNOFF PASS gfpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

which wrote ``runs/signoff.csv`` from B17's figures (the record check does
not judge while it records), and a third time, plain, with the record check
comparing the figures with that file::

    SIGNOFF PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` was not run on this build.

The project's own checks on B17: ``clock_report.tcl`` fails in func mode at
SS (clk_core insertion, 351.5 ps) and in shift mode at SS (clk_core
insertion, 390.8 ps) and passes at FF in both modes; ``slvt_share.tcl``
passes at 7.87% of logic cells; the scan shift simulation passes through 16
chains of 13,419 flops on the final netlist; the four-state reset test passes
on the RTL, the synthesized and the final netlists.
