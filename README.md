# Vercelli-GFPM

Vercelli-GFPM is a GFP-T and GFP-F client mapper (ITU-T G.7041) for a
packet-optical transport chip. It takes 8b client characters on the west edge
and packets on the north edge, builds GFP frames per channel, holds each
channel's frame stream in a rate-adaptation buffer of four two-clock register
files, and returns 256-bit words to the ODU mapper on the east edge. It is one
flat ASAP7 block, `gfpm`, clocked at 1.0625 GHz with on-block divide-by-2 and
divide-by-4 clocks, 12 channels, 16 register-file macros and about 77,000
standard cells. The specification is [doc/gfpm.rst](doc/gfpm.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review of
the plan is [doc/design_review.rst](doc/design_review.rst).

![Routed database of run B9, cells coloured by unit, register files dark grey](runs/routed_b8.png)

## Status

The design is **not signed off**: the verdict of run B9 is SIGNOFF OPEN, with
25 checks passing and every miss on the pending list. RTL freeze is declared
below. The full `signoff run` of run B9 ran in both modes on the routed, GDS-streamed database
(`make` from synthesis to GDS with the flow of commit 0a9cb26, then the supply
grid rebuilt on the routed database by `make grid-eco` with commit 6c3ad0a).
Routing, DRC, LVS, the RTL comparison, equivalence, gate simulation of both
netlists, structure, crossings, power, placement, grid, macros, the bench
checks and the constraint checks pass. Setup at SS, hold at TT and FF, port
skew of two clk_core port registers, signal slew and IR drop are open and stand
in `signoff/pending` with their figures and causes. The three worst open
classes are slew and setup on long buffered nets that the repair after routing
judges by placement estimates, the clock trees' insertion and skew, and the IR
drop with M9 straps at their legal width. `make ci` steps pass on this build.

### RTL freeze

The RTL is frozen at commit 745f2ab (`rtl/` has not changed since). The freeze
fixes the outline derived in section 9.1 of the specification from 56%
utilization and 1.6:1: die 206.187 x 130.367 um (26,880 um2), core 202.122 x
126.090 um. Later RTL changes need a reason from a report, a review or a
failing test.

### Targets against measured results

Figures are from run B9 unless named otherwise (SS is 0.63 V and 100 C, with
extracted parasitics and 5% OCV).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, func | >= 0 ps | SS -175.5 ps, 232 endpoints (open); TT +78.4 ps; FF +232.2 ps | B9 |
| Setup WNS, shift | >= 0 ps | SS +6,330 ps, TT +6,518 ps, FF +6,610 ps | B9 |
| Hold WNS, func and shift | >= 0 ps | SS +30.6 / +26.4 ps; TT -7.4 ps, 1 endpoint (open); FF -41.2 ps, 5 endpoints (open) | B9 |
| Insertion from the clk_core pin to clk_core flops, SS | at most 350 ps | 450.2 ps (open) | B9 |
| Insertion to divided-clock flops, SS | at most 420 ps | clk_half 324.3 ps, clk_quarter 465.2 ps (open) | B9 |
| Skew within each clock, SS | at most 80 ps | clk_core 147.7 ps (open), clk_half 18.0 ps, clk_quarter 139.0 ps (open) | B9 |
| Skew of cross-ratio register pairs | at most 80 ps | 18,873 of 47,052 pairs over at SS, 14,975 at FF (open) | B9 |
| Clock-pin slew at TT (sign-off) | at most 60 ps | 55.1 ps | B9 |
| Port register skew (sign-off) | at most 47 ps | 72 ps on 2 of 106 port registers (open) | B9 |
| Signal slew (sign-off) | Liberty, 320 ps | 898 pins over at SS, worst 1.248 ns (open) | B9 |
| SLVT share of cells | at most 28% | 7.94% | B9 |
| Static IR drop per rail, SS | at most 3% | VDD 4.28%, VSS 3.53% (open); 1.71% and 1.22% with illegal 16 um M9 straps | B9, B8 |
| Detailed routing violations | none | 0 | B8 |
| DRC and LVS (sign-off) | pass | pass | B9 |
| Utilization at the floorplan | 56% | 56% before the scan swap, 60.2% after it | B8 |
| Outline aspect | 1.6:1 | 1.603:1 | B8 |
| Cells (sign-off ceiling 96,000) | at most 96,000 | 73,486 after synthesis, 77,262 placed | B9 |
| Power at the workload, SS | none | 112.7 mW | B9 |
| Client payload carried at 79% load | at least 53.0 Gb/s | 53.605 Gb/s | bench, workload run |
| Bench, coverage, mutants (sign-off) | pass | lines 100%, branches 99.2%, mutants caught 27 of 30 and 19 of 20 | B9 |
| Bench on the synthesized and final netlists (sign-off gatesim) | pass | 24 of 24 | B9 |
| Scan shift through every chain, final netlist | pass | 16 chains, 13,419 flops pass | B9 |
| No control output unknown after reset (Icarus) | pass | RTL and synthesized netlist pass; final netlist fails on 8 of 16 scan outputs (open) | B9 |

What is closed:

- Specification, interface, design review table and reference model with its
  own unit tests.
- RTL of every unit of the plan, frozen, with the phase rule of every
  cross-ratio register held by assertions and clk_align captured on the
  ordinary clk_core tree.
- Self-checking testbench of twelve runs that passes sign-off's bench,
  coverage, mutant and gate simulation checks; coverage is in `make ci`.
- Constraints for both modes, synthesis that keeps every register by name,
  floorplan, macro and pin placement, power grid, scan swap and stitching,
  placement, a clock tree without clock gates, hold repair at both corners,
  routing, repair after routing as a make stage, GDS and hand-off views.
- Sign-off's routing, DRC, LVS, rtl, equiv, gatesim, structure, crossings,
  power, grid, clock-pin slew and capacitance checks on the routed database.
- The project's own clock, SLVT, scan-shift and four-state checks, each seen to
  fail on a bad input, run by `make signoff`.

What is open (also in `signoff/pending`):

- Setup at SS (-175.5 ps) and slew (898 pins): long nets buffered at placement
  that the repair after routing judges by the placement estimate. A trial pass
  with a wire length limit of 40 um brought the estimated slew misses from 900
  to 80; it is not yet routed and judged, nor in the flow.
- Hold at FF and TT on a few write-row paths, left by the last SS pass.
- Clock trees: clk_core and clk_quarter exceed their insertion and skew limits
  after routing (the tree stage estimated 372 and 433 ps), and so do 18,873
  cross-ratio pairs. clk_half meets both. Trials T0 to T9 and the B7 tree are
  the attempts so far (runs/c1_clock_tree_trials.rst).
- IR drop of 4.28% and 3.53%: with M9 straps at the deck's 2 um maximum, each
  feed point is a 2 um square.
- Port skew of two clk_core port registers (72 ps against 47 ps).
- On the final netlist 8 of 16 scan outputs stay unknown after reset: the
  stitch picks each chain's last flop by its synthesized name, and some of
  those flops are cleared by data conditions rather than the domain reset.
- The locked power limit adds 1.5 mW to each register file on top of the kit
  view's 3.7 mW, so the IR figures count 5.2 mW a macro, not the 1.5 mW of the
  requirements.
- Four mutants survive: two change no output, and two change behaviour that the
  bench cannot see at the ports. The bench does not test counter saturation,
  scan mode, or the moment of commit behind the start-after-idle rule. The
  16-channel build is exercised only by synthesis.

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
