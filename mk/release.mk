# Release checks: line coverage, netlist smoke test and four-state run

RELEASE_BUILD := $(BUILD)/release
COVERAGE_THRESHOLD ?= 90

.PHONY: coverage netlist-smoke netlist-primitives fourstate release-checks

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
	@start=$$(date +%s); timeout $(FOURSTATE_TIMEOUT) stdbuf -oL vvp -n $(FOURSTATE_DIR)/fourstate.vvp | \
	    tee $(FOURSTATE_DIR)/run.log; \
	    echo "fourstate: $$(( $$(date +%s) - start )) s wall"
	@grep -q "^fourstate: passed" $(FOURSTATE_DIR)/run.log || { echo "fourstate: FAIL"; exit 1; }

# Smoke test of the synthesized netlist: the infrastructure run of the
# top-level testbench on the netlist and on the RTL, with equal outcomes
NETLIST_DIR := $(RELEASE_BUILD)/netlist
NETLIST := $(NETLIST_DIR)/flow_monitor_top_netlist.v
NETLIST_TB := $(NETLIST_DIR)/tb/Vflow_monitor_top
NETLIST_TIMEOUT ?= 3600
NETLIST_JOBS ?= 12
ECP5_CELLS := $(shell $(YOSYS)-config --datdir 2>/dev/null)/ecp5/cells_sim.v
NETLIST_PRIMITIVES := tb/release/primitives/dp16kd.v tb/release/primitives/mult18x18d.v \
    tb/release/primitives/trellis_io.v
NETLIST_TB_SOURCES := tb/top/top_tb.cpp tb/release/netlist_datapath.cpp

# Write the netlist of the committed synthesis flow as Verilog
$(NETLIST): $(BUILD)/top/flow_monitor_top.json
	@mkdir -p $(dir $@)
	@echo "== write the netlist of $(TOP)"
	$(YOSYS) -q -p "read_json $<; write_verilog -noattr $@"

# The block RAM, multiplier and I/O buffer models come before the cell
# library, whose DP16KD is an empty black box, because Verilator keeps the
# first of two declarations of a module. NO_INCLUDES leaves out the library's
# I/O cells, so the project's own models of them are used. The model of the
# netlist is over 200 C++ files of up to 5 MB, which took minutes each at -O2,
# so it is compiled at -O1 with the slow-path code at -O0.
$(NETLIST_TB): $(NETLIST) $(NETLIST_PRIMITIVES) $(NETLIST_TB_SOURCES) tb/top/top.vlt $(BUILD)/libflowmodel.a
	@echo "== build top-level testbench on the netlist"
	@test -f $(ECP5_CELLS) || { echo "netlist-smoke: FAIL no cell library $(ECP5_CELLS)"; exit 1; }
	@mkdir -p $(dir $@)
	$(VERILATOR) --cc --exe --build --timing -j $(NETLIST_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    --timescale 1ps/1ps --pins-inout-enables +define+NO_INCLUDES -I$(dir $(ECP5_CELLS)) \
	    --top-module $(TOP) -Mdir $(dir $@) -o Vflow_monitor_top \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	    -CFLAGS "-I$(CURDIR)/model -I$(CURDIR)/tb -I$(CURDIR)/tb/top -I$(CURDIR)/scenario" \
	    -LDFLAGS "$(abspath $(BUILD)/libflowmodel.a)" \
	    tb/top/top.vlt $(NETLIST) $(NETLIST_PRIMITIVES) $(ECP5_CELLS) $(PRIMITIVE_MODELS) \
	    $(abspath $(NETLIST_TB_SOURCES) $(TOP_TB_MODELS)) > $(dir $@)build.log 2>&1 || \
	    (tail -40 $(dir $@)build.log; exit 1)

# Compare the block RAM and multiplier models with the RTL that synthesis
# maps onto them, in the widths and write modes that the design uses
PRIMITIVE_CHECK_DIR := $(RELEASE_BUILD)/primitive_check

netlist-primitives: $(NETLIST_PRIMITIVES) tb/release/primitives/primitive_check.v tb/release/primitives/primitive_check_tb.v
	@mkdir -p $(PRIMITIVE_CHECK_DIR)
	@echo "== check the netlist primitive models against synthesis"
	$(YOSYS) -q -p "read_verilog tb/release/primitives/primitive_check.v; synth_ecp5 -nowidelut -top primitive_check; \
	    rename primitive_check primitive_check_netlist; write_verilog -noattr $(PRIMITIVE_CHECK_DIR)/netlist.v"
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP +define+NO_INCLUDES \
	    -I$(dir $(ECP5_CELLS)) --top-module primitive_check_tb -Mdir $(PRIMITIVE_CHECK_DIR)/obj -o primitive_check \
	    tb/release/primitives/primitive_check_tb.v tb/release/primitives/primitive_check.v \
	    $(PRIMITIVE_CHECK_DIR)/netlist.v $(NETLIST_PRIMITIVES) $(ECP5_CELLS) > $(PRIMITIVE_CHECK_DIR)/build.log 2>&1 || \
	    (tail -20 $(PRIMITIVE_CHECK_DIR)/build.log; exit 1)
	@$(PRIMITIVE_CHECK_DIR)/obj/primitive_check | tee $(PRIMITIVE_CHECK_DIR)/run.log | grep "^primitive_check"
	@grep -q "^primitive_check: passed" $(PRIMITIVE_CHECK_DIR)/run.log

netlist-smoke: netlist-primitives $(NETLIST_TB) $(BUILD)/top/tb/Vflow_monitor_top
	@mkdir -p $(NETLIST_DIR)/runs
	@echo "== infrastructure run on the RTL"
	@timeout 1800 $(BUILD)/top/tb/Vflow_monitor_top --known tb/top/known_failures.txt > $(NETLIST_DIR)/runs/rtl.log 2>&1; \
	    tail -1 $(NETLIST_DIR)/runs/rtl.log
	@echo "== infrastructure run on the netlist"
	@start=$$(date +%s); timeout $(NETLIST_TIMEOUT) $(NETLIST_TB) --known tb/top/known_failures.txt 2>&1 | \
	    tee $(NETLIST_DIR)/runs/netlist.log | sed -u "s/^/[netlist] /"; \
	    echo "netlist-smoke: $$(( $$(date +%s) - start )) s wall"
	python3 tb/release/compare_checks.py $(NETLIST_DIR)/runs/rtl.log $(NETLIST_DIR)/runs/netlist.log

# Every full-size step of a release. Each step runs in a make of its own,
# with its output in build/release/steps/STEP.log and its exit code in
# STEP.status, so a failed step neither stops nor hides the others. The
# place-and-route runs and the full-length runs start together, and a later
# step waits only for the runs whose files it reads. A step that does not
# run counts as failed.
#
# This file is read before mk/top.mk, so its targets and prerequisites must
# not name variables that mk/top.mk sets. Recipes and recursive variables
# are expanded later and may.
.PHONY: release release-steps release-prepare release-pnr-seeds release-pnr-table release-flash

# A dry run keeps its logs apart, so it never replaces those of a real run
RELEASE_STEPS_DIR = $(RELEASE_BUILD)/steps$(if $(release_dry_run),-dry-run)
RELEASE_JOBS ?= 16
RELEASE_STEPS := pnr8 pnr8-seeds pnr7 pnr7-seeds pnr-table crossings8 crossings7 flash8 flash7 \
    coverage netlist-smoke fourstate full-length
release_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

# Goals of each step
release_pnr8 = pnr
release_pnr8-seeds = release-pnr-seeds RUN_GRADE=8
release_pnr7 = pnr7
release_pnr7-seeds = release-pnr-seeds RUN_GRADE=7
release_pnr-table = release-pnr-table
release_crossings8 = crossings-faults CROSSINGS_RUN=$(TOP_BUILD)/seed$(PNR_SEED) CROSSINGS_GRADE=8
release_crossings7 = crossings CROSSINGS_RUN=$(TOP_BUILD)/grade7 CROSSINGS_GRADE=7 CROSSINGS_BUILD=$(BUILD)/cdc7
release_flash8 = release-flash FLASH_RUN=$(TOP_BUILD)/seed$(PNR_SEED) FLASH_OUT=$(TOP_BUILD)/flash
release_flash7 = release-flash FLASH_RUN=$(TOP_BUILD)/grade7 FLASH_OUT=$(TOP_BUILD)/flash7
release_coverage = coverage
release_netlist-smoke = netlist-smoke
release_fourstate = fourstate
release_full-length = full-length

# Files that the steps read
release-step-pnr-table: release-step-pnr8 release-step-pnr8-seeds release-step-pnr7 release-step-pnr7-seeds
release-step-crossings8 release-step-flash8: release-step-pnr8
release-step-crossings7 release-step-flash7: release-step-pnr7

release:
	@rm -rf $(RELEASE_STEPS_DIR); mkdir -p $(RELEASE_STEPS_DIR); \
	echo "== release: $(RELEASE_STEPS)"; \
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) release-steps; \
	failed=0; for step in $(RELEASE_STEPS); do \
	    status=$$(cat $(RELEASE_STEPS_DIR)/$$step.status 2>/dev/null); \
	    if [ "$$status" = 0 ]; then result=passed; \
	    elif [ -z "$$status" ]; then result="FAILED (not run)"; failed=1; \
	    else result="FAILED (exit $$status)"; failed=1; fi; \
	    printf "release: %-14s %s\n" $$step "$$result"; \
	done; \
	if [ $$failed = 0 ]; then echo "release: every step passed$(if $(release_dry_run), as a dry run)"; \
	else echo "release: FAIL, logs in $(RELEASE_STEPS_DIR)"; exit 1; fi

release-steps: $(addprefix release-step-,$(RELEASE_STEPS))

# Synthesis and the model library, which several steps would otherwise build at once
release-prepare:
	$(MAKE) --no-print-directory synth $(BUILD)/libflowmodel.a

# Run one step, keep its exit code and show the end of its log
$(addprefix release-step-,$(RELEASE_STEPS)): release-step-%: release-prepare
	@echo "== release step $*: make $(release_$*)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(release_$*) > $(RELEASE_STEPS_DIR)/$*.log 2>&1; status=$$?; \
	echo $$status > $(RELEASE_STEPS_DIR)/$*.status; \
	$(if $(release_dry_run),[ $$status = 0 ] ||) tail -n 15 $(RELEASE_STEPS_DIR)/$*.log | sed "s/^/[$*] /"; \
	if [ $$status = 0 ]; then result=passed; else result="FAILED (exit $$status)"; fi; \
	echo "release step $*: $$result in $$(( $$(date +%s) - start )) s, log $(RELEASE_STEPS_DIR)/$*.log"

.PHONY: $(addprefix release-step-,$(RELEASE_STEPS))

# The further seeds of one grade side by side. The committed seed runs as
# a step of its own, so it is left out of this table, which would otherwise
# read its run before it ends.
release_seed_dir = $(TOP_BUILD)/$(if $(filter 7,$(RUN_GRADE)),grade7_seed,seed)$(1)

release-pnr-seeds:
	@for seed in $(PNR_SEEDS_MORE); do \
	    dir=$(call release_seed_dir,$$seed); \
	    FLOORPLAN=$(PNR_FLOORPLAN) flow/pnr.sh $(RUN_GRADE) $$seed $(TOP_BUILD)/$(TOP).json $(LPF) $$dir > $$dir.out 2>&1 & \
	done; wait
	python3 flow/pnr_summary.py --table $(foreach seed,$(PNR_SEEDS_MORE),$(call release_seed_dir,$(seed)))

release-pnr-table:
	python3 flow/pnr_summary.py --table $(TOP_BUILD)/seed$(PNR_SEED) \
	    $(foreach seed,$(PNR_SEEDS_MORE),$(TOP_BUILD)/seed$(seed)) $(TOP_BUILD)/grade7 \
	    $(foreach seed,$(PNR_SEEDS_MORE),$(TOP_BUILD)/grade7_seed$(seed))

# Flash image of a finished run, which is never routed again here
release-flash:
	@test -s $(FLASH_RUN)/routed.config || { echo "flash image: FAIL no routed.config in $(FLASH_RUN)"; exit 1; }
	flow/flash_image.sh $(FLASH_RUN)/routed.config $(FLASH_OUT)

# Dry runs of the release and full-length goals in an empty build folder, as
# a fresh clone sees them. A make error in any step fails the check.
RELEASE_PARSE_DIR := $(BUILD)/release-parse

.PHONY: release-parse
release-parse:
	@rm -rf $(RELEASE_PARSE_DIR); mkdir -p $(RELEASE_PARSE_DIR)
	@echo "release-parse: make -n release"
	@$(MAKE) --no-print-directory -n release BUILD=$(abspath $(RELEASE_PARSE_DIR))/build \
	    > $(RELEASE_PARSE_DIR)/release.log 2>&1 || \
	    { tail -20 $(RELEASE_PARSE_DIR)/release.log; echo "release-parse: FAIL make -n release"; exit 1; }
	@grep "^release: " $(RELEASE_PARSE_DIR)/release.log
	@echo "release-parse: make -n full-length full-length-tb"
	@$(MAKE) --no-print-directory -n full-length full-length-tb BUILD=$(abspath $(RELEASE_PARSE_DIR))/build \
	    > $(RELEASE_PARSE_DIR)/full_length.log 2>&1 || \
	    { tail -20 $(RELEASE_PARSE_DIR)/full_length.log; echo "release-parse: FAIL make -n full-length"; exit 1; }
	@grep -q "run_full_length.sh" $(RELEASE_PARSE_DIR)/full_length.log || \
	    { echo "release-parse: FAIL the dry run of full-length starts no run"; exit 1; }
	@echo "release-parse: passed"

test: release-parse
