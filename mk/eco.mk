# release 1.1 as a functional ECO on the layout of release 1.0

.PHONY: start-layout synth-filter eco-netlist eco-netlist-case equiv-eco

# start layout: release 1.0 rebuilt from its own commit, in a worktree of its own
RELEASE_COMMIT := 2465df2
RELEASE_DIR := $(abspath $(BUILD))/v1.0
RELEASE_SOURCE := $(RELEASE_DIR)/src
RELEASE_BUILD := $(RELEASE_DIR)/build
RELEASE_LAYOUT := $(RELEASE_BUILD)/layout

# the layout repeats exactly only at the thread count it was built with (closing run f04)
RELEASE_THREADS := 8

# the variables that this Makefile exports would reach the release's own make
RELEASE_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u TOP -u THREADS -u SDC -u NETLIST -u LAYOUT_DIR \
  -u SYNTH_DIR -u RTL_FILES -u SYNTH_SDC $(MAKE)

start-layout:
	@mkdir -p $(RELEASE_DIR)
	@if test "$$(git -C $(RELEASE_SOURCE) rev-parse --show-toplevel 2>/dev/null)" = "$$(realpath -q $(RELEASE_SOURCE))"; then \
	  git -C $(RELEASE_SOURCE) checkout -q --detach --force $(RELEASE_COMMIT); \
	  git -C $(RELEASE_SOURCE) clean -fdxq; \
	else \
	  rm -rf $(RELEASE_SOURCE); \
	  git worktree prune; \
	  git worktree add --detach $(RELEASE_SOURCE) $(RELEASE_COMMIT); \
	fi
	@test "$$(git -C $(RELEASE_SOURCE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_COMMIT)^{commit})" \
	  || { echo "$(RELEASE_SOURCE) is not at $(RELEASE_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(RELEASE_SOURCE) status --porcelain)" || { echo "$(RELEASE_SOURCE) has changes"; exit 1; }
	@start=$$(date +%s); \
	$(RELEASE_MAKE) -C $(RELEASE_SOURCE) BUILD=$(RELEASE_BUILD) THREADS=$(RELEASE_THREADS) eco 2>&1 \
	  | tee $(RELEASE_DIR)/start_layout.log; \
	echo "start layout of $(RELEASE_COMMIT) at $(RELEASE_THREADS) threads: $$(( $$(date +%s) - start )) s" \
	  | tee -a $(RELEASE_DIR)/start_layout.log
	@ls $(RELEASE_LAYOUT)/final.odb $(RELEASE_LAYOUT)/final.def $(RELEASE_LAYOUT)/final.v \
	  $(RELEASE_LAYOUT)/scan_chains.rpt $(RELEASE_LAYOUT)/clock_latency.rpt

# the filter alone, with register names as the flat netlist gives them under u_core.u_report_filter
ECO_DIR := $(BUILD)/eco
FILTER_RTL := rtl/rx_pkg.sv rtl/report_filter.sv
FILTER_PERIOD := 5.0

$(ECO_DIR)/report_filter.v: $(FILTER_RTL) tools/synth_filter.tcl tools/tools.mk
	@mkdir -p $(ECO_DIR)
	FILTER_DIR=$(ECO_DIR) FILTER_RTL="$(FILTER_RTL)" FILTER_PERIOD=$(FILTER_PERIOD) $(SYNTHESIZE_FILTER) 2>&1 \
	  | tee $(ECO_DIR)/synth_filter.log

synth-filter: $(ECO_DIR)/report_filter.v

# ECO netlist and change list from the release 1.0 final netlist
ECO_LIBS := $(EQUIVALENCE_LIBS)
ECO_NETLIST = python3 scripts/eco_netlist.py --base $(RELEASE_LAYOUT)/final.v --filter $(ECO_DIR)/report_filter.v \
  $(foreach lib,$(ECO_LIBS),--liberty $(lib))

$(ECO_DIR)/eco.v $(ECO_DIR)/eco_changes.json &: $(RELEASE_LAYOUT)/final.v $(ECO_DIR)/report_filter.v scripts/eco_netlist.py
	$(ECO_NETLIST) --output $(ECO_DIR)/eco.v --changes $(ECO_DIR)/eco_changes.json | tee $(ECO_DIR)/eco_netlist.log

$(RELEASE_LAYOUT)/final.v $(RELEASE_LAYOUT)/final.def $(RELEASE_LAYOUT)/final.odb $(RELEASE_LAYOUT)/scan_chains.rpt \
  $(RELEASE_LAYOUT)/3_place.def:
	$(MAKE) --no-print-directory start-layout

eco-netlist: $(ECO_DIR)/eco.v

# the script has to stop on each of these change inputs
ECO_CASES := $(sort $(wildcard tests/cases/eco_*.json))
eco-netlist-case: $(ECO_DIR)/report_filter.v
	@test -f $(RELEASE_LAYOUT)/final.v || { echo "no release 1.0 layout: run make start-layout"; exit 1; }
	@test -n "$(ECO_CASES)" || { echo "no cases in tests/cases"; exit 1; }
	@mkdir -p $(ECO_DIR)/cases
	@for case in $(ECO_CASES); do \
	  name=$$(basename $$case .json); \
	  expect=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' $$case); \
	  if $(ECO_NETLIST) --taps $$case --output $(ECO_DIR)/cases/$$name.v --changes $(ECO_DIR)/cases/$$name.json \
	      > $(ECO_DIR)/cases/$$name.log 2>&1; then \
	    echo "$$case: passed, but should fail on $$expect"; exit 1; \
	  elif grep -q "^FAIL eco: .*$$expect" $(ECO_DIR)/cases/$$name.log; then \
	    echo "$$case: fails as it should"; grep -m1 "^FAIL eco:" $(ECO_DIR)/cases/$$name.log; \
	  else \
	    echo "$$case: failed, but not on $$expect"; cat $(ECO_DIR)/cases/$$name.log; exit 1; \
	  fi; \
	done

# equivalence of the ECO netlist against the new RTL, as make equiv does for the placed netlist
EQUIV_ECO_DIR = $(realpath $(BUILD))/equiv_eco
equiv-eco: $(ECO_DIR)/eco.v
	@mkdir -p $(EQUIV_ECO_DIR)/in
	$(SYNTH_REFERENCE) $(foreach lib,$(EQUIVALENCE_LIBS) $(KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib,--lib $(lib)) \
	  $(SYNTH_REFERENCE_NO_SCAN_OUT) -o $(EQUIV_ECO_DIR)/in/ref.v $(RTL_FILES)
	cp $(ECO_DIR)/eco.v $(EQUIV_ECO_DIR)/in/net.v
	$(EQUIVALENCE_REMOVE_SCAN_OUT) $(EQUIV_ECO_DIR)/in/net.v
	$(EQUIVALENCE_HOLD_SCAN_EN) $(EQUIV_ECO_DIR)/in/ref.v $(EQUIV_ECO_DIR)/in/net.v
	rm -rf $(EQUIV_ECO_DIR)/in/st && cp -r $(RELEASE_BUILD)/synth/stages $(EQUIV_ECO_DIR)/in/st
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
	  $(EQUIVALENCE_JOB) > $(EQUIV_ECO_DIR)/job.yml
	cd $(EQUIV_ECO_DIR) && $(EQUIVALENCE) job.yml 2>&1 | tee equivalence.log
