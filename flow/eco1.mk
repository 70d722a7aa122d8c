# =============================================================================
# eco1.mk
# ECO 1 on release 2.0's final database: sources, flow variant and sign-off
# =============================================================================

# rtl/, tb/ and model/ stay as released. ECO 1's change is a set of patches in
# eco/eco1 that are applied to a copy under build/eco1/src; the copy is made
# afresh each time, and the stages that read it compare its content.
ECO1_SRC     = build/eco1/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))

# In make ci: the patches apply, and ECO 1's bench passes on the patched RTL
.PHONY: eco1-bench
eco1-bench: eco1-src
	signoff run signoff/gfpm_eco1.toml --only bench --out build/signoff/ci_eco1

.PHONY: eco1-src
eco1-src:
	@rm -rf $(ECO1_SRC); mkdir -p $(ECO1_SRC); cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch \
	        || { echo "eco1-src: $$patch does not apply"; exit 1; }; \
	    echo "eco1-src: $$patch applied"; \
	done

# -----------------------------------------------------------------------------
# Flow variant eco1 on the base variant's final database
# -----------------------------------------------------------------------------

# The new registers (RTL names), the ports they change, and the register of
# release 2.0 beside which each new register stands and takes its clock net,
# scan enable and chain place (specification, section 14).
ECO1_REGISTERS = u_regs.write_error u_regs.read_error
ECO1_PORTS     = axi_bresp[1] axi_rresp[1]
ECO1_BESIDE    = u_regs.write_error u_regs.axi_bvalid u_regs.read_error u_regs.axi_rvalid

ECO1_BASE    = base
ECO1_RESULTS = $(BUILD_DIR)/results/asap7/gfpm/eco1
ECO1_BASE_RESULTS = $(BUILD_DIR)/results/asap7/gfpm/$(ECO1_BASE)
ECO1_STAMPS  = $(BUILD_DIR)/stamps/eco1
ECO1_LOGS    = $(BUILD_DIR)/logs/asap7/gfpm/eco1
ECO1_MAKE    = $(MAKE) --no-print-directory FLOW_VARIANT=eco1
ECO1_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD_DIR)) FLOW_VARIANT=eco1 \
    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(BACKEND_FLAGS)

ECO1_EDIT_INPUTS = $(SETTINGS) flow/backend.mk flow/eco1.tcl flow/eco1_cone.tcl flow/eco1_reference.tcl \
                   flow/eco_common.tcl flow/eco_route.tcl flow/route.tcl

# Synthesis of the patched RTL with the base flow: the reference of equiv,
# and the source of the new cells
.PHONY: eco1-synth eco1-edit eco1-alone eco1-gatevias eco1-final eco1
eco1-synth: eco1-src
	@$(ECO1_MAKE) synth VERILOG_FILES="$(abspath $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))"

# The edit on the base's final database (flow/eco1.tcl), which make final
# builds; its content enters the hash. The same logic grafted into the base's
# synthesized netlist is the reference of sign-off's equivalence check
# (flow/eco1_reference.tcl).
eco1-edit: eco1-synth
	@mkdir -p $(ECO1_STAMPS)
	@for file in 6_final.odb scan_chains.txt 5_route.sdc; do \
	    test -s $(ECO1_BASE_RESULTS)/$$file || { echo "eco1-edit: no $(ECO1_BASE_RESULTS)/$$file (make final first)"; exit 1; }; \
	done
	@hash=$$(cat $(ECO1_EDIT_INPUTS) $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_BASE_RESULTS)/1_2_yosys.v $(ECO1_BASE_RESULTS)/6_final.odb \
	    $(ECO1_BASE_RESULTS)/scan_chains.txt | sha256sum | cut -c1-32)$$(echo '$(ECO1_REGISTERS) $(ECO1_PORTS) $(ECO1_BESIDE)' | sha256sum | cut -c1-8); \
	if [ "$$hash" = "$$(cat $(ECO1_STAMPS)/edit 2>/dev/null)" ]; then echo "eco1-edit: up to date"; exit 0; fi; \
	rm -f $(ECO1_STAMPS)/edit; \
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_cone.tcl RUN_LOG_NAME_STEM=5_5_eco1_cone \
	    ECO1_NETLIST=$(abspath $(ECO1_RESULTS))/1_2_yosys.v ECO1_CONE=$(abspath $(ECO1_RESULTS))/eco1_cone.txt \
	    ECO1_REGISTERS="$(ECO1_REGISTERS)" ECO1_PORTS="$(ECO1_PORTS)" || exit 1; \
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_reference.tcl RUN_LOG_NAME_STEM=5_5_eco1_reference \
	    ECO1_BASE_NETLIST=$(abspath $(ECO1_BASE_RESULTS))/1_2_yosys.v ECO1_CONE=$(abspath $(ECO1_RESULTS))/eco1_cone.txt \
	    ECO1_BESIDE="$(ECO1_BESIDE)" ECO1_REFERENCE=$(abspath $(ECO1_RESULTS))/1_2_eco1_reference.v || exit 1; \
	test -s $(ECO1_RESULTS)/1_2_eco1_reference.v || { echo "eco1-edit: no reference netlist written"; exit 1; }; \
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_6_eco1 \
	    ODB_IN=$(abspath $(ECO1_BASE_RESULTS))/6_final.odb ODB_OUT=$(abspath $(ECO1_RESULTS))/5_6_eco1.odb \
	    ECO1_CONE=$(abspath $(ECO1_RESULTS))/eco1_cone.txt ECO1_BESIDE="$(ECO1_BESIDE)" \
	    ECO1_CHAINS_IN=$(abspath $(ECO1_BASE_RESULTS))/scan_chains.txt \
	    ECO1_CHAINS_OUT=$(abspath $(ECO1_RESULTS))/scan_chains.txt || exit 1; \
	test -s $(ECO1_RESULTS)/5_6_eco1.odb || { echo "eco1-edit: no database written"; exit 1; }; \
	echo $$hash > $(ECO1_STAMPS)/edit

# A later stage is redone when the content of its inputs or the stamp of the
# stage before it changed.
define eco1_stage
	@hash=$$(cat $(2) $(ECO1_STAMPS)/$(3) | sha256sum | cut -c1-32); \
	if [ "$$hash" = "$$(cat $(ECO1_STAMPS)/$(1) 2>/dev/null)" ]; then echo "eco1-$(1): up to date"; exit 0; fi; \
	rm -f $(ECO1_STAMPS)/$(1); \
	$(4) && echo $$hash > $(ECO1_STAMPS)/$(1)
endef

# Hold at SS and then FF, and the gate via stage, as in the base (Makefile)
eco1-alone: eco1-edit
	$(call eco1_stage,alone,$(ALONE_INPUTS),edit,$(ECO1_MAKE) eco-alone ALONE_IN=$(abspath $(ECO1_RESULTS))/5_6_eco1.odb)

eco1-gatevias: eco1-alone
	$(call eco1_stage,gatevias,$(GATEVIAS_INPUTS),alone,$(ECO1_MAKE) eco-gatevias)

# Final report and GDS, then the views, of ECO 1's database
eco1-final: eco1-gatevias
	$(call eco1_stage,final,$(FINAL_INPUTS) flow/views.mk,gatevias,cp $(ECO1_BASE_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc && $(ECO1_ORFS) do-finish do-gds && $(ECO1_MAKE) views)

eco1: eco1-final

# -----------------------------------------------------------------------------
# Sign-off of ECO 1 and the own checks on its database (Makefile, signoff)
# -----------------------------------------------------------------------------

ECO1_SIGNOFF_OUT ?= build/signoff/gfpm_eco1
ECO1_REPORTS      = build/reports/eco1
ECO1_OWNCHECK_ENV = ODB_FILE=$(ECO1_RESULTS)/6_final.odb REPORT_DIR=$(ECO1_REPORTS)

signoff-eco1: eco1
	@mkdir -p $(ECO1_REPORTS)
	signoff run signoff/gfpm_eco1.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT); \
	    echo $$? > $(ECO1_REPORTS)/signoff.rc
	@failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	    MODE=$$mode CORNER=$$corner SPEF_FILE=$(ECO1_SIGNOFF_OUT)/parasitics/$$corner.spef $(ECO1_OWNCHECK_ENV) \
	        openroad -no_init -exit -threads 4 scripts/clock_report.tcl || failed=1; \
	done; done; \
	$(ECO1_OWNCHECK_ENV) openroad -no_init -exit scripts/slvt_share.tcl || failed=1; \
	python3 scripts/scan_shift.py --netlist $(ECO1_SIGNOFF_OUT)/layout/final.v \
	    --chains $(ECO1_RESULTS)/scan_chains.txt --work build/owncheck/eco1/scan_shift \
	    --report $(ECO1_REPORTS)/scan_shift.txt || failed=1; \
	WORK=build/owncheck/eco1/xreset RTL_DIR=$(ECO1_SRC)/rtl tests/xreset/run_xreset.sh rtl || failed=1; \
	WORK=build/owncheck/eco1/xreset tests/xreset/run_xreset.sh netlist $(ECO1_RESULTS)/1_2_yosys.v || failed=1; \
	WORK=build/owncheck/eco1/xreset tests/xreset/run_xreset.sh netlist $(ECO1_SIGNOFF_OUT)/layout/final.v || failed=1; \
	test "$$(cat $(ECO1_REPORTS)/signoff.rc)" = 0 || failed=1; \
	exit $$failed
