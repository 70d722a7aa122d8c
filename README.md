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

![Routed database of run B17, cells coloured by unit, register files dark grey](runs/routed_b17.png)

## Status

The design is **not signed off**. The latest run is B17: `make signoff` on 7
threads in a clean clone, whose every stage input equals commit 8120e4a, with
synthesis, floorplan and placement taken over from run B16's build (release
1.0's placement) by their content stamps (record
[runs/w1_resistance_aware_routing.rst](runs/w1_resistance_aware_routing.rst)).
Its sign-off gave `SIGNOFF FAIL gfpm (not signed off): 28 passed; failed:
record`: every check of the design passed, and the one failure is the record
check, whose figures had moved from run B16's `runs/signoff.csv` (setup slack
+9.6 ps against -15.0 ps, wire length 628,822 um against 653,004 um).
A second run of the command on the same build with `--record` gave `SIGNOFF
PASS gfpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record` and wrote `runs/signoff.csv`, and a third run on the same
build, with the record check judging the committed figures, gave `SIGNOFF
PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`. The block is still not signed off: `make signoff` itself ended on
the record failure, and the project's clock report fails (below).
The excerpt is [runs/b17_signoff.txt](runs/b17_signoff.txt). `signoff run
--release` was not run on this build. The figures below come from that build;
the flow's stage inputs at the head of the branch are still those of commit
8120e4a (later commits change records, documents and the pending list only).
The project's clock report fails on one limit in each mode at SS: clk_core
insertion, 351.5 ps in func mode and 390.8 ps in shift mode, against 350 ps.
Its SLVT, scan-shift and four-state reset checks pass on the final netlist.

Release 1.0 remains run B11 ([runs/b11_release_run.rst](runs/b11_release_run.rst)),
`SIGNOFF OPEN gfpm (not signed off): 25 passed; open: slack, clocks, electrical`.

Against run B16, B17 closes setup at SS (+9.6 ps against -15.0 ps): the
global router now takes long nets to the upper layers by their resistance,
the repair after routing has a third pass (an SS pass that sizes cells only)
and a last step repairs hold at FF read alone, as sign-off reads it. With the
trees of B16 unchanged, the routed trees at SS came out at clk_core 316.8 to 351.5 ps, clk_half
320.1 to 336.0 ps and clk_quarter 357.2 to 399.8 ps (B16: 332.0 to 366.0,
319.9 to 337.1 and 375.3 to 421.7 ps), with no cross-ratio pair over 80 ps
(B16: 23). clk_quarter's insertion and the cross-ratio pairs are closed;
clk_core's insertion stays over its limit by 1.5 ps, and stands in
`signoff/pending` with its figures, cause and attempts. Hold, slew, IR drop,
DRC, LVS, the RTL comparison, equivalence, gate simulation, crossings, the
bench, coverage and mutants pass.

### RTL freeze

The RTL is frozen at commit 745f2ab (`rtl/` has not changed since). The freeze
fixes the outline derived in section 9.1 of the specification from 56%
utilization and 1.6:1: die 206.187 x 130.367 um (26,880 um2), core 202.122 x
126.090 um. Later RTL changes need a reason from a report, a review or a
failing test.

### Targets against measured results

Figures are from run B17 (SS is 0.63 V and 100 C, with extracted parasitics
and 5% OCV), except where another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, func | >= 0 ps | SS +9.6 ps, TT +221.4 ps, FF +299.0 ps | B17 |
| Setup WNS, shift | >= 0 ps | SS +6,273 ps, TT +6,508 ps, FF +6,579 ps | B17 |
| Hold WNS, func | >= 0 ps | SS +25.5 ps, TT +17.4 ps, FF +10.0 ps | B17 |
| Hold WNS, shift, and shift-mode output hold | >= 0 ps | SS +31.1, TT +11.2, FF +5.1 ps; outputs +40.8, +48.8 and +30.6 ps | B17 |
| Insertion from the clk_core pin to clk_core flops, SS | at most 350 ps | 351.5 ps (open); in shift mode, from scan_clk, 390.8 ps (open) | B17 |
| Insertion to divided-clock flops, SS | at most 420 ps | clk_half 336.0 ps, clk_quarter 399.8 ps | B17 |
| Skew within each clock, SS | at most 80 ps | clk_core 34.7 ps, clk_half 16.0 ps, clk_quarter 42.6 ps | B17 |
| Skew of cross-ratio register pairs | at most 80 ps | none of 47,052 pairs over at SS (worst 78.3 ps) or FF | B17 |
| Clock-pin slew at TT (sign-off) | at most 60 ps | 27.1 ps | B17 |
| Port register skew (sign-off) | at most 47 ps | 13.9 ps at SS, 12.6 ps at FF (clk_core) | B17 |
| Signal slew (sign-off) | Liberty, 320 ps | no pin over at any corner, worst 0.317 ns at SS | B17 |
| Input ports buffered (sign-off) | every port | every port | B17 |
| SLVT share of cells | at most 28% | 7.87% | B17 |
| Static IR drop per rail, SS | at most 3% | VDD 2.83% (17.8 mV), VSS 2.34% (14.8 mV) | B17 |
| Die area (goal) | at most 26,880 um2 | 26,880 um2 | B17 |
| DRC, LVS and routing (sign-off) | pass, no router violations | pass, 0 | B17 |
| Cells (sign-off ceiling 96,000) | at most 96,000 | 73,486 after synthesis, 77,305 in the layout | B17 (placement of B11) |
| Power at the workload, SS | none | 88.9 mW | B17 |
| Client payload carried at 79% load | at least 53.0 Gb/s | 53.605 Gb/s | B17 |
| Bench, coverage, mutants (sign-off) | pass | lines 100%, branches 99.2%, mutants caught 28 of 30 and 20 of 20 | B17 |
| Bench on the synthesized and final netlists (sign-off gatesim) | pass | 24 of 24 | B17 |
| Scan shift through every chain, final netlist | pass | 16 chains, 13,419 flops | B17 |
| No control output unknown after reset (Icarus) | pass | RTL, synthesized and final netlists pass | B17 |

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
  clock gates with root nets built above the macro band, resistance-aware
  global routing with repair on global-route parasitics, routing, repair
  after routing in up to three passes (SS with a buffer at far loads over the
  slew limit, hold at FF with the slow corner loaded, then a pass to the
  corner that still fails, an SS pass there sizing cells only) that routes
  again from a written database when the router finds a pin without access,
  hold repair at FF read alone, GDS, and hand-off views with stand-alone SDC
  and the cross-ratio skew report, all built by `make`.
- Setup and hold at every corner in both modes, shift-mode output hold
  included (sign-off's slack check, 36 of 36 items).
- Signal slew and capacitance, clock-pin slew, port-register skew and input
  port buffers at every corner (sign-off's electrical and clocks checks).
- Skew within each clock (34.7, 16.0 and 42.6 ps at SS), insertion of the
  divided clocks (336.0 and 399.8 ps at SS), and every cross-ratio register
  pair within 80 ps at SS and FF (worst 78.3 ps).
- Sign-off's routing, DRC, LVS, rtl, equiv, gatesim, structure, crossings,
  power, grid, ir, macros, placement, sdc and constraint checks on the routed
  database.

What is open (clk_core insertion also in `signoff/pending`):

- Clock insertion of clk_core at SS: 351.5 ps against 350 ps in func mode
  (the wclk pins of u_ram_1 and u_ram_3 in the band's upper row at 351.3 and
  351.5 ps, the next sink at 347.8 ps), and in shift mode, where the clk_core
  tree carries scan_clk through the same root delay buffers, 356.1 to
  390.8 ps. The worst cross-ratio pair (clk_core to clk_quarter) stands at
  78.3 ps, so moving the whole clk_core tree earlier at its root would take
  it over 80 ps once the move passes 1.7 ps: only the latest sinks may move.
  clk_quarter starts about 107 ps after clk_core at its root (divider flop,
  buffer and root mux). Attempts: the stock tree with trials T0 to T9
  (records B1 and C1), branch buffers moved to their leaves (C2, run B11),
  trees by region (C3, run B13), root nets above the band (C4, runs B14 and
  B16) and the routing of run B17. Another size of the two pins' buffers does
  not help (trial W7: BUFx12f is the fastest of seven sizes, the arrival
  follows the channel 0 tap tree above the pins). Not yet tried: driving the
  two pins from higher in that tree or through fewer of the region's balance
  buffers, and a faster divider path, a change to the clock generator's RTL
  (review row I19).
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
| `make cts`, `make grt`, `make route`, `make eco`, `make alone`, `make final` | clock tree, resistance-aware global routing with slew and setup repair, detailed routing, repair after routing (passes judged at SS, TT and FF), hold repair at FF read alone, GDS |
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
