# ADC receive path

ADC_RTL := rtl/adc_receiver.v rtl/adc_receiver_core.v rtl/adc_aligner.v rtl/adc_sample_fifo.v rtl/adc_handshake.v \
	rtl/adc_registers.v rtl/adc_lane_check.v rtl/adc_serial_control.v
ADC_PRIMITIVES := tb/primitives/IDDRX2F.v tb/primitives/DELAYF.v tb/primitives/ECLKSYNCB.v \
	tb/primitives/CLKDIVF.v
RTL_SOURCES += $(ADC_RTL)
MODEL_SOURCES += model/adc_gearbox.cpp
MODEL_TESTS += model/tests/test_adc_gearbox.cpp
COSIM_TESTS += cosim-adc cosim-adc-fourstate cosim-lane-check
OOC_UNITS += adc_receiver_core adc_registers

ADC_BUILD := $(BUILD)/adc
ADC_TB_TOP := adc_receiver_tb_top

.PHONY: cosim-adc cosim-adc-fourstate cosim-lane-check coverage-adc lint-adc ooc-adc pnr-adc-pins

lint-adc:
	@echo "== lint adc_receiver and adc_registers"
	$(VERILATOR) --lint-only -Wall --top-module adc_receiver $(ADC_RTL) $(RTL_COMMON) $(ADC_PRIMITIVES)
	$(VERILATOR) --lint-only -Wall --top-module adc_registers rtl/adc_registers.v
	$(VERILATOR) --lint-only -Wall --top-module adc_serial_control rtl/adc_serial_control.v
	@echo "lint-adc: passed"

# Co-simulation of both receivers with the lane model and the gearbox model
$(ADC_BUILD)/obj/V$(ADC_TB_TOP): $(ADC_RTL) $(RTL_COMMON) $(ADC_PRIMITIVES) tb/unit/$(ADC_TB_TOP).v tb/unit/adc_receiver_tb.vlt \
		tb/unit/adc_receiver_tb.cpp tb/adc_lane_model.cpp tb/adc_lane_model.h $(BUILD)/libflowmodel.a
	@mkdir -p $(ADC_BUILD)
	rm -f $@
	$(VERILATOR) --cc --exe --build -j 4 --timing --no-sched-zero-delay --timescale 1ps/1ps -O2 --flatten \
	    -Wno-fatal --top-module $(ADC_TB_TOP) \
	    --Mdir $(ADC_BUILD)/obj -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model -I$(CURDIR)/tb" \
	    -LDFLAGS "$(CURDIR)/$(BUILD)/libflowmodel.a" \
	    tb/unit/adc_receiver_tb.vlt tb/unit/$(ADC_TB_TOP).v $(ADC_RTL) $(RTL_COMMON) $(ADC_PRIMITIVES) \
	    $(CURDIR)/tb/unit/adc_receiver_tb.cpp $(CURDIR)/tb/adc_lane_model.cpp

cosim-adc: $(ADC_BUILD)/obj/V$(ADC_TB_TOP)
	@echo "== cosim-adc"
	timeout 300 $(ADC_BUILD)/obj/V$(ADC_TB_TOP)

# Line coverage of the receiver RTL by the co-simulation
coverage-adc: $(ADC_RTL) $(RTL_COMMON) $(ADC_PRIMITIVES) tb/unit/$(ADC_TB_TOP).v tb/unit/adc_receiver_tb.vlt \
		tb/unit/adc_receiver_tb.cpp tb/adc_lane_model.cpp tb/adc_lane_model.h $(BUILD)/libflowmodel.a
	@mkdir -p $(ADC_BUILD)/coverage
	rm -f $(ADC_BUILD)/coverage/obj/V$(ADC_TB_TOP)
	$(VERILATOR) --cc --exe --build -j 4 --timing --no-sched-zero-delay --timescale 1ps/1ps -O1 --flatten --coverage-line \
	    -Wno-fatal --top-module $(ADC_TB_TOP) \
	    --Mdir $(ADC_BUILD)/coverage/obj -CFLAGS "-std=c++17 -O1 -I$(CURDIR)/model -I$(CURDIR)/tb" \
	    -LDFLAGS "$(CURDIR)/$(BUILD)/libflowmodel.a" \
	    tb/unit/adc_receiver_tb.vlt tb/unit/$(ADC_TB_TOP).v $(ADC_RTL) $(RTL_COMMON) $(ADC_PRIMITIVES) \
	    $(CURDIR)/tb/unit/adc_receiver_tb.cpp $(CURDIR)/tb/adc_lane_model.cpp
	cd $(ADC_BUILD)/coverage && ./obj/V$(ADC_TB_TOP) > run.log && tail -1 run.log
	verilator_coverage --annotate $(ADC_BUILD)/coverage/annotated $(ADC_BUILD)/coverage/adc_receiver_coverage.dat
	@grep -l "^%000000" $(ADC_BUILD)/coverage/annotated/adc_*.v || echo "every line of rtl/adc_*.v reached"

# Four-state run of both receivers in Icarus: no unknown control output after reset
$(ADC_BUILD)/fourstate.vvp: $(ADC_RTL) $(RTL_COMMON) $(ADC_PRIMITIVES) tb/unit/$(ADC_TB_TOP).v \
		tb/unit/adc_receiver_fourstate_tb.v
	@mkdir -p $(ADC_BUILD)
	iverilog -g2005 -o $@ -s adc_receiver_fourstate_tb tb/unit/adc_receiver_fourstate_tb.v \
	    tb/unit/$(ADC_TB_TOP).v $(ADC_RTL) $(RTL_COMMON) $(ADC_PRIMITIVES)

cosim-adc-fourstate: $(ADC_BUILD)/fourstate.vvp
	@echo "== cosim-adc-fourstate"
	timeout 120 vvp -n $<

# Out-of-context timing on grade 7 of the receiver fabric (clk_adc at 150 MHz,
# clk_sample at 85 MHz). The capture primitives need real I/O pads, so they are
# left to the full-chip run.
ADC_OOC := $(ADC_BUILD)/ooc
ADC_CORE_RTL := rtl/adc_receiver_core.v rtl/adc_aligner.v rtl/adc_sample_fifo.v rtl/adc_handshake.v rtl/adc_lane_check.v \
	rtl/common/sync_bits.v rtl/common/reset_sync.v rtl/common/reset_stage.v rtl/common/crossing_reset.v rtl/common/reset_join.v \
	rtl/common/toggle_send.v rtl/common/toggle_receive.v

ooc-adc: $(ADC_CORE_RTL) rtl/adc_registers.v rtl/adc_serial_control.v
	@mkdir -p $(ADC_OOC)
	printf 'ctx.addClock("clk_adc", 150)\nctx.addClock("clk_sample", 85)\n' > $(ADC_OOC)/clocks.py
	$(YOSYS) -q -l $(ADC_OOC)/core_synth.log -p "read_verilog $(ADC_CORE_RTL); \
	    synth_ecp5 -nowidelut -top adc_receiver_core -json $(ADC_OOC)/core.json; tee -o $(ADC_OOC)/core_stat.txt stat"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static \
	    --json $(ADC_OOC)/core.json --pre-pack $(ADC_OOC)/clocks.py \
	    --report $(ADC_OOC)/core_report.json -l $(ADC_OOC)/core_pnr.log -q
	$(YOSYS) -q -l $(ADC_OOC)/registers_synth.log -p "read_verilog rtl/adc_registers.v; \
	    synth_ecp5 -nowidelut -top adc_registers -json $(ADC_OOC)/registers.json; tee -o $(ADC_OOC)/registers_stat.txt stat"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static \
	    --json $(ADC_OOC)/registers.json --freq 85 \
	    --report $(ADC_OOC)/registers_report.json -l $(ADC_OOC)/registers_pnr.log -q
	$(YOSYS) -q -l $(ADC_OOC)/serial_synth.log -p "read_verilog rtl/adc_serial_control.v; \
	    synth_ecp5 -nowidelut -top adc_serial_control -json $(ADC_OOC)/serial.json; tee -o $(ADC_OOC)/serial_stat.txt stat"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static \
	    --json $(ADC_OOC)/serial.json --freq 85 \
	    --report $(ADC_OOC)/serial_report.json -l $(ADC_OOC)/serial_pnr.log -q
	@grep -E "LUT4|CCU2C|TRELLIS_FF|DPR16X4|DP16KD|MULT18" $(ADC_OOC)/core_stat.txt $(ADC_OOC)/registers_stat.txt \
	    $(ADC_OOC)/serial_stat.txt
	@grep "Max frequency" $(ADC_OOC)/core_pnr.log | tail -2
	@grep "Max frequency" $(ADC_OOC)/registers_pnr.log | tail -1
	@grep "Max frequency" $(ADC_OOC)/serial_pnr.log | tail -1

# One receiver with its capture primitives on the left ADC pins of the pin plan
ADC_PINS := $(ADC_BUILD)/pins

pnr-adc-pins: $(ADC_CORE_RTL) rtl/adc_receiver.v tb/unit/adc_pin_check.v constraints/flow_monitor.lpf
	@mkdir -p $(ADC_PINS)
	grep -E '^BLOCK|"(sample_clk|adc_left_[a-z_]+(\[[0-9]\])?|sdram_clk|sdram_cke)"' \
	    constraints/flow_monitor.lpf > $(ADC_PINS)/pins.lpf
	$(YOSYS) -q -l $(ADC_PINS)/synth.log -p "read_verilog tb/unit/adc_pin_check.v rtl/adc_receiver.v \
	    $(ADC_CORE_RTL); synth_ecp5 -nowidelut -top adc_pin_check -json $(ADC_PINS)/pins.json"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --placer static --json $(ADC_PINS)/pins.json \
	    --lpf $(ADC_PINS)/pins.lpf --report $(ADC_PINS)/report.json -l $(ADC_PINS)/pnr.log -q
	@grep -E "Promoted|IOLOGIC:|ECLKSYNCB:|CLKDIVF:" $(ADC_PINS)/pnr.log | sort -u
	@grep "Max frequency" $(ADC_PINS)/pnr.log | tail -2

# Serial control and lane check bench with a serial port model of each ADC
LANE_CHECK_TB := $(ADC_BUILD)/lane_check/Vlane_check_bench

$(LANE_CHECK_TB): $(ADC_RTL) $(RTL_COMMON) $(ADC_PRIMITIVES) tb/unit/lane_check_bench.v tb/unit/lane_check_tb.cpp \
		tb/adc_lane_model.cpp tb/adc_lane_model.h
	@mkdir -p $(dir $@)
	$(VERILATOR) --cc --exe --build -j 4 --timing --timescale 1ps/1ps -O2 -Wno-fatal --top-module lane_check_bench \
	    --Mdir $(dir $@) -o Vlane_check_bench -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model -I$(CURDIR)/tb" \
	    tb/unit/lane_check_bench.v $(ADC_RTL) $(RTL_COMMON) $(ADC_PRIMITIVES) \
	    $(CURDIR)/tb/unit/lane_check_tb.cpp $(CURDIR)/tb/adc_lane_model.cpp

cosim-lane-check: $(LANE_CHECK_TB)
	@echo "== cosim-lane-check"
	timeout 600 $(LANE_CHECK_TB)
