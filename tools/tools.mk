# TOOL COMMANDS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
PICTURE_EXE ?= $(shell command -v openroad)

# SYNTHESIS
# tools/synth.tcl reads these from the environment. Flops stay in LVT, the flow's first Vt;
# flops with an asynchronous reset (the reset synchronizers) have no scan twin and stay plain.
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_SL
synth_command = env SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_INCLUDE='$(3)' \
	SYNTH_BLACKBOXES='$(4)' SYNTH_LIBS='$(5)' SYNTH_LEFS='$(6)' SYNTH_SDC='$(7)' \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_OUT='$(8)' SYNTH_REPORTS='$(9)' \
	SYNTH_STAGES='$(9)/stages' SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	$(SYNTH_EXE) tools/synth.tcl > $(9)/synth.log 2>&1

# PLACE AND ROUTE
# The flow's stages run on the router through the flow's own variable.
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# laypnr reads its own database; other programs take DEF.
def_command = $(PNR_EXE) -exit -no_splash tools/write_def.tcl

# EQUIVALENCE
equiv_command = python3 tools/equiv.py

# SIMULATION
sim_command = $(SIM_EXE) sim
