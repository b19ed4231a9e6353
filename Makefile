# LLC slice build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export NUM_CORES ?= 4

include flow/keys.mk
include tb/bench.mk
include tools/tools.mk
include flow/flow.mk
include model/model.mk

SIGNOFF ?= signoff
LEVELS := llc_bank llc_slice

.PHONY: help ci ci-function ci-layout release signoff-function signoff-early model-selftest equiv-gplace-llc_bank signoff signoff-own handoff

help:
	@echo "make ci               checks that run on every landing"
	@echo "make bench            all bench runs in both simulators"
	@echo "make model            protocol and pipeline models"
	@echo "make synth-LEVEL      synthesis of llc_bank or llc_slice"
	@echo "make place-LEVEL      floorplan and placement"
	@echo "make final-LEVEL      clock tree, routing, fill and GDS"
	@echo "make signoff          both revisions of both levels to GDS, the whole sign-off of each, and the own checks"
	@echo "make release          the release bars on each sign-off configuration"
	@echo "make final-revb-LEVEL Revision B repair of a routed level"
	@echo "make handoff          hand-off views of both levels in build/handoff/"
	@echo "make measure          own measurements of skew, threshold mix, hold buffers, utilization and power"
	@echo "make scan-sim-LEVEL   scan shift of a final netlist"
	@echo "make reset-sim-LEVEL  four-state reset of a final netlist"

# Run the function checks of both levels; coverage joined them at RTL freeze
signoff-function:
	$(SIGNOFF) run signoff/llc_bank.toml --only lock,design,bench,coverage --out build/signoff/function/llc_bank
	$(SIGNOFF) run signoff/llc_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/function/llc_slice

# Hold both levels' constraints to their limits before routing
signoff-early: gplace-llc_bank views-llc_bank synth-llc_slice
	$(SIGNOFF) run signoff/llc_bank.toml --early build/llc_bank/place/3_3_place_gp.def
	$(SIGNOFF) run signoff/llc_slice.toml --early build/llc_slice/synth/llc_slice.v

# Prove the netlist of the bank's global placement equal to the RTL
equiv-gplace-llc_bank: gplace-llc_bank
	$(MAKE) --no-print-directory equiv-llc_bank EQUIV_NETLIST=build/llc_bank/place/3_3_place_gp.v

# Check the reference model against its worked cases
model-selftest:
	python3 model/test_llc_model.py

# CI runs the function checks beside the bank's layout flow, which runs its
# steps one at a time in its own folder
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-layout
ci-function: model-selftest test-eco-count test-signoff-current signoff-function
ci-layout:
	$(MAKE) --no-print-directory -j 1 gplace-llc_bank check-floorplan-llc_bank equiv-gplace-llc_bank signoff-early

# Build both revisions of both levels to GDS and sign each off whole, the
# bank before the slice, since the slice's run reads the bank's; the checks
# that the command does not make run beside them, on their own threads, with
# their log in build/signoff/own_checks.log. A configuration whose last whole
# run ended with exit 0 and read nothing that has changed since is not run
# again (scripts/signoff_current.py), so that the target can take up where an
# earlier one stopped. Every step runs, and the target fails after the last
# if any step failed.
signoff_configs := llc_bank llc_slice llc_bank_revb llc_slice_revb
SIGNOFF_JOBS ?= 11
signoff: final-llc_bank views-llc_bank final-llc_slice power-sources-llc_bank \
  final-revb-llc_bank views-revb-llc_bank final-revb-llc_slice
	@mkdir -p build/signoff; failed=""; \
	echo "own checks: started beside the sign-off runs, log build/signoff/own_checks.log"; \
	$(MAKE) --no-print-directory signoff-own-all > build/signoff/own_checks.log 2>&1 & own=$$!; \
	for config in $(signoff_configs); do \
	  python3 scripts/signoff_current.py check $$config && continue; \
	  if $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) --record; then \
	    python3 scripts/signoff_current.py write $$config || failed="$$failed $$config"; \
	  else failed="$$failed $$config"; fi; \
	done; \
	wait $$own || failed="$$failed own-checks"; \
	grep -E "^(own checks|Revision B own checks|failing)" build/signoff/own_checks.log; \
	if [ -n "$$failed" ]; then echo "failing:$$failed"; exit 1; fi

.PHONY: signoff-own-all
signoff-own-all:
	@failed=""; \
	for target in signoff-own signoff-own-revb eco-count equiv-revb-llc_bank equiv-revb-llc_slice; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failing:$$failed"; exit 1; fi; \
	echo "own checks passing: signoff-own signoff-own-revb eco-count equiv-revb-llc_bank equiv-revb-llc_slice"

# Release bars on each configuration, on the layouts that make signoff built;
# like make signoff, a configuration whose release run ended with exit 0 and
# read nothing that has changed since is not run again
release:
	@failed=""; \
	for config in $(signoff_configs); do \
	  out=build/signoff/release/$$config; \
	  python3 scripts/signoff_current.py check $$config --release --out $$out && continue; \
	  if $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) --release --out $$out; then \
	    python3 scripts/signoff_current.py write $$config --release --out $$out || failed="$$failed $$config"; \
	  else failed="$$failed $$config"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failing the release bars:$$failed"; exit 1; fi

# Cases of the key that lets make signoff and make release take up again
.PHONY: test-signoff-current
test-signoff-current:
	python3 scripts/test_signoff_current.py

# Own checks of the final layouts; each one runs, and the first failure
# ends the target after all have run
signoff-own:
	@failed=""; \
	for target in measure flat-timing scan-sim-llc_bank scan-sim-llc_slice reset-sim-llc_bank reset-sim-llc_slice; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failing:$$failed"; exit 1; fi

include flow/measure.mk
include flow/handoff.mk
include flow/revb.mk
include flow/measure_revb.mk
include eco/eco.mk
include eco/count.mk
include tools/sim.mk

# Compare the stage keys with their inputs
$(call stage_keys_check)
