# release 1.4 as a functional ECO on the routed layout of release 1.3, each stage a database of its own:
# the refinement unit and the report filter taken out and put back as synthesis of the patched RTL gives them

.PHONY: swap-edits swap-netlist swap-place swap-tree swap-clock swap-hang swap-idle swap-repair swap-grt swap-route swap-eco swap-layout \
  swap-edits-cases eco-picture rerouted-nets

SWAP_FLOW := $(FLOW_COMMON) flow/eco_common.tcl
SWAP_PREFIXES := u_core.u_refinement. u_core.u_report_filter.
SWAP_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
SWAP_EDITS := $(LAYOUT_DIR)/swap_edits.txt
SWAP_CONE_PATCH = python3 scripts/cone_patch.py $(foreach lib,$(SWAP_LIBERTY),--liberty $(lib)) \
  $(foreach prefix,$(SWAP_PREFIXES),--prefix $(prefix))

# the edit list, with the start chains less the removed flops
$(SWAP_EDITS) $(LAYOUT_DIR)/swap_chains.rpt &: $(START_DIR)/final.v \
    $(START_DIR)/scan_chains.rpt $(NETLIST) scripts/cone_patch.py
	@mkdir -p $(LAYOUT_DIR)
	$(SWAP_CONE_PATCH) --base $(START_DIR)/final.v --new $(NETLIST) --chains $(START_DIR)/scan_chains.rpt \
	  --chains-output $(LAYOUT_DIR)/swap_chains.rpt --summary $(LAYOUT_DIR)/swap_summary.json \
	  --output $(SWAP_EDITS).new | tee $(LAYOUT_DIR)/swap_edits.log
	mv $(SWAP_EDITS).new $(SWAP_EDITS)

swap-edits: $(SWAP_EDITS)

$(STAMP_DIR)/swap_netlist.md5: $(SWAP_EDITS) FORCE
	$(call stamp,$(START_DIR)/final.def $(SWAP_EDITS) $(SWAP_FLOW) flow/swap_netlist.tcl)

$(LAYOUT_DIR)/11_1_swap_netlist.odb $(LAYOUT_DIR)/11_1_swap_netlist.v &: $(STAMP_DIR)/swap_netlist.md5
	ECO_CHANGES=$(SWAP_EDITS) FROM_DB=$(START_DIR)/final.odb STAGE=$(LAYOUT_DIR)/11_1_swap_netlist \
	  $(LAYOUT) flow/swap_netlist.tcl 2>&1 | tee $(LAYOUT_DIR)/11_1_swap_netlist.log

$(STAMP_DIR)/swap_place.md5: $(LAYOUT_DIR)/11_1_swap_netlist.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_1_swap_netlist.def $(LAYOUT_DIR)/swap_chains.rpt $(START_DIR)/final.def $(SWAP_FLOW) flow/swap_place.tcl)

$(LAYOUT_DIR)/11_2_swap_place.odb: $(STAMP_DIR)/swap_place.md5
	ECO_CHANGES=$(SWAP_EDITS) ECO_START_CHAINS=$(LAYOUT_DIR)/swap_chains.rpt ECO_START_DEF=$(START_DIR)/final.def \
	  FROM_DB=$(LAYOUT_DIR)/11_1_swap_netlist.odb STAGE=$(LAYOUT_DIR)/11_2_swap_place \
	  $(LAYOUT) flow/swap_place.tcl 2>&1 | tee $(LAYOUT_DIR)/11_2_swap_place.log

# group 2, whose flops the ECO nearly all replaces, gets its tree built anew under its gate, and the
# other groups' new gates hang on their trees
SWAP_TREE_GROUPS := 2
$(STAMP_DIR)/swap_tree.md5: $(LAYOUT_DIR)/11_2_swap_place.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_2_swap_place.def $(SWAP_FLOW) flow/swap_tree.tcl mk/swap.mk)

$(LAYOUT_DIR)/11_3_swap_tree.odb: $(STAMP_DIR)/swap_tree.md5
	SWAP_TREE_GROUPS="$(SWAP_TREE_GROUPS)" FROM_DB=$(LAYOUT_DIR)/11_2_swap_place.odb STAGE=$(LAYOUT_DIR)/11_3_swap_tree \
	  $(LAYOUT) flow/swap_tree.tcl 2>&1 | tee $(LAYOUT_DIR)/11_3_swap_tree.log

# the other groups' new flops on their roots' trees, and the correlator lanes that move to another shift
# group on the trees of its lane gates; the tree stage's nets count as this stage's
$(STAMP_DIR)/swap_clock.md5: $(LAYOUT_DIR)/11_3_swap_tree.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_3_swap_tree.def $(SWAP_EDITS) $(SWAP_FLOW) flow/swap_clock.tcl mk/swap.mk)

$(LAYOUT_DIR)/11_4_swap_clock.odb: $(STAMP_DIR)/swap_clock.md5
	awk '$$1 == "regroup" || ($$1 == "flop" && $$5 == $$6 && $$3 !~ /^($(subst $(space),|,$(SWAP_TREE_GROUPS)))$$/) \
	  {$$1 = "flop"; print}' $(SWAP_EDITS) > $(LAYOUT_DIR)/swap_clock_flops.txt
	ECO_CHANGES=$(LAYOUT_DIR)/swap_clock_flops.txt FROM_DB=$(LAYOUT_DIR)/11_3_swap_tree.odb \
	  STAGE=$(LAYOUT_DIR)/11_4_swap_clock $(LAYOUT) flow/swap_clock.tcl 2>&1 | tee $(LAYOUT_DIR)/11_4_swap_clock.log
	cat $(LAYOUT_DIR)/eco_tree_nets.txt >> $(LAYOUT_DIR)/eco_clock_nets.txt

# the other groups' new gates, each hung where its flops meet the latency of the group's other flops;
# its nets count as the balance stage's
$(STAMP_DIR)/swap_hang.md5: $(LAYOUT_DIR)/11_4_swap_clock.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_4_swap_clock.def $(SWAP_FLOW) flow/gate_common.tcl flow/swap_hang.tcl)

$(LAYOUT_DIR)/11_5_swap_hang.odb: $(STAMP_DIR)/swap_hang.md5
	FROM_DB=$(LAYOUT_DIR)/11_4_swap_clock.odb STAGE=$(LAYOUT_DIR)/11_5_swap_hang \
	  $(LAYOUT) flow/swap_hang.tcl 2>&1 | tee $(LAYOUT_DIR)/11_5_swap_hang.log

# clock buffers of the start layout that the moved lanes left idle; their input nets count as the restore
# stage's
$(STAMP_DIR)/swap_idle.md5: $(LAYOUT_DIR)/11_5_swap_hang.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_5_swap_hang.def $(SWAP_FLOW) flow/swap_idle.tcl)

$(LAYOUT_DIR)/11_6_swap_idle.odb: $(STAMP_DIR)/swap_idle.md5
	FROM_DB=$(LAYOUT_DIR)/11_5_swap_hang.odb STAGE=$(LAYOUT_DIR)/11_6_swap_idle \
	  $(LAYOUT) flow/swap_idle.tcl 2>&1 | tee $(LAYOUT_DIR)/11_6_swap_idle.log

$(STAMP_DIR)/swap_repair.md5: $(LAYOUT_DIR)/11_6_swap_idle.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_6_swap_idle.def $(SCENES) flow/eco_common.tcl flow/eco_repair.tcl)

$(LAYOUT_DIR)/11_7_swap_repair.odb: $(STAMP_DIR)/swap_repair.md5
	FROM_DB=$(LAYOUT_DIR)/11_6_swap_idle.odb STAGE=$(LAYOUT_DIR)/11_7_swap_repair \
	  $(LAYOUT) flow/eco_repair.tcl 2>&1 | tee $(LAYOUT_DIR)/11_7_swap_repair.log

$(STAMP_DIR)/swap_grt.md5: $(LAYOUT_DIR)/11_7_swap_repair.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_7_swap_repair.def $(SCENES) flow/eco_common.tcl flow/eco_route.tcl)

$(LAYOUT_DIR)/11_8_swap_grt.odb: $(STAMP_DIR)/swap_grt.md5
	ROUTE_STEP=global FROM_DB=$(LAYOUT_DIR)/11_7_swap_repair.odb STAGE=$(LAYOUT_DIR)/11_8_swap_grt \
	  $(LAYOUT) flow/eco_route.tcl 2>&1 | tee $(LAYOUT_DIR)/11_8_swap_grt.log

$(STAMP_DIR)/swap_route.md5: $(LAYOUT_DIR)/11_8_swap_grt.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_8_swap_grt.def $(SCENES) flow/eco_common.tcl flow/eco_route.tcl)

$(LAYOUT_DIR)/11_9_swap_route.odb: $(STAMP_DIR)/swap_route.md5
	ROUTE_STEP=detailed FROM_DB=$(LAYOUT_DIR)/11_8_swap_grt.odb STAGE=$(LAYOUT_DIR)/11_9_swap_route \
	  $(LAYOUT) flow/eco_route.tcl 2>&1 | tee $(LAYOUT_DIR)/11_9_swap_route.log

# a repair round on the routed layout's own parasitics, with a wider slew margin, since sign-off's
# extraction reads the new cells' macro pins up to a tenth slower
$(STAMP_DIR)/swap_eco.md5: $(LAYOUT_DIR)/11_9_swap_route.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_9_swap_route.def $(SCENES) flow/eco_common.tcl flow/swap_eco.tcl)

$(LAYOUT_DIR)/11_10_swap_eco.odb: $(STAMP_DIR)/swap_eco.md5
	FROM_DB=$(LAYOUT_DIR)/11_9_swap_route.odb STAGE=$(LAYOUT_DIR)/11_10_swap_eco \
	  $(LAYOUT) flow/swap_eco.tcl 2>&1 | tee $(LAYOUT_DIR)/11_10_swap_eco.log

# the last stage traces the chains from their first flops after the place stage, and counts hold buffers
# with those of the start layout
SWAP_START := $(LAYOUT_DIR)/start
$(STAMP_DIR)/swap_finish.md5: $(LAYOUT_DIR)/11_10_swap_eco.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/11_10_swap_eco.def $(START_DIR)/final.def $(SCENES) flow/eco_common.tcl flow/gate_finish.tcl)

$(LAYOUT_DIR)/11_11_swap_final.odb: $(STAMP_DIR)/swap_finish.md5
	@mkdir -p $(SWAP_START)
	cp $(LAYOUT_DIR)/eco_place_chains.txt $(SWAP_START)/scan_chains.rpt
	cp $(START_DIR)/hold_buffers.txt $(SWAP_START)/hold_buffers.txt
	FROM_DB=$(LAYOUT_DIR)/11_10_swap_eco.odb STAGE=$(LAYOUT_DIR)/11_11_swap_final ECO_START_DIR=$(SWAP_START) \
	  $(LAYOUT) flow/gate_finish.tcl 2>&1 | tee $(LAYOUT_DIR)/11_11_swap_final.log

swap-netlist: $(LAYOUT_DIR)/11_1_swap_netlist.odb
swap-place: $(LAYOUT_DIR)/11_2_swap_place.odb
swap-tree: $(LAYOUT_DIR)/11_3_swap_tree.odb
swap-clock: $(LAYOUT_DIR)/11_4_swap_clock.odb
swap-hang: $(LAYOUT_DIR)/11_5_swap_hang.odb
swap-idle: $(LAYOUT_DIR)/11_6_swap_idle.odb
swap-repair: $(LAYOUT_DIR)/11_7_swap_repair.odb
swap-grt: $(LAYOUT_DIR)/11_8_swap_grt.odb
swap-route: $(LAYOUT_DIR)/11_9_swap_route.odb
swap-eco: $(LAYOUT_DIR)/11_10_swap_eco.odb
swap-layout: $(LAYOUT_DIR)/11_11_swap_final.odb

# the ECO's new cells in red over the start layout
$(LAYOUT_DIR)/$(TOP)_eco.png: $(LAYOUT_DIR)/final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(START_DIR)/final.def --final $(LAYOUT_DIR)/final.def --output $@ \
	  --region $(LAYOUT_DIR)/eco_region.txt

eco-picture: $(LAYOUT_DIR)/$(TOP)_eco.png

SWAP_STAGE_DEFS = $(foreach stage,11_1_swap_netlist 11_2_swap_place 11_3_swap_tree 11_4_swap_clock 11_5_swap_hang \
  11_6_swap_idle 11_7_swap_repair 11_8_swap_grt 11_9_swap_route 11_10_swap_eco 11_11_swap_final,$(LAYOUT_DIR)/$(stage).def)
rerouted-nets: $(LAYOUT_DIR)/final.odb
	python3 scripts/rerouted_nets.py --start $(START_DIR)/final.def --final $(LAYOUT_DIR)/final.def \
	  --stages $(SWAP_STAGE_DEFS) --listed $(LAYOUT_DIR)/eco_rerouted_nets.txt

# the final layout as 1.0's picture shows it, with the ECO's cells marked
$(LAYOUT_DIR)/$(TOP)_final.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl flow/eco_picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/final.def ECO_START_DEF=$(START_DIR)/final.def PICTURE=$@ \
	  $(PICTURE) flow/eco_picture.tcl > $(LAYOUT_DIR)/picture_final.log 2>&1

# the cells that the ECO removes and those whose names new cells take, as the sign-off configuration lists
# them for the frozen check
FROZEN_EXCEPT := signoff/mauchline_rx_r14.removed.toml
FROZEN_ARGS = --release 1.4 $(foreach prefix,$(SWAP_PREFIXES),--prefix $(prefix)) --removed $(LAYOUT_DIR)/eco_removed_cells.txt \
  --removed $(LAYOUT_DIR)/eco_reused_tree.txt
.PHONY: frozen-except check-frozen-except
frozen-except: $(LAYOUT_DIR)/11_6_swap_idle.odb
	python3 scripts/frozen_except.py $(FROZEN_ARGS) --output $(FROZEN_EXCEPT)

check-frozen-except: $(LAYOUT_DIR)/11_6_swap_idle.odb
	python3 scripts/frozen_except.py $(FROZEN_ARGS) --check $(FROZEN_EXCEPT)

# the edit list has to stop where a cut point of the new netlist is missing from the start netlist: the
# same run on a copy of the start netlist in which group 2's clock gate has another name
SWAP_CASE_DIR := $(RELEASE_BUILD)/swap_case
.PHONY: swap-edits-case
swap-edits-case: $(START_DIR)/final.v $(NETLIST)
	@rm -rf $(SWAP_CASE_DIR) && mkdir -p $(SWAP_CASE_DIR)
	@sed 's/\\u_core\.u_test_control\.u_group_gate2\.u_cell /\\u_core.u_test_control.u_group_gate2.u_cell_renamed /' \
	  $(START_DIR)/final.v > $(SWAP_CASE_DIR)/start.v
	@grep -q 'u_group_gate2.u_cell_renamed' $(SWAP_CASE_DIR)/start.v || { echo "the case found no gate to rename"; exit 1; }
	@if $(SWAP_CONE_PATCH) --base $(SWAP_CASE_DIR)/start.v --new $(NETLIST) --output $(SWAP_CASE_DIR)/edits.txt \
	    > $(SWAP_CASE_DIR)/case.log 2>&1; then \
	  echo "renamed group gate: passed, but should fail"; exit 1; \
	elif grep -q "^FAIL eco: cut point u_core.u_test_control.u_group_gate2.u_cell of the new netlist is not in the start netlist" \
	    $(SWAP_CASE_DIR)/case.log; then \
	  echo "renamed group gate: fails as it should"; grep -m1 "^FAIL eco:" $(SWAP_CASE_DIR)/case.log; \
	else \
	  echo "renamed group gate: failed, but not on the missing gate"; tail -5 $(SWAP_CASE_DIR)/case.log; exit 1; \
	fi

# the README's pictures of release 1.4: the final layout, and the ECO's new cells over the start layout
.PHONY: readme-release14-pictures
readme-release14-pictures: $(LAYOUT_DIR)/$(TOP)_final.png $(LAYOUT_DIR)/$(TOP)_eco.png
	convert $(LAYOUT_DIR)/$(TOP)_final.png -resize 560x560 -strip -colors 64 doc/images/$(TOP)_release14.png
	convert $(LAYOUT_DIR)/$(TOP)_eco.png -resize 420x420 -strip -colors 16 doc/images/$(TOP)_release14_eco.png
