# ---------------------------------------------------------------------------
# backend.mk    Clock tree, routing, final and hand-off views
# ---------------------------------------------------------------------------

VIEW_DIR     := $(BUILD_DIR)/views
BACKEND_TCL  := flow/settings_backend.tcl $(FLOW_COMMON)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

INPUTS_7_cts          = flow/cts.tcl flow/scan.tcl flow/scan_reorder.tcl $(BACKEND_TCL)
INPUTS_8_global_route = flow/global_route.tcl $(BACKEND_TCL)
INPUTS_9_detail_route = flow/detail_route.tcl $(BACKEND_TCL)
INPUTS_10_eco_electrical = flow/eco_electrical.tcl $(BACKEND_TCL)
INPUTS_10_eco         = flow/eco.tcl $(BACKEND_TCL)
INPUTS_final          = flow/final.tcl $(BACKEND_TCL)
INPUTS_view_abstract  = flow/view_abstract.tcl $(BACKEND_TCL)
INPUTS_view_liberty   = flow/view_liberty.tcl $(BACKEND_TCL)

.PHONY: cts global_route detail_route eco_electrical eco final
cts:          $(BUILD_DIR)/7_cts.odb
global_route: $(BUILD_DIR)/8_global_route.odb
detail_route: $(BUILD_DIR)/9_detail_route.odb
eco_electrical: $(BUILD_DIR)/10_eco_electrical.odb
eco:          $(BUILD_DIR)/10_eco.odb
final:        $(BUILD_DIR)/final.gds

$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/6_detail_place.odb $(STAMP_DIR)/7_cts.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/7_cts.log

$(BUILD_DIR)/8_global_route.odb: $(BUILD_DIR)/7_cts.odb $(STAMP_DIR)/8_global_route.sha
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/8_global_route.log

# 9_detail_route.spef comes with it, for the electrical ECO
$(BUILD_DIR)/9_detail_route.odb: $(BUILD_DIR)/8_global_route.odb $(STAMP_DIR)/9_detail_route.sha
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/9_detail_route.log

# 10_eco_electrical.spef comes with it, for the threshold-voltage ECO
$(BUILD_DIR)/10_eco_electrical.odb: $(BUILD_DIR)/9_detail_route.odb $(STAMP_DIR)/10_eco_electrical.sha
	$(OPENROAD) flow/eco_electrical.tcl 2>&1 | tee $(LOG_DIR)/10_eco_electrical.log

$(BUILD_DIR)/10_eco.odb: $(BUILD_DIR)/10_eco_electrical.odb $(STAMP_DIR)/10_eco.sha
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/10_eco.log

# final.odb, final.def, final.v and final.spef come with it
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/10_eco.odb $(STAMP_DIR)/final.sha
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOG_DIR)/final.log
	test -s $@

.PHONY: routed_image
routed_image: runs/$(DESIGN)_routed.png runs/$(DESIGN)_ir.png

runs/$(DESIGN)_routed.png: $(BUILD_DIR)/final.gds
	cp $(BUILD_DIR)/final.png $@

# The IR map at the workload's activity comes from flow/ir.mk

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

.PHONY: views
views: $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_SS.lib $(VIEW_DIR)/$(DESIGN)_FF.lib

$(VIEW_DIR)/$(DESIGN).lef: $(BUILD_DIR)/final.gds $(STAMP_DIR)/view_abstract.sha
	$(OPENROAD) flow/view_abstract.tcl 2>&1 | tee $(LOG_DIR)/view_abstract.log

# Each corner is written in a session of its own
$(VIEW_DIR)/$(DESIGN)_SS.lib: $(BUILD_DIR)/final.gds $(STAMP_DIR)/view_liberty.sha
	VIEW_CORNER=slow $(OPENROAD) flow/view_liberty.tcl 2>&1 | tee $(LOG_DIR)/view_liberty_slow.log

$(VIEW_DIR)/$(DESIGN)_FF.lib: $(BUILD_DIR)/final.gds $(STAMP_DIR)/view_liberty.sha
	VIEW_CORNER=fast $(OPENROAD) flow/view_liberty.tcl 2>&1 | tee $(LOG_DIR)/view_liberty_fast.log
