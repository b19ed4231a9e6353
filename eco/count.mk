# Revision B ECO count: the instances each level's Revision B DEF adds,
# removes, resizes, swaps (threshold flavour only) and moves against its
# Revision A DEF, and added plus moved against the budget, a share of the
# Revision A instances less fill, decap and taps as scripts/revb/estimate.py
# counts them (scripts/eco_count.py). Fill, decap and taps are listed apart.

ECO_COUNT_BANK_BEFORE ?= build/llc_bank/final/llc_bank.def
ECO_COUNT_BANK_AFTER ?= build/llc_bank/revb/final/llc_bank.def
ECO_COUNT_SLICE_BEFORE ?= build/llc_slice/final/llc_slice.def
ECO_COUNT_SLICE_AFTER ?= build/llc_slice/revb/final/llc_slice.def
ECO_COUNT_BUDGET_PCT ?= 3
# Reports go to build/LEVEL/revb/eco_count.rpt, or to
# $(ECO_COUNT_DIR)/LEVEL/eco_count.rpt when ECO_COUNT_DIR is set
ECO_COUNT_DIR ?=
ECO_COUNT_TEST_DIR ?= build/test/eco_count

eco_count_llc_bank = $(ECO_COUNT_BANK_BEFORE) $(ECO_COUNT_BANK_AFTER)
eco_count_llc_slice = $(ECO_COUNT_SLICE_BEFORE) $(ECO_COUNT_SLICE_AFTER)
eco_count_report = $(if $(ECO_COUNT_DIR),$(ECO_COUNT_DIR)/$(1),build/$(1)/revb)/eco_count.rpt

# Count one level; a failing level does not stop the other: $(call eco_count,LEVEL)
eco_count = mkdir -p $(patsubst %/,%,$(dir $(call eco_count_report,$(1)))) && \
  python3 scripts/eco_count.py --level $(1) --before $(word 1,$(eco_count_$(1))) --after $(word 2,$(eco_count_$(1))) \
    --budget-pct $(ECO_COUNT_BUDGET_PCT) --report $(call eco_count_report,$(1)) || status=1;

.PHONY: eco-count eco-count-llc_bank eco-count-llc_slice test-eco-count

eco-count:
	status=0; $(call eco_count,llc_bank) $(call eco_count,llc_slice) exit $$status

eco-count-llc_bank eco-count-llc_slice: eco-count-%:
	status=0; $(call eco_count,$*) exit $$status

# Hand-written cases against one Revision A of 40 logic instances (budget 1):
# within (exit 0), over (exit 1) and a DEF that cannot be read (exit 2). Each
# must end with the exit status and the last line (CASE.expect) foreseen.
eco_count_cases := tests/cases/eco_count
eco_count_case = python3 scripts/eco_count.py --level eco_case --before $(eco_count_cases)/reva.def \
    --after $(eco_count_cases)/revb_$(1).def --report $(ECO_COUNT_TEST_DIR)/$(1).rpt \
    > $(ECO_COUNT_TEST_DIR)/$(1).log 2>&1; \
  code=$$?; \
  if [ $$code -eq $(2) ] && \
    tail -n 1 $(ECO_COUNT_TEST_DIR)/$(1).log | cmp -s - $(eco_count_cases)/$(1).expect; then \
    echo "eco count case $(1): exit $$code and summary as foreseen"; \
  else \
    echo "eco count case $(1): exit $$code (foreseen $(2)), last line:"; tail -n 1 $(ECO_COUNT_TEST_DIR)/$(1).log; \
    echo "  foreseen: $$(cat $(eco_count_cases)/$(1).expect)"; status=1; \
  fi;

test-eco-count:
	@mkdir -p $(ECO_COUNT_TEST_DIR); status=0; \
	$(call eco_count_case,within,0) $(call eco_count_case,over,1) $(call eco_count_case,garbled,2) \
	exit $$status
