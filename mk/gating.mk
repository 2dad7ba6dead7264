# FLOP LOAD ACTIVITY
# Each level's flops grouped by load enable, and the share of clock cycles in which each group
# loads, from the bench's workload run on a netlist whose enables are made explicit.
GATING_PLUSARGS ?= +test=workload +period_ns=0.7407
GATING_B_TREE := $(B)/gating_b/tree

.PHONY: gating-activity gating_b-activity
gating-activity:
	mkdir -p $(B)/gating
	python3 flow/gating/activity.py --out $(B)/gating --threads $(CPUS) --plusargs '$(GATING_PLUSARGS)' \
		2>&1 | tee $(B)/gating/activity.log

# Stepping B in a copy of its own, so that the stepping B flow's tree is left alone.
gating_b-activity:
	rm -rf $(GATING_B_TREE)
	mkdir -p $(GATING_B_TREE)
	git archive --format=tar HEAD | tar -x -C $(GATING_B_TREE)
	patch -p1 -F 0 -d $(GATING_B_TREE) < eco/stepping_b.patch
	python3 flow/gating/activity.py --tree $(GATING_B_TREE) --design designs/slice_b.json \
		--out $(B)/gating_b --threads $(CPUS) --plusargs '$(GATING_PLUSARGS)' \
		2>&1 | tee $(B)/gating_b/activity.log
