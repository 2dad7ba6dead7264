export PLATFORM = asap7
export DESIGN_NAME = ide_slice
export DESIGN_NICKNAME = slice

# SYNTHESIS
# The netlist comes from the project's own synthesis step, with the partitions as black boxes.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/slice/synth/ide_slice.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/slice_func.sdc

# LIBRARIES
# LVT first: flops, clock buffers, taps and ties come from it. SLVT serves repair. The partitions
# come as abstracts written from their placed databases, one view per corner.
ABSTRACTS = $(PROJECT_ROOT)/build/slice/abstract
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(ABSTRACTS)/ide_lane.lef $(ABSTRACTS)/ide_mac.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ABSTRACTS)/ide_lane_slow.lib $(ABSTRACTS)/ide_mac_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ABSTRACTS)/ide_lane_fast.lib $(ABSTRACTS)/ide_mac_fast.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/slice/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/slice/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/slice/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/slice/mesh.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/slice/scan_stitch.tcl

# CLOCK TREE
# core_clk reaches the partitions' clock pins, whose views carry their insertion delay, and the
# builder balances the top's registers against it. The port budgets are read again once the tree
# exists (flow/cts.tcl), and timing is repaired there, not in the stock step.
# Without a bound the builder spends skew on timing: the partitions' registers then came 15 to
# 80 ps before the top's. The bound also holds for the repairs after it, and at 15 ps, half of
# release 1.1's, it holds the gated registers with the free-running ones.
export CTS_ARGS = -max_skew 15
# The top's gates clock small groups that load in a few percent of the cycles, so each stays whole
# with a branch of the tree behind it, which runs only while it is open; the scan chains keep each
# gate's registers together within every 48 registers of their course (flow/clock_split.tcl), so
# that they cross the spine about as often as before. Mesh stage 1's gate is split into parts of a
# load of at most 24 (a register counting one and 2.5 um of half perimeter one more) within 20 um,
# whose copies hang on the mesh_clk tree beside stage 2's registers. A memory's clock pin gets a
# buffer of its own behind its gate.
export CLOCK_GATE_CLUSTER = 24
export CLOCK_GATE_MINIMUM = 8
export CLOCK_GATE_SPAN = 20
export CLOCK_GATE_WIRE = 2.5
export CLOCK_GATE_SIZES = 12 ICGx3_ASAP7_75t_L 18 ICGx4_ASAP7_75t_L 24 ICGx5_ASAP7_75t_L
export CLOCK_GATE_WHOLE = u_core.* u_regs.*
export CLOCK_GATE_LEAVES = 0
export CLOCK_GATE_GROUP_WINDOW = 48
export CLOCK_GATE_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_gates.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export SDC_FLOW = $(PROJECT_ROOT)/flow/sdc/slice_func.sdc
export HOLD_SLACK_MARGIN = 10
# The platform bars every xp cell. The hold cells are freed for the hold repair after the tree
# alone (flow/cts.tcl), where one delay cell pads a path that took two or three buffers.
export CTS_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ROUTED ECO
# The ECO on the routed database (flow/eco.tcl) keeps 5 ps of hold, as the partitions' do, and
# 15 ps of setup: at 5 ps the slice's worst path (a MAC partition output into the top's fetch
# order) left the ECO at +6.1 ps and read +9.0 ps at sign-off, under release 1.1's +12.8 ps.
export ECO_HOLD_MARGIN = 5
export ECO_SETUP_MARGIN = 15

# FINISH
# The partitions' own GDS are merged in. The kit's register files have no layout, so the merge
# takes them as empty cells.
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/lane/final.gds $(PROJECT_ROOT)/build/mac/final.gds
export GDS_ALLOW_EMPTY = fake.*
