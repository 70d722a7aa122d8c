=========================================
B10 Global route overflow in the channels
=========================================

Run B10 was ``make signoff`` on 8 threads in a fresh clone of commit b72b44c
with an empty build folder. The bench and document changes of commit 49bef05,
which touch no stage input, were pulled into the clone during placement. The
run stopped in global routing after 57 minutes::

    [ERROR GRT-0116] Global routing finished with congestion.
    M4    584224   192310   32.92%   1 / 0 / 81
    M6    449532   129245   28.75%   2 / 1 / 546
    Total 3301066  1184882  35.89%   6 / 3 / 677

Run B9 had routed globally without overflow after 11 extra iterations. B10
changed the placement stage in one way: wire-length repair at 40 um
(``repair_design -max_wire_length 40``) ahead of setup repair, which inserted
3,151 buffers in 2,100 nets. The congestion report at the 25th iteration put
the overflow in the channels between register files and over the groups
around them (x 80 to 140 um, y 0 to 60 um), on nets named by the repair
(net14269, net16517 and so on). Over the band only M6 carries horizontal
wires, and a long net cut into 40 um pieces there got its buffers in the
channels, each piece turning into and out of a channel. Trial G1, with the same
repair and the write control region, had overflowed in the same layer.

The tree stage of B10 gave, at SS on placement parasitics, clk_core 310.6 to
390.9 ps, clk_half 321.0 to 346.9 ps and clk_quarter 359.6 to 462.7 ps, with
18 branch buffers moved (record C2). Placement timing was -71.1 ps
(TNS -20.1 ns) before setup repair and +0.6 ps after it.

The fix (commit 6c20877) drops the wire length limit. Slew and capacitance keep
their 20% margins at placement and are repaired again on global-route
parasitics, where a test of that step on B9's tree database (4 threads) took
the slew misses from 1,558 to 64 and setup from -278.2 to -84.7 ps with design
repair, then to +0.5 ps with setup repair, and routed globally without
overflow. Run B11 restarted from placement in the same clone.
