SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/lpm_engine.toml
SIGNOFF_CORES ?= 8

.PHONY: all bench ci signoff ir-shift handoff clean xcheck xcheck-selftest

all: bench

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

-include flow/flow.mk

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

# FOUR-STATE CHECK
xcheck:
	tests/xcheck/run.sh

# The same check must fail when the resets are never asserted.
xcheck-selftest:
	! tests/xcheck/run.sh +no_reset >/dev/null 2>&1

# OWN TARGET CHECKS
-include scripts/checks.mk
include scripts/stagger.mk

# BACK END
-include flow/backend.mk

# SHIFT-MODE IR
# Power and IR again, on the bench's shift run, with every SRAM idle.
ir-shift: $(FLOW_BUILD)/final.odb signoff/power_sources.toml
	signoff run $(SIGNOFF_CONFIG) -D ir=shift -D workload=shift -D window=shift --only power,ir \
		-j $(SIGNOFF_CORES) --out $(SIGNOFF_SHIFT_IR)

# SIGN-OFF
# Every step that can run does, and the target fails at the end if any step
# failed. A step whose database was not built counts as failed and is not
# started, so that make does not try the back end again for it. The hand-off
# follows both IR runs, whose reports it takes.
signoff:
	@failed=""; \
	for step in gds views flow-signoff ir-shift handoff handoff-case backend-checks check-pdn-mesh check-stagger shift-edges \
			check-stagger-selftest xcheck xcheck-selftest check-targets-selftest; do \
		case $$step in \
			views|flow-signoff|ir-shift) needs=gds ;; \
			handoff|backend-checks|check-stagger|check-stagger-selftest) needs=views ;; \
			handoff-case) needs=handoff ;; \
			shift-edges) needs=ir-shift ;; \
			*) needs="" ;; \
		esac; \
		echo "=== $$step"; \
		if [ -n "$$needs" ] && [[ " $$failed " == *" $$needs "* ]]; then \
			echo "=== $$step: not run, $$needs failed"; failed="$$failed $$step"; \
		elif $(MAKE) --no-print-directory $$step; then \
			echo "=== $$step: pass"; \
		else \
			echo "=== $$step: FAIL"; failed="$$failed $$step"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps failed:$$failed"; exit 1; fi; \
	echo "every sign-off step passed"
