# Stepping B runs stepping A's MAC flow with three changes: the netlist of the patched tree, and
# the outline and pins of stepping A, which the hooks below read from A's placed DEF.
include $(PROJECT_ROOT)/flow/mac/config.mk

export DESIGN_NICKNAME = mac_b

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(MAC_B_NETLIST)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# FLOORPLAN
export STEPPING_A_DEF
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/mac_b/floorplan.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/mac_b/pins.tcl
