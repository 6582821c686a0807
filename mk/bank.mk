# release 1.3 as a power ECO on the routed layout of release 1.2, each stage a database of its own

.PHONY: bank-edits bank-netlist bank-clock bank-balance bank-restore bank-repair bank-grt bank-route bank-layout eco-picture \
  rerouted-nets frozen-except check-frozen-except skew-goal

GATE_FLOW := $(FLOW_COMMON) flow/eco_common.tcl flow/gate_common.tcl
LATENCY_DIR := $(RELEASE_BUILD)/latency
LATENCY_CORNERS := slow fast
BANK_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# the clock stages of 1.2, given this release's new gates and buffer names; only the new gates' branches move
BANK_GATES := GATE_LIST=$(abspath $(LAYOUT_DIR))/eco_gates.txt GATE_BALANCE_EARLIER=0 GATE_BUFFER_PREFIX=bank GATE_BRANCH_BUFFER= GATE_FEEDER_BUFFER=sg13g2_buf_4

# the edit list: the gates that synthesis of the patched RTL adds, each with its enable and each flop's next
# value as nets of the start netlist, or as copies of synthesis's cones where the start netlist has none
$(LAYOUT_DIR)/bank_edits.txt: $(START_DIR)/final.v $(NETLIST) scripts/register_gates.py
	@mkdir -p $(LAYOUT_DIR)
	python3 scripts/register_gates.py --netlist $(START_DIR)/final.v --liberty $(BANK_LIBERTY) \
	  --reference $(NETLIST) --output $@.new | tee $(LAYOUT_DIR)/bank_edits.log
	mv $@.new $@

bank-edits: $(LAYOUT_DIR)/bank_edits.txt

$(STAMP_DIR)/bank_netlist.md5: $(START_DIR)/final.odb $(LAYOUT_DIR)/bank_edits.txt FORCE
	$(call stamp,$(START_DIR)/final.def $(LAYOUT_DIR)/bank_edits.txt $(FLOW_COMMON) flow/eco_common.tcl flow/bank_netlist.tcl)

$(LAYOUT_DIR)/10_1_bank_netlist.odb $(LAYOUT_DIR)/10_1_bank_netlist.v &: $(STAMP_DIR)/bank_netlist.md5
	FROM_DB=$(START_DIR)/final.odb STAGE=$(LAYOUT_DIR)/10_1_bank_netlist \
	  $(LAYOUT) flow/bank_netlist.tcl 2>&1 | tee $(LAYOUT_DIR)/10_1_bank_netlist.log

$(STAMP_DIR)/bank_clock.md5: $(LAYOUT_DIR)/10_1_bank_netlist.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/10_1_bank_netlist.def $(GATE_FLOW) flow/gate_clock.tcl mk/bank.mk)

$(LAYOUT_DIR)/10_2_bank_clock.odb: $(STAMP_DIR)/bank_clock.md5
	$(BANK_GATES) FROM_DB=$(LAYOUT_DIR)/10_1_bank_netlist.odb STAGE=$(LAYOUT_DIR)/10_2_bank_clock \
	  $(LAYOUT) flow/gate_clock.tcl 2>&1 | tee $(LAYOUT_DIR)/10_2_bank_clock.log

$(STAMP_DIR)/bank_balance.md5: $(LAYOUT_DIR)/10_2_bank_clock.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/10_2_bank_clock.def $(GATE_FLOW) flow/gate_balance.tcl mk/bank.mk)

$(LAYOUT_DIR)/10_3_bank_balance.odb: $(STAMP_DIR)/bank_balance.md5
	$(BANK_GATES) FROM_DB=$(LAYOUT_DIR)/10_2_bank_clock.odb STAGE=$(LAYOUT_DIR)/10_3_bank_balance \
	  $(LAYOUT) flow/gate_balance.tcl 2>&1 | tee $(LAYOUT_DIR)/10_3_bank_balance.log

# flops whose clock the ECO moved by more than 20 ps go to a neighbouring leaf that restores their 1.2
# arrival, judged on trial routes (design review H1)
$(STAMP_DIR)/bank_restore.md5: $(LAYOUT_DIR)/10_3_bank_balance.odb $(LATENCY_DIR)/start_slow.txt FORCE
	$(call stamp,$(LAYOUT_DIR)/10_3_bank_balance.def $(LATENCY_DIR)/start_slow.txt $(GATE_FLOW) flow/bank_restore.tcl)

$(LAYOUT_DIR)/10_4_bank_restore.odb: $(STAMP_DIR)/bank_restore.md5
	RESTORE_START=$(LATENCY_DIR)/start_slow.txt RESTORE_SPEF=$(LAYOUT_DIR)/10_3_bank_balance.spef \
	  FROM_DB=$(LAYOUT_DIR)/10_3_bank_balance.odb STAGE=$(LAYOUT_DIR)/10_4_bank_restore \
	  $(LAYOUT) flow/bank_restore.tcl 2>&1 | tee $(LAYOUT_DIR)/10_4_bank_restore.log

$(STAMP_DIR)/bank_repair.md5: $(LAYOUT_DIR)/10_4_bank_restore.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/10_4_bank_restore.def $(SCENES) flow/eco_common.tcl flow/gate_repair.tcl)

$(LAYOUT_DIR)/10_5_bank_repair.odb: $(STAMP_DIR)/bank_repair.md5
	FROM_DB=$(LAYOUT_DIR)/10_4_bank_restore.odb STAGE=$(LAYOUT_DIR)/10_5_bank_repair \
	  $(LAYOUT) flow/gate_repair.tcl 2>&1 | tee $(LAYOUT_DIR)/10_5_bank_repair.log

$(STAMP_DIR)/bank_grt.md5: $(LAYOUT_DIR)/10_5_bank_repair.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/10_5_bank_repair.def $(SCENES) flow/eco_common.tcl flow/eco_route.tcl)

$(LAYOUT_DIR)/10_6_bank_grt.odb: $(STAMP_DIR)/bank_grt.md5
	ROUTE_STEP=global FROM_DB=$(LAYOUT_DIR)/10_5_bank_repair.odb STAGE=$(LAYOUT_DIR)/10_6_bank_grt \
	  $(LAYOUT) flow/eco_route.tcl 2>&1 | tee $(LAYOUT_DIR)/10_6_bank_grt.log

$(STAMP_DIR)/bank_route.md5: $(LAYOUT_DIR)/10_6_bank_grt.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/10_6_bank_grt.def $(SCENES) flow/eco_common.tcl flow/eco_route.tcl)

$(LAYOUT_DIR)/10_7_bank_route.odb: $(STAMP_DIR)/bank_route.md5
	ROUTE_STEP=detailed FROM_DB=$(LAYOUT_DIR)/10_6_bank_grt.odb STAGE=$(LAYOUT_DIR)/10_7_bank_route \
	  $(LAYOUT) flow/eco_route.tcl 2>&1 | tee $(LAYOUT_DIR)/10_7_bank_route.log

$(STAMP_DIR)/bank_finish.md5: $(LAYOUT_DIR)/10_7_bank_route.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/10_7_bank_route.def $(START_DIR)/final.def $(SCENES) flow/eco_common.tcl flow/gate_finish.tcl)

# the final database keeps the names that sign-off and the target checks read
$(LAYOUT_DIR)/10_8_bank_final.odb: $(STAMP_DIR)/bank_finish.md5
	FROM_DB=$(LAYOUT_DIR)/10_7_bank_route.odb STAGE=$(LAYOUT_DIR)/10_8_bank_final ECO_START_DIR=$(START_DIR) \
	  $(LAYOUT) flow/gate_finish.tcl 2>&1 | tee $(LAYOUT_DIR)/10_8_bank_final.log

bank-netlist: $(LAYOUT_DIR)/10_1_bank_netlist.odb
bank-clock: $(LAYOUT_DIR)/10_2_bank_clock.odb
bank-balance: $(LAYOUT_DIR)/10_3_bank_balance.odb
bank-restore: $(LAYOUT_DIR)/10_4_bank_restore.odb
bank-repair: $(LAYOUT_DIR)/10_5_bank_repair.odb
bank-grt: $(LAYOUT_DIR)/10_6_bank_grt.odb
bank-route: $(LAYOUT_DIR)/10_7_bank_route.odb
bank-layout: $(LAYOUT_DIR)/10_8_bank_final.odb

# the ECO's new cells in red over the start layout
$(LAYOUT_DIR)/$(TOP)_eco.png: $(LAYOUT_DIR)/final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(START_DIR)/final.def --final $(LAYOUT_DIR)/final.def --output $@ \
	  --region $(LAYOUT_DIR)/eco_region.txt

eco-picture: $(LAYOUT_DIR)/$(TOP)_eco.png

# the cells that the ECO removes, as the sign-off configuration lists them for the frozen check
FROZEN_EXCEPT := signoff/mauchline_rx_eco3.removed.toml
frozen-except: $(LAYOUT_DIR)/10_1_bank_netlist.odb
	python3 scripts/frozen_except.py --release 1.3 --removed $(LAYOUT_DIR)/eco_removed_cells.txt --output $(FROZEN_EXCEPT)

check-frozen-except: $(LAYOUT_DIR)/10_1_bank_netlist.odb
	python3 scripts/frozen_except.py --release 1.3 --removed $(LAYOUT_DIR)/eco_removed_cells.txt --check $(FROZEN_EXCEPT)

BANK_STAGE_DEFS = $(foreach stage,10_1_bank_netlist 10_2_bank_clock 10_3_bank_balance 10_4_bank_restore 10_5_bank_repair \
  10_6_bank_grt 10_7_bank_route 10_8_bank_final,$(LAYOUT_DIR)/$(stage).def)
rerouted-nets: $(LAYOUT_DIR)/final.odb
	python3 scripts/rerouted_nets.py --start $(START_DIR)/final.def --final $(LAYOUT_DIR)/final.def \
	  --stages $(BANK_STAGE_DEFS) --listed $(LAYOUT_DIR)/eco_rerouted_nets.txt

GATE_SKEW_BOUND := 0.40
skew-goal: $(LAYOUT_DIR)/final.odb
	python3 scripts/check_clock_skew.py --latency $(LAYOUT_DIR)/clock_latency.rpt --limit $(GATE_SKEW_BOUND)

# clock arrivals of every core flop at the slow and fast corners, start layout against final, one corner a
# session; a flop that the ECO never edits moved by more than 20 ps is counted (design review H1)
.PHONY: latency-moves
$(LATENCY_DIR)/start_%.txt: $(START_DIR)/final.odb flow/bank_latency.tcl
	@mkdir -p $(LATENCY_DIR)
	TIMING_MODES=func TIMING_CORNERS=$* SPEF_$*=$(START_DIR)/9_7_gate_final.spef LATENCY_FILE=$@ \
	  FROM_DB=$< $(LAYOUT) flow/bank_latency.tcl > $(LATENCY_DIR)/start_$*.log 2>&1

$(LATENCY_DIR)/final_%.txt: $(LAYOUT_DIR)/final.odb flow/bank_latency.tcl
	@mkdir -p $(LATENCY_DIR)
	TIMING_MODES=func TIMING_CORNERS=$* SPEF_$*=$(LAYOUT_DIR)/10_8_bank_final.spef LATENCY_FILE=$@ \
	  FROM_DB=$< $(LAYOUT) flow/bank_latency.tcl > $(LATENCY_DIR)/final_$*.log 2>&1

latency-moves: $(foreach corner,$(LATENCY_CORNERS),$(LATENCY_DIR)/start_$(corner).txt $(LATENCY_DIR)/final_$(corner).txt)
	@sed -n 's/^flop \([^ ]*\) .*/\1/p' $(LAYOUT_DIR)/bank_edits.txt > $(LATENCY_DIR)/gated.txt
	@for corner in $(LATENCY_CORNERS); do \
	  python3 scripts/latency_moves.py --start $(LATENCY_DIR)/start_$$corner.txt --final $(LATENCY_DIR)/final_$$corner.txt \
	    --gated $(LATENCY_DIR)/gated.txt --corner $$corner || exit 1; \
	done

# the final layout as 1.0's picture shows it, with the new gates, their branches and flops marked
$(LAYOUT_DIR)/$(TOP)_final.png: $(LAYOUT_DIR)/final.odb flow/bank_picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/final.def ECO_START_DEF=$(START_DIR)/final.def BANK_EDITS=$(LAYOUT_DIR)/bank_edits.txt \
	  PICTURE=$@ $(PICTURE) flow/bank_picture.tcl > $(LAYOUT_DIR)/picture_final.log 2>&1

.PHONY: readme-bank-picture
readme-bank-picture: $(LAYOUT_DIR)/$(TOP)_final.png
	convert $< -resize 900x900 -strip -colors 128 doc/images/$(TOP)_release13.png

# the stops of this release's own steps, each on a bad input: the netlist stage on an edit list with a line it
# cannot read, the final stage on the routed database with one flop's data input taken off, and the proof on
# the netlist with one accumulator's clear dropped from its D (design review H2)
BANK_CASES := $(ECO_BUILD)/stage_cases
EQUIV_CASE_DIR = $(realpath $(ECO_BUILD))/equiv_case
# the bad netlist's proof ends at its first difference, so a short budget serves
EQUIV_CASE_BUDGET := 240
.PHONY: register-gates-cases
register-gates-cases: $(LAYOUT_DIR)/10_7_bank_route.odb
	@rm -rf $(BANK_CASES) && mkdir -p $(BANK_CASES)/unread $(BANK_CASES)/unloaded
	@case=tests/cases/bank_unread_line.txt; log=$(BANK_CASES)/unread.log; \
	if BANK_EDITS=$$case LAYOUT_DIR=$(BANK_CASES)/unread FROM_DB=$(START_DIR)/final.odb \
	    STAGE=$(BANK_CASES)/unread/10_1_bank_netlist $(LAYOUT) flow/bank_netlist.tcl > $$log 2>&1; then \
	  echo "$$case: the netlist stage passed, but should stop on the unread line"; exit 1; \
	elif grep -q "unread line in the edit list: store" $$log; then \
	  echo "$$case: the netlist stage stops as it should"; grep -m1 "unread line" $$log; \
	else \
	  echo "$$case: the netlist stage failed, but not on the unread line"; tail -20 $$log; exit 1; \
	fi
	@case=tests/cases/bank_unloaded_cell.txt; dir=$(BANK_CASES)/unloaded; log=$(BANK_CASES)/unloaded.log; \
	cp $(LAYOUT_DIR)/eco_start_places.txt $(LAYOUT_DIR)/eco_removed_cells.txt $(LAYOUT_DIR)/eco_rerouted_nets.txt \
	  $(LAYOUT_DIR)/eco_leaf_buffers.txt $(LAYOUT_DIR)/eco_hold_buffers.txt $$dir/; \
	CASE=$$case FROM_DB=$(LAYOUT_DIR)/10_7_bank_route.odb STAGE=$$dir/10_6_case \
	  $(LAYOUT) tests/cut_load.tcl > $$dir/cut_load.log 2>&1 || { echo "$$case: the cut failed"; tail $$dir/cut_load.log; exit 1; }; \
	cell=$$(sed -n 's/^cut .* leaves \(.*\) without a load$$/\1/p' $$dir/cut_load.log); \
	test -n "$$cell" || { echo "$$case: the cut named no cell"; cat $$dir/cut_load.log | tail -3; exit 1; }; \
	if LAYOUT_DIR=$$dir ECO_START_DIR=$(START_DIR) FROM_DB=$$dir/10_6_case.odb STAGE=$$dir/10_8_bank_final \
	    $(LAYOUT) flow/gate_finish.tcl > $$log 2>&1; then \
	  echo "$$case: passed, but should stop on $$cell"; exit 1; \
	elif grep -qF "cells without a load 1, such as $$cell" $$log; then \
	  echo "$$case: fails as it should"; grep -m1 "cells without a load" $$log; \
	else \
	  echo "$$case: failed, but not on $$cell"; tail -20 $$log; exit 1; \
	fi
	@test -f $(EQUIV_ECO_DIR)/in/net.v || { echo "no proof inputs in $(EQUIV_ECO_DIR): run make RELEASE=1.3 equiv-eco"; exit 1; }
	@case=tests/cases/bank_clear_dropped.txt; rm -rf $(EQUIV_CASE_DIR) && mkdir -p $(EQUIV_CASE_DIR)/in; \
	cp -r $(EQUIV_ECO_DIR)/in/ref.v $(EQUIV_ECO_DIR)/in/ref.v.boxes $(EQUIV_ECO_DIR)/in/st $(EQUIV_CASE_DIR)/in/; \
	sed 's/^budget_wall_s:.*/budget_wall_s: $(EQUIV_CASE_BUDGET)/' $(EQUIV_ECO_DIR)/job.yml > $(EQUIV_CASE_DIR)/job.yml; \
	python3 tests/drop_clear.py --netlist $(EQUIV_ECO_DIR)/in/net.v --case $$case --output $(EQUIV_CASE_DIR)/in/net.v \
	  | tee $(EQUIV_CASE_DIR)/drop_clear.log || exit 1; \
	cell=$$(awk '{print $$2; exit}' $(EQUIV_CASE_DIR)/drop_clear.log); \
	if (cd $(EQUIV_CASE_DIR) && $(EQUIVALENCE) job.yml > equivalence.log 2>&1); then \
	  echo "$$case: the proof passed, but should fail"; exit 1; \
	elif grep -q "suspect: $$cell " $(EQUIV_CASE_DIR)/equivalence.log; then \
	  echo "$$case: the proof fails as it should, on $$cell"; grep -m1 "suspect: $$cell " $(EQUIV_CASE_DIR)/equivalence.log | cut -c1-200; \
	else \
	  echo "$$case: the proof failed, but not on $$cell"; tail -5 $(EQUIV_CASE_DIR)/equivalence.log; exit 1; \
	fi
