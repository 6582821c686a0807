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

# constraints and taps on the placed database
early: $(LAYOUT_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(LAYOUT_DIR)/3_place.def --out $(SIGNOFF_OUT)/early

ci: function flow-ci check-pinout-cases target-cases equiv early

# the whole sign-off, for both power workloads, and the project's own scripts
signoff: layout handoff-views check-pinout-cases targets target-cases check-signal-layers check-signal-layers-case reset-xcheck scan-shift mbist-netlist gls-cases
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
