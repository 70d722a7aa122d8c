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

=====  ===============================================  =============  =============  =============
Trial  Tree                                             clk_core (ps)  clk_half (ps)  clk_quarter
                                                                                      (ps)
=====  ===============================================  =============  =============  =============
rt7    root spine, a drop buffer ahead of each band,    295.5 to 335.5 300.0 to 315.6 339.2 to 384.8
       west and east tap
rt8    rt7 with the region above the band split in two  311.8 to 333.2 280.9 to 300.2 373.3 to 392.2
       (registers only)
rt9    rt8 with those taps on the spine, no drop        297.8 to 325.6 280.9 to 300.2 360.0 to 388.0
       buffers
=====  ===============================================  =============  =============  =============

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
