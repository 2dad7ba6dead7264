# WHOLE SIGN-OFF
# Every level of both steppings is built to its final layout first, then each level's sign-off run
# follows the last, one at a time under SIGNOFF_LOCK, with --record. The project's own checks of a
# level run beside the next level's sign-off run, on their own CPUs. Stepping B's targets rebuild its
# patched tree, so none of them runs once the sign-off runs have started: stepping B's scan shift,
# threshold, four-state and MAC unit checks run right after its build. A failure does not stop the
# rest, but fails the target; $(B)/signoff/summary.txt lists each step with its status and time.
SIGNOFF_LOCK ?= $(B)/signoff.lock
SIGNOFF_RECORD ?= --record
SIGNOFF_COMMAND ?= signoff run
SIGNOFF_THREADS ?= 8
CHECK_THREADS ?= 4
CHECK_CPUS ?= 10-13
signoff_summary := $(B)/signoff/summary.txt

.PHONY: xcheck
xcheck:
	tools/xcheck.sh . $(B)/xcheck

.PHONY: signoff
signoff:
	mkdir -p $(B)/signoff $(B)/logs
	: > $(signoff_summary)
	status=0; \
	step() { \
		local name=$$1; shift; local start=$$SECONDS; \
		if "$$@" > $(B)/logs/signoff_$$name.log 2>&1; then \
			echo "PASS $$name $$((SECONDS - start)) s" >> $(signoff_summary); \
		else \
			echo "FAIL $$name $$((SECONDS - start)) s" >> $(signoff_summary); return 1; \
		fi; \
	}; \
	checks() { $(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) CPUS=$(CHECK_CPUS) CHECK_STAGE=$(LAST_STEP) "$$@"; }; \
	for level in lane mac slice; do \
		step $$level-build $(MAKE) --no-print-directory $$level-$(LAST_STEP) $$level-frozen $$level-check-route || status=1; \
	done; \
	step slice-sources $(MAKE) --no-print-directory slice-sources || status=1; \
	step mac_b-build $(MAKE) --no-print-directory mac_b-final mac_b-frozen || status=1; \
	step slice_b-build $(MAKE) --no-print-directory slice_b-final slice_b-frozen slice_b-check-route || status=1; \
	step slice_b-sources $(MAKE) --no-print-directory slice_b-sources || status=1; \
	step slice_b-own checks slice_b-scan slice_b-vt xcheck-b mac_b-unit || status=1; \
	pids=""; \
	for level in lane mac mac_b slice slice_b; do \
		step signoff-$$level flock $(SIGNOFF_LOCK) $(SIGNOFF_COMMAND) signoff/$$level.toml -j $(SIGNOFF_THREADS) \
			$(SIGNOFF_RECORD) || status=1; \
		case $$level in \
		lane|mac) step $$level-own checks $$level-scan $$level-vt & pids="$$pids $$!" ;; \
		slice) { own=0; step slice-own checks slice-scan slice-vt || own=1; \
			step slice-ir checks slice-ir || own=1; \
			step power-logic checks power-logic || own=1; \
			step flat-timing checks flat-timing || own=1; \
			step xcheck checks xcheck || own=1; \
			step mac-unit checks mac-unit || own=1; exit $$own; } & pids="$$pids $$!" ;; \
		slice_b) { own=0; step slice_b-ir checks slice_b-ir || own=1; \
			step power-logic-b checks power-logic-b || own=1; \
			step flat-timing-b checks flat-timing FLAT=$(B)/flat_b FLAT_MAC_OUT=$(B)/signoff/mac_b \
				FLAT_SLICE_OUT=$(B)/signoff/slice_b || own=1; exit $$own; } & pids="$$pids $$!" ;; \
		esac; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(signoff_summary); \
	exit $$status
