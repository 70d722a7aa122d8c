=====================================
Vercelli-GFPM integration notes
=====================================

1 Block
=======

gfpm is a flat ASAP7 hard block that maps twelve client channels into GFP
frames. Client characters enter on the west edge, packets and register accesses
on the north edge, and the ODU mapper reads the frame streams on the east edge.
The chip places four instances ahead of its OTN multiplexer. The behaviour is
given in the specification (*Vercelli-GFPM GFP client mapper*) and the ports and
registers in the interface specification (*Vercelli-GFPM ports and registers*).
Figures below are read from the final database of run B27, release 2.1 (release
2.0 with ECO 1, whose pins and outline are release 2.0's), unless another source
is named. Coordinates are in um from the south-west corner of the
die.

1.1 Outline
-----------

The outline was fixed at RTL freeze (specification, section 9.1, Outline) and is
listed below.

=====================  ==========================================
Item                   Value
=====================  ==========================================
die                    206.187 x 130.367 um (26,880 um2)
core                   202.122 x 126.090 um, from (2.052, 2.160)
                       to (204.174, 128.250)
register file band     x 47.052 to 167.932, y 2.160 to 69.360,
                       with a 2 um halo above it
signal routing         M2 to M7
supply straps          M8 and M9 over the whole core
=====================  ==========================================

1.2 Signal pins
---------------

Every signal pin is a rectangle 0.2 um deep at the die edge, as wide as its
layer's minimum width (0.024 um on M4 and M5, 0.032 um on M6 and M7). Within a
group the pins follow bus bit order and alternate between the two layers, so the
pitch on one layer is twice the pitch in the table below. The pins of each
interface are placed as follows.

============================  =====  =====  ======  ====================  ==========
Pins                          Count  Edge   Layers  Stretch (um)          Pitch (um)
============================  =====  =====  ======  ====================  ==========
cli                           85     west   M4, M6  y 52.572 to 123.420   0.84
scan_in, scan_out             32     west   M4, M6  y 7.116 to 45.008     1.22
pkt                           140    north  M5, M7  x 8.556 to 90.448     0.59
clocks, resets, scan control  8      north  M5, M7  x 95.868 to 110.288   2.06
axi                           106    north  M5, M7  x 115.788 to 185.232  0.66
odu                           266    east   M4, M6  y 72.444 to 128.272   0.21
============================  =====  =====  ======  ====================  ==========

The south edge carries no pins, and neither does the east edge below the odu
stretch, which lies level with the register file band. On the west edge
scan_in[15:0] comes first from the south, then scan_out[15:0]. The clock, reset
and scan control pins lie at the centre of the north edge as listed below.

=============  =====  ========
Pin            Layer  x (um)
=============  =====  ========
clk_core       M5     95.868
scan_clk       M7     97.936
clk_align      M5     99.996
rst_core_n     M7     102.032
rst_half_n     M5     104.124
rst_quarter_n  M7     106.192
scan_mode      M5     108.252
scan_en        M7     110.288
=============  =====  ========

The pin layers run across their edge in the preferred direction of each layer
(M4 and M6 horizontal, M5 and M7 vertical). Every signal pin is on M4 to M7, and
M7 is the top signal layer of the block.

1.3 Supply pins
---------------

The block has one supply domain with the rails VDD and VSS. Its supply pins are
the M9 straps of the grid, which are listed below. The M9 straps of the two rails
alternate 25/7 um (3.571 um) apart.

====  =====  =====  ==========  =========================  =================
Rail  Layer  Count  Width (um)  Centres x (um)             Extent y (um)
====  =====  =====  ==========  =========================  =================
VDD   M9     28     2.0         8.450 + 50k/7, k 0 to 27   2.151 to 128.259
VSS   M9     28     2.0         4.879 + 50k/7, k 0 to 27   2.151 to 128.259
====  =====  =====  ==========  =========================  =================

The register files have their supply pins on M4 and are joined to the M8 mesh by
M5, M6 and M7 straps of their own. The full grid is given in the specification,
section 11 (Power).

2 Clocks
========

The block takes one functional clock, clk_core at 1.0625 GHz (941.18 ps). The
clk_half (1,882.35 ps) and clk_quarter (3,764.71 ps) clocks are made on the block
by gfpm_clkgen and are not ports. scan_clk (100 MHz) is used in shift mode only
and must be held low in func mode, and clk_core must be stopped while the chains
shift.

2.1 Divider phase
-----------------

gfpm_clkgen holds a two-bit phase counter without reset. The core cycle that
begins with a clk_quarter edge is phase 0. clk_quarter is high during phases 0
and 1, and clk_half during phases 0 and 2, so both divided clocks have a 50% duty
cycle and rise on a clk_core edge.

The counter is set by the clk_align strobe, a one-core-cycle pulse from the chip
clock controller. clk_align is captured by an ordinary clk_core register and has
the client port's budget. Let S be the core edge at which clk_align is sampled
high. From S + 1 on, the divided clocks run as if S had begun phase 0, so every
fourth core edge after S is a clk_quarter edge and every second one a clk_half
edge (specification, section 2.2, Divider and alignment).

A strobe during phase 3 agrees with the running phase and changes nothing, so the
strobe can be repeated in traffic. A strobe during phase 0, 1 or 2 moves the
phase, and the divided clocks then have irregular cycles up to S + 1 (clk_quarter
cycles of 3 or 5 core cycles, and after a strobe in phase 1 a clk_quarter high
time of one core cycle). Such a strobe is allowed only while rst_half_n and
rst_quarter_n are both asserted, and both must then stay asserted for their
minimum length after the strobe (section 3). ODU requests taken before the port
stop are not guaranteed an answer in that case. The counter is unknown after
power-up, so clk_align must be strobed at least once during the power-up reset.

2.2 Phase at the boundary
-------------------------

The packet and register ports are timed on clk_half and the ODU port on
clk_quarter. These clocks do not leave the block, so the blocks that exchange
data with these ports must divide the same clk_core from the same clk_align
strobe, sampled on the same core edge S. The packet and register ports then
transfer on core edges S + 2m and the ODU port on core edges S + 4m. Each port
budget is counted from the mean arrival of the port's clock at the block's
registers.

The insertion delays from the clk_core pin measured on ECO 1's database in run
B27, release 2.1 (func mode, sign-off's parasitics), are given below.
Release 2.0 (run B26) differs only in clk_half's latest sink, 328.6 ps at SS
and 213.0 ps at FF. The specification sets 350 ps for
clk_core and 420 ps for the divided clocks at SS (specification, section 10).
In shift mode the trees carry scan_clk, which in run B27 reaches all their sinks
from 327.8 to 376.8 ps at SS and from 214.4 to 255.3 ps at FF after the scan_clk
pin. That insertion is not held to these limits.

===========  ===================  ===================
Clock        SS, min to max (ps)  FF, min to max (ps)
===========  ===================  ===================
clk_core     299.0 to 338.6       196.2 to 230.2
clk_half     297.2 to 329.4       183.7 to 213.8
clk_quarter  355.4 to 394.0       231.9 to 260.4
===========  ===================  ===================

3 Resets
========

Each clock domain has its own active-low reset input, rst_core_n, rst_half_n and
rst_quarter_n. Each goes to a two-flop synchronizer in its domain and may be
asserted and released at any time. All logic is reset synchronously, so the
clocks must run while a reset is asserted. The minimum lengths below are counted
in cycles of the reset's own clock (specification, section 8.3, Minimum lengths).

=============  ===========  ========================  ==================
Reset          Clock        Minimum low length        At 1.0625 GHz
=============  ===========  ========================  ==================
rst_core_n     clk_core     32 cycles                 30.1 ns
rst_half_n     clk_half     16 cycles                 30.1 ns
rst_quarter_n  clk_quarter  16 cycles                 60.2 ns
=============  ===========  ========================  ==================

A pulse shorter than 5 cycles stops the domain's ports without resetting its
logic. The port stop is asserted after the second edge of the domain's clock
following the fall and the logic reset acts from the seventh, and the first
synchronizer stage can take one edge more in hardware (specification, section
8.1, Synchronizers). An AXI response owed when rst_half_n falls must be taken by
the sixth clk_half edge after the fall.

At power-up all three resets are asserted together. The required order is the
following:

1. Assert rst_core_n, rst_half_n and rst_quarter_n, and start clk_core.
2. Strobe clk_align at least once while all three are asserted.
3. Keep rst_half_n and rst_quarter_n asserted for at least their minimum length
   after the last strobe, and rst_core_n for at least its own, counted in running
   clock cycles.

The specification gives no order of release. Each reset can be applied alone
while the other domains run, with the effects given in the specification,
section 8.2 (What each reset does). In shift mode the synchronizers are clocked by
scan_clk.

4 Port budgets
==============

The budgets below are maximum external delays in ps, counted from the mean clock
arrival at the block's registers. For an input it is the latest arrival after the
edge, and for an output the time that the receiver needs before the next edge, so
the block delivers within the period less the budget. Minimum delays are 0 ps.
Inputs are timed with a BUFx2_ASAP7_75t_R driver and outputs with a 4 fF load. In
shift mode every port with a budget is timed against scan_clk (10 ns).

==========  ========================  ===========  =======  ========  ========  =========
Interface   Ports                     Func clock   Func in  Func out  Shift in  Shift out
==========  ========================  ===========  =======  ========  ========  =========
client      cli_*                     clk_core     420                3000
alignment   clk_align                 clk_core     420                3000
packet      pkt_* inputs              clk_half     1030               3000
packet      pkt_ready                 clk_half              940                 3000
register    axi_* inputs              clk_half     940                3000
register    axi_* outputs             clk_half              940                 3000
ODU         odu_req_*                 clk_quarter  1500               3000
ODU         odu_rsp_*                 clk_quarter           1500                3000
scan        scan_in[9:0],             clk_core     420      420       3000      3000
            scan_out[9:0]
scan        scan_in[12:10],           clk_half     940      940       3000      3000
            scan_out[12:10]
scan        scan_in[15:13],           clk_quarter  1500     1500      3000      3000
            scan_out[15:13]
==========  ========================  ===========  =======  ========  ========  =========

The reset inputs are asynchronous. Each is timed only to reach its synchronizer
within one period of its own clock in func mode (941, 1,882 and 3,764 ps) and
within 10 ns of scan_clk in shift mode, without a hold check. scan_mode and
scan_en are static.

5 ODU request and response
==========================

A request is sampled at clk_quarter edge k with odu_req_valid high. Its response
is launched at edge k + 5, so odu_rsp_valid is high in the cycle after edge k + 5,
together with odu_rsp_channel equal to the requested channel and 32 bytes in
odu_rsp_data. The ODU mapper samples the response at edge k + 6. The latency is
fixed at six clk_quarter cycles (22.6 ns), and it rests on the common phase of
section 2.2.

A request may come at every clk_quarter edge, for any channel. Every request taken
gets exactly one response, in request order, and odu_rsp_valid is low in every
cycle without a response. Requests are not taken while the clk_quarter port stop
is asserted (edges E3 to R4 of the specification, section 8.1). The mapper must
request each channel at least at the rate at which it is written, otherwise the
channel's buffer fills and frames are dropped (specification, section 7, Load and
throughput). The full port rules are in the interface specification, section 5
(ODU port).

6 Power
=======

The supply is fed on M9 at the points below, which stand for the chip's supply
bumps. The points of each rail lie 50 um apart in both directions, and the VDD
and VSS columns alternate 25 um apart, at the positions that the specification's
formula gives for this die (specification, section 11, Power).

======  ================================  ================
Rail    x (um)                            y (um)
======  ================================  ================
VDD     15.594, 65.594, 115.594, 165.594  40.183, 90.183
VSS     40.594, 90.594, 140.594, 190.594  40.183, 90.183
======  ================================  ================

The M9 straps are 2 um wide, the largest width that the rules allow, and repeat
every 50/7 um (7.143 um) for each rail, the densest pitch at which every feed
column still lies on the centre of a strap of its own rail (within 1 nm of the
grid). That is why the supply pins of section 1.3 have this
pitch.

The static IR drop must stay within 3% on each rail at the SS corner (18.9 mV at
0.63 V), with ideal supplies at these points. The drop is judged with the
register-file kit view's own internal power, about 3.7 mW per instance on the
workload. That is above the 1.5 mW that the specification takes for each macro,
so the figure is conservative.

In run B27, release 2.1, as in run B26, release 2.0, the static drop at SS is
2.57% on VDD (16.2 mV) and 2.25% on VSS (14.2 mV). The block's power at the
workload at SS is 81.40 mW in both runs, of which the sixteen register files take 59.26 mW, an estimate
from their typical-only view (section 9).

The block's figure starts at the feed points, so any drop in the chip grid up to
these points adds to it.

7 Scan
======

Every functional flop is a scan flop, except the 23 flops of gfpm_clkgen and the
three reset synchronizers. The sixteen chains run from scan_in[n] to
scan_out[n], and each chain holds flops of one clock tree only, so the chains
need no lockup latch. The modes are set by two static pins, as listed below. The
block has no capture mode.

=====  =========  =======  ===============================================
Mode   scan_mode  scan_en  Clocks
=====  =========  =======  ===============================================
func   0          0        clk_core and the divided clocks, scan_clk low
shift  1          1        scan_clk (10 ns) on all three trees, dividers
                           bypassed, clk_core stopped
=====  =========  =======  ===============================================

In release 2.0, scan_en also drives the test enable of every clock gate, so in
shift mode every gated register takes scan_clk, as in release 1.2. In the final
netlist of run B26 the test enable of each of the 674 gate copies is driven from
scan_en through buffers only.

The scan flops are SDFH cells, which have only an inverting output (QN), and each
flop's QN drives the next flop's scan input. A chain of L flops therefore returns
at its scan_out the bit that entered L scan_clk cycles earlier, inverted when L is
odd. The scan port buffers do not invert. In shift mode the functional outputs
toggle with the chain contents.

The chains of release 2.1 are listed below, from the chain list of ECO 1's
database, which the scan shift simulation of run B27 traced link by link in the
final netlist before shifting a pattern through every chain. ECO 1 put its two
registers into chains 11 and 12 (specification, section 14.2), which grew from
804 flops to 805 and so invert; release 2.0's chains 10 to 12 have 804 flops
each and do not invert, and its other chains are those below. In the clock report
of run B26 every flop of a chain lies on the clock tree listed for it, and no
flop of gfpm_clkgen or of a reset synchronizer is in a chain; ECO 1's two
registers are on clk_half leaves.

========  ===========  =====  =======
Chains    Clock tree   Flops  Inverts
========  ===========  =====  =======
0         clk_core     884    no
1 to 9    clk_core     885    yes
10        clk_half     804    no
11, 12    clk_half     805    yes
13, 14    clk_quarter  719    yes
15        clk_quarter  720    no
========  ===========  =====  =======

The chains hold 13,421 flops in all (release 2.0: 13,419). In func mode a scan output shows the last
flop of its chain. Each chain ends on a flop whose next state the logic reset of
its own domain fixes (specification, section 12, Scan). In the four-state reset
simulation of run B27 on ECO 1's final netlist, as of run B26 on release 2.0's, with every input idle and known, all
sixteen scan outputs were known from core cycle 7 on and stayed known through
the 256 core cycles checked after the last reset release. That simulation checks
that the outputs are known, not their values, and it was not run with traffic.

8 Four instances
================

The block states no spacing or keep-out of its own beyond the routing access to
its pins. The rules below follow from its pins and supply.

* Pins lie on the west, north and east edges only. The south edge, the east
  edge below y 72.4 um and the west edge below y 7.1 um need no pin access.
* The pin layers follow their preferred directions, and the M9 straps are
  vertical. An instance is therefore placed in R0, MX, MY or R180, because a
  quarter turn would put every pin across its layer's direction.
* The feed rows are symmetric about the horizontal centre line, so an MX instance
  keeps its feed points. In MY and R180 the VDD and VSS columns exchange places
  (a VDD column at x 15.594 becomes x 190.593, where VSS was), so against the
  chip's feed array such an instance sits 25 um off the position that suits an
  R0 instance.
* MY and R180 also put the client pins on the east edge and the ODU pins on the
  west edge.
* The IR figure holds for a feed at all sixteen points of each instance.

The top must supply each instance with the following:

* clk_core at 1.0625 GHz, from the same source as the blocks that exchange data
  with the instance on the packet, register and ODU ports.
* clk_align from the chip clock controller, distributed to the four instances and
  to every such block, within the 420 ps budget of section 4 at each instance, so
  that every receiver samples it on the same core edge S (section 2.2).
* rst_core_n, rst_half_n and rst_quarter_n with the lengths and power-up order of
  section 3. A phase-moving strobe needs rst_half_n and rst_quarter_n asserted in
  every instance that receives it.
* scan_clk, scan_mode, scan_en and scan_in[15:0], with scan_clk held low in func
  mode and clk_core stopped in shift mode. scan_clk reaches the three root
  muxes up to 0.14 ns apart at SS, through the delay chains ahead of the
  divided trees (specification, section 10); in runs B26 and B27 the chains add
  135.4 ps (clk_half) and 60.0 ps (clk_quarter) at SS. scan_mode may
  therefore change only after scan_clk has been low for at least 0.2 ns.
* VDD and VSS at the feed points of section 6.

9 Estimates and open items
==========================

The register file fakeregfile_128x64 has only a typical Liberty view. Timing at
every corner, SS and FF included, reads that view with a 10% derate, twice the 5%
of the other cells, as the functional constraints set it. The figures below therefore
rest on the typical model and are estimates:

* setup and hold of every path into or out of a register file, at both corners,
  including the 50 ps hold that the macro inputs need,
* the register files' power (about 3.7 mW an instance) and with it the block's
  power at SS,
* the static IR drop, which is judged at that power.

Release 2.1 (run B27, one clean build at one commit, decd77c) is signed off:
the sign-off command passed every check that applies on release 2.0's database
(SIGNOFF PASS, 28 passed) and on ECO 1's database (SIGNOFF PASS, 29 passed),
and the project's own checks passed on both; under the release bars on the
same build both passed too (29 and 30 passed). Its figures are in record B27.
Release 2.1 is release 2.0 with ECO 1: the register port answers SLVERR for an
address that is not a register of the build (interface specification, sections
6 and 9.1.1), with two registers and 31 cells added beside the register port,
and two scan chains one flop longer (section 7). Nothing else at the boundary
changes: ports, pins, outline, budgets and clocks are release 2.0's, and the
insertion figures of section 2.2 moved by under 1 ps. Release 2.0 (run B26,
commit 29c9af1) is the previous release.

Release 2.0 has release 1.2's function, ports, outline and targets, and adds
clock gating: 107 clock gates over 7,985 of the 13,442 flops, described in the
specification, section 11.1 (Clock gating), with 674 gate copies in the layout
of run B26. Each gate's test enable is on scan_en, so in shift mode every gated
flop takes scan_clk (section 7). Release 1.2 was the first release with the
delay chains on scan_clk ahead of the divided trees (specification, section
10), and so with the rule on scan_mode in section 8; release 2.0 keeps both.
