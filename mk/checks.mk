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
