# Pulse timer, receive front ends, collector and transmit sequencers

FRONT_END_RTL := rtl/pulse_timer.v rtl/rx_front_end.v rtl/cic_stage.v rtl/gate_collector.v \
	rtl/tx_sequencer.v
RTL_SOURCES += $(FRONT_END_RTL)
MODEL_SOURCES += model/pulse_timer.cpp model/front_end.cpp model/tx_sequencer.cpp
MODEL_TESTS += model/tests/test_pulse_timer.cpp model/tests/test_front_end.cpp \
	model/tests/test_tx_sequencer.cpp
COSIM_TESTS += cosim-front-end cosim-tx-sequencer
OOC_UNITS += rx_front_end tx_sequencer gate_collector

# co-simulation of the bench against the models
FRONT_END_BUILD := $(BUILD)/front_end
FRONT_END_BENCH_RTL := tb/unit/front_end_bench.v $(FRONT_END_RTL)
FRONT_END_MODEL := model/pulse_timer.cpp model/front_end.cpp model/tx_sequencer.cpp
FRONT_END_VROOT := $(shell $(VERILATOR) --getenv VERILATOR_ROOT)
FRONT_END_LIB := $(FRONT_END_BUILD)/bench/Vfront_end_bench__ALL.a

$(FRONT_END_LIB): $(FRONT_END_BENCH_RTL) rtl/dds_table.hex
	@mkdir -p $(dir $@)
	$(VERILATOR) --cc -O3 --x-assign fast --x-initial fast --top-module front_end_bench \
		-Mdir $(FRONT_END_BUILD)/bench --build -j 4 $(FRONT_END_BENCH_RTL)

$(FRONT_END_BUILD)/%: tb/unit/%.cpp tb/unit/front_end_harness.h $(FRONT_END_MODEL) $(FRONT_END_MODEL:.cpp=.h) \
		$(FRONT_END_LIB)
	$(CXX) -std=c++17 -O2 -Imodel -I$(FRONT_END_BUILD)/bench -I$(FRONT_END_VROOT)/include \
		-I$(FRONT_END_VROOT)/include/vltstd $< $(FRONT_END_MODEL) $(FRONT_END_LIB) \
		$(FRONT_END_BUILD)/bench/libverilated.a -pthread -latomic -o $@

.PHONY: cosim-front-end cosim-tx-sequencer front-end-model-test

cosim-front-end: $(FRONT_END_BUILD)/front_end_tb
	$(FRONT_END_BUILD)/front_end_tb 1 240
	$(FRONT_END_BUILD)/front_end_tb 4 240 65535

cosim-tx-sequencer: $(FRONT_END_BUILD)/tx_sequencer_tb
	$(FRONT_END_BUILD)/tx_sequencer_tb 1 200

# out-of-context timing at 85 MHz on grade 7
ooc-front-end: $(FRONT_END_RTL) rtl/dds_table.hex
	@mkdir -p $(FRONT_END_BUILD)/ooc
	$(YOSYS) -q -l $(FRONT_END_BUILD)/ooc/rx_front_end_synth.log \
		-p "read_verilog rtl/rx_front_end.v rtl/cic_stage.v; synth_ecp5 -nowidelut -top rx_front_end -json $(FRONT_END_BUILD)/ooc/rx_front_end.json; stat"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static \
		--json $(FRONT_END_BUILD)/ooc/rx_front_end.json --freq 85 \
		--report $(FRONT_END_BUILD)/ooc/rx_front_end.report.json -l $(FRONT_END_BUILD)/ooc/rx_front_end_pnr.log
	$(YOSYS) -q -l $(FRONT_END_BUILD)/ooc/tx_sequencer_synth.log \
		-p "read_verilog rtl/tx_sequencer.v; synth_ecp5 -nowidelut -top tx_sequencer -json $(FRONT_END_BUILD)/ooc/tx_sequencer.json; stat"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static \
		--json $(FRONT_END_BUILD)/ooc/tx_sequencer.json --freq 85 \
		--report $(FRONT_END_BUILD)/ooc/tx_sequencer.report.json -l $(FRONT_END_BUILD)/ooc/tx_sequencer_pnr.log
	$(YOSYS) -q -l $(FRONT_END_BUILD)/ooc/gate_collector_synth.log \
		-p "read_verilog rtl/gate_collector.v; synth_ecp5 -nowidelut -top gate_collector -json $(FRONT_END_BUILD)/ooc/gate_collector.json; stat"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static \
		--json $(FRONT_END_BUILD)/ooc/gate_collector.json --freq 85 \
		--report $(FRONT_END_BUILD)/ooc/gate_collector.report.json -l $(FRONT_END_BUILD)/ooc/gate_collector_pnr.log

# the same two units built without the second frequency, for the growth of the switch
FRONT_END_SINGLE := $(FRONT_END_BUILD)/ooc-single

ooc-front-end-single: $(FRONT_END_RTL) rtl/dds_table.hex
	@mkdir -p $(FRONT_END_SINGLE)
	$(YOSYS) -q -l $(FRONT_END_SINGLE)/rx_front_end_synth.log \
		-p "read_verilog rtl/rx_front_end.v rtl/cic_stage.v; chparam -set SECOND_FREQUENCY 0 rx_front_end; \
		    synth_ecp5 -nowidelut -top rx_front_end -json $(FRONT_END_SINGLE)/rx_front_end.json; stat"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static \
		--json $(FRONT_END_SINGLE)/rx_front_end.json --freq 85 \
		--report $(FRONT_END_SINGLE)/rx_front_end.report.json -l $(FRONT_END_SINGLE)/rx_front_end_pnr.log
	$(YOSYS) -q -l $(FRONT_END_SINGLE)/tx_sequencer_synth.log \
		-p "read_verilog rtl/tx_sequencer.v; chparam -set SECOND_FREQUENCY 0 tx_sequencer; \
		    synth_ecp5 -nowidelut -top tx_sequencer -json $(FRONT_END_SINGLE)/tx_sequencer.json; stat"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static \
		--json $(FRONT_END_SINGLE)/tx_sequencer.json --freq 85 \
		--report $(FRONT_END_SINGLE)/tx_sequencer.report.json -l $(FRONT_END_SINGLE)/tx_sequencer_pnr.log

.PHONY: ooc-front-end ooc-front-end-single

# four-state run with no unknown control output after reset
xcheck-front-end: tb/unit/front_end_xcheck.v $(FRONT_END_BENCH_RTL) rtl/dds_table.hex
	@mkdir -p $(FRONT_END_BUILD)
	iverilog -g2005 -o $(FRONT_END_BUILD)/xcheck -s front_end_xcheck tb/unit/front_end_xcheck.v \
		$(FRONT_END_BENCH_RTL)
	vvp -n $(FRONT_END_BUILD)/xcheck | tee $(FRONT_END_BUILD)/xcheck.log
	grep -q "front_end_xcheck: passed" $(FRONT_END_BUILD)/xcheck.log

.PHONY: xcheck-front-end

# line coverage of the two co-simulations
FRONT_END_COVERAGE := $(FRONT_END_BUILD)/coverage

coverage-front-end: $(FRONT_END_BENCH_RTL) rtl/dds_table.hex tb/unit/front_end_tb.cpp \
		tb/unit/tx_sequencer_tb.cpp tb/unit/front_end_harness.h $(FRONT_END_MODEL)
	@mkdir -p $(FRONT_END_COVERAGE)
	$(VERILATOR) --cc -O3 --coverage-line --top-module front_end_bench \
		-Mdir $(FRONT_END_COVERAGE)/bench --build -j 4 $(FRONT_END_BENCH_RTL)
	for test in front_end_tb tx_sequencer_tb; do \
		$(CXX) -std=c++17 -O2 -DVM_COVERAGE=1 -Imodel -I$(FRONT_END_COVERAGE)/bench \
			-I$(FRONT_END_VROOT)/include -I$(FRONT_END_VROOT)/include/vltstd tb/unit/$$test.cpp \
			$(FRONT_END_MODEL) $(FRONT_END_COVERAGE)/bench/Vfront_end_bench__ALL.a \
			$(FRONT_END_COVERAGE)/bench/libverilated.a -pthread -latomic -o $(FRONT_END_COVERAGE)/$$test \
		&& COVERAGE_FILE=$(FRONT_END_COVERAGE)/$$test.dat $(FRONT_END_COVERAGE)/$$test || exit 1; \
	done
	verilator_coverage --annotate $(FRONT_END_COVERAGE)/annotate \
		$(FRONT_END_COVERAGE)/front_end_tb.dat $(FRONT_END_COVERAGE)/tx_sequencer_tb.dat

.PHONY: coverage-front-end
