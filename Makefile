TOP := mauchline_rx
THREADS ?= 4
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
STAMP_DIR := $(BUILD)/stamps
RTL_FILES := rtl/rx_pkg.sv $(filter-out rtl/rx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/func.sdc
NETLIST := $(SYNTH_DIR)/$(TOP).v
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIVALENCE_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

comma := ,
space := $(subst x, ,x)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

export TOP THREADS SDC NETLIST LAYOUT_DIR SYNTH_DIR
export RTL_FILES := $(RTL_FILES)
export SYNTH_SDC := $(SDC)

.PHONY: all synth floorplan place picture check-floorplan check-floorplan-cases flow-checks-fail equiv flow-ci clean FORCE
all: flow-ci

# a stage restarts only when the content of its inputs or a flow setting given to make changes
SETTING_NAMES := $(shell sed -n 's/^setting \([A-Z_0-9]*\) .*/\1/p' flow/settings.tcl | paste -sd'|')
define stamp
	@mkdir -p $(@D)
	@{ cat $(1); env | grep -E '^($(SETTING_NAMES))=' | sort || true; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SDC_FILES := $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))
FLOW_COMMON := flow/settings.tcl flow/open.tcl tools/tools.mk $(SDC_FILES)

# synthesis
$(STAMP_DIR)/synth.md5: FORCE
	@test -f $(SDC) || { echo "no constraints: $(SDC) is missing (give SDC=FILE)"; exit 1; }
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)

$(NETLIST): $(STAMP_DIR)/synth.md5
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_count.txt

synth: $(NETLIST)

# layout stages, passed on as databases and written as DEF too
$(STAMP_DIR)/floorplan.md5: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOW_COMMON) flow/pads.tcl flow/floorplan.tcl)

$(LAYOUT_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.md5
	@mkdir -p $(LAYOUT_DIR)
	STAGE=$(LAYOUT_DIR)/2_1_floorplan $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/2_1_floorplan.log

$(STAMP_DIR)/scan_swap.md5: $(LAYOUT_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/2_1_floorplan.def $(FLOW_COMMON) flow/scan_swap.tcl)

$(LAYOUT_DIR)/2_2_scan.odb: $(STAMP_DIR)/scan_swap.md5
	FROM_DB=$(LAYOUT_DIR)/2_1_floorplan.odb STAGE=$(LAYOUT_DIR)/2_2_scan \
	  $(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(LAYOUT_DIR)/2_2_scan.log

$(STAMP_DIR)/pdn.md5: $(LAYOUT_DIR)/2_2_scan.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/2_2_scan.def $(FLOW_COMMON) flow/pdn.tcl)

$(LAYOUT_DIR)/2_3_pdn.odb: $(STAMP_DIR)/pdn.md5
	FROM_DB=$(LAYOUT_DIR)/2_2_scan.odb STAGE=$(LAYOUT_DIR)/2_3_pdn \
	  $(LAYOUT) flow/pdn.tcl 2>&1 | tee $(LAYOUT_DIR)/2_3_pdn.log

$(STAMP_DIR)/place.md5: $(LAYOUT_DIR)/2_3_pdn.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/2_3_pdn.def $(FLOW_COMMON) flow/place.tcl)

$(LAYOUT_DIR)/3_place.odb: $(STAMP_DIR)/place.md5
	FROM_DB=$(LAYOUT_DIR)/2_3_pdn.odb STAGE=$(LAYOUT_DIR)/3_place \
	  $(LAYOUT) flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/3_place.log

floorplan: $(LAYOUT_DIR)/2_3_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb

$(LAYOUT_DIR)/$(TOP)_placed.png: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/3_place.def PICTURE=$@ $(PICTURE) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

picture: $(LAYOUT_DIR)/$(TOP)_placed.png

# floorplan and scan targets
check-floorplan: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/2_2_scan.def --placed $(LAYOUT_DIR)/3_place.def

# the check has to fail on each of these
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.def))
check-floorplan-cases:
	@for case in $(FLOORPLAN_CASES); do \
	  rule=$$(sed -n 's/^# expect: //p' $$case); \
	  if python3 scripts/check_floorplan.py --floorplan $$case --placed $$case > $(BUILD)/case.log 2>&1; then \
	    echo "$$case: passed, but should fail on $$rule"; exit 1; \
	  elif grep -q "^FAIL $$rule:" $(BUILD)/case.log; then \
	    echo "$$case: fails on $$rule as it should"; grep "^FAIL $$rule:" $(BUILD)/case.log | head -1; \
	  else \
	    echo "$$case: failed, but not on $$rule"; cat $(BUILD)/case.log; exit 1; \
	  fi; \
	done

# the flow has to stop on each of these inputs
CASE_DIR := $(BUILD)/cases
flow-checks-fail: $(LAYOUT_DIR)/2_3_pdn.odb
	@mkdir -p $(CASE_DIR)
	@expect_failure() { \
	  name=$$1; shift; \
	  if env LAYOUT_DIR=$(CASE_DIR) STAGE=$(CASE_DIR)/$$name "$$@" > $(CASE_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the flow went on, but should have stopped"; exit 1; \
	  else \
	    echo "$$name: stopped as it should"; grep -m1 -E "^(Error|\[ERROR)" $(CASE_DIR)/$$name.log; \
	  fi; \
	}; \
	expect_failure unconstrained SDC=tests/cases/unconstrained_output.sdc FROM_DB=$(LAYOUT_DIR)/2_3_pdn.odb $(LAYOUT) flow/place.tcl; \
	expect_failure unmatched SDC=tests/cases/unmatched_port.sdc FROM_DB=$(LAYOUT_DIR)/2_3_pdn.odb $(LAYOUT) flow/place.tcl; \
	expect_failure overlapping_macro RAW_COLUMN_GAP=-100 $(LAYOUT) flow/floorplan.tcl; \
	expect_failure open_supply 'SRAM_POWER_PINS=VDD!' FROM_DB=$(LAYOUT_DIR)/2_2_scan.odb $(LAYOUT) flow/pdn.tcl

# equivalence of the placed netlist against the RTL
EQUIV_DIR = $(realpath $(BUILD))/equiv
equiv: $(LAYOUT_DIR)/3_place.odb
	@mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REFERENCE) $(foreach lib,$(EQUIVALENCE_LIBS) $(KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib,--lib $(lib)) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	cp $(LAYOUT_DIR)/3_place.v $(EQUIV_DIR)/in/net.v
	rm -rf $(EQUIV_DIR)/in/st && cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/st
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))|' $(EQUIVALENCE_JOB) > $(EQUIV_DIR)/job.yml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) job.yml 2>&1 | tee eqcheck.log

flow-ci: synth place check-floorplan check-floorplan-cases flow-checks-fail picture
	@cat $(SYNTH_DIR)/cell_count.txt $(LAYOUT_DIR)/floorplan.txt
	@head -2 $(LAYOUT_DIR)/place_timing.rpt

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMP_DIR) $(CASE_DIR)



# bench and sign-off
