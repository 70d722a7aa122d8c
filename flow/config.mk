# =============================================================================
# config.mk
# ORFS settings for the gfpm block
# =============================================================================

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM        = asap7
export DESIGN_NAME     = gfpm
export DESIGN_NICKNAME = gfpm

# Timing is judged by scripts/report_timing.tcl, one mode a session, so the
# stock reports after each stage are left out.
export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The register file has one typical view, so both corners read it.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export VERILOG_FILES         ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_DIR)/constraints/gfpm_flow.sdc
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941

# Map at the slow corner, with flops and clock buffers in LVT and SLVT only
# where ABC needs it. The stock adder map and ABC inside synth give slow
# carry chains at this clock.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Synthesis infers no clock gates. With one gate for each enable, up to 800
# registers behind one gate, the gated branches of the tree came out 150 to
# 200 ps after the free ones against 80 ps of skew. Clock gates stand in the
# RTL (gfpm_clk_gate), and the tree hook copies each one by leaf cluster
# (flow/clock_gates.tcl).

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline of specification section 9.1, sized at 56% utilization and
# 1.6:1 from the netlist of the RTL freeze and fixed since then. Derived from
# the netlist at each run, it shrank to 201.286 x 127.304 um with the gated RTL
# (run B23), off the bump points that sign-off's IR check feeds.
export DIE_AREA  = 0 0 206.187 130.367
export CORE_AREA = 2.052 2.16 204.174 128.25

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Flops that stay out of the scan chains: the clock divider and the reset
# synchronizers.
export NON_SCAN_FLOPS = u_clkgen.* u_rst_*

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_repair.tcl

# Chains per clock, taken in this order for scan_in[0] onwards. The functional
# mode constraints time each scan port on the clock of its chain.
export SCAN_CHAINS = clk_core 10 clk_half 3 clk_quarter 3

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Port budgets follow the built tree, so the SDC is read again after CTS and
# timing is repaired there instead of inside the tree step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export GFPM_FLOW_SDC          = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl

include $(PROJECT_DIR)/flow/backend.mk
