# Corner turn, SDRAM controller and capture ring

SDRAM_RTL := rtl/corner_turn.v rtl/tile_writer.v rtl/sdram_controller.v rtl/capture_ring.v \
	rtl/fft_input_buffer.v rtl/capture_registers.v rtl/dual_clock_ram.v
RTL_SOURCES += $(SDRAM_RTL)
MODEL_SOURCES += model/corner_turn.cpp
MODEL_TESTS += model/tests/test_corner_turn.cpp
COSIM_TESTS += cosim-sdram
OOC_UNITS += corner_turn

SDRAM_BUILD := $(BUILD)/sdram
RUMUR ?= rumur
MURPHI_MODELS := ring sdram_pipeline

.PHONY: lint-sdram cosim-sdram cosim-sdram-fault ooc-sdram ooc-sdram-seeds $(addprefix model-,$(MURPHI_MODELS))

# model checks, run outside CI
model: $(addprefix model-,$(MURPHI_MODELS))

$(SDRAM_BUILD)/murphi/%: murphi/%.m
	@mkdir -p $(dir $@)
	@command -v $(RUMUR) >/dev/null || { echo "rumur is missing: apt-get install -y rumur"; exit 1; }
	$(RUMUR) --threads 0 $< -o $@.c
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(addprefix model-,$(MURPHI_MODELS)): model-%: $(SDRAM_BUILD)/murphi/%
	@echo "== model check $*"
	@timeout 300 $< > $(SDRAM_BUILD)/murphi/$*.log; status=$$?; \
	  tail -n 3 $(SDRAM_BUILD)/murphi/$*.log; \
	  if [ $$status -ne 0 ]; then grep -A 2 "error trace" $(SDRAM_BUILD)/murphi/$*.log; \
	    echo "model check $* failed (status $$status)"; exit 1; fi

# co-simulation against the model and the SDRAM pin model
SDRAM_TB := $(SDRAM_BUILD)/cosim/sdram_path_tb
SDRAM_TB_SOURCES := tb/unit/sdram_path_tb.cpp tb/sdram_model.cpp model/corner_turn.cpp

$(SDRAM_TB): $(SDRAM_RTL) $(RTL_COMMON) $(SDRAM_TB_SOURCES) tb/sdram_model.h model/corner_turn.h
	@mkdir -p $(dir $@)
	$(VERILATOR) --cc --exe --build -j 8 -O2 --public-flat-rw --top-module corner_turn \
	  -GRING_SLOTS=20 -GINIT_CYCLES=200 \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model -I$(CURDIR)/tb" \
	  --Mdir $(SDRAM_BUILD)/cosim/obj -o $(abspath $@) \
	  $(SDRAM_RTL) $(RTL_COMMON) $(addprefix $(CURDIR)/,$(SDRAM_TB_SOURCES)) > $(SDRAM_BUILD)/cosim/build.log

cosim-sdram: $(SDRAM_TB)
	@echo "== co-simulation: corner turn and SDRAM path"
	$(SDRAM_TB)

# The same co-simulation with the controller taking each write word one cycle
# early. The tile write check must stop it at a WRITE.
SDRAM_FAULT := $(SDRAM_BUILD)/prefetch_fault

$(SDRAM_FAULT)/sdram_path_tb: $(SDRAM_RTL) $(RTL_COMMON) $(SDRAM_TB_SOURCES) tb/sdram_model.h model/corner_turn.h
	@mkdir -p $(SDRAM_FAULT)/rtl
	perl -pe 's/if \(fetch_pipe\[(\d)\]\)/"if (fetch_pipe[" . ($$1 - 1) . "])"/e; \
	    s/(fetch_count <= fetch_count \+ \{\d+.d0, fetch_pipe)\[(\d)\]/$$1 . "[" . ($$2 - 1) . "]"/e' \
	    rtl/sdram_controller.v > $(SDRAM_FAULT)/rtl/sdram_controller.v
	@test "$$(diff rtl/sdram_controller.v $(SDRAM_FAULT)/rtl/sdram_controller.v | grep -c '^>')" = 2 || \
	    { echo "cosim-sdram-fault: the early take was not planted"; exit 1; }
	$(VERILATOR) --cc --exe --build -j 8 -O2 --public-flat-rw --top-module corner_turn \
	  -GRING_SLOTS=20 -GINIT_CYCLES=200 \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model -I$(CURDIR)/tb" \
	  --Mdir $(SDRAM_FAULT)/obj -o $(abspath $@) \
	  $(filter-out rtl/sdram_controller.v,$(SDRAM_RTL)) $(SDRAM_FAULT)/rtl/sdram_controller.v $(RTL_COMMON) \
	  $(addprefix $(CURDIR)/,$(SDRAM_TB_SOURCES)) > $(SDRAM_FAULT)/build.log

cosim-sdram-fault: $(SDRAM_FAULT)/sdram_path_tb
	@echo "== co-simulation with the write word taken one cycle early"
	@if $< > $(SDRAM_FAULT)/run.log 2>&1; then \
	    echo "cosim-sdram-fault: the co-simulation passed on the planted fault"; exit 1; fi
	@grep -m 1 "tile write: WRITE" $(SDRAM_FAULT)/run.log || \
	    { tail -5 $(SDRAM_FAULT)/run.log; echo "cosim-sdram-fault: the run failed, but not at the WRITE check"; exit 1; }
	@echo "cosim-sdram-fault: the WRITE check stopped the planted fault"

test: cosim-sdram-fault

lint-sdram:
	@echo "== lint corner_turn"
	$(VERILATOR) --lint-only -Wall --top-module corner_turn flow/lint.vlt $(SDRAM_RTL) $(RTL_COMMON)
	$(VERILATOR) --lint-only -Wall -GRING_SLOTS=20 --top-module corner_turn flow/lint.vlt $(SDRAM_RTL) $(RTL_COMMON)
	@echo "lint-sdram: passed"

# out-of-context timing on grade 7: clk_sample at 85 MHz, clk_sdram and clk_usb at 133 MHz
SDRAM_OOC := $(SDRAM_BUILD)/ooc
SDRAM_SEEDS ?= 1 2 3 4

$(SDRAM_OOC)/corner_turn.json: $(SDRAM_RTL) $(RTL_COMMON)
	@mkdir -p $(SDRAM_OOC)
	$(YOSYS) -q -l $(SDRAM_OOC)/synth.log \
	  -p "read_verilog $(RTL_COMMON) $(SDRAM_RTL); synth_ecp5 -nowidelut -top corner_turn -json $@; stat"
	printf 'ctx.addClock("clk_sample", 85)\nctx.addClock("clk_sdram", 133)\nctx.addClock("clk_usb", 133)\n' \
	  > $(SDRAM_OOC)/clocks.py

ooc-sdram: $(SDRAM_OOC)/corner_turn.json
	$(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static --seed 1 \
	  --json $< --pre-pack $(SDRAM_OOC)/clocks.py > $(SDRAM_OOC)/pnr.log 2>&1
	@grep -E "Max frequency|DP16KD|TRELLIS_COMB|MULT18" $(SDRAM_OOC)/pnr.log

# Every seed runs at once, because nextpnr places and routes on one core. It
# passes when seed 1 and at least one other seed meet every clock.
ooc-sdram-seeds: $(SDRAM_OOC)/corner_turn.json
	@cd $(SDRAM_OOC) && pids=""; \
	for seed in $(SDRAM_SEEDS); do \
	  echo "== place and route corner_turn, seed $$seed"; \
	  $(NEXTPNR) --85k --package CABGA756 --speed 7 --out-of-context --placer static --seed $$seed \
	    --json corner_turn.json --pre-pack clocks.py > pnr_seed$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; \
	passed=""; set -- $$pids; \
	for seed in $(SDRAM_SEEDS); do \
	  if wait $$1; then passed="$$passed $$seed"; fi; shift; \
	  echo "== seed $$seed"; grep "Max frequency" pnr_seed$$seed.log | tail -n 3; \
	done; \
	echo "seeds meeting every clock:$${passed:- none}"; \
	case " $$passed " in *" 1 "*) ;; *) echo "ooc-sdram-seeds: seed 1 fails"; exit 1;; esac; \
	if [ $$(echo $$passed | wc -w) -lt 2 ]; then echo "ooc-sdram-seeds: no other seed passes"; exit 1; fi
