export PLATFORM = asap7
export DESIGN_NAME = ide_lane
export DESIGN_NICKNAME = lane

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lane/synth/ide_lane.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/lane_func.sdc

# LIBRARIES
# LVT first: flops, clock buffers, taps and ties come from it. SLVT serves repair.
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNER = WC
export CORNERS = slow fast
# The platform bars every xp cell; the hold cells HB1xp67 to HB4xp67 are freed for hold repair,
# which pads a port path with one delay cell where it took two or three buffers.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* INVxp* MAJIxp* NAND*xp* NOR*xp* O*xp*_ASAP7* \
	X*xp* FILLERxp* HAxp* SDF* ICG*
# Port buffering takes the smallest buffer, which with the hold cells free is HB1xp67, and
# timing-driven placement and repair size buffers with slack down to it. At the outputs that
# doubled the slew in the partitions' views, so flow/port_buffers.tcl keeps them at BUFx2.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export UTILIZATION_TARGET = 56
# Width of the outline frozen with the RTL, which the smaller gated netlist would otherwise narrow
export DIE_WIDTH_UM = 112.266
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lane/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/lane/macros.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/lane/pins.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export SCAN_CHAINS = 2
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON = 0.20

# CLOCK TREE
# Without a skew limit the tree builder hangs the macro clock pins on a short branch of their
# own and keeps it early, which clocked the SRAMs over 100 ps before the registers. The limit
# makes it balance the macros with the registers; at 15 ps, half of release 1.1's, it also holds
# the gated registers with the free-running ones. The port budgets are read again once the tree
# exists (flow/cts.tcl), and timing is repaired there, not in the stock step.
export CTS_ARGS = -max_skew 15
# Clock gates are split by the places of their registers after global placement, 8 to 32 sinks
# within 30 um a gate (flow/clock_split.tcl), and become leaves of the register tree
# (flow/clock_gates.tcl). Each drives its registers itself, sized by their count, and a memory's
# clock pin gets a buffer of its own behind its gate.
export CLOCK_GATE_CLUSTER = 32
export CLOCK_GATE_MINIMUM = 8
export CLOCK_GATE_SPAN = 30
export CLOCK_GATE_SIZES = 12 ICGx3_ASAP7_75t_L 20 ICGx4_ASAP7_75t_L 32 ICGx5_ASAP7_75t_L
export CLOCK_GATE_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_gates.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export SDC_FLOW = $(PROJECT_ROOT)/flow/sdc/lane_func.sdc
export HOLD_SLACK_MARGIN = 10

# ROUTED ECO
# Hold on extracted wires came within 1 ps of sign-off's, so the ECO on the routed database
# keeps 5 ps, the margin that flat timing of the slice may take from hold inside a partition. At
# the flow's 10 ps it added 937 hold buffers to the routed MAC partition for a gain of 2 ps.
export ECO_HOLD_MARGIN = 5

# FINISH
# The kit's SRAMs and register files have no layout, so the GDS merge takes them as empty cells.
export GDS_ALLOW_EMPTY = fake.*
