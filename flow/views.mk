# =============================================================================
# views.mk
# Hand-off views of the final database
# =============================================================================

# The views are rebuilt whole from the final stage's results. Each timing
# step is its own OpenROAD session at one corner, since a session with
# several corners loaded times the fast view with slow delays. Sessions run
# VIEWS_JOBS at a time with VIEWS_THREADS threads each.
VIEWS         ?= $(BUILD_DIR)/views/$(FLOW_VARIANT)
VIEWS_THREADS ?= $(if $(filter 1 2 3,$(NUM_CORES)),$(NUM_CORES),4)
VIEWS_JOBS    ?= $(shell jobs=$$(( $(NUM_CORES) / $(VIEWS_THREADS) )); echo $$(( jobs > 0 ? jobs : 1 )))

# RUN_NAME names the run in the manifest, as the run records name it.
RUN_NAME ?=

VIEWS_WORK  = $(VIEWS)/work
VIEWS_STEPS = $(VIEWS_WORK)/steps
VIEWS_RUN   = FLOW_HOME=$(FLOW_HOME) ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(VIEWS)/gfpm.spef \
              VIEWS_DIR=$(VIEWS) WORK_DIR=$(VIEWS_WORK)

VIEWS_CORNERS = SS TT FF
VIEWS_MODES   = func shift
VIEWS_FILES   = gfpm.gds gfpm.v gfpm.spef gfpm.lef $(VIEWS_CORNERS:%=gfpm_%.lib) $(VIEWS_MODES:%=gfpm_%.sdc) \
                reports/lef_check.txt reports/liberty_arcs.txt $(VIEWS_MODES:%=reports/sdc_compare_%.txt) \
                reports/cross_ratio_skew_func_SS.txt reports/cross_ratio_skew_func_FF.txt \
                reports/skew_summary.rst

.SECONDARY: $(VIEWS_MODES:%=$(VIEWS_STEPS)/sdc_%.done)

# $(call views_session,step,environment,script)
define views_session
	@echo "views: $(1)"
	@$(VIEWS_RUN) $(2) openroad -no_init -exit -threads $(VIEWS_THREADS) $(3) > $(VIEWS)/logs/$(1).log 2>&1 \
	    || { tail -n 20 $(VIEWS)/logs/$(1).log; echo "views: $(1) failed, see $(VIEWS)/logs/$(1).log"; exit 1; }
endef

.PHONY: views
views:
	@for file in 6_final.odb 6_final.gds 6_final.v; do \
	    test -s $(RESULTS)/$$file || { echo "views: no $(RESULTS)/$$file"; exit 1; }; \
	done
	@rm -rf $(VIEWS)/logs $(VIEWS)/reports $(VIEWS_WORK)
	@rm -f $(VIEWS)/gfpm.* $(VIEWS)/gfpm_* $(VIEWS)/MANIFEST.txt
	@mkdir -p $(VIEWS)/logs $(VIEWS)/reports $(VIEWS_STEPS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) $(VIEWS)/MANIFEST.txt || exit 1; \
	echo "views: $(VIEWS) written in $$(( $$(date +%s) - start )) s"

# -----------------------------------------------------------------------------
# Layout, netlist, parasitics and abstract
# -----------------------------------------------------------------------------

$(VIEWS_STEPS)/copy.done:
	cp $(RESULTS)/6_final.gds $(VIEWS)/gfpm.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/gfpm.v
	@touch $@

$(VIEWS_STEPS)/extract.done:
	$(call views_session,extract,,flow/views_extract.tcl)
	@touch $@

$(VIEWS)/reports/lef_check.txt: $(VIEWS_STEPS)/extract.done
	@python3 scripts/check_lef.py $(VIEWS)/gfpm.lef $(VIEWS_WORK)/ports.txt --report $@ > $(VIEWS)/logs/lef_check.log \
	    || { cat $(VIEWS)/logs/lef_check.log; exit 1; }

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Written at SS from the sources, then timed again from the written file. The
# comparison fails on any group, endpoint or port path more than 0.1 ps apart.
$(VIEWS_STEPS)/sdc_%.done: $(VIEWS_STEPS)/extract.done
	$(call views_session,write_sdc_$*,MODE=$* CORNER=SS TIMING_FILE=$(VIEWS_WORK)/sdc_timing_$*_source.txt,flow/write_sdc.tcl)
	@touch $@

$(VIEWS)/reports/sdc_compare_%.txt: $(VIEWS_STEPS)/sdc_%.done
	$(call views_session,check_sdc_$*,CORNER=SS SDC_FILE=$(VIEWS)/gfpm_$*.sdc TIMING_FILE=$(VIEWS_WORK)/sdc_timing_$*_written.txt,scripts/check_sdc.tcl)
	@python3 scripts/compare_sdc_timing.py $(VIEWS_WORK)/sdc_timing_$*_source.txt $(VIEWS_WORK)/sdc_timing_$*_written.txt \
	    --report $@ > $(VIEWS)/logs/sdc_compare_$*.log; status=$$?; \
	tail -n 1 $(VIEWS)/logs/sdc_compare_$*.log | sed 's/^/views: $* SDC: /'; exit $$status

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

$(VIEWS)/gfpm_%.lib: $(VIEWS_STEPS)/sdc_func.done
	$(call views_session,liberty_$*,CORNER=$*,flow/views.tcl)

$(VIEWS)/reports/liberty_arcs.txt: $(VIEWS_CORNERS:%=$(VIEWS)/gfpm_%.lib) $(VIEWS_STEPS)/extract.done
	@PORTS_FILE=$(VIEWS_WORK)/ports.txt REPORT_FILE=$@ LIBERTY_FILES="$(VIEWS_CORNERS:%=$(VIEWS)/gfpm_%.lib)" \
	    openroad -no_init -exit scripts/check_liberty.tcl > $(VIEWS)/logs/liberty_arcs.log 2>&1 \
	    || { tail -n 5 $(VIEWS)/logs/liberty_arcs.log; exit 1; }
	@grep '^check_liberty:' $(VIEWS)/logs/liberty_arcs.log | sed 's/^check_liberty/views: Liberty/'

# -----------------------------------------------------------------------------
# Cross-ratio skew
# -----------------------------------------------------------------------------

# The report's own limits make it exit with 1, which is a result here. Only a
# run without its verdict line counts as a failed step.
$(VIEWS_STEPS)/skew_%.done: $(VIEWS_STEPS)/sdc_func.done
	@echo "views: skew_$*"
	@$(VIEWS_RUN) MODE=func CORNER=$* SDC_FILE=$(VIEWS)/gfpm_func.sdc REPORT_DIR=$(VIEWS)/reports \
	    openroad -no_init -exit -threads $(VIEWS_THREADS) scripts/clock_report.tcl > $(VIEWS)/logs/skew_$*.log 2>&1; \
	status=$$?; \
	if [ $$status -gt 1 ] || ! grep -q '^clock_report: func $* \(PASS\|FAIL, \)' $(VIEWS)/logs/skew_$*.log; then \
	    tail -n 20 $(VIEWS)/logs/skew_$*.log; echo "views: skew_$* failed, see $(VIEWS)/logs/skew_$*.log"; exit 1; \
	fi
	@grep '^clock_report: func $* [0-9]* cross-ratio' $(VIEWS)/logs/skew_$*.log | sed 's/^clock_report/views: skew/'
	@touch $@

$(VIEWS)/reports/skew_summary.rst: $(VIEWS_STEPS)/skew_SS.done $(VIEWS_STEPS)/skew_FF.done
	python3 scripts/skew_summary.py $(VIEWS)/reports/cross_ratio_skew_func_SS.txt \
	    $(VIEWS)/reports/cross_ratio_skew_func_FF.txt --out $@

# -----------------------------------------------------------------------------
# Listing
# -----------------------------------------------------------------------------

$(VIEWS)/MANIFEST.txt: $(VIEWS_STEPS)/copy.done $(VIEWS)/reports/lef_check.txt \
                       $(VIEWS_MODES:%=$(VIEWS)/reports/sdc_compare_%.txt) $(VIEWS)/reports/liberty_arcs.txt \
                       $(VIEWS)/reports/skew_summary.rst
	python3 scripts/views_manifest.py --views $(VIEWS) --results $(RESULTS) --variant $(FLOW_VARIANT) \
	    --stamp $(STAMPS)/final --run "$(RUN_NAME)" --required $(VIEWS_FILES)
