# Profile fit and flow integrator

PROFILE_FIT_RTL := rtl/profile_fit.v
PROFILE_FIT_UNIT := $(PROFILE_FIT_RTL) rtl/common/reset_stage.v

RTL_SOURCES += $(PROFILE_FIT_RTL)
MODEL_SOURCES += model/profile_fit.cpp
MODEL_TESTS += model/tests/test_profile_fit.cpp
COSIM_TESTS += cosim-profile-fit
OOC_UNITS += profile_fit

PROFILE_FIT_BUILD := $(BUILD)/profile_fit

.PHONY: cosim-profile-fit lint-profile-fit ooc-profile-fit

lint-profile-fit:
	$(VERILATOR) --lint-only -Wall --top-module profile_fit flow/lint.vlt $(PROFILE_FIT_UNIT)

$(PROFILE_FIT_BUILD)/cosim/Vprofile_fit: $(PROFILE_FIT_UNIT) flow/lint.vlt tb/unit/profile_fit_tb.cpp $(BUILD)/libflowmodel.a
	@mkdir -p $(dir $@)
	$(VERILATOR) --cc --exe --build -O2 -Wall --x-assign unique --x-initial unique \
		-Mdir $(PROFILE_FIT_BUILD)/cosim --top-module profile_fit \
		-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model" \
		flow/lint.vlt $(PROFILE_FIT_UNIT) $(CURDIR)/tb/unit/profile_fit_tb.cpp $(CURDIR)/$(BUILD)/libflowmodel.a \
		> $(PROFILE_FIT_BUILD)/cosim.log

cosim-profile-fit: $(PROFILE_FIT_BUILD)/cosim/Vprofile_fit
	$< 1 120

# out-of-context place and route at 85 MHz on grade 7
ooc-profile-fit: $(PROFILE_FIT_UNIT)
	@mkdir -p $(PROFILE_FIT_BUILD)/ooc
	$(YOSYS) -q -l $(PROFILE_FIT_BUILD)/ooc/synth.log \
		-p "read_verilog $(PROFILE_FIT_UNIT); synth_ecp5 -nowidelut -top profile_fit -json $(PROFILE_FIT_BUILD)/ooc/profile_fit.json; stat"
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static \
		--json $(PROFILE_FIT_BUILD)/ooc/profile_fit.json --freq 85 \
		--report $(PROFILE_FIT_BUILD)/ooc/report.json -l $(PROFILE_FIT_BUILD)/ooc/pnr.log
