# ---------------------------------------------------------------------------
# handoff.mk    Hand-off views for chip integration
# ---------------------------------------------------------------------------

# Prerequisites below name CHECK_REPORTS and VIEW_DIR, which must be set first
ifndef CHECK_REPORTS
$(error flow/handoff.mk is included before flow/checks.mk)
endif

HANDOFF_IR_MAP  ?= $(BUILD_DIR)/ir_workload/ir_map.png
SIGNOFF_REPORT  ?= build/signoff/$(DESIGN)/report.json
FLOW_RUN        ?=
SIGNOFF_RUN     ?=

HANDOFF_CORNERS := SS FF
HANDOFF_MODES   := func shift
HANDOFF_VIEWS   := $(VIEW_DIR)/$(DESIGN).gds \
                   $(VIEW_DIR)/$(DESIGN).lef \
                   $(HANDOFF_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.lib) \
                   $(VIEW_DIR)/$(DESIGN).v \
                   $(HANDOFF_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.spef) \
                   $(HANDOFF_MODES:%=$(VIEW_DIR)/$(DESIGN)_%.sdc) \
                   $(VIEW_DIR)/$(DESIGN)_ir.png \
                   $(VIEW_DIR)/$(DESIGN)_pins.csv \
                   $(VIEW_DIR)/$(DESIGN)_integration.rst

NOTES_INPUTS = --def $(BUILD_DIR)/final.def --database $(BUILD_DIR)/final.odb \
               --lef $(VIEW_DIR)/$(DESIGN).lef \
               $(HANDOFF_CORNERS:%=--liberty $(VIEW_DIR)/$(DESIGN)_%.lib) \
               --signoff-report $(SIGNOFF_REPORT) \
               --port-skew $(CHECK_REPORTS)/port-skew.txt --scan-shift $(CHECK_REPORTS)/scan-shift.txt

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------

# The build files are hashed with the scripts, so that a view is copied or
# written again only when the content of what it comes from has changed.
INPUTS_handoff_gds     = $(BUILD_DIR)/final.gds
INPUTS_handoff_netlist = $(BUILD_DIR)/final.v
INPUTS_handoff_spef    = $(BUILD_DIR)/final.spef
INPUTS_handoff_ir      = $(HANDOFF_IR_MAP)
INPUTS_handoff_pins    = scripts/integration_tables.py $(BUILD_DIR)/final.def
INPUTS_handoff_notes   = scripts/integration_tables.py doc/integration.rst $(BUILD_DIR)/final.def \
                         $(BUILD_DIR)/final.odb $(VIEW_DIR)/$(DESIGN).lef \
                         $(HANDOFF_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.lib) $(SIGNOFF_REPORT) \
                         $(CHECK_REPORTS)/port-skew.txt $(CHECK_REPORTS)/scan-shift.txt
INPUTS_view_sdc_func   = flow/view_sdc.tcl flow/settings.tcl flow/load.tcl constraints/$(DESIGN).func.sdc \
                         $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
INPUTS_view_sdc_shift  = flow/view_sdc.tcl flow/settings.tcl flow/load.tcl constraints/$(DESIGN).shift.sdc \
                         $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef

# final.odb, final.def, final.v and final.spef come with final.gds
HANDOFF_STAMPS := handoff_gds handoff_netlist handoff_spef handoff_pins view_sdc_func view_sdc_shift
$(HANDOFF_STAMPS:%=$(STAMP_DIR)/%.sha): $(BUILD_DIR)/final.gds

# The IR map at the workload's activity has a rule of its own, outside this file
$(STAMP_DIR)/handoff_ir.sha: $(HANDOFF_IR_MAP)

# The reports of the sign-off command and the own checks are never made
# here, because each takes a sign-off run. A missing report stops the target.
$(STAMP_DIR)/handoff_notes.sha: $(BUILD_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).lef \
        $(HANDOFF_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.lib) $(SIGNOFF_REPORT) \
        $(CHECK_REPORTS)/port-skew.txt $(CHECK_REPORTS)/scan-shift.txt

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

.PHONY: handoff
handoff: $(VIEW_DIR)/SHA256SUMS
	@echo "hand-off views in $(VIEW_DIR):"
	@cd $(VIEW_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) SHA256SUMS

$(VIEW_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(VIEW_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > $(@F).new && mv -f $(@F).new $(@F)

$(VIEW_DIR)/$(DESIGN).gds: $(STAMP_DIR)/handoff_gds.sha
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final.gds $@

# The abstract's script writes the netlist too, so it goes first
$(VIEW_DIR)/$(DESIGN).v: $(STAMP_DIR)/handoff_netlist.sha | $(VIEW_DIR)/$(DESIGN).lef
	cp $(BUILD_DIR)/final.v $@

# The kit has one set of extraction rules, so both corners get the same
# parasitics, extracted once by the final stage.
$(VIEW_DIR)/$(DESIGN)_%.spef: $(STAMP_DIR)/handoff_spef.sha
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final.spef $@

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(STAMP_DIR)/view_sdc_%.sha
	@mkdir -p $(LOG_DIR)
	VIEW_MODE=$* FLOW_SDC=constraints/$(DESIGN).$*.sdc $(OPENROAD) flow/view_sdc.tcl 2>&1 | tee $(LOG_DIR)/view_sdc_$*.log
	test -s $@

$(VIEW_DIR)/$(DESIGN)_ir.png: $(STAMP_DIR)/handoff_ir.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_IR_MAP) $@

$(VIEW_DIR)/$(DESIGN)_pins.csv: $(STAMP_DIR)/handoff_pins.sha
	@mkdir -p $(@D)
	python3 scripts/integration_tables.py pins $(BUILD_DIR)/final.def --csv $@

# The notes go out as committed, once their generated tables match this build
$(VIEW_DIR)/$(DESIGN)_integration.rst: $(STAMP_DIR)/handoff_notes.sha
	python3 scripts/integration_tables.py check doc/integration.rst $(NOTES_INPUTS)
	cp doc/integration.rst $@

# ---------------------------------------------------------------------------
# Integration notes
# ---------------------------------------------------------------------------

# Rewrites the generated tables of doc/integration.rst from the build. The
# runs that made the build must be named, for example
#   make integration-doc FLOW_RUN=F12 SIGNOFF_RUN=SO2
.PHONY: integration-doc
integration-doc: $(VIEW_DIR)/$(DESIGN).lef $(HANDOFF_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.lib)
	python3 scripts/integration_tables.py write doc/integration.rst $(NOTES_INPUTS) \
	    --flow-run "$(FLOW_RUN)" --signoff-run "$(SIGNOFF_RUN)"

# ---------------------------------------------------------------------------
# Failure cases
# ---------------------------------------------------------------------------

# Each runs the notes check on a bad input, as the cases of checks.mk do
INTEGRATION_CASES := tests/cases/integration
INTEGRATION_BAD   := notes-row-missing-bad notes-other-database-bad

RUN_notes-row-missing-bad     = sed -f $(INTEGRATION_CASES)/drop_in_valid_row.sed doc/integration.rst \
                                    > $(CHECK_DIR)/integration_row_missing.rst && \
                                python3 scripts/integration_tables.py check $(CHECK_DIR)/integration_row_missing.rst \
                                    $(NOTES_INPUTS)
CAUSE_notes-row-missing-bad   = ^INTEGRATION FAIL: region pins of .* differs from the build

RUN_notes-other-database-bad  = python3 scripts/integration_tables.py check doc/integration.rst \
                                    $(filter-out --signoff-report $(SIGNOFF_REPORT),$(NOTES_INPUTS)) \
                                    --signoff-report $(INTEGRATION_CASES)/report_other_database.json
CAUSE_notes-other-database-bad = ^INTEGRATION FAIL: .*report_other_database.json was made from another final.odb

.PHONY: integration-bad $(INTEGRATION_BAD)
$(INTEGRATION_BAD):
	@mkdir -p $(CHECK_REPORTS); $(call expect_failure,$@)

integration-bad:
	@mkdir -p $(CHECK_REPORTS); failed=""; \
	$(foreach name,$(INTEGRATION_BAD),{ $(call expect_failure,$(name)); } || failed="$$failed $(name)";) \
	if [ -n "$$failed" ]; then echo "failure cases not shown:$$failed"; exit 1; fi; \
	echo "every failure case failed as expected: $(INTEGRATION_BAD)"
