# FLAT TIMING
# The slice with its partitions' netlists and parasitics in place of their views, one session a
# corner, both in parallel, from the sign-off runs' outputs: FLAT_*_OUT name those runs' folders.
FLAT ?= $(B)/flat
FLAT_LANE_OUT ?= $(B)/signoff/lane
FLAT_MAC_OUT ?= $(B)/signoff/mac
FLAT_SLICE_OUT ?= $(B)/signoff/slice
FLAT_CORNERS := SS FF
FLAT_SDC_FUNC ?= flow/sdc/scan_off.sdc flow/sdc/slice_func.sdc
FLAT_SDC_SHIFT ?= flow/sdc/slice_shift.sdc
FLAT_MACROS := $(LANE_MACROS) $(MAC_MACROS) $(SLICE_MACROS)
FLAT_TIMEOUT ?= 1800
FLAT_PATHS ?= 3

FLAT_INPUTS = $(foreach folder,$(FLAT_LANE_OUT) $(FLAT_MAC_OUT) $(FLAT_SLICE_OUT),$(folder)/layout/final.v \
	$(foreach corner,$(FLAT_CORNERS),$(folder)/parasitics/$(corner).spef))

# $(1) corner
flat_session = env FLAT_CORNER=$(1) FLAT_LIBS='$(call corner_libs,$(1)) $(call macro_libs,$(FLAT_MACROS))' \
	FLAT_TOP=ide_slice FLAT_TOP_OUT=$(FLAT_SLICE_OUT) \
	FLAT_PARTITIONS='ide_lane $(FLAT_LANE_OUT) ide_mac $(FLAT_MAC_OUT)' \
	FLAT_MODES='func shift' FLAT_SDC_func='$(FLAT_SDC_FUNC)' FLAT_SDC_shift='$(FLAT_SDC_SHIFT)' \
	FLAT_MACROS='$(FLAT_MACROS)' \
	FLAT_SINGLE_VIEW='$(LANE_MACROS) $(MAC_MACROS)' FLAT_PATHS=$(FLAT_PATHS) FLAT_REPORT=$(FLAT)/$(1).rpt \
	timeout $(FLAT_TIMEOUT) taskset -c $(CPUS) $(PNR_EXE) -exit -no_splash -threads $(THREADS) \
	flow/flat_timing.tcl > $(FLAT)/$(1).log 2>&1

# A session's exit status goes to CORNER.status, and the judge fails a session that did not end with 0.
.PHONY: flat-timing
flat-timing:
	for file in $(FLAT_INPUTS); do \
		test -s $$file || { echo "flat-timing: missing $$file"; exit 1; }; \
	done
	rm -rf $(FLAT)
	mkdir -p $(FLAT)
	$(foreach corner,$(FLAT_CORNERS),($(call flat_session,$(corner)) && echo 0 > $(FLAT)/$(corner).status \
		|| echo $$? > $(FLAT)/$(corner).status) &) wait
	python3 flow/flat_timing.py --folder $(FLAT) --corners $(FLAT_CORNERS) --modes func shift \
		--partitions ide_lane ide_mac --limits signoff/slice.limits.toml --summary $(FLAT)/summary.json \
		| tee $(FLAT)/summary.txt
