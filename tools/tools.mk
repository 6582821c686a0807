# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref --top $(TOP) --names verilog

# layout stages, each a Tcl script of OpenROAD commands
LAYOUT = laypnr -threads $(THREADS) -exit

# pictures are drawn by OpenROAD itself
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

# equivalence of the last netlist of the flow against the RTL
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB = tools/eqcheck.yml
