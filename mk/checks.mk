# SCAN AND THRESHOLD CHECKS
# Each level's latest netlist is checked: CHECK_STAGE names it (place now, route once levels route).
# The slice chains run through the partitions' netlists of the same stage.
CHECK_STAGE ?= place
check_netlist = $(B)/$(1)/$(CHECK_STAGE).v
CHECK_PARTITIONS := --partition $(call check_netlist,lane) --partition $(call check_netlist,mac)

# $(1) level, $(2) partition options
define check_rules
.PHONY: $(1)-scan $(1)-vt
$(1)-scan: $(1)-$(CHECK_STAGE)
	mkdir -p $(B)/dft/$(1)
	taskset -c $(CPUS) python3 flow/scan_shift/scan_shift.py --netlist $(call check_netlist,$(1)) $(2) \
		--out $(B)/dft/$(1) --threads $(THREADS) 2>&1 | tee $(B)/dft/$(1)/scan_shift.log

$(1)-vt: $(1)-$(CHECK_STAGE)
	mkdir -p $(B)/dft/$(1)
	python3 flow/check_vt.py --netlist $(call check_netlist,$(1)) $(2) 2>&1 | tee $(B)/dft/$(1)/check_vt.log
endef

$(eval $(call check_rules,lane,))
$(eval $(call check_rules,mac,))
$(eval $(call check_rules,slice,$(CHECK_PARTITIONS)))

# TOP IR DROP
# The sign-off command hangs a partition's current on the partition's centre column, so the top's
# drop is measured again with each partition's current spread over columns of its pins, from the
# top's sign-off run and the partitions' own runs (IR_*_OUT). The solver is the one that the
# sign-off command runs, so the two differ only in that current.
IR_SLICE_OUT ?= $(B)/signoff/slice
IR_LANE_OUT ?= $(B)/signoff/lane
IR_MAC_OUT ?= $(B)/signoff/mac
IR_COLUMN_UM ?= 10.8
# the supply at SS, the corner of the sign-off runs' power
IR_VOLTS ?= 0.63

.PHONY: slice-ir
slice-ir:
	taskset -c $(CPUS) python3 flow/ir/spread.py --config signoff/slice.toml --run $(IR_SLICE_OUT) \
		--partition ide_lane=$(IR_LANE_OUT) ide_mac=$(IR_MAC_OUT) --rc $(PLATFORM_DIR)/setRC.tcl \
		--column-um $(IR_COLUMN_UM) --volts $(IR_VOLTS) --out $(B)/slice/ir --threads 2 2>&1 | tee $(B)/slice/ir.log

# Stepping B's slice, with stepping A's lanes and stepping B's MAC partition.
IR_SLICE_B_OUT ?= $(B)/signoff/slice_b
IR_MAC_B_OUT ?= $(B)/signoff/mac_b

.PHONY: slice_b-ir
slice_b-ir:
	mkdir -p $(B)/b/slice
	taskset -c $(CPUS) python3 flow/ir/spread.py --config signoff/slice_b.toml --run $(IR_SLICE_B_OUT) \
		--partition ide_lane=$(IR_LANE_OUT) ide_mac=$(IR_MAC_B_OUT) --rc $(PLATFORM_DIR)/setRC.tcl \
		--column-um $(IR_COLUMN_UM) --volts $(IR_VOLTS) --out $(B)/b/slice/ir --threads 2 2>&1 | tee $(B)/b/slice/ir.log

# LOGIC POWER
# The specification's bound on standard-cell power over the whole slice, which the sign-off command
# does not sum: four lanes, the MAC partition and the top's own cells, each from its own run.
.PHONY: power-logic power-logic-b
power-logic:
	mkdir -p $(B)/slice
	python3 flow/power/logic_power.py --lane $(IR_LANE_OUT) --mac $(IR_MAC_OUT) --slice $(IR_SLICE_OUT) \
		--max-mw 159.5 2>&1 | tee $(B)/slice/logic_power.log

power-logic-b:
	mkdir -p $(B)/b/slice
	python3 flow/power/logic_power.py --lane $(IR_LANE_OUT) --mac $(IR_MAC_B_OUT) --slice $(IR_SLICE_B_OUT) \
		--max-mw 167.3 2>&1 | tee $(B)/b/slice/logic_power.log

# FROZEN OUTLINE AND PINS
# From RTL freeze on, each level's outline, pins and macro places must stay those of
# flow/frozen/LEVEL.txt, which flow/check_frozen.py --write made from the final layouts then.
define frozen_rule
.PHONY: $(1)-frozen
$(1)-frozen: $(1)-final
	python3 flow/check_frozen.py --def $(B)/$(1)/final.def --frozen flow/frozen/$(1).txt
endef

$(foreach level,lane mac slice,$(eval $(call frozen_rule,$(level))))

# FEED POINTS
# The slice's sign-off configuration lists one feed point on each M7 strap every 21.6 um. They are
# taken again from the floorplan and must equal the configured ones, which a change of the grid or
# of the partitions' places would otherwise leave on no wire.
.PHONY: slice-sources
slice-sources: slice-floorplan
	SOURCES_ODB=$(call results,slice)/2_floorplan.odb taskset -c $(CPUS) $(PNR_EXE) -exit -no_splash \
		flow/slice/sources.tcl > $(B)/slice/sources.txt 2>&1
	python3 flow/check_sources.py --listed $(B)/slice/sources.txt --config signoff/slice.toml
