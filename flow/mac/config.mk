export PLATFORM = asap7
export DESIGN_NAME = ide_mac
export DESIGN_NICKNAME = mac

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/mac/synth/ide_mac.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/mac_func.sdc

# LIBRARIES
# LVT first: flops, clock buffers, taps and ties come from it. SLVT serves repair.
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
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
# Stepping A fills 36% of the outline that stepping B, with its second fold engine, fills to 57%.
# The die is as tall as two lanes and the channel between them (2 x 69.39 + 12 um), so that
# lane 3 and the MAC partition stack as high as lanes 0 to 2.
export UTILIZATION_TARGET = 36
export DIE_HEIGHT_UM = 150.78
# Width of the outline frozen with the RTL
export DIE_WIDTH_UM = 173.616
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/mac/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/mac/macros.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/mac/pins.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export SCAN_CHAINS = 2
export SCAN_PIN_EDGE = west
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON = 0.20

# CLOCK TREE
# Without a skew limit the tree builder hangs the macro clock pins on a short branch of their
# own and keeps it early, which clocked the SRAMs over 100 ps before the registers. The limit
# makes it balance the macros with the registers; at 15 ps, half of release 1.1's, it also holds
# the gated registers with the free-running ones. The port budgets are read again once the tree
# exists (flow/cts.tcl), and timing is repaired there, not in the stock step.
export CTS_ARGS = -max_skew 15
# Most of the partition's gated groups load in a few percent of the cycles, so each gate stays
# whole with a branch of the tree behind it, which runs only while it is open: copies of the gates
# as leaves of the register tree cost 1.0 to 2.3 mW more in every trial (runs/clock_tree_build.rst).
# The scan chains keep each gate's registers together within every 48 registers of their course
# (flow/clock_split.tcl), and a memory's clock pin gets a buffer of its own behind its gate.
export CLOCK_GATE_CLUSTER = 24
export CLOCK_GATE_MINIMUM = 8
export CLOCK_GATE_SPAN = 20
export CLOCK_GATE_WIRE = 2.5
export CLOCK_GATE_SIZES = 12 ICGx3_ASAP7_75t_L 18 ICGx4_ASAP7_75t_L 24 ICGx5_ASAP7_75t_L
export CLOCK_GATE_WHOLE = *
export CLOCK_GATE_LEAVES = 0
export CLOCK_GATE_GROUP_WINDOW = 48
export CLOCK_GATE_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_gates.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export SDC_FLOW = $(PROJECT_ROOT)/flow/sdc/mac_func.sdc
export HOLD_SLACK_MARGIN = 10

# ROUTED ECO
# Hold on extracted wires came within 1 ps of sign-off's, so the ECO on the routed database
# keeps 5 ps, the margin that flat timing of the slice may take from hold inside a partition. At
# the flow's 10 ps it added 937 hold buffers to the routed MAC partition for a gain of 2 ps.
export ECO_HOLD_MARGIN = 5

# FINISH
# The kit's SRAMs and register files have no layout, so the GDS merge takes them as empty cells.
export GDS_ALLOW_EMPTY = fake.*
