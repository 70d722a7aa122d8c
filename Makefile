# =============================================================================
# Makefile
# Build stages of the gfpm block
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
BUILD_DIR    ?= build/flow
NUM_CORES    ?= 8
FLOW_VARIANT ?= base

# The platform overwrites DONT_USE_CELLS from the design's config, so it is
# given here. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(abspath $(BUILD_DIR)) \
    FLOW_VARIANT=$(FLOW_VARIANT) \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS="$(DONT_USE)" \
    $(if $(NUM_CHANNELS),VERILOG_TOP_PARAMS="NUM_CHANNELS $(NUM_CHANNELS)")

RESULTS = $(BUILD_DIR)/results/asap7/gfpm/$(FLOW_VARIANT)
STAMPS  = $(BUILD_DIR)/stamps/$(FLOW_VARIANT)

RTL_FILES     = $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
SDC_FILES     = constraints/gfpm_flow.sdc constraints/gfpm_core.sdc constraints/gfpm_scan.sdc
SETTINGS      = flow/config.mk
SETTINGS_TEXT = $(DONT_USE) $(NUM_CHANNELS) $(RTL_FILES)

SYNTH_INPUTS     = $(RTL_FILES) $(SDC_FILES) $(SETTINGS) flow/synth.tcl
FLOORPLAN_INPUTS = $(SETTINGS) flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS     = $(SETTINGS) flow/scan_stitch.tcl flow/place_repair.tcl

.PHONY: all synth floorplan place check timing clean FORCE
all: place

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# A stage is redone when the hash of its inputs, and of the stage before it,
# differs from the one in its stamp. File dates play no part. Of this Makefile
# only the dont-use list and the channel count enter the hash, so that new
# check targets leave the stamps alone.
define stage_hash
$$(cat $(1) $(wildcard $(2)) | sha256sum | cut -c1-32)$$(echo '$(SETTINGS_TEXT)' | sha256sum | cut -c1-8)
endef

define run_stage
	@mkdir -p $(STAMPS)
	@hash=$(call stage_hash,$(2),$(3)); \
	if [ "$$hash" = "$$(cat $@ 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $@ && $(ORFS) $(4) && echo $$hash > $@; \
	fi
endef

define run_command_stage
	@mkdir -p $(STAMPS)
	@hash=$(call stage_hash,$(2),$(3)); \
	if [ "$$hash" = "$$(cat $@ 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $@ && $(4) && echo $$hash > $@; \
	fi
endef

synth: $(STAMPS)/synth
$(STAMPS)/synth: FORCE
	$(call run_stage,synth,$(SYNTH_INPUTS),,clean_synth do-yosys-canonicalize do-yosys do-1_synth)
	@cp $(RESULTS)/1_2_yosys.v $(BUILD_DIR)/gfpm_$(FLOW_VARIANT)_synth.v

floorplan: $(STAMPS)/floorplan
$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(STAMPS)/synth,do-floorplan)
	@cp $(RESULTS)/2_floorplan.odb $(BUILD_DIR)/gfpm_$(FLOW_VARIANT)_floorplan.odb

place: $(STAMPS)/place
$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call run_stage,place,$(PLACE_INPUTS),$(STAMPS)/floorplan,do-place)
	@cp $(RESULTS)/3_place.odb $(BUILD_DIR)/gfpm_$(FLOW_VARIANT)_placed.odb

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check: place
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb \
	    openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

timing: place
	for mode in func shift; do \
	    ODB=$(RESULTS)/3_place.odb MODE=$$mode openroad -no_init -exit -threads $(NUM_CORES) \
	        scripts/report_timing.tcl > $(BUILD_DIR)/gfpm_$(FLOW_VARIANT)_placed_$$mode.timing || exit 1; \
	done

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The README names `make ci` as the test command. Each step counts as one test
# and the last line gives the totals.
SIGNOFF_FAST = lock,design,bench,coverage,mutants

.PHONY: ci model-test saturation gate-vias
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# Counters preset near the top by deposit, on the RTL only
saturation:
	NUM_CORES=$(NUM_CORES) tests/saturation/run_saturation.sh

# The router-via check of the gate via stage on three small layouts
gate-vias:
	tests/gate_vias/run_gate_vias.sh

ci:
	@rm -f $(BUILD_DIR)/ci_results; mkdir -p $(BUILD_DIR)
	@for step in model-test saturation gate-vias ci-signoff eco1-bench place check ci-placed ci-early; do \
	    if $(MAKE) --no-print-directory $$step; then echo "pass $$step" >> $(BUILD_DIR)/ci_results; \
	    else echo "fail $$step" >> $(BUILD_DIR)/ci_results; fi; \
	done
	@cat $(BUILD_DIR)/ci_results
	@passed=$$(grep -c '^pass' $(BUILD_DIR)/ci_results); failed=$$(grep -c '^fail' $(BUILD_DIR)/ci_results); \
	    echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-signoff:
	signoff run signoff/gfpm.toml --only $(SIGNOFF_FAST) --out build/signoff/ci

ci-placed: place
	PLACED_ODB=$(RESULTS)/3_place.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/check_placed.tcl

ci-early: place
	signoff run signoff/gfpm.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

clean:
	rm -rf $(BUILD_DIR)/results/asap7/gfpm/$(FLOW_VARIANT) $(BUILD_DIR)/logs/asap7/gfpm/$(FLOW_VARIANT) \
	    $(BUILD_DIR)/objects/asap7/gfpm/$(FLOW_VARIANT) $(BUILD_DIR)/reports/asap7/gfpm/$(FLOW_VARIANT) $(STAMPS)

FORCE:

# -----------------------------------------------------------------------------
# Back end
# -----------------------------------------------------------------------------

CTS_INPUTS   = $(SETTINGS) flow/backend.mk flow/cts.tcl flow/clock_gates.tcl flow/clock_join.tcl flow/post_cts.tcl flow/hold.tcl
GRT_INPUTS   = $(SETTINGS) flow/backend.mk flow/route.tcl flow/grt_repair.tcl
ROUTE_INPUTS = $(SETTINGS) flow/backend.mk
ECO_INPUTS   = $(SETTINGS) flow/backend.mk flow/eco_passes.mk flow/eco.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco_judge.tcl flow/route.tcl constraints/gfpm_eco.sdc \
               constraints/gfpm_scan_ports.sdc constraints/gfpm_shift_ports.sdc
PINS_INPUTS  = $(SETTINGS) flow/backend.mk flow/clock_pins.tcl flow/eco_common.tcl flow/eco_route.tcl flow/route.tcl \
               constraints/gfpm_func.sdc constraints/gfpm_core.sdc constraints/gfpm_scan_ports.sdc constraints/gfpm_shift_ports.sdc
SCANCLK_INPUTS = $(SETTINGS) flow/backend.mk flow/scan_clock.tcl flow/eco_common.tcl flow/eco_route.tcl flow/route.tcl \
               constraints/gfpm_shift.sdc constraints/gfpm_scan.sdc constraints/gfpm_shift_ports.sdc
ALONE_INPUTS = $(SETTINGS) flow/backend.mk flow/eco_alone.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco_judge.tcl flow/route.tcl \
               constraints/gfpm_eco.sdc constraints/gfpm_scan_ports.sdc constraints/gfpm_shift_ports.sdc
GATEVIAS_INPUTS = $(SETTINGS) flow/backend.mk flow/gate_vias.tcl flow/gate_vias.py flow/eco_common.tcl flow/eco_route.tcl \
               flow/route.tcl flow/eco_judge.tcl constraints/gfpm_eco.sdc
FINAL_INPUTS = $(SETTINGS) flow/backend.mk flow/final.tcl

# A placement copied into the results folder is taken up with PLACED=given.
PLACED_STAMP = $(if $(filter given,$(PLACED)),,$(STAMPS)/place)

# The stock metrics report took five minutes a stage here, and sign-off
# reports the same figures from extracted parasitics.
BACKEND_FLAGS = SKIP_REPORT_METRICS=1

.PHONY: cts grt route eco pins scanclk alone gatevias final views signoff

cts: $(STAMPS)/cts
$(STAMPS)/cts: $(PLACED_STAMP) FORCE
	$(call run_stage,cts,$(CTS_INPUTS),$(PLACED_STAMP),$(BACKEND_FLAGS) do-cts run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl RUN_LOG_NAME_STEM=4_2_hold)
	@cp $(RESULTS)/4_cts.odb $(BUILD_DIR)/gfpm_$(FLOW_VARIANT)_cts.odb

# Gated against free registers of the built tree at SS and FF, on placement
# parasitics (scripts/gate_tree.tcl)
.PHONY: gates
gates: cts
	@for corner in SS FF; do \
	    CORNER=$$corner ODB_FILE=$(RESULTS)/4_cts.odb REPORT_DIR=build/reports FLOW_HOME=$(FLOW_HOME) \
	        openroad -no_init -exit -threads $(NUM_CORES) scripts/gate_tree.tcl || exit 1; \
	done

grt: $(STAMPS)/grt
$(STAMPS)/grt: $(STAMPS)/cts FORCE
	$(call run_stage,grt,$(GRT_INPUTS),$(STAMPS)/cts,$(BACKEND_FLAGS) do-5_1_grt)
	@cp $(RESULTS)/5_1_grt.odb $(BUILD_DIR)/gfpm_$(FLOW_VARIANT)_grt.odb

route: $(STAMPS)/route
$(STAMPS)/route: $(STAMPS)/grt FORCE
	$(call run_stage,route,$(ROUTE_INPUTS),$(STAMPS)/grt,$(BACKEND_FLAGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@cp $(RESULTS)/5_route.odb $(BUILD_DIR)/gfpm_$(FLOW_VARIANT)_routed.odb

# Repair after routing, one corner a pass (flow/eco_passes.mk). Each pass
# starts from the one before. The result is then timed at SS, TT and FF, and
# further passes go to the first corner that fails (setup or slew at SS, hold
# at FF, hold at TT), up to ECO_MAX passes in all. The last pass becomes the
# routed database of the final stage. A pass after the first that stops is
# left out: the database before it is judged and kept.
include flow/eco_passes.mk
ECO_TARGET = run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_SDC=constraints/gfpm_eco.sdc
ECO_JUDGE  = run RUN_SCRIPT=$(CURDIR)/flow/eco_judge.tcl ECO_SDC=constraints/gfpm_eco.sdc
ECO_LOGS   = $(BUILD_DIR)/logs/asap7/gfpm/$(FLOW_VARIANT)

eco: $(STAMPS)/eco
$(STAMPS)/eco: $(STAMPS)/route FORCE
	$(call run_command_stage,eco,$(ECO_INPUTS),$(STAMPS)/route,$(MAKE) --no-print-directory eco-passes)

.PHONY: eco-passes
eco-passes:
	@input=$(abspath $(RESULTS))/5_3_fillcell.odb; pass=0; stopped=; queue="$(ECO_FIRST)"; \
	while [ -n "$$queue" ] && [ $$pass -lt $(ECO_MAX) ]; do \
	    for corner in $$queue; do \
	        pass=$$((pass + 1)); output=$(abspath $(RESULTS))/5_4_eco_$${pass}_$$corner.odb; \
	        if ! $(ORFS) $(BACKEND_FLAGS) $(ECO_TARGET) RUN_LOG_NAME_STEM=5_4_eco_$${pass}_$$corner \
	            ECO_LOG=$(abspath $(ECO_LOGS))/5_4_eco_$${pass}_$$corner.log \
	            ECO_CORNER=$$corner ECO_PASS=$$pass ODB_IN=$$input ODB_OUT=$$output; then \
	            test $$pass -gt 1 || exit 1; \
	            echo "eco: pass $$pass ($$corner) stopped, the database before it is kept"; \
	            stopped=1; break; \
	        fi; \
	        input=$$output; \
	    done; \
	    for corner in SS TT FF; do \
	        $(ORFS) $(BACKEND_FLAGS) $(ECO_JUDGE) RUN_LOG_NAME_STEM=5_4_judge_$${pass}_$$corner \
	            ECO_CORNER=$$corner ODB_IN=$$input SPEF_IN=$${input%.odb}.after.spef > /dev/null & \
	    done; \
	    wait; \
	    grep -h '^JUDGE' $(ECO_LOGS)/5_4_judge_$${pass}_*.log | tee $(ECO_LOGS)/5_4_judge_$$pass.txt; \
	    test $$(grep -c '^JUDGE' $(ECO_LOGS)/5_4_judge_$$pass.txt) -eq 3 || exit 1; \
	    queue=$$(awk '$$2 == "SS" && ($$4 < 0 || $$8 > 0) { print "SS"; exit } \
	                  $$2 == "FF" && $$6 < 0 { ff = 1 } $$2 == "TT" && $$6 < 0 { tt = 1 } \
	                  END { if (NR == 3 && ff) print "FF"; else if (NR == 3 && tt) print "TT" }' \
	                 $(ECO_LOGS)/5_4_judge_$$pass.txt | head -1); \
	    test -z "$$stopped" || break; \
	done; \
	cp $$input $(abspath $(RESULTS))/5_4_eco.odb; \
	cp $$input $(abspath $(RESULTS))/5_route.odb

# Register file clock pins within a margin of their tree's insertion limit at
# SS are fed from one level higher (flow/clock_pins.tcl).
PINS_TARGET = run RUN_SCRIPT=$(CURDIR)/flow/clock_pins.tcl CLOCK_PIN_SDC=constraints/gfpm_func.sdc

pins: $(STAMPS)/pins
$(STAMPS)/pins: $(STAMPS)/eco FORCE
	$(call run_command_stage,pins,$(PINS_INPUTS),$(STAMPS)/eco,$(MAKE) --no-print-directory eco-pins)

.PHONY: eco-pins
eco-pins:
	@$(ORFS) $(BACKEND_FLAGS) $(PINS_TARGET) RUN_LOG_NAME_STEM=5_5_clock_pins_SS ECO_CORNER=SS \
	    ODB_IN=$(abspath $(RESULTS))/5_4_eco.odb ODB_OUT=$(abspath $(RESULTS))/5_5_clock_pins_SS.odb

# Scan clock delayed ahead of the divided trees' muxes, so that its sinks in
# shift mode share one window at SS (flow/scan_clock.tcl).
SCANCLK_TARGET = run RUN_SCRIPT=$(CURDIR)/flow/scan_clock.tcl SCAN_CLOCK_SDC=constraints/gfpm_shift.sdc

scanclk: $(STAMPS)/scanclk
$(STAMPS)/scanclk: $(STAMPS)/pins FORCE
	$(call run_command_stage,scanclk,$(SCANCLK_INPUTS),$(STAMPS)/pins,$(MAKE) --no-print-directory eco-scanclk)

.PHONY: eco-scanclk
eco-scanclk:
	@$(ORFS) $(BACKEND_FLAGS) $(SCANCLK_TARGET) RUN_LOG_NAME_STEM=5_6_scan_clock_SS ECO_CORNER=SS \
	    ODB_IN=$(abspath $(RESULTS))/5_5_clock_pins_SS.odb ODB_OUT=$(abspath $(RESULTS))/5_6_scan_clock_SS.odb

# Hold at SS and then at FF, each corner read alone as the judge and sign-off
# read it (flow/eco_alone.tcl), on the scan clock stage's result (or ALONE_IN,
# as ECO 1 gives it), then judged
# at SS, TT and FF. The result is the routed database of the final stage.
ALONE_TARGET = run RUN_SCRIPT=$(CURDIR)/flow/eco_alone.tcl ECO_SDC=constraints/gfpm_eco.sdc

alone: $(STAMPS)/alone
$(STAMPS)/alone: $(STAMPS)/scanclk FORCE
	$(call run_command_stage,alone,$(ALONE_INPUTS),$(STAMPS)/scanclk,$(MAKE) --no-print-directory eco-alone)

.PHONY: eco-alone
eco-alone:
	@input=$(or $(ALONE_IN),$(abspath $(RESULTS))/5_6_scan_clock_SS.odb); step=7; \
	for corner in SS FF; do \
	    output=$(abspath $(RESULTS))/5_$${step}_alone_$$corner.odb; \
	    $(ORFS) $(BACKEND_FLAGS) $(ALONE_TARGET) RUN_LOG_NAME_STEM=5_$${step}_alone_$$corner \
	        ECO_CORNER=$$corner ODB_IN=$$input ODB_OUT=$$output || exit 1; \
	    input=$$output; step=$$((step + 1)); \
	done; \
	for corner in SS TT FF; do \
	    $(ORFS) $(BACKEND_FLAGS) $(ECO_JUDGE) RUN_LOG_NAME_STEM=5_9_judge_$$corner \
	        ECO_CORNER=$$corner ODB_IN=$$input SPEF_IN=$${input%.odb}.after.spef > /dev/null & \
	done; \
	wait; \
	grep -h '^JUDGE' $(ECO_LOGS)/5_9_judge_*.log | tee $(ECO_LOGS)/5_9_judge.txt; \
	test $$(grep -c '^JUDGE' $(ECO_LOGS)/5_9_judge.txt) -eq 3 || exit 1; \
	cp $$input $(abspath $(RESULTS))/5_route.odb

# Router vias beside a cell's own V1 cut (clock gate inputs) are listed on
# the hold stage's result and their nets routed again (flow/gate_vias.tcl),
# in up to three rounds, each on the result of the last; the stage fails if
# vias remain after the third. A database with none passes on unchanged; a
# changed one is judged at SS, TT and FF. The result is the routed database
# of the final stage.
GATEVIAS_TARGET = run RUN_SCRIPT=$(CURDIR)/flow/gate_vias.tcl

gatevias: $(STAMPS)/gatevias
$(STAMPS)/gatevias: $(STAMPS)/alone FORCE
	$(call run_command_stage,gatevias,$(GATEVIAS_INPUTS),$(STAMPS)/alone,$(MAKE) --no-print-directory eco-gatevias)

.PHONY: eco-gatevias
eco-gatevias:
	@input=$(abspath $(RESULTS))/5_8_alone_FF.odb; changed=0; clean=0; \
	rm -f $(abspath $(RESULTS))/5_10_gate_vias_*.after.spef; \
	for round in 1 2 3; do \
	    output=$(abspath $(RESULTS))/5_10_gate_vias_$$round.odb; \
	    $(ORFS) $(BACKEND_FLAGS) $(GATEVIAS_TARGET) RUN_LOG_NAME_STEM=5_10_gate_vias_$$round \
	        ODB_IN=$$input ODB_OUT=$$output GATEVIAS_CHANGED=$$changed || exit 1; \
	    log=$(ECO_LOGS)/5_10_gate_vias_$$round.log; \
	    if grep -q '^GATEVIAS none' $$log; then clean=1; break; fi; \
	    changed=1; \
	    if grep -q '^GATEVIAS after: 0 vias' $$log; then clean=1; break; fi; \
	    grep -q '^GATEVIAS after: [0-9]* vias remain' $$log || { echo "gatevias: round $$round has no result in $$log"; exit 1; }; \
	    input=$$output; \
	done; \
	test $$clean = 1 || { echo "gatevias: vias remain after round 3 ($$log)"; exit 1; }; \
	if [ $$changed = 1 ]; then \
	    test -f $${output%.odb}.after.spef || { echo "gatevias: no parasitics of $$output"; exit 1; }; \
	    for corner in SS TT FF; do \
	        $(ORFS) $(BACKEND_FLAGS) $(ECO_JUDGE) RUN_LOG_NAME_STEM=5_11_judge_$$corner \
	            ECO_CORNER=$$corner ODB_IN=$$output SPEF_IN=$${output%.odb}.after.spef > /dev/null & \
	    done; \
	    wait; \
	    grep -h '^JUDGE' $(ECO_LOGS)/5_11_judge_*.log | tee $(ECO_LOGS)/5_11_judge.txt; \
	    test $$(grep -c '^JUDGE' $(ECO_LOGS)/5_11_judge.txt) -eq 3 || exit 1; \
	fi; \
	cp $$output $(abspath $(RESULTS))/5_route.odb

final: $(STAMPS)/final
$(STAMPS)/final: $(STAMPS)/gatevias FORCE
	$(call run_stage,final,$(FINAL_INPUTS),$(STAMPS)/gatevias,$(BACKEND_FLAGS) do-finish do-gds)
	@$(MAKE) --no-print-directory views

# Hand-off views
include flow/views.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The target builds every stage from synthesis to GDS and views first. The
# command then judges the layout, and the own scripts read its parasitics and
# final netlist. Every script runs, and the target fails at the end if any did.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run, to be committed.
SIGNOFF_OUT   ?= build/signoff/gfpm
SIGNOFF_FLAGS ?=
OWNCHECK_ENV = ODB_FILE=$(RESULTS)/6_final.odb REPORT_DIR=build/reports

# make signoff signs off release 2.0 (the base variant) and then ECO 1 on its
# final database (flow/eco1.mk), each with the own checks, and fails at the end
# if either did.
.PHONY: signoff-base signoff-eco1
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-base || failed=1; \
	$(MAKE) --no-print-directory signoff-eco1 || failed=1; \
	exit $$failed

signoff-base: $(STAMPS)/final
	@mkdir -p build/reports
	signoff run signoff/gfpm.toml -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); \
	    echo $$? > build/reports/signoff.rc
	@failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	    MODE=$$mode CORNER=$$corner SPEF_FILE=$(SIGNOFF_OUT)/parasitics/$$corner.spef $(OWNCHECK_ENV) \
	        openroad -no_init -exit -threads 4 scripts/clock_report.tcl || failed=1; \
	done; done; \
	$(OWNCHECK_ENV) openroad -no_init -exit scripts/slvt_share.tcl || failed=1; \
	python3 scripts/scan_shift.py --netlist $(SIGNOFF_OUT)/layout/final.v \
	    --chains $(RESULTS)/scan_chains.txt || failed=1; \
	tests/xreset/run_xreset.sh rtl || failed=1; \
	tests/xreset/run_xreset.sh netlist $(RESULTS)/1_2_yosys.v || failed=1; \
	tests/xreset/run_xreset.sh netlist $(SIGNOFF_OUT)/layout/final.v || failed=1; \
	NUM_CORES=$(NUM_CORES) tests/saturation/run_saturation.sh || failed=1; \
	test "$$(cat build/reports/signoff.rc)" = 0 || failed=1; \
	exit $$failed

# -----------------------------------------------------------------------------
# ECO 1: error response for unmapped register addresses (flow/eco1.mk)
# -----------------------------------------------------------------------------

include flow/eco1.mk
