# ---------------------------------------------------------------------------
# ir.mk    Static IR map at the workload's activity
# ---------------------------------------------------------------------------

# No rule here builds the database or the power file, so that no flow stage
# or sign-off run starts from this file. Either may be named, for example the
# files of an earlier run.
IR_DIR   := $(BUILD_DIR)/ir_workload
IR_ODB   ?= $(BUILD_DIR)/final.odb
IR_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
IR_CASES := $(BUILD_DIR)/ir_workload_cases

IR_RUN = IR_ODB=$(IR_ODB) IR_DIR=$(1) $(OPENROAD) flow/ir_workload.tcl

.PHONY: ir-workload ir-workload-bad
ir-workload: $(IR_DIR)/ir_map.png

$(IR_DIR)/ir_map.png: $(IR_ODB) $(IR_POWER) flow/ir_workload.tcl scripts/ir_map.py flow/settings.tcl flow/settings_backend.tcl
	@mkdir -p $(IR_DIR)
	IR_POWER=$(IR_POWER) $(call IR_RUN,$(IR_DIR)) 2>&1 | tee $(IR_DIR)/ir_workload.log
	cat $(IR_DIR)/ir_workload.rpt
	python3 scripts/ir_map.py --maps $(IR_DIR) --report $(IR_DIR)/ir_workload.rpt --out $@

# ---------------------------------------------------------------------------
# Failure cases
# ---------------------------------------------------------------------------

# A missing power file, and one without the rows of the accumulator, must
# each stop the analysis with its cause
ir-workload-bad: $(IR_ODB) $(IR_POWER)
	@mkdir -p $(IR_CASES)
	grep -v '^u_accumulator\.' $(IR_POWER) > $(IR_CASES)/no_accumulator.tsv
	@for case in missing no_accumulator; do \
	    case $$case in \
	        missing)        power=$(IR_CASES)/missing.tsv; cause='no power file' ;; \
	        no_accumulator) power=$(IR_CASES)/no_accumulator.tsv; cause='[0-9]* instances of the database have no row, first u_accumulator' ;; \
	    esac; \
	    if IR_POWER=$$power $(call IR_RUN,$(IR_CASES)/$$case) > $(IR_CASES)/$$case.log 2>&1; then \
	        echo "the IR analysis passed with $$power"; exit 1; \
	    fi; \
	    grep "IR WORKLOAD ERROR: .*$$cause" $(IR_CASES)/$$case.log || { tail -5 $(IR_CASES)/$$case.log; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Hand-off picture
# ---------------------------------------------------------------------------

runs/$(DESIGN)_ir.png: $(IR_DIR)/ir_map.png
	cp $< $@
