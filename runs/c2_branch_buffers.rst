=====================================
C2 Clock tree branch buffers
=====================================

Run B9 missed the clk_core and clk_quarter insertion limits after routing
(450.2 and 465.2 ps at SS against 350 and 420 ps). Its clock paths showed where
the time went. The late sinks sat below one buffer level above the leaves whose
net was long and heavily loaded, for example (B9, SS, sign-off's parasitics)::

    4   51.0  18.6  26.7  273.5 ^ clkbuf_4_11__f_clk_quarter/Y (BUFx24_ASAP7_75t_SL)
   20   11.6  27.8 110.9  384.4 ^ clkbuf_leaf_101_clk_quarter/Y (BUFx12f_ASAP7_75t_SL)

clkbuf_4_11__f_clk_quarter stood at x 125 um, and all its leaf buffers at
x 172 to 195 um. Its net was routed 212 um long with 103 vias for a
half-perimeter of 86 um. The tree builder places these buffers at H-tree branch
points, and with the clk_quarter sinks split between the read side in the east
and the register files in the band, a branch point can lie far from every sink
below it. Of the 120 trunk nets of B9, 40 were routed more than 1.4 times their
half-perimeter (12 of them more than twice), most of them over the macro band.

The trials below ran on the tree stage output of placement trial G1 (4
threads), with arrivals read by ``scripts/clock_report.tcl`` at SS in func mode
on placement parasitics (the platform's clock wire of 51 ohm/um). These are
estimates for comparison, not sign-off figures.

=============================================  ==============  ==============  ==============  =======
Trial                                          clk_core (ps)   clk_half (ps)   clk_quarter     Pairs
                                                                               (ps)            over 80
=============================================  ==============  ==============  ==============  =======
tree as in B9                                  294.9 to 381.0  311.3 to 347.0  338.2 to 521.5  8,315
leaf-parent buffers moved to their loads (20)  294.6 to 376.5  311.3 to 349.1  339.4 to 439.3  8,667
the same for two levels                        296.7 to 387.9  311.3 to 347.0  331.1 to 541.9  2,489
the same for three levels                      296.7 to 393.6  309.0 to 341.3  359.6 to 543.6  17,080
=============================================  ==============  ==============  ==============  =======

Moving each buffer whose loads are all leaf buffers to the middle of its loads,
when it stood more than 15 um away, took the latest clk_quarter sink from 521.5
to 439.3 ps. The long wire then runs once, from a lightly loaded parent, instead
of carrying the whole leaf load at its far end. Moving the levels above as well
lengthened the upper nets and made the tree worse, so only the leaf parents are
moved (commit b72b44c). In run B10's tree stage the step moved 18 buffers, and
the estimate read clk_core 310.6 to 390.9 ps, clk_half 321.0 to 346.9 ps and
clk_quarter 359.6 to 462.7 ps, with 15,464 of 47,052 cross-ratio pairs over
80 ps.

The limits are still missed at this estimate. The clk_core root carries about
150 ps before its first branch (root mux 30 ps, four balancing buffers 54 ps,
root drivers 64 ps), and the clk_quarter tree another 120 ps of divider path,
so both trees have about 200 ps for five levels and their wires. Not tried: a
hand-built trunk on M6 and M7 with the builder only below its taps, and
routing the trunk nets before the signals.
