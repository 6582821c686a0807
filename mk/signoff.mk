# sign-off runs and the continuous-integration sequence

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= $(THREADS)
# --record renews runs/signoff.csv from a closing run
SIGNOFF_ARGS ?=

.PHONY: bench function early ci signoff release

# testbench and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# every bench run from random start states of the design, before any reset has acted
BENCH_RANDOM_SEEDS ?= 3 5
BENCH_RANDOM_DIR := $(BUILD)/bench_random
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_RUNS := $(shell python3 -c 'import json; print(*(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v tb/memory_fault_pkg.sv tb/sram_model.sv \
  tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv

.PHONY: bench-random-start
bench-random-start:
	@mkdir -p $(BENCH_RANDOM_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(RTL_FILES) $(filter-out tb/memory_fault_pkg.sv,$(BENCH_FILES)) > $(BENCH_RANDOM_DIR)/bench.f
	@status=0; \
	for seed in $(BENCH_RANDOM_SEEDS); do \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_RANDOM_DIR)/$$run.seed$$seed.log; \
	    if $(call RANDOM_START_SIMULATION,$(BENCH_TOP),$(BENCH_RANDOM_DIR)/bench.f,$$seed) +test=$$run > $$log 2>&1 \
	      && tail -1 $$log | grep -qx "BENCH PASS"; then \
	      echo "$$run, start $$seed: BENCH PASS"; \
	    else \
	      echo "$$run, start $$seed: failed, see $$log"; grep -m5 -E "ERROR|Assert|assert" $$log || tail -3 $$log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# constraints and taps on the placed database
early: $(LAYOUT_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(LAYOUT_DIR)/3_place.def --out $(SIGNOFF_OUT)/early

ci: function flow-ci check-pinout-cases target-cases equiv early equiv-eco eco-netlist-case eco-stage-cases

# the whole sign-off, for both power workloads, and the project's own scripts
signoff: synth layout handoff-views check-pinout-cases targets target-cases check-signal-layers check-signal-layers-case reset-xcheck scan-shift mbist-netlist gls-cases
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(TOP)-workload || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) -D variant=shift -D power_mode=shift \
	  --only power,ir --out $(SIGNOFF_OUT)/$(TOP)-shift || status=1; \
	$(MAKE) --no-print-directory handoff-timing handoff-ir || status=1; \
	exit $$status

# the release bars, on the layout that the last whole run judged
release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release

# the small picture that the README shows, made from the final layout's picture
.PHONY: readme-picture
readme-picture: $(LAYOUT_DIR)/$(TOP)_final.png
	convert $< -resize 560x560 -strip -colors 64 doc/images/$(TOP)_final.png

# signal wiring on Metal1 to Metal5, with only the bond pads above; it stands in for the
# sign-off routing check's top-layer item, which counts the bond pads as signal metal
.PHONY: check-signal-layers check-signal-layers-case
check-signal-layers: $(LAYOUT_DIR)/final.def
	python3 scripts/check_signal_layers.py --def $<

check-signal-layers-case:
	@if python3 scripts/check_signal_layers.py --def tests/cases/signal_layers_topmetal.def > $(BUILD)/signal_layers_case.log 2>&1; then \
	  echo "tests/cases/signal_layers_topmetal.def: passed, but should fail"; exit 1; \
	else grep -m1 "^FAIL signal_layers:" $(BUILD)/signal_layers_case.log; fi
