# HAND-OFF
# Collects each stepping's views from the final layouts into build/handoff/A and build/handoff/B.
# Stepping B shares the lanes with A and takes its MAC partition from the patched tree; its slice
# level has no flow yet, so B holds no slice views.
HANDOFF := $(B)/handoff

.PHONY: handoff
handoff: lane-views mac-views slice-final mac_b-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/A $(HANDOFF)/B
	for level in lane mac slice; do \
		cp $(B)/$$level/final.gds $(B)/$$level/final.def $(B)/$$level/final.v $(HANDOFF)/A/ && \
		for file in final.gds final.def final.v; do mv $(HANDOFF)/A/$$file $(HANDOFF)/A/$${level}_$$file; done && \
		cp flow/sdc/$${level}_func.sdc flow/sdc/$${level}_shift.sdc $(HANDOFF)/A/ || exit 1; \
	done
	cp $(B)/lane/views/*.lef $(B)/lane/views/*.lib $(B)/mac/views/*.lef $(B)/mac/views/*.lib $(HANDOFF)/A/
	cp $(HANDOFF)/A/lane_* $(HANDOFF)/A/ide_lane* $(HANDOFF)/B/
	cp $(B_MAC)/final.gds $(HANDOFF)/B/mac_final.gds
	cp $(B_MAC)/final.def $(HANDOFF)/B/mac_final.def
	cp $(B_MAC)/final.v $(HANDOFF)/B/mac_final.v
	cp flow/sdc/mac_func.sdc flow/sdc/mac_shift.sdc $(HANDOFF)/B/
	ls -l $(HANDOFF)/A $(HANDOFF)/B
