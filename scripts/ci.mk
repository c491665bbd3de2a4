# Continuous integration

CI_OUT ?= build/ci
CI_JOBS ?= 4
CI_SIGNOFF_CORES ?= 4

.PHONY: ci ci-function ci-four-state ci-proof ci-place ci-early ci-scan

# Run the function checks, the four-state simulation, the proofs and the layout through placement
# side by side. Each group writes its own folder, and the output of each target is printed whole
# when it ends.
ci:
	$(MAKE) -j$(CI_JOBS) --output-sync=target ci-function ci-four-state ci-proof ci-early ci-scan
	@echo "ci: passed"

# Run the testbench, coverage and mutants on the RTL; open items stand in the pending lists
ci-function:
	signoff run signoff/rxbb.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# Check that no control output is unknown after reset, and that the check can fail
ci-four-state:
	mkdir -p $(CI_OUT)
	scripts/four_state_sim.sh
	@if scripts/four_state_sim.sh --bad-reset > $(CI_OUT)/four_state_bad.log 2>&1; then \
		echo "ci: the four-state check passed an unknown reset"; exit 1; fi
	@echo "ci: the four-state check rejected an unknown reset"

# Prove the split add and its strobe rules, and see each proof fail on a bad input
# CI runs the proofs of the built bank and one bad input of each check; make proof runs them all.
ci-proof:
	$(MAKE) proof proof-fault \
		FORMAL_PROOFS="notch_split_add:one_multiplier front_end_spacing:adc_locked detector_arm:proof \
			host_request:proof payload_read:proof notch_armed_count:proof" \
		FORMAL_FAULTS="notch_split_add:one_multiplier_short front_end_spacing:overclaim detector_arm:reversed \
			host_request:refused_read payload_read:read_flag_stuck notch_armed_count:count_not_reset"

# Build through placement, hold it to the floorplan, and see the floorplan check fail once
ci-place:
	mkdir -p $(CI_OUT)
	$(MAKE) place
	$(MAKE) check-floorplan-fault

# Hold the placed design's constraints and taps to the limits
ci-early: ci-place
	signoff run signoff/rxbb.toml --early $(BUILD)/place.odb

# Shift every chain of the placed netlist, and see a broken chain fail
ci-scan: ci-place
	$(MAKE) scan-sim scan-sim-fault CHECKS_DATABASE=$(BUILD)/place.odb
