# synthesis
SYNTHESIZE = gatesyn $(CURDIR)/tools/synth.tcl

# the flow's steps and hooks run in laypnr, pictures in OpenROAD
ROUTER := $(shell command -v laypnr)
FLOW_TOOLS = OPENROAD_EXE=$(ROUTER)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# equivalence of a netlist of the flow with the RTL
EQUIVALENCE = tools/equivalence.sh
