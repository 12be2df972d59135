# FFT, spectra store, estimator and spectrum validity

FFT_RTL := rtl/fft128.v rtl/fft128_stage.v rtl/fft128_rotate.v
STORE_RTL := rtl/spectra_store.v rtl/spectra_bank.v rtl/estimator.v rtl/spectrum_validity.v \
	rtl/common/fanout_register.v
SPECTRA_RTL := $(FFT_RTL) $(STORE_RTL)

RTL_SOURCES += $(filter-out rtl/common/%,$(SPECTRA_RTL))
MODEL_SOURCES += model/fft128.cpp model/spectra.cpp
MODEL_TESTS += model/tests/test_fft128.cpp model/tests/test_spectra.cpp
COSIM_TESTS += cosim-fft128 cosim-spectra
OOC_UNITS += fft128 spectra_store

SPECTRA_BUILD := $(BUILD)/spectra
SPECTRA_VERILATOR := $(VERILATOR) --cc --exe --build -j 0 -O2 -Wall -Wno-fatal --x-assign 0 --x-initial 0 \
	-Irtl -Mdir

.PHONY: cosim-fft128 cosim-spectra fft-tables lint-spectra ooc-fft128 ooc-spectra_store

# regenerate the FFT tables from the model
fft-tables: $(BUILD)/libflowmodel.a
	@mkdir -p $(SPECTRA_BUILD)
	$(CXX) $(CXXFLAGS) -Imodel tb/spectra/fft_tables.cpp $(BUILD)/libflowmodel.a -o $(SPECTRA_BUILD)/fft_tables
	$(SPECTRA_BUILD)/fft_tables rtl

lint-spectra:
	$(VERILATOR) --lint-only -Wall -Irtl --top-module fft128 $(FFT_RTL)
	$(VERILATOR) --lint-only -Wall -Irtl --top-module spectra_store $(STORE_RTL)

$(SPECTRA_BUILD)/fft128/Vfft128: $(FFT_RTL) rtl/fft128_window.vh rtl/fft128_twiddle.vh tb/spectra/tb_fft128.cpp $(BUILD)/libflowmodel.a
	@mkdir -p $(dir $@)
	$(SPECTRA_VERILATOR) $(SPECTRA_BUILD)/fft128 --top-module fft128 \
		-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model" \
		$(FFT_RTL) $(CURDIR)/tb/spectra/tb_fft128.cpp $(CURDIR)/$(BUILD)/libflowmodel.a > $(SPECTRA_BUILD)/fft128.log

$(SPECTRA_BUILD)/store/Vspectra_store: $(STORE_RTL) tb/spectra/tb_spectra_store.cpp $(BUILD)/libflowmodel.a
	@mkdir -p $(dir $@)
	$(SPECTRA_VERILATOR) $(SPECTRA_BUILD)/store --top-module spectra_store --public-flat-rw \
		-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model" \
		$(STORE_RTL) $(CURDIR)/tb/spectra/tb_spectra_store.cpp $(CURDIR)/$(BUILD)/libflowmodel.a > $(SPECTRA_BUILD)/store.log

cosim-fft128: $(SPECTRA_BUILD)/fft128/Vfft128
	$<

cosim-spectra: $(SPECTRA_BUILD)/store/Vspectra_store
	$<

# out-of-context place and route at 85 MHz on grade 7
OOC_SOURCES_fft128 := $(FFT_RTL)
OOC_SOURCES_spectra_store := $(STORE_RTL)

ooc-fft128 ooc-spectra_store: ooc-%:
	@mkdir -p $(SPECTRA_BUILD)/ooc
	$(YOSYS) -q -l $(SPECTRA_BUILD)/ooc/$*_synth.log -p "read_verilog -Irtl $(OOC_SOURCES_$*); synth_ecp5 -nowidelut -top $* -json $(SPECTRA_BUILD)/ooc/$*.json"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static \
		--json $(SPECTRA_BUILD)/ooc/$*.json --freq 85 --report $(SPECTRA_BUILD)/ooc/$*_report.json \
		-l $(SPECTRA_BUILD)/ooc/$*_pnr.log
