# Top level, flow and top-level testbench

TOP := flow_monitor_top
TOP_BUILD := $(BUILD)/top
LPF := constraints/flow_monitor.lpf
PNR_SEED := 1
PNR_SEEDS_MORE := 9 3 5
# Runs place with the edge regions and the spectra bank's RAM placement
# unless PNR_FLOORPLAN names another script or none. Without the regions the
# netlist with the frequency switch did not route.
PNR_FLOORPLAN ?= flow/floorplan.py
PRIMITIVE_MODELS := $(sort $(wildcard tb/primitives/*.v))

RTL_SOURCES += rtl/flow_monitor_top.v rtl/probe_mode_table.v rtl/clock_reset.v rtl/io_output_register.v \
    rtl/io_input_register.v rtl/io_bidir_register.v rtl/io_open_drain.v

# Units instantiated by the top level. A unit whose module is not defined in
# any file of RTL_SOURCES is built from its placeholder in rtl/stubs/.
TOP_UNIT_MODULES := adc_receiver adc_registers adc_serial_control pulse_timer rx_front_end gate_collector \
    tx_sequencer clutter_notch corner_turn fft128 spectra_store profile_fit \
    event_detector audio_output host_bridge register_decoder global_registers host_registers

# Sources that a unit lists before writing them are left out.
TOP_REAL_SOURCES = $(wildcard $(filter-out rtl/stubs/%,$(RTL_SOURCES)))
top_defines = $(shell grep -lE '^[[:space:]]*module[[:space:]]+$(1)([^A-Za-z0-9_]|$$)' \
    $(TOP_REAL_SOURCES) /dev/null)
TOP_STUBS = $(foreach unit,$(TOP_UNIT_MODULES),$(if $(call top_defines,$(unit)),,rtl/stubs/$(unit).v))
TOP_SOURCES = $(TOP_REAL_SOURCES) $(TOP_STUBS)

.PHONY: stubs lint synth pack pnr pnr-seeds pnr7 pnr7-seeds flash-image check-pins check-io \
    top-test top-test-full top-tb pin-table FORCE

FORCE:

stubs:
	@echo "stubs in use: $(if $(TOP_STUBS),$(TOP_STUBS),none)"

# Lint the whole design
lint:
	@echo "== lint $(TOP) over $(words $(TOP_SOURCES)) files"
	$(VERILATOR) --lint-only -Wall --timing -Irtl --top-module $(TOP) flow/lint.vlt $(TOP_SOURCES) $(PRIMITIVE_MODELS)
	@echo "lint: passed"

# Content stamps, rewritten only when the hashed inputs change
$(TOP_BUILD)/synth.stamp: FORCE
	@mkdir -p $(dir $@)
	@python3 flow/stamp.py $@ flow/synth.tcl $(TOP_SOURCES)

$(TOP_BUILD)/pack.stamp: FORCE $(TOP_BUILD)/$(TOP).json
	@mkdir -p $(dir $@)
	@python3 flow/stamp.py $@ $(LPF) $(TOP_BUILD)/$(TOP).json

$(TOP_BUILD)/pnr.stamp: FORCE $(TOP_BUILD)/$(TOP).json
	@mkdir -p $(dir $@)
	@python3 flow/stamp.py $@ $(LPF) flow/floorplan.py flow/ram_placement.py flow/pnr.sh flow/placement_dump.py \
	    $(TOP_BUILD)/$(TOP).json floorplan=$(PNR_FLOORPLAN)

# Synthesis
$(TOP_BUILD)/$(TOP).json: $(TOP_BUILD)/synth.stamp
	@echo "== synth $(TOP)"
	TOP=$(TOP) OUTPUT=$@ STAT=$(TOP_BUILD)/utilization.txt SOURCES="$(TOP_SOURCES)" \
	    $(YOSYS) -q -l $(TOP_BUILD)/synth.log -c flow/synth.tcl
	@awk '/=== design hierarchy ===/ { total = 1 } total' $(TOP_BUILD)/utilization.txt | \
	    grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL)$$"

synth: $(TOP_BUILD)/$(TOP).json

# Pack and check the I/O registers
$(TOP_BUILD)/packed.json: $(TOP_BUILD)/pack.stamp
	@echo "== pack $(TOP)"
	$(NEXTPNR) --85k --package CABGA756 --speed 8 --pack-only --json $(TOP_BUILD)/$(TOP).json \
	    --lpf $(LPF) --write $@ --log $(TOP_BUILD)/pack.log -q

pack: $(TOP_BUILD)/packed.json check-io

check-io: $(TOP_BUILD)/packed.json
	python3 flow/check_io_registers.py constraints/pin_plan.txt $<

check-pins: $(TOP_BUILD)/$(TOP).json
	python3 flow/check_pins.py $(LPF) $<

pin-table:
	python3 flow/pin_table.py constraints/pin_plan.txt $(LPF) doc/interface/ports.rst

# Place and route, grade 8 on the committed seed
$(TOP_BUILD)/seed$(PNR_SEED)/report.json: $(TOP_BUILD)/pnr.stamp
	FLOORPLAN=$(PNR_FLOORPLAN) flow/pnr.sh 8 $(PNR_SEED) $(TOP_BUILD)/$(TOP).json $(LPF) $(TOP_BUILD)/seed$(PNR_SEED)

pnr: $(TOP_BUILD)/seed$(PNR_SEED)/report.json
	python3 flow/pnr_summary.py $(TOP_BUILD)/seed$(PNR_SEED)
	python3 flow/placement_png.py $(TOP_BUILD)/seed$(PNR_SEED)/placement.txt $(TOP_BUILD)/placement.png

pnr-seeds: $(TOP_BUILD)/$(TOP).json
	@for seed in $(PNR_SEEDS_MORE); do \
	    FLOORPLAN=$(PNR_FLOORPLAN) flow/pnr.sh 8 $$seed $(TOP_BUILD)/$(TOP).json $(LPF) $(TOP_BUILD)/seed$$seed > $(TOP_BUILD)/seed$$seed.out 2>&1 & \
	done; wait
	python3 flow/pnr_summary.py --table $(TOP_BUILD)/seed$(PNR_SEED) $(foreach seed,$(PNR_SEEDS_MORE),$(TOP_BUILD)/seed$(seed))

pnr7: $(TOP_BUILD)/$(TOP).json
	FLOORPLAN=$(PNR_FLOORPLAN) flow/pnr.sh 7 $(PNR_SEED) $(TOP_BUILD)/$(TOP).json $(LPF) $(TOP_BUILD)/grade7
	python3 flow/pnr_summary.py $(TOP_BUILD)/grade7

pnr7-seeds: $(TOP_BUILD)/$(TOP).json
	@for seed in $(PNR_SEEDS_MORE); do \
	    FLOORPLAN=$(PNR_FLOORPLAN) flow/pnr.sh 7 $$seed $(TOP_BUILD)/$(TOP).json $(LPF) $(TOP_BUILD)/grade7_seed$$seed > $(TOP_BUILD)/grade7_seed$$seed.out 2>&1 & \
	done; wait
	python3 flow/pnr_summary.py --table $(TOP_BUILD)/grade7 $(foreach seed,$(PNR_SEEDS_MORE),$(TOP_BUILD)/grade7_seed$(seed))

# Multi-boot flash image with the fallback at address 0
flash-image: $(TOP_BUILD)/seed$(PNR_SEED)/report.json
	flow/flash_image.sh $(TOP_BUILD)/seed$(PNR_SEED)/routed.config $(TOP_BUILD)/flash

# Top-level testbench
TOP_TB_DIR := $(TOP_BUILD)/tb
TOP_TB := $(TOP_TB_DIR)/Vflow_monitor_top
TOP_TB_MODELS = $(wildcard tb/adc_lane_model.cpp tb/sdram_model.cpp tb/usb_host_model.cpp \
    tb/i2s_receiver_model.cpp tb/spi_flash_model.cpp)
TOP_TB_SOURCES := tb/top/top_tb.cpp tb/top/datapath_tb.cpp tb/top/reference.cpp tb/top/stimulus.cpp tb/top/lane_training_tb.cpp \
    tb/top/transmit_tb.cpp tb/top/audio_tb.cpp tb/top/capture_tb.cpp tb/top/field_update_tb.cpp \
    tb/top/serial_control_tb.cpp tb/top/restart_tb.cpp tb/top/lane_check_tb.cpp tb/top/freq_switch_tb.cpp \
    tb/top/register_map_tb.cpp \
    tb/adc_serial_model.cpp tb/programn_model.cpp $(SCENARIO_SOURCES)

$(TOP_TB_DIR)/sources.stamp: FORCE
	@mkdir -p $(dir $@)
	@python3 flow/stamp.py $@ tb/top/top.vlt $(TOP_TB_SOURCES) $(wildcard tb/top/*.h) scenario/scenario.h \
	    $(TOP_SOURCES) $(PRIMITIVE_MODELS) $(TOP_TB_MODELS) $(wildcard tb/*.h)

$(TOP_TB): $(TOP_TB_DIR)/sources.stamp $(BUILD)/libflowmodel.a
	@echo "== build top-level testbench"
	$(VERILATOR) --cc --exe --build --timing -j 8 -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ps/1ps --pins-inout-enables -Irtl --top-module $(TOP) -Mdir $(TOP_TB_DIR) -o Vflow_monitor_top \
	    -CFLAGS "-O2 -I$(CURDIR)/model -I$(CURDIR)/tb -I$(CURDIR)/tb/top -I$(CURDIR)/scenario" \
	    -LDFLAGS "$(abspath $(BUILD)/libflowmodel.a)" \
	    tb/top/top.vlt $(TOP_SOURCES) $(PRIMITIVE_MODELS) \
	    $(abspath $(TOP_TB_SOURCES) $(TOP_TB_MODELS)) > $(TOP_TB_DIR)/build.log 2>&1 || \
	    (tail -40 $(TOP_TB_DIR)/build.log; exit 1)

top-tb: $(TOP_TB)

# The same bench on an update image (IMAGE_SLOT 1), for the image slot check
TOP_TB_UPDATE_DIR := $(TOP_BUILD)/tb-update
TOP_TB_UPDATE := $(TOP_TB_UPDATE_DIR)/Vflow_monitor_top

$(TOP_TB_UPDATE_DIR)/sources.stamp: FORCE
	@mkdir -p $(dir $@)
	@python3 flow/stamp.py $@ tb/top/top.vlt $(TOP_TB_SOURCES) $(wildcard tb/top/*.h) scenario/scenario.h \
	    $(TOP_SOURCES) $(PRIMITIVE_MODELS) $(TOP_TB_MODELS) $(wildcard tb/*.h)

$(TOP_TB_UPDATE): $(TOP_TB_UPDATE_DIR)/sources.stamp $(BUILD)/libflowmodel.a
	@echo "== build top-level testbench with IMAGE_SLOT 1"
	$(VERILATOR) --cc --exe --build --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -GIMAGE_SLOT=1 \
	    --timescale 1ps/1ps --pins-inout-enables -Irtl --top-module $(TOP) -Mdir $(TOP_TB_UPDATE_DIR) -o Vflow_monitor_top \
	    -CFLAGS "-O2 -DIMAGE_SLOT_BUILT=1 -I$(CURDIR)/model -I$(CURDIR)/tb -I$(CURDIR)/tb/top -I$(CURDIR)/scenario" \
	    -LDFLAGS "$(abspath $(BUILD)/libflowmodel.a)" \
	    tb/top/top.vlt $(TOP_SOURCES) $(PRIMITIVE_MODELS) \
	    $(abspath $(TOP_TB_SOURCES) $(TOP_TB_MODELS)) > $(TOP_TB_UPDATE_DIR)/build.log 2>&1 || \
	    (tail -40 $(TOP_TB_UPDATE_DIR)/build.log; exit 1)

# Infrastructure checks and the data path tests, each in its own process
TOP_TESTS := infrastructure compare frame_loss pri_change low_rate lane_step reset soft_reset transmit audio \
    capture field_update lane_training serial_control restart lane_check lane_window lane_mode2 freq_switch \
    register_map shadow_cutoff fill_restart check_clear

top-test: $(TOP_TB)
	tb/top/run_tests.sh $(TOP_TB) tb/top/known_failures.txt $(TOP_BUILD)/runs $(TOP_TESTS)

# Longer runs with the reset settling count and more of the spectra bank, outside CI
top-test-full: $(TOP_TB) $(TOP_TB_UPDATE)
	tb/top/run_tests.sh $(TOP_TB_UPDATE) tb/top/known_failures.txt $(TOP_BUILD)/runs-update image_slot
	tb/top/run_tests.sh $(TOP_TB) tb/top/known_failures.txt $(TOP_BUILD)/runs-full --full $(TOP_TESTS)

test: lint model-test cosim top-test synth check-pins pack
