======================================
P2 Grid estimates with the lock change
======================================

The limits no longer add 1.5 mW to each register file, so the drop is judged
with the kit view's own macro power (about 3.7 mW an instance). Sign-off's ir
check alone on the B9 database (commit 374215a, ``signoff run --only ir``) then
read VDD 3.29% (20.7 mV at clkbuf_4_9__f_clk_quarter, 119.8 x 11.1 um) and
VSS passing, against 4.28% and 3.53% with the old limits.

The voltage map of that run (ir/VDD.voltage.csv, read in 10 um tiles) shows
where the drop builds up. North of the macro band it stays at 5 to 7 mV. Over
the band it rises from 12 mV at the feed row (y 40 um) to 17 to 21 mV at the
south edge of the core, and it is worst under the east groups. About 6 mV of
every figure is the spreading of each feed point's current out of a 2 um
square into the M8 and M9 mesh, and the band adds the rest, because the
sixteen register files draw about 60 mW there and the nearest feed row lies up
to 40 um away.

The trials below rebuilt the supply wiring of the B9 routed database with a
trial grid script and ran the same static analysis as sign-off's ir check
(its own script, the kit's resistances, the specification's feed points). The
unchanged grid rebuilt this way gave B9's figures exactly. These are estimates
on B9's placement and power, not sign-off figures.

====================================================  ======  ======
Grid                                                  VDD     VSS
====================================================  ======  ======
B9 grid (M9 2 um every 10 um per net, M7 every 10.8)  3.29%   2.72%
M9 2 um every 50/7 um per net                         2.94%   2.47%
the same with the core M7 straps every 5.4 um         2.87%   2.44%
====================================================  ======  ======

The M9 pitch of 50/7 um is the densest at which the 25 um between feed
columns is an odd number of half pitches, which keeps the VDD and VSS straps
alternating with every feed column on a strap centre of its own rail, and it
leaves 1.57 um between straps against the deck's 1 um for wide M9. M8 is
already at its densest (2 um straps 1 um apart). The last row went into the
flow for run B10 (commit b72b44c). Doubling the core M7 straps gained only
0.07 points, so the drop is not limited by the vertical straps below M8.
Routability of the denser M7 was judged only by the next routed run.
