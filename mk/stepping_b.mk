# STEPPING B
# Stepping B is eco/stepping_b.patch applied to a copy of the committed tree (HEAD), never to
# the checkout, so that the frozen stepping A still builds from it. The MAC partition of that
# copy is synthesized and placed into its own build folder, in stepping A's outline and with
# A's pins, which flow/mac_b reads from A's placed DEF. STEPPING_A_STAGE names the stage that
# makes that DEF; set it empty to take the DEF as it stands.
B_TREE := $(B)/b/tree
B_MAC := $(B)/b/mac
STEPPING_A_STAGE ?= mac-place
STEPPING_A_DEF ?= $(B)/mac/place.def
mac_b_results = $(B_MAC)/flow/results/asap7/mac_b/base
mac_b_reports = $(B_MAC)/flow/reports/asap7/mac_b/base

# The tree's file list is read when a recipe runs, after the tree is made.
MAC_B_RTL = $(addprefix $(B_TREE)/,$(shell cd $(B_TREE) && ls rtl/ide_pkg.sv rtl/cells/*.sv rtl/mac/*.sv rtl/mem/*.sv))

orfs_b = taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(B_TREE)/flow/mac_b/config.mk WORK_HOME=$(CURDIR)/$(B_MAC)/flow \
	PROJECT_ROOT=$(CURDIR)/$(B_TREE) NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS) \
	MAC_B_NETLIST=$(CURDIR)/$(B_MAC)/synth/ide_mac.v STEPPING_A_DEF=$(abspath $(STEPPING_A_DEF))

.PHONY: b-tree mac_b-synth mac_b-floorplan mac_b-place mac_b-cts mac_b-grt mac_b-route mac_b-eco mac_b-final mac_b-views \
	mac_b-frozen mac_b-check-route mac_b-check mac_b-early mac_b-bench slice_b-bench mac_b-picture

# PATCHED TREE
# The copy is made afresh from HEAD each time; later stages rerun only where a file's content
# changed. The patch must apply without fuzz.
b-tree:
	rm -rf $(B_TREE)
	mkdir -p $(B_TREE)
	git archive --format=tar HEAD | tar -x -C $(B_TREE)
	patch -p1 -F 0 -d $(B_TREE) < eco/stepping_b.patch
	git rev-parse HEAD > $(B)/b/head.txt

# MAC PARTITION
mac_b-synth: b-tree
	mkdir -p $(B_MAC)/synth
	$(STAGE) --stamp $(B_MAC)/synth/stamp \
		--input $(MAC_B_RTL) $(B_TREE)/flow/sdc/mac_func.sdc $(B_TREE)/tools/synth.tcl $(B_TREE)/tools/tools.mk \
		--output $(B_MAC)/synth/ide_mac.v -- \
		"cd $(B_TREE) && $(call synth_command,ide_mac,$(patsubst $(B_TREE)/%,%,$(MAC_B_RTL)),,,$(slow_libs) $(call macro_libs,$(MAC_MACROS)),$(CELL_LEFS) $(call macro_lefs,$(MAC_MACROS)),flow/sdc/mac_func.sdc,$(CURDIR)/$(B_MAC)/synth/ide_mac.v,$(CURDIR)/$(B_MAC)/synth)"
	grep -E 'FLOW-040' $(B_MAC)/synth/synth.log

mac_b-floorplan: mac_b-synth $(STEPPING_A_STAGE)
	$(STAGE) --stamp $(B_MAC)/floorplan.stamp \
		--input $(B_MAC)/synth/ide_mac.v $(STEPPING_A_DEF) $(B_TREE)/flow/sdc/mac_func.sdc $(B_TREE)/flow/mac \
			$(B_TREE)/flow/mac_b $(B_TREE)/flow/pdn.tcl $(B_TREE)/flow/tapcell.tcl $(B_TREE)/flow/scan_swap.tcl \
			$(B_TREE)/flow/outline.tcl $(B_TREE)/flow/pins.tcl $(B_TREE)/tools/tools.mk \
		--output $(mac_b_results)/2_floorplan.odb -- \
		"mkdir -p $(mac_b_results) && \
		cp $(B_MAC)/synth/ide_mac.v $(mac_b_results)/1_2_yosys.v && \
		cp $(B_TREE)/flow/sdc/mac_func.sdc $(mac_b_results)/1_2_yosys.sdc && \
		$(orfs_b) do-1_synth do-floorplan"

mac_b-place: mac_b-floorplan
	$(STAGE) --stamp $(B_MAC)/place.stamp \
		--input $(mac_b_results)/2_floorplan.odb $(B_TREE)/flow/mac_b/config.mk $(B_TREE)/flow/mac/config.mk \
			$(B_TREE)/flow/scan_stitch.tcl $(B_TREE)/flow/clock_split.tcl $(B_TREE)/flow/port_buffers.tcl $(B_TREE)/flow/report.tcl $(B_TREE)/tools/write_def.tcl \
		--output $(B_MAC)/place.def $(B_MAC)/place.v $(B_MAC)/place_timing.rpt -- \
		"$(orfs_b) do-place && \
		ODB_IN=$(mac_b_results)/3_place.odb DEF_OUT=$(B_MAC)/place.def VERILOG_OUT=$(B_MAC)/place.v \
			$(PNR_EXE) -exit -no_splash $(B_TREE)/tools/write_def.tcl && \
		REPORT_STEP=place $(orfs_b) run RUN_SCRIPT=$(CURDIR)/$(B_TREE)/flow/report.tcl RUN_LOG_NAME_STEM=3_place_report && \
		cp $(mac_b_reports)/3_place_timing.rpt $(B_MAC)/place_timing.rpt && \
		cp $(mac_b_reports)/3_place_congestion.rpt $(B_MAC)/place_congestion.rpt"

mac_b-cts: mac_b-place
	$(STAGE) --stamp $(B_MAC)/cts.stamp \
		--input $(mac_b_results)/3_place.odb $(B_TREE)/flow/mac_b/config.mk $(B_TREE)/flow/mac/config.mk \
			$(B_TREE)/flow/clock_gates.tcl $(B_TREE)/flow/cts.tcl $(B_TREE)/flow/report.tcl $(B_TREE)/tools/write_def.tcl \
		--output $(B_MAC)/cts.def $(B_MAC)/cts.v $(B_MAC)/cts_timing.rpt -- \
		"$(orfs_b) do-cts && \
		ODB_IN=$(mac_b_results)/4_cts.odb DEF_OUT=$(B_MAC)/cts.def VERILOG_OUT=$(B_MAC)/cts.v \
			$(PNR_EXE) -exit -no_splash $(B_TREE)/tools/write_def.tcl && \
		REPORT_STEP=cts $(orfs_b) run RUN_SCRIPT=$(CURDIR)/$(B_TREE)/flow/report.tcl RUN_LOG_NAME_STEM=4_cts_report && \
		cp $(mac_b_reports)/4_cts_timing.rpt $(B_MAC)/cts_timing.rpt && \
		cp $(mac_b_reports)/4_cts_congestion.rpt $(B_MAC)/cts_congestion.rpt"

# A stage's database as DEF and netlist, and its timing and congestion: $(1) database stem, $(2) step
mac_b_outputs = ODB_IN=$(mac_b_results)/$(1).odb DEF_OUT=$(B_MAC)/$(2).def VERILOG_OUT=$(B_MAC)/$(2).v \
	$(PNR_EXE) -exit -no_splash $(B_TREE)/tools/write_def.tcl && \
	REPORT_STEP=$(2) $(orfs_b) run RUN_SCRIPT=$(CURDIR)/$(B_TREE)/flow/report.tcl RUN_LOG_NAME_STEM=$(1)_report && \
	cp $(mac_b_reports)/$(1)_timing.rpt $(B_MAC)/$(2)_timing.rpt && \
	cp $(mac_b_reports)/$(1)_congestion.rpt $(B_MAC)/$(2)_congestion.rpt

mac_b-grt: mac_b-cts
	$(STAGE) --stamp $(B_MAC)/grt.stamp \
		--input $(mac_b_results)/4_cts.odb $(B_TREE)/flow/mac_b/config.mk $(B_TREE)/flow/mac/config.mk \
			$(B_TREE)/flow/report.tcl $(B_TREE)/tools/write_def.tcl \
		--output $(B_MAC)/grt.def $(B_MAC)/grt.v $(B_MAC)/grt_timing.rpt -- \
		"$(orfs_b) do-grt && $(call mac_b_outputs,5_1_grt,grt)"

mac_b-route: mac_b-grt
	$(STAGE) --stamp $(B_MAC)/route.stamp \
		--input $(mac_b_results)/5_1_grt.odb $(B_TREE)/flow/mac_b/config.mk $(B_TREE)/flow/mac/config.mk \
			$(B_TREE)/flow/report.tcl $(B_TREE)/tools/write_def.tcl \
		--output $(B_MAC)/route.def $(B_MAC)/route.v $(B_MAC)/route_timing.rpt -- \
		"$(orfs_b) do-5_2_route && $(call mac_b_outputs,5_2_route,route)"

mac_b-eco: mac_b-route
	$(STAGE) --stamp $(B_MAC)/eco.stamp \
		--input $(mac_b_results)/5_2_route.odb $(B_TREE)/flow/mac_b/config.mk $(B_TREE)/flow/mac/config.mk \
			$(B_TREE)/flow/eco.tcl $(B_TREE)/flow/report.tcl $(B_TREE)/tools/write_def.tcl \
		--output $(mac_b_results)/5_route.odb $(B_MAC)/eco.def $(B_MAC)/eco.v $(B_MAC)/eco_timing.rpt -- \
		"$(orfs_b) run RUN_SCRIPT=$(CURDIR)/$(B_TREE)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco && \
		$(call mac_b_outputs,5_route,eco)"

# The GDS gets its pin shapes as drawn metal too, as stepping A's partitions do, for the wires of
# the slice that end on them.
mac_b-final: mac_b-eco
	$(STAGE) --stamp $(B_MAC)/final.stamp \
		--input $(mac_b_results)/5_route.odb $(mac_b_results)/5_route.sdc $(B_TREE)/flow/mac_b/config.mk \
			$(B_TREE)/flow/mac/config.mk $(B_TREE)/flow/report.tcl $(B_TREE)/flow/gds_pins.py \
		--output $(B_MAC)/final.def $(B_MAC)/final.gds $(B_MAC)/final.v $(B_MAC)/final_timing.rpt -- \
		"$(orfs_b) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
		cp $(mac_b_results)/6_final.def $(B_MAC)/final.def && \
		python3 $(B_TREE)/flow/gds_pins.py --gds $(mac_b_results)/6_final.gds --out $(B_MAC)/final.gds && \
		cp $(mac_b_results)/6_final.v $(B_MAC)/final.v && \
		REPORT_STEP=final $(orfs_b) run RUN_SCRIPT=$(CURDIR)/$(B_TREE)/flow/report.tcl RUN_LOG_NAME_STEM=6_final_report && \
		cp $(mac_b_reports)/6_final_timing.rpt $(B_MAC)/final_timing.rpt"

# Liberty of each corner and the LEF abstract, for stepping B's slice: one corner a session, from
# constraints without set_driving_cell, as stepping A's partitions get them ($(1)-views).
mac_b_view = env VIEW_ODB=$(mac_b_results)/6_final.odb \
	VIEW_LIBS='$(call corner_libs,$(2)) $(call macro_libs,$(MAC_MACROS))' VIEW_SDC=$(B_MAC)/views/mac_func.sdc \
	VIEW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEW_CORNER=$(1) VIEW_LIB=$(B_MAC)/views/ide_mac_$(1).lib \
	$(if $(filter slow,$(1)),VIEW_LEF=$(B_MAC)/views/ide_mac.lef) \
	taskset -c $(CPUS) $(PNR_EXE) -exit -no_splash $(B_TREE)/flow/views.tcl > $(B_MAC)/views/ide_mac_$(1).log 2>&1

mac_b-views: mac_b-final
	mkdir -p $(B_MAC)/views
	$(STAGE) --stamp $(B_MAC)/views.stamp \
		--input $(mac_b_results)/6_final.odb $(B_TREE)/flow/sdc/mac_func.sdc $(B_TREE)/flow/views.tcl \
		--output $(B_MAC)/views/ide_mac.lef $(B_MAC)/views/ide_mac_slow.lib $(B_MAC)/views/ide_mac_typical.lib \
			$(B_MAC)/views/ide_mac_fast.lib -- \
		"grep -v set_driving_cell $(B_TREE)/flow/sdc/mac_func.sdc > $(B_MAC)/views/mac_func.sdc && \
		$(call mac_b_view,slow,SS) && \
		$(call mac_b_view,typical,TT) && \
		$(call mac_b_view,fast,FF)"

# Stepping B keeps stepping A's frozen outline, pins and macro places.
mac_b-frozen: mac_b-final
	python3 flow/check_frozen.py --def $(B_MAC)/final.def --frozen flow/frozen/mac.txt

mac_b-check-route: mac_b-final
	CHECK_STEM=6_final CHECK_LEVEL=mac_b $(orfs_b) run RUN_SCRIPT=$(CURDIR)/$(B_TREE)/flow/check_route.tcl \
		RUN_LOG_NAME_STEM=6_check_route

# The floorplan check holds stepping A's band; its utilization line gives stepping B's figure.
# Stepping B takes its routing layers from stepping A's configuration, which the check reads.
mac_b-check: mac_b-place
	python3 $(B_TREE)/flow/check_layout.py --level mac_b --def $(B_MAC)/place.def \
		--config $(B_TREE)/flow/mac/config.mk

mac_b-picture: mac_b-place
	mkdir -p $(B)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(call macro_lefs,$(MAC_MACROS))" \
		PICTURE_DEF=$(B_MAC)/place.def PICTURE_PNG=$(B)/pictures/mac_b_place.png \
		$(PICTURE_EXE) -exit -no_splash $(B_TREE)/flow/picture.tcl

# SLICE
# Stepping B's top runs the patched tree's own slice targets (mk/slice.mk), whose flow reads the
# partitions under the tree's build folder. That folder holds links: slice to build/b/slice, mac
# to build/b/mac, which holds stepping B's MAC partition and its views, and lane to stepping A's
# lanes. The top's outline, grid, pins and scripts are therefore stepping A's, and each stage
# keeps its content key in build/b/slice across new copies of the tree. SLICE_B_PARTITIONS names
# the stages that make the partitions' views and GDS; set it empty to take them as they stand.
B_SLICE := $(B)/b/slice
SLICE_B_PARTITIONS ?= lane-views lane-final mac_b-views mac_b-final
SLICE_B_LAST_STEP ?= final
slice_b_make = $(MAKE) --no-print-directory -C $(B_TREE) SLICE_PARTITIONS= SLICE_GDS_STAGES= \
	SLICE_LAST_STEP=$(SLICE_B_LAST_STEP) CHECK_STAGE=$(SLICE_B_LAST_STEP) CPUS=$(CPUS) THREADS=$(THREADS)
SLICE_B_STEPS := synth floorplan place cts grt route eco final check check-route equiv scan vt

.PHONY: slice_b-links $(addprefix slice_b-,$(SLICE_B_STEPS)) slice_b-frozen slice_b-sources slice_b-early \
	slice_b-picture
slice_b-links: b-tree
	mkdir -p $(B_SLICE) $(B)/b/dft $(B_TREE)/build
	ln -sfn $(CURDIR)/$(B_SLICE) $(B_TREE)/build/slice
	ln -sfn $(CURDIR)/$(B_MAC) $(B_TREE)/build/mac
	ln -sfn $(CURDIR)/$(B)/lane $(B_TREE)/build/lane
	ln -sfn $(CURDIR)/$(B)/b/dft $(B_TREE)/build/dft

$(addprefix slice_b-,$(SLICE_B_STEPS)): slice_b-%: slice_b-links $(SLICE_B_PARTITIONS)
	$(slice_b_make) slice-$*

slice_b-frozen: slice_b-final
	python3 flow/check_frozen.py --def $(B_SLICE)/final.def --frozen flow/frozen/slice.txt

# The feed points of stepping B's configuration against those that its floorplan's M7 straps give.
slice_b-sources: slice_b-floorplan
	SOURCES_ODB=$(B_SLICE)/flow/results/asap7/slice/base/2_floorplan.odb taskset -c $(CPUS) $(PNR_EXE) -exit \
		-no_splash $(B_TREE)/flow/slice/sources.tcl > $(B_SLICE)/sources.txt 2>&1
	python3 flow/check_sources.py --listed $(B_SLICE)/sources.txt --config signoff/slice_b.toml

slice_b-early: slice_b-$(SLICE_B_LAST_STEP)
	signoff run signoff/slice_b.toml --early $(B_SLICE)/$(SLICE_B_LAST_STEP).def

slice_b-picture: slice_b-$(SLICE_B_LAST_STEP)
	mkdir -p $(B)/b/pictures
	QT_QPA_PLATFORM=offscreen \
		PICTURE_LEFS="$(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS)) $(B_SLICE)/abstract/ide_lane.lef $(B_SLICE)/abstract/ide_mac.lef" \
		PICTURE_DEF=$(B_SLICE)/$(SLICE_B_LAST_STEP).def PICTURE_PNG=$(B)/b/pictures/slice_b_$(SLICE_B_LAST_STEP).png \
		$(PICTURE_EXE) -exit -no_splash $(B_TREE)/flow/slice/picture.tcl

# SIGN-OFF STEPS
# The configurations name the patched tree's sources, so the tree is made first.
mac_b-early: mac_b-place
	signoff run signoff/mac_b.toml --early $(B_MAC)/place.def

mac_b-bench: b-tree
	signoff run signoff/mac_b.toml --only lock,design,bench

slice_b-bench: b-tree
	signoff run signoff/slice_b.toml --only lock,design,bench

# OWN CHECKS
# The MAC unit bench and the four-state run of the slice, on the patched tree.
.PHONY: mac_b-unit xcheck-b
mac_b-unit: b-tree
	MAC_BENCH_DIR=$(CURDIR)/$(B)/b/mac_rtl/bench taskset -c $(CPUS) sh $(B_TREE)/tests/mac/run.sh

xcheck-b: b-tree
	$(B_TREE)/tools/xcheck.sh $(B_TREE) $(CURDIR)/$(B)/b/xcheck
