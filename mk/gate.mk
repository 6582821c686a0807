# release 1.2 as a power ECO on the routed layout of release 1.1, each stage a database of its own

.PHONY: gate-netlist gate-clock gate-balance gate-repair gate-grt gate-route gate-layout eco-picture rerouted-nets \
  gate-stage-cases frozen-except check-frozen-except

GATE_FLOW := $(FLOW_COMMON) flow/eco_common.tcl flow/gate_common.tcl

$(STAMP_DIR)/gate_netlist.md5: $(START_DIR)/final.odb FORCE
	$(call stamp,$(START_DIR)/final.def $(FLOW_COMMON) flow/eco_common.tcl flow/gate_netlist.tcl)

$(LAYOUT_DIR)/9_1_gate_netlist.odb $(LAYOUT_DIR)/9_1_gate_netlist.v &: $(STAMP_DIR)/gate_netlist.md5
	@mkdir -p $(LAYOUT_DIR)
	FROM_DB=$(START_DIR)/final.odb STAGE=$(LAYOUT_DIR)/9_1_gate_netlist \
	  $(LAYOUT) flow/gate_netlist.tcl 2>&1 | tee $(LAYOUT_DIR)/9_1_gate_netlist.log

$(STAMP_DIR)/gate_clock.md5: $(LAYOUT_DIR)/9_1_gate_netlist.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/9_1_gate_netlist.def $(GATE_FLOW) flow/gate_clock.tcl)

$(LAYOUT_DIR)/9_2_gate_clock.odb: $(STAMP_DIR)/gate_clock.md5
	FROM_DB=$(LAYOUT_DIR)/9_1_gate_netlist.odb STAGE=$(LAYOUT_DIR)/9_2_gate_clock \
	  $(LAYOUT) flow/gate_clock.tcl 2>&1 | tee $(LAYOUT_DIR)/9_2_gate_clock.log

$(STAMP_DIR)/gate_balance.md5: $(LAYOUT_DIR)/9_2_gate_clock.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/9_2_gate_clock.def $(GATE_FLOW) flow/gate_balance.tcl)

$(LAYOUT_DIR)/9_3_gate_balance.odb: $(STAMP_DIR)/gate_balance.md5
	FROM_DB=$(LAYOUT_DIR)/9_2_gate_clock.odb STAGE=$(LAYOUT_DIR)/9_3_gate_balance \
	  $(LAYOUT) flow/gate_balance.tcl 2>&1 | tee $(LAYOUT_DIR)/9_3_gate_balance.log

$(STAMP_DIR)/gate_repair.md5: $(LAYOUT_DIR)/9_3_gate_balance.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/9_3_gate_balance.def $(SCENES) flow/eco_common.tcl flow/gate_repair.tcl)

$(LAYOUT_DIR)/9_4_gate_repair.odb: $(STAMP_DIR)/gate_repair.md5
	FROM_DB=$(LAYOUT_DIR)/9_3_gate_balance.odb STAGE=$(LAYOUT_DIR)/9_4_gate_repair \
	  $(LAYOUT) flow/gate_repair.tcl 2>&1 | tee $(LAYOUT_DIR)/9_4_gate_repair.log

$(STAMP_DIR)/gate_grt.md5: $(LAYOUT_DIR)/9_4_gate_repair.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/9_4_gate_repair.def $(SCENES) flow/eco_common.tcl flow/eco_route.tcl)

$(LAYOUT_DIR)/9_5_gate_grt.odb: $(STAMP_DIR)/gate_grt.md5
	ROUTE_STEP=global FROM_DB=$(LAYOUT_DIR)/9_4_gate_repair.odb STAGE=$(LAYOUT_DIR)/9_5_gate_grt \
	  $(LAYOUT) flow/eco_route.tcl 2>&1 | tee $(LAYOUT_DIR)/9_5_gate_grt.log

$(STAMP_DIR)/gate_route.md5: $(LAYOUT_DIR)/9_5_gate_grt.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/9_5_gate_grt.def $(SCENES) flow/eco_common.tcl flow/eco_route.tcl)

$(LAYOUT_DIR)/9_6_gate_route.odb: $(STAMP_DIR)/gate_route.md5
	ROUTE_STEP=detailed FROM_DB=$(LAYOUT_DIR)/9_5_gate_grt.odb STAGE=$(LAYOUT_DIR)/9_6_gate_route \
	  $(LAYOUT) flow/eco_route.tcl 2>&1 | tee $(LAYOUT_DIR)/9_6_gate_route.log

$(STAMP_DIR)/gate_finish.md5: $(LAYOUT_DIR)/9_6_gate_route.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/9_6_gate_route.def $(START_DIR)/final.def $(SCENES) flow/eco_common.tcl flow/gate_finish.tcl)

# the final database keeps the names that sign-off and the target checks read
$(LAYOUT_DIR)/9_7_gate_final.odb: $(STAMP_DIR)/gate_finish.md5
	FROM_DB=$(LAYOUT_DIR)/9_6_gate_route.odb STAGE=$(LAYOUT_DIR)/9_7_gate_final ECO_START_DIR=$(START_DIR) \
	  $(LAYOUT) flow/gate_finish.tcl 2>&1 | tee $(LAYOUT_DIR)/9_7_gate_final.log

gate-netlist: $(LAYOUT_DIR)/9_1_gate_netlist.odb
gate-clock: $(LAYOUT_DIR)/9_2_gate_clock.odb
gate-balance: $(LAYOUT_DIR)/9_3_gate_balance.odb
gate-repair: $(LAYOUT_DIR)/9_4_gate_repair.odb
gate-grt: $(LAYOUT_DIR)/9_5_gate_grt.odb
gate-route: $(LAYOUT_DIR)/9_6_gate_route.odb
gate-layout: $(LAYOUT_DIR)/9_7_gate_final.odb

# the ECO's new cells in red over the start layout
$(LAYOUT_DIR)/$(TOP)_eco.png: $(LAYOUT_DIR)/final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(START_DIR)/final.def --final $(LAYOUT_DIR)/final.def --output $@ \
	  --region $(LAYOUT_DIR)/eco_region.txt

eco-picture: $(LAYOUT_DIR)/$(TOP)_eco.png

# the final layout as 1.0's picture shows it, with the gates and their branches marked
$(LAYOUT_DIR)/$(TOP)_final.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl flow/gate_picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/final.def ECO_START_DEF=$(START_DIR)/final.def PICTURE=$@ \
	  $(PICTURE) flow/gate_picture.tcl > $(LAYOUT_DIR)/picture_final.log 2>&1

# the cells that the ECO removes, as the sign-off configuration lists them for the frozen check;
# the committed list has to equal the one the netlist stage writes
FROZEN_EXCEPT := signoff/mauchline_rx_eco2.removed.toml
frozen-except: $(LAYOUT_DIR)/9_1_gate_netlist.odb
	python3 scripts/frozen_except.py --removed $(LAYOUT_DIR)/eco_removed_cells.txt --output $(FROZEN_EXCEPT)

check-frozen-except: $(LAYOUT_DIR)/9_1_gate_netlist.odb
	python3 scripts/frozen_except.py --removed $(LAYOUT_DIR)/eco_removed_cells.txt --check $(FROZEN_EXCEPT)

# the ECO stages' own stops, each on a bad input: the netlist stage on release 1.0's layout, which has no
# filter, and the final stage on the routed database with one enable cell's load taken off (tests/cases)
GATE_STAGE_CASES := $(ECO_BUILD)/stage_cases
gate-stage-cases: $(LAYOUT_DIR)/9_6_gate_route.odb
	@rm -rf $(GATE_STAGE_CASES) && mkdir -p $(GATE_STAGE_CASES)/no_filter $(GATE_STAGE_CASES)/unloaded
	@test -f $(BUILD)/layout/final.odb || { echo "no release 1.0 layout in $(BUILD)/layout"; exit 1; }
	@log=$(GATE_STAGE_CASES)/no_filter.log; \
	if LAYOUT_DIR=$(GATE_STAGE_CASES)/no_filter FROM_DB=$(BUILD)/layout/final.odb \
	    STAGE=$(GATE_STAGE_CASES)/no_filter/9_1_gate_netlist $(LAYOUT) flow/gate_netlist.tcl > $$log 2>&1; then \
	  echo "release 1.0 layout: the netlist stage passed, but should stop on the missing places"; exit 1; \
	elif grep -q "place 0: 0 data flops, not 92" $$log; then \
	  echo "release 1.0 layout: the netlist stage stops as it should"; grep -m1 "place 0: 0 data flops" $$log; \
	else \
	  echo "release 1.0 layout: the netlist stage failed, but not on the missing places"; tail -20 $$log; exit 1; \
	fi
	@case=tests/cases/gate_unloaded_cell.txt; dir=$(GATE_STAGE_CASES)/unloaded; log=$(GATE_STAGE_CASES)/unloaded.log; \
	cp $(LAYOUT_DIR)/eco_start_places.txt $(LAYOUT_DIR)/eco_removed_cells.txt $(LAYOUT_DIR)/eco_rerouted_nets.txt \
	  $(LAYOUT_DIR)/eco_leaf_buffers.txt $(LAYOUT_DIR)/eco_hold_buffers.txt $$dir/; \
	CASE=$$case FROM_DB=$(LAYOUT_DIR)/9_6_gate_route.odb STAGE=$$dir/9_6_case \
	  $(LAYOUT) tests/cut_load.tcl > $$dir/cut_load.log 2>&1 || { echo "$$case: the cut failed"; tail $$dir/cut_load.log; exit 1; }; \
	cell=$$(sed -n 's/^cut .* leaves \(.*\) without a load$$/\1/p' $$dir/cut_load.log); \
	test -n "$$cell" || { echo "$$case: the cut named no cell"; exit 1; }; \
	if LAYOUT_DIR=$$dir ECO_START_DIR=$(START_DIR) FROM_DB=$$dir/9_6_case.odb STAGE=$$dir/9_7_gate_final \
	    $(LAYOUT) flow/gate_finish.tcl > $$log 2>&1; then \
	  echo "$$case: passed, but should stop on $$cell"; exit 1; \
	elif grep -qF "cells without a load 1, such as $$cell" $$log; then \
	  echo "$$case: fails as it should"; grep -m1 "cells without a load" $$log; \
	else \
	  echo "$$case: failed, but not on $$cell"; tail -20 $$log; exit 1; \
	fi

# nets whose wiring differs between the start and final DEFs, by class and by the stage that changed them
GATE_STAGE_DEFS = $(foreach stage,9_1_gate_netlist 9_2_gate_clock 9_3_gate_balance 9_4_gate_repair 9_5_gate_grt \
  9_6_gate_route 9_7_gate_final,$(LAYOUT_DIR)/$(stage).def)
rerouted-nets: $(LAYOUT_DIR)/final.odb
	python3 scripts/rerouted_nets.py --start $(START_DIR)/final.def --final $(LAYOUT_DIR)/final.def \
	  --stages $(GATE_STAGE_DEFS) --listed $(LAYOUT_DIR)/eco_rerouted_nets.txt

# the release's own bound on the skew within each domain and shift group, a third of the margin to the
# specification's limit
GATE_SKEW_BOUND := 0.40
.PHONY: skew-goal
skew-goal: $(LAYOUT_DIR)/final.odb
	python3 scripts/check_clock_skew.py --latency $(LAYOUT_DIR)/clock_latency.rpt --limit $(GATE_SKEW_BOUND)

# the gates and their branches, a colour a place, over the final layout (the README's picture)
$(LAYOUT_DIR)/$(TOP)_gates.png: $(LAYOUT_DIR)/final.odb scripts/gate_picture.py scripts/eco_picture.py
	python3 scripts/gate_picture.py --final $(LAYOUT_DIR)/final.def --output $@

.PHONY: gate-picture readme-gates-picture
gate-picture: $(LAYOUT_DIR)/$(TOP)_gates.png

readme-gates-picture: $(LAYOUT_DIR)/$(TOP)_gates.png
	convert $< -resize 600x600 -strip -colors 64 doc/images/$(TOP)_gates.png
