# SLICE LEVEL
# The lanes and the MAC partition are black boxes here, timed by their own views: a LEF abstract
# and one Liberty view a corner, which each level writes from its final database ($(1)-views) and
# which are copied into $(SLICE_ABSTRACT). SLICE_PARTITIONS names the stages that make them; set it
# empty to take them as they stand. With SLICE_DB_lane or SLICE_DB_mac set, that partition's views
# are written here from the database named instead, so that the top can be built before the
# partition is routed: from 4_cts with the partition's tree propagated, from 3_place with ideal
# clocks. The top's tree is balanced against the insertion delay that the views give.
SLICE_PARTITIONS ?= lane-views mac-views
SLICE_RTL := $(PACKAGE) rtl/cells/ide_clock_gate.sv $(sort $(wildcard rtl/cdc/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
	$(sort $(wildcard rtl/mem/*.sv)) rtl/lane/ide_lane.sv rtl/mac/ide_mac.sv
SLICE_MACROS := fakeregfile_128x64
SLICE_ABSTRACT := $(B)/slice/abstract

fast_libs = $(foreach vt,LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
typical_libs = $(foreach vt,LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

# PARTITION ABSTRACTS
# $(1) level, $(2) module, $(3) macros, $(4) corner, $(5) cell libraries
abstract_session = env ABSTRACT_ODB=$(SLICE_DB_$(1)) \
	ABSTRACT_LIBS='$(5) $(call macro_libs,$(3))' ABSTRACT_SDC=$(SLICE_ABSTRACT)/$(1)_func.sdc \
	ABSTRACT_CORNER=$(4) ABSTRACT_LIB=$(SLICE_ABSTRACT)/$(2)_$(4).lib PLATFORM_DIR=$(PLATFORM_DIR) \
	$(if $(findstring 3_place,$(SLICE_DB_$(1))),,ABSTRACT_TREE=1) \
	$(if $(filter slow,$(4)),ABSTRACT_LEF=$(SLICE_ABSTRACT)/$(2).lef) \
	taskset -c $(CPUS) $(PNR_EXE) -exit -no_splash flow/slice/abstract.tcl > $(SLICE_ABSTRACT)/$(2)_$(4).log 2>&1

define slice_abstract
.PHONY: slice-abstract-$(1)
slice-abstract-$(1): $(filter $(1)-%,$(SLICE_PARTITIONS))
	mkdir -p $(SLICE_ABSTRACT)
	$(STAGE) --stamp $(SLICE_ABSTRACT)/$(1).stamp \
		--input $(if $(SLICE_DB_$(1)),$(SLICE_DB_$(1)) flow/sdc/$(1)_func.sdc flow/slice/abstract.tcl,$(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(B)/$(1)/views/$(2)$(view))) \
		--output $(SLICE_ABSTRACT)/$(2).lef $(SLICE_ABSTRACT)/$(2)_slow.lib $(SLICE_ABSTRACT)/$(2)_typical.lib \
			$(SLICE_ABSTRACT)/$(2)_fast.lib -- \
		"$(if $(SLICE_DB_$(1)),grep -v set_driving_cell flow/sdc/$(1)_func.sdc > $(SLICE_ABSTRACT)/$(1)_func.sdc && \
		$(call abstract_session,$(1),$(2),$(3),slow,$(slow_libs)) && \
		$(call abstract_session,$(1),$(2),$(3),typical,$(typical_libs)) && \
		$(call abstract_session,$(1),$(2),$(3),fast,$(fast_libs)),cp $(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(B)/$(1)/views/$(2)$(view)) $(SLICE_ABSTRACT))"
endef

$(eval $(call slice_abstract,lane,ide_lane,$(LANE_MACROS)))
$(eval $(call slice_abstract,mac,ide_mac,$(MAC_MACROS)))

SLICE_BOXES := $(SLICE_ABSTRACT)/ide_lane $(SLICE_ABSTRACT)/ide_mac

# SYNTHESIS
.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final slice-check \
	slice-picture slice-flow
slice-synth: slice-abstract-lane slice-abstract-mac
	mkdir -p $(B)/slice/synth
	$(STAGE) --stamp $(B)/slice/synth/stamp \
		--input $(SLICE_RTL) flow/sdc/slice_func.sdc tools/synth.tcl tools/tools.mk \
			$(addsuffix .lef,$(SLICE_BOXES)) $(addsuffix _slow.lib,$(SLICE_BOXES)) \
		--output $(B)/slice/synth/ide_slice.v -- \
		"$(call synth_command,ide_slice,$(SLICE_RTL),,ide_lane ide_mac,$(slow_libs) $(call macro_libs,$(SLICE_MACROS)) $(addsuffix _slow.lib,$(SLICE_BOXES)),$(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS)) $(addsuffix .lef,$(SLICE_BOXES)),flow/sdc/slice_func.sdc,$(B)/slice/synth/ide_slice.v,$(B)/slice/synth)"
	grep -E 'FLOW-040' $(B)/slice/synth/synth.log

# FLOORPLAN AND PLACEMENT
# Each stage is keyed on the scripts that it runs, so that a later stage's script reruns that stage alone.
SLICE_FLOORPLAN_FILES := $(addprefix flow/slice/,config.mk floorplan.tcl geometry.tcl macros.tcl pdn.tcl pins.tcl)
SLICE_PLACE_FILES := $(addprefix flow/slice/,config.mk geometry.tcl mesh.tcl scan_stitch.tcl report_slice.tcl) flow/clock_split.tcl
slice-floorplan: slice-synth
	$(STAGE) --stamp $(B)/slice/floorplan.stamp \
		--input $(B)/slice/synth/ide_slice.v flow/sdc/slice_func.sdc $(SLICE_FLOORPLAN_FILES) flow/tapcell.tcl \
			flow/scan_swap.tcl flow/pins.tcl tools/tools.mk \
		--output $(call results,slice)/2_floorplan.odb -- \
		"mkdir -p $(call results,slice) && \
		cp $(B)/slice/synth/ide_slice.v $(call results,slice)/1_2_yosys.v && \
		cp flow/sdc/slice_func.sdc $(call results,slice)/1_2_yosys.sdc && \
		$(call orfs,slice) do-1_synth do-floorplan"

slice-place: slice-floorplan
	$(STAGE) --stamp $(B)/slice/place.stamp \
		--input $(call results,slice)/2_floorplan.odb $(SLICE_PLACE_FILES) flow/report.tcl tools/write_def.tcl \
		--output $(B)/slice/place.def $(B)/slice/place.v $(B)/slice/place_timing.rpt $(B)/slice/place_slice.rpt -- \
		"$(call orfs,slice) do-place && \
		ODB_IN=$(call results,slice)/3_place.odb DEF_OUT=$(B)/slice/place.def VERILOG_OUT=$(B)/slice/place.v $(def_command) && \
		$(call orfs,slice) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_place_report REPORT_STEP=place && \
		cp $(B)/slice/flow/reports/asap7/slice/base/3_place_timing.rpt $(B)/slice/place_timing.rpt && \
		cp $(B)/slice/flow/reports/asap7/slice/base/3_place_congestion.rpt $(B)/slice/place_congestion.rpt && \
		REPORT_ODB=$(call results,slice)/3_place.odb $(PNR_EXE) -exit -no_splash flow/slice/report_slice.tcl \
			> $(B)/slice/place_slice.rpt"

# CLOCK TREE
slice-cts: slice-place
	$(STAGE) --stamp $(B)/slice/cts.stamp \
		--input $(call results,slice)/3_place.odb flow/slice/config.mk flow/clock_gates.tcl flow/cts.tcl flow/report.tcl \
			flow/slice/report_clocks.tcl tools/write_def.tcl \
		--output $(B)/slice/cts.def $(B)/slice/cts.v $(B)/slice/cts_timing.rpt $(B)/slice/cts_clocks.rpt -- \
		"$(call orfs,slice) do-cts && \
		$(call step_outputs,slice,4_cts,cts) && \
		$(call slice_clocks,4_cts,cts)"

# Clock arrival at the partitions' pins and the top's registers, at each corner.
# $(1) database stem, $(2) step
slice_clocks = REPORT_STEM=$(1) REPORT_OUT=$(CURDIR)/$(B)/slice/$(2)_clocks.rpt \
	$(call orfs,slice) run RUN_SCRIPT=$(CURDIR)/flow/slice/report_clocks.tcl RUN_LOG_NAME_STEM=$(1)_clocks

# ROUTING
# Global routing and its repair are judged before detailed routing: overflow and slack.
slice-grt: slice-cts
	$(STAGE) --stamp $(B)/slice/grt.stamp \
		--input $(call results,slice)/4_cts.odb flow/slice/config.mk flow/report.tcl \
			flow/slice/report_clocks.tcl tools/write_def.tcl \
		--output $(B)/slice/grt.def $(B)/slice/grt.v $(B)/slice/grt_timing.rpt $(B)/slice/grt_clocks.rpt -- \
		"$(call orfs,slice) do-grt && \
		$(call step_outputs,slice,5_1_grt,grt) && \
		$(call slice_clocks,5_1_grt,grt)"

slice-route: slice-grt
	$(STAGE) --stamp $(B)/slice/route.stamp \
		--input $(call results,slice)/5_1_grt.odb flow/slice/config.mk flow/report.tcl tools/write_def.tcl \
		--output $(B)/slice/route.def $(B)/slice/route.v $(B)/slice/route_timing.rpt -- \
		"$(call orfs,slice) do-5_2_route && \
		$(call step_outputs,slice,5_2_route,route)"

# The timing ECO on the routed database, then the fill cells: 5_route is the flow's routed result.
slice-eco: slice-route
	$(STAGE) --stamp $(B)/slice/eco.stamp \
		--input $(call results,slice)/5_2_route.odb flow/slice/config.mk flow/eco.tcl flow/report.tcl \
			tools/write_def.tcl \
		--output $(call results,slice)/5_route.odb $(B)/slice/eco.def $(B)/slice/eco.v $(B)/slice/eco_timing.rpt -- \
		"$(call orfs,slice) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco && \
		$(call step_outputs,slice,5_route,eco)"

# FINAL DATABASE AND GDS
# The final database, DEF and netlist, and the GDS, into which the partitions' own GDS are merged.
# SLICE_GDS_STAGES names the stages that make those; set it empty to take them as they stand.
SLICE_GDS_STAGES ?= lane-final mac-final
SLICE_GDS := $(B)/lane/final.gds $(B)/mac/final.gds
slice-final: slice-eco $(SLICE_GDS_STAGES)
	$(STAGE) --stamp $(B)/slice/final.stamp \
		--input $(call results,slice)/5_route.odb $(call results,slice)/5_route.sdc flow/slice/config.mk \
			flow/report.tcl flow/slice/report_clocks.tcl $(SLICE_GDS) \
		--output $(B)/slice/final.def $(B)/slice/final.gds $(B)/slice/final.v $(B)/slice/final_timing.rpt \
			$(B)/slice/final_clocks.rpt -- \
		"$(call orfs,slice) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
		cp $(call results,slice)/6_final.def $(B)/slice/final.def && \
		cp $(call results,slice)/6_final.gds $(B)/slice/final.gds && \
		cp $(call results,slice)/6_final.v $(B)/slice/final.v && \
		REPORT_STEP=final $(call orfs,slice) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=6_final_report && \
		cp $(B)/slice/flow/reports/asap7/slice/base/6_final_timing.rpt $(B)/slice/final_timing.rpt && \
		$(call slice_clocks,6_final,final)"

# CHECKS, EARLY SIGN-OFF AND EQUIVALENCE
# They read the last step that the slice's flow reaches.
SLICE_LAST_STEP ?= final
.PHONY: slice-check-route slice-early slice-equiv
slice-check-route: slice-final
	CHECK_STEM=6_final CHECK_LEVEL=slice CHECK_SDC=$(CURDIR)/flow/sdc/scan_off.sdc $(call orfs,slice) run RUN_SCRIPT=$(CURDIR)/flow/check_route.tcl \
		RUN_LOG_NAME_STEM=6_check_route

slice-check: slice-$(SLICE_LAST_STEP)
	python3 flow/check_layout.py --level slice --def $(B)/slice/$(SLICE_LAST_STEP).def \
		--lef $(addsuffix .lef,$(SLICE_BOXES))

slice-early: slice-$(SLICE_LAST_STEP)
	signoff run signoff/slice.toml --early $(B)/slice/$(SLICE_LAST_STEP).def

slice-equiv: slice-$(SLICE_LAST_STEP)
	$(equiv_command) --top ide_slice --netlist $(B)/slice/$(SLICE_LAST_STEP).v --sources $(SLICE_RTL) \
		--libs $(slow_libs) $(call macro_libs,$(SLICE_MACROS)) $(addsuffix _slow.lib,$(SLICE_BOXES)) \
		--stages $(B)/slice/synth/stages --blackbox ide_lane ide_mac \
		--clock core_clk mesh_clk apb_clk --remove-port scan_out --constant scan_en=0 \
		--ignore-cells 'TAPCELL*' --out $(B)/slice/equiv --threads $(THREADS)

# LAYOUT PICTURE
slice-picture: slice-$(SLICE_LAST_STEP)
	mkdir -p $(B)/pictures
	QT_QPA_PLATFORM=offscreen \
		PICTURE_LEFS="$(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS)) $(addsuffix .lef,$(SLICE_BOXES))" \
		PICTURE_DEF=$(B)/slice/$(SLICE_LAST_STEP).def PICTURE_PNG=$(B)/pictures/slice_$(SLICE_LAST_STEP).png \
		$(PICTURE_EXE) -exit -no_splash flow/slice/picture.tcl

slice-flow: slice-final slice-picture
