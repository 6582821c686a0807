# synthesis
SYNTHESIZE = THREADS=$(FLOW_THREADS) gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref --top $(TOP) --names verilog

# layout stages, each a Tcl script of OpenROAD commands
LAYOUT = laypnr -threads $(FLOW_THREADS) -exit

# pictures are drawn by OpenROAD itself
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

# equivalence of the last netlist of the flow against the RTL
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB = tools/eqcheck.yml

# tie the scan_en pad's core net low in both copies, because eqcheck holds only top inputs and compares
# pads as boxes, so scan_en: 0 alone would stop at the pad and leave the SCE of every scan flop free
EQUIVALENCE_HOLD_SCAN_EN = perl -0pi -e 's/(\\u_pad_scan_en\.u_cell\s+\(\s*)\.p2c\(\s*([^()]*?)\s*\)/$$net = $$2; "$$1.p2c()"/e or die "$$ARGV: no core net on the scan_en pad\n"; s/\bendmodule\b/  sg13g2_tielo scan_en_hold (.L_LO($$net));\nendmodule/'

# GDS merge, fill and seal ring run in KLayout with the kit's technology
KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout QT_QPA_PLATFORM=offscreen klayout -n sg13g2 -zz -r
SEAL_RING = $(KLAYOUT) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py

# the router's tree builder bounds skew only when told, and spends it on timing otherwise
export CTS_SKEW_OPTION = -max_skew

# gate-level test simulations, four-state, with the macros' functional models:
# $(call GATE_SIMULATION,TOP,FILE_LIST,INCLUDE_DIR)
GATE_SIMULATION = poppy sim -nospecify -DFUNCTIONAL --threads $(THREADS) --top $(1) -f $(2) $(if $(3),+incdir+$(3))

# the testbench on the RTL with the design, and only the design, started in a random two-state
# state: $(call RANDOM_START_SIMULATION,BENCH_TOP,FILE_LIST,SEED)
RANDOM_START_SIMULATION = poppy sim -DFUNCTIONAL -nospecify --threads $(THREADS) --top $(1) -f $(2) --two-state=random:$(3) --two-state-module $(TOP)

# the testbench on the RTL, four-state, with the macros' models that the file list names, the kit's
# in their functional form: $(call BENCH_SIMULATION,BENCH_TOP,FILE_LIST)
BENCH_SIMULATION = poppy sim -DFUNCTIONAL -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(1) -f $(2)

# the report filter of release 1.1 alone, for the functional ECO on the release 1.0 layout
SYNTHESIZE_FILTER = THREADS=$(FLOW_THREADS) gatesyn tools/synth_filter.tcl

# a stitched netlist ends its chains on scan_out and the RTL does not, so both copies lose that port, and the
# netlist copy its pads and bond pads too, because the reference drops the pads that nothing reads
EQUIVALENCE_REMOVE_SCAN_OUT = perl -0pi -e 's/(\bmodule\s+\w+\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s or die "$$ARGV: no scan_out port\n"; s/^\s*output(\s*\[[^\]]*\])?\s+scan_out\s*;\n//m or die "$$ARGV: no scan_out output\n"; s/^[^;]*\bscan_out\[\d+\][^;]*;\n//mg'

# the reference without scan_out, for a netlist whose chains are stitched
SYNTH_REFERENCE_NO_SCAN_OUT = --remove-port scan_out
