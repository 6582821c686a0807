# sign-off runs and the continuous-integration sequence

# each release has a configuration of its own: signoff/mauchline_rx.toml for 1.0 from the tree,
# signoff/mauchline_rx_eco.toml for the ECO of 1.1, signoff/mauchline_rx_eco2.toml for the ECO of 1.2,
# signoff/mauchline_rx_eco3.toml for the ECO of 1.3 and signoff/mauchline_rx_r14.toml for the ECO of 1.4,
# each from its patched copy
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= $(THREADS)
# --record renews runs/signoff.csv from a closing run
SIGNOFF_ARGS ?=

# three releases side by side share the cores, a fourth waiting for a free slot; of their whole sign-offs
# no more than two run at once, each holding one of two lock files, since three peaked at 41.6 GB of the
# machine's 47 GB with releases 1.0 to 1.2 and went over it with 1.3 (run f10), while the releases' own
# checks need little memory
SIDE_CORES := 5
SIDE_SLOTS := 3
SIGNOFF_SLOTS := 2
IN_SIGNOFF_SLOT = scripts/in_slot.sh $(SIGNOFF_OUT)/slots $(SIGNOFF_SLOTS)
# the five function runs side by side
FUNCTION_CORES := 3

.PHONY: bench function function-all early ci checks signoff-runs signoff release release-runs

# testbench and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-function

# every bench run from random start states of the design, before any reset has acted
BENCH_RANDOM_SEEDS ?= 3 5
BENCH_RANDOM_DIR := $(RELEASE_BUILD)/bench_random
DESIGN_JSON := $(SOURCE_PREFIX)design.json
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["files"])' 2>/dev/null)
BENCH_RUNS := $(shell python3 -c 'import json; print(*(p.split("=")[1] for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(SOURCE_PREFIX)tb/memory_fault_pkg.sv $(SOURCE_PREFIX)tb/sram_model.sv \
  $(SOURCE_PREFIX)tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv $(SOURCE_PREFIX)tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv

.PHONY: bench-random-start
bench-random-start:
	@mkdir -p $(BENCH_RANDOM_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(RTL_FILES) $(filter-out $(SOURCE_PREFIX)tb/memory_fault_pkg.sv,$(BENCH_FILES)) > $(BENCH_RANDOM_DIR)/bench.f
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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(LAYOUT_DIR)/3_place.def --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-early

# every configuration's bench, coverage and mutants, side by side
function-all:
	@$(MAKE) --no-print-directory RELEASE=1.1 eco-source
	@$(MAKE) --no-print-directory RELEASE=1.2 eco-source
	@$(MAKE) --no-print-directory RELEASE=1.3 eco-source
	@$(MAKE) --no-print-directory RELEASE=1.4 eco-source
	@$(MAKE) --no-print-directory -j5 -Otarget function-1.0 function-1.1 function-1.2 function-1.3 function-1.4

function-1.0 function-1.1 function-1.2 function-1.3 function-1.4: function-%:
	@$(MAKE) --no-print-directory RELEASE=$* SIGNOFF_CORES=$(FUNCTION_CORES) function

# the specification's scope: every configuration's bench, mutants and coverage, and the tree's flow through
# global placement with its own checks, the early sign-off and the placed netlist's proof; the routed layouts,
# the ECOs built on them and their proofs and stage cases run in make signoff (RELEASE_CHECKS)
ci: function-all flow-ci check-pinout-cases target-cases equiv early eco-source-case

# the project's own checks of one release, with their bad cases
RELEASE_CHECKS := bench-random-start bench-kit-models bench-kit-models-case synth layout handoff-views check-pinout-cases \
  targets target-cases check-signal-layers check-signal-layers-case reset-xcheck scan-shift mbist-netlist gls-cases
ifeq ($(RELEASE),1.1)
RELEASE_CHECKS += eco-netlist-case eco-stage-cases equiv-eco eco-source-case
endif
ifeq ($(RELEASE),1.2)
RELEASE_CHECKS += equiv-eco gate-stage-cases check-frozen-except skew-goal
endif
ifeq ($(RELEASE),1.3)
RELEASE_CHECKS += equiv-eco register-gates-cases check-frozen-except skew-goal latency-moves
endif
ifeq ($(RELEASE),1.4)
RELEASE_CHECKS += equiv-eco swap-edits-case check-frozen-except
endif
checks: $(RELEASE_CHECKS)

# one configuration's whole sign-off, for both power workloads
signoff-runs:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-workload || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) -D variant=shift -D power_mode=shift \
	  --only power,ir --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-shift || status=1; \
	exit $$status

# a release's checks and then its sign-off, which runs even where a check failed; the layouts
# are built before, so that the two sides never run the same stage
release-signoff-1.0 release-signoff-1.1 release-signoff-1.2 release-signoff-1.3 release-signoff-1.4: release-signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; { \
	$(MAKE) --no-print-directory RELEASE=$* THREADS=$(SIDE_CORES) START=built checks || status=1; \
	$(IN_SIGNOFF_SLOT) $(MAKE) --no-print-directory RELEASE=$* SIGNOFF_CORES=$(SIDE_CORES) signoff-runs || status=1; \
	exit $$status; } 2>&1 | tee $(SIGNOFF_OUT)/release-$*.log

# the delivered release 1.4: release 1.0 from the tree and the ECOs of 1.1 to 1.4 each on the one before,
# then release 1.4's checks and sign-off, its hand-off reports and the hashes; the sign-offs of releases
# 1.0 to 1.3 run with signoff-earlier
signoff:
	$(MAKE) --no-print-directory RELEASE=1.0 eco
	$(MAKE) --no-print-directory RELEASE=1.1 eco
	$(MAKE) --no-print-directory RELEASE=1.2 eco
	$(MAKE) --no-print-directory RELEASE=1.3 eco
	$(MAKE) --no-print-directory RELEASE=1.4 layout
	@status=0; \
	$(MAKE) --no-print-directory THREADS=$(FLOW_THREADS) SIDE_CORES=$(FLOW_THREADS) release-signoff-1.4 || status=1; \
	$(MAKE) --no-print-directory RELEASE=1.4 handoff-timing handoff-ir || status=1; \
	$(MAKE) --no-print-directory hashes || status=1; \
	exit $$status

# releases 1.0 to 1.3, each built and signed off as the closing run f11 did
.PHONY: signoff-earlier
signoff-earlier:
	$(MAKE) --no-print-directory RELEASE=1.0 layout
	$(MAKE) --no-print-directory RELEASE=1.1 layout
	$(MAKE) --no-print-directory RELEASE=1.2 layout
	$(MAKE) --no-print-directory RELEASE=1.3 layout
	$(MAKE) --no-print-directory -j$(SIDE_SLOTS) -Otarget -k release-signoff-1.3 release-signoff-1.2 release-signoff-1.1 \
	  release-signoff-1.0

# the final DEFs and GDS files that the runs judged, the GDS files also without their dates
hashes:
	@sha256sum $(BUILD)/layout/final.def $(BUILD)/eco/layout/final.def $(BUILD)/eco2/layout/final.def \
	  $(BUILD)/eco3/layout/final.def $(BUILD)/r14/layout/final.def $(BUILD)/r14/layout/$(TOP).gds
	@python3 scripts/gds_hash.py $(BUILD)/r14/layout/$(TOP).gds

# the release bars of every configuration, on the layouts that the last whole run judged
release-runs:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-release

release-1.0 release-1.1 release-1.2 release-1.3 release-1.4: release-%:
	@mkdir -p $(SIGNOFF_OUT)
	@$(IN_SIGNOFF_SLOT) $(MAKE) --no-print-directory RELEASE=$* SIGNOFF_CORES=$(SIDE_CORES) release-runs

release:
	$(MAKE) --no-print-directory THREADS=$(FLOW_THREADS) SIDE_CORES=$(FLOW_THREADS) release-1.4

# the small picture that the README shows, made from the final layout's picture
.PHONY: readme-picture
readme-picture: $(LAYOUT_DIR)/$(TOP)_final.png
	convert $< -resize 560x560 -strip -colors 64 doc/images/$(TOP)_final.png

# release 1.3's gates and their branches at four times the scale, which the bank picture's step writes beside it
.PHONY: readme-bank-gates-picture
readme-bank-gates-picture: $(LAYOUT_DIR)/$(TOP)_final.png
	test -f $(LAYOUT_DIR)/$(TOP)_final_gates.png
	convert $(LAYOUT_DIR)/$(TOP)_final_gates.png -resize 900x900 -strip -colors 128 doc/images/$(TOP)_release13_gates.png

# signal wiring on Metal1 to Metal5, with only the bond pads above; it stands in for the
# sign-off routing check's top-layer item, which counts the bond pads as signal metal
.PHONY: check-signal-layers check-signal-layers-case function-1.0 function-1.1 function-1.2 function-1.3 function-1.4 \
  release-signoff-1.0 release-signoff-1.1 release-signoff-1.2 release-signoff-1.3 release-signoff-1.4 release-1.0 \
  release-1.1 release-1.2 release-1.3 release-1.4 hashes
check-signal-layers: $(LAYOUT_DIR)/final.def
	python3 scripts/check_signal_layers.py --def $<

check-signal-layers-case:
	@if python3 scripts/check_signal_layers.py --def tests/cases/signal_layers_topmetal.def > $(RELEASE_BUILD)/signal_layers_case.log 2>&1; then \
	  echo "tests/cases/signal_layers_topmetal.def: passed, but should fail"; exit 1; \
	else grep -m1 "^FAIL signal_layers:" $(RELEASE_BUILD)/signal_layers_case.log; fi
