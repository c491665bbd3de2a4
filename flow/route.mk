# Routing, final layout and hand-off views

GROUTE_STAMP := $(call stamp,groute,$(CTS_STAMP) flow/groute.tcl)
DROUTE_STAMP := $(call stamp,droute,$(GROUTE_STAMP) flow/droute.tcl)
include flow/eco.mk
FINAL_STAMP := $(call stamp,final,$(ECO_STAMP) flow/final.tcl)
GDS_STAMP := $(call stamp,gds,$(FINAL_STAMP) scripts/gds.py)
# The run whose LEF and Liberty views are committed under views/, named on each view's first line
VIEWS_RUN := r16
VIEWS_STAMP := $(call stamp,views,$(FINAL_STAMP) flow/views.tcl constraints/func.sdc constraints/shift.sdc,$(VIEWS_RUN))
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

.PHONY: groute droute final gds views

groute: $(BUILD)/groute.odb
droute: $(BUILD)/droute.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/rxbb.lef

# Global route, repair on its parasitics and antenna repair
$(BUILD)/groute.odb: $(GROUTE_STAMP) $(BUILD)/cts.odb
	time FLOW_CORNERS="slow fast" $(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/groute.log

# Detailed route, which fails on any router or antenna violation left
$(BUILD)/droute.odb: $(DROUTE_STAMP) $(BUILD)/groute.odb
	time FLOW_CORNERS=slow $(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/droute.log
	@grep '^droute:' $(LOGS)/droute.log

# Fill, supplies, database, DEF and netlist of the repaired layout
$(BUILD)/final.odb: $(FINAL_STAMP) $(BUILD)/eco.odb
	time FLOW_CORNERS=slow $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

$(BUILD)/final.gds: $(GDS_STAMP) $(BUILD)/final.odb
	time $(PYTHON_EXE) scripts/gds.py $(BUILD)/final.def $(BUILD)/final.gds 2>&1 | tee $(LOGS)/gds.log

# One session for each corner and mode, the functional one first, since it extracts the corner's SPEF
$(BUILD)/views/rxbb.lef: $(VIEWS_STAMP) $(BUILD)/final.odb $(BUILD)/final.gds
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		echo "views: $$mode at $$corner"; \
		FLOW_CORNERS=$$corner FLOW_MODE=$$mode FLOW_VIEWS_RUN=$(VIEWS_RUN) $(OPENROAD) flow/views.tcl > $(LOGS)/views_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
		grep '^views:' $(LOGS)/views_$${mode}_$$corner.log; \
	done; done
	cp $(BUILD)/final.v $(BUILD)/views/rxbb.v
	cp $(BUILD)/final.gds $(BUILD)/views/rxbb.gds
