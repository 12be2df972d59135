# Full-length top-level runs at the stated rates, outside CI

FULL_BUILD := $(BUILD)/full_length
FULL_TB := $(FULL_BUILD)/tb/Vflow_monitor_top
# The full-length bench compiles the data path bench's file into its own and
# keeps its own main, so it takes the top-level bench's list without those two.
FULL_TB_SOURCES = tb/top/full_length_tb.cpp $(filter-out tb/top/top_tb.cpp tb/top/datapath_tb.cpp,$(TOP_TB_SOURCES))
FULL_JOBS ?= 2
FULL_TIMEOUT ?= 43200

.PHONY: full-length full-length-tb

FULL_PGO ?= 1
FULL_TRAINING := --test capture --pre 2 --post 2 --trigger-tile 0 --after-intervals 1

$(FULL_BUILD)/sources.stamp: FORCE
	@mkdir -p $(dir $@)
	@python3 flow/stamp.py $@ tb/top/top.vlt tb/top/full_length.vlt tb/top/datapath_tb.cpp $(FULL_TB_SOURCES) \
	    $(wildcard tb/top/*.h) scenario/scenario.h $(TOP_SOURCES) $(PRIMITIVE_MODELS) $(TOP_TB_MODELS) \
	    $(wildcard tb/*.h) jobs=$(FULL_JOBS) pgo=$(FULL_PGO)

# Verilate and compile the bench, with extra compiler and linker flags
full_length_build = $(VERILATOR) --cc --exe --build --timing -j $(FULL_JOBS) -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ps/1ps --pins-inout-enables -Irtl --top-module $(TOP) -Mdir $(dir $@) -o Vflow_monitor_top \
    -MAKEFLAGS "OPT_FAST=-O3 OPT_GLOBAL=-O3" -CFLAGS "-O3 $(1) -I$(CURDIR)/model -I$(CURDIR)/tb -I$(CURDIR)/tb/top -I$(CURDIR)/scenario" \
    -LDFLAGS "$(2) $(abspath $(BUILD)/libflowmodel.a)" \
    tb/top/top.vlt tb/top/full_length.vlt $(TOP_SOURCES) $(PRIMITIVE_MODELS) \
    $(abspath $(FULL_TB_SOURCES) $(TOP_TB_MODELS)) > $(dir $@)build.log 2>&1 || \
    (tail -40 $(dir $@)build.log; exit 1)

# Build with -O3 in the compiler, also for the bench's own files, which
# Verilator's makefile would otherwise compile at -Os. Verilator keeps its
# default inlining, because its -O3 inlines every module and the data path
# bench reads the ADC receiver core through that module's own class. With
# FULL_PGO=1 the bench is built twice, the second time with the branch
# profile of a short capture run of the first. A training run that fails
# still leaves its profile, so only its result is shown.
$(FULL_TB): $(FULL_BUILD)/sources.stamp $(BUILD)/libflowmodel.a
	@echo "== build full-length testbench$(if $(filter 1,$(FULL_PGO)), with profile feedback)"
	@mkdir -p $(dir $@)
	@rm -f $(dir $@)*.o $(dir $@)*.gch $(dir $@)*.gcda $@
ifeq ($(FULL_PGO),1)
	$(call full_length_build,-fprofile-generate -fprofile-update=single,-fprofile-generate)
	@echo "== training run: $(FULL_TRAINING)"
	@$@ $(FULL_TRAINING) --known tb/top/known_failures.txt > $(dir $@)training.log 2>&1; \
	    echo "training run: exit $$?, $$(grep -c . $(dir $@)training.log) lines, $$(ls $(dir $@)*.gcda | wc -l) profiles"
	@rm -f $(dir $@)*.o $(dir $@)*.gch $@
	$(call full_length_build,-fprofile-use -fprofile-correction -fprofile-partial-training -Wno-missing-profile)
else
	$(call full_length_build)
endif

full-length-tb: $(FULL_TB)

# The rates run compares a stretch with the model and downloads a short
# capture, the overlap run compares passes that a download runs through, and
# the capture run freezes and downloads two seconds. Together they take
# several hours.
FULL_TESTS := rates overlap capture

full-length: $(FULL_TB)
	tb/top/run_full_length.sh $(FULL_TB) tb/top/known_failures.txt $(FULL_BUILD)/runs $(FULL_TIMEOUT) $(FULL_TESTS)
