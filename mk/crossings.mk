# Clock crossing check of a routed run

CROSSINGS_RUN ?= $(BUILD)/top/seed$(PNR_SEED)
CROSSINGS_GRADE ?= 8
CROSSINGS_BUILD := $(BUILD)/cdc

.PHONY: crossings crossings-faults

# Reload the routed design in nextpnr, dump it with its net delays and check it
crossings:
	@mkdir -p $(CROSSINGS_BUILD)
	@test -s $(CROSSINGS_RUN)/routed.json -a -s $(CROSSINGS_RUN)/report.json || \
	    { echo "crossings: FAIL, no routed.json and report.json in $(CROSSINGS_RUN)"; exit 1; }
	@echo "== crossings: reloading $(CROSSINGS_RUN)/routed.json at grade $(CROSSINGS_GRADE)"
	rm -f $(CROSSINGS_BUILD)/crossings_dump.json
	CROSSINGS_DUMP=$(CROSSINGS_BUILD)/crossings_dump.json $(NEXTPNR) --85k --package CABGA756 \
	    --speed $(CROSSINGS_GRADE) --json $(CROSSINGS_RUN)/routed.json --run flow/crossings_dump.py \
	    --log $(CROSSINGS_BUILD)/dump.log -q
	python3 flow/crossings.py $(CROSSINGS_RUN) --dump $(CROSSINGS_BUILD)/crossings_dump.json \
	    --table $(CROSSINGS_BUILD)/crossings.md --details $(CROSSINGS_BUILD)/crossings.txt

# The check must fail on each planted fault
crossings-faults: crossings
	python3 flow/crossings_faults.py $(CROSSINGS_RUN) $(CROSSINGS_BUILD)
