# Vercelli-GFPM

Vercelli-GFPM is a GFP-T and GFP-F client mapper (ITU-T G.7041) for a
packet-optical transport chip. It takes 8b client characters on the west edge
and packets on the north edge, builds GFP frames per channel, holds each
channel's frame stream in a rate-adaptation buffer of four two-clock register
files, and returns 256-bit words to the ODU mapper on the east edge. It is one
flat ASAP7 block, `gfpm`, clocked at 1.0625 GHz with on-block divide-by-2 and
divide-by-4 clocks, 12 channels, 16 register-file macros and about 77,000
standard cells. The specification is [doc/gfpm.rst](doc/gfpm.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the integration
notes are in [doc/integration.rst](doc/integration.rst), and the review of the
plan is [doc/design_review.rst](doc/design_review.rst).

![Routed database of run B16, cells coloured by unit, register files dark grey](runs/routed_b16.png)

## Status

The design is **not signed off**. The latest run is B16: `make signoff` on 7
threads in a clean clone, whose every stage input equals commit 73b1676, with
synthesis, floorplan and placement taken over from run B13's build (release
1.0's placement) by their content stamps (record
[runs/b16_root_spine.rst](runs/b16_root_spine.rst)). Its sign-off gave `SIGNOFF OPEN gfpm (not signed off):
28 passed; open: slack`, the one open item being setup at SS, which stands on
the pending list. A second run of the command on the same build with
`--record` (27 passed; open: slack) wrote `runs/signoff.csv`. The
excerpt is [runs/b16_signoff.txt](runs/b16_signoff.txt). `signoff run
--release` was not run on this build. The figures below come from that build;
the flow's stage inputs at the head of the branch are still those of commit
73b1676 (later commits change records, documents and the pending list only). The project's clock report fails
(insertion of clk_core and clk_quarter at SS in func mode and of clk_core
in shift mode, and 23 cross-ratio pairs at SS); its SLVT, scan-shift and four-state
reset checks pass on the final netlist.

Release 1.0 remains run B11 ([runs/b11_release_run.rst](runs/b11_release_run.rst)),
`SIGNOFF OPEN gfpm (not signed off): 25 passed; open: slack, clocks, electrical`.

Against run B13, B16 closes signal slew, port-register skew, clock-pin slew
and the scan_clk port buffer, keeps hold closed at every corner, and brings
the clock trees at SS to clk_core 332.0 to 366.0 ps, clk_half 319.9 to
337.1 ps and clk_quarter 375.3 to 421.7 ps (B13: 312.1 to 423.6, 320.0 to
337.5 and 347.0 to 555.4 ps), with 23 cross-ratio pairs over 80 ps (B13:
5,346). The root nets, which the tree builder had
run across the register files, now run above the macro band (record
[runs/c4_root_distribution.rst](runs/c4_root_distribution.rst)). Setup at SS
is open at -15.0 ps (-10.2 ps in B13), and clock insertion stays over its
limits: clk_core by 16.0 ps, clk_quarter by 1.7 ps. Both stand in
`signoff/pending` with their figures, causes and attempts. IR drop, DRC, LVS,
the RTL comparison, equivalence, gate simulation, crossings, the bench,
coverage and mutants pass.

### RTL freeze

The RTL is frozen at commit 745f2ab (`rtl/` has not changed since). The freeze
fixes the outline derived in section 9.1 of the specification from 56%
utilization and 1.6:1: die 206.187 x 130.367 um (26,880 um2), core 202.122 x
126.090 um. Later RTL changes need a reason from a report, a review or a
failing test.

### Targets against measured results

Figures are from run B16 (SS is 0.63 V and 100 C, with extracted parasitics
and 5% OCV), except where another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, func | >= 0 ps | SS -15.0 ps, 38 endpoints (open); TT +217.7 ps; FF +289.9 ps | B16 |
| Setup WNS, shift | >= 0 ps | SS +6,296 ps, TT +6,492 ps, FF +6,571 ps | B16 |
| Hold WNS, func | >= 0 ps | SS +28.8 ps, TT +14.7 ps, FF +6.6 ps | B16 |
| Hold WNS, shift, and shift-mode output hold | >= 0 ps | SS +28.8, TT +14.7, FF +6.1 ps; outputs +72.3, +42.9 and +18.6 ps | B16 |
| Insertion from the clk_core pin to clk_core flops, SS | at most 350 ps | 366.0 ps (open); in shift mode, from scan_clk, 401.8 ps (open) | B16 |
| Insertion to divided-clock flops, SS | at most 420 ps | clk_half 337.1 ps, clk_quarter 421.7 ps (open) | B16 |
| Skew within each clock, SS | at most 80 ps | clk_core 34.0 ps, clk_half 17.2 ps, clk_quarter 46.3 ps | B16 |
| Skew of cross-ratio register pairs | at most 80 ps | 23 of 47,052 pairs over at SS (worst 82.0 ps), none at FF (open) | B16 |
| Clock-pin slew at TT (sign-off) | at most 60 ps | 27.9 ps | B16 |
| Port register skew (sign-off) | at most 47 ps | 8.8 ps at SS, 13.3 ps at FF (clk_core) | B16 |
| Signal slew (sign-off) | Liberty, 320 ps | no pin over at any corner, worst 0.315 ns at SS | B16 |
| Input ports buffered (sign-off) | every port | every port | B16 |
| SLVT share of cells | at most 28% | 7.90% | B16 |
| Static IR drop per rail, SS | at most 3% | VDD 2.83% (17.9 mV), VSS 2.35% (14.8 mV) | B16 |
| Die area (goal) | at most 26,880 um2 | 26,880 um2 | B16 |
| DRC, LVS and routing (sign-off) | pass, no router violations | pass, 0 | B16 |
| Cells (sign-off ceiling 96,000) | at most 96,000 | 73,486 after synthesis, 77,181 placed | B16 (placement of B11) |
| Power at the workload, SS | none | 89.1 mW | B16 |
| Client payload carried at 79% load | at least 53.0 Gb/s | 53.605 Gb/s | B16 |
| Bench, coverage, mutants (sign-off) | pass | lines 100%, branches 99.2%, mutants caught 28 of 30 and 20 of 20 | B16 |
| Bench on the synthesized and final netlists (sign-off gatesim) | pass | 24 of 24 | B16 |
| Scan shift through every chain, final netlist | pass | 16 chains, 13,419 flops | B16 |
| No control output unknown after reset (Icarus) | pass | RTL, synthesized and final netlists pass | B16 |

What is closed:

- Specification, interface with its conflict cases to the cycle, integration
  notes, design review table and reference model with its own unit tests.
- RTL of every unit of the plan, frozen.
- Self-checking testbench of twelve runs that passes sign-off's bench,
  coverage, mutant and gate simulation checks. The two surviving mutants change
  no output (review rows I16 and I17).
- Constraints for both modes, synthesis, floorplan, macro and pin placement,
  power grid in the floorplan stage (IR drop 2.83% with the register files at
  their kit view's power), scan swap and stitching with each chain ending on a
  flop that its domain reset holds, placement, clock trees by region without
  clock gates with root nets built above the macro band, repair on
  global-route parasitics, routing, repair after routing in two passes (SS,
  with a buffer at far loads over the slew limit, then hold at FF with the
  slow corner loaded) that routes again from a written database when the
  router finds a pin without access, GDS, and hand-off views with stand-alone
  SDC and the cross-ratio skew report, all built by `make`.
- Hold at every corner in both modes, shift-mode output hold included.
- Signal slew and capacitance, clock-pin slew, port-register skew and input
  port buffers at every corner (sign-off's electrical and clocks checks).
- Skew within each clock (34.0, 17.2 and 46.3 ps at SS).
- Sign-off's routing, DRC, LVS, rtl, equiv, gatesim, structure, crossings,
  power, grid, ir, macros, placement, sdc and constraint checks on the routed
  database.

What is open (setup and the clock targets also in `signoff/pending`):

- Setup at SS, -15.0 ps on 38 endpoints, u_framer.prep_take_last to
  u_framer.committed[1212]: a path of about 900 ps at SS through two nets of
  27 and 44 loads whose far loads see 100 to 110 ps of wire after routing. The
  repair after routing reached +26.9 ps on its estimate with a 25 ps margin
  and -15.0 ps after its route (+10.8 and -9.2 ps with 10 ps in run B14); a
  third pass stopped with RSZ-0074 in run B13, so the stage ends after two.
  Attempts: repair on global-route parasitics (B11) and the repair after
  routing of B13, B14 and B16.
- Clock insertion at SS: clk_core 366.0 ps against 350 ps (the register file
  wclk pins of the band's upper row and channel registers are the latest),
  clk_quarter 421.7 ps against 420 ps; and 23 of 47,052 cross-ratio pairs at
  SS between 80 and 82.0 ps (none at FF). In shift mode the clk_core tree
  carries scan_clk at 367.8 to 401.8 ps at SS through the same root delay
  buffers, while the divided trees skip their dividers. clk_quarter starts about 107 ps
  after clk_core at its root (divider flop, buffer and root mux), and with the
  clocks 34 and 46 ps wide their ranges do not fit the 350 and 420 ps limits
  and the 80 ps pair limit at once: moving clk_core earlier, which its root's
  delay buffers allow, would take the worst pair further over. Four attempts:
  the stock tree with trials T0 to T9 (records B1 and C1), branch buffers
  moved to their leaves (C2, run B11), trees by region (C3, run B13) and root
  nets above the band (C4, runs B14 and B16). A faster divider path, a change
  to the clock generator's RTL (review row I19), has not been tried.
- Placing the write control in a region above the band overflowed global
  routing on M6 (record G1); it needs the read side held north of the band as
  well.
- The Liberty views carry arcs only for the clk_core interfaces, since OpenSTA
  writes arcs only for clocks whose source is a block port; the clk_half and
  clk_quarter interfaces need the netlist, SPEF and SDC for timing.
- The bench does not test counter saturation or scan mode, and the 16-channel
  build is exercised only by synthesis.

## Building

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with the
slang front end, Verilator 5, Icarus Verilog and Python 3. `build/` holds every
result and may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, `signoff run signoff/gfpm.toml --only lock,design,bench,coverage,mutants`, the flow to detailed placement, the floorplan and placed-database checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages, each redone only when the content of its inputs changes |
| `make check`, `make timing` | floorplan and scan targets, and placed timing per mode |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global routing with slew and setup repair, detailed routing, repair after routing (passes judged at SS, TT and FF), GDS |
| `make views` | hand-off views in `build/flow/views/base`: GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, stand-alone SDC of both modes checked against the sources, the cross-ratio skew report at SS and FF with its summary, and a manifest |
| `make signoff` | every stage from synthesis to GDS and views, then the full `signoff run` (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) and the project's own checks (clock insertion, skew and cross-ratio pairs per mode and corner, SLVT share, scan shift through every chain, four-state reset) |
| `make model-test` | the reference model's unit tests |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, the register file's behavioural model, and models of the few kit cells that the RTL instantiates (for simulators other than sign-off's) |
| `model/` | Python reference model, its tests and the generator of `tests/cases/` |
| `tests/` | reference vectors (`cases/`) and the four-state reset test (`xreset/`) |
| `constraints/` | SDC for the flow and for the func and shift modes |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and the layout picture |
