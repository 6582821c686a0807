# every bench run on the RTL twice, with the bench's own SRAM models and with the kit's, compared run by run

.PHONY: bench-kit-models bench-kit-models-case
KIT_MODELS_DIR := $(RELEASE_BUILD)/kit_models
KIT_SRAM_VERILOG := $(KIT)/sg13g2_sram/verilog
KIT_SRAM_MODELS := $(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
OWN_SRAM_MODELS := $(shell python3 -c 'import tomllib; print(*sorted({f for m in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["macro"] for f in m["model"]}))')

# the bench refers to the fault package itself, so it stays when the models go
KIT_BENCH_FILES = $(BENCH_MODELS) $(RTL_FILES) $(filter-out $(SOURCE_PREFIX)tb/memory_fault_pkg.sv,$(BENCH_FILES))

# the mbist run plants a fault in the bench's own models twice, which the kit's models cannot carry
KIT_PLANTED_FAULT_RUNS := mbist

$(KIT_MODELS_DIR)/own.f:
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_BENCH_FILES) > $@

$(KIT_MODELS_DIR)/kit.f:
	@mkdir -p $(@D)
	@printf '%s\n' $(filter-out $(OWN_SRAM_MODELS),$(KIT_BENCH_FILES)) $(KIT_SRAM_MODELS) > $@

.PHONY: $(KIT_MODELS_DIR)/own.f $(KIT_MODELS_DIR)/kit.f

# a failing run still leaves its log, which the comparison judges
$(KIT_MODELS_DIR)/%.own.log: $(KIT_MODELS_DIR)/own.f FORCE
	@$(call BENCH_SIMULATION,$(BENCH_TOP),$<) +test=$* > $@ 2>&1 || echo "simulator exit $$?" >> $@

$(KIT_MODELS_DIR)/%.kit.log: $(KIT_MODELS_DIR)/kit.f FORCE
	@$(call BENCH_SIMULATION,$(BENCH_TOP),$<) +test=$* > $@ 2>&1 || echo "simulator exit $$?" >> $@

bench-kit-models: $(foreach run,$(BENCH_RUNS),$(KIT_MODELS_DIR)/$(run).own.log $(KIT_MODELS_DIR)/$(run).kit.log)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  case " $(KIT_PLANTED_FAULT_RUNS) " in *" $$run "*) planted=--planted-faults;; *) planted=;; esac; \
	  python3 tests/compare_bench_logs.py --run $$run --own $(KIT_MODELS_DIR)/$$run.own.log \
	    --kit $(KIT_MODELS_DIR)/$$run.kit.log $$planted || status=1; \
	done; \
	exit $$status

# the comparison has to fail on a kit model with one output bit stuck at 1, read in the mbist run
KIT_CASE_DIR = $(KIT_MODELS_DIR)/cases
bench-kit-models-case:
	@test -f $(KIT_MODELS_DIR)/mbist.own.log || { echo "no mbist run with the bench's own models: run make bench-kit-models"; exit 1; }
	@mkdir -p $(KIT_CASE_DIR)
	python3 tests/gate_netlist.py stuck --model $(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v --bit 13 \
	  --output $(KIT_CASE_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
	@sed 's|^$(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v$$|$(KIT_CASE_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v|' \
	  $(KIT_MODELS_DIR)/kit.f > $(KIT_CASE_DIR)/stuck.f
	@grep -qx $(KIT_CASE_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_CASE_DIR)/stuck.f || { echo "the stuck model is not in the file list"; exit 1; }
	@$(call BENCH_SIMULATION,$(BENCH_TOP),$(KIT_CASE_DIR)/stuck.f) +test=mbist > $(KIT_CASE_DIR)/mbist.kit.log 2>&1 \
	  || echo "simulator exit $$?" >> $(KIT_CASE_DIR)/mbist.kit.log
	@if python3 tests/compare_bench_logs.py --run mbist --own $(KIT_MODELS_DIR)/mbist.own.log \
	  --kit $(KIT_CASE_DIR)/mbist.kit.log --planted-faults > $(KIT_CASE_DIR)/compare.log 2>&1; then \
	  echo "stuck kit model: passed, but should fail"; cat $(KIT_CASE_DIR)/compare.log; exit 1; \
	elif grep -q "^FAIL kit_models:" $(KIT_CASE_DIR)/compare.log; then \
	  echo "stuck kit model: fails as it should"; cat $(KIT_CASE_DIR)/compare.log; \
	else \
	  echo "stuck kit model: failed, but not on the comparison"; cat $(KIT_CASE_DIR)/compare.log; exit 1; \
	fi
