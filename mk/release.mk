# Release checks: line coverage, netlist smoke test and four-state run

RELEASE_BUILD := $(BUILD)/release
COVERAGE_THRESHOLD ?= 90

.PHONY: coverage netlist-smoke fourstate release-checks

release-checks: coverage netlist-smoke fourstate

# Line coverage of the top-level testbench
COVERAGE_DIR := $(RELEASE_BUILD)/coverage
COVERAGE_TB := $(COVERAGE_DIR)/tb/Vflow_monitor_top
COVERAGE_DUMP := tb/release/coverage_dump.sv tb/release/coverage_dump.cpp

$(COVERAGE_DIR)/sources.stamp: FORCE
	@mkdir -p $(dir $@)
	@python3 flow/stamp.py $@ tb/top/top.vlt $(TOP_TB_SOURCES) $(wildcard tb/top/*.h) scenario/scenario.h \
	    $(TOP_SOURCES) $(PRIMITIVE_MODELS) $(TOP_TB_MODELS) $(wildcard tb/*.h) $(COVERAGE_DUMP)

# Build the testbench exactly as top-tb does, plus line coverage and the dump
$(COVERAGE_TB): $(COVERAGE_DIR)/sources.stamp $(BUILD)/libflowmodel.a
	@echo "== build top-level testbench with line coverage"
	@mkdir -p $(dir $@)
	$(VERILATOR) --cc --exe --build --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --coverage-line \
	    --timescale 1ps/1ps --pins-inout-enables -Irtl --top-module $(TOP) -Mdir $(dir $@) -o Vflow_monitor_top \
	    -CFLAGS "-O2 -I$(CURDIR)/model -I$(CURDIR)/tb -I$(CURDIR)/tb/top -I$(CURDIR)/scenario" \
	    -LDFLAGS "$(abspath $(BUILD)/libflowmodel.a)" \
	    tb/top/top.vlt $(TOP_SOURCES) $(PRIMITIVE_MODELS) tb/release/coverage_dump.sv \
	    $(abspath $(TOP_TB_SOURCES) $(TOP_TB_MODELS) tb/release/coverage_dump.cpp) > $(dir $@)build.log 2>&1 || \
	    (tail -40 $(dir $@)build.log; exit 1)

# Run the short tests, merge their counters and rank the RTL files. A test
# that fails or writes no counters fails the check after the report.
coverage: $(COVERAGE_TB)
	@rm -rf $(COVERAGE_DIR)/data $(COVERAGE_DIR)/runs
	@mkdir -p $(COVERAGE_DIR)/data
	@echo "== coverage run of $(TOP_TESTS)"
	@COVERAGE_DIR=$(abspath $(COVERAGE_DIR)/data) tb/top/run_tests.sh $(COVERAGE_TB) tb/top/known_failures.txt \
	    $(COVERAGE_DIR)/runs $(TOP_TESTS); echo $$? > $(COVERAGE_DIR)/tests.status
	@files=$$(ls $(COVERAGE_DIR)/data/*.dat 2>/dev/null | wc -l); \
	    echo "coverage: $$files counter files from $(words $(TOP_TESTS)) tests"; \
	    [ $$files -ge $(words $(TOP_TESTS)) ] || { echo "coverage: FAIL a test wrote no counters"; exit 1; }
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/data/*.dat
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated $(COVERAGE_DIR)/merged.dat > /dev/null
	python3 tb/release/coverage_report.py $(COVERAGE_DIR)/merged.info --root rtl/ \
	    --threshold $(COVERAGE_THRESHOLD) --table $(COVERAGE_DIR)/per_file.md
	@status=$$(cat $(COVERAGE_DIR)/tests.status); [ "$$status" = 0 ] || \
	    { echo "coverage: FAIL the top-level tests failed (exit $$status)"; exit 1; }
	@echo "coverage: passed"

# Four-state run of the whole top level in Icarus. FOURSTATE_REPLACE names
# files that stand in for the sources of the same name, for a planted fault
# or a scratch fix.
FOURSTATE_DIR := $(RELEASE_BUILD)/fourstate
FOURSTATE_REPLACE ?=
FOURSTATE_TIMEOUT ?= 1800
fourstate_sources = $(filter-out $(foreach file,$(FOURSTATE_REPLACE),%/$(notdir $(file))), \
    $(TOP_SOURCES) $(PRIMITIVE_MODELS)) $(FOURSTATE_REPLACE)

fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@echo "== four-state run of $(TOP)$(if $(FOURSTATE_REPLACE), with $(FOURSTATE_REPLACE) in place of the committed files)"
	@rm -f $(FOURSTATE_DIR)/fourstate.vvp $(FOURSTATE_DIR)/run.log
	iverilog -g2012 -Irtl -o $(FOURSTATE_DIR)/fourstate.vvp -s fourstate_tb tb/release/fourstate_tb.v \
	    $(fourstate_sources) || { echo "fourstate: FAIL Icarus did not compile the top level"; exit 1; }
	@start=$$(date +%s); timeout $(FOURSTATE_TIMEOUT) vvp -n $(FOURSTATE_DIR)/fourstate.vvp | \
	    tee $(FOURSTATE_DIR)/run.log; \
	    echo "fourstate: $$(( $$(date +%s) - start )) s wall"
	@grep -q "^fourstate: passed" $(FOURSTATE_DIR)/run.log || { echo "fourstate: FAIL"; exit 1; }
