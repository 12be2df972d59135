# Diagnosis runs with every clock target raised, outside CI

DIAGNOSIS_BUILD := $(BUILD)/diagnosis
DIAGNOSIS_MARGIN ?= 10
DIAGNOSIS_GRADE ?= 7
DIAGNOSIS_SEEDS ?= $(PNR_SEED) $(PNR_SEEDS_MORE)
NEAR_RUN ?= $(TOP_BUILD)/grade7
NEAR_GRADE ?= 7

.PHONY: diagnosis near-critical

# Route every seed against the raised targets and list the paths inside the margin
# of the release targets. A diagnosis run decides nothing about closure.
diagnosis: $(TOP_BUILD)/$(TOP).json
	@mkdir -p $(DIAGNOSIS_BUILD)
	python3 flow/diagnosis_lpf.py $(LPF) $(DIAGNOSIS_BUILD)/diagnosis.lpf --raise-percent $(DIAGNOSIS_MARGIN)
	@for seed in $(DIAGNOSIS_SEEDS); do \
	    FLOORPLAN=$(PNR_FLOORPLAN) flow/pnr.sh $(DIAGNOSIS_GRADE) $$seed $(TOP_BUILD)/$(TOP).json \
	        $(DIAGNOSIS_BUILD)/diagnosis.lpf $(DIAGNOSIS_BUILD)/seed$$seed > $(DIAGNOSIS_BUILD)/seed$$seed.out 2>&1 & \
	done; wait
	@status=0; for seed in $(DIAGNOSIS_SEEDS); do \
	    $(MAKE) --no-print-directory near-critical NEAR_RUN=$(DIAGNOSIS_BUILD)/seed$$seed NEAR_GRADE=$(DIAGNOSIS_GRADE) || status=1; \
	done; exit $$status

# Reload a routed run, dump its net delays and list its near-critical paths
near-critical:
	@test -s $(NEAR_RUN)/routed.json -a -s $(NEAR_RUN)/report.json || \
	    { echo "near-critical: FAIL, no routed.json and report.json in $(NEAR_RUN)"; exit 1; }
	CROSSINGS_DUMP=$(NEAR_RUN)/timing_dump.json $(NEXTPNR) --85k --package CABGA756 --speed $(NEAR_GRADE) \
	    --json $(NEAR_RUN)/routed.json --run flow/crossings_dump.py --log $(NEAR_RUN)/timing_dump.log -q
	python3 flow/near_critical.py $(NEAR_RUN) --grade $(NEAR_GRADE) --dump $(NEAR_RUN)/timing_dump.json --lpf $(LPF) \
	    --margin $(DIAGNOSIS_MARGIN) --paths $(NEAR_RUN)/near_critical.json --groups $(NEAR_RUN)/near_critical.md
