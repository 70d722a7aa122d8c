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

![Routed database of run B20, release 1.1, cells coloured by unit, register files dark grey](runs/routed_b20.png)

## Status

**Release 1.1 is run B20 at commit d07a42a, and it is signed off.** `make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran in a fresh clone of that
commit, with an empty build folder and an empty HOME and the locked limits
beside it, in 4 h 23 min, and gave `SIGNOFF PASS gfpm: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record` (the record
check writes `runs/signoff.csv` under `--record` instead of comparing). Every
one of the project's own checks passed in the same target. `signoff run
--release` on the same build, with its own output folder, gave `SIGNOFF PASS gfpm: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`.
The record is [runs/b20_release_1_1.rst](runs/b20_release_1_1.rst), the
sign-off excerpt [runs/b20_signoff.txt](runs/b20_signoff.txt). Every figure
of B20 equals run B18's, which was built partly from an earlier build, and
its final layout is B18's.

Release 1.0 remains run B11 ([runs/b11_release_run.rst](runs/b11_release_run.rst)),
`SIGNOFF OPEN gfpm (not signed off): 25 passed; open: slack, clocks, electrical`.

### After release 1.1

The commits after d07a42a are in no release yet, and no `make signoff` has
been run on them:

- The clock report holds the 80 ps skew limit over all scan_clk sinks in shift
  mode. Release 1.1's database fails it: 237.4 to 387.1 ps at SS (149.7 ps)
  and 153.5 to 260.1 ps at FF (106.6 ps).
- A new stage after the clock pin stage, `make scanclk`, puts delay chains on
  scan_clk ahead of the divided trees' muxes, and the hold step repairs SS
  before FF (record C6, review row I21). On B18's database (trial C6) the
  scan_clk sinks spread 42.7 ps at SS and 35.3 ps at FF, func clocks moved by
  0.2 ps at most, and `signoff run` gave `SIGNOFF PASS` (29 passed); func
  setup at TT and FF and func hold at SS came out better, shift hold at FF
  3.7 ps (B20: 5.1 ps), because the hold step put its cells on other inputs.
- A second testbench brings every counter to FFFFFFFF by a deposit and checks
  saturation and a clear taken with events, on the RTL (`make saturation`,
  in `make ci` and `make signoff`).
- The views' manifest names the run (`RUN_NAME`).

Release 1.2 is to be one clean `make signoff` of these. Until then
`signoff/pending` lists the scan_clk skew with release 1.1's figure.

### RTL freeze

The RTL is frozen at commit 745f2ab (`rtl/` has not changed since). The freeze
fixes the outline derived in section 9.1 of the specification from 56%
utilization and 1.6:1: die 206.187 x 130.367 um (26,880 um2), core 202.122 x
126.090 um. Later RTL changes need a reason from a report, a review or a
failing test.

### Targets against measured results

Figures are from run B20, release 1.1 at commit d07a42a (SS is 0.63 V and
100 C, with extracted parasitics and 5% OCV), except where another run is
named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, func | >= 0 ps | SS +9.6 ps, TT +221.6 ps, FF +299.8 ps | B20 |
| Setup WNS, shift | >= 0 ps | SS +6,273 ps, TT +6,508 ps, FF +6,579 ps | B20 |
| Hold WNS, func | >= 0 ps | SS +25.5 ps, TT +17.4 ps, FF +9.4 ps | B20 |
| Hold WNS, shift, and shift-mode output hold | >= 0 ps | SS +31.1, TT +11.2, FF +5.1 ps; outputs +40.8, +48.8 and +30.6 ps | B20 |
| Insertion from the clk_core pin to clk_core flops, SS | at most 350 ps | 347.8 ps (in shift mode, from scan_clk, 387.1 ps, reported) | B20 |
| Insertion to divided-clock flops, SS | at most 420 ps | clk_half 336.0 ps, clk_quarter 399.8 ps | B20 |
| Skew within each clock, SS | at most 80 ps | clk_core 30.9 ps, clk_half 16.0 ps, clk_quarter 42.6 ps | B20 |
| Skew over all scan_clk sinks, shift mode | at most 80 ps | 149.7 ps at SS, 106.6 ps at FF, missed; after release 1.1 the delay chains gave 42.7 and 35.3 ps (trial C6, not a release) | B20, C6 |
| Skew of cross-ratio register pairs | at most 80 ps | none of 47,052 pairs over at SS (worst 78.3 ps) or FF (worst 45.7 ps) | B20 |
| Clock-pin slew at TT (sign-off) | at most 60 ps | 27.1 ps | B20 |
| Port register skew (sign-off) | at most 47 ps | 13.9 ps at SS, 12.6 ps at FF (clk_core) | B20 |
| Signal slew (sign-off) | Liberty, 320 ps | no pin over at any corner, worst 0.317 ns at SS | B20 |
| Input ports buffered (sign-off) | every port | every port | B20 |
| SLVT share of cells | at most 28% | 7.88% | B20 |
| Static IR drop per rail, SS | at most 3% | VDD 2.83% (17.8 mV), VSS 2.34% (14.8 mV) | B20 |
| Die area (goal) | at most 26,880 um2 | 26,880 um2 | B20 |
| DRC, LVS and routing (sign-off) | pass, no router violations | pass, 0 | B20 |
| Cells (sign-off ceiling 96,000) | at most 96,000 | 73,486 after synthesis, 77,306 in the layout | B20 |
| Power at the workload, SS | none | 88.9 mW | B20 |
| Client payload carried at 79% load | at least 53.0 Gb/s | 53.605 Gb/s | B20 |
| Bench, coverage, mutants (sign-off) | pass | lines 100%, branches 99.2%, mutants caught 28 of 30 and 20 of 20 | B20 |
| Bench on the synthesized and final netlists (sign-off gatesim) | pass | 24 of 24 | B20 |
| Scan shift through every chain, final netlist | pass | 16 chains, 13,419 flops | B20 |
| No control output unknown after reset (Icarus) | pass | RTL, synthesized and final netlists pass | B20 |
| Counters stop at FFFFFFFF, clear at the top (own bench, RTL only) | pass | all 49 counters preset by deposit, one to four events a clk_half cycle, clears taken with events | `make saturation` at the head, after release 1.1 |

Timing into and out of the register files, their power, the block's power and
the IR drop rest on the register file's typical-only Liberty view (read at
every corner with a 10% derate) and are estimates (integration notes,
section 9).

What is closed in release 1.1:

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
  higher in their tree, hold repair at FF read alone, GDS, and hand-off views
  with stand-alone SDC and the cross-ratio skew report, all built by `make`.
- Setup and hold at every corner in both modes, shift-mode output hold
  included (sign-off's slack check, 36 of 36 items).
- Signal slew and capacitance, clock-pin slew, port-register skew and input
  port buffers at every corner (sign-off's electrical and clocks checks).
- Insertion of every clock from the clk_core pin (clk_core 347.8 ps,
  clk_half 336.0 ps and clk_quarter 399.8 ps at SS), skew within each clock
  (30.9, 16.0 and 42.6 ps at SS), and every cross-ratio register pair within
  80 ps at SS and FF (worst 78.3 ps), by the project's clock report in both
  modes at SS and FF.
- Sign-off's routing, DRC, LVS, rtl, equiv, gatesim, structure, crossings,
  power, grid, ir, macros, placement, sdc and constraint checks on the routed
  database.

What is open (`signoff/pending` holds one row of the project's own, the
scan_clk skew below; no sign-off item is pending; the rest are weaknesses of
the design and its checks, listed for hand-off):

- In release 1.1 scan_clk reaches the three trees 149.7 ps apart at SS and
  106.6 ps at FF in shift mode, which the clock report at the head fails. The
  delay chains at the head mend it on B18's database (trial C6), but release
  1.2, one clean `make signoff` of the head, has not been run.
- With the chains, hold from shift-mode inputs at FF is thin: 670 of the 697
  endpoints whose worst hold path starts at an input port have less than
  50 ps, the worst 3.7 ps (trial C6). scan_clk then reaches the three root
  muxes up to 0.14 ns apart, so scan_mode may change only after scan_clk has
  been low for 0.2 ns (integration notes, section 8); a runt pulse on
  scan_clk was not simulated.
- clk_core's insertion at SS is 2.2 ps under its limit and the worst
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
| `make ci` | the test command: model tests, the counter saturation bench, `signoff run signoff/gfpm.toml --only lock,design,bench,coverage,mutants`, the flow to detailed placement, the floorplan and placed-database checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages, each redone only when the content of its inputs changes |
| `make check`, `make timing` | floorplan and scan targets, and placed timing per mode |
| `make cts`, `make grt`, `make route`, `make eco`, `make pins`, `make scanclk`, `make alone`, `make final` | clock tree, resistance-aware global routing with slew and setup repair, detailed routing, repair after routing (passes judged at SS, TT and FF), register file clock pins near their limit fed from higher in their tree, scan clock delay chains ahead of the divided trees, hold repair at SS and then FF each read alone, GDS |
| `make views` | hand-off views in `build/flow/views/base`: GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, stand-alone SDC of both modes checked against the sources, the cross-ratio skew report at SS and FF with its summary, and a manifest |
| `make signoff` | every stage from synthesis to GDS and views, then the full `signoff run` (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) and the project's own checks (clock insertion, skew and cross-ratio pairs per mode and corner, SLVT share, scan shift through every chain, four-state reset, counter saturation) |
| `make model-test` | the reference model's unit tests |
| `make saturation` | the counter saturation bench on the RTL in Verilator (`tests/saturation/`) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, the register file's behavioural model, and models of the few kit cells that the RTL instantiates (for simulators other than sign-off's) |
| `model/` | Python reference model, its tests and the generator of `tests/cases/` |
| `tests/` | reference vectors (`cases/`), the four-state reset test (`xreset/`) and the counter saturation bench (`saturation/`) |
| `constraints/` | SDC for the flow and for the func and shift modes |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and the layout picture |
