# Release 1.1 ECO: notch start between bins

FS ?= build/fine_start
FS_SRC := $(FS)/src
FS_LOGS := $(FS)/logs
FS_PATCH_FOLDER ?= eco/fine_start
FS_PATCHES := $(sort $(wildcard $(FS_PATCH_FOLDER)/*.patch))
FS_SOURCES := $(shell find rtl model tb tests constraints scripts -type f -not -name '*.pyc' | sort) design.json
FS_COPIED := rtl model tb tests constraints scripts design.json
FS_EDIT_SCRIPT ?= eco/fine_start/edit.tcl
FS_EDIT_FILES ?= $(FS_EDIT_SCRIPT) eco/fine_start/netlist.py eco/fine_start/netlist_diff.py eco/fine_start/netlist_diff.tcl
FS_GATE_ENABLES := $(wildcard eco/fine_start/gate_enables.tcl)
FS_VIEWS_RUN ?= fs1
FS_OPENROAD := FLOW_BUILD=$(FS) $(OPENROAD)

# Content stamps of the ECO's stages, kept apart from those of release 1.0
fs_stamp = $(shell mkdir -p $(FS)/stamps $(FS_LOGS) && { echo "$(3)"; md5sum $(2) | cut -d' ' -f1; } | md5sum | cut -d' ' -f1 \
	> $(FS)/stamps/$(1).new && if cmp -s $(FS)/stamps/$(1).new $(FS)/stamps/$(1); \
	then rm $(FS)/stamps/$(1).new; else mv $(FS)/stamps/$(1).new $(FS)/stamps/$(1); fi)$(FS)/stamps/$(1)

FS_SRC_STAMP := $(call fs_stamp,src,$(FS_SOURCES) $(FS_PATCHES) eco/fine_start/copy_design.py,$(FS_PATCHES))
# Synthesis and the layout stages follow the RTL alone, so that a change of the testbench, the model
# or the cases reruns only the copy
FS_SYNTH_STAMP := $(call fs_stamp,synth,$(RTL_FILES) $(FS_PATCH_FOLDER)/rtl.patch flow/synth.tcl flow/abc_delay.script \
	scripts/count_cells.py,$(NOTCH_MULTIPLIERS) $(PDK_ROOT))
FS_EDIT_STAMP := $(call fs_stamp,edit,$(FS_SYNTH_STAMP) $(FS_EDIT_FILES) $(FINAL_STAMP),$(FS_EDIT_SCRIPT))
FS_PLACE_STAMP := $(call fs_stamp,place,$(FS_EDIT_STAMP) eco/fine_start/place.tcl flow/setup.tcl constraints/func.sdc)
FS_ROUTE_STAMP := $(call fs_stamp,route,$(FS_PLACE_STAMP) eco/fine_start/route.tcl)
FS_REPAIR_STAMP := $(call fs_stamp,repair,$(FS_ROUTE_STAMP) eco/fine_start/repair.tcl flow/eco.tcl flow/setup.tcl \
	constraints/func.sdc constraints/shift.sdc $(FS_GATE_ENABLES),$(FS_GATE_ENABLES))
FS_FINAL_STAMP := $(call fs_stamp,final,$(FS_REPAIR_STAMP) flow/final.tcl)
FS_GDS_STAMP := $(call fs_stamp,gds,$(FS_FINAL_STAMP) scripts/gds.py)
FS_VIEWS_STAMP := $(call fs_stamp,views,$(FS_FINAL_STAMP) flow/views.tcl constraints/func.sdc constraints/shift.sdc,$(FS_VIEWS_RUN))

.PHONY: eco-fine-start fine-start-src fine-start-synth fine-start-edit fine-start-place fine-start-route fine-start-repair fine-start-final \
	fine-start-gds fine-start-views fine-start-setup fine-start-setup-fault

eco-fine-start: $(FS)/views/rxbb.lef
	@echo "eco-fine-start: views of release 1.1 in $(FS)/views"

fine-start-src: $(FS_SRC)/design.json
fine-start-synth: $(FS)/synth.v
fine-start-edit: $(FS)/edit.odb
fine-start-place: $(FS)/place.odb
fine-start-route: $(FS)/route.odb
fine-start-repair: $(FS)/eco.odb
fine-start-final: $(FS)/final.odb
fine-start-gds: $(FS)/final.gds
fine-start-views: $(FS)/views/rxbb.lef

# Copy the sources and apply the patches
# The copy regenerates its cases from the patched model, and its design file names the copy's
# files, because sign-off reads every path of a design file from the project's root.
$(FS_SRC)/design.json: $(FS_SRC_STAMP)
	rm -rf $(FS_SRC)
	mkdir -p $(FS_SRC)
	cp -r $(FS_COPIED) $(FS_SRC)/
	for patch in $(FS_PATCHES); do \
		echo "src: applying $$patch"; \
		patch -p1 --batch --forward -d $(FS_SRC) -i $(CURDIR)/$$patch > $(FS_LOGS)/patch_$$(basename $$patch .patch).log 2>&1 \
			|| { cat $(FS_LOGS)/patch_$$(basename $$patch .patch).log; exit 1; }; \
	done
	echo "src: generating the cases from the patched model"
	time python3 $(FS_SRC)/model/gen_cases.py > $(FS_LOGS)/gen_cases.log 2>&1 || { tail -20 $(FS_LOGS)/gen_cases.log; exit 1; }
	echo "src: $$(diff -rq tests/cases $(FS_SRC)/tests/cases | wc -l) case files differ from release 1.0"
	python3 eco/fine_start/copy_design.py $(FS_SRC)

# Synthesize the copy with the frozen script
$(FS)/synth.v: $(FS_SYNTH_STAMP) | $(FS_SRC)/design.json
	@echo "synth: $$(ls $(FS_SRC)/rtl/*.sv | wc -l) RTL files of the copy, NOTCH_MULTIPLIERS=$(NOTCH_MULTIPLIERS)"
	time FLOW_BUILD=$(FS) RTL_FILES="$$(ls $(FS_SRC)/rtl/*.sv | sort | tr '\n' ' ')" NOTCH_MULTIPLIERS=$(NOTCH_MULTIPLIERS) \
		yosys -c flow/synth.tcl > $(FS_LOGS)/synth.log 2>&1 || { tail -20 $(FS_LOGS)/synth.log; exit 1; }
	python3 scripts/count_cells.py $(FS)/synth_stat.json $(LIBERTY_SLOW) | tee $(FS)/synth_cells.rpt

# Compare the two synthesized netlists by endpoint, then edit the routed database of release 1.0
$(FS)/edit.odb: $(FS_EDIT_STAMP) $(FS)/synth.v $(BUILD)/final.odb $(BUILD)/final.v
	rm -rf $(FS)/diff
	time ECO_BASE=$(BUILD)/final.v ECO_REFERENCE=$(BUILD)/synth.v ECO_OTHER=$(FS)/synth.v ECO_OUT=$(FS)/diff yosys -c eco/fine_start/netlist_diff.tcl \
		> $(FS_LOGS)/diff.log 2>&1 || { tail -20 $(FS_LOGS)/diff.log; exit 1; }
	grep '^netlist_diff:' $(FS_LOGS)/diff.log | tail -5
	time FLOW_CORNERS="slow fast" ECO_DATABASE=$(BUILD)/final.odb ECO_DIFF=$(FS)/diff $(FS_OPENROAD) $(FS_EDIT_SCRIPT) \
		2>&1 | tee $(FS_LOGS)/edit.log
	test -s $(FS)/edit.odb -a -f $(FS)/edit_nets.txt || { echo "edit: no edit.odb or edit_nets.txt"; exit 1; }

# Buffer and size the edit's logic on placement estimates, then legalize
$(FS)/place.odb: $(FS_PLACE_STAMP) $(FS)/edit.odb
	time FLOW_CORNERS=slow $(FS_OPENROAD) eco/fine_start/place.tcl 2>&1 | tee $(FS_LOGS)/place.log
	@grep '^place:\|^worst\|^tns' $(FS_LOGS)/place.log

# Reroute the nets that the edit and its repair touched
$(FS)/route.odb: $(FS_ROUTE_STAMP) $(FS)/place.odb
	time FLOW_CORNERS=slow $(FS_OPENROAD) eco/fine_start/route.tcl 2>&1 | tee $(FS_LOGS)/route.log
	@grep '^route:' $(FS_LOGS)/route.log

# Time a database with both cell Liberty revisions in both modes
# The frozen ECO script times a stage of the folder that FLOW_BUILD names. Its functional session
# with the kit's Liberty extracts, so it runs first.
FS_TIME = for liberty in kit platform; do for mode in func shift; do \
		ECO_TIME=$(1) FLOW_MODE=$$mode FLOW_CELL_LIBERTY=$$liberty FLOW_CORNERS="slow fast" $(FS_OPENROAD) flow/eco.tcl \
			> $(FS_LOGS)/time_$(1)_$${mode}_$$liberty.log 2>&1 || { tail -20 $(FS_LOGS)/time_$(1)_$${mode}_$$liberty.log; exit 1; }; \
		echo "time: $(1) $$mode $$liberty: $$(grep '^worst\|^tns' $(FS_LOGS)/time_$(1)_$${mode}_$$liberty.log | tr '\n' ' ')"; \
	done; done

# Repair in two rounds, each a functional session and a shift session
FS_ROUND = for step in func shift; do \
		REPAIR_ROUND=$(1) REPAIR_STEP=$$step FLOW_CORNERS="slow fast" $(FS_OPENROAD) eco/fine_start/repair.tcl \
			> $(FS_LOGS)/repair$(1)_$$step.log 2>&1 || { tail -20 $(FS_LOGS)/repair$(1)_$$step.log; exit 1; }; \
		grep '^repair:' $(FS_LOGS)/repair$(1)_$$step.log; \
	done

$(FS)/eco.odb: $(FS_REPAIR_STAMP) $(FS)/route.odb
	$(call FS_TIME,route)
	time $(call FS_ROUND,1)
	$(call FS_TIME,eco1)
	time $(call FS_ROUND,2)
	$(call FS_TIME,eco)

# Setup at slow with the kit's Liberty and with the platform's copy that sign-off reads
# The timing sessions print two decimals, so a slack or total that starts with a minus sign fails.
fine-start-setup: $(FS)/eco.odb
	status=0; for liberty in kit platform; do \
		log=$(FS_LOGS)/time_eco_func_$$liberty.log; \
		slack=$$(awk '/^worst slack max/ { print $$4 }' $$log); \
		total=$$(awk '/^tns max/ { print $$3 }' $$log); \
		if [ -z "$$slack" ] || [ -z "$$total" ]; then echo "fine-start-setup: no setup slack in $$log"; status=1; continue; fi; \
		if [ "$${slack:0:1}" = "-" ] || [ "$${total:0:1}" = "-" ]; then \
			echo "fine-start-setup: FAIL setup slack $$slack ns, total $$total ns with the $$liberty Liberty"; status=1; \
		else echo "fine-start-setup: setup slack $$slack ns, total $$total ns with the $$liberty Liberty"; fi; \
	done; exit $$status

# The setup check must reject timing logs whose kit slack reads -0.00
fine-start-setup-fault: $(FS)/eco.odb
	rm -rf $(FS)/setup_fault && mkdir -p $(FS)/setup_fault/logs
	cp $(FS_LOGS)/time_eco_func_kit.log $(FS_LOGS)/time_eco_func_platform.log $(FS)/setup_fault/logs/
	sed -i 's/^worst slack max .*/worst slack max -0.00/' $(FS)/setup_fault/logs/time_eco_func_kit.log
	@if $(MAKE) --no-print-directory fine-start-setup FS=$(FS)/setup_fault -o $(FS)/setup_fault/eco.odb \
		> $(FS)/setup_fault/check.log 2>&1; then \
		echo "fine-start-setup-fault: the negative slack passed"; exit 1; fi
	grep 'FAIL setup slack -0.00 ns' $(FS)/setup_fault/check.log
	@echo "fine-start-setup-fault: the negative slack was rejected"

# Fill and write the final database, DEF and netlist with the frozen script
$(FS)/final.odb: $(FS_FINAL_STAMP) $(FS)/eco.odb
	time FLOW_CORNERS=slow $(FS_OPENROAD) flow/final.tcl 2>&1 | tee $(FS_LOGS)/final.log

$(FS)/final.gds: $(FS_GDS_STAMP) $(FS)/final.odb
	time $(PYTHON_EXE) scripts/gds.py $(FS)/final.def $(FS)/final.gds 2>&1 | tee $(FS_LOGS)/gds.log

# Write the hand-off views with the frozen script, one session for each corner and mode
# That script names its own make target on each view's first line, which is set here to this one.
$(FS)/views/rxbb.lef: $(FS_VIEWS_STAMP) $(FS)/final.odb $(FS)/final.gds
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		echo "views: $$mode at $$corner"; \
		FLOW_CORNERS=$$corner FLOW_MODE=$$mode FLOW_VIEWS_RUN="$(FS_VIEWS_RUN) of release 1.1" $(FS_OPENROAD) flow/views.tcl \
			> $(FS_LOGS)/views_$${mode}_$$corner.log 2>&1 || { tail -20 $(FS_LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
		grep '^views:' $(FS_LOGS)/views_$${mode}_$$corner.log; \
	done; done
	sed -i '1s|(make views)|(make eco-fine-start)|' $(FS)/views/rxbb.lef $(FS)/views/rxbb_*.lib
	cp $(FS)/final.v $(FS)/views/rxbb.v
	cp $(FS)/final.gds $(FS)/views/rxbb.gds

# Sign-off of release 1.1
# The sign-off command runs on the ECO's configuration, then the project's checks run on the ECO's
# layout, netlist, views and patched RTL. Every check runs even when an earlier one fails.
# SIGNOFF_FS_FLAGS takes --release or --record for this configuration alone.
SIGNOFF_FS_OUT ?= build/signoff/rxbb_fine_start
SIGNOFF_FS_FLAGS ?=
FS_CHECKS_OUT := build/checks/fine_start
FS_CHECKS_VARS := CHECKS_DATABASE=$(FS)/final.odb CHECKS_GDS=$(FS)/final.gds CHECKS_PARASITICS=$(SIGNOFF_FS_OUT)/parasitics \
	CHECKS_OUT=$(FS_CHECKS_OUT) READBACK_VIEWS=$(FS)/views READBACK_OUT=$(FS_CHECKS_OUT)/views
FS_PROJECT_CHECKS := clock-check hold-report hold-report-fault scan-sim scan-sim-fault gds-topmetal2 views-readback views-readback-fault
FS_OWN_CHECKS := fine-start-setup fine-start-setup-fault fine-start-floorplan fine-start-power-sources fine-start-four-state \
	fine-start-proof

.PHONY: signoff-fine-start fine-start-floorplan fine-start-power-sources fine-start-four-state

signoff-fine-start: $(FS)/final.gds $(FS)/views/rxbb.lef $(BUILD)/final.odb
	status=0; \
	signoff run signoff/rxbb_fine_start.toml $(SIGNOFF_FS_FLAGS) --out $(SIGNOFF_FS_OUT) 2>&1 | tee $(FS_LOGS)/signoff.log || status=1; \
	for check in $(FS_PROJECT_CHECKS) $(FS_OWN_CHECKS); do \
		echo "signoff-fine-start: $$check"; \
		$(MAKE) --no-print-directory $$check $(FS_CHECKS_VARS) > $(FS_LOGS)/$$check.log 2>&1 \
			&& echo "signoff-fine-start: $$check passed" \
			|| { tail -5 $(FS_LOGS)/$$check.log; echo "signoff-fine-start: $$check FAILED"; status=1; }; \
	done; \
	tail -1 $(FS_LOGS)/signoff.log; exit $$status

# Floorplan and chain targets on the ECO's layout, filler cells left out
fine-start-floorplan: $(FS)/final.odb
	FLOW_CHECK_DB=$(FS)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# The ECO's grid must give the committed feed points
fine-start-power-sources: $(FS)/final.odb
	mkdir -p $(FS_CHECKS_OUT)
	POWER_DATABASE=$(FS)/final.odb POWER_SOURCES=$(FS_CHECKS_OUT)/rxbb.power.toml FLOW_CORNERS=slow $(OPENROAD) scripts/power_sources.tcl
	@if ! cmp -s $(FS_CHECKS_OUT)/rxbb.power.toml signoff/rxbb.power.toml; then \
		diff $(FS_CHECKS_OUT)/rxbb.power.toml signoff/rxbb.power.toml | head; \
		echo "fine-start-power-sources: signoff/rxbb.power.toml differs from the ECO's grid"; exit 1; fi
	@echo "fine-start-power-sources: signoff/rxbb.power.toml matches the ECO's grid"

# No control output unknown after reset on the patched RTL, and the check must fail on an unknown reset
fine-start-four-state: $(FS_SRC)/design.json
	$(FS_SRC)/scripts/four_state_sim.sh
	@if $(FS_SRC)/scripts/four_state_sim.sh --bad-reset > $(FS_LOGS)/four_state_bad.log 2>&1; then \
		echo "fine-start-four-state: the four-state check passed an unknown reset"; exit 1; fi
	@echo "fine-start-four-state: the four-state check rejected an unknown reset"

# Prove that the start registers hold their table entries at arming, on the patched RTL
# The proof must pass, and its task with a three-cycle hold must end in a counterexample.
FS_PROOF_OUT := $(FS)/proof

.PHONY: fine-start-proof

fine-start-proof: $(FS_SRC)/design.json
	mkdir -p $(FS_SRC)/eco/fine_start $(FS_PROOF_OUT)
	cp eco/fine_start/start_hold.sby eco/fine_start/start_hold_check.sv $(FS_SRC)/eco/fine_start/
	status=0; for task in proof short; do \
		work=$(CURDIR)/$(FS_PROOF_OUT)/start_hold_$$task; \
		(cd $(FS_SRC) && sby -f -d $$work eco/fine_start/start_hold.sby $$task) > $$work.log 2>&1 || true; \
		read result code seconds < $$work/status 2>/dev/null || result=ERROR; \
		echo "fine-start-proof: start_hold $$task $$result in $${seconds:-?} s"; \
		case $$task:$$result in \
			proof:PASS) ;; \
			short:FAIL) test -s $$work/engine_0/trace.vcd || { echo "fine-start-proof: no counterexample trace"; status=1; } ;; \
			*) tail -5 $$work.log; status=1 ;; \
		esac; \
	done; exit $$status
