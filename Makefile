# Cividale-RXBB implementation

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

BUILD ?= build/flow
LOGS := $(BUILD)/logs
THREADS := 4
NOTCH_MULTIPLIERS ?= 1
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
LIBERTY_SLOW := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
OPENROAD := openroad -no_init -exit -threads $(THREADS)

export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)

# Content stamps
# A stage reruns only when the content of its inputs changes, so a fresh checkout with a kept
# build folder redoes nothing. Each stamp holds a hash of the inputs and of the previous stamp.
stamp = $(shell mkdir -p $(LOGS) && { echo "$(3)"; md5sum $(2) | cut -d' ' -f1; } | md5sum | cut -d' ' -f1 \
	> $(BUILD)/$(1).stamp.new && if cmp -s $(BUILD)/$(1).stamp.new $(BUILD)/$(1).stamp; \
	then rm $(BUILD)/$(1).stamp.new; else mv $(BUILD)/$(1).stamp.new $(BUILD)/$(1).stamp; fi)$(BUILD)/$(1).stamp

SYNTH_STAMP := $(call stamp,synth,flow/synth.tcl flow/abc_delay.script scripts/count_cells.py $(RTL_FILES),$(NOTCH_MULTIPLIERS) $(RTL_FILES) $(PDK_ROOT))
FLOORPLAN_STAMP := $(call stamp,floorplan,$(SYNTH_STAMP) flow/setup.tcl flow/floorplan.tcl)
PINS_STAMP := $(call stamp,pins,$(FLOORPLAN_STAMP) flow/pins.tcl)
SCAN_STAMP := $(call stamp,scan,$(PINS_STAMP) flow/scan.tcl)
PDN_STAMP := $(call stamp,pdn,$(SCAN_STAMP) flow/pdn.tcl)
PLACE_STAMP := $(call stamp,place,$(PDN_STAMP) flow/place.tcl flow/stitch.tcl flow/report.tcl constraints/func.sdc)
CTS_STAMP := $(call stamp,cts,$(PLACE_STAMP) flow/cts.tcl flow/cts_shift.tcl flow/cts_check.tcl scripts/clock_report.tcl)

.PHONY: synth floorplan pins scan pdn place cts clock-report power-sources power-sources-fault image check-floorplan check-floorplan-final check-floorplan-fault signoff clean

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pins: $(BUILD)/pins.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb check-floorplan
cts: $(BUILD)/cts.odb clock-report

# Synthesis
$(BUILD)/synth.v: $(SYNTH_STAMP)
	@echo "synth: $(words $(RTL_FILES)) RTL files, NOTCH_MULTIPLIERS=$(NOTCH_MULTIPLIERS)"
	time RTL_FILES="$(RTL_FILES)" NOTCH_MULTIPLIERS=$(NOTCH_MULTIPLIERS) yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 \
		|| { tail -20 $(LOGS)/synth.log; exit 1; }
	python3 scripts/count_cells.py $(BUILD)/synth_stat.json $(LIBERTY_SLOW) | tee $(BUILD)/synth_cells.rpt

# Physical stages
$(BUILD)/floorplan.odb: $(FLOORPLAN_STAMP) $(BUILD)/synth.v
	time $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/pins.odb: $(PINS_STAMP) $(BUILD)/floorplan.odb
	time $(OPENROAD) flow/pins.tcl 2>&1 | tee $(LOGS)/pins.log

$(BUILD)/scan.odb: $(SCAN_STAMP) $(BUILD)/pins.odb
	time $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log

$(BUILD)/pdn.odb: $(PDN_STAMP) $(BUILD)/scan.odb
	time $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

# Placement fails on an SDC name that matches nothing
$(BUILD)/place.odb: $(PLACE_STAMP) $(BUILD)/pdn.odb
	time FLOW_CORNERS="slow fast" $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	@if grep -E '^\[WARNING STA-[0-9]+\]|^Warning:' $(LOGS)/place.log; then \
		echo "place: the constraints name objects that do not exist"; exit 1; fi

# The tree and func repair, then hold repair in shift, then the func report of the final database
$(BUILD)/cts.odb: $(CTS_STAMP) $(BUILD)/place.odb
	time FLOW_CORNERS="slow fast" $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log
	time FLOW_CORNERS="slow fast" $(OPENROAD) flow/cts_shift.tcl 2>&1 | tee $(LOGS)/cts_shift.log
	time FLOW_CORNERS="slow fast" $(OPENROAD) flow/cts_check.tcl 2>&1 | tee $(LOGS)/cts_check.log

# Routing, final layout and hand-off views
include flow/route.mk

# Insertion, spread and skew of the trial tree at each corner
clock-report: $(BUILD)/cts.odb
	status=0; for corner in slow typ fast; do \
		time FLOW_CORNERS=$$corner $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_$$corner.log || status=1; \
	done; exit $$status

# Static IR feed points from the power grid
# The committed sign-off file must equal the one built from this grid.
$(BUILD)/rxbb.power.toml: $(PDN_STAMP) $(BUILD)/pdn.odb scripts/power_sources.tcl
	POWER_DATABASE=$(BUILD)/pdn.odb POWER_SOURCES=$@ FLOW_CORNERS=slow $(OPENROAD) scripts/power_sources.tcl \
		2>&1 | tee $(LOGS)/power_sources.log

power-sources: $(BUILD)/rxbb.power.toml
	@if ! cmp -s $< signoff/rxbb.power.toml; then \
		diff $< signoff/rxbb.power.toml | head; echo "power-sources: signoff/rxbb.power.toml differs from the grid"; exit 1; fi
	@echo "power-sources: signoff/rxbb.power.toml matches the grid"

# The comparison must reject a feed-point file with one point moved
power-sources-fault: $(BUILD)/rxbb.power.toml
	mkdir -p build/checks
	sed '0,/"TopMetal1", [0-9.]*, /s//"TopMetal1", 1.00, /' signoff/rxbb.power.toml > build/checks/power_fault.toml
	@if cmp -s $< build/checks/power_fault.toml; then \
		echo "power-sources-fault: the moved feed point passed"; exit 1; fi
	@echo "power-sources-fault: the moved feed point was rejected"

# Placement picture
image: $(BUILD)/place.odb
	$(PYTHON_EXE) scripts/place_image.py $(BUILD)/place.def $(BUILD)/place.png

# Floorplan and scan targets
check-floorplan: $(BUILD)/place.odb
	time $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The same targets on the routed database, filler cells left out
check-floorplan-final: $(BUILD)/final.odb
	time FLOW_CHECK_DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_final.log

# The check must reject a placement with a turned SRAM and a pin on the wrong edge, and one with a
# plain flop and a bypassed scan flop off their chains
check-floorplan-fault: $(BUILD)/place.odb
	$(OPENROAD) scripts/break_floorplan.tcl 2>&1 | tee $(LOGS)/break_floorplan.log
	@if FLOW_CHECK_DB=$(BUILD)/broken.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_broken.log 2>&1; then \
		echo "check-floorplan-fault: the broken floorplan passed"; exit 1; fi
	grep -E 'u_fft_bank0.*orientation' $(LOGS)/check_broken.log
	grep -E 'scan_en.*edge' $(LOGS)/check_broken.log
	FAULT_DATABASE=$(BUILD)/place.odb FAULT_OUTPUT=$(BUILD)/unchained.odb $(OPENROAD) tests/faults/unchain_flops.tcl \
		> $(LOGS)/unchain_flops.log 2>&1 || { tail -20 $(LOGS)/unchain_flops.log; exit 1; }
	grep '^unchain_flops:' $(LOGS)/unchain_flops.log
	@if FLOW_CHECK_DB=$(BUILD)/unchained.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_unchained.log 2>&1; then \
		echo "check-floorplan-fault: the flops off their chains passed"; exit 1; fi
	grep -F "FAIL chains: $$(sed -n 's/^unchain_flops: plain //p' $(LOGS)/unchain_flops.log) (sg13g2_dfrbpq_1) is a flip-flop on no chain" \
		$(LOGS)/check_unchained.log
	grep -F "FAIL chains: $$(sed -n 's/^unchain_flops: skipped //p' $(LOGS)/unchain_flops.log) (sg13g2_sdfrbpq_1) is a flip-flop on no chain" \
		$(LOGS)/check_unchained.log
	@echo "check-floorplan-fault: the broken floorplan and the flops off their chains were rejected"

# Sign-off
# Rebuild to the GDS and the hand-off views, run the sign-off command, then the project's own checks.
# Every check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for a run that sets a new baseline.
SIGNOFF_OUT ?= build/signoff/rxbb
SIGNOFF_FLAGS ?=
OWN_CHECKS := power-sources power-sources-fault check-floorplan-final clock-check hold-report hold-report-fault clock-check-fault \
	scan-sim scan-sim-fault gds-topmetal2 gds-topmetal2-fault ci-four-state proof proof-fault views-readback views-readback-fault

signoff: gds views
	status=0; \
	signoff run signoff/rxbb.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	for check in $(OWN_CHECKS); do \
		echo "signoff: $$check"; \
		$(MAKE) --no-print-directory $$check > $(LOGS)/$$check.log 2>&1 \
			&& echo "signoff: $$check passed" || { tail -5 $(LOGS)/$$check.log; echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	tail -1 $(LOGS)/signoff.log; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Project checks beside sign-off
include scripts/checks.mk
include scripts/ci.mk
