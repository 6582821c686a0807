# release 1.4 as a functional ECO on the routed layout of release 1.3, each stage a database of its own:
# the refinement unit and the report filter taken out and put back as synthesis of the patched RTL gives them

.PHONY: swap-edits swap-netlist swap-place swap-clock swap-gates swap-repair swap-grt swap-route swap-layout \
  swap-edits-cases eco-picture rerouted-nets

SWAP_FLOW := $(FLOW_COMMON) flow/eco_common.tcl
SWAP_PREFIXES := u_core.u_refinement. u_core.u_report_filter.
SWAP_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
SWAP_EDITS := $(LAYOUT_DIR)/swap_edits.txt
SWAP_CONE_PATCH = python3 scripts/cone_patch.py $(foreach lib,$(SWAP_LIBERTY),--liberty $(lib)) \
  $(foreach prefix,$(SWAP_PREFIXES),--prefix $(prefix))

# the edit list, with the start chains less the removed flops; the flops on a group's root alone go to
# the clock stage, those behind the new gates to the gate stage
$(SWAP_EDITS) $(LAYOUT_DIR)/swap_chains.rpt $(LAYOUT_DIR)/swap_clock_flops.txt &: $(START_DIR)/final.v \
    $(START_DIR)/scan_chains.rpt $(NETLIST) scripts/cone_patch.py
	@mkdir -p $(LAYOUT_DIR)
	$(SWAP_CONE_PATCH) --base $(START_DIR)/final.v --new $(NETLIST) --chains $(START_DIR)/scan_chains.rpt \
	  --chains-output $(LAYOUT_DIR)/swap_chains.rpt --summary $(LAYOUT_DIR)/swap_summary.json \
	  --output $(SWAP_EDITS).new | tee $(LAYOUT_DIR)/swap_edits.log
	mv $(SWAP_EDITS).new $(SWAP_EDITS)
	awk '($$1 == "flop" || $$1 == "regroup") && $$5 == $$6 {$$1 = "flop"; print}' $(SWAP_EDITS) > $(LAYOUT_DIR)/swap_clock_flops.txt

swap-edits: $(SWAP_EDITS)

$(STAMP_DIR)/swap_netlist.md5: $(SWAP_EDITS) FORCE
	$(call stamp,$(START_DIR)/final.def $(SWAP_EDITS) $(SWAP_FLOW) flow/swap_netlist.tcl)

$(LAYOUT_DIR)/11_1_swap_netlist.odb $(LAYOUT_DIR)/11_1_swap_netlist.v &: $(STAMP_DIR)/swap_netlist.md5
	ECO_CHANGES=$(SWAP_EDITS) FROM_DB=$(START_DIR)/final.odb STAGE=$(LAYOUT_DIR)/11_1_swap_netlist \
	  $(LAYOUT) flow/swap_netlist.tcl 2>&1 | tee $(LAYOUT_DIR)/11_1_swap_netlist.log

$(STAMP_DIR)/swap_place.md5: $(LAYOUT_DIR)/11_1_swap_netlist.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_1_swap_netlist.def $(LAYOUT_DIR)/swap_chains.rpt $(SWAP_FLOW) flow/swap_place.tcl)

$(LAYOUT_DIR)/11_2_swap_place.odb: $(STAMP_DIR)/swap_place.md5
	ECO_CHANGES=$(SWAP_EDITS) ECO_START_CHAINS=$(LAYOUT_DIR)/swap_chains.rpt \
	  FROM_DB=$(LAYOUT_DIR)/11_1_swap_netlist.odb STAGE=$(LAYOUT_DIR)/11_2_swap_place \
	  $(LAYOUT) flow/swap_place.tcl 2>&1 | tee $(LAYOUT_DIR)/11_2_swap_place.log

$(STAMP_DIR)/swap_clock.md5: $(LAYOUT_DIR)/11_2_swap_place.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_2_swap_place.def $(LAYOUT_DIR)/swap_clock_flops.txt $(SWAP_FLOW) flow/eco_clock.tcl)

$(LAYOUT_DIR)/11_3_swap_clock.odb: $(STAMP_DIR)/swap_clock.md5
	ECO_CHANGES=$(LAYOUT_DIR)/swap_clock_flops.txt FROM_DB=$(LAYOUT_DIR)/11_2_swap_place.odb \
	  STAGE=$(LAYOUT_DIR)/11_3_swap_clock $(LAYOUT) flow/eco_clock.tcl 2>&1 | tee $(LAYOUT_DIR)/11_3_swap_clock.log

# the gate stage writes its lists in a folder of its own, and its nets count as the balance stage's
# where the route stage collects them
SWAP_GATE_DIR := $(LAYOUT_DIR)/gates
$(STAMP_DIR)/swap_gates.md5: $(LAYOUT_DIR)/11_3_swap_clock.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_3_swap_clock.def $(SWAP_FLOW) flow/gate_common.tcl flow/gate_clock.tcl mk/swap.mk)

$(LAYOUT_DIR)/11_4_swap_gates.odb: $(STAMP_DIR)/swap_gates.md5
	@mkdir -p $(SWAP_GATE_DIR)
	LAYOUT_DIR=$(SWAP_GATE_DIR) GATE_BUFFER_PREFIX=swap FROM_DB=$(LAYOUT_DIR)/11_3_swap_clock.odb \
	  STAGE=$(LAYOUT_DIR)/11_4_swap_gates $(LAYOUT) flow/gate_clock.tcl 2>&1 | tee $(LAYOUT_DIR)/11_4_swap_gates.log
	cp $(SWAP_GATE_DIR)/eco_clock_nets.txt $(LAYOUT_DIR)/eco_balance_nets.txt

$(STAMP_DIR)/swap_repair.md5: $(LAYOUT_DIR)/11_4_swap_gates.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_4_swap_gates.def $(SCENES) flow/eco_common.tcl flow/eco_repair.tcl)

$(LAYOUT_DIR)/11_5_swap_repair.odb: $(STAMP_DIR)/swap_repair.md5
	FROM_DB=$(LAYOUT_DIR)/11_4_swap_gates.odb STAGE=$(LAYOUT_DIR)/11_5_swap_repair \
	  $(LAYOUT) flow/eco_repair.tcl 2>&1 | tee $(LAYOUT_DIR)/11_5_swap_repair.log

$(STAMP_DIR)/swap_grt.md5: $(LAYOUT_DIR)/11_5_swap_repair.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_5_swap_repair.def $(SCENES) flow/eco_common.tcl flow/eco_route.tcl)

$(LAYOUT_DIR)/11_6_swap_grt.odb: $(STAMP_DIR)/swap_grt.md5
	ROUTE_STEP=global FROM_DB=$(LAYOUT_DIR)/11_5_swap_repair.odb STAGE=$(LAYOUT_DIR)/11_6_swap_grt \
	  $(LAYOUT) flow/eco_route.tcl 2>&1 | tee $(LAYOUT_DIR)/11_6_swap_grt.log

$(STAMP_DIR)/swap_route.md5: $(LAYOUT_DIR)/11_6_swap_grt.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_6_swap_grt.def $(SCENES) flow/eco_common.tcl flow/eco_route.tcl)

$(LAYOUT_DIR)/11_7_swap_route.odb: $(STAMP_DIR)/swap_route.md5
	ROUTE_STEP=detailed FROM_DB=$(LAYOUT_DIR)/11_6_swap_grt.odb STAGE=$(LAYOUT_DIR)/11_7_swap_route \
	  $(LAYOUT) flow/eco_route.tcl 2>&1 | tee $(LAYOUT_DIR)/11_7_swap_route.log

# the last stage traces the chains from their first flops after the place stage, and counts hold buffers
# with those of the start layout
SWAP_START := $(LAYOUT_DIR)/start
$(STAMP_DIR)/swap_finish.md5: $(LAYOUT_DIR)/11_7_swap_route.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_7_swap_route.def $(START_DIR)/final.def $(SCENES) flow/eco_common.tcl flow/gate_finish.tcl)

$(LAYOUT_DIR)/11_8_swap_final.odb: $(STAMP_DIR)/swap_finish.md5
	@mkdir -p $(SWAP_START)
	cp $(LAYOUT_DIR)/eco_place_chains.txt $(SWAP_START)/scan_chains.rpt
	cp $(START_DIR)/hold_buffers.txt $(SWAP_START)/hold_buffers.txt
	FROM_DB=$(LAYOUT_DIR)/11_7_swap_route.odb STAGE=$(LAYOUT_DIR)/11_8_swap_final ECO_START_DIR=$(SWAP_START) \
	  $(LAYOUT) flow/gate_finish.tcl 2>&1 | tee $(LAYOUT_DIR)/11_8_swap_final.log

swap-netlist: $(LAYOUT_DIR)/11_1_swap_netlist.odb
swap-place: $(LAYOUT_DIR)/11_2_swap_place.odb
swap-clock: $(LAYOUT_DIR)/11_3_swap_clock.odb
swap-gates: $(LAYOUT_DIR)/11_4_swap_gates.odb
swap-repair: $(LAYOUT_DIR)/11_5_swap_repair.odb
swap-grt: $(LAYOUT_DIR)/11_6_swap_grt.odb
swap-route: $(LAYOUT_DIR)/11_7_swap_route.odb
swap-layout: $(LAYOUT_DIR)/11_8_swap_final.odb

# the ECO's new cells in red over the start layout
$(LAYOUT_DIR)/$(TOP)_eco.png: $(LAYOUT_DIR)/final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(START_DIR)/final.def --final $(LAYOUT_DIR)/final.def --output $@ \
	  --region $(LAYOUT_DIR)/eco_region.txt

eco-picture: $(LAYOUT_DIR)/$(TOP)_eco.png

SWAP_STAGE_DEFS = $(foreach stage,11_1_swap_netlist 11_2_swap_place 11_3_swap_clock 11_4_swap_gates 11_5_swap_repair \
  11_6_swap_grt 11_7_swap_route 11_8_swap_final,$(LAYOUT_DIR)/$(stage).def)
rerouted-nets: $(LAYOUT_DIR)/final.odb
	python3 scripts/rerouted_nets.py --start $(START_DIR)/final.def --final $(LAYOUT_DIR)/final.def \
	  --stages $(SWAP_STAGE_DEFS) --listed $(LAYOUT_DIR)/eco_rerouted_nets.txt

# the final layout as 1.0's picture shows it, with the ECO's cells marked
$(LAYOUT_DIR)/$(TOP)_final.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl flow/eco_picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/final.def ECO_START_DEF=$(START_DIR)/final.def PICTURE=$@ \
	  $(PICTURE) flow/eco_picture.tcl > $(LAYOUT_DIR)/picture_final.log 2>&1
