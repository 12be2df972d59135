# Clutter notch and wall trackers

CLUTTER_NOTCH_RTL := rtl/clutter_notch.v rtl/notch_tracker.v
RTL_SOURCES += $(CLUTTER_NOTCH_RTL)
MODEL_SOURCES += model/clutter_notch.cpp
MODEL_TESTS += model/tests/test_clutter_notch.cpp
COSIM_TESTS += cosim-clutter-notch
OOC_UNITS += clutter_notch

CLUTTER_NOTCH_DIR := $(BUILD)/clutter_notch
CLUTTER_NOTCH_TB := $(CLUTTER_NOTCH_DIR)/cosim/Vclutter_notch

$(CLUTTER_NOTCH_TB): $(CLUTTER_NOTCH_RTL) tb/unit/clutter_notch_tb.cpp model/clutter_notch.cpp model/clutter_notch.h
	@mkdir -p $(CLUTTER_NOTCH_DIR)/cosim
	$(VERILATOR) --cc --exe --build -j 4 --top-module clutter_notch \
		-Mdir $(CLUTTER_NOTCH_DIR)/cosim -o Vclutter_notch \
		-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model" \
		$(CLUTTER_NOTCH_RTL) $(CURDIR)/tb/unit/clutter_notch_tb.cpp $(CURDIR)/model/clutter_notch.cpp

.PHONY: cosim-clutter-notch ooc-clutter-notch
cosim-clutter-notch: $(CLUTTER_NOTCH_TB)
	$(CLUTTER_NOTCH_TB)

# out-of-context place and route at 85 MHz on grade 7
ooc-clutter-notch: $(CLUTTER_NOTCH_RTL)
	@mkdir -p $(CLUTTER_NOTCH_DIR)/ooc
	$(YOSYS) -q -l $(CLUTTER_NOTCH_DIR)/ooc/synth.log \
		-p "read_verilog $(CLUTTER_NOTCH_RTL); synth_ecp5 -nowidelut -top clutter_notch -json $(CLUTTER_NOTCH_DIR)/ooc/clutter_notch.json; stat"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static \
		--json $(CLUTTER_NOTCH_DIR)/ooc/clutter_notch.json --freq 85 \
		--report $(CLUTTER_NOTCH_DIR)/ooc/report.json -l $(CLUTTER_NOTCH_DIR)/ooc/pnr.log

# the same placement routed by router2, with its congestion map per iteration
.PHONY: congestion-clutter-notch
congestion-clutter-notch: ooc-clutter-notch
	@mkdir -p $(CLUTTER_NOTCH_DIR)/congestion
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static \
		--json $(CLUTTER_NOTCH_DIR)/ooc/clutter_notch.json --freq 85 --router router2 \
		--router2-heatmap $(CLUTTER_NOTCH_DIR)/congestion/heat_ -l $(CLUTTER_NOTCH_DIR)/congestion/pnr.log

# four-state run: no unknown output after reset
CLUTTER_NOTCH_FOURSTATE := $(CLUTTER_NOTCH_DIR)/fourstate/sim

$(CLUTTER_NOTCH_FOURSTATE): $(CLUTTER_NOTCH_RTL) tb/unit/clutter_notch_fourstate.v
	@mkdir -p $(dir $@)
	iverilog -g2005 -o $@ -s clutter_notch_fourstate tb/unit/clutter_notch_fourstate.v $(CLUTTER_NOTCH_RTL)

.PHONY: fourstate-clutter-notch
fourstate-clutter-notch: $(CLUTTER_NOTCH_FOURSTATE)
	vvp -n $(CLUTTER_NOTCH_FOURSTATE) | tee $(CLUTTER_NOTCH_DIR)/fourstate/run.log
	grep -q "clutter_notch_fourstate: passed" $(CLUTTER_NOTCH_DIR)/fourstate/run.log
