# ---------------------------------------------------------------------------
# Makefile    Build, placement and CI of roraima_vpu
# ---------------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

DESIGN      := roraima_vpu
BUILD_DIR   := build/$(DESIGN)
LOG_DIR     := $(BUILD_DIR)/logs
DESIGN_JSON ?= design.json
FLOW_SDC    ?= constraints/$(DESIGN).func.sdc

export BUILD_DIR FLOW_SDC

RTL_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
OPENROAD    := openroad -exit -no_init
THREADS     := 8    # OpenROAD takes the same count from flow/settings.tcl
SIGNOFF     := signoff run signoff/$(DESIGN).toml -j $(THREADS)
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(FLOW_SDC)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

.PHONY: synth floorplan pdn taps global_place place clean_place
synth:        $(BUILD_DIR)/1_synth.v
floorplan:    $(BUILD_DIR)/2_floorplan.odb
pdn:          $(BUILD_DIR)/3_pdn.odb
taps:         $(BUILD_DIR)/4_taps.odb
global_place: $(BUILD_DIR)/5_global_place.odb
place:        $(BUILD_DIR)/6_detail_place.odb

# A stage is redone when the content of its inputs changes, not their dates,
# because a fresh checkout dates every file anew. Each stage depends on a
# stamp that is rewritten only when the hashes of its inputs differ. The
# new hashes go to a file of the process's own, since the sign-off's steps
# run side by side and each checks the stamps.
STAMP_DIR := $(BUILD_DIR)/stamps

INPUTS_1_synth        = $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/settings.tcl
INPUTS_2_floorplan    = flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON)
INPUTS_3_pdn          = flow/pdn.tcl $(FLOW_COMMON)
INPUTS_4_taps         = flow/taps.tcl $(FLOW_COMMON)
INPUTS_5_global_place = flow/global_place.tcl flow/scan.tcl $(FLOW_COMMON)
INPUTS_6_detail_place = flow/detail_place.tcl $(FLOW_COMMON)

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(INPUTS_$*) > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

.PHONY: FORCE
FORCE:

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.sha
	@mkdir -p $(LOG_DIR)
	RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(STAMP_DIR)/2_floorplan.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(STAMP_DIR)/3_pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/3_pdn.log

$(BUILD_DIR)/4_taps.odb: $(BUILD_DIR)/3_pdn.odb $(STAMP_DIR)/4_taps.sha
	$(OPENROAD) flow/taps.tcl 2>&1 | tee $(LOG_DIR)/4_taps.log

$(BUILD_DIR)/5_global_place.odb: $(BUILD_DIR)/4_taps.odb $(STAMP_DIR)/5_global_place.sha
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/5_global_place.log

$(BUILD_DIR)/6_detail_place.odb: $(BUILD_DIR)/5_global_place.odb $(STAMP_DIR)/6_detail_place.sha
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOG_DIR)/6_detail_place.log

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

.PHONY: image
image: runs/$(DESIGN)_placed.png

runs/$(DESIGN)_placed.png: $(BUILD_DIR)/6_detail_place.odb scripts/layout_image.py
	rm -f $@
	klayout -zz -r scripts/layout_image.py -rd layout=$(BUILD_DIR)/6_detail_place.def -rd image=$@ \
	    > $(LOG_DIR)/image.log 2>&1
	test -s $@

clean_place:
	rm -f $(BUILD_DIR)/*.odb $(BUILD_DIR)/1_synth.v

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

PLACED := $(BUILD_DIR)/5_global_place.odb
BAD_FLOORPLAN := tests/cases/floorplan_data_out_west.tcl

.PHONY: check-floorplan check-floorplan-bad check-macro-tracks-bad early
check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py $(PLACED)

# Settings that move data out to the west edge must be refused, for that reason
check-floorplan-bad: $(PLACED)
	@if python3 scripts/check_floorplan.py $(PLACED) --settings $(BAD_FLOORPLAN) \
	        --report $(BUILD_DIR)/reports/floorplan_bad.json > $(BUILD_DIR)/reports/floorplan_bad.txt; then \
	    echo "the floorplan check passed $(BAD_FLOORPLAN)"; exit 1; \
	fi
	grep "FAIL  settings: pin group data_out" $(BUILD_DIR)/reports/floorplan_bad.txt

# A macro moved off the M4 track grid must be refused, for that reason
check-macro-tracks-bad: $(PLACED)
	@mkdir -p $(BUILD_DIR)/reports
	@if CHECK_DB=$(PLACED) $(OPENROAD) tests/cases/macro_tracks/raised_macro.tcl \
	        > $(BUILD_DIR)/reports/macro_tracks_bad.txt 2>&1; then \
	    echo "the macro track check passed a raised macro"; exit 1; \
	fi
	grep "macro pins on their tracks" $(BUILD_DIR)/reports/macro_tracks_bad.txt
	grep "macro pins lie between tracks" $(BUILD_DIR)/reports/macro_tracks_bad.txt

early: $(PLACED)
	$(SIGNOFF) --early $(PLACED)

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

CI_LOG_DIR     := $(LOG_DIR)/ci
CI_SIDE_STEPS  := ci-function ci-model unit-host
CI_CHECK_STEPS := early check-floorplan check-floorplan-bad check-macro-tracks-bad
CI_SIDE_CORES  := 6
CI_SIDE_NICE   := 10

.PHONY: ci ci-function ci-model ci-flow
ci-function:
	signoff run signoff/$(DESIGN).toml -j $(CI_SIDE_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD_DIR)/ci_function

ci-model:
	python3 -m pytest -q model

# Host port and bridge power-up testbenches of vpu_host alone
.PHONY: unit-host
unit-host:
	bash tests/unit/run_host.sh
	bash tests/unit/run_power_up.sh

ci-flow: synth floorplan pdn taps global_place

# The flow sets the length of CI, so the function and model steps run beside
# it at nice 10 on six cores. This cannot make a mutant look hung, because
# the sign-off limits each mutant run by processor time. After a failed flow
# the checks of the placed database run one at a time, since each would start
# the missing stages again. Every step runs, so that one failure does not hide
# the others.
ci:
	@rm -rf $(CI_LOG_DIR)
	@mkdir -p $(CI_LOG_DIR)
	@step() { \
	    start=$$SECONDS; \
	    if "$$@" > $(CI_LOG_DIR)/$$name.log 2>&1; then result=passed; else result=failed; fi; \
	    echo "$$result $$((SECONDS - start))" > $(CI_LOG_DIR)/$$name.result; \
	}; \
	for name in $(CI_SIDE_STEPS); do \
	    step nice -n $(CI_SIDE_NICE) $(MAKE) --no-print-directory $$name & \
	done; \
	echo "==== ci-flow"; \
	start=$$SECONDS; \
	if $(MAKE) --no-print-directory ci-flow; then flow=passed; else flow=failed; fi; \
	echo "==== ci-flow $$flow in $$((SECONDS - start)) s"; \
	for name in $(CI_CHECK_STEPS); do \
	    step $(MAKE) --no-print-directory $$name & \
	    if [ $$flow = failed ]; then wait $$!; fi; \
	done; \
	wait; \
	failed=0; \
	[ $$flow = passed ] || failed=1; \
	for name in $(CI_SIDE_STEPS) $(CI_CHECK_STEPS); do \
	    echo "==== $$name"; \
	    cat $(CI_LOG_DIR)/$$name.log 2>/dev/null || true; \
	    result=failed; seconds=?; \
	    if [ -f $(CI_LOG_DIR)/$$name.result ]; then read result seconds < $(CI_LOG_DIR)/$$name.result; fi; \
	    echo "==== $$name $$result in $$seconds s"; \
	    [ "$$result" = passed ] || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words ci-flow $(CI_SIDE_STEPS) $(CI_CHECK_STEPS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

include flow/backend.mk
include flow/checks.mk
include flow/ir.mk
include flow/units.mk
include flow/handoff.mk
include flow/proofs.mk

# The whole flow to GDS, then the views, the sign-off command in every
# mode, corner and group, and the project's own checks. These steps read
# only the final stage's files, so they run side by side, each with its
# own log, and so do the proofs of the surviving mutants, which read only
# the RTL. The IR map at the workload's activity and the hand-off views
# follow, since they read the sign-off run's power and reports. With
# FLOW_RUN and SIGNOFF_RUN named, the generated tables of the integration
# notes are written again from this build before the views check them.
# Every step runs, so that one failure does not hide the others. SIGNOFF
# OPEN passes, because its misses are listed in signoff/pending. In the
# same way a failing own step whose row own:STEP stands in signoff/pending
# is counted as open, not passed, and the run ends in a failure only for a
# step that failed without such a row. SIGNOFF_RECORD=--record writes the
# run's figures to runs/signoff.csv.
SIGNOFF_STEPS  := views signoff-run checks checks-bad mutant-proofs mutant-proofs-bad unit-host
SIGNOFF_AFTER   = ir-workload $(if $(FLOW_RUN),integration-doc) handoff
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-run
signoff-run: final
	$(SIGNOFF) $(SIGNOFF_RECORD)

signoff:
	@mkdir -p $(LOG_DIR)/signoff_steps
	@echo "==== final"; \
	if ! $(MAKE) --no-print-directory final; then echo "==== final failed"; echo "0 passed, 1 failed"; exit 1; fi; \
	rm -f $(LOG_DIR)/signoff_steps/*.rc; \
	for step in $(SIGNOFF_STEPS); do \
	    ( if $(MAKE) --no-print-directory $$step > $(LOG_DIR)/signoff_steps/$$step.log 2>&1; \
	      then echo 0; else echo 1; fi > $(LOG_DIR)/signoff_steps/$$step.rc ) & \
	done; wait; \
	for step in $(SIGNOFF_AFTER); do \
	    if $(MAKE) --no-print-directory $$step > $(LOG_DIR)/signoff_steps/$$step.log 2>&1; \
	    then echo 0; else echo 1; fi > $(LOG_DIR)/signoff_steps/$$step.rc; \
	done; \
	passed=1; open=0; failed=0; \
	for step in $(SIGNOFF_STEPS) $(SIGNOFF_AFTER); do \
	    echo "==== $$step"; cat $(LOG_DIR)/signoff_steps/$$step.log; \
	    if [ "$$(cat $(LOG_DIR)/signoff_steps/$$step.rc 2>/dev/null)" = 0 ]; then \
	        passed=$$((passed + 1)); \
	    elif grep -q "^own:$$step " signoff/pending; then \
	        open=$$((open + 1)); echo "==== $$step failed, open: $$(grep "^own:$$step " signoff/pending)"; \
	    else \
	        failed=$$((failed + 1)); echo "==== $$step failed"; \
	    fi; \
	done; \
	echo "$$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0
