# Project checks beside sign-off

BUILD ?= build/flow
THREADS ?= 4
CHECKS_OUT ?= build/checks
CHECKS_DATABASE ?= $(BUILD)/final.odb
CHECKS_GDS ?= $(BUILD)/final.gds
CHECKS_PARASITICS ?= build/signoff/rxbb/parasitics
CHECKS_CORNERS ?= slow typ fast
CHECKS_MODES ?= func shift
CHECKS_OPENROAD ?= openroad -no_init -exit -threads $(THREADS)
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_CELLS := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_SRAMS := $(foreach macro,2P_256x32 1P_256x64 1P_256x32,$(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_typ_1p20V_25C.lib)
CHECKS_ENV := FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) CHECK_DATABASE=$(CHECKS_DATABASE) CHECK_PARASITICS=$(CHECKS_PARASITICS)
SCAN_OUT := $(CHECKS_OUT)/scan

.PHONY: scan-sim scan-sim-fault hold-report hold-report-fault clock-check clock-check-fault gds-topmetal2 gds-topmetal2-fault proof proof-fault

# Shift a flush and a random pattern through every chain of the layout's netlist
scan-sim: $(CHECKS_DATABASE)
	mkdir -p $(SCAN_OUT)
	SCAN_DATABASE=$(CHECKS_DATABASE) SCAN_NETLIST=$(SCAN_OUT)/netlist.v \
		$(CHECKS_OPENROAD) scripts/scan_shift_sim.tcl > $(SCAN_OUT)/netlist.log 2>&1 \
		|| { tail -20 $(SCAN_OUT)/netlist.log; exit 1; }
	python3 scripts/scan_shift_sim.py $(SCAN_OUT)/netlist.v --out $(SCAN_OUT) --threads $(THREADS) \
		--liberty $(CHECKS_CELLS) --macro-liberty $(CHECKS_SRAMS)

# The simulation must reject a flop without its scan enable and two swapped scan inputs
scan-sim-fault: scan-sim
	python3 tests/faults/break_scan_chain.py $(SCAN_OUT)/netlist.v $(SCAN_OUT)/chains.txt \
		$(SCAN_OUT)/broken_enable.v $(SCAN_OUT)/broken_order.v
	for fault in enable order; do \
		if python3 scripts/scan_shift_sim.py $(SCAN_OUT)/broken_$$fault.v --out $(SCAN_OUT)/broken_$$fault \
			--threads $(THREADS) --liberty $(CHECKS_CELLS) --macro-liberty $(CHECKS_SRAMS) \
			> $(SCAN_OUT)/broken_$$fault.log 2>&1; then \
			echo "scan-sim-fault: the netlist with the $$fault fault passed"; exit 1; fi; \
	done
	grep -E 'chain +5 (flush|random) FAIL' $(SCAN_OUT)/broken_enable.log
	grep -E 'FAIL chain 3: ends on scan_out\[4\]' $(SCAN_OUT)/broken_order.log
	@echo "scan-sim-fault: both broken netlists were rejected"

# Hold per domain pair, SRAM and chain, and the hold buffers' share, one session per mode and corner
hold-report: $(CHECKS_DATABASE)
	mkdir -p $(CHECKS_OUT)/hold
	status=0; for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
		echo "hold-report: $$mode at $$corner"; \
		$(CHECKS_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORT=$(CHECKS_OUT)/hold/$${mode}_$$corner.rpt \
			$(CHECKS_OPENROAD) scripts/hold_report.tcl > $(CHECKS_OUT)/hold/$${mode}_$$corner.log 2>&1 || status=1; \
		tail -1 $(CHECKS_OUT)/hold/$${mode}_$$corner.log; \
		test -s $(CHECKS_OUT)/hold/$${mode}_$$corner.rpt || { echo "hold-report: no report for $$mode at $$corner"; status=1; }; \
	done; done; \
	cat $(CHECKS_OUT)/hold/*.rpt > $(CHECKS_OUT)/hold_report.txt; exit $$status

# Insertion, spread, skew and clock path slew, one session per mode and corner
clock-check: $(CHECKS_DATABASE)
	mkdir -p $(CHECKS_OUT)/clock
	status=0; for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
		echo "clock-check: $$mode at $$corner"; \
		$(CHECKS_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORT=$(CHECKS_OUT)/clock/$${mode}_$$corner.rpt \
			$(CHECKS_OPENROAD) scripts/clock_tree_check.tcl > $(CHECKS_OUT)/clock/$${mode}_$$corner.log 2>&1 || status=1; \
		tail -1 $(CHECKS_OUT)/clock/$${mode}_$$corner.log; \
		test -s $(CHECKS_OUT)/clock/$${mode}_$$corner.rpt || { echo "clock-check: no report for $$mode at $$corner"; status=1; }; \
	done; done; \
	cat $(CHECKS_OUT)/clock/*.rpt > $(CHECKS_OUT)/clock_tree.txt; exit $$status

# No shape on TopMetal2, and TM2.bR if there is one
gds-topmetal2: $(CHECKS_GDS)
	$(PYTHON_EXE) scripts/check_no_topmetal2.py $(CHECKS_GDS)

# The check must reject a small layout with two close TopMetal2 lines
gds-topmetal2-fault:
	mkdir -p $(CHECKS_OUT)
	$(PYTHON_EXE) tests/faults/topmetal2_gds.py $(CHECKS_OUT)/topmetal2_fault.gds
	if $(PYTHON_EXE) scripts/check_no_topmetal2.py $(CHECKS_OUT)/topmetal2_fault.gds > $(CHECKS_OUT)/topmetal2_fault.log 2>&1; then \
		cat $(CHECKS_OUT)/topmetal2_fault.log; echo "gds-topmetal2-fault: the layout with TopMetal2 passed"; exit 1; fi
	cat $(CHECKS_OUT)/topmetal2_fault.log
	grep -E 'TM2.bR .*: [1-9][0-9]* violations' $(CHECKS_OUT)/topmetal2_fault.log
	grep -E 'FAIL 2 shapes on TopMetal2' $(CHECKS_OUT)/topmetal2_fault.log
	@echo "gds-topmetal2-fault: the layout with TopMetal2 was rejected"

# The hold report must reject a database whose delay cells take 9% of the cell area
hold-report-fault: $(CHECKS_DATABASE)
	mkdir -p $(CHECKS_OUT)/hold
	CHECK_DATABASE=$(CHECKS_DATABASE) CHECK_FAULT_DATABASE=$(CHECKS_OUT)/hold/fault.odb \
		$(CHECKS_OPENROAD) tests/faults/add_hold_cells.tcl > $(CHECKS_OUT)/hold/fault_build.log 2>&1 \
		|| { tail -20 $(CHECKS_OUT)/hold/fault_build.log; exit 1; }
	if FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) CHECK_DATABASE=$(CHECKS_OUT)/hold/fault.odb \
		CHECK_PARASITICS=$(CHECKS_PARASITICS) CHECK_MODE=func CHECK_CORNER=fast CHECK_REPORT=$(CHECKS_OUT)/hold/fault.rpt \
		$(CHECKS_OPENROAD) scripts/hold_report.tcl > $(CHECKS_OUT)/hold/fault.log 2>&1; then \
		echo "hold-report-fault: the database with 9% delay cells passed"; exit 1; fi
	grep -E 'FAIL hold buffers take' $(CHECKS_OUT)/hold/fault.rpt
	@echo "hold-report-fault: the database with 9% delay cells was rejected"

# The clock check must reject the placed database, which has no clock tree
clock-check-fault: $(BUILD)/place.odb
	mkdir -p $(CHECKS_OUT)/clock
	if FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) CHECK_DATABASE=$(BUILD)/place.odb \
		CHECK_PARASITICS=$(CHECKS_PARASITICS) CHECK_MODE=func CHECK_CORNER=slow CHECK_REPORT=$(CHECKS_OUT)/clock/fault.rpt \
		$(CHECKS_OPENROAD) scripts/clock_tree_check.tcl > $(CHECKS_OUT)/clock/fault.log 2>&1; then \
		echo "clock-check-fault: the database without a clock tree passed"; exit 1; fi
	grep -E 'FAIL clk_core: (skew|insertion)' $(CHECKS_OUT)/clock/fault.rpt
	grep -m 3 -E 'FAIL slew' $(CHECKS_OUT)/clock/fault.rpt
	@echo "clock-check-fault: the database without a clock tree was rejected"

# Formal proofs
# Every proof must end in PASS. Every bad input must end in FAIL with a counterexample trace,
# because a timeout or an error decides nothing.
FORMAL_OUT := build/formal
FORMAL_PROOFS := notch_split_add:one_multiplier notch_split_add:two_multipliers \
	notch_split_add:one_multiplier_arm_only notch_split_add:two_multipliers_arm_only \
	notch_split_add:one_multiplier_margin notch_split_add:two_multipliers_margin notch_split_add:one_multiplier_reach \
	front_end_spacing:adc_locked front_end_spacing:adc_loose front_end_spacing:reach detector_arm:proof
FORMAL_FAULTS := notch_split_add:one_multiplier_short notch_split_add:two_multipliers_short \
	notch_split_add:one_multiplier_free_arm front_end_spacing:overclaim detector_arm:reversed

proof:
	mkdir -p $(FORMAL_OUT)
	status=0; for run in $(FORMAL_PROOFS); do \
		job=$${run%%:*}; task=$${run#*:}; work=$(FORMAL_OUT)/$${job}_$$task; \
		echo "proof: $$job $$task"; \
		sby -f -d $$work formal/$$job.sby $$task > $$work.log 2>&1 || true; \
		read result code seconds < $$work/status 2>/dev/null || result=ERROR; \
		echo "proof: $$job $$task $$result in $${seconds:-?} s"; \
		if [ "$$result" != PASS ]; then tail -5 $$work.log; status=1; fi; \
	done; \
	if [ $$status != 0 ]; then echo "proof: FAILED"; exit 1; fi
	@echo "proof: every proof passed"

proof-fault:
	mkdir -p $(FORMAL_OUT)
	status=0; for run in $(FORMAL_FAULTS); do \
		job=$${run%%:*}; task=$${run#*:}; work=$(FORMAL_OUT)/$${job}_$$task; \
		echo "proof-fault: $$job $$task"; \
		sby -f -d $$work formal/$$job.sby $$task > $$work.log 2>&1 || true; \
		read result code seconds < $$work/status 2>/dev/null || result=ERROR; \
		if [ "$$result" = FAIL ] && [ -s $$work/engine_0/trace.vcd ]; then \
			grep -m1 'failed assertion' $$work.log | sed 's/.*summary: */proof-fault:   /'; \
			echo "proof-fault: $$job $$task rejected in $$seconds s"; \
		else \
			tail -5 $$work.log; echo "proof-fault: $$job $$task ended in $$result, not a counterexample"; status=1; \
		fi; \
	done; \
	if [ $$status != 0 ]; then echo "proof-fault: FAILED"; exit 1; fi
	@echo "proof-fault: every bad input was rejected"

# Held-out stimulus
# The set is run outside the sign-off bench, so that mutants and netlists do not repeat it.
HELDOUT_OUT ?= build/heldout
HELDOUT_ROOT ?= .
HELDOUT_BENCH := $(HELDOUT_OUT)/obj/rxbb_tb
HELDOUT_SRAMS := $(foreach macro,1P_256x32_c2_bm_bist 1P_256x64_c2_bm_bist 2P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist \
	2P_core_behavioral_bm_bist_ideal,$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(macro).v)
HELDOUT_CELLS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: heldout heldout-fault

$(HELDOUT_BENCH): $(RTL_FILES) $(wildcard tb/rxbb_tb*.sv*)
	mkdir -p $(HELDOUT_OUT)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-DFUNCTIONAL --top-module rxbb_tb -Itb -Mdir $(HELDOUT_OUT)/obj -o rxbb_tb \
		$(HELDOUT_SRAMS) $(HELDOUT_CELLS) $(RTL_FILES) tb/rxbb_tb.sv > $(HELDOUT_OUT)/build.log 2>&1 \
		|| { tail -30 $(HELDOUT_OUT)/build.log; exit 1; }

# Run every held-out packet on the RTL and hold it to the pass rule of the specification
heldout: $(HELDOUT_BENCH)
	python3 scripts/heldout.py --bench $(HELDOUT_BENCH) --root $(HELDOUT_ROOT) --jobs $(THREADS) \
		--out $(HELDOUT_OUT)/run$(if $(filter .,$(HELDOUT_ROOT)),,_$(notdir $(HELDOUT_ROOT)))

# The run must reject a copy of the set with one expected symbol of packet_00 flipped
heldout-fault: $(HELDOUT_BENCH)
	rm -rf $(HELDOUT_OUT)/fault
	mkdir -p $(HELDOUT_OUT)/fault/tests/cases
	cp -r tests/cases/heldout $(HELDOUT_OUT)/fault/tests/cases/
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().splitlines(); \
		lines[1] = f"{int(lines[1], 16) ^ 1:02x}"; open(path, "w").write("\n".join(lines) + "\n")' \
		$(HELDOUT_OUT)/fault/tests/cases/heldout/packet_00/symbols.hex
	if $(MAKE) --no-print-directory heldout HELDOUT_ROOT=$(HELDOUT_OUT)/fault > $(HELDOUT_OUT)/fault.log 2>&1; then \
		tail -5 $(HELDOUT_OUT)/fault.log; echo "heldout-fault: the flipped symbol passed"; exit 1; fi
	grep -E 'FAIL packet_00 .*BENCH FAIL heldout/packet_00 .*symbol' $(HELDOUT_OUT)/fault.log
	grep -E '^HELDOUT FAIL$$' $(HELDOUT_OUT)/fault.log
	@echo "heldout-fault: the flipped symbol was rejected"
