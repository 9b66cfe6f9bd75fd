# ---------------------------------------------------------------------------
# checks.mk    Own checks beside signoff and their failure cases
# ---------------------------------------------------------------------------

# The routed files by default. For the placed database, name it for all three:
#   CHECK_ODB=build/checks/placed/6_detail_place.odb
#   CHECK_NETLIST=build/checks/placed/6_detail_place.odb CHECK_SPEF=
# An empty CHECK_SPEF estimates parasitics from placement, and the reports
# say so. The databases are never prerequisites, so that no flow stage runs.
CHECK_DIR     ?= build/checks
CHECK_ODB     ?= $(BUILD_DIR)/final.odb
CHECK_NETLIST ?= $(BUILD_DIR)/final.v
CHECK_SPEF    ?= $(BUILD_DIR)/final.spef
CHECK_REPORTS := $(CHECK_DIR)/reports
CHECK_CASES   := tests/cases

SPEF_OPTION = $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

CHECK_NAMES := scan-shift four-state vt-share utilization port-skew loop-report

RUN_scan-shift  = python3 scripts/scan_shift.py $(CHECK_NETLIST) --out $(CHECK_DIR)/scan_shift
RUN_four-state  = bash scripts/four_state.sh --out $(CHECK_DIR)/four_state
RUN_vt-share    = python3 scripts/vt_share.py $(CHECK_NETLIST)
RUN_utilization = python3 scripts/utilization.py $(CHECK_ODB)
RUN_port-skew   = python3 scripts/port_skew.py $(CHECK_ODB) $(SPEF_OPTION) --out $(CHECK_DIR)/port_skew
RUN_loop-report = python3 scripts/loop_report.py $(CHECK_ODB) $(SPEF_OPTION) --out $(CHECK_DIR)/loop_report

.PHONY: checks $(CHECK_NAMES)
$(CHECK_NAMES):
	@mkdir -p $(CHECK_REPORTS)
	$(RUN_$@) 2>&1 | tee $(CHECK_REPORTS)/$@.txt

# Every check runs, so that one failure does not hide the others
checks:
	@mkdir -p $(CHECK_REPORTS); failed=""; \
	$(foreach name,$(CHECK_NAMES),echo "==== $(name)"; \
	    ( $(RUN_$(name)) ) 2>&1 | tee $(CHECK_REPORTS)/$(name).txt || failed="$$failed $(name)";) \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(CHECK_NAMES)"

# ---------------------------------------------------------------------------
# Failure cases
# ---------------------------------------------------------------------------

# Each case runs a check on a bad input. It passes only when the check fails
# and its output holds the line that names the expected cause.
BAD_NAMES := scan-shift-bad scan-enable-bad four-state-bad vt-share-bad utilization-bad port-skew-bad loop-report-bad \
             loop-rises-bad loop-stall-bad loop-pause-bad scan-margin-bad

RUN_scan-shift-bad      = python3 scripts/scan_shift.py $(CHECK_ODB) --edit $(CHECK_CASES)/scan_shift/swapped_link.tcl \
                              --out $(CHECK_DIR)/scan_shift_bad
CAUSE_scan-shift-bad    = ^SCAN SHIFT FAIL: chain [0-9]+: starts at scan_in\[[0-9]+\] and ends at scan_out

RUN_scan-enable-bad     = python3 scripts/scan_shift.py $(CHECK_ODB) --edit $(CHECK_CASES)/scan_shift/enable_tied_low.tcl \
                              --out $(CHECK_DIR)/scan_enable_bad
CAUSE_scan-enable-bad   = ^SCAN SHIFT FAIL: chain [0-9]+: [1-9][0-9]* of [0-9]+ bits differ

RUN_four-state-bad      = bash scripts/four_state.sh --patch $(CHECK_CASES)/four_state/out_valid_no_reset.patch \
                              --out $(CHECK_DIR)/four_state_bad
CAUSE_four-state-bad    = ^UNKNOWN out_valid = x

RUN_vt-share-bad        = python3 scripts/vt_share.py $(CHECK_CASES)/vt_share/slvt_heavy.v
CAUSE_vt-share-bad      = ^VT SHARE FAIL: SLVT is 40.00% of the standard cells, above 28%

RUN_utilization-bad     = python3 scripts/utilization.py $(CHECK_CASES)/utilization/square_outline.def
CAUSE_utilization-bad   = ^UTILIZATION FAIL: core aspect ratio 1.000 is outside

RUN_port-skew-bad       = python3 scripts/port_skew.py $(CHECK_ODB) $(SPEF_OPTION) \
                              --edit $(CHECK_CASES)/port_skew/detached_data_in.tcl --out $(CHECK_DIR)/port_skew_bad
CAUSE_port-skew-bad     = ^SKEW (slow|fast) data_in: no port register found

RUN_loop-report-bad     = python3 scripts/loop_report.py $(CHECK_ODB) $(SPEF_OPTION) \
                              --sdc $(CHECK_CASES)/loop_report/setup_uncertainty.sdc --out $(CHECK_DIR)/loop_report_bad
CAUSE_loop-report-bad   = ^LOOP slow setup: .* [1-9][0-9]* not positive

# The loop run of the testbench on cases that it must refuse. These need
# only the sources.
RUN_scan-margin-bad     = BUILD_DIR=$(CHECK_DIR)/scan_margin_bad CHECK_ODB=$(CHECK_ODB) \
                              $(OPENROAD) $(CHECK_CASES)/scan_margin/wrong_restore.tcl
CAUSE_scan-margin-bad   = scan input hold moved from -?[0-9.]+ to -?[0-9.]+ ps when set back, not by \+9 ps

RUN_loop-rises-bad      = bash scripts/bench.sh +test=loop +cases=loop_fail_rises
CAUSE_loop-rises-bad    = ^BENCH FAIL the loop SOFTMAX split of 2048 scores raises the running maximum in [0-9]+ of 256 groups .* below a quarter

RUN_loop-stall-bad      = bash scripts/bench.sh +test=loop +cases=loop_fail_stall
CAUSE_loop-stall-bad    = ^BENCH FAIL in_ready fell at group [0-9]+ of 512 of the loop RMSNORM row

RUN_loop-pause-bad      = bash scripts/bench.sh +test=loop +cases=loop_fail_pause
CAUSE_loop-pause-bad    = ^BENCH FAIL in_valid fell at group 100 of 256 of the loop SOFTMAX split

define expect_failure
echo "==== $(1)"; \
if ( $(RUN_$(1)) ) > $(CHECK_REPORTS)/$(1).txt 2>&1; then \
    cat $(CHECK_REPORTS)/$(1).txt; echo "$(1): the check passed a bad input"; false; \
elif grep -Eq '$(CAUSE_$(1))' $(CHECK_REPORTS)/$(1).txt; then \
    CAUSE='$(CAUSE_$(1))' awk '$$0 ~ ENVIRON["CAUSE"] && shown < 3 { print; shown++; next } \
        /FAIL/ && failed < 4 { print; failed++ }' $(CHECK_REPORTS)/$(1).txt; \
    echo "$(1): failed as expected"; \
else \
    tail -20 $(CHECK_REPORTS)/$(1).txt; echo "$(1): failed, but not for the expected cause"; false; \
fi
endef

.PHONY: checks-bad $(BAD_NAMES)
$(BAD_NAMES):
	@mkdir -p $(CHECK_REPORTS); $(call expect_failure,$@)

checks-bad:
	@mkdir -p $(CHECK_REPORTS); failed=""; \
	$(foreach name,$(BAD_NAMES),{ $(call expect_failure,$(name)); } || failed="$$failed $(name)";) \
	if [ -n "$$failed" ]; then echo "failure cases not shown:$$failed"; exit 1; fi; \
	echo "every failure case failed as expected: $(BAD_NAMES)"
