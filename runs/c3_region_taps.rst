=====================================
C3 Clock trees by region
=====================================

Cause
=====

Run B11 missed the clock limits after routing by more than at the tree stage
(clk_core 304.1 to 492.6 ps, clk_quarter 335.3 to 517.1 ps at SS). Its worst
hold path at FF showed where the time went (sign-off's parasitics)::

     5   64.5924    0.0106    0.0203    0.1764 ^ clkbuf_4_8_0_clk_core_root/Y (BUFx12f_ASAP7_75t_SL)
     7   47.4657    0.0257    0.1176    0.2940 ^ clkbuf_6_35_0_clk_core_root/Y (BUFx12f_ASAP7_75t_SL)
     1   27.3717    0.0228    0.0700    0.3640 ^ u_rabuf_u_ram_12_u_macro_wclk_buffer/Y (BUFx12f_ASAP7_75t_SL)

The net clknet_4_8_0_clk_core_root has its driver at (149.7, 29.2) um and loads
at x 95 to 152 um, all inside the macro band, in three different channels. Its
half-perimeter is 83 um; it was routed 253 um long with 58 vias (M5 122 um,
M6 62 um, M7 67 um). Its global-route guide leaves the driver northwards, runs
west at y 83 to 91 um above the band, and comes back down at x 124.8 um: the
global router went round the register files. Over the band the register files
block M2 to M4, so the only horizontal layer left is M6, which every signal
that crosses the band shares, and during its overflow iterations the router
moved the tree nets out. Of the 75 tree nets of B11 above the leaves, the four
longest against their half-perimeter (3.1 to 3.7 times) all have loads in more
than one channel.

Change
======

``flow/cts.tcl`` splits each clock's registers into regions that no tree net
has to cross: one for each of the four channels of the band, one west and one
east of the band, and one above it. Each region gets a tap buffer on the root
net, and the tree builder runs with ``-clk_nets`` on the tap nets only.
``flow/clock_join.tcl`` then brings the regions of each clock to the mean
arrival of its latest region by delay buffers ahead of the taps, and delays the
clk_core root to the mean of the two divided clocks as before.

Trials
======

All trials ran the tree stage without timing repair from the placed database
of run B11 (4 threads). Figures are the project's clock report at SS in func
mode on placement parasitics with the platform's clock wire of 51 ohm/um, as in
record C2; they compare trees, they are not sign-off figures.

======  ===============================================  ==============  ==============  ==============  =======
Trial   Tree                                             clk_core (ps)   clk_half (ps)   clk_quarter     Pairs
                                                                                         (ps)            over 80
======  ===============================================  ==============  ==============  ==============  =======
B10     stock builder, branch buffers moved (record C2)  310.6 to 390.9  321.0 to 346.9  359.6 to 462.7  15,464
rt1     regions, balanced on means that mixed clocks     358.1 to 411.8  334.8 to 360.8  437.1 to 512.6  10,196
rt2     regions, one target a clock                      328.2 to 395.8  334.2 to 360.2  380.1 to 455.3  664
rt3     rt2 with a hub buffer at the middle of the taps  340.2 to 421.8  334.2 to 360.2  413.3 to 481.4  857
rt4     rt2 without the builder's root wire repair       380.5 to 498.4  334.2 to 360.2  522.4 to 650.7  43,395
rt5     rt2 with one feeder buffer a tap at the root     320.0 to 388.7  334.2 to 360.2  385.7 to 453.7  624
======  ===============================================  ==============  ==============  ==============  =======

In rt1 the region means counted the clk_core arrivals that the divided trees
also carry through the bypass input of their root muxes (the flow constraints
leave test_mode free), and the balance re-chose its target every round; every
tap got four to seven delay buffers. In rt2 each tap is measured on its own
clock only and each clock has one target, its latest region before any delay.
The regions of clk_core then lay between 196.5 and 249.3 ps (mean arrival,
midway between early and late) before balancing and within 6 ps of 249.3 ps
after it; those of clk_quarter between 249.9 and 334.3 ps, then within 5 ps.

The root net from the clock generator at the north edge reaches the taps through
the builder's wire repair, which made it one chain of buffers passing the taps
in turn (three buffers, 118 ps from the clk_quarter root driver to the last
tap). A hub buffer at the middle of the taps (rt3) added a stage and raised the
region targets (clk_core 264.2 against 249.3 ps); without the wire repair (rt4)
the root nets were unbuffered and every tree came out later and wider. Both
were set aside, and rt2 went into the flow. A BUFx24 for each tap beside the
root driver, each driving one wire to its tap (rt5, tried while run B13 was
under way), gained 7 ps on the latest clk_core register and 2 ps on
clk_quarter: the latest region of each clock sets its target, and the root
distribution is not what limits it.

The clk_quarter trees start about 120 ps after the clk_core tree (divider flop
50 ps, inverter and buffer 28 ps, root mux 25 ps and root driver 22 ps at SS),
so the clk_core root carries five delay buffers (66 ps) to meet the mean of the
divided clocks, and clk_core insertion at this estimate stays above 350 ps.

After routing
=============

Run B13 built the rt2 tree with ``make`` and routed it. Sign-off's parasitics
at SS (func, late arrivals with the OCV derate), against run B11:

===========  ======================  ======================
Clock        B11 (ps)                B13 (ps)
===========  ======================  ======================
clk_core     304.1 to 492.6 (188.5)  312.1 to 423.6 (111.5)
clk_half     306.7 to 323.8 (17.1)   320.0 to 337.5 (17.6)
clk_quarter  335.3 to 517.1 (181.8)  347.0 to 555.4 (208.4)
===========  ======================  ======================

Cross-ratio pairs over 80 ps fell from 19,425 to 5,346 at SS and from 5,547
to 708 at FF, port-register skew from 97.5 to 50.7 ps, and hold closed at every
corner. The latest clk_quarter sink is u_ram_12's rclk at 555.4 ps; every other
sink of the clock lies at or below 495.7 ps, the latest being read-side
registers of the band channel regions (rd_row, read_row_q), which the tree stage
had put within 5 ps of the other clk_quarter regions. Why these regions lose
some 100 ps in routing was not analysed in this run.

Two checks that passed in B11 fail with the regions. The tree builder no
longer puts a root buffer on scan_clk, since it now runs on the tap nets only,
so the scan_clk port meets the three root muxes unbuffered; and the north
clk_quarter region put u_rst_quarter.sync_first, at the north edge, on a leaf
buffer 84 um away among the read side registers (60.6 ps of slew at TT against
60 ps).

A root buffer of its own on scan_clk, beside the three root muxes, went into
the tree stage after run B13 (``flow/cts.tcl``). Trial rt6, the tree stage of
rt2 with it, gave the same clock figures as rt2 (clk_core 328.2 to 395.8 ps,
clk_half 334.2 to 360.2 ps, clk_quarter 380.1 to 455.3 ps) and scan_clk then
drives only scan_clk_root_buffer. It has not been through routing and sign-off.

