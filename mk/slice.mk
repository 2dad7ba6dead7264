# SLICE LEVEL
# The lanes and the MAC partition are black boxes here, timed by abstracts that are written from
# their placed databases. SLICE_PARTITIONS names the stages that make those databases; set it
# empty to take the databases as they stand, and SLICE_DB_lane or SLICE_DB_mac to take another
# copy of one.
SLICE_PARTITIONS ?= lane-place mac-place
SLICE_DB_lane ?= $(call results,lane)/3_place.odb
SLICE_DB_mac ?= $(call results,mac)/3_place.odb
SLICE_RTL := $(PACKAGE) $(sort $(wildcard rtl/cdc/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
	$(sort $(wildcard rtl/mem/*.sv)) rtl/lane/ide_lane.sv rtl/mac/ide_mac.sv
SLICE_MACROS := fakeregfile_128x64
SLICE_ABSTRACT := $(B)/slice/abstract

fast_libs = $(foreach vt,LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)

# PARTITION ABSTRACTS
# $(1) level, $(2) module, $(3) macros, $(4) corner, $(5) cell libraries
abstract_session = env ABSTRACT_ODB=$(SLICE_DB_$(1)) \
	ABSTRACT_LIBS='$(5) $(call macro_libs,$(3))' ABSTRACT_SDC=$(SLICE_ABSTRACT)/$(1)_func.sdc \
	ABSTRACT_CORNER=$(4) ABSTRACT_LIB=$(SLICE_ABSTRACT)/$(2)_$(4).lib PLATFORM_DIR=$(PLATFORM_DIR) \
	$(if $(filter slow,$(4)),ABSTRACT_LEF=$(SLICE_ABSTRACT)/$(2).lef) \
	taskset -c $(CPUS) $(PNR_EXE) -exit -no_splash flow/slice/abstract.tcl > $(SLICE_ABSTRACT)/$(2)_$(4).log 2>&1

define slice_abstract
.PHONY: slice-abstract-$(1)
slice-abstract-$(1): $(filter $(1)-place,$(SLICE_PARTITIONS))
	mkdir -p $(SLICE_ABSTRACT)
	$(STAGE) --stamp $(SLICE_ABSTRACT)/$(1).stamp \
		--input $(SLICE_DB_$(1)) flow/sdc/$(1)_func.sdc flow/slice/abstract.tcl \
		--output $(SLICE_ABSTRACT)/$(2).lef $(SLICE_ABSTRACT)/$(2)_slow.lib $(SLICE_ABSTRACT)/$(2)_fast.lib -- \
		"grep -v set_driving_cell flow/sdc/$(1)_func.sdc > $(SLICE_ABSTRACT)/$(1)_func.sdc && \
		$(call abstract_session,$(1),$(2),$(3),slow,$(slow_libs)) && \
		$(call abstract_session,$(1),$(2),$(3),fast,$(fast_libs))"
endef

$(eval $(call slice_abstract,lane,ide_lane,$(LANE_MACROS)))
$(eval $(call slice_abstract,mac,ide_mac,$(MAC_MACROS)))

SLICE_BOXES := $(SLICE_ABSTRACT)/ide_lane $(SLICE_ABSTRACT)/ide_mac

# SYNTHESIS
.PHONY: slice-synth slice-floorplan slice-place slice-picture slice-flow
slice-synth: slice-abstract-lane slice-abstract-mac
	mkdir -p $(B)/slice/synth
	$(STAGE) --stamp $(B)/slice/synth/stamp \
		--input $(SLICE_RTL) flow/sdc/slice_func.sdc tools/synth.tcl tools/tools.mk \
			$(addsuffix .lef,$(SLICE_BOXES)) $(addsuffix _slow.lib,$(SLICE_BOXES)) \
		--output $(B)/slice/synth/ide_slice.v -- \
		"$(call synth_command,ide_slice,$(SLICE_RTL),,ide_lane ide_mac,$(slow_libs) $(call macro_libs,$(SLICE_MACROS)) $(addsuffix _slow.lib,$(SLICE_BOXES)),$(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS)) $(addsuffix .lef,$(SLICE_BOXES)),flow/sdc/slice_func.sdc,$(B)/slice/synth/ide_slice.v,$(B)/slice/synth)"
	grep -E 'FLOW-040' $(B)/slice/synth/synth.log

# FLOORPLAN AND PLACEMENT
slice-floorplan: slice-synth
	$(STAGE) --stamp $(B)/slice/floorplan.stamp \
		--input $(B)/slice/synth/ide_slice.v flow/sdc/slice_func.sdc flow/slice flow/tapcell.tcl \
			flow/scan_swap.tcl flow/pins.tcl tools/tools.mk \
		--output $(call results,slice)/2_floorplan.odb -- \
		"mkdir -p $(call results,slice) && \
		cp $(B)/slice/synth/ide_slice.v $(call results,slice)/1_2_yosys.v && \
		cp flow/sdc/slice_func.sdc $(call results,slice)/1_2_yosys.sdc && \
		$(call orfs,slice) do-1_synth do-floorplan"

slice-place: slice-floorplan
	$(STAGE) --stamp $(B)/slice/place.stamp \
		--input $(call results,slice)/2_floorplan.odb flow/slice flow/report.tcl tools/write_def.tcl \
		--output $(B)/slice/place.def $(B)/slice/place.v $(B)/slice/place_timing.rpt $(B)/slice/place_slice.rpt -- \
		"$(call orfs,slice) do-place && \
		ODB_IN=$(call results,slice)/3_place.odb DEF_OUT=$(B)/slice/place.def VERILOG_OUT=$(B)/slice/place.v $(def_command) && \
		$(call orfs,slice) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_place_report REPORT_STEP=place && \
		cp $(B)/slice/flow/reports/asap7/slice/base/3_place_timing.rpt $(B)/slice/place_timing.rpt && \
		cp $(B)/slice/flow/reports/asap7/slice/base/3_place_congestion.rpt $(B)/slice/place_congestion.rpt && \
		REPORT_ODB=$(call results,slice)/3_place.odb $(PNR_EXE) -exit -no_splash flow/slice/report_slice.tcl \
			> $(B)/slice/place_slice.rpt"

# LAYOUT PICTURE
slice-picture: slice-place
	mkdir -p $(B)/pictures
	QT_QPA_PLATFORM=offscreen \
		PICTURE_LEFS="$(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS)) $(addsuffix .lef,$(SLICE_BOXES))" \
		PICTURE_DEF=$(B)/slice/place.def PICTURE_PNG=$(B)/pictures/slice_place.png \
		$(PICTURE_EXE) -exit -no_splash flow/slice/picture.tcl

slice-flow: slice-place slice-picture
