# release 1.1 as a functional ECO on the routed layout of release 1.0, each stage a database of its own

.PHONY: eco-edit eco-place eco-clock eco-repair eco-grt eco-route eco-layout eco-picture

ECO_START_DIR = $(RELEASE_LAYOUT)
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
