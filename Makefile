# LLC slice build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export NUM_CORES ?= 4

include tb/bench.mk
include tools/tools.mk
include flow/flow.mk
include model/model.mk

SIGNOFF ?= signoff
LEVELS := llc_bank llc_slice

.PHONY: help ci signoff-function signoff-early model-selftest equiv-gplace-llc_bank

help:
	@echo "make ci               checks that run on every landing"
	@echo "make bench            all bench runs in both simulators"
	@echo "make model            protocol and pipeline models"
	@echo "make synth-LEVEL      synthesis of llc_bank or llc_slice"
	@echo "make place-LEVEL      floorplan and placement"

# Run the function checks of both levels
signoff-function:
	$(SIGNOFF) run signoff/llc_bank.toml --only lock,design,bench
	$(SIGNOFF) run signoff/llc_slice.toml --only lock,design,bench,mutants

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

ci: model-selftest signoff-function gplace-llc_bank check-floorplan-llc_bank equiv-gplace-llc_bank signoff-early
include flow/measure.mk
include tools/sim.mk
