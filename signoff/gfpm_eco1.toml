# =============================================================================
# gfpm_eco1.toml
# Sign-off configuration of release 2.1: ECO 1 on release 2.0's final database
# =============================================================================
# Every check of gfpm.toml runs here too, on the patched RTL and bench (a copy
# under build/eco1/src, made by make eco1-src) and on ECO 1's layout. files.synth
# is release 2.0's synthesized netlist with ECO 1's logic, taken from the
# patched RTL's synthesis, grafted in (flow/eco1_reference.tcl). The patched
# RTL's own synthesis maps untouched CRC logic differently, and equiv against
# it left ten registers undecided in run E1 (specification, section 14.2);
# the rtl check compares the layout with the patched RTL itself.
include = "signoff/gfpm.limits.toml"
name    = "gfpm_eco1"
design  = "eco/eco1/design.json"
patience = 4

[vars]
variant = "eco1"
base    = "base"

[files]
synth = "build/flow/results/asap7/gfpm/$variant/1_2_eco1_reference.v"
odb   = "build/flow/results/asap7/gfpm/$variant/6_final.odb"
gds   = "build/flow/results/asap7/gfpm/$variant/6_final.gds"

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/gfpm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gfpm_shift.sdc"]

# =============================================================================
# Port budgets beyond the interfaces
# =============================================================================
# clk_align comes from the chip clock controller on clk_core and takes the west
# interface's budget. Scan ports in func mode are timed on their chain's clock
# with that clock's interface budget (chains 0 to 9 clk_core, 10 to 12 clk_half,
# 13 to 15 clk_quarter), and every port in shift mode against scan_clk with 3 ns each way.
[[timing.port]]
name     = ["clk_align"]
modes    = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name      = ["scan_in[10]", "scan_out[10]", "scan_in[11]", "scan_out[11]", "scan_in[12]", "scan_out[12]"]
modes     = ["func"]
input_ns  = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name      = ["scan_in[13]", "scan_out[13]", "scan_in[14]", "scan_out[14]", "scan_in[15]", "scan_out[15]"]
modes     = ["func"]
input_ns  = [0.0, 1.500]
output_ns = [0.0, 1.500]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["clk_align", "cli_*", "pkt_*", "axi_*", "odu_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# =============================================================================
# Netlist structure
# =============================================================================
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the responses are OKAY (00) or SLVERR (10), so bit 0 is always 0 (interface specification, section 6)"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
          "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are word-addressed, so address bits 1 and 0 are ignored, and no register holds write data bits 7 and 6 or 31 to 16"

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_half_n", "rst_quarter_n"]
reason = "reset inputs are asynchronous and each has a two-flop synchronizer in its own domain"

# =============================================================================
# Power
# =============================================================================
[power]
workload = "test=workload"

# Bump feed points of the specification for a die of 206.187 x 130.367 um.
# Each lies on the centre of an M9 strap of its rail.
sources.VDD = [["M9",  15.594, 40.183], ["M9",  65.594, 40.183], ["M9", 115.594, 40.183], ["M9", 165.594, 40.183],
               ["M9",  15.594, 90.183], ["M9",  65.594, 90.183], ["M9", 115.594, 90.183], ["M9", 165.594, 90.183]]
sources.VSS = [["M9",  40.594, 40.183], ["M9",  90.594, 40.183], ["M9", 140.594, 40.183], ["M9", 190.594, 40.183],
               ["M9",  40.594, 90.183], ["M9",  90.594, 90.183], ["M9", 140.594, 90.183], ["M9", 190.594, 90.183]]

# =============================================================================
# ECO 1 against release 2.0's final database
# =============================================================================
# The start is the base build's final database. No start cell moves; the two
# tie cells that held axi_bresp[1] and axi_rresp[1] low are removed, since the
# new flags drive those ports. The goals bound the change at twice the counts
# of the plan (specification, section 14.2: 40 cells added, 65 nets routed
# again).
[frozen]
start  = "build/flow/results/asap7/gfpm/$base/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline", "ports"]
except = ["_113198__2", "_113200__4"]
reason = "the tie cells of axi_bresp[1] and axi_rresp[1] give way to the error flags' drivers"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 130
