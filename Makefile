include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS ?= 8
CPUS ?= 0-7
B := build
STAGE := python3 flow/stage.py
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# Synthesis and the checks read the slow corner; LVT comes first, as in the flow.
slow_libs = $(foreach vt,LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# SOURCES
PACKAGE := rtl/ide_pkg.sv
LANE_RTL := $(PACKAGE) rtl/cells/ide_clock_gate.sv $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/mem/*.sv))
LANE_MACROS := fakeram7_128x64
MAC_RTL := $(PACKAGE) rtl/cells/ide_clock_gate.sv $(sort $(wildcard rtl/mac/*.sv)) $(sort $(wildcard rtl/mem/*.sv))
MAC_MACROS := fakeram7_64x256 fakeregfile_64x64

# One corner's cell libraries: $(1) is SS, TT or FF.
corner_libs = $(foreach vt,LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

macro_libs = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)

# FLOW
# The flow's own date checks are bypassed: each stage below calls the flow's do- targets, and
# flow/stage.py reruns a stage only when the content of one of its inputs changed.
orfs = taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(B)/$(1)/flow \
	PROJECT_ROOT=$(CURDIR) NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS)
results = $(B)/$(1)/flow/results/asap7/$(1)/base

# A step's database as DEF and netlist for the other programs, and its timing and congestion.
# $(1) level, $(2) database stem, $(3) step
step_outputs = ODB_IN=$(call results,$(1))/$(2).odb DEF_OUT=$(B)/$(1)/$(3).def \
	VERILOG_OUT=$(B)/$(1)/$(3).v $(def_command) && \
	REPORT_STEP=$(3) $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=$(2)_report && \
	cp $(B)/$(1)/flow/reports/asap7/$(1)/base/$(2)_timing.rpt $(B)/$(1)/$(3)_timing.rpt && \
	cp $(B)/$(1)/flow/reports/asap7/$(1)/base/$(2)_congestion.rpt $(B)/$(1)/$(3)_congestion.rpt

# A partition's timing view of one corner, in a session of its own.
# $(1) level, $(2) module, $(3) macros, $(4) corner, $(5) library corner
view_session = env VIEW_ODB=$(call results,$(1))/6_final.odb \
	VIEW_LIBS='$(call corner_libs,$(5)) $(call macro_libs,$(3))' VIEW_SDC=$(B)/$(1)/views/$(1)_func.sdc \
	VIEW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEW_CORNER=$(4) VIEW_LIB=$(B)/$(1)/views/$(2)_$(4).lib \
	$(if $(filter slow,$(4)),VIEW_LEF=$(B)/$(1)/views/$(2).lef) \
	taskset -c $(CPUS) $(PNR_EXE) -exit -no_splash flow/views.tcl > $(B)/$(1)/views/$(2)_$(4).log 2>&1

# The checks, early sign-off, equivalence and pictures read the last step that the flow reaches.
LAST_STEP ?= final

# LEVEL RULES
# $(1) level, $(2) top module, $(3) RTL files, $(4) macros
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-views \
	$(1)-check $(1)-check-route $(1)-early $(1)-equiv $(1)-bench $(1)-picture

$(1)-synth:
	mkdir -p $(B)/$(1)/synth
	$(STAGE) --stamp $(B)/$(1)/synth/stamp \
		--input $(3) flow/sdc/$(1)_func.sdc tools/synth.tcl tools/tools.mk \
		--output $(B)/$(1)/synth/$(2).v -- \
		"$(call synth_command,$(2),$(3),,,$(slow_libs) $(call macro_libs,$(4)),$(CELL_LEFS) $(call macro_lefs,$(4)),flow/sdc/$(1)_func.sdc,$(B)/$(1)/synth/$(2).v,$(B)/$(1)/synth)"
	grep -E 'FLOW-040' $(B)/$(1)/synth/synth.log

$(1)-floorplan: $(1)-synth
	$(STAGE) --stamp $(B)/$(1)/floorplan.stamp \
		--input $(B)/$(1)/synth/$(2).v flow/sdc/$(1)_func.sdc flow/$(1) flow/pdn.tcl \
			flow/tapcell.tcl flow/scan_swap.tcl flow/outline.tcl flow/pins.tcl tools/tools.mk \
		--output $(call results,$(1))/2_floorplan.odb -- \
		"mkdir -p $(call results,$(1)) && \
		cp $(B)/$(1)/synth/$(2).v $(call results,$(1))/1_2_yosys.v && \
		cp flow/sdc/$(1)_func.sdc $(call results,$(1))/1_2_yosys.sdc && \
		$(call orfs,$(1)) do-1_synth do-floorplan"

$(1)-place: $(1)-floorplan
	$(STAGE) --stamp $(B)/$(1)/place.stamp \
		--input $(call results,$(1))/2_floorplan.odb flow/$(1)/config.mk flow/scan_stitch.tcl flow/clock_split.tcl flow/port_buffers.tcl \
			flow/report.tcl tools/write_def.tcl \
		--output $(B)/$(1)/place.def $(B)/$(1)/place.v $(B)/$(1)/place_timing.rpt -- \
		"$(call orfs,$(1)) do-place && \
		$(call step_outputs,$(1),3_place,place)"

$(1)-cts: $(1)-place
	$(STAGE) --stamp $(B)/$(1)/cts.stamp \
		--input $(call results,$(1))/3_place.odb flow/$(1)/config.mk flow/clock_gates.tcl flow/cts.tcl \
			flow/report.tcl tools/write_def.tcl \
		--output $(B)/$(1)/cts.def $(B)/$(1)/cts.v $(B)/$(1)/cts_timing.rpt -- \
		"$(call orfs,$(1)) do-cts && \
		$(call step_outputs,$(1),4_cts,cts)"

# Global routing and its repair are judged before detailed routing: overflow and slack.
$(1)-grt: $(1)-cts
	$(STAGE) --stamp $(B)/$(1)/grt.stamp \
		--input $(call results,$(1))/4_cts.odb flow/$(1)/config.mk flow/report.tcl tools/write_def.tcl \
		--output $(B)/$(1)/grt.def $(B)/$(1)/grt.v $(B)/$(1)/grt_timing.rpt -- \
		"$(call orfs,$(1)) do-grt && \
		$(call step_outputs,$(1),5_1_grt,grt)"

$(1)-route: $(1)-grt
	$(STAGE) --stamp $(B)/$(1)/route.stamp \
		--input $(call results,$(1))/5_1_grt.odb flow/$(1)/config.mk flow/report.tcl tools/write_def.tcl \
		--output $(B)/$(1)/route.def $(B)/$(1)/route.v $(B)/$(1)/route_timing.rpt -- \
		"$(call orfs,$(1)) do-5_2_route && \
		$(call step_outputs,$(1),5_2_route,route)"

# The timing ECO on the routed database, then the fill cells: 5_route is the flow's routed result.
$(1)-eco: $(1)-route
	$(STAGE) --stamp $(B)/$(1)/eco.stamp \
		--input $(call results,$(1))/5_2_route.odb flow/$(1)/config.mk flow/eco.tcl flow/report.tcl \
			tools/write_def.tcl \
		--output $(call results,$(1))/5_route.odb $(B)/$(1)/eco.def $(B)/$(1)/eco.v $(B)/$(1)/eco_timing.rpt -- \
		"$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco && \
		$(call step_outputs,$(1),5_route,eco)"

# The final database, DEF, netlist and the merged GDS; the DEF is the one that the GDS is streamed from.
# The GDS gets its pin shapes as drawn metal too, for the wires of the slice that end on them.
$(1)-final: $(1)-eco
	$(STAGE) --stamp $(B)/$(1)/final.stamp \
		--input $(call results,$(1))/5_route.odb $(call results,$(1))/5_route.sdc flow/$(1)/config.mk \
			flow/report.tcl flow/gds_pins.py \
		--output $(B)/$(1)/final.def $(B)/$(1)/final.gds $(B)/$(1)/final.v $(B)/$(1)/final_timing.rpt -- \
		"$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
		cp $(call results,$(1))/6_final.def $(B)/$(1)/final.def && \
		python3 flow/gds_pins.py --gds $(call results,$(1))/6_final.gds --out $(B)/$(1)/final.gds && \
		cp $(call results,$(1))/6_final.v $(B)/$(1)/final.v && \
		REPORT_STEP=final $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=6_final_report && \
		cp $(B)/$(1)/flow/reports/asap7/$(1)/base/6_final_timing.rpt $(B)/$(1)/final_timing.rpt"

# Liberty of each corner and the LEF abstract, for the slice.
$(1)-views: $(1)-final
	mkdir -p $(B)/$(1)/views
	$(STAGE) --stamp $(B)/$(1)/views.stamp \
		--input $(call results,$(1))/6_final.odb flow/sdc/$(1)_func.sdc flow/views.tcl \
		--output $(B)/$(1)/views/$(2).lef $(B)/$(1)/views/$(2)_slow.lib $(B)/$(1)/views/$(2)_typical.lib \
			$(B)/$(1)/views/$(2)_fast.lib -- \
		"grep -v set_driving_cell flow/sdc/$(1)_func.sdc > $(B)/$(1)/views/$(1)_func.sdc && \
		$(call view_session,$(1),$(2),$(4),slow,SS) && \
		$(call view_session,$(1),$(2),$(4),typical,TT) && \
		$(call view_session,$(1),$(2),$(4),fast,FF)"

$(1)-check-route: $(1)-final
	CHECK_STEM=6_final CHECK_LEVEL=$(1) $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/check_route.tcl \
		RUN_LOG_NAME_STEM=6_check_route

$(1)-check: $(1)-$(LAST_STEP)
	python3 flow/check_layout.py --level $(1) --def $(B)/$(1)/$(LAST_STEP).def

$(1)-early: $(1)-$(LAST_STEP)
	signoff run signoff/$(1).toml --early $(B)/$(1)/$(LAST_STEP).def

$(1)-equiv: $(1)-$(LAST_STEP)
	$(equiv_command) --top $(2) --netlist $(B)/$(1)/$(LAST_STEP).v --sources $(3) \
		--libs $(slow_libs) $(call macro_libs,$(4)) --stages $(B)/$(1)/synth/stages \
		--clock core_clk --remove-port scan_out --constant scan_en=0 \
		--ignore-cells 'TAPCELL*' --out $(B)/$(1)/equiv --threads $(THREADS)

$(1)-bench:
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(THREADS)

$(1)-picture: $(1)-$(LAST_STEP)
	mkdir -p $(B)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(call macro_lefs,$(4))" \
		PICTURE_DEF=$(B)/$(1)/$(LAST_STEP).def PICTURE_PNG=$(B)/pictures/$(1)_$(LAST_STEP).png \
		$(PICTURE_EXE) -exit -no_splash flow/picture.tcl
endef

$(eval $(call level_rules,lane,ide_lane,$(LANE_RTL),$(LANE_MACROS)))
$(eval $(call level_rules,mac,ide_mac,$(MAC_RTL),$(MAC_MACROS)))
include mk/checks.mk

# SLICE SIGN-OFF STEPS
# The slice's flow stages, its layout check, early sign-off and equivalence come from mk/slice.mk.
.PHONY: slice-bench
slice-bench:
	signoff run signoff/slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# MAC UNIT BENCH
# The MAC partition at its own pins, including the fold across context changes and key loads under
# full-rate cache-mem, which the slice's bench cannot drive at will.
.PHONY: mac-unit
mac-unit:
	MAC_BENCH_DIR=$(CURDIR)/$(B)/mac_rtl/bench taskset -c $(CPUS) sh tests/mac/run.sh

# PROJECT TARGETS
LEVELS := lane mac

.PHONY: bench ci
bench: $(addsuffix -bench,$(LEVELS))

ci:
	bash .ci/run

.PHONY: clean
clean:
	rm -rf $(B)/lane $(B)/mac $(B)/slice

include mk/slice.mk
include mk/stepping_b.mk
include mk/model.mk
include mk/handoff.mk
include mk/flat.mk
include mk/signoff.mk
include mk/gating.mk
include mk/clock.mk

# UTILIZATION
# Every level's final DEF as it stands, measured alike; nothing is rebuilt.
.PHONY: utilization
utilization:
	python3 flow/utilization.py --name lane --def $(B)/lane/final.def --macro-lef $(call macro_lefs,$(LANE_MACROS))
	python3 flow/utilization.py --name mac --def $(B)/mac/final.def --macro-lef $(call macro_lefs,$(MAC_MACROS))
	python3 flow/utilization.py --name mac_b --def $(B_MAC)/final.def --macro-lef $(call macro_lefs,$(MAC_MACROS))
	python3 flow/utilization.py --name slice --def $(B)/slice/final.def \
		--macro-lef $(call macro_lefs,$(SLICE_MACROS)) $(addsuffix .lef,$(SLICE_BOXES))
	python3 flow/utilization.py --name slice_b --def $(B_SLICE)/final.def \
		--macro-lef $(call macro_lefs,$(SLICE_MACROS)) $(B_SLICE)/abstract/ide_lane.lef $(B_SLICE)/abstract/ide_mac.lef
