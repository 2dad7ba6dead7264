# CLOCK TREE AND HOLD
# Hold buffers by stage, the worst hold endpoints on the tree as built before any repair, and the
# clock gates' fanout and arrival, for one level of this checkout. Results go to
# $(CLOCK_OUT)/LEVEL/clock; the level's own build folders are only read. Stepping B's levels are
# taken from the patched tree (CLOCK_B_TREE), whose build folder must link to stepping B's
# partitions and top as slice_b-links makes it.
CLOCK_OUT ?= $(B)
CLOCK_SCRIPTS ?= $(CURDIR)/flow/clock
CLOCK_B_TREE ?= $(B)/b/tree
CLOCK_POWER ?= $(B)/signoff
HOLD_PATH_COUNT ?= 6000
HOLD_MARGIN ?= 10
CLOCK_LEVELS := lane mac mac_b slice slice_b

# LEVEL LAYOUT
# Flow configuration, project root, flow results, stage DEFs and sign-off power of each level.
clock_config = $(if $(filter mac_b,$(1)),$(abspath $(CLOCK_B_TREE))/flow/mac_b/config.mk,$(if $(filter slice_b,$(1)),$(abspath $(CLOCK_B_TREE))/flow/slice/config.mk,$(CURDIR)/flow/$(1)/config.mk))
clock_root = $(if $(filter mac_b slice_b,$(1)),$(abspath $(CLOCK_B_TREE)),$(CURDIR))
clock_design = $(if $(filter slice_b,$(1)),slice,$(1))
clock_defs = $(if $(filter mac_b,$(1)),$(B)/b/mac,$(if $(filter slice_b,$(1)),$(B)/b/slice,$(B)/$(1)))
clock_results = $(call clock_defs,$(1))/flow/results/asap7/$(call clock_design,$(1))/base
clock_objects = $(call clock_defs,$(1))/flow/objects/asap7/$(call clock_design,$(1))/base
clock_extra = $(if $(filter mac_b,$(1)),MAC_B_NETLIST=$(CURDIR)/$(B)/b/mac/synth/ide_mac.v STEPPING_A_DEF=$(CURDIR)/$(B)/mac/place.def)
clock_power = $(CLOCK_POWER)/$(1)/power/instances.tsv
clock_dir = $(abspath $(CLOCK_OUT))/$(1)/clock

# The flow on a work folder of the measurement's own: $(1) level, $(2) work folder
clock_orfs = taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(call clock_config,$(1)) WORK_HOME=$(2) PROJECT_ROOT=$(call clock_root,$(1)) \
	NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS) $(call clock_extra,$(1))

# TREE WITHOUT REPAIR
# The tree stage runs again from the level's placement in a work folder of its own, with
# tree_only.tcl in place of the repair script, and the HOLD_PATH_COUNT worst hold paths of each
# path group of that tree are written and read. The port buffers of flow/cts.tcl are left out with the repair.
define clock_tree_rules
.PHONY: $(1)-tree-hold $(1)-hold-buffers $(1)-clock-gates
$(1)-tree-hold:
	rm -rf $(call clock_dir,$(1))/tree
	mkdir -p $(call clock_dir,$(1))/tree/results/asap7/$(call clock_design,$(1))/base \
		$(call clock_dir,$(1))/tree/objects/asap7/$(call clock_design,$(1))/base
	cp $(call clock_results,$(1))/1_* $(call clock_results,$(1))/2_* $(call clock_results,$(1))/3_* \
		$(call clock_dir,$(1))/tree/results/asap7/$(call clock_design,$(1))/base
	cp -r $(call clock_objects,$(1))/. $(call clock_dir,$(1))/tree/objects/asap7/$(call clock_design,$(1))/base
	$(call clock_orfs,$(1),$(call clock_dir,$(1))/tree) POST_CTS_TCL=$(CLOCK_SCRIPTS)/tree_only.tcl do-cts \
		> $(call clock_dir,$(1))/tree_cts.log 2>&1
	$(call clock_orfs,$(1),$(call clock_dir,$(1))/tree) run RUN_SCRIPT=$(CLOCK_SCRIPTS)/hold_paths.tcl \
		RUN_LOG_NAME_STEM=4_cts_hold REPORT_STEP=cts HOLD_PATH_COUNT=$(HOLD_PATH_COUNT) \
		HOLD_PATHS_OUT=$(call clock_dir,$(1))/tree_hold.rpt > $(call clock_dir,$(1))/tree_hold.log 2>&1
	python3 $(CLOCK_SCRIPTS)/hold_paths.py $(call clock_dir,$(1))/tree_hold.rpt --margin $(HOLD_MARGIN) --count $(HOLD_PATH_COUNT) \
		--json $(call clock_dir,$(1))/tree_hold.json > $(call clock_dir,$(1))/tree_hold.txt
	cat $(call clock_dir,$(1))/tree_hold.txt

# HOLD BUFFERS
# The power is sign-off's at the workload, on the final layout (CLOCK_POWER/LEVEL/power); a level
# without it is counted without power.
$(1)-hold-buffers:
	mkdir -p $(call clock_dir,$(1))
	python3 $(CLOCK_SCRIPTS)/hold_buffers.py \
		--def $(foreach step,cts grt route eco final,$(step)=$(call clock_defs,$(1))/$(step).def) \
		--lef $(filter-out %/asap7_tech_1x_201209.lef,$(CELL_LEFS)) \
		$(if $(wildcard $(call clock_power,$(1))),--power $(call clock_power,$(1))) \
		--json $(call clock_dir,$(1))/hold_buffers.json | tee $(call clock_dir,$(1))/hold_buffers.txt

# CLOCK GATES
# Fanout, spread and arrival behind each clock gate of the final layout, at the slow corner on
# extracted wires.
$(1)-clock-gates:
	mkdir -p $(call clock_dir,$(1))/gates
	$(call clock_orfs,$(1),$(call clock_dir,$(1))/gates) run RUN_SCRIPT=$(CLOCK_SCRIPTS)/gates.tcl \
		RUN_LOG_NAME_STEM=6_clock_gates RESULTS_DIR=$(abspath $(call clock_results,$(1))) \
		GATES_OUT=$(call clock_dir,$(1))/gates.tsv > $(call clock_dir,$(1))/gates.log 2>&1
	python3 $(CLOCK_SCRIPTS)/gates.py $(call clock_dir,$(1))/gates.tsv --json $(call clock_dir,$(1))/gates.json \
		| tee $(call clock_dir,$(1))/gates.txt
endef

$(foreach level,$(CLOCK_LEVELS),$(eval $(call clock_tree_rules,$(level))))

.PHONY: clock-hold-buffers clock-tree-hold clock-gates
clock-hold-buffers: $(addsuffix -hold-buffers,$(CLOCK_LEVELS))
clock-tree-hold: $(addsuffix -tree-hold,$(CLOCK_LEVELS))
clock-gates: $(addsuffix -clock-gates,$(CLOCK_LEVELS))
