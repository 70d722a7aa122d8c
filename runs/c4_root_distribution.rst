=====================================
C4 Root nets above the macro band
=====================================

Cause
=====

Run B13's clk_quarter regions in the band channels came out about 100 ps
later after routing than at the tree stage (record B13). The arrival at each
region tap's input, and the mean over the tap's registers, were read on the
tree-stage database of B13 (placement parasitics, clock wires as M5) and on
its routed database (sign-off's extracted parasitics), both at SS in func
mode, as the midpoint of early and late arrival without derates, by a scratch
script (not committed):

=====================  ==================  ==================  ==================
Tap                    Tap input (ps)      Register mean (ps)  Root path
                       tree / routed       tree / routed
=====================  ==================  ==================  ==================
clk_core west          204.5 / 258.3       316.4 / 378.2       across the band
clk_core channel 0     233.3 / 298.2       318.8 / 385.1       across the band
clk_core channel 1     231.4 / 231.0       317.5 / 318.6       from above
clk_core channel 2     229.2 / 236.1       317.9 / 325.2       from above
clk_core channel 3     237.9 / 299.9       322.8 / 386.7       across the band
clk_core east          228.0 / 286.9       319.8 / 379.7       across the band
clk_core north         168.7 / 165.0       314.2 / 308.5       above the band
clk_quarter west       301.4 / 388.3       359.6 / 448.6       across the band
clk_quarter channel 0  279.9 / 361.2       359.0 / 448.7       across the band
clk_quarter channel 1  293.9 / 384.5       361.2 / 454.5       across the band
clk_quarter channel 2  288.9 / 322.5       354.3 / 387.9       across the band
clk_quarter channel 3  298.2 / 292.0       355.0 / 348.7       from above
clk_quarter east       261.1 / 291.1       360.9 / 391.8       across the band
clk_quarter north      234.9 / 228.1       352.1 / 344.0       above the band
=====================  ==================  ==================  ==================

Below the taps the trees lost nothing: tap output to register took the same
time on both databases within a few ps. All of the loss lies between the root
driver and the tap inputs, and only on taps whose root path runs across the
band. The builder's wire repair (``-repair_clock_nets``) had buffered each
root net along its Steiner tree, which put repeaters inside the band: on
clk_quarter, wire14197 at (131.9, 104.0) um, wire14196 at (154.0, 50.8) in
channel 3, wire14195 at (119.0, 43.2) in channel 2, and from there one net
west across two register file columns to the channel 0, channel 1 and west
taps; on clk_core, load_slew14193 at (91.8, 34.0) in channel 1 drove the west
and channel 0 taps across the band. Over the register files M2 to M4 are
blocked and M6 is the only horizontal layer, so these nets were routed round
the band: the net from load_slew14193 to the west tap took 33 ps on the
estimate and 88 ps routed, the one from wire14195 to the channel 0 tap 36 and
91 ps. Taps reached from above the band (clk_core channels 1 and 2,
clk_quarter channel 3, both north taps) kept their estimate within 7 ps.

Change
======

``flow/clock_join.tcl`` removes the wire repair buffers between each root
driver and its taps and builds the root net again: the root driver drives the
tap above the band and two spine buffers (BUFx24), west and east of it, 2 um
above the band's top edge; each spine buffer drives one drop buffer (BUFx12f)
above each of its side's channel taps and above the west and east taps, and
each drop drives a vertical net straight down to its tap. No root net then
has a horizontal run inside the band.

Two smaller changes went in with it. A register whose clock driver stands
more than 40 um away moves to the nearest leaf buffer of its region
(u_rst_quarter.sync_first, 84.3 um from a clk_quarter branch buffer in
run B13 and 60.6 ps of clock slew at TT, now 26.4 um from a leaf). The
repair after routing puts a buffer beside the loads over the slew limit of a
net whose driver stands more than 20 um from them (record B13: 30 of the 36
slew misses were loads of one net routed round the register files).

Trials
======

Trials rt7 to rt9 are the tree stage without timing repair from the placed
database of run B11 (rt7 on 8 threads, rt8 and rt9 on 6), read by the same
scratch script on placement parasitics with clock wires as M5: midpoint of
early and late arrival at SS over the registers and register file pins of
each clock.

=====  ===============================================  ==============  ==============  ==============
Trial  Tree                                             clk_core (ps)   clk_half (ps)   clk_quarter
                                                                                        (ps)
=====  ===============================================  ==============  ==============  ==============
rt7    root spine, a drop buffer ahead of each band,    295.5 to 335.5  300.0 to 315.6  339.2 to 384.8
       west and east tap
rt8    rt7 with the region above the band split in two  311.8 to 333.2  280.9 to 300.2  373.3 to 392.2
       (registers only)
rt9    rt8 with those taps on the spine, no drop        297.8 to 325.6  280.9 to 300.2  360.0 to 388.0
       buffers
=====  ===============================================  ==============  ==============  ==============

In rt7 the regions' means before balancing rose against rt2 of record C3
(clk_core latest region 267.3 ps against 249.3, clk_quarter 343.7 against
334.3): the spine buffers load the root net more than the wire repair did, and
the band, west and east taps sat a drop buffer further down. The region above
the band spans the die's width, and its clk_quarter tree had leaves 40 to 48 ps
apart (leaf inputs 308.4 to 356.4 ps in rt7, the far ones 55 um from their
parent); split at its registers' median x (rt8) the clk_quarter regions kept
within 19 ps, at a later target. Without the drop buffers (rt9) the latest
region before balancing fell from 267.7 to 254.4 ps on clk_core and from 359.8
to 346.3 ps on clk_quarter, as the flow's own measure prints it. rt9 went into
the flow. The register file pins are the latest sinks of clk_core (wclk 308.7
to 325.6 ps) and clk_quarter (rclk 368.1 to 388.0 ps) in rt9.

The flow's measure in the tree stage (two corners loaded) puts clk_quarter
about 20 ps earlier than a session with the SS corner alone, so its printed
region means are lower than the figures above.

The tree stage cannot show the gain after routing, since placement parasitics
do not see the detour; runs B14 (rt7) and B15 (rt9) route it.

After routing
=============

Runs B14 and B15 are ``make signoff`` from the tree stage on (placement of
run B11, as in B13), B14 at commit cf45047 (rt7) and B15 at commit 544254d
(rt9). Both were read after detailed
routing and before the repair after routing (which adds no clock cells), on
the repair stage's extracted parasitics at SS.

Tap input and register mean, tree stage of rt7 against routed B14, by the
scratch script of the first table:

=====================  ==================  ==================
Tap                    Tap input (ps)      Register mean (ps)
                       rt7 / B14           rt7 / B14
=====================  ==================  ==================
clk_core west          211.8 / 204.2       320.1 / 310.9
clk_core channel 0     237.8 / 232.5       323.2 / 319.7
clk_core channel 1     240.5 / 241.2       326.6 / 328.5
clk_core channel 2     235.6 / 241.5       324.5 / 331.2
clk_core channel 3     232.4 / 227.3       317.5 / 313.8
clk_core east          220.7 / 222.5       315.0 / 317.9
clk_core north         172.5 / 171.0       318.0 / 313.5
clk_half north         169.1 / 167.1       307.4 / 303.0
clk_quarter west       303.1 / 304.6       360.5 / 361.9
clk_quarter channel 0  302.4 / 302.0       373.5 / 373.5
clk_quarter channel 1  293.7 / 297.6       360.3 / 365.7
clk_quarter channel 2  302.8 / 308.4       368.2 / 374.0
clk_quarter channel 3  311.3 / 320.9       368.1 / 377.4
clk_quarter east       265.1 / 274.1       366.9 / 377.0
clk_quarter north      245.4 / 237.6       362.6 / 353.9
=====================  ==================  ==================

Every tap input now lies within 10 ps of the tree stage's figure, where B13's
taps behind the band lost 55 to 90 ps. The project's clock report
(``scripts/clock_report.tcl``, late arrivals with the SDC derates, func mode,
SS) on the same databases:

=====  ==========================  ==========================  ==========================  ============
Run    clk_core (ps)               clk_half (ps)               clk_quarter (ps)            Pairs over
                                                                                           80 ps
=====  ==========================  ==========================  ==========================  ============
B13    312.1 to 423.6 (111.5)      320.0 to 337.5 (17.6)       347.0 to 555.4 (208.4)      5,346
B14    317.7 to 365.7 (47.9)       320.6 to 337.5 (16.9)       357.2 to 469.6 (112.4)      0
B15    309.6 to 350.1 (40.5)       296.9 to 318.5 (21.6)       400.4 to 545.3 (144.9)      41,963
=====  ==========================  ==========================  ==========================  ============

(B13 is sign-off's figure on its final database.) In B14 the clk_core to
clk_quarter pairs lay between 18.2 and 79.0 ps. Its latest clk_quarter sink
was u_ram_12's rclk at 469.6 ps, every other one at or below 419.3 ps: the
pin took the nearest leaf of the whole clock, in channel 2, 25 um away across
the register file, and its buffer stood at that leaf. Its latest clk_core
sinks were the wclk pins of u_ram_8 and u_ram_10 (365.7 and 364.9 ps) and
channel 1 and 2 registers at up to 360 ps: the balance left the channel 1
and 2 regions 4 to 6 ps above their target in the flow's own measure, 13 to
20 ps above the other regions on the extracted parasitics.

In B15 clk_quarter came out 20 to 40 ps later than in B14, and its spine to
tap nets 20 ps slower than on the tree stage's estimate (east tap input
257.1 ps estimated, 277.3 ps routed), while clk_core and clk_half came out
earlier; the clk_core root, delayed to the mean of the two divided clocks,
then sat 80 ps before clk_quarter, and 41,963 pairs were over 80 ps. B15 was
stopped during its repair after routing, and the flow went back to rt7's
structure. u_ram_12's rclk (545.3 ps) had the same leaf as in B14.

Register file pins
==================

The register file clock pins now take the nearest leaf buffer of their own
region (trial rt10), and their buffer stands at the pin rather than beside
the leaf (trial rt11), so that a long wire carries one buffer input and not
the 25 fF pin. Both trials are rt9's tree stage with the change, read on
placement parasitics. In rt10 u_ram_12's rclk took channel 3's leaf, 36.0 um
away, and came out at 396.6 ps, 20 ps after the other rclk pins (369.0 to
380.1 ps). With the buffer at the pin (rt11) it came out at 372.0 ps; the
rclk pins lay between 365.3 and 377.3 ps and the wclk pins between 308.3 and
323.7 ps, inside their clocks' register ranges. Run B16 builds rt7's
structure with this change.
