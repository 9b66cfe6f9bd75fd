# ---------------------------------------------------------------------------
# units.mk    Size table by unit in the specification
# ---------------------------------------------------------------------------

UNIT_DIR  := $(BUILD_DIR)/units
FLAT_STAT ?= $(BUILD_DIR)/reports/synth_stat.txt

INPUTS_units = $(DESIGN_JSON) $(RTL_FILES) scripts/unit_table.tcl flow/settings.tcl

.PHONY: units
units: $(UNIT_DIR)/unit_stat.json $(FLAT_STAT)
	python3 scripts/unit_table.py $(UNIT_DIR)/unit_stat.json --lib $(UNIT_DIR)/lib/*.lib \
	    --flat $(FLAT_STAT) --design $(DESIGN_JSON) --spec doc/spec.rst

$(UNIT_DIR)/unit_stat.json: $(STAMP_DIR)/units.sha
	@mkdir -p $(UNIT_DIR)
	UNIT_DIR=$(UNIT_DIR) RTL_FILES="$(RTL_FILES)" yosys -c scripts/unit_table.tcl > $(UNIT_DIR)/unit_table.log 2>&1 \
	    || { tail -20 $(UNIT_DIR)/unit_table.log; exit 1; }

# The flat synthesis writes its statistics beside the netlist
$(BUILD_DIR)/reports/synth_stat.txt: $(BUILD_DIR)/1_synth.v
