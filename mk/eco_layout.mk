# release 1.1 as a functional ECO on the routed layout of release 1.0, each stage a database of its own

.PHONY: eco-edit eco-place eco-clock eco-repair eco-grt eco-route eco-layout eco-picture

ECO_START_DIR = $(START_DIR)
ECO_CHANGES_JSON = $(ECO_DIR)/eco_changes.json
ECO_FLOW := $(FLOW_COMMON) flow/eco_common.tcl

# the change list as Tcl lists, one change a line
$(LAYOUT_DIR)/eco_changes.txt: $(ECO_CHANGES_JSON)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = lambda s: "{" + str(s) + "}"; \
	  print(*(["net " + b(n if isinstance(n, str) else n["name"]) for n in d["nets"]] \
	  + ["instance %s %s {%s}" % (b(i["name"]), b(i["master"]), " ".join(b(p) + " " + b(n) for p, n in i["pins"].items())) for i in d["instances"]] \
	  + ["move " + " ".join(b(m[k]) for k in ("instance", "pin", "from", "to")) for m in d["moves"]] \
	  + ["flop " + " ".join(b(f[k]) for k in ("name", "group", "clock_pin", "clock_net")) for f in d["flops"]]), sep="\n")' $< > $@

$(STAMP_DIR)/eco_netlist.md5: $(LAYOUT_DIR)/eco_changes.txt FORCE
	$(call stamp,$(ECO_START_DIR)/final.def $(LAYOUT_DIR)/eco_changes.txt $(ECO_FLOW) flow/eco_netlist.tcl)

$(LAYOUT_DIR)/8_1_eco_netlist.odb: $(STAMP_DIR)/eco_netlist.md5
	FROM_DB=$(ECO_START_DIR)/final.odb STAGE=$(LAYOUT_DIR)/8_1_eco_netlist \
	  $(LAYOUT) flow/eco_netlist.tcl 2>&1 | tee $(LAYOUT_DIR)/8_1_eco_netlist.log

$(STAMP_DIR)/eco_place.md5: $(LAYOUT_DIR)/8_1_eco_netlist.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/8_1_eco_netlist.def $(ECO_START_DIR)/scan_chains.rpt $(ECO_FLOW) flow/eco_place.tcl)

$(LAYOUT_DIR)/8_2_eco_place.odb: $(STAMP_DIR)/eco_place.md5
	FROM_DB=$(LAYOUT_DIR)/8_1_eco_netlist.odb STAGE=$(LAYOUT_DIR)/8_2_eco_place ECO_START_CHAINS=$(ECO_START_DIR)/scan_chains.rpt \
	  $(LAYOUT) flow/eco_place.tcl 2>&1 | tee $(LAYOUT_DIR)/8_2_eco_place.log

$(STAMP_DIR)/eco_clock.md5: $(LAYOUT_DIR)/8_2_eco_place.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/8_2_eco_place.def $(ECO_FLOW) flow/eco_clock.tcl)

$(LAYOUT_DIR)/8_3_eco_clock.odb: $(STAMP_DIR)/eco_clock.md5
	FROM_DB=$(LAYOUT_DIR)/8_2_eco_place.odb STAGE=$(LAYOUT_DIR)/8_3_eco_clock \
	  $(LAYOUT) flow/eco_clock.tcl 2>&1 | tee $(LAYOUT_DIR)/8_3_eco_clock.log

$(STAMP_DIR)/eco_repair.md5: $(LAYOUT_DIR)/8_3_eco_clock.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/8_3_eco_clock.def $(SCENES) $(ECO_FLOW) flow/eco_repair.tcl)

$(LAYOUT_DIR)/8_4_eco_repair.odb: $(STAMP_DIR)/eco_repair.md5
	FROM_DB=$(LAYOUT_DIR)/8_3_eco_clock.odb STAGE=$(LAYOUT_DIR)/8_4_eco_repair \
	  $(LAYOUT) flow/eco_repair.tcl 2>&1 | tee $(LAYOUT_DIR)/8_4_eco_repair.log

$(STAMP_DIR)/eco_grt.md5: $(LAYOUT_DIR)/8_4_eco_repair.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/8_4_eco_repair.def $(SCENES) $(ECO_FLOW) flow/eco_route.tcl)

$(LAYOUT_DIR)/8_5_eco_grt.odb: $(STAMP_DIR)/eco_grt.md5
	ROUTE_STEP=global FROM_DB=$(LAYOUT_DIR)/8_4_eco_repair.odb STAGE=$(LAYOUT_DIR)/8_5_eco_grt \
	  $(LAYOUT) flow/eco_route.tcl 2>&1 | tee $(LAYOUT_DIR)/8_5_eco_grt.log

$(STAMP_DIR)/eco_route.md5: $(LAYOUT_DIR)/8_5_eco_grt.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/8_5_eco_grt.def $(SCENES) $(ECO_FLOW) flow/eco_route.tcl)

$(LAYOUT_DIR)/8_6_eco_route.odb: $(STAMP_DIR)/eco_route.md5
	ROUTE_STEP=detailed FROM_DB=$(LAYOUT_DIR)/8_5_eco_grt.odb STAGE=$(LAYOUT_DIR)/8_6_eco_route \
	  $(LAYOUT) flow/eco_route.tcl 2>&1 | tee $(LAYOUT_DIR)/8_6_eco_route.log

$(STAMP_DIR)/eco_finish.md5: $(LAYOUT_DIR)/8_6_eco_route.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/8_6_eco_route.def $(ECO_START_DIR)/final.def $(SCENES) $(ECO_FLOW) flow/eco_finish.tcl)

# the final database keeps the names that sign-off and the target checks read
$(LAYOUT_DIR)/8_7_eco_final.odb: $(STAMP_DIR)/eco_finish.md5
	FROM_DB=$(LAYOUT_DIR)/8_6_eco_route.odb STAGE=$(LAYOUT_DIR)/8_7_eco_final ECO_START_DIR=$(ECO_START_DIR) \
	  $(LAYOUT) flow/eco_finish.tcl 2>&1 | tee $(LAYOUT_DIR)/8_7_eco_final.log

eco-edit: $(LAYOUT_DIR)/8_1_eco_netlist.odb
eco-place: $(LAYOUT_DIR)/8_2_eco_place.odb
eco-clock: $(LAYOUT_DIR)/8_3_eco_clock.odb
eco-repair: $(LAYOUT_DIR)/8_4_eco_repair.odb
eco-grt: $(LAYOUT_DIR)/8_5_eco_grt.odb
eco-route: $(LAYOUT_DIR)/8_6_eco_route.odb
eco-layout: $(LAYOUT_DIR)/8_7_eco_final.odb

# the ECO's new cells in red over the start layout
$(LAYOUT_DIR)/$(TOP)_eco.png: $(LAYOUT_DIR)/final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(ECO_START_DIR)/final.def --final $(LAYOUT_DIR)/final.def --output $@ \
	  --region $(LAYOUT_DIR)/eco_region.txt

eco-picture: $(LAYOUT_DIR)/$(TOP)_eco.png

# the final layout as 1.0's picture shows it, with the filter's cells marked
$(LAYOUT_DIR)/$(TOP)_final.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl flow/eco_picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/final.def ECO_START_DEF=$(ECO_START_DIR)/final.def PICTURE=$@ \
	  $(PICTURE) flow/eco_picture.tcl > $(LAYOUT_DIR)/picture_final.log 2>&1

# the ECO stages' own checks, each on a bad input written here and run on the start layout:
# the netlist stage with a cut pin claimed from a net that it is not on, and the final stage
# with one start cell's recorded place one site away from where the layout has it
.PHONY: eco-stage-cases
ECO_STAGE_CASES := $(ECO_BUILD)/stage_cases
eco-stage-cases: $(START_DIR)/final.odb
	@rm -rf $(ECO_STAGE_CASES)
	@mkdir -p $(ECO_STAGE_CASES)/wrong_net $(ECO_STAGE_CASES)/moved
	@case=tests/cases/eco_stage_wrong_net.txt; log=$(ECO_STAGE_CASES)/wrong_net.log; \
	if LAYOUT_DIR=$(ECO_STAGE_CASES)/wrong_net ECO_CHANGES=$$case FROM_DB=$(ECO_START_DIR)/final.odb \
	    STAGE=$(ECO_STAGE_CASES)/wrong_net/8_1_eco_netlist $(LAYOUT) flow/eco_netlist.tcl > $$log 2>&1; then \
	  echo "$$case: passed, but should fail on the cut pin's net"; exit 1; \
	elif grep -q "move of _30066_/B_N: on .*, not on u_core.u_refinement.rpt_data" $$log; then \
	  echo "$$case: fails as it should"; grep -m1 "move of" $$log; \
	else \
	  echo "$$case: failed, but not on the cut pin's net"; tail -20 $$log; exit 1; \
	fi
	@case=tests/cases/eco_stage_moved_cell.txt; dir=$(ECO_STAGE_CASES)/moved; \
	LAYOUT_DIR=$$dir ECO_CHANGES=/dev/null FROM_DB=$(ECO_START_DIR)/final.odb STAGE=$$dir/8_1_eco_netlist \
	  $(LAYOUT) flow/eco_netlist.tcl > $$dir/8_1_eco_netlist.log 2>&1 \
	  || { echo "$$case: the netlist stage with no change failed"; tail -20 $$dir/8_1_eco_netlist.log; exit 1; }; \
	python3 -c 'import sys; places, case = sys.argv[1:]; bad = {l.split()[0]: l for l in open(case) if l.strip()}; \
	  lines = open(places).read().splitlines(); hit = [n for n in bad if any(l.split()[0] == n for l in lines)]; \
	  assert len(hit) == len(bad), "case names a cell that the start layout lacks"; \
	  open(places, "w").write("".join((bad.get(l.split()[0], l + "\n")) for l in lines))' \
	  $$dir/eco_start_places.txt $$case || exit 1; \
	touch $$dir/eco_rerouted_nets.txt $$dir/eco_leaf_buffers.txt $$dir/eco_hold_buffers.txt; \
	log=$(ECO_STAGE_CASES)/moved.log; \
	if LAYOUT_DIR=$$dir ECO_START_DIR=$(ECO_START_DIR) FROM_DB=$$dir/8_1_eco_netlist.odb STAGE=$$dir/8_7_eco_final \
	    $(LAYOUT) flow/eco_finish.tcl > $$log 2>&1; then \
	  echo "$$case: passed, but should fail on the moved start cell"; exit 1; \
	elif grep -q "the ECO moved 1, removed 0 and changed the status of 0 start cells, such as _29101_" $$log; then \
	  echo "$$case: fails as it should"; grep -m1 "the ECO moved" $$log; \
	else \
	  echo "$$case: failed, but not on the moved start cell"; tail -20 $$log; exit 1; \
	fi

# nets whose wiring differs between the start and final DEFs, by class and by the stage that changed them
ECO_STAGE_DEFS = $(foreach stage,8_1_eco_netlist 8_2_eco_place 8_3_eco_clock 8_4_eco_repair 8_5_eco_grt 8_6_eco_route \
  8_7_eco_final,$(LAYOUT_DIR)/$(stage).def)
.PHONY: rerouted-nets
rerouted-nets: $(LAYOUT_DIR)/final.odb
	python3 scripts/rerouted_nets.py --start $(ECO_START_DIR)/final.def --final $(LAYOUT_DIR)/final.def \
	  --stages $(ECO_STAGE_DEFS) --listed $(LAYOUT_DIR)/eco_rerouted_nets.txt
