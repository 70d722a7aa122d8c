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

![Routed database of run B21, release 1.2, cells coloured by unit, register files dark grey](runs/routed_b21.png)

## Status

**The head is not signed off.** It holds release 2.0 in progress: the same
function, ports, outline and targets as release 1.2, with 7,985 of the
13,442 flops behind 107 clock gates in the RTL (specification, section 11.1,
planned from the power split and load shares of record P3 and reviewed in
rows I23 to I26). Its best run is B24 (`make signoff` of commit 16717ac in a
fresh clone, 2 h 35 min on 12 threads, record
[runs/b24_gated_signoff.rst](runs/b24_gated_signoff.rst), excerpt
[runs/b24_signoff.txt](runs/b24_signoff.txt), picture
[runs/routed_b24.png](runs/routed_b24.png)), which is not a release:
`SIGNOFF FAIL gfpm (not signed off): 27 passed; failed: drc`, on two V1.S.2
markers where the router put a VIA12 beside a V1 cut of a clock gate's own
clock pin. Every other sign-off item and every one of the project's own
checks passed in B24: setup and hold in both modes at SS, TT and FF (func
setup +13.9 ps at SS, shift hold +4.5 ps at FF), clk_core 299.0 to 338.6 ps
at SS against 350 ps, clk_half up to 328.6 ps and clk_quarter up to 394.0 ps
against 420 ps, skew within each clock 39.6, 31.4 and 38.7 ps, scan_clk over
all sinks in shift mode 48.2 ps at SS and 40.1 ps at FF, every cross-ratio
pair within 80 ps (worst 74.6 ps at SS, 44.7 ps at FF), IR drop 2.57% and
2.25%, SLVT share 8.01%, bench, coverage (lines 99.8%, branches 98.9%), 27
of 30 and 19 of 20 mutants, gatesim, equiv, rtl, structure, scan shift, the
four-state reset and counter saturation benches. Power at the workload is
81.40 mW (release 1.2: 88.91 mW), and standard-cell power 22.14 mW against
29.66 mW, 25.4% less, within the specification's 25% target (22.24 mW).
Commits after 16717ac change records, documents and comments, and add the
gate via stage after the hold repair (`make gatevias`, commits 4c89008 and
29c9af1), which routes such vias' nets again. Run B25 of 4c89008 failed drc
on the same two markers, since the stage's check then missed diagonal pairs
(record [runs/b25_gate_via_check.rst](runs/b25_gate_via_check.rst)); the
stage of 29c9af1 moved B25's three such vias on its layout, with hold at FF
+3.7 ps after it, and no sign-off run of 29c9af1 has finished yet. The one
open item stands in `signoff/pending`. Release 1.2 below is the released
block, and its commit 4446327 builds as it did.

**Release 1.2 is run B21 at commit 4446327, and it is signed off.** `make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran in a fresh clone of that
commit, with an empty build folder and an empty HOME and the locked limits
beside it, in 4 h 55 min, and gave `SIGNOFF PASS gfpm: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record` (the record
check writes `runs/signoff.csv` under `--record` instead of comparing). Every
one of the project's own checks passed in the same target, the clock report's
skew over all scan_clk sinks in shift mode and the counter saturation bench
included. `signoff run --release` on the same build, with its own output
folder, gave `SIGNOFF PASS gfpm: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`.
The record is [runs/b21_release_1_2.rst](runs/b21_release_1_2.rst), the
sign-off excerpt [runs/b21_signoff.txt](runs/b21_signoff.txt).

Release 1.2 adds to release 1.1:

- delay chains on scan_clk ahead of the divided trees' muxes, built after
  the clock pin stage (`make scanclk`, record C6, review row I21), which
  bring the scan_clk sinks in shift mode within 42.7 ps at SS and 35.3 ps at
  FF (release 1.1: 149.7 and 106.6 ps),
- hold repair at SS and then at FF, each corner read alone (`make alone`),
- the clock report's 80 ps limit over all scan_clk sinks in shift mode,
- a second testbench that brings every counter to FFFFFFFF by a deposit and
  checks saturation and a clear taken with events (`make saturation`),
- the run name in the views' manifest (`RUN_NAME`).

Func clock arrivals moved by 0.1 to 0.2 ps against release 1.1, and the
worst cross-ratio pair stayed at 78.3 ps at SS.

Release 1.1 remains run B20 at commit d07a42a
([runs/b20_release_1_1.rst](runs/b20_release_1_1.rst)), signed off with
the scan_clk spread above, and release 1.0 run B11
([runs/b11_release_run.rst](runs/b11_release_run.rst)),
`SIGNOFF OPEN gfpm (not signed off): 25 passed; open: slack, clocks, electrical`.

### RTL freeze

The RTL was frozen at commit 745f2ab for releases 1.0 to 1.2. It changed
after the freeze only for the clock gates of release 2.0 (commits 94444b9 to
2241213), for the reason given by the power split of record P3. The freeze
fixes the outline derived in section 9.1 of the specification from 56%
utilization and 1.6:1: die 206.187 x 130.367 um (26,880 um2), core 202.122 x
126.090 um. Later RTL changes need a reason from a report, a review or a
failing test.

### Targets against measured results

Figures are from run B21, release 1.2 at commit 4446327 (SS is 0.63 V and
100 C, with extracted parasitics and 5% OCV), except where another run is
named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, func | >= 0 ps | SS +9.6 ps, TT +240.1 ps, FF +321.4 ps | B21 |
| Setup WNS, shift | >= 0 ps | SS +6,393 ps, TT +6,574 ps, FF +6,638 ps | B21 |
| Hold WNS, func | >= 0 ps | SS +31.1 ps, TT +17.4 ps, FF +9.4 ps | B21 |
| Hold WNS, shift, and shift-mode output hold | >= 0 ps | SS +31.1, TT +15.8, FF +3.7 ps; outputs +92.1, +64.5 and +48.1 ps | B21 |
| Insertion from the clk_core pin to clk_core flops, SS | at most 350 ps | 347.9 ps (in shift mode, from scan_clk, 387.7 ps, reported) | B21 |
| Insertion to divided-clock flops, SS | at most 420 ps | clk_half 336.1 ps, clk_quarter 400.0 ps | B21 |
| Skew within each clock, SS | at most 80 ps | clk_core 30.9 ps, clk_half 16.0 ps, clk_quarter 42.7 ps | B21 |
| Skew over all scan_clk sinks, shift mode | at most 80 ps | 42.7 ps at SS (350.0 to 392.6 ps), 35.3 ps at FF (234.5 to 269.8 ps); release 1.1 missed it with 149.7 and 106.6 ps | B21 |
| Skew of cross-ratio register pairs | at most 80 ps | none of 47,052 pairs over at SS (worst 78.3 ps) or FF (worst 45.8 ps) | B21 |
| Clock-pin slew at TT (sign-off) | at most 60 ps | 27.1 ps | B21 |
| Port register skew (sign-off) | at most 47 ps | 13.9 ps at SS, 12.6 ps at FF (clk_core); scan_clk in shift mode 14.8 ps | B21 |
| Signal slew (sign-off) | Liberty, 320 ps | no pin over at any corner, worst 0.317 ns at SS | B21 |
| Input ports buffered (sign-off) | every port | every port | B21 |
| SLVT share of cells | at most 28% | 7.89% | B21 |
| Static IR drop per rail, SS | at most 3% | VDD 2.83% (17.8 mV), VSS 2.34% (14.8 mV) | B21 |
| Die area (goal) | at most 26,880 um2 | 26,880 um2 | B21 |
| DRC, LVS and routing (sign-off) | pass, no router violations | pass, 0 | B21 |
| Cells (sign-off ceiling 96,000) | at most 96,000 | 73,486 after synthesis, 77,322 in the layout | B21 |
| Power at the workload, SS | none | 88.9 mW | B21 |
| Client payload carried at 79% load | at least 53.0 Gb/s | 53.605 Gb/s | B21 |
| Bench, coverage, mutants (sign-off) | pass | lines 100%, branches 99.2%, mutants caught 28 of 30 and 20 of 20 | B21 |
| Bench on the synthesized and final netlists (sign-off gatesim) | pass | 24 of 24 | B21 |
| Scan shift through every chain, final netlist | pass | 16 chains, 13,419 flops | B21 |
| No control output unknown after reset (Icarus) | pass | RTL, synthesized and final netlists pass | B21 |
| Counters stop at FFFFFFFF, clear at the top (own bench, RTL only) | pass | all 49 counters preset by deposit, one to four events a clk_half cycle, clears taken with events | B21 |

Timing into and out of the register files, their power, the block's power and
the IR drop rest on the register file's typical-only Liberty view (read at
every corner with a 10% derate) and are estimates (integration notes,
section 9).

What is closed in release 1.2:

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
  register file clock pins near their insertion limit fed from one level
  higher in their tree, delay chains on scan_clk ahead of the divided trees'
  muxes, hold repair at SS and then FF each read alone, router vias beside a
  clock gate's own V1 cut routed again, GDS, and hand-off views
  with stand-alone SDC and the cross-ratio skew report, all built by `make`.
- Setup and hold at every corner in both modes, shift-mode output hold
  included (sign-off's slack check, 36 of 36 items).
- Signal slew and capacitance, clock-pin slew, port-register skew and input
  port buffers at every corner (sign-off's electrical and clocks checks).
- Insertion of every clock from the clk_core pin (clk_core 347.9 ps,
  clk_half 336.1 ps and clk_quarter 400.0 ps at SS), skew within each clock
  (30.9, 16.0 and 42.7 ps at SS), skew over all scan_clk sinks in shift mode
  (42.7 ps at SS, 35.3 ps at FF), and every cross-ratio register pair within
  80 ps at SS and FF (worst 78.3 ps), by the project's clock report in both
  modes at SS and FF.
- Counters stop at FFFFFFFF, and a clear taken with events at the top clears
  them, by the counter saturation bench on the RTL.
- Sign-off's routing, DRC, LVS, rtl, equiv, gatesim, structure, crossings,
  power, grid, ir, macros, placement, sdc and constraint checks on the routed
  database.

What is open at the head (release 2.0 in progress, `signoff/pending`;
figures from run B24 at commit 16717ac):

- Sign-off's drc check: two V1.S.2 markers in the 59 windows that the deck
  sampled (B23 had one). Each is a VIA12 that the router put on the clock
  input of an ICGx8DC gate copy, 4 to 10 nm in x and 18 nm in y from a V1
  cut of the cell's own CLK pin in the kit's LEF, on the same net, which the
  router does not count. A scan of the 674 gate copies from the LEF and the
  DEF finds three such cuts in the whole die. No repair exists yet, so no
  run of the gated design is a release.
- The tree meets its limits with a few ps to spare at the tree stage, and on
  B24 the routed trees came out 8 ps earlier than the tree stage's estimate,
  on B23 equal to it: clk_core's latest register is 338.6 ps, and 56
  u_wr_ctrl.release_word registers that the exchange step could not delay
  without passing clk_core's latest register give the worst cross-ratio pair,
  -74.6 ps at SS.
- The clock-pin slew at TT rose from 27.6 ps (B23) to 45.2 ps (limit 60 ps)
  at the registers behind publish gate copies sized to the weakest DC
  variant for their delay.
- Mutant survivors 21, 23, 28 and 106 (review row I27) are not caught by the
  locked bench; 106 fails the counter saturation bench.

What is open in release 1.2 (no sign-off item or own target was pending;
these are weaknesses of the design and its checks, listed for hand-off):

- With the chains, hold from shift-mode inputs at FF is thin, the worst
  3.7 ps (pkt_valid into u_pkt_intake, run B21). On trial C6, whose
  figures B21 repeats, 670 of the 697 endpoints whose worst hold path starts
  at an input port had less than 50 ps. scan_clk reaches the three root
  muxes up to 0.14 ns apart, so scan_mode may change only after scan_clk has
  been low for 0.2 ns (integration notes, section 8). A runt pulse on
  scan_clk through the chains was not simulated, the clock report reads SS
  and FF but not TT, and the scan clock stage has not been run on a database
  that needs no chain.
- clk_core's insertion at SS is 2.1 ps under its limit and the worst
  cross-ratio pair 1.7 ps under its own, so the clk_core root has almost no
  room to move; a faster divider path would give it some (review row I19).
- Placing the write control in a region above the band overflowed global
  routing on M6 (record G1); it needs the read side held north of the band as
  well.
- The Liberty views carry arcs only for the clk_core interfaces, since OpenSTA
  writes arcs only for clocks whose source is a block port; the clk_half and
  clk_quarter interfaces need the netlist, SPEF and SDC for timing.
- The bench does not test scan mode, and the 16-channel build is exercised
  only by synthesis. Counter saturation is tested on the RTL alone, by a
  second bench that presets the counters by deposit and runs outside
  sign-off (specification, section 13). Sign-off's coverage and mutant
  checks therefore do not count it (their one uncovered branch in gfpm_regs
  is the saturation), and no netlist run covers the counters at FFFFFFFF.
  Hand-made mutants of the saturating add all fail it. One mutant from a
  draw other than sign-off's, on the capture of axi_wstrb, survives every
  run (review row I22).

## Building

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with the
slang front end, Verilator 5, Icarus Verilog and Python 3. `build/` holds every
result and may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, the counter saturation bench, the router-via check of `make gatevias` on three small layouts (`tests/gate_vias`), `signoff run signoff/gfpm.toml --only lock,design,bench,coverage,mutants`, the flow to detailed placement, the floorplan and placed-database checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages, each redone only when the content of its inputs changes |
| `make check`, `make timing` | floorplan and scan targets, and placed timing per mode |
| `make cts`, `make grt`, `make route`, `make eco`, `make pins`, `make scanclk`, `make alone`, `make gatevias`, `make final` | clock tree, resistance-aware global routing with slew and setup repair, detailed routing, repair after routing (passes judged at SS, TT and FF), register file clock pins near their limit fed from higher in their tree, scan clock delay chains ahead of the divided trees, hold repair at SS and then FF each read alone, router vias beside a cell's own V1 cut (diagonal closer than 23 nm corner to corner, V1.S.2, or in line closer than 18 nm) listed (`flow/gate_vias.py`) and their nets routed again under V1 obstructions, up to three rounds, then judged at SS, TT and FF, GDS |
| `make views` | hand-off views in `build/flow/views/base`: GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, stand-alone SDC of both modes checked against the sources, the cross-ratio skew report at SS and FF with its summary, and a manifest |
| `make signoff` | every stage from synthesis to GDS and views, then the full `signoff run` (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) and the project's own checks (clock insertion, skew and cross-ratio pairs per mode and corner, SLVT share, scan shift through every chain, four-state reset, counter saturation) |
| `make gates` | gated against free registers of the built tree at SS and FF (`scripts/gate_tree.tcl`) |
| `make model-test` | the reference model's unit tests |
| `make saturation` | the counter saturation bench on the RTL in Verilator (`tests/saturation/`) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, the register file's behavioural model, and models of the few kit cells that the RTL instantiates (for simulators other than sign-off's) |
| `model/` | Python reference model, its tests and the generator of `tests/cases/` |
| `tests/` | reference vectors (`cases/`), the four-state reset test (`xreset/`), the counter saturation bench (`saturation/`) and a model of the clock gate cell for those two benches (`cells/`) |
| `constraints/` | SDC for the flow and for the func and shift modes |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and the layout picture |
