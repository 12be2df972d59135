# Host side: USB bridge, register bus, global registers, event detector, audio, flash

HOST_RTL := \
	rtl/usb_bridge.v \
	rtl/host_command.v \
	rtl/register_crossing.v \
	rtl/register_decoder.v \
	rtl/global_registers.v \
	rtl/host_registers.v \
	rtl/event_detector.v \
	rtl/audio_mute.v \
	rtl/audio_split.v \
	rtl/audio_interpolator.v \
	rtl/audio_i2s.v \
	rtl/audio_output.v \
	rtl/flash_programmer.v \
	rtl/host_bridge.v

RTL_SOURCES += $(HOST_RTL)
MODEL_SOURCES += model/host_protocol.cpp model/event_detector.cpp model/audio.cpp
MODEL_TESTS += model/tests/test_host_protocol.cpp model/tests/test_event_detector.cpp model/tests/test_audio.cpp
COSIM_TESTS += cosim-host-bridge cosim-event-detector cosim-audio reset-check-host
OOC_UNITS += host_usb host_sample

HOST_DIR := $(BUILD)/host
HOST_CFLAGS := -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model -I$(CURDIR)/tb"
HOST_BRIDGE_RTL := rtl/usb_bridge.v rtl/host_command.v rtl/register_crossing.v rtl/register_decoder.v \
	rtl/global_registers.v rtl/host_registers.v rtl/flash_programmer.v rtl/host_bridge.v $(RTL_COMMON)
HOST_AUDIO_RTL := rtl/audio_mute.v rtl/audio_split.v rtl/audio_interpolator.v rtl/audio_i2s.v rtl/audio_output.v $(RTL_COMMON)

HOST_BRIDGE_TB := $(HOST_DIR)/bridge/Vhost_bridge_bench
EVENT_DETECTOR_TB := $(HOST_DIR)/event/Vevent_detector
AUDIO_TB := $(HOST_DIR)/audio/Vaudio_output

$(HOST_BRIDGE_TB): $(HOST_BRIDGE_RTL) tb/unit/host_bridge_bench.v tb/unit/host_bridge_tb.cpp \
		tb/usb_host_model.cpp tb/usb_host_model.h tb/spi_flash_model.cpp tb/spi_flash_model.h \
		model/host_protocol.cpp model/host_protocol.h
	@mkdir -p $(dir $@)
	$(VERILATOR) --cc --exe --build -j 4 -Wno-fatal --top-module host_bridge_bench \
		-Mdir $(dir $@) -o Vhost_bridge_bench $(HOST_CFLAGS) \
		tb/unit/host_bridge_bench.v $(HOST_BRIDGE_RTL) \
		$(CURDIR)/tb/unit/host_bridge_tb.cpp $(CURDIR)/tb/usb_host_model.cpp \
		$(CURDIR)/tb/spi_flash_model.cpp $(CURDIR)/model/host_protocol.cpp

$(EVENT_DETECTOR_TB): rtl/event_detector.v tb/unit/event_detector_tb.cpp model/event_detector.cpp model/event_detector.h
	@mkdir -p $(dir $@)
	$(VERILATOR) --cc --exe --build -j 4 --top-module event_detector \
		-Mdir $(dir $@) -o Vevent_detector $(HOST_CFLAGS) \
		rtl/event_detector.v $(CURDIR)/tb/unit/event_detector_tb.cpp $(CURDIR)/model/event_detector.cpp

$(AUDIO_TB): $(HOST_AUDIO_RTL) tb/unit/audio_tb.cpp tb/i2s_receiver_model.cpp tb/i2s_receiver_model.h \
		model/audio.cpp model/audio.h
	@mkdir -p $(dir $@)
	$(VERILATOR) --cc --exe --build -j 4 -Wno-fatal --top-module audio_output \
		-Mdir $(dir $@) -o Vaudio_output $(HOST_CFLAGS) \
		$(HOST_AUDIO_RTL) $(CURDIR)/tb/unit/audio_tb.cpp $(CURDIR)/tb/i2s_receiver_model.cpp \
		$(CURDIR)/model/audio.cpp

.PHONY: cosim-host-bridge cosim-event-detector cosim-audio ooc-host
cosim-host-bridge: $(HOST_BRIDGE_TB)
	$(HOST_BRIDGE_TB)

cosim-event-detector: $(EVENT_DETECTOR_TB)
	$(EVENT_DETECTOR_TB)

cosim-audio: $(AUDIO_TB)
	$(AUDIO_TB)

# out-of-context timing on grade 7: clk_usb at 133 MHz, clk_sample at 85 MHz
HOST_SAMPLE_RTL := tb/unit/host_sample_bench.v rtl/register_decoder.v rtl/global_registers.v \
	rtl/host_registers.v rtl/event_detector.v $(HOST_AUDIO_RTL)

ooc-host: ooc-host-usb ooc-host-sample

ooc-host-usb ooc-host-sample: ooc-host-%:
	@mkdir -p $(HOST_DIR)/ooc-$*
	$(YOSYS) -q -l $(HOST_DIR)/ooc-$*/synth.log \
		-p "read_verilog $(if $(filter usb,$*),$(HOST_BRIDGE_RTL),$(HOST_SAMPLE_RTL)); \
		    synth_ecp5 -nowidelut -top $(if $(filter usb,$*),host_bridge,host_sample_bench) \
		    -json $(HOST_DIR)/ooc-$*/netlist.json; tee -o $(HOST_DIR)/ooc-$*/stat.txt stat"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static --seed 1 \
		--json $(HOST_DIR)/ooc-$*/netlist.json --pre-pack flow/host_clocks.py \
		--report $(HOST_DIR)/ooc-$*/report.json -l $(HOST_DIR)/ooc-$*/pnr.log

# model check of the register crossing, run outside CI
model: model-register-crossing

$(HOST_DIR)/murphi/register_crossing: murphi/register_crossing.m
	@mkdir -p $(dir $@)
	@command -v rumur >/dev/null || { echo "rumur is missing: apt-get install -y rumur"; exit 1; }
	rumur $< -o $@.c
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

.PHONY: model-register-crossing
model-register-crossing: $(HOST_DIR)/murphi/register_crossing
	@echo "== model check register_crossing"
	@timeout 300 $< > $(HOST_DIR)/murphi/register_crossing.log; status=$$?; \
	  grep -A 6 "Status" $(HOST_DIR)/murphi/register_crossing.log | grep -v "^$$"; \
	  if [ $$status -ne 0 ]; then grep -A 2 "error trace for" $(HOST_DIR)/murphi/register_crossing.log; \
	    echo "model check register_crossing failed (status $$status)"; exit 1; fi

# four-state run in Icarus: no unknown control output after reset
HOST_RESET_CHECK := $(HOST_DIR)/reset_check.vvp

$(HOST_RESET_CHECK): tb/unit/host_reset_check.v tb/unit/host_bridge_bench.v tb/unit/host_sample_bench.v \
		$(HOST_RTL) $(RTL_COMMON)
	@mkdir -p $(dir $@)
	iverilog -g2005 -o $@ $^

.PHONY: reset-check-host
reset-check-host: $(HOST_RESET_CHECK)
	vvp -n $< | tee $(HOST_DIR)/reset_check.log
	@grep -q "^1 passed, 0 failed" $(HOST_DIR)/reset_check.log
