# Own checks of the Revision B layouts

MEASURE_REVB_DIR ?= build/measure_revb
MEASURE_REVB_HOLD_UNCERTAINTY_PS ?= 10

# Final layouts, each named without its extension, the bank's views and the
# constraints of each level
MEASURE_REVB_BANK ?= build/llc_bank/revb/final/llc_bank
MEASURE_REVB_SLICE ?= build/llc_slice/revb/final/llc_slice
MEASURE_REVB_BANK_VIEWS ?= build/llc_bank/revb/views
MEASURE_REVB_BANK_SDC ?= build/llc_bank/revb/llc_bank.sdc
MEASURE_REVB_SLICE_SDC ?= build/llc_slice/revb/llc_slice.sdc

# Revision A layouts that the ECO started from, and the logs of both
MEASURE_REVB_BANK_BASE ?= build/llc_bank/final/llc_bank
MEASURE_REVB_SLICE_BASE ?= build/llc_slice/final/llc_slice
MEASURE_REVB_BANK_LOGS ?= $(wildcard build/llc_bank/place/logs/[45]_*.log build/llc_bank/revb/eco/logs/*.log)
MEASURE_REVB_SLICE_LOGS ?= $(wildcard build/llc_slice/place/logs/[45]_*.log build/llc_slice/revb/eco/logs/*.log)

# Activity traces
# They are traces of the RTL, which the ECO leaves as it is, so Revision B
# reads those of Revision A and builds them there when they are missing.
MEASURE_REVB_TRACE_DIR ?= build/measure/power
MEASURE_REVB_BENCH ?= build/measure/bench/Vpower_trace

# The checks that run; the bank's utilization is judged at placement, which
# the ECO does not repeat
MEASURE_REVB_CHECKS ?= measure-clock-routes measure-skew-llc_bank measure-skew-llc_slice measure-clock-transition \
  measure-slvt-llc_bank measure-slvt-llc_slice measure-hold-buffers-llc_bank measure-hold-buffers-llc_slice \
  measure-idle-power flat-timing scan-sim-llc_bank scan-sim-llc_slice reset-sim-llc_bank reset-sim-llc_slice

# Run one check of measure.mk or sim.mk on the Revision B inputs
# The scan chains are those of Revision A, which the ECO keeps.
measure_revb_make = $(MAKE) --no-print-directory MEASURE_DIR=$(MEASURE_REVB_DIR) \
  MEASURE_BANK=$(MEASURE_REVB_BANK) MEASURE_SLICE=$(MEASURE_REVB_SLICE) MEASURE_BANK_VIEWS=$(MEASURE_REVB_BANK_VIEWS) \
  MEASURE_BANK_SDC=$(MEASURE_REVB_BANK_SDC) MEASURE_SLICE_SDC=$(MEASURE_REVB_SLICE_SDC) \
  MEASURE_BANK_BASE=$(MEASURE_REVB_BANK_BASE) MEASURE_SLICE_BASE=$(MEASURE_REVB_SLICE_BASE) \
  MEASURE_BANK_HOLD_LOGS="$(MEASURE_REVB_BANK_LOGS)" MEASURE_SLICE_HOLD_LOGS="$(MEASURE_REVB_SLICE_LOGS)" \
  MEASURE_TRACE_DIR=$(MEASURE_REVB_TRACE_DIR) MEASURE_BENCH=$(MEASURE_REVB_BENCH) \
  MEASURE_HOLD_UNCERTAINTY_PS=$(MEASURE_REVB_HOLD_UNCERTAINTY_PS) SIM_DIR=$(MEASURE_REVB_DIR)/scan \
  SIM_BANK_NETLIST=$(MEASURE_REVB_BANK).v SIM_SLICE_NETLIST=$(MEASURE_REVB_SLICE).v

# Revision B keeps Revision A's clock network, wires included: every clock
# net of each level's Revision B DEF against Revision A's
.PHONY: measure-clock-routes
measure-clock-routes:
	@test -n "$(MEASURE_BANK_BASE)" -a -n "$(MEASURE_SLICE_BASE)" || \
	  { echo "measure-clock-routes: the Revision A layouts are needed"; exit 1; }
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/revb/clock_routes.py --report $(MEASURE_DIR)/clock_routes.rpt \
	  --level llc_bank=$(MEASURE_BANK_BASE).def,$(MEASURE_BANK).def \
	  --level llc_slice=$(MEASURE_SLICE_BASE).def,$(MEASURE_SLICE).def

# Each check runs, and the target fails after all have run if one failed
.PHONY: signoff-own-revb
signoff-own-revb:
	@test -n "$(MEASURE_REVB_BANK_BASE)" -a -n "$(MEASURE_REVB_SLICE_BASE)" || \
	  { echo "signoff-own-revb: the Revision A layouts are needed to count the hold buffers that the ECO added"; exit 1; }
	@failed=""; \
	for target in $(MEASURE_REVB_CHECKS); do \
	  echo "Revision B: $$target"; \
	  $(measure_revb_make) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "Revision B own checks failing:$$failed"; exit 1; fi; \
	echo "Revision B own checks passing: $(strip $(MEASURE_REVB_CHECKS))"
