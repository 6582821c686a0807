# release 1.1: the tree with the first five patches of eco/, laid out as an ECO on the routed layout of 1.0;
# release 1.2: with the sixth too, laid out as an ECO on the routed layout of 1.1;
# release 1.3: with the seventh too, laid out as an ECO on the routed layout of 1.2;
# release 1.4: with the eighth to twelfth too, laid out as an ECO on the routed layout of 1.3

ifeq ($(RELEASE),1.4)
ECO_BUILD := $(BUILD)/r14
ECO_PATCHES := $(sort $(wildcard eco/[1-9]_*.patch)) $(sort $(wildcard eco/1[0-9]_*.patch))
START_DIR := $(BUILD)/eco3/layout
START_RELEASE := 1.3
else ifeq ($(RELEASE),1.3)
ECO_BUILD := $(BUILD)/eco3
ECO_PATCHES := $(sort $(wildcard eco/[1-7]_*.patch))
START_DIR := $(BUILD)/eco2/layout
START_RELEASE := 1.2
else ifeq ($(RELEASE),1.2)
ECO_BUILD := $(BUILD)/eco2
ECO_PATCHES := $(sort $(wildcard eco/[1-6]_*.patch))
START_DIR := $(BUILD)/eco/layout
START_RELEASE := 1.1
else
ECO_BUILD := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/[1-5]_*.patch))
START_DIR := $(BUILD)/layout
START_RELEASE := 1.0
endif
ECO_SOURCE := $(ECO_BUILD)/src
ECO_DIR := $(ECO_BUILD)/netlist

# targets of release 1.1 named from the tree
ECO_TARGETS := eco-source synth-filter eco-netlist eco-netlist-case equiv-eco eco-edit eco-place eco-clock eco-repair \
  eco-grt eco-route eco-layout eco-picture eco-stage-cases rerouted-nets
.PHONY: $(ECO_TARGETS) start-layout

# the copy has to stop where a patch does not apply exactly: the same rule, run on a scratch copy of
# the project whose rx_core.sv names another net at a line that the wiring patch changes
ECO_SOURCE_CASE = $(BUILD)/eco_source_case
.PHONY: eco-source-case
eco-source-case:
	@rm -rf $(ECO_SOURCE_CASE) && mkdir -p $(ECO_SOURCE_CASE)/project
	@git ls-files -z | xargs -0 cp --parents -t $(ECO_SOURCE_CASE)/project
	@sed -i 's/\.rpt_valid(rpt_valid),/.rpt_valid(rpt_valid_held),/' $(ECO_SOURCE_CASE)/project/rtl/rx_core.sv
	@grep -q 'rpt_valid(rpt_valid_held)' $(ECO_SOURCE_CASE)/project/rtl/rx_core.sv || { echo "the case found no line to change"; exit 1; }
	@if $(MAKE) --no-print-directory -C $(ECO_SOURCE_CASE)/project RELEASE=1.1 BUILD=build eco-source \
	    > $(ECO_SOURCE_CASE)/make.log 2>&1; then \
	  echo "changed rx_core.sv: the patches applied, but should not"; exit 1; \
	elif grep -q "3_core_wiring.patch does not apply cleanly to the tree" $(ECO_SOURCE_CASE)/make.log \
	    && ! test -f $(ECO_SOURCE_CASE)/project/build/eco/source.mk; then \
	  echo "changed rx_core.sv: the copy stops as it should"; grep -m1 "^error: patch failed" $(ECO_SOURCE_CASE)/make.log; \
	else \
	  echo "changed rx_core.sv: failed, but not on the wiring patch"; tail -20 $(ECO_SOURCE_CASE)/make.log; exit 1; \
	fi

ifeq ($(RELEASE),1.0)

$(ECO_TARGETS):
	@$(MAKE) --no-print-directory RELEASE=1.1 $@

else

# the copy: rtl/, tb/ and design.json of the tree, patched, with the design's paths moved into the copy;
# make reads it before anything else, so that the file lists below come from the patched copy
$(ECO_BUILD)/source.mk: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv) mk/eco.mk
	@test -n "$(ECO_PATCHES)" || { echo "no patches in eco/"; exit 1; }
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	@# a repository of its own, so that the patches never reach the tree
	cd $(ECO_SOURCE) && git init -q . && for patch in $(abspath $(ECO_PATCHES)); do \
	  git apply --check $$patch || { echo "$$patch does not apply cleanly to the tree"; exit 1; }; \
	  git apply $$patch; echo "applied $$patch"; \
	done
	sed -i -E 's#"((rtl|tb)/[^"]*)"#"$(ECO_SOURCE)/\1"#' $(ECO_SOURCE)/design.json
	@grep -q '"$(ECO_SOURCE)/rtl/report_filter.sv"' $(ECO_SOURCE)/design.json || { echo "the patched file list lacks the filter"; exit 1; }
	echo "# release $(RELEASE) source: $(ECO_PATCHES)" > $@

include $(ECO_BUILD)/source.mk

eco-source: $(ECO_BUILD)/source.mk

# the start layout: release 1.0 built from the tree, or release 1.1 for release 1.2
START_FILES := $(START_DIR)/final.odb $(START_DIR)/final.def $(START_DIR)/final.v $(START_DIR)/scan_chains.rpt
ifeq ($(RELEASE),1.1)
START_FILES += $(START_DIR)/2_2_scan.def $(START_DIR)/3_place.def $(START_DIR)/3_place.odb $(START_DIR)/floorplan.txt
endif
# the start release's own make keeps it up to date, except where the caller has built it (START=built)
ifneq ($(START),built)
$(START_FILES): start-layout
endif

start-layout:
	@$(MAKE) --no-print-directory RELEASE=$(START_RELEASE) eco

ifeq ($(RELEASE),1.1)

# the filter alone, with register names as the flat netlist gives them under u_core.u_report_filter
FILTER_RTL := $(ECO_SOURCE)/rtl/rx_pkg.sv $(ECO_SOURCE)/rtl/report_filter.sv
FILTER_PERIOD := 5.0

$(ECO_DIR)/report_filter.v: $(FILTER_RTL) tools/synth_filter.tcl tools/tools.mk
	@mkdir -p $(ECO_DIR)
	FILTER_DIR=$(ECO_DIR) FILTER_RTL="$(FILTER_RTL)" FILTER_PERIOD=$(FILTER_PERIOD) $(SYNTHESIZE_FILTER) 2>&1 \
	  | tee $(ECO_DIR)/synth_filter.log

synth-filter: $(ECO_DIR)/report_filter.v

# ECO netlist and change list from the release 1.0 final netlist
ECO_LIBS := $(EQUIVALENCE_LIBS)
ECO_NETLIST = python3 scripts/eco_netlist.py --base $(START_DIR)/final.v --filter $(ECO_DIR)/report_filter.v \
  $(foreach lib,$(ECO_LIBS),--liberty $(lib))

$(ECO_DIR)/eco.v $(ECO_DIR)/eco_changes.json &: $(START_DIR)/final.v $(ECO_DIR)/report_filter.v scripts/eco_netlist.py
	$(ECO_NETLIST) --output $(ECO_DIR)/eco.v --changes $(ECO_DIR)/eco_changes.json | tee $(ECO_DIR)/eco_netlist.log

eco-netlist: $(ECO_DIR)/eco.v

# the script has to stop on each of these change inputs
ECO_CASES := $(sort $(wildcard tests/cases/eco_*.json))
eco-netlist-case: $(ECO_DIR)/report_filter.v $(START_DIR)/final.v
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

include mk/eco_layout.mk

ECO_NETLIST_FILE := $(ECO_DIR)/eco.v
else ifeq ($(RELEASE),1.2)
include mk/gate.mk

ECO_NETLIST_FILE := $(LAYOUT_DIR)/9_1_gate_netlist.v
else ifeq ($(RELEASE),1.3)
include mk/bank.mk

ECO_NETLIST_FILE := $(LAYOUT_DIR)/10_1_bank_netlist.v
else
include mk/swap.mk

ECO_NETLIST_FILE := $(LAYOUT_DIR)/11_1_swap_netlist.v
endif

# equivalence of the ECO netlist against the patched RTL, as make equiv does for the placed netlist
EQUIV_ECO_DIR = $(realpath $(ECO_BUILD))/equiv
equiv-eco: $(ECO_NETLIST_FILE)
	@mkdir -p $(EQUIV_ECO_DIR)/in
	$(SYNTH_REFERENCE) $(foreach lib,$(EQUIVALENCE_LIBS) $(KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib,--lib $(lib)) \
	  $(SYNTH_REFERENCE_NO_SCAN_OUT) -o $(EQUIV_ECO_DIR)/in/ref.v $(RTL_FILES)
	cp $(ECO_NETLIST_FILE) $(EQUIV_ECO_DIR)/in/net.v
	$(EQUIVALENCE_REMOVE_SCAN_OUT) $(EQUIV_ECO_DIR)/in/net.v
	$(EQUIVALENCE_HOLD_SCAN_EN) $(EQUIV_ECO_DIR)/in/ref.v $(EQUIV_ECO_DIR)/in/net.v
	rm -rf $(EQUIV_ECO_DIR)/in/st && cp -r $(BUILD)/synth/stages $(EQUIV_ECO_DIR)/in/st
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
	  $(EQUIVALENCE_JOB) > $(EQUIV_ECO_DIR)/job.yml
	cd $(EQUIV_ECO_DIR) && $(EQUIVALENCE) job.yml 2>&1 | tee equivalence.log

endif
