# TOOLS

SYNTH_EXE  ?= gatesyn
PNR_EXE    ?= laypnr
EQUIV_EXE  ?= eqcheck
SIM_EXE    ?= poppy
VIEW_EXE   ?= openroad

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# layout: one Tcl script a stage, OpenROAD's commands only
PNR_RUN      = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# pictures: the viewer reads the stage's DEF
VIEW_RUN     = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -exit -no_init -threads $(THREADS)

# equivalence of a layout netlist with the RTL:
# $(EQUIV_CHECK) LEVEL NETLIST FILE_LIST LIBERTY STAGES OUT_DIR THREADS
EQUIV_CHECK  = tools/equiv.sh

# simulation
SIM_RUN      = $(SIM_EXE) sim
