# Timing ECO on the routed layout

ECO_STAMP := $(call stamp,eco,$(DROUTE_STAMP) flow/eco.tcl constraints/func.sdc constraints/shift.sdc)

.PHONY: eco

eco: $(BUILD)/eco.odb

# Extract and time the routed database, then repair it in two rounds, each timed the same way
# Every extraction runs in a session of its own, the functional one first, since it writes the SPEF.
# Each database is timed with the kit's cell Liberty, which the repair uses, and then with the
# platform's copy that sign-off reads, which gives 0.10 to 0.31 ns more setup slack at slow (run r12).
# The first round writes eco1.odb and the second eco.odb.
ECO_TIME = for liberty in kit platform; do for mode in func shift; do \
		ECO_TIME=$(1) FLOW_MODE=$$mode FLOW_CELL_LIBERTY=$$liberty FLOW_CORNERS="slow fast" $(OPENROAD) flow/eco.tcl \
			> $(LOGS)/eco_$(1)_$${mode}_$$liberty.log 2>&1 || { tail -20 $(LOGS)/eco_$(1)_$${mode}_$$liberty.log; exit 1; }; \
		grep '^eco:\|^worst\|^tns' $(LOGS)/eco_$(1)_$${mode}_$$liberty.log; \
	done; done

$(BUILD)/eco.odb: $(ECO_STAMP) $(BUILD)/droute.odb
	$(call ECO_TIME,droute)
	time ECO_ROUND=1 FLOW_CORNERS="slow fast" $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_round1.log | grep '^eco:'
	$(call ECO_TIME,eco1)
	time ECO_ROUND=2 FLOW_CORNERS="slow fast" $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_round2.log | grep '^eco:'
	$(call ECO_TIME,eco)
