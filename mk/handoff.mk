# HAND-OFF
# Each stepping's views of every level, from its final layout, into build/handoff/A and
# build/handoff/B, one folder a level. Stepping B shares stepping A's lanes. HANDOFF_STAGES names
# the stages that make the layouts and the partitions' views; set it empty to take them as they
# stand. HANDOFF_RUN_* name each level's sign-off run, whose parasitics are handed off and which
# the manifests report, and HANDOFF_FLAT_* the flat timing that the slice's views are checked
# against.
HANDOFF := $(B)/handoff
HANDOFF_STAGES ?= lane-views mac-views slice-final mac_b-views slice_b-final
HANDOFF_RUN_lane ?= $(B)/signoff/lane
HANDOFF_RUN_mac ?= $(B)/signoff/mac
HANDOFF_RUN_slice ?= $(B)/signoff/slice
HANDOFF_RUN_mac_b ?= $(B)/signoff/mac_b
HANDOFF_RUN_slice_b ?= $(B)/signoff/slice_b
HANDOFF_FLAT_A ?= $(B)/flat
HANDOFF_FLAT_B ?= $(B)/flat_b

# LAYOUT AND NETLIST
# $(1) stepping, $(2) level, $(3) module, $(4) build folder, $(5) flow results
handoff_layout = mkdir -p $(HANDOFF)/$(1)/$(2) && \
	cp $(4)/final.gds $(HANDOFF)/$(1)/$(2)/$(3).gds && \
	cp $(4)/final.def $(HANDOFF)/$(1)/$(2)/$(3).def && \
	cp $(4)/final.v $(HANDOFF)/$(1)/$(2)/$(3).v && \
	cp $(5)/6_final.odb $(HANDOFF)/$(1)/$(2)/$(3).odb

# PARASITICS
# Each corner's SPEF is the sign-off run's own extraction of the level, since the flow's final
# report extracts a little optimistically against it. The kit has one set of extraction rules, so
# the three files hold the same extraction. A level without its sign-off run has no hand-off.
# $(1) stepping, $(2) level, $(3) module, $(4) sign-off run
handoff_parasitics = test -d $(4)/parasitics || { echo "the sign-off run $(4) of $(2) has no parasitics"; exit 1; } && \
	cp $(4)/parasitics/SS.spef $(HANDOFF)/$(1)/$(2)/$(3)_slow.spef && \
	cp $(4)/parasitics/TT.spef $(HANDOFF)/$(1)/$(2)/$(3)_typical.spef && \
	cp $(4)/parasitics/FF.spef $(HANDOFF)/$(1)/$(2)/$(3)_fast.spef

# CONSTRAINTS
# The level's SDC sources the sign-off helper, so each mode is read on the final database with the
# slow parasitics and written out again by the timer (flow/handoff/constraints.tcl). func is
# scan_off.sdc ahead of the level's own, as the sign-off runs read them.
handoff_modes := func shift
handoff_sdc_func = $(1)/scan_off.sdc $(1)/$(2)_func.sdc
handoff_sdc_shift = $(1)/$(2)_shift.sdc

# Each level's slow libraries, with the partitions' own views at the slice
# $(1) level, $(2) the slice's partition views
handoff_libs_lane = $(call corner_libs,SS) $(call macro_libs,$(LANE_MACROS))
handoff_libs_mac = $(call corner_libs,SS) $(call macro_libs,$(MAC_MACROS))
handoff_libs_slice = $(call corner_libs,SS) $(call macro_libs,$(SLICE_MACROS)) $(2)/ide_lane_slow.lib $(2)/ide_mac_slow.lib

# $(1) stepping, $(2) level, $(3) module, $(4) partition views, $(5) SDC files, $(6) log, $(7) SDC to write
handoff_session = env SDC_LIBS='$(call handoff_libs_$(2),$(2),$(4))' SDC_ODB=$(HANDOFF)/$(1)/$(2)/$(3).odb \
	SDC_SPEF=$(HANDOFF)/$(1)/$(2)/$(3)_slow.spef SDC_FILES='$(5)' $(if $(7),SDC_OUT=$(7)) \
	taskset -c $(CPUS) $(PNR_EXE) -exit -no_splash flow/handoff/constraints.tcl > $(6) 2>&1

# $(1) stepping, $(2) level, $(3) module, $(4) partition views, $(5) constraints
handoff_constraints = $(foreach mode,$(handoff_modes),\
	$(call handoff_session,$(1),$(2),$(3),$(4),$(call handoff_sdc_$(mode),$(5),$(2)),$(HANDOFF)/logs/$(1)_$(3)_$(mode)_write.log,$(HANDOFF)/$(1)/$(2)/$(3)_$(mode).sdc) &&) true

# A partition's LEF abstract and Liberty views come from its own views stage, which the slice reads.
# $(1) stepping, $(2) level, $(3) module, $(4) views folder
handoff_partition = cp $(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(4)/$(3)$(view)) $(HANDOFF)/$(1)/$(2)/

# SLICE VIEWS
# The slice's LEF abstract and Liberty views, one corner a session (flow/handoff/slice_views.tcl).
# $(1) stepping, $(2) flow results, $(3) partition views, $(4) corner, $(5) library corner
handoff_slice_view = env VIEW_ODB=$(2)/6_final.odb \
	VIEW_LIBS='$(call corner_libs,$(5)) $(call macro_libs,$(SLICE_MACROS)) $(3)/ide_lane_$(4).lib $(3)/ide_mac_$(4).lib' \
	VIEW_SDC=$(HANDOFF)/logs/$(1)_slice_func.sdc VIEW_SPEF=$(HANDOFF)/$(1)/slice/ide_slice_$(4).spef VIEW_CORNER=$(4) \
	VIEW_LIB=$(HANDOFF)/$(1)/slice/ide_slice_$(4).lib \
	$(if $(filter slow,$(4)),VIEW_LEF=$(HANDOFF)/$(1)/slice/ide_slice.lef) \
	taskset -c $(CPUS) $(PNR_EXE) -exit -no_splash flow/handoff/slice_views.tcl > $(HANDOFF)/logs/$(1)_ide_slice_$(4).log 2>&1

# $(1) stepping, $(2) flow results, $(3) partition views, $(4) constraints
handoff_slice_views = grep -v set_driving_cell $(4)/slice_func.sdc > $(HANDOFF)/logs/$(1)_slice_func.sdc && \
	$(call handoff_slice_view,$(1),$(2),$(3),slow,SS) && \
	$(call handoff_slice_view,$(1),$(2),$(3),typical,TT) && \
	$(call handoff_slice_view,$(1),$(2),$(3),fast,FF)

B_SLICE_RESULTS := $(B_SLICE)/flow/results/asap7/slice/base

.PHONY: handoff handoff-check
handoff: $(HANDOFF_STAGES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/B/lane
	$(call handoff_layout,A,lane,ide_lane,$(B)/lane,$(call results,lane))
	$(call handoff_parasitics,A,lane,ide_lane,$(HANDOFF_RUN_lane))
	$(call handoff_partition,A,lane,ide_lane,$(B)/lane/views)
	$(call handoff_constraints,A,lane,ide_lane,,flow/sdc)
	$(call handoff_layout,A,mac,ide_mac,$(B)/mac,$(call results,mac))
	$(call handoff_parasitics,A,mac,ide_mac,$(HANDOFF_RUN_mac))
	$(call handoff_partition,A,mac,ide_mac,$(B)/mac/views)
	$(call handoff_constraints,A,mac,ide_mac,,flow/sdc)
	$(call handoff_layout,A,slice,ide_slice,$(B)/slice,$(call results,slice))
	$(call handoff_parasitics,A,slice,ide_slice,$(HANDOFF_RUN_slice))
	$(call handoff_slice_views,A,$(call results,slice),$(SLICE_ABSTRACT),flow/sdc)
	$(call handoff_constraints,A,slice,ide_slice,$(SLICE_ABSTRACT),flow/sdc)
	cp -l $(HANDOFF)/A/lane/* $(HANDOFF)/B/lane/
	$(call handoff_layout,B,mac,ide_mac,$(B_MAC),$(mac_b_results))
	$(call handoff_parasitics,B,mac,ide_mac,$(HANDOFF_RUN_mac_b))
	$(call handoff_partition,B,mac,ide_mac,$(B_MAC)/views)
	$(call handoff_constraints,B,mac,ide_mac,,$(B_TREE)/flow/sdc)
	$(call handoff_layout,B,slice,ide_slice,$(B_SLICE),$(B_SLICE_RESULTS))
	$(call handoff_parasitics,B,slice,ide_slice,$(HANDOFF_RUN_slice_b))
	$(call handoff_slice_views,B,$(B_SLICE_RESULTS),$(B_SLICE)/abstract,$(B_TREE)/flow/sdc)
	$(call handoff_constraints,B,slice,ide_slice,$(B_SLICE)/abstract,$(B_TREE)/flow/sdc)
	python3 flow/handoff/manifest.py --folder $(HANDOFF)/A --stepping A --out $(HANDOFF)/A/manifest.txt \
		--level lane ide_lane $(HANDOFF_RUN_lane) $(B)/lane/final.def $(B)/lane/final.gds \
		--level mac ide_mac $(HANDOFF_RUN_mac) $(B)/mac/final.def $(B)/mac/final.gds \
		--level slice ide_slice $(HANDOFF_RUN_slice) $(B)/slice/final.def $(B)/slice/final.gds
	python3 flow/handoff/manifest.py --folder $(HANDOFF)/B --stepping B --out $(HANDOFF)/B/manifest.txt \
		--level lane ide_lane $(HANDOFF_RUN_lane) $(B)/lane/final.def $(B)/lane/final.gds \
		--level mac ide_mac $(HANDOFF_RUN_mac_b) $(B_MAC)/final.def $(B_MAC)/final.gds \
		--level slice ide_slice $(HANDOFF_RUN_slice_b) $(B_SLICE)/final.def $(B_SLICE)/final.gds
	$(MAKE) --no-print-directory handoff-check

# VIEW CHECK
# The slice's LEF and slow Liberty view against its final DEF, and one clock-to-output arc against
# the flat timing of the same layout and parasitics. The flat timing derates late delays by 1.05
# and loads each output with 4 fF, as the slice's constraints do. Read between its clock slew
# points, the view's table came 7 ps under the flat figure at a 50 ps clock slew, so the arc must
# agree within 10 ps. A view of another corner misses by 180 ps, and one timed on the flow's own
# extraction missed by 24 ps.
HANDOFF_TOLERANCE := 10

# $(1) stepping, $(2) flat timing folder, $(3) the slice's sign-off run
handoff_check = python3 flow/handoff/check_views.py --cell ide_slice --lef $(HANDOFF)/$(1)/slice/ide_slice.lef \
	--lib $(HANDOFF)/$(1)/slice/ide_slice_slow.lib --def $(HANDOFF)/$(1)/slice/ide_slice.def \
	--flat $(2)/SS.rpt --flat-top $(3) --load 4 --derate 1.05 --tolerance $(HANDOFF_TOLERANCE) \
	| tee $(HANDOFF)/$(1)/check.txt

# CONSTRAINTS CHECK
# Each written SDC must stand alone: no source line and no sign-off path, and no warning or error
# when a fresh session reads it on the handed-off database. Its worst setup and hold slack, overall
# and for each path group, must equal those of the flow's SDC on the same database and slow
# parasitics. Both are timed at SS, where the helper picked the reference registers.
# $(1) stepping, $(2) level, $(3) module, $(4) partition views, $(5) constraints, $(6) mode
handoff_check_mode = rm -f $(HANDOFF)/logs/$(1)_$(3)_$(6)_flow.log $(HANDOFF)/logs/$(1)_$(3)_$(6)_written.log && \
	$(call handoff_session,$(1),$(2),$(3),$(4),$(call handoff_sdc_$(6),$(5),$(2)),$(HANDOFF)/logs/$(1)_$(3)_$(6)_flow.log) && \
	$(call handoff_session,$(1),$(2),$(3),$(4),$(HANDOFF)/$(1)/$(2)/$(3)_$(6).sdc,$(HANDOFF)/logs/$(1)_$(3)_$(6)_written.log) ; \
	python3 flow/handoff/check_constraints.py --name "$(1) $(2) $(6)" --sdc $(HANDOFF)/$(1)/$(2)/$(3)_$(6).sdc \
		--flow $(HANDOFF)/logs/$(1)_$(3)_$(6)_flow.log --written $(HANDOFF)/logs/$(1)_$(3)_$(6)_written.log \
		| tee -a $(HANDOFF)/$(1)/check.txt

# $(1) stepping, $(2) level, $(3) module, $(4) partition views, $(5) constraints
handoff_check_constraints = $(foreach mode,$(handoff_modes),\
	{ $(call handoff_check_mode,$(1),$(2),$(3),$(4),$(5),$(mode)); } || status=1;)

handoff-check:
	status=0; \
	$(call handoff_check,A,$(HANDOFF_FLAT_A),$(HANDOFF_RUN_slice)) || status=1; \
	$(call handoff_check_constraints,A,lane,ide_lane,,flow/sdc) \
	$(call handoff_check_constraints,A,mac,ide_mac,,flow/sdc) \
	$(call handoff_check_constraints,A,slice,ide_slice,$(SLICE_ABSTRACT),flow/sdc) \
	$(call handoff_check,B,$(HANDOFF_FLAT_B),$(HANDOFF_RUN_slice_b)) || status=1; \
	$(call handoff_check_constraints,B,mac,ide_mac,,$(B_TREE)/flow/sdc) \
	$(call handoff_check_constraints,B,slice,ide_slice,$(B_SLICE)/abstract,$(B_TREE)/flow/sdc) \
	exit $$status
