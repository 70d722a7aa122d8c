=====================================================
B27 Release 2.1: release 2.0 with ECO 1
=====================================================

Run
===

::

    make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN_NAME="B27, release 2.1"

ran at commit decd77c in a fresh clone with an empty build folder, an empty
HOME and the locked limits beside it (``git status`` clean but for the
locked copies), from 20:18:10 to 23:38:56 UTC (3 h 20 min 46 s), exit 0.
Nothing else was done in that clone before the run. The machine ran the
development run E1's sign-off and CI at the same time for the first 40
minutes.

``make signoff`` built release 2.0's database and signed it off with
``signoff/gfpm.toml`` and the own checks (``make signoff-base``), then ran
ECO 1 on that database and signed it off with ``signoff/gfpm_eco1.toml``
and the own checks (``make signoff-eco1``). The sign-off excerpt is
``b27_signoff.txt``, the cross-ratio summary of ECO 1's views
``b27_skew_summary.rst``; ``runs/signoff.csv`` is this run's, with the rows
of both configurations.

Verdicts
========

=================================  ===============================================================
Configuration                      Verdict
=================================  ===============================================================
gfpm (release 2.0's database)      ``SIGNOFF PASS gfpm: 28 passed; not applicable: frozen,
                                   antenna, rebuilt, levels, faults, record``
gfpm_eco1 (ECO 1's database)       ``SIGNOFF PASS gfpm_eco1: 29 passed; not applicable: antenna,
                                   rebuilt, levels, faults, record``
=================================  ===============================================================

Record is not applicable in both because ``--record`` writes the file
instead of comparing. Every own check passed on both databases: the clock
report in func and shift mode at SS and FF, the SLVT share, scan shift
through every chain, the four-state reset (release 2.0's RTL and netlists,
and the patched RTL, its synthesized netlist and ECO 1's final netlist), and
on the base the counter saturation bench.

``signoff run --release`` on the same build, one output folder for each
configuration, both at once on 6 threads each, 00:48 to 01:06 UTC::

    SIGNOFF PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gfpm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared each run with the rows that ``--record`` had just
written to ``runs/signoff.csv``, the file committed with this record.

The base part repeats run B26: synthesis, floorplan, placement and the
tree are byte for byte B26's, and the judge lines after the repair passes,
the hold stage and the gate via stage (three vias moved, none left) give
B26's figures. The routed databases differ from B26's in 531 bytes of 130 MB
at the same size; sign-off's figures line is B26's (setup +13.902 ps, hold
+3.670 ps, power 81.399 mW, cell area 11,530 um2).

ECO 1
=====

==========================  =================  ==============================================
Stage                       Time (UTC)         Result
==========================  =================  ==============================================
patches and synthesis       23:01:34-23:03:30  patched RTL: 65,379 cells
cone and reference          23:03:30-23:03:35  2 registers, 29 cells, 25 boundary nets; the
                                               reference netlist, 65,362 cells
edit (flow/eco1.tcl)        23:03:35-23:13:35  33 cells added, 2 removed, 62 nets routed
                                               again, 0 router violations, 599 s
hold at SS, read alone      -23:15:00          no hold miss (+28.1 ps), passed on unchanged
hold at FF, read alone      -23:16:26          no hold miss (+4.6 ps), passed on unchanged
judge at SS, TT and FF      -23:17:28          setup +13.9 / +210.1 / +288.4 ps, hold +28.1 /
                                               +16.4 / +4.6 ps, no slew or capacitance miss
gate via stage              -23:17:38          0 vias, passed on unchanged
final report and GDS        -23:20:50
views                       -23:24:10          199 s; manifest names run B27
sign-off and own checks     23:24:10-23:38:56  SIGNOFF PASS, every own check passed
==========================  =================  ==============================================

The ECO stages took 22 min 36 s from the patches to the views, and 37 min 22
s with its sign-off and own checks.

[frozen], against release 2.0's final database of the same build:
cells_added 33, cells_removed 2 (``_113198__2`` and ``_113200__4``, the tie
cells of axi_bresp[1] and axi_rresp[1], listed under except), cells_resized
0, cells_moved 0, nets_rerouted 64; the goals (at most 80 added, 2 removed,
0 moved, 130 rerouted) pass. Placement, pins, pin order, outline and ports
are kept.

The new cells stand in the north band beside the register port, as the
plan says (specification, section 14.2):

* ``u_regs.write_error`` (SDFHx1_ASAP7_75t_L) at (143.910, 126.900) um,
  beside ``u_regs.axi_bvalid``, on its clk_half leaf
  clknet_4_15__leaf_clk_half_tap_north, in chain 11 ahead of it;
* ``u_regs.read_error`` (SDFHx1_ASAP7_75t_L) at (186.084, 127.980) um,
  beside ``u_regs.axi_rvalid``, on clknet_4_11__leaf_clk_half_tap_north,
  in chain 12 ahead of it;
* port buffers ``eco1_output_axi_bresp_1_`` at (151.416, 127.980) and
  ``eco1_output_axi_rresp_1_`` at (184.572, 127.440) um;
* 29 logic cells between x 129 and 168 um, y 122 and 128 um.

``scripts/eco1_paths.tcl``, run by hand on ECO 1's final database with
sign-off's parasitics: func SS setup +1,390.9 ps, hold +42.2 ps; func FF
setup +1,621.8 ps, hold +16.0 ps; shift SS and FF the same hold (8 register
paths each way). The output paths to axi_bresp[1] and axi_rresp[1], read
with the SDC's port delays, have +579.3 and +556.1 ps of setup and +266.2
and +289.4 ps of hold at func SS; sign-off's port budgets judge them in its
slack check, which passed.

The layout picture of ECO 1's database with the new cells marked is byte for
byte that of run E1 (``routed_e1.png``).

Figures against release 2.0
===========================

Release 2.0's column is run B26. Both columns are sign-off's (SS 0.63 V 100
C, extracted, 5% OCV) and the own checks'.

===================================================  ==========================  ==========================
Target                                               B26, release 2.0            B27, release 2.1 (ECO 1)
===================================================  ==========================  ==========================
Setup WNS func SS / TT / FF (ps)                     +13.9 / +210.1 / +288.4     +13.9 / +210.1 / +288.4
Setup WNS shift SS / TT / FF (ps)                    +6,360 / +6,565 / +6,674    +6,360 / +6,564 / +6,675
Hold WNS func SS / TT / FF (ps)                      +28.1 / +16.4 / +7.6        +28.1 / +16.4 / +7.6
Hold WNS shift SS / TT / FF (ps)                     +28.1 / +16.4 / +3.7        +28.1 / +16.4 / +4.6
clk_core insertion, SS, limit 350 ps                 299.0-338.6                 299.0-338.6
clk_half insertion, SS, limit 420 ps                 297.2-328.6                 297.2-329.4
clk_quarter insertion, SS, limit 420 ps              355.4-394.0                 355.4-394.0
Skew clk_core / clk_half / clk_quarter, SS (ps)      39.6 / 31.4 / 38.7          39.6 / 32.2 / 38.7
scan_clk over all sinks, shift, SS / FF (ps)         48.2 / 40.1                 49.0 / 40.8
Cross-ratio pairs over 80 ps, SS / FF                0 / 0 (worst 74.6 / 44.7)   0 / 0 (worst 74.6 / 44.7)
Clock-pin slew, TT (ps), limit 60                    45.2                        45.2
Port register skew, clk_half func SS (ps)            13.6                        14.2 (u_regs.read_error)
Port register skew, scan_clk shift SS (ps)           24.3                        25.0
SLVT share of logic cells                            8.01%                       8.01%
IR drop VDD, SS                                      2.57%                       2.57%
Cells after synthesis                                65,331                      65,362 (reference netlist)
Cells in the layout                                  72,776                      72,807
Cell area, layout (um2)                              11,530                      11,533
Power at the workload, SS (mW)                       81.40                       81.40
Standard-cell power, SS (mW), at most 22.24          22.14                       22.14
Client payload at 79% load (Gb/s), at least 53.0     53.605                      53.605
Scan chains, flops                                   16, 13,419                  16, 13,421 (11, 12 of 805)
Mutants all / control                                27 of 30 / 19 of 20         28 of 30 / 20 of 20
Coverage, bench, gatesim, DRC, LVS, routing          pass                        pass
===================================================  ==========================  ==========================

Standard-cell power is sign-off's total less the register files (59.26 mW,
an estimate on their typical-only view); the power split of run E1, whose
database is the same, gives 22.140 mW against 22.139 mW. The shift-mode FF
hold moved from +3.7 to +4.6 ps with the edit's routing (record E1); the
cause was not traced.
