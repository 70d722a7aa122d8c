==============================================
G1 Write control held above the macro band
==============================================

In run B9 the worst setup paths (u_wr_ctrl.head to u_wr_ctrl.entry, -175.5 ps
at SS) and the worst slew pins were nets of 90 to 113 um from one buffer.
u_wr_ctrl was placed on three sides of the band. Its registers spread from
x 8 to 174 um (entry), with the lane registers west of the band and the
commit registers east of it, beside the read side that reads them.

Trial G1 (commit b62c042, ORFS place stage from B9's floorplan, 4 threads) put
every u_wr_ctrl register, and every cell whose outputs reach only those
registers, into a region over the band's width 2 um above it, sized at the
placement density of 62% (12,727 cells, 1,865 um2, 115 x 26 um). The region
held for global placement only. The same run added wire-length repair at
40 um to the placement stage.

==========================================  ===================  ===================
Figure (placement estimate, SS)             B9 placement         G1
==========================================  ===================  ===================
u_wr_ctrl.entry, x from 10% to 90%          8 to 174 um          55 to 133 um
u_wr_ctrl.commit_partial, y                 34 to 88 um          78 to 95 um
u_rd_ctrl, y median                         67 um                35 um
WNS / TNS before setup repair               -50.7 ps / -1.8 ns   -75.7 ps / -35.1 ns
worst path before repair                    write control        u_framer.prep_take_last
WNS after repair                            +6.7 ps              0.0 ps
global routing                              no overflow          392 overflow, failed
==========================================  ===================  ===================

The write control came together as intended, but the placer then moved the
framer west and south (y 12 to 112 um) and the read side down beside the east
end of the band. Global routing stopped after 30 extra iterations::

    [ERROR GRT-0116] Global routing finished with congestion.
    M6   449801   136593   30.37%   2 / 0 / 340
    Total                           5 / 3 / 392

The overflow sat over the east groups of the band and east of it (x 100 to
180 um, y 0 to 60 um). Over the register files only M6 carries horizontal
wires (M1 to M4 are blocked, and the macros' own M6 straps take 22%), and the
read data of the west groups now crossed the band on M6 to reach the read side.
Trial G3 sized the region for 50% and gave the same read-side placement
(y median 38 um); it was stopped before global routing to free the cores for
run B10.

Run B10 was therefore started without the region. Placing the write control
by its data flow needs the read side held north of the band as well (the
specification's east region by the odu pins), which was not tried here.
