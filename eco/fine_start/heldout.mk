# Release 1.1 held-out runs

# Release 1.0 comes from its release commit, so that these targets also work where rtl/ and model/ carry the ECO.
# HELDOUT11_SOURCE is the tree with the release 1.1 RTL, testbench and model.
HELDOUT11_RELEASE_COMMIT ?= 73c6fd3
HELDOUT11_SOURCE ?= .
HELDOUT11_OUT ?= build/heldout11
HELDOUT11_THREADS ?= 3
HELDOUT11_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HELDOUT11_SRAMS := $(foreach macro,1P_256x32_c2_bm_bist 1P_256x64_c2_bm_bist 2P_256x32_c2_bm_bist \
	1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal,$(HELDOUT11_KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(macro).v)
HELDOUT11_CELLS := $(HELDOUT11_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(HELDOUT11_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
HELDOUT11_RELEASE_1_0 := $(HELDOUT11_OUT)/release_1_0
HELDOUT11_RUNNER := python3 eco/fine_start/heldout.py

.PHONY: heldout11 heldout11-expected heldout11-benches heldout11-fault

# Release 1.0 sources
$(HELDOUT11_RELEASE_1_0)/source.stamp:
	rm -rf $(HELDOUT11_RELEASE_1_0)/source
	mkdir -p $(HELDOUT11_RELEASE_1_0)/source
	git archive $(HELDOUT11_RELEASE_COMMIT) model rtl tb | tar -x -C $(HELDOUT11_RELEASE_1_0)/source
	git rev-parse $(HELDOUT11_RELEASE_COMMIT) > $@

# Testbench of each release
define heldout11_bench
	mkdir -p $(dir $(1))
	verilator --binary --timing --timescale 1ns/1ps -j $(HELDOUT11_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -DFUNCTIONAL --top-module rxbb_tb -I$(2)/tb -Mdir $(dir $(1)) -o rxbb_tb \
		$(HELDOUT11_SRAMS) $(HELDOUT11_CELLS) $(sort $(wildcard $(2)/rtl/*.sv)) $(2)/tb/rxbb_tb.sv \
		> $(dir $(1))build.log 2>&1 || { tail -30 $(dir $(1))build.log; exit 1; }
endef

$(HELDOUT11_RELEASE_1_0)/obj/rxbb_tb: $(HELDOUT11_RELEASE_1_0)/source.stamp
	$(call heldout11_bench,$@,$(HELDOUT11_RELEASE_1_0)/source)

$(HELDOUT11_OUT)/release_1_1/obj/rxbb_tb: $(wildcard $(HELDOUT11_SOURCE)/rtl/*.sv $(HELDOUT11_SOURCE)/tb/rxbb_tb*.sv*)
	$(call heldout11_bench,$@,$(HELDOUT11_SOURCE))

heldout11-benches: $(HELDOUT11_RELEASE_1_0)/obj/rxbb_tb $(HELDOUT11_OUT)/release_1_1/obj/rxbb_tb

# Checks of both releases on both sets, from each release's own model
# A model that crashes on a packet fails this step but leaves its record, so that the run still reports.
HELDOUT11_EXPECTED = \
	for set in heldout_fine_start heldout; do \
		$(HELDOUT11_RUNNER) expected --release 1.0 --model $(HELDOUT11_RELEASE_1_0)/source/model --set $$set \
			--out $(HELDOUT11_RELEASE_1_0) --jobs $(HELDOUT11_THREADS) --same-as tests/cases/$$set || status=1; \
		$(HELDOUT11_RUNNER) expected --release 1.1 --model $(HELDOUT11_SOURCE)/model --set $$set \
			--out $(HELDOUT11_OUT)/release_1_1 --jobs $(HELDOUT11_THREADS) --stimulus tests/cases/$$set || status=1; \
	done

heldout11-expected: $(HELDOUT11_RELEASE_1_0)/source.stamp
	status=0; $(HELDOUT11_EXPECTED); exit $$status

# Both releases on both sets, the rule, and the figures side by side
heldout11: heldout11-benches
	status=0; $(HELDOUT11_EXPECTED); \
	$(HELDOUT11_RUNNER) judge --release 1.0 --bench $(HELDOUT11_RELEASE_1_0)/obj/rxbb_tb --root $(HELDOUT11_RELEASE_1_0) \
		--jobs $(HELDOUT11_THREADS) || status=1; \
	$(HELDOUT11_RUNNER) judge --release 1.1 --bench $(HELDOUT11_OUT)/release_1_1/obj/rxbb_tb \
		--root $(HELDOUT11_OUT)/release_1_1 --jobs $(HELDOUT11_THREADS) || status=1; \
	$(HELDOUT11_RUNNER) report --before $(HELDOUT11_RELEASE_1_0) --after $(HELDOUT11_OUT)/release_1_1 \
		--out $(HELDOUT11_OUT)/summary.txt || status=1; \
	exit $$status

# The run must reject the release 1.1 checks of the last heldout11 run with one expected symbol of packet_00 flipped,
# and a committed release 1.0 check that its model no longer writes
heldout11-fault: heldout11-benches
	test -f $(HELDOUT11_OUT)/release_1_1/heldout_fine_start.json || { echo "heldout11-fault: run make heldout11 first"; exit 1; }
	rm -rf $(HELDOUT11_OUT)/fault
	mkdir -p $(HELDOUT11_OUT)/fault/tests/cases
	cp -r $(HELDOUT11_OUT)/release_1_1/tests/cases/heldout_fine_start $(HELDOUT11_OUT)/fault/tests/cases/
	cp $(HELDOUT11_OUT)/release_1_1/heldout_fine_start.json $(HELDOUT11_OUT)/fault/
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().splitlines(); \
		lines[1] = f"{int(lines[1], 16) ^ 1:02x}"; open(path, "w").write("\n".join(lines) + "\n")' \
		$(HELDOUT11_OUT)/fault/tests/cases/heldout_fine_start/packet_00/symbols.hex
	if $(HELDOUT11_RUNNER) judge --release 1.1 --bench $(HELDOUT11_OUT)/release_1_1/obj/rxbb_tb \
		--root $(HELDOUT11_OUT)/fault --sets heldout_fine_start --packets packet_00 --jobs $(HELDOUT11_THREADS) \
		> $(HELDOUT11_OUT)/fault.log 2>&1; then \
		tail -5 $(HELDOUT11_OUT)/fault.log; echo "heldout11-fault: the flipped symbol passed"; exit 1; fi
	grep -E 'FAIL heldout_fine_start/packet_00 .*BENCH FAIL .*symbol' $(HELDOUT11_OUT)/fault.log
	grep -E '^HELDOUT FAIL$$' $(HELDOUT11_OUT)/fault.log
	@echo "heldout11-fault: the flipped symbol was rejected"
	rm -rf $(HELDOUT11_OUT)/fault_kept
	mkdir -p $(HELDOUT11_OUT)/fault_kept
	cp -r tests/cases/heldout_fine_start $(HELDOUT11_OUT)/fault_kept/
	sed -i '3s/^\(.\)/f/' $(HELDOUT11_OUT)/fault_kept/heldout_fine_start/packet_05/script.hex
	if $(HELDOUT11_RUNNER) expected --release 1.0 --model $(HELDOUT11_RELEASE_1_0)/source/model --set heldout_fine_start \
		--out $(HELDOUT11_OUT)/fault_kept/written --jobs $(HELDOUT11_THREADS) \
		--same-as $(HELDOUT11_OUT)/fault_kept/heldout_fine_start > $(HELDOUT11_OUT)/fault_kept.log 2>&1; then \
		tail -5 $(HELDOUT11_OUT)/fault_kept.log; echo "heldout11-fault: the changed release 1.0 check passed"; exit 1; fi
	grep -E 'FAIL 1 files differ .*packet_05/script.hex' $(HELDOUT11_OUT)/fault_kept.log
	@echo "heldout11-fault: the changed release 1.0 check was rejected"
