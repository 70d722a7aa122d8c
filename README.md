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

![Routed database of run B11, cells coloured by unit, register files dark grey](runs/routed_b11.png)

## Status

The design is **not signed off**. Release 1.0 is run B11: one `make signoff`
from an empty build folder in a clean clone, whose every stage input equals
commit 6b07cd7 and whose sign-off ran at commit f2e8bca (pending list only
changed), recorded in [runs/b11_release_run.rst](runs/b11_release_run.rst).
Its verdict is `SIGNOFF OPEN gfpm (not signed off): 25 passed; open: slack,
clocks, electrical`, with every miss on the pending list. The first sign-off of
the same build gave SIGNOFF FAIL only because the pending list still held the
IR row and lacked the shift-mode output hold rows, and `signoff run --release`
gave SIGNOFF FAIL with every open item failing, as the release bars require.
The excerpt is [runs/b11_signoff.txt](runs/b11_signoff.txt) and the
cross-ratio skew summary [runs/b11_skew_summary.rst](runs/b11_skew_summary.rst).

Setup at SS, hold at every corner, port-register skew, signal slew and the
clock trees' insertion and skew stay open and stand in `signoff/pending` with
their figures and causes. IR drop, DRC, LVS, the RTL comparison, equivalence,
gate simulation, crossings, the bench, coverage and mutants pass, and so do the
project's scan-shift, SLVT and four-state reset checks on the final netlist.

### RTL freeze

The RTL is frozen at commit 745f2ab (`rtl/` has not changed since). The freeze
fixes the outline derived in section 9.1 of the specification from 56%
utilization and 1.6:1: die 206.187 x 130.367 um (26,880 um2), core 202.122 x
126.090 um. Later RTL changes need a reason from a report, a review or a
failing test.

### Targets against measured results

Figures are from run B11 (SS is 0.63 V and 100 C, with extracted parasitics
and 5% OCV), except where another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, func | >= 0 ps | SS -14.6 ps, 41 endpoints (open); TT +194.4 ps; FF +233.4 ps | B11 |
| Setup WNS, shift | >= 0 ps | SS +6,291 ps, TT +6,494 ps, FF +6,580 ps | B11 |
| Hold WNS, func | >= 0 ps | SS -49.3 ps, TT -88.2 ps, FF -120.8 ps on 428 endpoints (open) | B11 |
| Hold WNS, shift, and shift-mode output hold | >= 0 ps | SS -49.7, TT -88.2, FF -120.8 ps; outputs -11.7 ps at FF on 33 ports (open) | B11 |
| Insertion from the clk_core pin to clk_core flops, SS | at most 350 ps | 492.6 ps (open) | B11 |
| Insertion to divided-clock flops, SS | at most 420 ps | clk_half 323.8 ps, clk_quarter 517.1 ps (open) | B11 |
| Skew within each clock, SS | at most 80 ps | clk_core 188.5 ps (open), clk_half 17.1 ps, clk_quarter 181.8 ps (open) | B11 |
| Skew of cross-ratio register pairs | at most 80 ps | 19,425 of 47,052 pairs over at SS, 5,547 at FF (open) | B11 |
| Clock-pin slew at TT (sign-off) | at most 60 ps | 46.3 ps | B11 |
| Port register skew (sign-off) | at most 47 ps | 97.5 ps on 2 of 106 port registers (open) | B11 |
| Signal slew (sign-off) | Liberty, 320 ps | 25 pins over at SS, worst 0.414 ns (open) | B11 |
| SLVT share of cells | at most 28% | 7.96% | B11 |
| Static IR drop per rail, SS | at most 3% | 2.88% (18.2 mV), worst rail | B11 |
| Die area (goal) | at most 26,880 um2 | 26,880 um2 | B11 |
| DRC, LVS and routing (sign-off) | pass, no router violations | pass, 0 | B11 |
| Cells (sign-off ceiling 96,000) | at most 96,000 | 73,486 after synthesis, 77,181 placed | B11 |
| Power at the workload, SS | none | 88.7 mW, of which the register files 59.3 mW | B11 |
| Client payload carried at 79% load | at least 53.0 Gb/s | 53.605 Gb/s | B11 |
| Bench, coverage, mutants (sign-off) | pass | lines 100%, branches 99.2%, mutants caught 28 of 30 and 20 of 20 | B11 |
| Bench on the synthesized and final netlists (sign-off gatesim) | pass | 24 of 24 | B11 |
| Scan shift through every chain, final netlist | pass | 16 chains, 13,419 flops | B11 |
| No control output unknown after reset (Icarus) | pass | RTL, synthesized and final netlists pass | B11 |

What is closed:

- Specification, interface with its conflict cases to the cycle, integration
  notes, design review table and reference model with its own unit tests.
- RTL of every unit of the plan, frozen.
- Self-checking testbench of twelve runs that passes sign-off's bench,
  coverage, mutant and gate simulation checks. The two surviving mutants change
  no output (review rows I16 and I17).
- Constraints for both modes, synthesis, floorplan, macro and pin placement,
  power grid in the floorplan stage (IR drop 2.88% with the register files at
  their kit view's power), scan swap and stitching with each chain ending on a
  flop that its domain reset holds, placement, a clock tree without clock
  gates, repair on global-route parasitics, routing, GDS, and hand-off views
  with stand-alone SDC and the cross-ratio skew report, all built by `make`.
- Sign-off's routing, DRC, LVS, rtl, equiv, gatesim, structure, crossings,
  power, grid, ir, macros, placement, sdc and constraint checks on the routed
  database.

What is open (also in `signoff/pending`):

- Hold at every corner and setup at SS (-14.6 ps), and 25 slew pins: the
  repair passes after routing were dropped, because their incremental route
  stopped with DRT-1231 on a pin that the repair did not touch
  (u_rd_ctrl.fmt_window[157]/SE). The first SS pass had reached +10.3 ps of
  setup and +11.3 ps of hold before routing.
- Clock trees: clk_core and clk_quarter miss insertion (492.6 and 517.1 ps)
  and skew (188.5 and 181.8 ps) after routing; the late sinks are the write
  and read registers and register file pins in the channels of the macro band.
  The attempts so far are trials T0 to T9, the B9 tree and the B11 tree with
  its branch buffers moved to their leaves (records C1 and C2). A hand-built
  trunk has not been tried.
- Port skew of two clk_core port registers (97.5 ps against 47 ps), from the
  same tree spread.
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
