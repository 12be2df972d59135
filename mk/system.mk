# System model and flow accuracy runs

MODEL_SOURCES += model/system_model.cpp
MODEL_SOURCES += $(filter-out $(MODEL_SOURCES),model/corner_turn.cpp)
MODEL_TESTS += model/tests/test_system_model.cpp

SYSTEM_BUILD := $(BUILD)/system
FLOW_ACCURACY := $(SYSTEM_BUILD)/flow_accuracy
ACCURACY_CASES := $(sort $(wildcard tests/cases/*.scn))

.PHONY: accuracy accuracy-short accuracy-switch accuracy-switch-faults

$(FLOW_ACCURACY): tools/flow_accuracy.cpp $(SCENARIO_SOURCES) scenario/scenario.h $(BUILD)/libflowmodel.a
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -pthread -Imodel -Iscenario tools/flow_accuracy.cpp $(SCENARIO_SOURCES) \
		$(BUILD)/libflowmodel.a -o $@

# full cases, outside CI
accuracy: $(FLOW_ACCURACY)
	$(FLOW_ACCURACY) --record runs/flow_accuracy.md --dump $(SYSTEM_BUILD) $(ACCURACY_CASES)

# the frequency switch case alone
accuracy-switch: $(FLOW_ACCURACY)
	$(FLOW_ACCURACY) --threads 3 --record runs/flow_accuracy.md --dump $(SYSTEM_BUILD) tests/cases/switching.scn

# Plant a late APPLY and a hold one result too long on one cardiac cycle of the
# switch case, and expect the hold rules to miss on each.
accuracy-switch-faults: $(FLOW_ACCURACY)
	@set -e; for fault in late-apply long-hold; do \
		echo "== planted $$fault"; \
		log=$(SYSTEM_BUILD)/planted_$$fault.log; \
		if $(FLOW_ACCURACY) --cycles 1 --threads 3 --plant $$fault tests/cases/switching.scn > $$log; then \
			echo "planted $$fault: the run passed"; exit 1; \
		fi; \
		grep "holds miss" $$log || { echo "planted $$fault: no hold rule missed"; exit 1; }; \
	done; echo "accuracy-switch-faults: both planted faults caught"

# smoke test of the chain
accuracy-short: $(FLOW_ACCURACY)
	$(FLOW_ACCURACY) --pulses 420 tests/cases/distending_walls.scn

test: accuracy-short
