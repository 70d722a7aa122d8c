# Vercelli-GFPM

Vercelli-GFPM is a GFP-T and GFP-F client mapper (ITU-T G.7041) for a
packet-optical transport chip. It takes 8b client characters on the west edge
and packets on the north edge, builds GFP frames per channel, holds each
channel's frame stream in a rate-adaptation buffer of four two-clock register
files, and returns 256-bit words to the ODU mapper on the east edge. It is one
flat ASAP7 block, `gfpm`, clocked at 1.0625 GHz with on-block divide-by-2 and
divide-by-4 clocks, 12 channels, 16 register-file macros and about 73,000
standard cells. The specification is [doc/gfpm.rst](doc/gfpm.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the integration
notes are in [doc/integration.rst](doc/integration.rst), and the review of the
plan is [doc/design_review.rst](doc/design_review.rst).

![Routed database of release 2.0 (run B26), cells coloured by unit, register files dark grey; written from B26's final database, it is byte for byte the picture of run B24](runs/routed_b24.png)

## Status

**Release 2.1 is run B27 at commit decd77c, and it is signed off.** Release
2.1 is release 2.0 with ECO 1: the register port answers SLVERR for an
address that is not a register of the build (interface specification,
sections 6 and 9.1.1), made as an ECO on release 2.0's final database
(specification, section 14). `make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record RUN_NAME="B27, release 2.1"` ran in a fresh clone of
that commit, with an empty build folder and an empty HOME and the locked
limits beside it, in 3 h 21 min. It built release 2.0's database and gave
`SIGNOFF PASS gfpm: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, then ran ECO 1 on it and gave `SIGNOFF PASS
gfpm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record`; every own check passed on both databases (clock report in func and
shift mode at SS and FF, SLVT share, scan shift through 16 chains, four-state
reset on the RTL and the synthesized and final netlists of each, and the
counter saturation bench). `signoff run --release` on the same build, each
configuration with its own output folder, gave `SIGNOFF PASS gfpm: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults` and
`SIGNOFF PASS gfpm_eco1: 30 passed; not applicable: antenna, rebuilt,
levels, faults` (00:48 to 01:06 UTC). The record is
[runs/b27_release_2_1.rst](runs/b27_release_2_1.rst), the sign-off excerpt
[runs/b27_signoff.txt](runs/b27_signoff.txt), the skew summary of ECO 1's
views [runs/b27_skew_summary.rst](runs/b27_skew_summary.rst), and
`runs/signoff.csv` holds both configurations' rows from B27. No item is
pending, so the repository holds no `signoff/pending`. Commits after decd77c
change records and documents only.

ECO 1 in release 2.1:

- The RTL, model and bench changes are patches in `eco/eco1` that make
  applies to a copy under `build/`; rtl/, tb/, tests/cases, the constraints
  and release 2.0's flow are unchanged, and `make` builds release 2.0's
  database as run B26 did (B27's synthesis, floorplan, placement and tree
  are byte for byte B26's).
- The flow variant eco1 (`flow/eco1.mk`) synthesizes the patched RTL, lists
  the new registers' logic in that netlist (`flow/eco1_cone.tcl`) and
  grafts it by name into release 2.0's final database (`flow/eco1.tcl`): 33
  cells added (two SDFHx1 flags beside `u_regs.axi_bvalid` and
  `u_regs.axi_rvalid` on their clk_half leaves, 29 logic cells, two port
  buffers), the 2 tie cells of axi_bresp[1] and axi_rresp[1] removed, no
  cell moved or resized, 64 nets routed again with no router violation;
  then the base's hold, gate via, final and view stages, which changed
  nothing. The ECO stages took 22 min 36 s on 12 threads.
- `signoff/gfpm_eco1.toml` runs every check of `signoff/gfpm.toml` on the
  patched RTL and bench and ECO 1's layout, with a [frozen] table on release
  2.0's final database (placement, pins, pin order, outline and ports kept)
  and the plan's bounds as goals. Its equivalence reference is release
  2.0's synthesized netlist with the same logic grafted in, since the
  patched RTL's own synthesis left ten untouched CRC registers undecided
  (review row I34); the rtl check compares the layout with the patched RTL.
- ECO 1's bench judges every response of the twelve runs against the
  register map, and its axi run ends with the cases of section 9.1.1 and
  with checks that catch release 2.0's surviving mutants 21 and 106 (review
  row I35): mutants 28 of 30 and 20 of 20 on the patched RTL.
- Chains 11 and 12 hold one flop more (805, inverting); 13,421 scan flops.
- Every figure of the table below equals release 2.0's but clk_half's latest
  sink (+0.8 ps), the scan_clk spread in shift mode (+0.8 ps) and the
  shift-mode hold at FF (+3.7 to +4.6 ps). The development run E1
  ([runs/e1_eco1_development.rst](runs/e1_eco1_development.rst)) on B26's
  database gave the same figures.

![Release 2.1 (run B27): ECO 1's 33 new cells in magenta, each ringed, beside the register port on the north edge; the picture written from B27's ECO database is byte for byte that of run E1](runs/routed_e1.png)

**Release 2.0, the previous release, is run B26 at commit 29c9af1.** `make
signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN_NAME="B26, release 2.0"` ran
in a fresh clone of that commit, with an empty build folder and an empty HOME
and the locked limits beside it, in 2 h 44 min, and gave `SIGNOFF PASS gfpm:
28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
(the record check writes `runs/signoff.csv` under `--record` instead of
comparing). Every one of the project's own checks passed in the same target:
the clock report in func and shift mode at SS and FF, the SLVT share, scan
shift through 16 chains, the four-state reset on the RTL and on the
synthesized and final netlists, and the counter saturation bench. `signoff
run --release` on the same build, with its own output folder, gave `SIGNOFF
PASS gfpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`. The record is [runs/b26_release_2_0.rst](runs/b26_release_2_0.rst),
the sign-off excerpt [runs/b26_signoff.txt](runs/b26_signoff.txt), the skew
summary [runs/b26_skew_summary.rst](runs/b26_skew_summary.rst).

Release 2.0 has release 1.2's function, ports, outline and targets, and adds:

- 107 clock gates over 7,985 of the 13,442 flops, planned from the power
  split and load shares of record P3 (specification, section 11.1, review
  rows I23 to I26), each behind one wrapper of the kit's integrated clock
  gate with its test enable on scan_en, and copied per leaf cluster at a
  fixed level of the tree (674 copies in the layout); the flow stops on a
  gate with a constant enable,
- trees that split copies midway to their clusters and bring the core
  registers that exchange data with clk_quarter under the core's latest
  register (probe G19, record B23),
- the gate via stage after the hold repair (`make gatevias`, records B24 and
  B25), which routes again the nets of router vias that stand beside a
  cell's own V1 cut (V1.S.2),
- the die and core checked against section 9.1 of the specification by the
  floorplan check.

Against release 1.2, power at the workload at SS is 81.40 mW (88.91 mW) and
standard-cell power, sign-off's figure less the sixteen register files,
22.14 mW (29.66 mW): 25.4% less, past the 20% floor and within the
specification's 25% target (22.24 mW). Standard-cell area after synthesis
fell from 9,722 to 9,037 um2 and the layout's cells from 77,322 to 72,776.
Every target of the requirements holds, with the figures of the table below.

**Release 1.2, the previous release, is run B21 at commit 4446327.** `make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran in a fresh clone of that
commit, with an empty build folder and an empty HOME and the locked limits
beside it, in 4 h 55 min, and gave `SIGNOFF PASS gfpm: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`. `signoff run
--release` on the same build gave `SIGNOFF PASS gfpm: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`. The record is
[runs/b21_release_1_2.rst](runs/b21_release_1_2.rst), the sign-off excerpt
[runs/b21_signoff.txt](runs/b21_signoff.txt); its commit builds as it did.
Release 1.2 added to release 1.1 the delay chains on scan_clk ahead of the
divided trees' muxes (`make scanclk`, record C6, review row I21), hold
repair at SS and then at FF each read alone (`make alone`), the clock
report's 80 ps limit over all scan_clk sinks in shift mode, the counter
saturation bench (`make saturation`) and the run name in the views'
manifest. Release 1.1 is run B20 at commit d07a42a
([runs/b20_release_1_1.rst](runs/b20_release_1_1.rst)), and release 1.0 run
B11 ([runs/b11_release_run.rst](runs/b11_release_run.rst)), `SIGNOFF OPEN
gfpm (not signed off): 25 passed; open: slack, clocks, electrical`.

### RTL freeze

The RTL was frozen at commit 745f2ab for releases 1.0 to 1.2. It changed
after the freeze only for the clock gates of release 2.0 (commits 94444b9 to
2241213), for the reason given by the power split of record P3. The freeze
fixes the outline derived in section 9.1 of the specification from 56%
utilization and 1.6:1: die 206.187 x 130.367 um (26,880 um2), core 202.122 x
126.090 um. Later RTL changes need a reason from a report, a review or a
failing test.

### Targets against measured results

Figures are from run B27, release 2.1 at commit decd77c, on ECO 1's database
(SS is 0.63 V and 100 C, with extracted parasitics and 5% OCV); release 2.0's
(run B26) are in record B27's comparison table, and release 1.2's (run B21)
in record B26's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, func | >= 0 ps | SS +13.9 ps, TT +210.1 ps, FF +288.4 ps | B27 |
| Setup WNS, shift | >= 0 ps | SS +6,360 ps, TT +6,564 ps, FF +6,675 ps | B27 |
| Hold WNS, func | >= 0 ps | SS +28.1 ps, TT +16.4 ps, FF +7.6 ps | B27 |
| Hold WNS, shift, and shift-mode output hold | >= 0 ps | SS +28.1, TT +16.4, FF +4.6 ps; outputs +103.0, +73.6 and +54.2 ps | B27 |
| Insertion from the clk_core pin to clk_core flops, SS | at most 350 ps | 338.6 ps (299.0 to 338.6 ps) | B27 |
| Insertion to divided-clock flops, SS | at most 420 ps | clk_half 329.4 ps, clk_quarter 394.0 ps | B27 |
| Skew within each clock, SS | at most 80 ps | clk_core 39.6 ps, clk_half 32.2 ps, clk_quarter 38.7 ps | B27 |
| Skew over all scan_clk sinks, shift mode | at most 80 ps | 49.0 ps at SS (327.8 to 376.8 ps), 40.8 ps at FF (214.4 to 255.3 ps) | B27 |
| Skew of cross-ratio register pairs | at most 80 ps | none of 47,044 pairs over at SS (worst 74.6 ps) or FF (worst 44.7 ps) | B27 |
| Clock-pin slew at TT (sign-off) | at most 60 ps | 45.2 ps | B27 |
| Port register skew (sign-off) | at most 47 ps | 13.3 ps at SS, 14.5 ps at FF (clk_core); scan_clk in shift mode 25.0 ps | B27 |
| Signal slew (sign-off) | Liberty, 320 ps | no pin over at any corner, worst 0.314 ns at SS | B27 |
| Input ports buffered (sign-off) | every port | every port | B27 |
| SLVT share of cells | at most 28% | 8.01% | B27 |
| Static IR drop per rail, SS | at most 3% | VDD 2.57% (16.2 mV), VSS 2.25% (14.2 mV) | B27 |
| Die area (goal) | at most 26,880 um2 | 26,880 um2 | B27 |
| DRC, LVS and routing (sign-off) | pass, no router violations | pass, 0 | B27 |
| Cells (sign-off ceiling 96,000) | at most 96,000 | 65,362 in the equivalence reference (65,379 in the patched RTL's synthesis), 72,807 in the layout | B27 |
| Standard-cell power at the workload, SS (specification, section 11.1) | at most 22.24 mW (25% under release 1.2's 29.66 mW) | 22.14 mW (total 81.40 mW, of which 59.26 mW register files), as release 2.0 | B27 |
| Client payload carried at 79% load | at least 53.0 Gb/s | 53.605 Gb/s | B27 |
| Bench, coverage, mutants (sign-off) | pass | on the patched RTL and ECO 1's bench: lines 99.8%, branches 99.0%, mutants caught 28 of 30 and 20 of 20 | B27 |
| Bench on the synthesized and final netlists (sign-off gatesim) | pass | 24 of 24 | B27 |
| Scan shift through every chain, final netlist | pass | 16 chains, 13,421 flops (chains 11 and 12 of 805) | B27 |
| No control output unknown after reset (Icarus) | pass | patched RTL, its synthesized netlist and ECO 1's final netlist pass | B27 |
| Counters stop at FFFFFFFF, clear at the top (own bench, RTL only) | pass | all 49 counters preset by deposit, one to four events a clk_half cycle, clears taken with events; run on release 2.0's RTL (ECO 1 does not touch the counters) | B27 |

Timing into and out of the register files, their power, the block's power and
the IR drop rest on the register file's typical-only Liberty view (read at
every corner with a 10% derate) and are estimates (integration notes,
section 9).

What is closed in release 2.1, beyond release 2.0's list below:

- ECO 1 specified to the cycle (interface specification, sections 6 to 9,
  with release 2.0's behaviour kept as the base's), planned with its cells,
  nets, clocks, scan and timing (specification, section 14), and reviewed by
  a reviewer with no part in it (rows I29 to I33).
- ECO 1 built by `make` on release 2.0's final database and signed off with
  its own configuration, [frozen] table and goals, and the own checks on its
  database; CI applies the patches and runs ECO 1's bench (`make
  eco1-bench`).
- The specification and the interface specification state release 2.1's
  behaviour in nine places where they had said otherwise or left a user's
  question open: the GFP-F overflow point, the last ODU response before
  rst_quarter_n acts, the GFP-F frames that a disable drops without a count,
  pkt_ready around rst_core_n, GFP-T frames just before a disable, the first
  client cycles after a buffer flush, when a committed frame reaches the ODU
  port, counter latency, and counts after an oversize or overflow drop. The
  RTL did not change.

What is closed in release 2.0:

- Specification, interface with its conflict cases to the cycle, integration
  notes, design review table and reference model with its own unit tests.
- RTL of every unit of the plan, frozen for release 1.2 and changed since
  only for the clock gates of section 11.1.
- Self-checking testbench of twelve runs, locked as at release 1.2, that
  passes sign-off's bench, coverage, mutant and gate simulation checks on the
  gated design.
- Constraints for both modes, synthesis, floorplan on the outline of section
  9.1, macro and pin placement, power grid in the floorplan stage (IR drop
  2.57% with the register files at their kit view's power), scan swap and
  stitching with each chain ending on a flop that its domain reset holds,
  placement, clock gate copies per leaf cluster, clock trees by region with
  root nets built above the macro band, resistance-aware global routing with
  repair on global-route parasitics, routing, repair after routing in up to
  three passes judged at SS, TT and FF, register file clock pins near their
  insertion limit fed from one level higher in their tree, delay chains on
  scan_clk ahead of the divided trees' muxes, hold repair at SS and then FF
  each read alone, router vias beside a cell's own V1 cut routed again, GDS,
  and hand-off views with stand-alone SDC and the cross-ratio skew report,
  all built by `make`.
- Setup and hold at every corner in both modes, shift-mode output hold
  included (sign-off's slack check, 36 of 36 items).
- Signal slew and capacitance, clock-pin slew, port-register skew and input
  port buffers at every corner (sign-off's electrical and clocks checks).
- Insertion of every clock from the clk_core pin (clk_core 338.6 ps,
  clk_half 328.6 ps and clk_quarter 394.0 ps at SS), skew within each clock
  (39.6, 31.4 and 38.7 ps at SS), skew over all scan_clk sinks in shift mode
  (48.2 ps at SS, 40.1 ps at FF), and every cross-ratio register pair within
  80 ps at SS and FF (worst 74.6 ps), by the project's clock report in both
  modes at SS and FF.
- Standard-cell power 25.4% under release 1.2's at the workload (record
  B26, by part and unit).
- Counters stop at FFFFFFFF, and a clear taken with events at the top clears
  them, by the counter saturation bench on the RTL.
- Sign-off's routing, DRC, LVS, rtl, equiv, gatesim, structure, crossings,
  power, grid, ir, macros, placement, sdc and constraint checks on the routed
  database.

What is open in release 2.1 (no sign-off item or own target is pending;
these are weaknesses of the design and its checks, listed for hand-off):

- ECO 1's equivalence reference is release 2.0's synthesized netlist with the
  ECO's logic grafted in, not the patched RTL's own synthesis, against which
  sign-off's equivalence left ten untouched CRC registers undecided (row
  I34). The layout is compared with the patched RTL by the rtl check, which
  rests 58 CRC points on random cycles, as in release 2.0.
- The cells were copied from the patched synthesis as mapped, with no sizing
  of their own; the new paths have over 1.3 ns of setup slack and +16.0 ps of
  hold at FF (scripts/eco1_paths.tcl, run by hand, not by `make signoff`).
- The shift-mode FF hold moved from +3.7 to +4.6 ps with the ECO's routing,
  and the wire that moved it was not traced.
- ECO 1's review read a first form of the ECO script, written alongside the
  plan rather than after the review.
- The counter saturation bench runs on release 2.0's RTL only.
- The twelve-run bench does not check to the cycle the nine statements added
  to the specifications after release 2.1 (first client cycles after a flush,
  the packets a disable drops, counter latency and the others above), since
  the bench is locked.

Open since release 2.0 (the mutant item is settled by ECO 1's bench, rows I35
and I27):

- The trees keep 11.4 ps under clk_core's 350 ps insertion limit and 5.4 ps
  under the 80 ps limit of cross-ratio pairs at SS. The worst pairs come from
  56 u_wr_ctrl.release_word registers that the tree's exchange step could
  not delay without passing clk_core's latest register (record B24). Routed
  trees came out 8 ps earlier than the tree stage's estimate in run B24 and
  equal to it in run B23, so a margin of a few ps at the tree stage
  decides nothing.
- The clock-pin slew at TT is 45.2 ps (limit 60 ps), at the registers behind
  publish gate copies sized to the weakest DC variant for their delay
  (release 1.2: 27.1 ps).
- Mutant survivors 23 and 28 (review rows I16, I27) are not caught, by ECO
  1's bench either; 21 and 106 are caught by ECO 1's bench only, not by the
  locked bench of release 2.0. One mutant from a draw other than sign-off's,
  on the capture of axi_wstrb, survives every run (review row I22).
- Sign-off's DRC deck checks 59 of the die's 294 windows at each draw; the
  release draw and three draws on run B25's layout after the gate via stage
  passed, and the rest of the die was not checked by the deck. The gate via
  check compares router cuts with the cells' own cuts only, and applies
  V1.S.2's 23 nm corner spacing and the tech LEF's 18 nm, not the kit's wider
  corner rules for cuts without end caps (record B25).
- With the scan clock chains, hold from shift-mode inputs at FF is thin, the
  worst 3.7 ps (pkt_data[62] into u_pkt_intake.store[200], run B26), as in
  release 1.2. scan_clk reaches the three root muxes up to 0.14 ns apart, so
  scan_mode may change only after scan_clk has been low for 0.2 ns
  (integration notes, section 8). A runt pulse on scan_clk through the
  chains was not simulated, and the clock report reads SS and FF but not TT.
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
  checks therefore do not count it, and no netlist run covers the counters
  at FFFFFFFF.
- The register files' power, and so the block's total power and IR drop, are
  estimates on the kit's typical-only view.

## Building

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with the
slang front end, Verilator 5, Icarus Verilog and Python 3. `build/` holds every
result and may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, the counter saturation bench, the router-via check of `make gatevias` on three small layouts (`tests/gate_vias`), `signoff run signoff/gfpm.toml --only lock,design,bench,coverage,mutants`, ECO 1's patches applied and its bench on the patched RTL (`make eco1-bench`), the flow to detailed placement, the floorplan and placed-database checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages, each redone only when the content of its inputs changes |
| `make check`, `make timing` | floorplan and scan targets, and placed timing per mode |
| `make cts`, `make grt`, `make route`, `make eco`, `make pins`, `make scanclk`, `make alone`, `make gatevias`, `make final` | clock tree, resistance-aware global routing with slew and setup repair, detailed routing, repair after routing (passes judged at SS, TT and FF), register file clock pins near their limit fed from higher in their tree, scan clock delay chains ahead of the divided trees, hold repair at SS and then FF each read alone, router vias beside a cell's own V1 cut (diagonal closer than 23 nm corner to corner, V1.S.2, or in line closer than 18 nm) listed (`flow/gate_vias.py`) and their nets routed again under V1 obstructions, up to three rounds, then judged at SS, TT and FF, GDS |
| `make views` | hand-off views in `build/flow/views/base`: GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, stand-alone SDC of both modes checked against the sources, the cross-ratio skew report at SS and FF with its summary, and a manifest |
| `make signoff` | `make signoff-base`: every stage from synthesis to GDS and views, then the full `signoff run` of `signoff/gfpm.toml` (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) and the project's own checks (clock insertion, skew and cross-ratio pairs per mode and corner, SLVT share, scan shift through every chain, four-state reset, counter saturation); then `make signoff-eco1`: ECO 1's stages, the full `signoff run` of `signoff/gfpm_eco1.toml` and the same own checks on ECO 1's database (the four-state reset on the patched RTL and netlists); it fails if either failed |
| `make eco1-src`, `make eco1-synth`, `make eco1-edit`, `make eco1-alone`, `make eco1-gatevias`, `make eco1-final`, `make eco1` | ECO 1 (specification, section 14): the patches of `eco/eco1` applied to a copy under `build/eco1/src`, the patched RTL synthesized, its new logic listed (`flow/eco1_cone.tcl`) and grafted by name into release 2.0's final database (`flow/eco1.tcl`) and into its synthesized netlist as the equivalence reference (`flow/eco1_reference.tcl`), then hold at SS and FF, the gate via stage, GDS and views in `build/flow/views/eco1`, each redone only when the content of its inputs changes |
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
| `eco/` | ECO 1's patches to the RTL, bench and model, and its design file for sign-off |
| `signoff/` | sign-off configurations (release 2.0 and ECO 1) and the locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and the layout picture |
