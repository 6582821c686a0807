TOP := mauchline_rx
THREADS ?= 4
BUILD ?= build

# synthesis and layout repeat exactly only at the thread count that built the delivered layouts
FLOW_THREADS := 8

# release 1.0 is built from the tree, release 1.1 (RELEASE=1.1) from a copy of the tree with the
# first five patches of eco/, as an ECO on the routed layout of 1.0, release 1.2 (RELEASE=1.2) with
# the sixth too, as an ECO on the routed layout of 1.1, and release 1.3 (RELEASE=1.3) with the seventh,
# as an ECO on the routed layout of 1.2, and release 1.4 (RELEASE=1.4) with the eighth and ninth, as an ECO on
# the routed layout of 1.3 (mk/eco.mk)
RELEASE ?= 1.0
ifeq ($(RELEASE),1.4)
RELEASE_BUILD := $(BUILD)/r14
SOURCE_PREFIX := $(RELEASE_BUILD)/src/
SIGNOFF_NAME := $(TOP)_r14
else ifeq ($(RELEASE),1.0)
RELEASE_BUILD := $(BUILD)
SOURCE_PREFIX :=
SIGNOFF_NAME := $(TOP)
else ifeq ($(RELEASE),1.1)
RELEASE_BUILD := $(BUILD)/eco
SOURCE_PREFIX := $(RELEASE_BUILD)/src/
SIGNOFF_NAME := $(TOP)_eco
else ifeq ($(RELEASE),1.2)
RELEASE_BUILD := $(BUILD)/eco2
SOURCE_PREFIX := $(RELEASE_BUILD)/src/
SIGNOFF_NAME := $(TOP)_eco2
else ifeq ($(RELEASE),1.3)
RELEASE_BUILD := $(BUILD)/eco3
SOURCE_PREFIX := $(RELEASE_BUILD)/src/
SIGNOFF_NAME := $(TOP)_eco3
else
$(error RELEASE is 1.4, 1.0, 1.1, 1.2 or 1.3)
endif
SYNTH_DIR := $(RELEASE_BUILD)/synth
LAYOUT_DIR := $(RELEASE_BUILD)/layout
STAMP_DIR := $(RELEASE_BUILD)/stamps

# the ECO releases have the floorplan of 1.0
FLOORPLAN_DIR := $(BUILD)/layout

RTL_FILES := $(SOURCE_PREFIX)rtl/rx_pkg.sv $(filter-out $(SOURCE_PREFIX)rtl/rx_pkg.sv,$(sort $(wildcard $(SOURCE_PREFIX)rtl/*.sv)))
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

.PHONY: all synth floorplan place scan cts grt route finish eco gds layout handoff targets target-cases picture check-floorplan check-floorplan-cases flow-checks-fail equiv flow-ci clean FORCE
all: flow-ci

# a stage restarts only when the content of its inputs or a flow setting given to make changes
SETTING_NAMES := $(shell sed -n 's/^setting \([A-Z_0-9]*\) .*/\1/p' flow/*.tcl | sort -u | paste -sd'|')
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
check-floorplan: $(FLOORPLAN_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/2_2_scan.def --placed $(FLOORPLAN_DIR)/3_place.def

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
	$(EQUIVALENCE_HOLD_SCAN_EN) $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	rm -rf $(EQUIV_DIR)/in/st && cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/st
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' $(EQUIVALENCE_JOB) > $(EQUIV_DIR)/job.yml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) job.yml 2>&1 | tee equivalence.log

flow-ci: synth place check-floorplan check-floorplan-cases flow-checks-fail picture
	@cat $(SYNTH_DIR)/cell_count.txt $(FLOORPLAN_DIR)/floorplan.txt
	@head -2 $(LAYOUT_DIR)/place_timing.rpt

# back end: scan chains, clock trees, timing repair, routing, final database, ECO and GDS
SCENES := flow/scenes.tcl $(FLOW_COMMON)

$(STAMP_DIR)/stitch.md5: $(LAYOUT_DIR)/3_place.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/3_place.def $(FLOW_COMMON) flow/scan_stitch.tcl)

$(LAYOUT_DIR)/3_2_stitch.odb: $(STAMP_DIR)/stitch.md5
	FROM_DB=$(LAYOUT_DIR)/3_place.odb STAGE=$(LAYOUT_DIR)/3_2_stitch \
	  $(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee $(LAYOUT_DIR)/3_2_stitch.log

$(STAMP_DIR)/cts.md5: $(LAYOUT_DIR)/3_2_stitch.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/3_2_stitch.def $(FLOW_COMMON) flow/cts.tcl)

$(LAYOUT_DIR)/4_1_cts.odb: $(STAMP_DIR)/cts.md5
	FROM_DB=$(LAYOUT_DIR)/3_2_stitch.odb STAGE=$(LAYOUT_DIR)/4_1_cts \
	  $(LAYOUT) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/4_1_cts.log

$(STAMP_DIR)/repair.md5: $(LAYOUT_DIR)/4_1_cts.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/4_1_cts.def $(SCENES) flow/repair.tcl)

$(LAYOUT_DIR)/4_2_repair.odb: $(STAMP_DIR)/repair.md5
	FROM_DB=$(LAYOUT_DIR)/4_1_cts.odb STAGE=$(LAYOUT_DIR)/4_2_repair \
	  $(LAYOUT) flow/repair.tcl 2>&1 | tee $(LAYOUT_DIR)/4_2_repair.log

$(STAMP_DIR)/grt.md5: $(LAYOUT_DIR)/4_2_repair.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/4_2_repair.def $(SCENES) flow/route.tcl)

$(LAYOUT_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt.md5
	ROUTE_STEP=global FROM_DB=$(LAYOUT_DIR)/4_2_repair.odb STAGE=$(LAYOUT_DIR)/5_1_grt \
	  $(LAYOUT) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/5_1_grt.log

$(STAMP_DIR)/route.md5: $(LAYOUT_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/5_1_grt.def $(SCENES) flow/route.tcl)

$(LAYOUT_DIR)/5_2_route.odb: $(STAMP_DIR)/route.md5
	ROUTE_STEP=detailed FROM_DB=$(LAYOUT_DIR)/5_1_grt.odb STAGE=$(LAYOUT_DIR)/5_2_route \
	  $(LAYOUT) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/5_2_route.log

$(STAMP_DIR)/finish.md5: $(LAYOUT_DIR)/5_2_route.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/5_2_route.def $(SCENES) flow/finish.tcl)

$(LAYOUT_DIR)/6_final.odb: $(STAMP_DIR)/finish.md5
	FROM_DB=$(LAYOUT_DIR)/5_2_route.odb STAGE=$(LAYOUT_DIR)/6_final \
	  $(LAYOUT) flow/finish.tcl 2>&1 | tee $(LAYOUT_DIR)/6_final.log

# the ECO round reads sign-off's parasitics of the last final database where they are newer than it and
# their folder is given (SIGNOFF_SPEF_DIR=build/signoff/mauchline_rx-workload/parasitics); release 1.0
# was built without them
SIGNOFF_SPEF_DIR ?=
ECO_SPEF = $(shell for spef in $(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef $(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef; do \
  test $$spef -nt $(LAYOUT_DIR)/6_final.odb 2>/dev/null && echo $$spef; done)
ECO_SPEF_ARGS = $(if $(word 2,$(ECO_SPEF)),SPEF_slow=$(word 1,$(ECO_SPEF)) SPEF_fast=$(word 2,$(ECO_SPEF)))

$(STAMP_DIR)/eco.md5: $(LAYOUT_DIR)/6_final.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/6_final.def $(SCENES) flow/eco.tcl $(ECO_SPEF))

$(LAYOUT_DIR)/7_eco.odb: $(STAMP_DIR)/eco.md5
	$(ECO_SPEF_ARGS) FROM_DB=$(LAYOUT_DIR)/6_final.odb STAGE=$(LAYOUT_DIR)/7_eco \
	  $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/7_eco.log

ifeq ($(RELEASE),1.0)
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/7_eco.odb
	cp $(LAYOUT_DIR)/7_eco.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_DIR)/7_eco.v $(LAYOUT_DIR)/final.v
	cp $< $@
else ifeq ($(RELEASE),1.1)
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/8_7_eco_final.odb
	cp $(LAYOUT_DIR)/8_7_eco_final.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_DIR)/8_7_eco_final.v $(LAYOUT_DIR)/final.v
	cp $< $@
else ifeq ($(RELEASE),1.2)
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/9_7_gate_final.odb
	cp $(LAYOUT_DIR)/9_7_gate_final.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_DIR)/9_7_gate_final.v $(LAYOUT_DIR)/final.v
	cp $< $@
else ifeq ($(RELEASE),1.3)
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/10_8_bank_final.odb
	cp $(LAYOUT_DIR)/10_8_bank_final.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_DIR)/10_8_bank_final.v $(LAYOUT_DIR)/final.v
	cp $< $@
else
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/11_11_swap_final.odb
	cp $(LAYOUT_DIR)/11_11_swap_final.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_DIR)/11_11_swap_final.v $(LAYOUT_DIR)/final.v
	cp $< $@
endif

# GDS: the kit's cells merged into the DEF, own fill, then the kit's seal ring around the die
GDS_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
GDS_CELLS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
GDS_FILL_MARGIN ?= 70.0

GDS_REFILL = $(if $(filter 1.1 1.2 1.3 1.4,$(RELEASE)),-rd refill="$$(cat $(LAYOUT_DIR)/eco_region.txt)") \
  $(if $(filter 1.4,$(RELEASE)),-rd refill_layers="67 10")

$(LAYOUT_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.odb flow/gds.py $(if $(filter 1.1 1.2 1.3 1.4,$(RELEASE)),$(LAYOUT_DIR)/$(TOP)_eco.png)
	$(KLAYOUT) flow/gds.py -rd def=$(LAYOUT_DIR)/final.def -rd output=$(LAYOUT_DIR)/merged.gds $(GDS_REFILL) \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd margin=$(GDS_FILL_MARGIN) 2>&1 | tee $(LAYOUT_DIR)/gds.log
	@# the kit's seal ring draws its width along y and its height along x
	$(SEAL_RING) -rd input=$(LAYOUT_DIR)/merged.gds -rd output=$@ \
	  -rd width=$$(awk '/^die_height_um/ {print $$2}' $(FLOORPLAN_DIR)/floorplan.txt) \
	  -rd height=$$(awk '/^die_width_um/ {print $$2}' $(FLOORPLAN_DIR)/floorplan.txt) 2>&1 | tee -a $(LAYOUT_DIR)/gds.log
	rm -f $(LAYOUT_DIR)/merged.gds

ifeq ($(RELEASE),1.0)
$(LAYOUT_DIR)/$(TOP)_final.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE=$@ $(PICTURE) flow/picture.tcl > $(LAYOUT_DIR)/picture_final.log 2>&1
endif

finish: $(LAYOUT_DIR)/6_final.odb
eco: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/$(TOP).gds
layout: gds $(LAYOUT_DIR)/$(TOP)_final.png $(if $(filter 1.1 1.2 1.3 1.4,$(RELEASE)),$(LAYOUT_DIR)/$(TOP)_eco.png) $(if $(filter 1.2,$(RELEASE)),$(LAYOUT_DIR)/$(TOP)_gates.png)

# hand-off views, one session a corner, from the final database
.PHONY: handoff-views handoff-timing handoff-ir handoff-record check-pinout check-pinout-cases
HANDOFF_DIR := $(RELEASE_BUILD)/handoff
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_REPORT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_PINOUT := $(HANDOFF_DIR)/$(TOP)_pinout.csv
HANDOFF_LAYOUT = HANDOFF_DIR=$(HANDOFF_DIR) FROM_DB=$(LAYOUT_DIR)/final.odb $(LAYOUT) flow/handoff.tcl

# the sign-off runs of the final layout: the whole run, with its parasitics and the functional
# workload's power and IR drop, and the shift workload's own power and IR run
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)-workload
HANDOFF_FUNCTIONAL_IR ?= $(HANDOFF_SIGNOFF)
HANDOFF_SHIFT_IR ?= $(BUILD)/signoff/$(SIGNOFF_NAME)-shift

handoff: gds
	@$(MAKE) --no-print-directory handoff-views handoff-timing

handoff-views:
	@test -f $(LAYOUT_DIR)/final.odb -a -f $(LAYOUT_DIR)/$(TOP).gds || { echo "no final database or GDS: run make gds"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/$(TOP).gds $(HANDOFF_DIR)/
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_STEP=corner HANDOFF_CORNER=$$corner $(HANDOFF_LAYOUT) > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	    || { tail $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	done
	HANDOFF_STEP=design $(HANDOFF_LAYOUT) > $(HANDOFF_DIR)/design.log 2>&1 || { tail $(HANDOFF_DIR)/design.log; exit 1; }
	python3 scripts/check_pinout.py --pinout $(HANDOFF_PINOUT)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/2_2_scan.def --placed $(LAYOUT_DIR)/final.def
	ls $(HANDOFF_DIR)

# timing of every mode, read with the sign-off run's parasitics where that run judged this final
# layout, and with the hand-off SPEF otherwise
handoff-timing:
	@mkdir -p $(HANDOFF_REPORTS)
	for corner in $(HANDOFF_REPORT_CORNERS); do \
	  spef=$$(python3 scripts/handoff_reports.py parasitics --signoff $(HANDOFF_SIGNOFF) --def $(LAYOUT_DIR)/final.def \
	    --corner $$corner --fallback $(HANDOFF_DIR)/$(TOP)_$$corner.spef); \
	  test -f $$spef || { echo "no parasitics $$spef: run make handoff-views"; exit 1; }; \
	  HANDOFF_STEP=reports HANDOFF_CORNER=$$corner HANDOFF_REPORT_SPEF=$$spef $(HANDOFF_LAYOUT) \
	    > $(HANDOFF_REPORTS)/timing_$$corner.log 2>&1 || { tail $(HANDOFF_REPORTS)/timing_$$corner.log; exit 1; }; \
	  cat $(HANDOFF_REPORTS)/timing_$${corner}_summary.rpt; \
	done

# power and static IR drop of both workloads, from sign-off runs of the same final layout
handoff-ir:
	python3 scripts/handoff_reports.py ir --signoff $(HANDOFF_FUNCTIONAL_IR) --def $(LAYOUT_DIR)/final.def \
	  --workload "functional peak" --output $(HANDOFF_REPORTS)/ir_functional.rpt
	python3 scripts/handoff_reports.py ir --signoff $(HANDOFF_SHIFT_IR) --def $(LAYOUT_DIR)/final.def \
	  --workload shift --output $(HANDOFF_REPORTS)/ir_shift.rpt

# short excerpts of the timing and IR reports into runs/, under the name of the run (RUN=f03)
handoff-record:
	@test -n "$(RUN)" || { echo "name the run: make handoff-record RUN=NAME"; exit 1; }
	python3 scripts/handoff_reports.py excerpts --run $(RUN) --reports $(HANDOFF_REPORTS) --output-dir runs

check-pinout:
	python3 scripts/check_pinout.py --pinout $(HANDOFF_PINOUT)

# the pinout check has to fail on each of these, on the rule named in the case's first line
check-pinout-cases:
	@mkdir -p $(BUILD)
	@for case in $(sort $(wildcard tests/cases/pinout_*.csv)); do \
	  rule=$$(sed -n '1s/^.*expect: //p' $$case); \
	  if python3 scripts/check_pinout.py --pinout $$case > $(BUILD)/case.log 2>&1; then \
	    echo "$$case: passed, but should fail on $$rule"; exit 1; \
	  elif grep -q "^FAIL $$rule:" $(BUILD)/case.log; then \
	    echo "$$case: fails on $$rule as it should"; grep -m1 "^FAIL $$rule:" $(BUILD)/case.log; \
	  else \
	    echo "$$case: failed, but not on $$rule"; cat $(BUILD)/case.log; exit 1; \
	  fi; \
	done

# own targets of the layout that sign-off does not measure, read from the last layout run
TARGET_CHECKS = \
  "python3 scripts/check_clock_skew.py --latency $(LAYOUT_DIR)/clock_latency.rpt" \
  "python3 scripts/check_insertion_delay.py --latency $(LAYOUT_DIR)/clock_latency.rpt" \
  "python3 scripts/check_hold_buffers.py --def $(LAYOUT_DIR)/final.def --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --hold $(LAYOUT_DIR)/hold_buffers.txt" \
  "python3 scripts/check_scan_chains.py --netlist $(LAYOUT_DIR)/final.v"
targets:
	@status=0; for check in $(TARGET_CHECKS); do $$check || status=1; done; \
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/2_2_scan.def --placed $(FLOORPLAN_DIR)/3_place.def | grep -i "utiliz" || status=1; \
	exit $$status

# each target check has to fail on its bad input, on the rule named in the case's first line
target-cases:
	@expect_failure() { \
	  case=$$1; shift; rule=$$(sed -n '1s/^.*expect: //p' $$case); \
	  if "$$@" > $(BUILD)/case.log 2>&1; then echo "$$case: passed, but should fail on $$rule"; exit 1; \
	  elif grep -q "^FAIL $$rule:" $(BUILD)/case.log; then echo "$$case: fails on $$rule as it should"; \
	    grep -m1 "^FAIL $$rule:" $(BUILD)/case.log; \
	  else echo "$$case: failed, but not on $$rule"; cat $(BUILD)/case.log; exit 1; fi; \
	}; \
	expect_failure tests/cases/clock_latency_skew.rpt \
	  python3 scripts/check_clock_skew.py --latency tests/cases/clock_latency_skew.rpt; \
	expect_failure tests/cases/clock_latency_insertion.rpt \
	  python3 scripts/check_insertion_delay.py --latency tests/cases/clock_latency_insertion.rpt; \
	expect_failure tests/cases/hold_buffers.def \
	  python3 scripts/check_hold_buffers.py --def tests/cases/hold_buffers.def \
	  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --hold tests/cases/hold_buffers.txt; \
	expect_failure tests/cases/scan_chains_unequal.v \
	  python3 scripts/check_scan_chains.py --netlist tests/cases/scan_chains_unequal.v

scan: $(LAYOUT_DIR)/3_2_stitch.odb
cts: $(LAYOUT_DIR)/4_2_repair.odb
grt: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_2_route.odb

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMP_DIR) $(CASE_DIR) $(HANDOFF_DIR)



# bench and sign-off
include mk/eco.mk
include mk/signoff.mk
include mk/kit_models.mk


# gate-level test simulations: four-state reset, scan shift through every chain, memory test
.PHONY: reset-xcheck scan-shift mbist-netlist gls-cases
GLS_DIR ?= $(RELEASE_BUILD)/gls
GLS_ROUTED ?= $(LAYOUT_DIR)/final.v
GLS_SCAN_REPORT ?= $(LAYOUT_DIR)/scan_chains.rpt
GLS_SRAM = $(KIT)/sg13g2_sram/verilog
GLS_MODELS = $(GLS_DIR)/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
  tests/bondpad_70x70.v $(GLS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GLS_MACROS = $(GLS_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(GLS_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# slot of the first clk_core edge after rst_n rises with clk_core stopped, as the test-mode note gives it
SCAN_FIRST_SLOT ?= 0

# run-time copy of the kit's cell models with a delay on every flop's Q
$(GLS_DIR)/sg13g2_stdcell.v: tests/gate_netlist.py
	@mkdir -p $(@D)
	python3 tests/gate_netlist.py models --cells $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --output $@

# $(call gls_run,RUN,TOP,FILES,INCLUDE_DIR,PLUSARGS): one simulation with its log and run time
define gls_run
	@printf '%s\n' $(3) > $(GLS_DIR)/$(1).f
	@start=$$(date +%s); status=0; \
	$(call GATE_SIMULATION,$(2),$(GLS_DIR)/$(1).f,$(4)) $(5) > $(GLS_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E "^(ERROR|FIGURE)" $(GLS_DIR)/$(1).log | head -40 || tail -20 $(GLS_DIR)/$(1).log; \
	echo "FIGURE $(1)_seconds $$(( $$(date +%s) - start ))"; \
	exit $$status
endef

reset-xcheck: $(GLS_DIR)/sg13g2_stdcell.v
	@test -f $(NETLIST) || { echo "no synthesized netlist $(NETLIST): run make synth"; exit 1; }
	$(call gls_run,reset_xcheck_rtl,reset_xcheck,$(GLS_MODELS) $(GLS_MACROS) $(RTL_FILES) tests/reset_xcheck.sv)
	$(call gls_run,reset_xcheck_netlist,reset_xcheck,$(GLS_MODELS) $(GLS_MACROS) $(SOURCE_PREFIX)rtl/rx_pkg.sv $(NETLIST) tests/reset_xcheck.sv)

scan-shift: $(GLS_DIR)/sg13g2_stdcell.v
	@test -f $(GLS_ROUTED) -a -f $(GLS_SCAN_REPORT) || { echo "no routed netlist $(GLS_ROUTED) or scan report: run make eco"; exit 1; }
	@test ! $(GLS_SCAN_REPORT) -nt $(GLS_ROUTED) || { echo "$(GLS_SCAN_REPORT) is newer than $(GLS_ROUTED): the layout is being rebuilt"; exit 1; }
	@mkdir -p $(GLS_DIR)/scan_shift
	python3 tests/gate_netlist.py chains --netlist $(GLS_ROUTED) --report $(GLS_SCAN_REPORT) \
	  --output $(GLS_DIR)/scan_shift/chain_map.svh
	$(call gls_run,scan_shift,scan_shift,$(GLS_MODELS) $(GLS_MACROS) $(GLS_ROUTED) tests/scan_shift.sv,$(GLS_DIR)/scan_shift,+first_slot=$(SCAN_FIRST_SLOT))

mbist-netlist: $(GLS_DIR)/sg13g2_stdcell.v
	@test -f $(GLS_ROUTED) || { echo "no final netlist $(GLS_ROUTED): run make eco"; exit 1; }
	$(call gls_run,mbist_netlist,mbist_netlist,$(GLS_MODELS) $(GLS_MACROS) $(GLS_ROUTED) tests/mbist_netlist.sv)

# each simulation has to fail on its bad input with the message named, and with no other where one is excluded
GLS_CASE_DIR = $(GLS_DIR)/cases
gls-cases: $(GLS_DIR)/sg13g2_stdcell.v
	@mkdir -p $(GLS_CASE_DIR)/cut_chain
	python3 tests/gate_netlist.py fault --netlist $(NETLIST) --drop-reset 'u_transmitter\.remaining\[0\]' \
	  --output $(GLS_CASE_DIR)/unreset_flop.v
	python3 tests/gate_netlist.py fault --netlist $(GLS_ROUTED) --cut-chain 3:600 --output $(GLS_CASE_DIR)/cut_chain.v
	python3 tests/gate_netlist.py chains --netlist $(GLS_CASE_DIR)/cut_chain.v --report $(GLS_SCAN_REPORT) \
	  --output $(GLS_CASE_DIR)/cut_chain/chain_map.svh
	python3 tests/gate_netlist.py stuck --model $(GLS_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v --bit 13 \
	  --output $(GLS_CASE_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
	@expect_failure() { \
	  run=$$1; pattern=$$2; exclude=$$3; top=$$4; include=$$5; plusargs=$$6; shift 6; \
	  printf '%s\n' "$$@" > $(GLS_CASE_DIR)/$$run.f; \
	  if $(call GATE_SIMULATION,$$top,$(GLS_CASE_DIR)/$$run.f,$$include) $$plusargs > $(GLS_CASE_DIR)/$$run.log 2>&1; then \
	    echo "$$run: passed, but should fail"; exit 1; \
	  elif grep -Eq "$$pattern" $(GLS_CASE_DIR)/$$run.log && ! { test -n "$$exclude" && grep -Eq "$$exclude" $(GLS_CASE_DIR)/$$run.log; }; then \
	    echo "$$run: fails as it should"; grep -E -m2 "$$pattern" $(GLS_CASE_DIR)/$$run.log; \
	  else \
	    echo "$$run: failed, but not on '$$pattern' alone"; grep -E -m10 "^(ERROR|FIGURE)" $(GLS_CASE_DIR)/$$run.log; exit 1; \
	  fi; \
	}; \
	expect_failure unreset_flop "xcheck: ring_tx_frame" "" reset_xcheck . "" \
	  $(GLS_MODELS) $(GLS_MACROS) $(SOURCE_PREFIX)rtl/rx_pkg.sv $(GLS_CASE_DIR)/unreset_flop.v tests/reset_xcheck.sv; \
	expect_failure cut_chain "chain 3: .*flushed bits differ" "chain [0-24-7]: .*flushed bits differ" scan_shift \
	  $(GLS_CASE_DIR)/cut_chain +first_slot=$(SCAN_FIRST_SLOT) \
	  $(GLS_MODELS) $(GLS_MACROS) $(GLS_CASE_DIR)/cut_chain.v tests/scan_shift.sv; \
	expect_failure stuck_macro "FIGURE mbist_done 1 fail 1" "" mbist_netlist . "" \
	  $(GLS_MODELS) $(GLS_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(GLS_CASE_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(GLS_ROUTED) tests/mbist_netlist.sv
