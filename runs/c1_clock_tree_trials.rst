=================================
C1 Clock tree trials T0 to T9
=================================

The first routed database (B7) missed every clock target by far: clk_core
reached 641 ps against 350, clk_quarter 654 ps against 420, and the clk_core
tree spread over 552 ps. These trials looked for the cause at the tree stage,
before any routing. Each one ran the flow's tree step (ORFS ``do-cts``) from one
placement on 4 threads, with the tree scripts of the commit before 9e56938 and
only the setting under test changed, and stopped after the tree was joined and
balanced, before timing repair. Arrivals were then read at SS with clock wires
estimated on M3, since the leaf nets route on M2 and M3, and the two divider
flops left out. These are build figures for comparison, not sign-off figures.

Two causes showed in the clock paths. The tree builder moves each root driver
to the middle of its sinks, so the quarter mux's output NAND stood 100 um from
its input NAND and took 94 ps instead of 12. And synthesis gave one clock gate
to each enable, up to 800 registers behind one gate, and the builder hung each
gate's own three-level tree below a leaf of the main tree, so gated registers
came out 150 to 200 ps after free ones (clk_core ``pub_partial`` at 515 ps
against ``prep_premix`` at 306 ps in T3).

Trials T0 to T5 and T7 ran on the gated netlist, T6, T8 and T9 on a netlist
synthesized without clock gates (11% more logic area, 12,745 to 14,191 um2).

====  ===============================================  ===========  ===========  ===========
Run   Change against T0                                clk_core     clk_half     clk_quarter
                                                       (ps)         (ps)         (ps)
====  ===============================================  ===========  ===========  ===========
T0    flow as committed (clusters 30 um)               377 to 588   408 to 473   487 to 596
T1    clusters 20 um and 20 sinks, balanced levels     380 to 619   409 to 473   489 to 627
T2    T1 with clock wires estimated on M3 in the tree  380 to 619   409 to 473   489 to 627
T3    clock generator cells locked                     306 to 515   346 to 412   350 to 482
T4    T3, builder's delay chains kept                  353 to 473   376 to 402   405 to 514
T5    T3, gates split to 24 registers each             320 to 430   345 to 378   367 to 476
T7    T3, gates split to 12 registers each             288 to 422   335 to 367   361 to 465
T6    T3, no clock gates                               308 to 381   310 to 334   326 to 487
T8    T6, clusters 20 um and 20 sinks                  296 to 375   310 to 340   350 to 460
T9    T6, clusters 15 um and 16 sinks                  304 to 373   311 to 340   342 to 474
====  ===============================================  ===========  ===========  ===========

Each range runs from the earliest to the latest sink, register file clock pins
included. The clk_core figures include the delay buffers that the balancing step
puts at the core root (three to five, 40 to 65 ps) to bring the core mean
arrival to the mean of the divided clocks.

T8 was taken into the flow (commit 9e56938): no clock gates, locked clock
generator cells, leaf clusters of 20 um and 20 sinks. Its spreads within a
clock are 79, 30 and 110 ps. The remaining clk_quarter spread comes from the
west register files and the ``rd_row`` registers at the far end of a tree whose
root is at the north centre and whose flops lie mostly in the east, and the
insertion still exceeds both limits at this estimate (375 against 350 ps,
460 against 420 ps).

Not tried: a hand-built trunk for the quarter tree, and moving the clock
generator nearer the centre of its sinks, which the floorplan places at the
north edge.
